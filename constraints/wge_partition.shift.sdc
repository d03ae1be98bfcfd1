# wge_partition, scan shift mode (ps, fF)

# clk_core
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs come with typical timing only, so their arcs take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# Scan enable high
# Shift mode holds scan_en at 1 for the whole test, so every scan flop takes SI.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# Port budgets, as in the functional mode
set outside 740

# Load words
set_input_delay {*}$core -max $outside [get_ports ld_*]
set_input_delay {*}$core -min 0 [get_ports ld_*]

# Scheduler
set_input_delay {*}$core -max $outside [get_ports -filter "direction == input" sc_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" sc_*]
set_output_delay {*}$core -max $outside [get_ports -filter "direction == output" sc_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" sc_*]

# Steal crossbar and write-back
set_input_delay {*}$core -max $outside [get_ports xi_*]
set_input_delay {*}$core -min 0 [get_ports xi_*]
set_output_delay {*}$core -max $outside [get_ports xo_*]
set_output_delay {*}$core -min 0 [get_ports xo_*]

# Reset from the top's reset pipeline
set_input_delay {*}$core -max $outside [get_ports rst_core_n]
set_input_delay {*}$core -min 0 [get_ports rst_core_n]

# Scan chains, from the tester through the top
set_input_delay {*}$core -max 2500 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max 2500 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
