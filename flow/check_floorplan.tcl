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

# The starting utilization is the synthesized netlist's area, read from the floorplan database,
# over this database's core. Placement has grown the netlist since, so the placed figure is held
# only to the repair ceiling.
if {$::env(START_UTILIZATION) ne ""} {
    set before $failures
    set start 0.0
    if {![file isfile $::env(FLOORPLAN_DB)]} {
        fail "no floorplan database $::env(FLOORPLAN_DB)"
    } else {
        set floorplan_db [odb::dbDatabase_create]
        odb::read_db $floorplan_db $::env(FLOORPLAN_DB)
        set start_area 0.0
        foreach inst [[[$floorplan_db getChip] getBlock] getInsts] {
            set master [$inst getMaster]
            set start_area [expr {$start_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
        odb::dbDatabase_destroy $floorplan_db
        set start [expr {100.0 * $start_area / $core_area}]
        set low [expr {$::env(START_UTILIZATION) - 1.0}]
        set high [expr {$::env(START_UTILIZATION) + 1.0}]
        if {$start < $low || $start > $high} {
            fail [format "starting utilization %.1f%% is outside %.0f%% to %.0f%%" $start $low $high]
        }
    }
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    if {$utilization > $::env(MAX_UTILIZATION)} {
        fail [format "placed utilization %.1f%% is above %s%%" $utilization $::env(MAX_UTILIZATION)]
    }
    if {$failures == $before} {
        pass [format "starting utilization %.1f%% (%s%%), placed %.1f%% (at most %s%%)" \
            $start $::env(START_UTILIZATION) $utilization $::env(MAX_UTILIZATION)]
    }
}

# Outline: wide over tall
if {$::env(OUTLINE_ASPECT) ne ""} {
    set aspect [expr {[um [$die dx]] / [um [$die dy]]}]
    if {abs($aspect / $::env(OUTLINE_ASPECT) - 1.0) > 0.05} {
        fail [format "die %.2f x %.2f um is %.2f:1, not about %s:1" [um [$die dx]] [um [$die dy]] $aspect $::env(OUTLINE_ASPECT)]
    } else {
        pass [format "die %.2f x %.2f um, aspect %.2f:1" [um [$die dx]] [um [$die dy]] $aspect]
    }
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

# Partitions: P0 to P3 north of the spine (R0), P4 to P7 south of it (MX), partition p and p + 4 in one
# column, fixed, inside the die and apart
proc name {inst} { return [string map {\\ {}} [$inst getName]] }
set partitions {}
if {$::env(CHANNEL) ne ""} {
    foreach inst $macros {
        if {[regexp {^g_partition\\?\[(\d+)\\?\]\.u_partition$} [$inst getName] -> index]} {
            dict set partitions $index $inst
        } else {
            fail "block [name $inst] is not a partition"
        }
    }
    if {[lsort -integer [dict keys $partitions]] ne {0 1 2 3 4 5 6 7}} {
        fail "partitions [lsort -integer [dict keys $partitions]], not 0 to 7"
        set partitions {}
    }
}
if {[dict size $partitions]} {
    set before $failures
    dict for {index inst} $partitions {
        set orient [expr {$index < 4 ? "R0" : "MX"}]
        if {[$inst getOrient] ne $orient} {
            fail "[name $inst] is [$inst getOrient], not $orient"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            fail "[name $inst] is not fixed ([$inst getPlacementStatus])"
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            fail "[name $inst] is not inside the die"
        }
    }
    foreach first {0 1 2 3 4 5 6 7} {
        foreach second [lrange {0 1 2 3 4 5 6 7} [expr {$first + 1}] end] {
            set a [[dict get $partitions $first] getBBox]
            set b [[dict get $partitions $second] getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                fail "P$first and P$second overlap"
            }
        }
    }
    for {set column 0} {$column < 4} {incr column} {
        set north [[dict get $partitions $column] getBBox]
        set south [[dict get $partitions [expr {$column + 4}]] getBBox]
        if {[$north xMin] != [$south xMin]} {
            fail [format "P%d and P%d are not in one column (x %.3f and %.3f um)" $column [expr {$column + 4}] [um [$north xMin]] [um [$south xMin]]]
        }
    }

    # A row stands level, but for the shift of up to two M6 pitches that puts a partition's free M6
    # tracks on the top's grid
    set shift_limit [expr {2 * [[$tech findLayer M6] getPitch]}]
    foreach {row members} {north {0 1 2 3} south {4 5 6 7}} {
        set bottoms [lmap index $members { [[dict get $partitions $index] getBBox] yMin }]
        set step [expr {[tcl::mathfunc::max {*}$bottoms] - [tcl::mathfunc::min {*}$bottoms]}]
        if {$step > $shift_limit} {
            fail [format "the %s row is not level, its partitions %.3f um apart in y" $row [um $step]]
        }
    }
    if {$failures == $before} {
        pass "P0 to P3 R0 in the north row, P4 to P7 MX in the south row, fixed, in four columns, apart"
    }

    # Channels between neighbours in a row: at least the floorplan's width, at most the specification's
    set before $failures
    set widths {}
    foreach members {{0 1 2 3} {4 5 6 7}} {
        foreach left [lrange $members 0 end-1] right [lrange $members 1 end] {
            set width [um [expr {[[[dict get $partitions $right] getBBox] xMin] - [[[dict get $partitions $left] getBBox] xMax]}]]
            lappend widths [format %.3f $width]
            if {$width < $::env(CHANNEL)} {
                fail [format "channel between P%d and P%d is %.3f um, less than %s um" $left $right $width $::env(CHANNEL)]
            } elseif {$width > $::env(CHANNEL_MAX)} {
                fail [format "channel between P%d and P%d is %.3f um, more than %s um" $left $right $width $::env(CHANNEL_MAX)]
            }
        }
    }
    if {$failures == $before} {
        pass "channels P0 to P3 [lrange $widths 0 2] um, P4 to P7 [lrange $widths 3 5] um ($::env(CHANNEL) to $::env(CHANNEL_MAX) um)"
    }

    # Spine: between the rows, holding every row, every cell of the top and the west and east pins
    set before $failures
    set spine_low [tcl::mathfunc::max {*}[lmap index {4 5 6 7} { [[dict get $partitions $index] getBBox] yMax }]]
    set spine_high [tcl::mathfunc::min {*}[lmap index {0 1 2 3} { [[dict get $partitions $index] getBBox] yMin }]]
    set spine [um [expr {$spine_high - $spine_low}]]
    set row_area 0.0
    set rows_outside 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $spine_low || [$box yMax] > $spine_high} {
            incr rows_outside
        } else {
            set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
        }
    }
    if {$rows_outside} {
        fail "$rows_outside rows lie outside the spine"
    }
    set cells 0
    set outside {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        incr cells
        set box [$inst getBBox]
        if {[$box yMin] < $spine_low || [$box yMax] > $spine_high} { lappend outside [name $inst] }
    }
    if {[llength $outside]} {
        fail "[llength $outside] cells lie outside the spine, such as [lrange $outside 0 4]"
    }
    set edge_pins 0
    set off_spine {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box xMin] != [$die xMin] && [$box xMax] != [$die xMax]} continue
                incr edge_pins
                if {[$box yMin] < $spine_low || [$box yMax] > $spine_high} { lappend off_spine [$bterm getName] }
            }
        }
    }
    if {[llength $off_spine]} {
        fail "[llength $off_spine] west and east pins lie outside the spine's height, such as [lrange $off_spine 0 4]"
    }
    if {$spine <= 0} {
        fail [format "the rows leave no spine (%.3f um)" $spine]
    } elseif {$failures == $before} {
        pass [format "spine %.3f um high (%.3f to %.3f um), its %d rows holding all %d cells, %d west and east pins within it" \
            $spine [um $spine_low] [um $spine_high] [llength [$block getRows]] $cells $edge_pins]
    }

    # Utilization of the core outside the partitions, taps and fill left out
    set free_area $core_area
    dict for {index inst} $partitions {
        set box [$inst getBBox]
        set overlap_x [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
        set overlap_y [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
        if {$overlap_x > 0 && $overlap_y > 0} {
            set free_area [expr {$free_area - [um $overlap_x] * [um $overlap_y]}]
        }
    }
    set utilization [expr {100.0 * $cell_area / $free_area}]
    set spine_utilization [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 0.0}]
    if {$utilization > $::env(MAX_UTILIZATION)} {
        fail [format "utilization %.1f%% of the core outside the partitions is above %s%%" $utilization $::env(MAX_UTILIZATION)]
    } else {
        pass [format "utilization %.1f%% of the core outside the partitions (%.0f of %.0f um2, at most %s%%), %.1f%% of the spine's rows" \
            $utilization $cell_area $free_area $::env(MAX_UTILIZATION) $spine_utilization]
    }
}

