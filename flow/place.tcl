# Placement, scan stitching and electrical repair
source flow/common.tcl
read_db $build/5_scan.odb
read_timing

set block [ord::get_db_block]
set tech [$block getTech]
set bottom_layer [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set top_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer

# Cells held beside an input port (PORT_CELLS, port:pattern,pattern,...): each port's cells stay in
# a region PORT_REGION um square at the port's edge. On the top, out_ready reaches the write-back's
# read side in a few gates, but the output select pulled those flops about 200 um from the pin,
# and the wire cost that path 229 ps (-136.9 ps after global routing in run top-g).
set port_regions {}
foreach entry $::env(PORT_CELLS) {
    set split [string first : $entry]
    set port_name [string range $entry 0 [expr {$split - 1}]]
    set patterns [split [string range $entry [expr {$split + 1}] end] ,]
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL"} {
        puts "FLOW-ERROR: PORT_CELLS names no port $port_name"
        exit 1
    }
    lassign [$bterm getFirstPinLocation] found x y
    set core [$block getCoreArea]
    set size [expr {int($::env(PORT_REGION) * 1000)}]
    set x0 [expr {max([$core xMin], min($x, [$core xMax] - $size))}]
    set y0 [expr {max([$core yMin], min($y - $size / 2, [$core yMax] - $size))}]
    set region [odb::dbRegion_create $block "port_$port_name"]
    lappend port_regions $region
    odb::dbBox_create $region $x0 $y0 [expr {$x0 + $size}] [expr {$y0 + $size}]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region "port_$port_name"]
    set members 0
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    if {!$members} {
        puts "FLOW-ERROR: no cell matches PORT_CELLS for $port_name"
        exit 1
    }
    puts [format "place: %d cells held within %s um of %s, at (%.1f, %.1f)" $members $::env(PORT_REGION) $port_name \
        [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}]]
}

# Port registers at their pins (PORT_REGISTER_DEPTH, um from the south edge). Each signal port's
# register, with the buffers and inverters between it and the pin, is held in a strip along the
# stretch of edge that its pin group (PIN_ORDER) takes. Placed freely on route-15, 121 input and
# 71 output registers of the partition stood more than 10 um from their pins, some 100 um, and
# the top's views then read the xo_col_data outputs up to 10 ps better than flat timing.
proc port_register_cells {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { return {} }
    set cells {}
    if {[$bterm getIoType] eq "OUTPUT"} {
        for {set depth 0} {$depth < 4} {incr depth} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq ""} { return {} }
            lappend cells $driver
            if {[regexp {^(SDF|DFF)} [[$driver getMaster] getName]]} { return $cells }
            if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} { return {} }
            set net [[$driver findITerm A] getNet]
        }
        return {}
    }
    set nets [list $net]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { $iterm getInst } else continue }]
            if {[llength $loads] > 2} { return {} }
            foreach inst $loads {
                set master [[$inst getMaster] getName]
                if {[regexp {^(SDF|DFF)} $master]} {
                    lappend cells $inst
                } elseif {[regexp {^(BUF|INV)} $master]} {
                    lappend cells $inst
                    lappend next [[$inst findITerm Y] getNet]
                } else {
                    return {}
                }
            }
        }
        set nets $next
    }
    return $cells
}
if {$::env(PORT_REGISTER_DEPTH) ne ""} {
    set core [$block getCoreArea]
    set depth [expr {int($::env(PORT_REGISTER_DEPTH) * 1000)}]
    set groups {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        foreach pattern $::env(PIN_ORDER) {
            if {[string match $pattern $name]} {
                dict lappend groups $pattern $bterm
                break
            }
        }
    }

    # Each group's stretch is centred on its pins, at least 5 um wide, 2 um wider than its pins
    # and wide enough for its cells at 30% of the strip; stretches that would overlap are pushed
    # apart along the edge. Run from midpoint to midpoint between the groups' pins, the strip of
    # the three xi_req ports was 1.2 um wide, and legalization found no place for their registers.
    set spans {}
    dict for {pattern bterms} $groups {
        set xs [lmap bterm $bterms { lindex [$bterm getFirstPinLocation] 1 }]
        set members {}
        foreach bterm $bterms {
            foreach inst [port_register_cells $bterm] { dict set members [$inst getName] $inst }
        }
        if {![dict size $members]} continue
        set area 0
        dict for {name inst} $members {
            set master [$inst getMaster]
            set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        }
        set low [tcl::mathfunc::min {*}$xs]
        set high [tcl::mathfunc::max {*}$xs]
        set width [expr {int(max($high - $low + 2000, 5000, $area / ($depth * 0.3)))}]
        lappend spans [list $pattern [expr {($low + $high) / 2 - $width / 2}] $width $members]
    }
    set spans [lsort -integer -index 1 $spans]
    set edge [$core xMin]
    set placed {}
    foreach span $spans {
        lassign $span pattern x0 width members
        set x0 [expr {max($x0, $edge)}]
        lappend placed [list $pattern $x0 $width $members]
        set edge [expr {$x0 + $width}]
    }
    set edge [$core xMax]
    set spans {}
    foreach span [lreverse $placed] {
        lassign $span pattern x0 width members
        set x0 [expr {min($x0, $edge - $width)}]
        if {$x0 < [$core xMin]} {
            puts "FLOW-ERROR: the port register strips do not fit along the edge"
            exit 1
        }
        set spans [linsert $spans 0 [list $pattern $x0 $width $members]]
        set edge $x0
    }

    set held 0
    set index 0
    foreach span $spans {
        lassign $span pattern x0 width members
        set region [odb::dbRegion_create $block "port_group_$index"]
        lappend port_regions $region
        odb::dbBox_create $region $x0 [$core yMin] [expr {$x0 + $width}] [expr {[$core yMin] + $depth}]
        $region setRegionType INCLUSIVE
        set group [odb::dbGroup_create $region "port_group_$index"]
        dict for {name inst} $members { $group addInst $inst }
        incr held [dict size $members]
        incr index
        puts [format "place: %d port register cells of %s held in %.1f to %.1f um, %s um deep" [dict size $members] $pattern \
            [expr {$x0 / 1000.0}] [expr {($x0 + $width) / 1000.0}] $::env(PORT_REGISTER_DEPTH)]
    }
    puts "place: $held port register cells held at their pins"
}

