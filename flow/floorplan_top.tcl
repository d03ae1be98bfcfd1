# wge_top floorplan
source flow/common.tcl

# Views and netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $::env(BLOCK_LEF)
define_corners SS
read_views SS
read_verilog $build/1_synth.v
link_design $level

set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }
proc align_up {value grid} { return [expr {ceil($value / $grid - 1e-9) * $grid}] }

# Partitions by name: g_partition[N].u_partition, whose brackets the netlist reader escapes
set partitions {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        if {![regexp {^g_partition\\?\[(\d+)\\?\]\.u_partition$} [$inst getName] -> index]} {
            puts "FLOW-ERROR: block [$inst getName] is not a partition"
            exit 1
        }
        dict set partitions $index $inst
    } else {
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
if {[dict size $partitions] != 8} {
    puts "FLOW-ERROR: [dict size $partitions] partitions, not 8"
    exit 1
}
set master [[dict get $partitions 0] getMaster]
set width [um [$master getWidth]]
set height [um [$master getHeight]]

# Spine height: enough rows for the top's cells at SPINE_UTILIZATION, enough edge for the west
# and east pins at two tracks apart on each horizontal pin layer, and enough tracks for the buses
set channel $::env(CHANNEL)
set halo $::env(MACRO_HALO)
set row_height 0.270
set spine_width [expr {4 * $width + 3 * $channel}]
set area_height [expr {$cell_area * 100.0 / $::env(SPINE_UTILIZATION) / $spine_width}]
set pins_per_um 0.0
foreach name $::env(PIN_LAYER) {
    set layer [$tech findLayer $name]
    set pins_per_um [expr {$pins_per_um + $dbu / (2.0 * [$layer getPitch])}]
}
set side_pins [dict create west 0 east 0]
foreach bterm [$block getBTerms] {
    foreach entry $::env(PIN_SIDES) {
        lassign [split $entry :] pattern side
        if {[string match $pattern [$bterm getName]]} {
            dict incr side_pins $side
            break
        }
    }
}
set most_pins [tcl::mathfunc::max {*}[dict values $side_pins]]
set pin_height [expr {1.25 * $most_pins / $pins_per_um}]

# The buses run along the spine: the crossbar to its centre, the broadcast from and the write-back
# to its ends. About half of all partition pins' nets cross the busiest cut, and they may take two
# thirds of the tracks of SPINE_ROUTE_LAYERS. The rest serve the cells' own wiring: a spine that gave
# the buses every track overflowed in global routing where the write-back stands.
set partition_pins 0
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { incr partition_pins }
}
set crossing [expr {[dict size $partitions] * $partition_pins / 2}]
set tracks_per_um 0.0
foreach name $::env(SPINE_ROUTE_LAYERS) {
    set tracks_per_um [expr {$tracks_per_um + $dbu / double([[$tech findLayer $name] getPitch])}]
}
set bus_share 0.667
set route_height [expr {$crossing / $tracks_per_um / $bus_share}]
set spine_height [expr {$row_height * ceil(max($area_height, $pin_height, $route_height) / $row_height)}]
puts [format "floorplan: top cells %.1f um2 need %.1f um of spine at %s%%, %d pins on one edge need %.1f um, %d bus wires across the centre need %.1f um; spine %.2f um" \
    $cell_area $area_height $::env(SPINE_UTILIZATION) $most_pins $pin_height $crossing $route_height $spine_height]

