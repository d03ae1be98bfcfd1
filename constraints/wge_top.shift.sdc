# wge_top, scan shift mode (ps, fF)

# Clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_apb -period 10000 [get_ports clk_apb]
set_clock_uncertainty -setup 30 [get_clocks {clk_core clk_apb}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_apb}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs come with typical timing only, so their arcs take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# A partition's Liberty view has one clock-to-output arc for both analyses, timed with the late
# delays inside. Its early paths inside run up to 5.7% faster (the cells' lower pin capacitances,
# at SS), so the view's early arcs take 0.89 in place of 0.95. Flat timing reads no view.
set_timing_derate -early 0.89 -cell_delay [get_lib_cells -quiet */wge_partition]

# Scan enable high
# Shift mode holds scan_en at 1 for the whole test, so every scan flop takes SI.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# The partitions' timing views and the ports carry no slew limit of their own. The library's
# limit is set on the whole design, so that those pins are held to it too.
set_max_transition 320 [current_design]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set apb [at_mean_arrival clk_apb]

# Inbound stream
set_input_delay {*}$core -max 500 [get_ports -filter "direction == input" in_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" in_*]
set_output_delay {*}$core -max 445 [get_ports in_ready]
set_output_delay {*}$core -min 0 [get_ports in_ready]

# dW stream
set_output_delay {*}$core -max 445 [get_ports -filter "direction == output" out_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" out_*]
set_input_delay {*}$core -max 500 [get_ports out_ready]
set_input_delay {*}$core -min 0 [get_ports out_ready]

# APB
set_input_delay {*}$apb -max 5000 [get_ports -filter "direction == input" apb_*]
set_input_delay {*}$apb -min 0 [get_ports -filter "direction == input" apb_*]
set_output_delay {*}$apb -max 5000 [get_ports -filter "direction == output" apb_*]
set_output_delay {*}$apb -min 0 [get_ports -filter "direction == output" apb_*]

# Raw resets
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_apb 0 [get_ports rst_apb_n]

# rst_core_n is asynchronous and enters a two-flop synchronizer, so only its wire to the first stage is bounded.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_core_n]
# The synchronizer's first stage has no hold relation to an asynchronous pin.
set_false_path -hold -from [get_ports rst_core_n]
# rst_apb_n is asynchronous and enters a two-flop synchronizer, so only its wire to the first stage is bounded.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_apb_n]
# The synchronizer's first stage has no hold relation to an asynchronous pin.
set_false_path -hold -from [get_ports rst_apb_n]

# Crossings between clk_apb and clk_core
# The tester runs both clocks at 100 MHz but from separate pins, so they stay asynchronous. The
# handshake data is bounded by one period, as in the functional mode.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_core]
# Asynchronous clocks have no hold relation, and the handshake holds the data for two cycles.
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_core]
# As above, from clk_core to clk_apb.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_apb]
# As above, from clk_core to clk_apb.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_apb]

# Scan chains from the tester, chains 0 to 7 on clk_core and chain 8 on clk_apb
set_input_delay {*}$core -max 2500 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$core -max 2500 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core -max 2500 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$apb -max 2500 [get_ports {scan_in[8]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb -max 2500 [get_ports {scan_out[8]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[8]}]
