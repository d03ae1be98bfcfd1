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

# The instance pin that drives a net, or nothing
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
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

# Clock buffers in series ahead of the given loads, beside them
set pad_count 0
set pad_master [[ord::get_db] findMaster $::env(CTS_PAD_BUFFER)]
proc pad {loads input count location} {
    global block pad_master pad_count
    lassign $location x y
    set net $input
    set created {}
    for {set step 0} {$step < $count} {incr step} {
        set buffer [odb::dbInst_create $block $pad_master "clkbuf_pad_$pad_count"]
        set output [odb::dbNet_create $block "clknet_pad_$pad_count"]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $buffer setLocation [expr {int($x)}] [expr {int($y)}]
        $buffer setPlacementStatus PLACED
        set net $output
        lappend created $buffer
        incr pad_count
    }
    foreach iterm $loads { $iterm connect $net }
    return $created
}

# Branch balance. The tree builder balances the branches behind clock gates against the ungated
# tree only coarsely: on the top they were up to 170 ps apart, while each gate's registers lay
# within 10 ps of each other. Each gate gets pad buffers ahead of its clock pin, and each leaf
# of the ungated tree ahead of its leaf buffer, until the mean arrival of its registers at the
# setup corner is within CTS_BRANCH_TOLERANCE (ps) of the latest of its clock.
proc branch_unit {iterm} {
    set net [$iterm getNet]
    set unit ""
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} { return [list $inst CLK] }
        if {![regexp {^(BUF|INV|CKINV)} $master]} break
        if {$unit eq ""} { set unit [list $inst A] }
        set net [[$inst findITerm A] getNet]
    }
    return $unit
}

proc unit_arrivals {corner} {
    global block
    set arrival {}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        dict for {pin corners} $pins {
            dict set arrival [string map {\\ {}} [get_full_name $pin]] [list $clock [dict get $corners $corner]]
        }
    }
    set sums {}
    foreach inst [$block getInsts] {
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
        set key [string map {\\ {}} "[$inst getName]/CLK"]
        if {![dict exists $arrival $key]} continue
        set unit [branch_unit $clock_pin]
        if {$unit eq ""} continue
        lassign [dict get $arrival $key] clock time
        dict lappend sums [list {*}$unit $clock] $time
    }
    dict map {unit times} $sums { expr {[tcl::mathop::+ {*}$times] / [llength $times]} }
}

if {$::env(CTS_BRANCH_TOLERANCE) ne ""} {
    set tolerance [expr {$::env(CTS_BRANCH_TOLERANCE) * 1e-12}]
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    estimate_parasitics -placement
    # The setup corner, the first that read_timing defines
    set corner SS
    set per_pad 20e-12
    set padded_units {}
    for {set round 0} {1} {incr round} {
        set means [unit_arrivals $corner]
        # The latest branch of each clock, found once
        if {$round == 0} {
            set targets {}
            dict for {unit mean} $means {
                set clock [lindex $unit 2]
                if {![dict exists $targets $clock] || $mean > [dict get $targets $clock]} { dict set targets $clock $mean }
            }
        } else {
            # One pad's delay, from what the last round's pads moved
            set moves {}
            dict for {unit count} $padded_units {
                lappend moves [expr {([dict get $means $unit] - [dict get $before $unit]) / $count}]
            }
            set per_pad [lindex [lsort -real $moves] [expr {[llength $moves] / 2}]]
            if {$per_pad < 1e-12} {
                puts "FLOW-ERROR: branch pads moved the clock arrival by nothing"
                exit 1
            }
        }
        set early [dict filter $means script {unit mean} { expr {[dict get $targets [lindex $unit 2]] - $mean > $tolerance} }]
        dict for {clock target} $targets {
            set own [dict filter $means script {unit mean} { expr {[lindex $unit 2] eq $clock} }]
            puts [format "cts: %s, %s, %d branches, latest at %.1f ps, %.1f ps spread" $corner $clock [dict size $own] \
                [expr {$target * 1e12}] [expr {($target - [tcl::mathfunc::min {*}[dict values $own]]) * 1e12}]]
        }
        puts [format "cts: %d branches early by over %s ps, %.1f ps a pad" [dict size $early] $::env(CTS_BRANCH_TOLERANCE) [expr {$per_pad * 1e12}]]
        if {![dict size $early]} break
        if {$round == 4} {
            puts "FLOW-ERROR: [dict size $early] clock branches still early after $round rounds of pads"
            exit 1
        }
        set padded_units {}
        dict for {unit mean} $early {
            lassign $unit inst pin_name
            set count [expr {max(1, int(([dict get $targets [lindex $unit 2]] - $mean) / $per_pad))}]
            set iterm [$inst findITerm $pin_name]
            lassign [$inst getLocation] x y
            pad [list $iterm] [$iterm getNet] $count [list $x $y]
            dict set padded_units $unit $count
        }
        set before $means
        detailed_placement
        estimate_parasitics -placement
    }
    puts "cts: $pad_count branch pad buffers"
    set branch_pad_delay $per_pad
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

# The block's registers see the trunk's arrival at its pin plus the block's own mean insertion,
# from its view. The side that is early gets pad buffers at its root, next to the port, until the
# mean arrivals of this level's registers and of the block's registers agree.
proc side_arrivals {corner} {
    global block_clocks
    set registers {}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        dict for {pin corners} $pins { lappend registers [dict get $corners $corner] }
    }
    set pins {}
    foreach entry $block_clocks {
        set net [[lindex $entry 1] getNet]
        set pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
        dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
            lappend pins [dict get $corners $corner]
        }
    }
    list [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}] [expr {[tcl::mathop::+ {*}$pins] / [llength $pins]}]
}

