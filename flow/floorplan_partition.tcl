# wge_partition floorplan
source flow/common.tcl

# Views and netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach path $::env(MACRO_LEFS) {
    read_lef $path
}
define_corners SS
read_views SS
read_macro_views SS
read_verilog $build/1_synth.v
link_design $level

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }

# Starting size from the synthesized netlist: (cells + macros) / core = UTILIZATION
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area + $macro_area) * 100.0 / $::env(UTILIZATION)}]

# Core of ASPECT:1 (wide:tall) in whole rows and sites
set row_height 0.270
set site_width 0.054
set aspect $::env(ASPECT)
set core_height [expr {$row_height * round(sqrt($core_area / $aspect) / $row_height)}]
set core_width [expr {$site_width * round($core_area / $core_height / $site_width)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um" $cell_area $macro_area $core_width $core_height]

# The row of SRAM pairs must fit the core's width: widths from the LEFs, channels from MACRO_ROW
set pairs {}
set row_width 0.0
foreach entry $::env(MACRO_ROW) {
    lassign [split $entry :] label channel
    set named {}
    foreach inst $macros {
        if {[string match *${label}* [$inst getName]]} {
            lappend named [list [$inst getName] $inst]
        }
    }
    set members [lmap item [lsort -index 0 $named] { lindex $item 1 }]
    if {[llength $members] != 2} {
        puts "FLOW-ERROR: macro pair $label has [llength $members] instances, not 2"
        exit 1
    }
    lappend pairs [list $label $channel {*}$members]
    foreach inst $members {
        set row_width [expr {$row_width + [um [[$inst getMaster] getWidth]]}]
    }
    set row_width [expr {$row_width + $channel}]
}
if {[llength [join [lmap pair $pairs { lrange $pair 2 end }]]] != [llength $macros]} {
    puts "FLOW-ERROR: [llength $macros] macros, but MACRO_ROW names [expr {2 * [llength $pairs]}]"
    exit 1
}
set spare [expr {$core_width - $row_width}]
puts [format "floorplan: macro row %.2f um of %.2f um, %.2f um spare" $row_width $core_width $spare]
if {$spare < 0} {
    puts "FLOW-ERROR: the macro row does not fit the core's width"
    exit 1
}

# Die: a margin on every side, and a height that puts a mirrored copy's M6 tracks on the top's
# grid (offset 16 nm, pitch 64 nm), which needs a height of 32 nm modulo 64 nm
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set remainder [expr {([dbu $die_height] - 32) % 64}]
set die_height [um [expr {[dbu $die_height] + (64 - $remainder) % 64}]]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# Tracks from the platform
source $platform/openRoad/make_tracks.tcl

# SRAM row along the north edge, west to east in MACRO_ROW order. Within each pair the second
# instance is mirrored (MY) and stands to the west, so both pin edges face the channel between them.
set core [$block getCoreArea]
set core_top [um [$core yMax]]
set x [um [$core xMin]]
set gap [expr {[llength $pairs] > 1 ? $spare / ([llength $pairs] - 1) : 0.0}]
foreach pair $pairs {
    lassign $pair label channel first second
    foreach {inst orient} [list $second MY $first R0] {
        set master [$inst getMaster]
        # Bottom on the 48 nm M4 grid, so that the macro's M4 pins sit on tracks
        set y [expr {floor(($core_top - [um [$master getHeight]]) / 0.048) * 0.048}]
        $inst setOrient $orient
        $inst setLocation [dbu $x] [dbu $y]
        $inst setPlacementStatus FIRM
        set x [expr {$x + [um [$master getWidth]]}]
        if {$inst eq $second} {
            set x [expr {$x + $channel}]
        }
        puts [format "floorplan: %s %s at %.3f %.3f" [$inst getName] $orient [um [lindex [$inst getLocation] 0]] [um [lindex [$inst getLocation] 1]]]
    }
    set x [expr {$x + $gap}]
}

# Keep-outs: no rows within the halo of a macro, and none in a gap too narrow to be of use
set halo $::env(MACRO_HALO)
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width $::env(MIN_ROW_WIDTH)

# Pins on the south edge, which faces the spine, grouped by interface from west to east
set taken {}
set groups {}
foreach pattern $::env(PIN_ORDER) {
    set names {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name] && $name ni $taken} {
            lappend names $name
            lappend taken $name
        }
    }
    if {![llength $names]} {
        puts "FLOW-ERROR: pin group $pattern matches no port"
        exit 1
    }
    lappend groups $names
}
set left_out {}
foreach bterm [$block getBTerms] {
    if {[$bterm getName] ni $taken} {
        lappend left_out [$bterm getName]
    }
}
if {[llength $left_out]} {
    puts "FLOW-ERROR: ports in no pin group: [lrange $left_out 0 9]"
    exit 1
}
set edge_start [expr {[um [$core xMin]] + 1.0}]
set edge_length [expr {[um [$core dx]] - 2.0}]
set position $edge_start
foreach names $groups {
    set span [expr {$edge_length * [llength $names] / double([llength $taken])}]
    set ports [lsort -unique [lmap name $names { regsub {\[\d+\]$} $name {} }]]
    set_io_pin_constraint -pin_names $ports -region bottom:[format %.3f $position]-[format %.3f [expr {$position + $span}]]
    set position [expr {$position + $span}]
}
place_pins -hor_layers M4 -ver_layers $::env(PIN_LAYER)

# Routing layers, kept in the database for every later stage
lassign $::env(ROUTING_LAYERS) bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer
$block setMinRoutingLayer [[[$block getTech] findLayer $bottom_layer] getRoutingLevel]
$block setMaxRoutingLayer [[[$block getTech] findLayer $top_layer] getRoutingLevel]

report_design_area
save 2_floorplan