# Pin sides and layer, the specification's sides ahead of the level's own
set sides [concat $::env(REQUIRED_PIN_SIDES) $::env(PIN_SIDES)]
set wrong {}
set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signal_pins
    set name [$bterm getName]
    set want ""
    foreach entry $sides {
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
    pass "$signal_pins signal pins on their sides ($sides) on $::env(PIN_LAYERS)"
}

# Routing layers kept in the database: the level's own bottom layer, the specification's top layer
set bottom_layer [lindex $::env(ROUTING_LAYERS) 0]
set top_layer $::env(ROUTING_LAYER_MAX)
set bottom [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set top [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
if {$bottom ne $bottom_layer || $top ne $top_layer} {
    fail "routing layers $bottom to $top, not $bottom_layer to $top_layer"
} else {
    pass "routing layers $bottom to $top"
}

# Routed shapes of a wire: its segments, and each via's shapes layer by layer
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
proc wire_shapes {wire} {
    set shapes {}
    $::paths begin $wire
    while {[$::paths getNextPath $::path]} {
        while {[$::paths getNextShape $::path_shape]} {
            set shape [$::path_shape cget -shape]
            if {![$shape isVia]} {
                lappend shapes [list [$shape getTechLayer] [$shape yMin] [$shape yMax]]
                continue
            }
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set y [expr {[$shape yMin] - [[$via getBBox] yMin]}]
            foreach box [$via getBoxes] {
                lappend shapes [list [$box getTechLayer] [expr {$y + [$box yMin]}] [expr {$y + [$box yMax]}]]
            }
        }
    }
    return $shapes
}

# The router's patches (RECT) appear only in the wire's opcodes, and the Tcl interface gives their
# layer but not their extent, so they are counted by layer.
set decoder [odb::dbWireDecoder]
proc patch_layers {wire} {
    set layers {}
    $::decoder begin $wire
    while {[set opcode [$::decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_RECT} { lappend layers [$::decoder getLayer] }
    }
    return $layers
}

# Routed wires: none above the top routing layer, and the shapes on the reserved layer kept
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
lassign [split $::env(RESERVED_TRACKS) :] reserved_name reserved_every
set reserved_layer [expr {$reserved_name ne "" ? [$tech findLayer $reserved_name] : ""}]
set routed 0
set high_wires 0
set routed_shapes {}
set reserved_patches 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed
    set signal [expr {[$net getSigType] ni {POWER GROUND}}]
    foreach shape [wire_shapes $wire] {
        lassign $shape layer low high
        if {$signal && [$layer getRoutingLevel] > $top_level} { incr high_wires }
        if {$layer eq $reserved_layer} { lappend routed_shapes [list signal $low $high] }
    }
    foreach layer [patch_layers $wire] {
        if {$signal && [$layer getRoutingLevel] > $top_level} { incr high_wires }
        if {$layer eq $reserved_layer} { incr reserved_patches }
    }
}
if {$high_wires} {
    fail "$high_wires signal wire shapes above $top_layer"
} elseif {$routed} {
    pass "$routed nets routed, no signal wire above $top_layer"
} else {
    pass "no nets routed yet"
}

# Reserved tracks: every n-th track of the layer (RESERVED_TRACKS, layer:n) free of the level's own shapes
if {$reserved_name ne ""} {
    set before $failures
    set layer $reserved_layer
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
    }
    lappend shapes {*}$routed_shapes

    # A routed level has thousands of shapes on the layer, so each shape is matched to the tracks it
    # touches by a search of the sorted track list.
    set tracks [lsort -integer $tracks]
    set half [expr {[$layer getWidth] / 2}]
    set kinds {}
    foreach shape $shapes {
        lassign $shape kind low high
        set index [expr {[lsearch -bisect -integer $tracks [expr {$low - $half}]] + 1}]
        while {$index < [llength $tracks] && [lindex $tracks $index] < $high + $half} {
            dict set kinds $index $kind 1
            incr index
        }
    }
    set reserved 0
    set signal_on_reserved 0
    dict for {index on_track} $kinds {
        if {[dict exists $on_track reserve]} {
            incr reserved
            if {[dict exists $on_track signal] || [dict exists $on_track strap]} { incr signal_on_reserved }
        }
    }
    set share [expr {100.0 * $reserved / [llength $tracks]}]
    set need [expr {100.0 / $reserved_every}]
    if {$share < $need - 0.5} {
        fail [format "%d of %d %s tracks reserved (%.1f%%), fewer than one in %s" $reserved [llength $tracks] [$layer getName] $share $reserved_every]
    }
    if {$signal_on_reserved} {
        fail [format "%d of %d %s tracks reserved, %d of them used" $reserved [llength $tracks] [$layer getName] $signal_on_reserved]
    }
    if {$failures == $before} {
        pass [format "%d of %d %s tracks reserved for the level above (%.1f%%), none used%s" $reserved [llength $tracks] [$layer getName] $share \
            [expr {$reserved_patches ? ", $reserved_patches router patches on the layer not measured" : ""}]]
    }
}

# Scan chains: from each scan_in through SI and QN to its scan_out, or to the partition pin that
# SCAN_ENDS names, every scan flop once. Repair may have put buffers on a chain's nets, so the trace
# looks through buffers and inverters.
proc reached {net} {
    set scan_inputs {}
    set ports {}
    set block_pins {}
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
            } elseif {[[$inst getMaster] isBlock]} {
                lappend block_pins $iterm
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} { lappend queue $out }
            }
        }
    }
    return [list $scan_inputs $ports $block_pins]
}