# Core: two rows of four partitions with the spine between them. A partition's origin sits on the
# M5 pitch (its pins on the top's M5 tracks) and on the M6 pitch (its M6 tracks on the top's).
set m5_pitch [um [[$tech findLayer M5] getPitch]]
set m6 [$tech findLayer M6]
set m6_pitch [um [$m6 getPitch]]
set margin $::env(CORE_MARGIN)
set columns {}
for {set column 0} {$column < 4} {incr column} {
    lappend columns [align_up [expr {$margin + $column * ($width + $channel)}] $m5_pitch]
}
set south_y [align_up $margin $m6_pitch]
set north_y [align_up [expr {$south_y + $height + 2 * $halo + $spine_height}] $m6_pitch]
set core_width [expr {[lindex $columns end] + $width - $margin}]
set core_height [expr {$north_y + $height - $margin}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# P0 to P3 north of the spine, pins facing south. P4 to P7 south of it, mirrored about the x axis
# (MX), pins facing north. Partition p and p + 4 share a column.
foreach index [lsort -integer [dict keys $partitions]] {
    set inst [dict get $partitions $index]
    set x [lindex $columns [expr {$index % 4}]]
    if {$index < 4} {
        $inst setOrient R0
        $inst setLocation [dbu $x] [dbu $north_y]
    } else {
        $inst setOrient MX
        $inst setLocation [dbu $x] [dbu $south_y]
    }
    $inst setPlacementStatus FIRM
}

# The partition's free M6 tracks are the narrow gaps between its M6 obstructions (the wide ones hold
# its straps). Each must land on a track of the top's grid; a copy that misses is moved up by the
# difference, less than a pitch.
set m6_offset 0.016
set spans {}
foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $m6} { lappend spans [list [$box yMin] [$box yMax]] }
}
set gaps {}
set previous_top ""
foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {$previous_top ne "" && $low > $previous_top && $low - $previous_top < 2 * [$m6 getPitch]} {
        lappend gaps [expr {($previous_top + $low) / 2}]
    }
    set previous_top $high
}
if {![llength $gaps]} {
    puts "FLOW-ERROR: the partition's abstract has no free M6 tracks"
    exit 1
}
proc off_grid {inst} {
    set box [$inst getBBox]
    set missed {}
    foreach centre $::gaps {
        if {[$inst getOrient] eq "MX"} {
            set y [expr {[$box yMax] - $centre}]
        } else {
            set y [expr {[$box yMin] + $centre}]
        }
        set miss [expr {($y - [dbu $::m6_offset]) % [dbu $::m6_pitch]}]
        if {$miss} { lappend missed $miss }
    }
    return $missed
}
foreach index [lsort -integer [dict keys $partitions]] {
    set inst [dict get $partitions $index]
    set missed [off_grid $inst]
    if {[llength $missed]} {
        set shift [expr {[dbu $m6_pitch] - [lindex $missed 0]}]
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation $x [expr {$y + $shift}]
        $inst setPlacementStatus FIRM
        if {[llength [off_grid $inst]]} {
            puts "FLOW-ERROR: [$inst getName] has M6 tracks off the top's grid"
            exit 1
        }
    }
    set box [$inst getBBox]
    puts [format "floorplan: %s %s at %.3f %.3f, %d free M6 tracks on the top's grid" [$inst getName] [$inst getOrient] \
        [um [$box xMin]] [um [$box yMin]] [llength $gaps]]
}

# Rows only in the spine: none in the channels or within the halo of a partition
cut_rows -halo_width_x $channel -halo_width_y $halo -row_min_width $::env(MIN_ROW_WIDTH)

# Fixes a cell on the site of the spine's rows nearest to a point
proc fix_on_row {inst x y} {
    set nearest ""
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$x < [$box xMin] || $x > [$box xMax]} continue
        set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $row
            set nearest_distance $distance
        }
    }
    set box [$nearest getBBox]
    set site [[$nearest getSite] getWidth]
    $inst setOrient [$nearest getOrient]
    $inst setLocation [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}] [$box yMin]
    $inst setPlacementStatus FIRM
}

# A partition pin that drives a top port straight (the last partition chain's scan_out) gets a
# buffer beside it, fixed on the nearest site of the spine's rows. Electrical repair leaves a net
# that a block's pin drives as it is, and this one crosses the die; the buffer's own net to the
# port is then repaired like any other.
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set buffered 0
set port_nets {}
foreach index [lsort -integer [dict keys $partitions]] {
    set inst [dict get $partitions $index]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL" || ![llength [$net getBTerms]]} continue
        set buffer [odb::dbInst_create $block $port_buffer "port_buffer_$buffered"]
        set buffer_net [odb::dbNet_create $block "port_buffer_net_$buffered"]
        foreach bterm [$net getBTerms] {
            lappend port_nets [$bterm getName]
            $bterm connect $buffer_net
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $buffer_net
        lassign [$iterm getAvgXY] found x y
        fix_on_row $buffer $x $y
        incr buffered
    }
}
puts "floorplan: $buffered partition pins that drive a top port buffered"

