# wge_partition, functional mode (ps, fF)

# clk_core
create_clock -name clk_core -period 1111 [get_ports clk_core]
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

# Scan enable low
# The flow reads this file with scan_enable_free set, so that placement and hold repair also see the shift paths.
if {![info exists ::scan_enable_free]} {
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
# The flow writes the partition's Liberty views with timing_model set and no input drivers, since
# write_timing_model would count a driver into every arc and the top has drivers of its own.
if {![info exists ::timing_model]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# Port budgets. Every signal port is registered at its pin, and the top puts one register stage
# on each path between two partitions. A port path is then a flop in the partition, its pin, the
# top's wire and the top's flop. We keep a third of the cycle inside the partition (370 ps for
# clock-to-output or input buffer and pin wire, with setup and uncertainty) and give the top two
# thirds (740 ps), since its wires between the partition pins and the spine registers are long.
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

# Scan
set_input_delay {*}$core -max $outside [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
# In the flow's own reading scan_en is free. It changes only between shift and capture, which the tester
# spaces by a shift cycle, so its paths to the scan flops are bounded by that cycle and not by a core cycle.
if {[info exists ::scan_enable_free]} {
    set_max_delay 10000 -from [get_ports scan_en]
}
set_input_delay {*}$core -max $outside [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max $outside [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
