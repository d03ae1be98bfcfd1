# Clock trees, then setup and hold repair on the propagated clocks
source flow/common.tcl
read_db $build/6_place.odb
read_timing

set block [ord::get_db_block]

# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of the
# registers. Their clock pins leave the clock net here and join the register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [string match wge_partition [$master getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] ne "clk"} continue
        lappend macro_clocks [list $inst $iterm $net]
        $iterm disconnect
    }
}
puts "cts: [llength $macro_clocks] SRAM clock pins taken off the tree"

# Clock wires on M5 and above: the platform's default clock RC is several times M5's.
set_wire_rc -clock -layer $::env(CLOCK_LAYER)
set_dont_use $::env(FLOW_DONT_USE)
# The dummy loads that balance the tree are CKINVDC cells, which the kit has no layout for.
# CTS_MACRO_INSERTION 0 leaves a hardened block's internal insertion delay out of the balance.
set insertion [expr {$::env(CTS_MACRO_INSERTION) ? {} : {-no_insertion_delay}}]
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load {*}$insertion \
    -buf_list $::env(CTS_BUFFERS) -root_buf [lindex $::env(CTS_BUFFERS) end] \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)

# Each SRAM clock pin gets a leaf buffer of its own, driven from the net that drives the nearest
# leaf buffer of the register tree, so that it sits at the registers' depth.
proc leaf_drivers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} { lappend found $inst }
        }
    }
    return $found
}

# Where a clock net comes from: its port, and the clock gates on the way
proc clock_source {net} {
    set gates 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [list [$bterm getName] $gates] }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            incr gates
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return {}
}

set leaves {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL"} continue
    set drives_flop 0
    foreach iterm [$out getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            set drives_flop 1
            break
        }
    }
    if {$drives_flop} { lappend leaves [list $inst [clock_source [[$inst findITerm A] getNet]]] }
}
if {[llength $macro_clocks] && ![llength $leaves]} {
    puts "FLOW-ERROR: no leaf buffer of the register tree to hang the SRAMs on"
    exit 1
}

set count 0
foreach entry $macro_clocks {
    lassign $entry inst iterm root_net
    lassign [$iterm getAvgXY] found x y
    set source [clock_source $root_net]
    set best ""
    set best_distance 0
    foreach entry $leaves {
        # Only leaves of the same clock, behind as many clock gates as the SRAM's own net
        lassign $entry leaf leaf_source
        if {$leaf_source ne $source} continue
        lassign [$leaf getLocation] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        puts "FLOW-ERROR: no leaf of the tree of $source for [$inst getName]"
        exit 1
    }
    set feed [[$best findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$best getMaster] "clkbuf_sram_$count"]
    set net [odb::dbNet_create $block "clknet_sram_$count"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s/clk on %s, beside leaf %s (%.1f um away)" [$inst getName] [$net getName] [$best getName] [expr {$best_distance / 1000.0}]]
    incr count
}
check_supplies

# Legalize the tree, then time with propagated clocks. Port budgets now follow the mean arrival
# at the registers.
detailed_placement
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
puts "cts: before repair"
report_worst_slack -max
report_worst_slack -min
report_clock_skew -setup
report_clock_skew -hold

# Setup first, then hold with margin
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_utilization $::env(MAX_UTILIZATION) -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION) -verbose
detailed_placement
check_placement -verbose
check_supplies

# Figures
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew -setup
report_clock_min_period
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} > $build/reports/7_cts_setup.rpt
source flow/paths.tcl
summarize_paths $build/reports/7_cts_paths.txt 10
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded > $build/reports/7_cts_hold.rpt

save 7_cts