# Every signal port gets a buffer of its own, which placement puts beside its pin. A long net that
# ends on a port alone was left unrepaired, since the port carries no slew limit of its own.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# The clock inputs keep no such buffer: behind one, placement's repair took the clock net for a
# signal and strung 35 buffers along it (g_partition[3].u_partition/clk_core at 493 ps before the
# tree at FF), and the tree was then built below that chain.
set clock_buffers {}
foreach name {clk_core clk_apb} {
    foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend clock_buffers [[$iterm getInst] getName] }
    }
}
if {[llength $clock_buffers] != 2} {
    puts "FLOW-ERROR: the clock inputs have [llength $clock_buffers] buffers, not one each"
    exit 1
}
remove_buffers {*}$clock_buffers

# Channel widths as placed
foreach row {{0 1 2 3} {4 5 6 7}} {
    set widths {}
    foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
        lappend widths [format %.3f [um [expr {[[[dict get $partitions $right] getBBox] xMin] - [[[dict get $partitions $left] getBBox] xMax]}]]]
    }
    puts "floorplan: channels between P[lindex $row 0] and P[lindex $row end]: $widths um"
}

# Pins within the spine's height on the west and east edges
set spine_low [expr {$south_y + $height + $halo}]
set spine_high [expr {$north_y - $halo}]
# A bus whose bits all share a side is named whole; a bus split across sides (the scan ports,
# whose chains end at both edges) is named bit by bit.
set pin_side {}
set bus_sides {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach entry $::env(PIN_SIDES) {
        lassign [split $entry :] pattern side
        if {[string match $pattern $name]} {
            dict set pin_side $name $side
            dict lappend bus_sides [regsub {\[\d+\]$} $name {}] $side
            break
        }
    }
}
foreach side {west east} {
    set names {}
    dict for {name found} $pin_side {
        if {$found ne $side} continue
        set bus [regsub {\[\d+\]$} $name {}]
        lappend names [expr {[llength [lsort -unique [dict get $bus_sides $bus]]] == 1 ? $bus : $name}]
    }
    set edge [expr {$side eq "west" ? "left" : "right"}]
    set_io_pin_constraint -pin_names [lsort -unique $names] -region $edge:[format %.3f $spine_low]-[format %.3f $spine_high]
}
set unplaced {}
foreach bterm [$block getBTerms] {
    set matched 0
    foreach entry $::env(PIN_SIDES) {
        if {[string match [lindex [split $entry :] 0] [$bterm getName]]} { set matched 1; break }
    }
    if {!$matched} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} {
    puts "FLOW-ERROR: ports with no side: [lrange $unplaced 0 9]"
    exit 1
}
place_pins -hor_layers $::env(PIN_LAYER) -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# The port buffer of each port that a partition pin drives is fixed beside its pin. Placement
# would leave it anywhere along its net, and repair does not split a net that ends on a port.
set fixed 0
foreach name $port_nets {
    set bterm [$block findBTerm $name]
    set driver ""
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {[$box xMin] < [dbu [expr {$die_width / 2}]] ? [$box xMax] + [dbu [expr {5 + 2 * $fixed}]] : [$box xMin] - [dbu [expr {5 + 2 * $fixed}]]}]
    fix_on_row $driver $x $y
    incr fixed
}
puts "floorplan: $fixed port buffers fixed beside their pins"

# Routing layers, kept in the database for every later stage
lassign $::env(ROUTING_LAYERS) bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer
$block setMinRoutingLayer [[$tech findLayer $bottom_layer] getRoutingLevel]
$block setMaxRoutingLayer [[$tech findLayer $top_layer] getRoutingLevel]

puts [format "floorplan: die %.2f x %.2f um (%.2f:1), core %.2f x %.2f um, spine rows %.2f to %.2f um" \
    $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height $spine_low $spine_high]
report_design_area
save 2_floorplan
