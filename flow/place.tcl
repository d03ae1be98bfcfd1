# Placement, scan stitching and electrical repair
source flow/common.tcl
read_db $build/5_scan.odb
read_timing

set block [ord::get_db_block]
set tech [$block getTech]
set bottom_layer [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set top_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer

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

set chain 0
set stitched 0
foreach entry $::env(SCAN_CHAINS) {
    lassign [split $entry :] clock count
    if {![dict exists $flops $clock]} {
        puts "FLOW-ERROR: no scan flop on clock $clock"
        exit 1
    }
    set members [dict get $flops $clock]
    dict unset flops $clock

    # Split west to east into bands, one a chain, and snake each band from south to north in 10 um rows
    set by_x [lsort -integer -index 1 [lmap inst $members { list $inst [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1] }]]
    set size [expr {int(ceil([llength $by_x] / double($count)))}]
    for {set band 0} {$band < $count} {incr band} {
        set group [lrange $by_x [expr {$band * $size}] [expr {($band + 1) * $size - 1}]]
        set keyed {}
        foreach item $group {
            lassign $item inst x y
            set row [expr {$y / 10000}]
            lappend keyed [list $inst $row [expr {$row % 2 ? -$x : $x}]]
        }
        set order [lmap item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] { lindex $item 0 }]

        # A chain never ends on a synchronizer's first stage
        set last [lindex $order end]
        foreach pattern $::env(SCAN_NOT_LAST) {
            if {[string match $pattern [$last getName]] && [llength $order] > 1} {
                set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
            }
        }

        set scan_in [port_net "scan_in\[$chain\]"]
        if {[$scan_in getNet] eq "NULL"} {
            $scan_in connect [odb::dbNet_create $block "scan_in\[$chain\]"]
        }
        set source [$scan_in getNet]
        foreach inst $order {
            [$inst findITerm SI] connect $source
            set source [output_net $inst]
            incr stitched
        }

        # The scan output leaves its tie cell for the chain's last flop
        set scan_out [port_net "scan_out\[$chain\]"]
        set old [$scan_out getNet]
        $scan_out disconnect
        $scan_out connect $source
        if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
            set loads 0
            foreach iterm [$old getITerms] {
                if {[$iterm isInputSignal]} { incr loads }
            }
            if {$loads == 0} {
                foreach iterm [$old getITerms] {
                    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                        odb::dbInst_destroy [$iterm getInst]
                    }
                }
                odb::dbNet_destroy $old
            }
        }
        puts "scan: chain $chain on $clock has [llength $order] flops"
        incr chain
    }
}
if {[dict size $flops]} {
    puts "FLOW-ERROR: scan flops on clocks with no chain: [dict keys $flops]"
    exit 1
}

# Constraints that reach every endpoint, once the chains are stitched
check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops -generated_clocks

# Electrical repair, with a fanout limit so that high-fanout nets such as the reset get trees, not chains
set_max_fanout $::env(MAX_FANOUT) [current_design]
estimate_parasitics -placement
repair_design

# Legal placement
detailed_placement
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
report_checks -path_delay min -group_path_count 3 > $build/reports/6_place_hold.rpt

save 6_place