# A flop's clock port, back through buffers, inverters and clock gates; nets already traced are kept.
# The top's routed tree is 32 cells deep from port to flop (tree, clock gate and two rounds of
# balance pads), so the trace goes up to 128.
set clock_ports {}
proc clock_port {net} {
    if {$net eq "NULL"} { return "" }
    if {[dict exists $::clock_ports $net]} { return [dict get $::clock_ports $net] }
    set port ""
    set current $net
    for {set depth 0} {$depth < 128 && $current ne "NULL"} {incr depth} {
        set names [lmap bterm [$current getBTerms] { $bterm getName }]
        if {[llength $names]} {
            set port [lindex $names 0]
            break
        }
        set driver ""
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set current [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set current [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    dict set ::clock_ports $net $port
    return $port
}

if {$::env(CHECK_CHAINS)} {
    set flops {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} { dict set flops [$inst getName] 0 }
        if {[string match DFF* $master]} { fail "[$inst getName] is a flop without scan ($master)" }
    }
    set ends {}
    foreach entry $::env(SCAN_ENDS) {
        set split [string first : $entry]
        dict set ends [string range $entry 0 [expr {$split - 1}]] [string range $entry [expr {$split + 1}] end]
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

            # The chain's end: its scan_out port, or a partition's scan input
            set end_name "scan_out\[$chain\]"
            set end_pin ""
            if {[dict exists $ends $chain]} {
                set end_name [dict get $ends $chain]
                set split [string last / $end_name]
                set inst_name [string range $end_name 0 [expr {$split - 1}]]
                set end_inst [$block findInst $inst_name]
                if {$end_inst eq "NULL"} {
                    set end_inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
                }
                if {$end_inst eq "NULL" || [$end_inst findITerm [string range $end_name [expr {$split + 1}] end]] eq "NULL"} {
                    fail "chain $chain ends on $end_name, which is not in the design"
                    continue
                }
                set end_pin [$end_inst findITerm [string range $end_name [expr {$split + 1}] end]]
            }

            set net [$scan_in getNet]
            set length 0
            set last ""
            set ended 0
            set other_clock {}
            while {$net ne "NULL"} {
                lassign [reached $net] scan_inputs ports block_pins
                if {[llength $scan_inputs] > 1} {
                    fail "chain $chain forks after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
                    break
                }
                if {![llength $scan_inputs]} {
                    if {$end_pin eq ""} {
                        set ended [expr {"scan_out\[$chain\]" in $ports}]
                    } else {
                        set ended [expr {$end_pin in $block_pins}]
                    }
                    break
                }
                set next [lindex $scan_inputs 0]
                if {[dict get $flops [$next getName]]} {
                    fail "[$next getName] is on two chains"
                    break
                }
                dict set flops [$next getName] 1
                if {[clock_port [[$next findITerm CLK] getNet]] ne $clock} { lappend other_clock [$next getName] }
                incr length
                set last $next
                set net [[$next findITerm QN] getNet]
            }
            if {!$ended} {
                fail "chain $chain from scan_in\[$chain\] does not reach $end_name ($length flops)"
                continue
            }
            if {[llength $other_clock]} {
                fail "chain $chain has [llength $other_clock] flops not on $clock, such as [lrange $other_clock 0 4]"
            }
            foreach pattern $::env(SCAN_NOT_LAST) {
                if {$last ne "" && [string match $pattern [$last getName]]} {
                    fail "chain $chain ends on [$last getName], a synchronizer's first stage"
                }
            }
            if {$end_pin eq ""} {
                pass "chain $chain ($clock): $length flops from scan_in\[$chain\] to scan_out\[$chain\]"
                continue
            }

            # Through the partition: each of its scan_out pins feeds its next scan_in, and the last
            # one the top's scan_out
            set inst [$end_pin getInst]
            set partition_chains [llength [lsearch -all -glob [lmap mterm [[$inst getMaster] getMTerms] { $mterm getName }] {scan_in\[*}]]
            set pin [[$end_pin getMTerm] getName]
            set passed {}
            set broken ""
            while {[regexp {^scan_in\[(\d+)\]$} $pin -> index] && $index ni $passed} {
                lappend passed $index
                set out [$inst findITerm "scan_out\[$index\]"]
                if {$out eq "NULL" || [$out getNet] eq "NULL"} {
                    set broken "scan_out\[$index\] of [name $inst] is open"
                    break
                }
                lassign [reached [$out getNet]] scan_inputs ports block_pins
                set onward [lmap iterm $block_pins {
                    if {[$iterm getInst] ne $inst} continue
                    [$iterm getMTerm] getName
                }]
                if {[llength $scan_inputs] || [llength $onward] > 1 || ([llength $onward] == 1) == ("scan_out\[$chain\]" in $ports)} {
                    set broken "scan_out\[$index\] of [name $inst] reaches neither one scan_in of the partition nor scan_out\[$chain\] alone"
                    break
                }
                set pin [lindex $onward 0]
            }
            if {$broken eq "" && $pin ne ""} {
                set broken "[name $inst] feeds its own $pin out of turn"
            }
            if {$broken ne ""} {
                fail "chain $chain: $broken"
            } elseif {[llength $passed] != $partition_chains} {
                fail "chain $chain runs through [llength $passed] of the partition's $partition_chains chains"
            } else {
                pass "chain $chain ($clock): $length flops from scan_in\[$chain\] to $end_name, through its $partition_chains chains to scan_out\[$chain\]"
            }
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
