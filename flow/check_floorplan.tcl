# Holds a database to the floorplan and scan targets of its level
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc um {value} { return [expr {$value / double($::dbu)}] }
proc fail {message} {
    puts "check_floorplan: FAIL $message"
    incr ::failures
}
proc pass {message} {
    puts "check_floorplan: ok   $message"
}

set core [$block getCoreArea]
set die [$block getDieArea]

# Utilization: cells and macros over the core, taps and fill left out
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![string match TAPCELL* [$master getName]] && ![string match FILLER* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set low [expr {$::env(UTILIZATION) - 1.0}]
set high $::env(MAX_UTILIZATION)
if {$utilization < $low || $utilization > $high} {
    fail [format "utilization %.1f%% is outside %.0f%% to %.0f%%" $utilization $low $high]
} else {
    pass [format "utilization %.1f%% (start %s%%, at most %s%%)" $utilization $::env(UTILIZATION) $high]
}

# Outline: wide over tall
set aspect [expr {[um [$core dx]] / [um [$core dy]]}]
if {abs($aspect / $::env(ASPECT) - 1.0) > 0.05} {
    fail [format "core aspect %.2f:1, not %s:1" $aspect $::env(ASPECT)]
} else {
    pass [format "core %.2f x %.2f um, aspect %.2f:1" [um [$core dx]] [um [$core dy]] $aspect]
}

# Macro row: pairs in MACRO_ROW order from west to east, the second of each pair mirrored (MY) to the
# west of the first (R0), the channel between them as set, every macro flush with the core's north edge
set halo $::env(MACRO_HALO)
set previous_east -1
foreach entry $::env(MACRO_ROW) {
    lassign [split $entry :] label channel
    set named {}
    foreach inst $macros {
        if {[string match *${label}* [$inst getName]]} { lappend named [list [$inst getName] $inst] }
    }
    if {[llength $named] != 2} {
        fail "macro pair $label has [llength $named] instances"
        continue
    }
    lassign [lmap item [lsort -index 0 $named] { lindex $item 1 }] first second
    foreach {inst orient} [list $first R0 $second MY] {
        if {[$inst getOrient] ne $orient} {
            fail "[$inst getName] is [$inst getOrient], not $orient"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            fail "[$inst getName] is not fixed ([$inst getPlacementStatus])"
        }
        set gap [expr {[um [$core yMax]] - [um [[$inst getBBox] yMax]]}]
        if {$gap < 0 || $gap > 0.048} {
            fail [format "%s is %.3f um from the core's north edge" [$inst getName] $gap]
        }
    }
    set width [expr {[um [[$first getBBox] xMin]] - [um [[$second getBBox] xMax]]}]
    if {abs($width - $channel) > 0.5} {
        fail [format "channel of pair %s is %.2f um, not %s um" $label $width $channel]
    } else {
        pass [format "pair %s: %s MY, %s R0, channel %.2f um" $label [$second getName] [$first getName] $width]
    }
    if {[[$second getBBox] xMin] < $previous_east} {
        fail "pair $label is not east of the pair before it"
    }
    set previous_east [[$first getBBox] xMax]
}

# Keep-outs: no row within a macro's halo
set halo_dbu [expr {round($halo * $dbu)}]
set intrusions 0
foreach inst $macros {
    set box [$inst getBBox]
    foreach row [$block getRows] {
        set area [$row getBBox]
        if {[$area xMin] < [$box xMax] + $halo_dbu && [$area xMax] > [$box xMin] - $halo_dbu &&
            [$area yMin] < [$box yMax] + $halo_dbu && [$area yMax] > [$box yMin] - $halo_dbu} {
            incr intrusions
        }
    }
}
if {$intrusions} {
    fail "$intrusions rows lie within a macro's halo of $halo um"
} else {
    pass "no row within $halo um of a macro"
}

# Pin sides and layer
set wrong {}
set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signal_pins
    set name [$bterm getName]
    set want ""
    foreach entry $::env(PIN_SIDES) {
        lassign [split $entry :] pattern side
        if {[string match $pattern $name]} { set want $side; break }
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set at [dict create \
                south [expr {[$box yMin] == [$die yMin]}] north [expr {[$box yMax] == [$die yMax]}] \
                west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}]]
            if {$want eq "" || ![dict get $at $want] || $layer ni $::env(PIN_LAYERS)} {
                lappend wrong "$name ($layer)"
            }
        }
    }
}
if {[llength $wrong]} {
    fail "[llength $wrong] pins off their side or layer, such as [lrange $wrong 0 4]"
} else {
    pass "$signal_pins signal pins on their sides ($::env(PIN_SIDES)) on $::env(PIN_LAYERS)"
}

