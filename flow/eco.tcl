# Timing ECO on the routed database: repair on extracted parasitics, then route what changed
source flow/common.tcl
set source_db $build/9_droute.odb
set spef $build/reports/9_droute.spef
exec env SPEF_DB=$source_db SPEF_OUT=$spef openroad -no_init -no_splash -threads $::env(THREADS) -exit flow/spef.tcl >@ stdout 2>@ stderr

read_db $source_db
set ::clock_tree_built 1
read_timing
read_spef -corner SS $spef
read_spef -corner FF $spef
puts "eco: before repair, on extracted parasitics"
report_worst_slack -max
report_worst_slack -min
report_tns

set block [ord::get_db_block]
set tech [$block getTech]
set bottom_layer [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set top_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]

# What each net connects and where each cell stands, to find the nets whose wires must go
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
proc cell_state {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}
set pins_before {}
foreach net [$block getNets] { dict set pins_before [$net getName] [net_pins $net] }
set cells_before {}
foreach inst [$block getInsts] { dict set cells_before [$inst getName] [cell_state $inst] }

# Repair. Unchanged cells are locked while the new and resized ones are legalized.
set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer
global_route -start_incremental

# repair_timing puts no buffer on a port's own net, so an input that misses hold at its pin
# register first gets one buffer beside that register, for the hold repair to build on.
set buffered 0
foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {[string match clk_* $name]} continue
    set path [find_timing_paths -from $port -path_delay min]
    if {$path eq "" || [get_property $path slack] >= $::env(HOLD_MARGIN)} continue
    set load [get_property $path endpoint]
    set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname [get_full_name $load]]]]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $::env(HOLD_BUFFER) -load_pins $load -buffer_name eco_hold_$buffered -net_name eco_hold_net_$buffered \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    incr buffered
}
puts "eco: $buffered inputs buffered at their registers for hold"

# Slew and capacitance on the extracted wires: the routed estimates left 52 pins of the partition
# over the library's 320 ps
set_max_fanout $::env(MAX_FANOUT) [current_design]
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_utilization $::env(MAX_UTILIZATION) -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION) -verbose
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
puts "eco: after repair, on extracted parasitics where wires stand"
report_worst_slack -max
report_worst_slack -min
report_tns

# Wires of every net whose pins changed, or whose cells moved or changed size
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} { dict set changed_cells $name 1 }
}
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set pins [net_pins $net]
    set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
    if {!$touched} {
        foreach pin $pins {
            if {[dict exists $changed_cells [lindex $pin 0]]} { set touched 1; break }
        }
    }
    if {$touched && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "eco: [dict size $changed_cells] cells new, moved or resized; $rerouted nets lose their wires"
global_route -end_incremental -congestion_report_file $build/reports/10_eco_congestion.rpt
detailed_route -output_drc $build/reports/10_eco_drc.rpt \
    -droute_end_iter $::env(DROUTE_ITERATIONS) -verbose 1
check_supplies
if {![design_is_routed]} {
    puts "FLOW-ERROR: the design has unrouted nets after the ECO"
    exit 1
}
save 10_eco