# Global placement
global_placement -density $::env(PLACE_DENSITY)

# Scan chains by location
# Each flop's clock is traced back through buffers, inverters and clock gates to a port.
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        dict lappend flops [clock_port [$inst findITerm CLK]] $inst
    }
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        puts "FLOW-ERROR: no port $name for a scan chain"
        exit 1
    }
    return $bterm
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
        $iterm connect $net
    }
    return $net
}

# SCAN_ORDER gives the chains' numbers from west to east where they are not in order, and SCAN_ENDS
# the chains that end on an instance's pin (chain:instance/pin) rather than on their scan_out port.
set order $::env(SCAN_ORDER)
set ends {}
foreach entry $::env(SCAN_ENDS) {
    set split [string first : $entry]
    dict set ends [string range $entry 0 [expr {$split - 1}]] [string range $entry [expr {$split + 1}] end]
}

# The net a chain ends on loses its old driver when nothing else reads it
proc drop_driver {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} return
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(TIE|BUF)} $master]} {
            odb::dbInst_destroy $inst
        }
    }
    odb::dbNet_destroy $net
}

set band 0
foreach entry $::env(SCAN_CHAINS) {
    lassign [split $entry :] clock count
    if {![dict exists $flops $clock]} {
        puts "FLOW-ERROR: no scan flop on clock $clock"
        exit 1
    }
    set members [dict get $flops $clock]
    dict unset flops $clock

    # Each chain starts at the flop nearest its scan_in pin and, where it ends on its scan_out
    # port, ends at the flop nearest that pin, so that both ports are registered at their pins.
    # Snaked from south to north, chain 3 of route-15 ended 139 um from scan_out[3].
    set chain_ends {}
    for {set part 0} {$part < $count} {incr part} {
        set chain [expr {[llength $order] ? [lindex $order [expr {$band + $part}]] : $band + $part}]
        set pins [list first [port_net "scan_in\[$chain\]"]]
        if {![dict exists $ends $chain]} { lappend pins last [port_net "scan_out\[$chain\]"] }
        foreach {role bterm} $pins {
            lassign [$bterm getFirstPinLocation] found px py
            set best ""
            foreach inst $members {
                if {$role eq "last" && [lsearch -exact [lmap pattern $::env(SCAN_NOT_LAST) { string match $pattern [$inst getName] }] 1] >= 0} continue
                lassign [$inst getLocation] x y
                set distance [expr {abs($x - $px) + abs($y - $py)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $inst
                    set best_distance $distance
                }
            }
            if {$best eq ""} continue
            dict set chain_ends $chain $role $best
            set members [lsearch -all -inline -not -exact $members $best]
            puts [format "scan: chain %d %s flop %s, %.1f um from %s" $chain [expr {$role eq "first" ? "starts at" : "ends at"}] [$best getName] \
                [expr {$best_distance / 1000.0}] [$bterm getName]]
        }
    }

    # Split west to east into bands, one a chain, and snake each band from south to north in 10 um rows
    set by_x [lsort -integer -index 1 [lmap inst $members { list $inst [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1] }]]
    set size [expr {int(ceil([llength $by_x] / double($count)))}]
    for {set part 0} {$part < $count} {incr part; incr band} {
        set chain [expr {[llength $order] ? [lindex $order $band] : $band}]
        set group [lrange $by_x [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]

        # The flops of one clock net (a clock gate's output, or the ungated clock) end up on one
        # branch of the tree, while two branches can differ by a hundred picoseconds or more. So
        # the chain takes each net's flops in one run, nets from west to east, and only the few
        # hops between runs need hold buffers.
        set branches {}
        foreach item $group {
            dict lappend branches [[[lindex $item 0] findITerm CLK] getNet] $item
        }
        set runs {}
        dict for {net items} $branches {
            set xs [lmap item $items { lindex $item 1 }]
            lappend runs [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] $items]
        }
        set members_in_order {}
        foreach run [lsort -real -index 0 $runs] {
            set keyed {}
            foreach item [lindex $run 1] {
                lassign $item inst x y
                set row [expr {$y / 10000}]
                lappend keyed [list $inst $row [expr {$row % 2 ? -$x : $x}]]
            }
            lappend members_in_order {*}[lmap item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] { lindex $item 0 }]
        }

        if {[dict exists $chain_ends $chain first]} { set members_in_order [linsert $members_in_order 0 [dict get $chain_ends $chain first]] }
        if {[dict exists $chain_ends $chain last]} { lappend members_in_order [dict get $chain_ends $chain last] }

        # A chain never ends on a synchronizer's first stage
        set last [lindex $members_in_order end]
        foreach pattern $::env(SCAN_NOT_LAST) {
            if {[string match $pattern [$last getName]] && [llength $members_in_order] > 1} {
                set members_in_order [lreplace $members_in_order end-1 end [lindex $members_in_order end] [lindex $members_in_order end-1]]
            }
        }

        set scan_in [port_net "scan_in\[$chain\]"]
        if {[$scan_in getNet] eq "NULL"} {
            $scan_in connect [odb::dbNet_create $block "scan_in\[$chain\]"]
        }
        set source [$scan_in getNet]

        # The chain's end: its scan_out port, or an instance's scan input that the chain now drives
        if {[dict exists $ends $chain]} {
            lassign [split [dict get $ends $chain] /] inst_name pin_name
            set end_inst [$block findInst $inst_name]
            if {$end_inst eq "NULL"} {
                set end_inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
            }
            if {$end_inst eq "NULL" || [$end_inst findITerm $pin_name] eq "NULL"} {
                puts "FLOW-ERROR: chain $chain ends on [dict get $ends $chain], which is not in the design"
                exit 1
            }
            set end [$end_inst findITerm $pin_name]
        } else {
            set end [port_net "scan_out\[$chain\]"]
        }
        set old [$end getNet]
        $end disconnect

        foreach inst $members_in_order {
            [$inst findITerm SI] connect $source
            set source [output_net $inst]
        }
        $end connect $source
        if {$old ne $source} {
            drop_driver $old
        }
        puts "scan: chain $chain on $clock has [llength $members_in_order] flops, ending on [expr {[dict exists $ends $chain] ? [dict get $ends $chain] : "scan_out\[$chain\]"}]"
    }
}
if {[dict size $flops]} {
    puts "FLOW-ERROR: scan flops on clocks with no chain: [dict keys $flops]"
    exit 1
}

# Constraints that reach every endpoint, once the chains are stitched
check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops -generated_clocks

# Electrical repair. Without a fanout limit, the scan enable became a chain of 39 buffers in the
# partition and 160 in the top. A limit of 16 took repair_design nine minutes on the partition, 64 three.
set_max_fanout $::env(MAX_FANOUT) [current_design]
estimate_parasitics -placement
repair_design

# Setup repair with ideal clocks, on the global placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_utilization $::env(MAX_UTILIZATION)

# Legal placement
detailed_placement

# The port regions go once the cells are legal, since check_placement stops on a region (a vector
# range error in run top-h). Later legalization moves those cells only locally.
foreach region $port_regions {
    foreach group [$region getGroups] { odb::dbGroup_destroy $group }
    odb::dbRegion_destroy $region
}
optimize_mirroring
check_placement -verbose
check_supplies

# Figures
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} > $build/reports/6_place_setup.rpt
source flow/paths.tcl
summarize_paths $build/reports/6_place_paths.txt 10
report_checks -path_delay min -group_path_count 3 > $build/reports/6_place_hold.rpt

save 6_place
