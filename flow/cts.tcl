# Clock trees, then setup and hold repair on the propagated clocks
source flow/common.tcl
read_db $build/6_place.odb
read_timing

set block [ord::get_db_block]

# Pad buffers balance the tree on placement estimates
source flow/clock_balance.tcl
set pad_prefix pad
proc balance_begin {} {}
proc balance_end {} {
    detailed_placement
    estimate_parasitics -placement
}

# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of the
# registers. Their clock pins leave the clock net here and join the register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] ni $::env(MACROS)} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] ne "clk"} continue
        lappend macro_clocks [list $inst $iterm $net]
        $iterm disconnect
    }
}
puts "cts: [llength $macro_clocks] SRAM clock pins taken off the tree"

# A hardened block's clock pin leads into a tree of its own, about 300 ps deep, which the builder
# would balance by delaying every register of this level. The block pins leave the clock net too,
# and get a trunk after the tree.
set block_clocks {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set port [$block findBTerm [get_full_name $source]]
        if {$port eq "NULL"} continue
        set net [$port getNet]
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![$master isBlock] || [$master getName] in $::env(MACROS)} continue
            lappend block_clocks [list $port $iterm]
            $iterm disconnect
        }
    }
}
puts "cts: [llength $block_clocks] hardened block clock pins taken off the tree"

# Clock wires on M5 and above: the platform's default clock RC is several times M5's.
set_wire_rc -clock -layer $::env(CLOCK_LAYER)
set_dont_use $::env(FLOW_DONT_USE)
# The dummy loads that balance the tree are CKINVDC cells, which the kit has no layout for.
# CTS_MACRO_INSERTION 0 leaves a hardened block's internal insertion delay out of the balance.
set insertion [expr {$::env(CTS_MACRO_INSERTION) ? {} : {-no_insertion_delay}}]
# Balancing by levels keeps the registers behind a clock gate near the depth of the others.
set levels [expr {$::env(CTS_BALANCE_LEVELS) ? {-balance_levels} : {}}]
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load {*}$insertion {*}$levels \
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
        set driver [net_driver $net]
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

if {$::env(CTS_BRANCH_TOLERANCE) ne ""} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    estimate_parasitics -placement
    # The setup corner, the first that read_timing defines
    set branch_pad_delay [balance_branches cts SS [expr {$::env(CTS_BRANCH_TOLERANCE) * 1e-12}] 1]
}

# Block trunk: from the clock port, repeaters at most TRUNK_SEGMENT apart to the middle of the
# block pins, then split in halves across the wider side, down to one buffer at each pin. The
# layout is symmetric about the middle, so every pin sees the same wire and the same cells.
set trunk_count 0
if {[llength $block_clocks]} {
    set segment [expr {int($::env(TRUNK_SEGMENT) * 1000)}]
    set trunk_master [[ord::get_db] findMaster $::env(TRUNK_BUFFER)]
}
proc trunk_buffer {input x y} {
    global block trunk_master trunk_count
    set buffer [odb::dbInst_create $block $trunk_master "clkbuf_trunk_$trunk_count"]
    set net [odb::dbNet_create $block "clknet_trunk_$trunk_count"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    set half_width [expr {[$trunk_master getWidth] / 2}]
    $buffer setLocation [expr {int($x) - $half_width}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    incr trunk_count
    return $net
}

# Repeaters from one point to another, along x first
proc trunk_wire {input from to} {
    global segment
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set steps [expr {max(1, int(ceil(double($length) / $segment)))}]
    set net $input
    for {set step 1} {$step <= $steps} {incr step} {
        set along [expr {double($length) * $step / $steps}]
        if {$along <= abs($x1 - $x0)} {
            set x [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
            set y $y0
        } else {
            set x $x1
            set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - abs($x1 - $x0))}]
        }
        set net [trunk_buffer $net $x $y]
    }
    return $net
}