# Routing layers kept in the database
lassign $::env(ROUTING_LAYERS) bottom_layer top_layer
set bottom [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set top [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
if {$bottom ne $bottom_layer || $top ne $top_layer} {
    fail "routing layers $bottom to $top, not $bottom_layer to $top_layer"
} else {
    pass "routing layers $bottom to $top"
}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} { incr high_wires }
    }
}
if {$high_wires} {
    fail "$high_wires signal wire shapes above $top_layer"
}

# Reserved tracks: every RESERVED_EVERY-th track of the layer free of the level's own shapes
if {$::env(RESERVED_LAYER) ne ""} {
    set layer [$tech findLayer $::env(RESERVED_LAYER)]
    set grid [$block findTrackGrid $layer]
    set tracks [$grid getGridY]
    set shapes {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $layer} { lappend shapes [list reserve [$box yMin] [$box yMax]] }
    }
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] eq $layer} { lappend shapes [list strap [$box yMin] [$box yMax]] }
            }
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            foreach shape [$wire getShapes] {
                if {![$shape isVia] && [$shape getTechLayer] eq $layer} { lappend shapes [list signal [$shape yMin] [$shape yMax]] }
            }
        }
    }
    set half [expr {[$layer getWidth] / 2}]
    set reserved 0
    set signal_on_reserved 0
    foreach y $tracks {
        set kinds {}
        foreach shape $shapes {
            lassign $shape kind low high
            if {$low < $y + $half && $high > $y - $half} { lappend kinds $kind }
        }
        if {"reserve" in $kinds} {
            incr reserved
            if {"signal" in $kinds || "strap" in $kinds} { incr signal_on_reserved }
        }
    }
    set share [expr {100.0 * $reserved / [llength $tracks]}]
    set need [expr {100.0 / $::env(RESERVED_EVERY)}]
    if {$share < $need - 0.5 || $signal_on_reserved} {
        fail [format "%d of %d %s tracks reserved (%.1f%%, need %.1f%%), %d of them used" $reserved [llength $tracks] [$layer getName] $share $need $signal_on_reserved]
    } else {
        pass [format "%d of %d %s tracks reserved for the level above (%.1f%%), none used" $reserved [llength $tracks] [$layer getName] $share]
    }
}

# Scan chains: from each scan_in through SI and QN to its scan_out, every scan flop once.
# Repair may have put buffers on a chain's nets, so the trace looks through buffers and inverters.
proc reached {net} {
    set scan_inputs {}
    set ports {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {[dict exists $seen $current]} continue
        dict set seen $current 1
        foreach bterm [$current getBTerms] { lappend ports [$bterm getName] }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend scan_inputs $inst
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} { lappend queue $out }
            }
        }
    }
    return [list $scan_inputs $ports]
}

if {$::env(CHECK_CHAINS)} {
    set flops {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} { dict set flops [$inst getName] 0 }
        if {[string match DFF* $master]} { fail "[$inst getName] is a flop without scan ($master)" }
    }
    set chain 0
    foreach entry $::env(SCAN_CHAINS) {
        lassign [split $entry :] clock count
        for {set i 0} {$i < $count} {incr i; incr chain} {
            set scan_in [$block findBTerm "scan_in\[$chain\]"]
            if {$scan_in eq "NULL" || [$block findBTerm "scan_out\[$chain\]"] eq "NULL"} {
                fail "chain $chain has no scan_in or scan_out port"
                continue
            }
            set net [$scan_in getNet]
            set length 0
            set last ""
            set ended 0
            while {$net ne "NULL"} {
                lassign [reached $net] scan_inputs ports
                if {[llength $scan_inputs] > 1} {
                    fail "chain $chain forks after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
                    break
                }
                if {![llength $scan_inputs]} {
                    set ended [expr {"scan_out\[$chain\]" in $ports}]
                    break
                }
                set next [lindex $scan_inputs 0]
                if {[dict get $flops [$next getName]]} {
                    fail "[$next getName] is on two chains"
                    break
                }
                dict set flops [$next getName] 1
                incr length
                set last $next
                set net [[$next findITerm QN] getNet]
            }
            if {!$ended} {
                fail "chain $chain from scan_in\[$chain\] does not reach scan_out\[$chain\] ($length flops)"
                continue
            }
            foreach pattern $::env(SCAN_NOT_LAST) {
                if {$last ne "" && [string match $pattern [$last getName]]} {
                    fail "chain $chain ends on [$last getName], a synchronizer's first stage"
                }
            }
            pass "chain $chain ($clock): $length flops from scan_in\[$chain\] to scan_out\[$chain\]"
        }
    }
    set off {}
    dict for {name seen} $flops {
        if {!$seen} { lappend off $name }
    }
    if {[llength $off]} {
        fail "[llength $off] of [dict size $flops] scan flops on no chain, such as [lrange $off 0 4]"
    } else {
        pass "all [dict size $flops] scan flops on chains"
    }
}

if {$failures} {
    puts "check_floorplan: FAIL, $failures failures in $::env(CHECK_DB)"
    exit 1
}
puts "check_floorplan: PASS $::env(CHECK_DB)"
