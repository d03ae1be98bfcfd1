# Abstract LEF of the placed level, with its reserved tracks open to the level above
source flow/common.tcl
read_db $::env(VIEW_DB)

set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [format %.3f [expr {$value / double($::dbu)}]] }

file mkdir [file dirname $::env(VIEW)]

# A level that leaves no tracks to the level above is one plain abstract
if {$::env(RESERVED_LAYER) eq ""} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW)
    exit
}
set draft $build/views/abstract_draft.lef
write_abstract_lef -bloat_occupied_layers $draft

# The level owns its routing layers whole, so each is one obstruction over the die, but for two
# openings. On the pin layer the pins and a spacing around them stay open, so that the top reaches
# them. On the reserved layer the reserved tracks stay open, with the layer's spacing to the
# level's own tracks on either side.
set die [$block getDieArea]
set width [um [$die xMax]]
set height [um [$die yMax]]
lassign $::env(ROUTING_LAYERS) bottom_layer top_layer
set owned {}
for {set level_number 1} {$level_number <= [[$tech findLayer $top_layer] getRoutingLevel]} {incr level_number} {
    lappend owned [[$tech findRoutingLayer $level_number] getName]
}

# Pin layer: the south strip that holds the pins is open where the pins stand
set pin_layer [$tech findLayer $::env(PIN_LAYER)]
set pin_spacing [expr {[$pin_layer getSpacing] / double($dbu)}]
set pin_top 0.0
set pin_spans {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] ne $pin_layer} continue
            lappend pin_spans [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
            set pin_top [expr {max($pin_top, [$box yMax] / double($dbu))}]
        }
    }
}
set strip [expr {$pin_top + 2 * $pin_spacing}]
set pin_rects [list [list 0 [format %.3f $strip] $width $height]]

# Between the pins the strip is closed by minimum-width bars on the pin layer's tracks. One wide
# obstruction there would claim the wide-metal spacing (72 nm on M5) from the pin beside it, and
# the top's router then found no access to the clock pin, which has a wide gap on its west.
set pitch [expr {[$pin_layer getPitch] / double($dbu)}]
set bar [expr {[$pin_layer getWidth] / double($dbu)}]
proc close_gap {low high} {
    global pin_rects pitch bar strip
    for {set track [expr {ceil($low / $pitch) * $pitch}]} {$track + $bar <= $high + 1e-6} {set track [expr {$track + $pitch}]} {
        lappend pin_rects [list [format %.3f $track] 0 [format %.3f [expr {$track + $bar}]] [format %.3f $strip]]
    }
}
set x 0.0
foreach span [lsort -real -index 0 $pin_spans] {
    lassign $span low high
    close_gap $x [expr {$low - $pin_spacing}]
    set x [expr {$high + $pin_spacing}]
}
close_gap $x $width

# Reserved layer: the level's obstructions mark the reserved tracks. The supply straps are pins of
# their own and stay out of the obstruction.
set reserved_layer [$tech findLayer $::env(RESERVED_LAYER)]
set reserved_spacing [expr {[$reserved_layer getSpacing] / double($dbu)}]
set open {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $reserved_layer} {
        lappend open [list [expr {[$box yMin] / double($dbu) - $reserved_spacing}] [expr {[$box yMax] / double($dbu) + $reserved_spacing}]]
    }
}
set reserved_count [llength $open]
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq $reserved_layer && [$box getDX] > [$box getDY]} {
                lappend open [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
            }
        }
    }
}
set reserved_rects {}
set y 0.0
foreach span [lsort -real -index 0 $open] {
    lassign $span low high
    if {$low > $y + 0.001} {
        lappend reserved_rects [list 0 [format %.3f $y] $width [format %.3f $low]]
    }
    set y [expr {max($y, $high)}]
}
if {$y < $height} {
    lappend reserved_rects [list 0 [format %.3f $y] $width $height]
}
if {!$reserved_count} {
    puts "FLOW-ERROR: no reserved track obstructions on [$reserved_layer getName]"
    exit 1
}

# The draft's obstructions on the routing layers give way to these
set stream [open $draft]
set text [read $stream]
close $stream
set obs_start [string first "  OBS\n" $text]
set obs_end [string first "  END\nEND $level" $text]
if {$obs_start < 0 || $obs_end < 0} {
    puts "FLOW-ERROR: no OBS section in the abstract"
    exit 1
}
set kept {}
set layer_name ""
foreach line [split [string range $text [expr {$obs_start + 6}] [expr {$obs_end - 1}]] "\n"] {
    if {[regexp {^\s*LAYER (\S+) ;} $line -> layer_name]} {
        if {$layer_name ni $owned} { lappend kept $line }
    } elseif {[string trim $line] ne "" && $layer_name ni $owned} {
        lappend kept $line
    }
}
set obs [list "  OBS"]
foreach name $owned {
    lappend obs "    LAYER $name ;"
    if {$name eq [$pin_layer getName]} {
        set rects $pin_rects
    } elseif {$name eq [$reserved_layer getName]} {
        set rects $reserved_rects
    } else {
        set rects [list [list 0 0 $width $height]]
    }
    foreach rect $rects {
        lappend obs "      RECT  [join $rect { }] ;"
    }
}
set obs [concat $obs $kept]
set stream [open $::env(VIEW) w]
puts -nonewline $stream [string range $text 0 [expr {$obs_start - 1}]]
puts $stream [join $obs "\n"]
puts -nonewline $stream [string range $text $obs_end end]
close $stream
file delete $draft
puts [format "abstract: %d %s tracks open to the top, %d pins open on %s" $reserved_count \
    [$reserved_layer getName] [llength $pin_spans] [$pin_layer getName]]