# The pins' own points sit on the block edges; the buffer at a pin stands just outside its block.
proc trunk_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    set box [[$iterm getInst] getBBox]
    if {$y - [$box yMin] < [$box yMax] - $y} {
        set y [expr {[$box yMin] - 1000}]
    } else {
        set y [expr {[$box yMax] + 1000}]
    }
    return [list $x $y]
}

proc trunk_branch {pins input from} {
    set points [lmap iterm $pins { trunk_point $iterm }]
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set xmin [tcl::mathfunc::min {*}$xs]
    set xmax [tcl::mathfunc::max {*}$xs]
    set ymin [tcl::mathfunc::min {*}$ys]
    set ymax [tcl::mathfunc::max {*}$ys]
    set middle [list [expr {($xmin + $xmax) / 2}] [expr {($ymin + $ymax) / 2}]]
    set net [trunk_wire $input $from $middle]
    if {[llength $pins] == 1} {
        [lindex $pins 0] connect $net
        return
    }
    set axis [expr {$xmax - $xmin >= $ymax - $ymin ? 0 : 1}]
    set order [lsort -real -indices [lmap point $points { lindex $point $axis }]]
    set half [expr {[llength $pins] / 2}]
    trunk_branch [lmap index [lrange $order 0 $half-1] { lindex $pins $index }] $net $middle
    trunk_branch [lmap index [lrange $order $half end] { lindex $pins $index }] $net $middle
}

set trunk_roots {}
foreach port [lsort -unique [lmap entry $block_clocks { lindex $entry 0 }]] {
    set pins [lmap entry $block_clocks { if {[lindex $entry 0] ne $port} continue; lindex $entry 1 }]
    lassign [$port getFirstPinLocation] found x y
    set die [$block getDieArea]
    set x [expr {min(max($x, [$die xMin] + 2000), [$die xMax] - 2000)}]
    set root_net [trunk_buffer [$port getNet] $x $y]
    lappend trunk_roots [list $port [$block findInst "clkbuf_trunk_[expr {$trunk_count - 1}]"] [list $x $y]]
    trunk_branch $pins $root_net [list $x $y]
    puts "cts: trunk from [$port getName] to [llength $pins] block clock pins"
}
puts "cts: $trunk_count trunk buffers"
check_supplies

# Legalize the tree, then time with propagated clocks. Port budgets now follow the mean arrival
# at the registers.
detailed_placement
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# The side balance of the trunk against this level's registers
if {[llength $trunk_roots]} {
    if {[llength $trunk_roots] > 1} {
        puts "FLOW-ERROR: block clock pins on [llength $trunk_roots] clocks; the balance handles one"
        exit 1
    }
    lassign [lindex $trunk_roots 0] port root location
    # One pad's delay, as the branch balance measured it with the same buffer. Measured from the
    # first trunk rounds instead, it read 6.6 ps, since the first pad at the port also unloads the
    # port's net; the next round then put five pads on the blocks' side and overshot by 92 ps.
    set per_pad [expr {[info exists branch_pad_delay] ? $branch_pad_delay : 0}]
    balance_sides cts $port $root $location $root $per_pad [expr {$::env(CTS_BALANCE_TOLERANCE) * 1e-12}]
    read_sdc $::env(SDC)
    estimate_parasitics -placement
}
puts "cts: before repair"
report_worst_slack -max
report_worst_slack -min
report_clock_skew -setup
report_clock_skew -hold

# Setup first, then hold with margin
set iterations [expr {$::env(SETUP_REPAIR_ITERATIONS) eq "" ? {} : [list -max_iterations $::env(SETUP_REPAIR_ITERATIONS)]}]
# Setup repair keeps the repeaters that electrical repair put on long nets. With buffer removal
# it took them off a 400 um net from a partition output (xo_col_valid of partition 7) in the
# top, whose slew then reached 1,783 ps.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_utilization $::env(MAX_UTILIZATION) {*}$iterations -skip_buffer_removal -verbose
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