if {[llength $trunk_roots]} {
    set branch_pads $pad_count
    set stream [open $::env(BLOCK_CLOCK)]
    lassign [read $stream] block_clock block_corner block_mean
    close $stream
    if {[llength $trunk_roots] > 1} {
        puts "FLOW-ERROR: block clock pins on [llength $trunk_roots] clocks; the balance handles one"
        exit 1
    }
    lassign [lindex $trunk_roots 0] port root location
    set trunk_head $root
    # One pad's delay, as the branch balance measured it with the same buffer. Measured from the
    # first trunk rounds instead, it read 6.6 ps, since the first pad at the port also unloads the
    # port's net; the next round then put five pads on the blocks' side and overshot by 92 ps.
    set per_pad [expr {[info exists branch_pad_delay] ? $branch_pad_delay : 0}]
    for {set round 0} {1} {incr round} {
        lassign [side_arrivals $block_corner] registers pins
        set gap [expr {$registers - ($pins + $block_mean)}]
        puts [format "cts: %s, registers at %.1f ps, block pins at %.1f ps and their registers at %.1f ps, gap %.1f ps" \
            $block_corner [expr {$registers * 1e12}] [expr {$pins * 1e12}] [expr {($pins + $block_mean) * 1e12}] [expr {$gap * 1e12}]]
        # One pad's delay, from the side that the last round padded. The first pad also takes
        # load off the port's net, which speeds up both sides, so its round is not counted.
        if {$round > 1 && ![info exists branch_pad_delay]} {
            set moved [expr {$padded eq "blocks" ? $pins - $pins_before : $registers - $registers_before}]
            set per_pad [expr {abs($moved) / $count}]
            if {$per_pad < 1e-12} {
                puts "FLOW-ERROR: pad buffers moved the clock arrival by nothing"
                exit 1
            }
        }
        if {abs($gap) < $::env(CTS_BALANCE_TOLERANCE) * 1e-12 || ($per_pad > 0 && abs($gap) < $per_pad / 2)} break
        if {$round == 8} {
            puts "FLOW-ERROR: the clock sides are still [format %.1f [expr {$gap * 1e12}]] ps apart after $round rounds of pads"
            exit 1
        }
        set count [expr {$per_pad > 0 ? max(1, int(round(abs($gap) / $per_pad))) : 1}]
        # Block pads go just ahead of the trunk's root; register pads between the port and
        # everything on its net but the head of the trunk.
        set port_net [$port getNet]
        if {$gap > 0} {
            set padded blocks
            set net [[$root findITerm A] getNet]
            set created [pad [list [$root findITerm A]] $net $count $location]
            if {$net eq $port_net} { set trunk_head [lindex $created 0] }
        } else {
            set padded registers
            pad [lmap iterm [$port_net getITerms] { if {[$iterm getInst] eq $trunk_head} continue; set iterm }] $port_net $count $location
        }
        set pins_before $pins
        set registers_before $registers
        detailed_placement
        estimate_parasitics -placement
    }
    puts "cts: [expr {$pad_count - $branch_pads}] pad buffers"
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
