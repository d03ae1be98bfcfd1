# Timing ECO on the routed database: repair on extracted parasitics, then route what changed.
source flow/common.tcl
set stage_source 9_droute
set stage_output 10_eco
set source_db $build/$stage_source.odb
set spef $build/reports/$stage_source.spef
exec env SPEF_DB=$source_db SPEF_OUT=$spef openroad -no_init -no_splash -threads $::env(THREADS) -exit flow/spef.tcl >@ stdout 2>@ stderr

read_db $source_db
set ::clock_tree_built 1

# The SDC's port budgets count from the register nearest the mean clock arrival when the SDC is
# read, so it is read after the parasitics. Read before them, it chose a register 15 ps early at
# SS on route-11, where sign-off, on its own extraction, chose one 22 ps later: the flow then read
# the input paths 20 to 30 ps better than sign-off did.
rename read_sdc read_sdc_now
proc read_sdc {args} { set ::deferred_sdc $args }
read_timing
rename read_sdc {}
rename read_sdc_now read_sdc
read_spef -corner SS $spef
read_spef -corner FF $spef
read_sdc {*}$::deferred_sdc

puts "eco: before repair, on extracted parasitics"
report_worst_slack -max
report_worst_slack -min
report_tns

# Nets that the repair makes or changes lose their extracted parasitics, and are then estimated from
# placement. Without an estimate they counted as no wire, and on route-10 the first ECO's repair
# read +11.8 ps where sign-off then read -19.2 ps.
est::set_parasitics_src placement
puts "eco: changed nets estimated from placement"
report_worst_slack -max

set block [ord::get_db_block]
set tech [$block getTech]
set bottom_layer [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set top_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer

# What each net connects and where each cell stands, to find the nets whose wires must go
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
proc cell_state {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}
proc snapshot {} {
    global block pins_before cells_before
    set pins_before {}
    foreach net [$block getNets] { dict set pins_before [$net getName] [net_pins $net] }
    set cells_before {}
    foreach inst [$block getInsts] { dict set cells_before [$inst getName] [cell_state $inst] }
}

# Unchanged cells are locked while the new and resized ones are legalized
proc legalize {} {
    global block cells_before
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose
}

# Wires of every net whose pins changed, or whose cells moved or changed size
proc release_changed {} {
    global block pins_before cells_before changed_cells
    set changed_cells {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} { dict set changed_cells $name 1 }
    }
    set rerouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        set pins [net_pins $net]
        set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
        if {!$touched} {
            foreach pin $pins {
                if {[dict exists $changed_cells [lindex $pin 0]]} { set touched 1; break }
            }
        }
        if {$touched && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
    puts "eco: [dict size $changed_cells] cells new, moved or resized; $rerouted nets lose their wires"
}

# A new cell can take the access point of a pin next to it on a net that kept its wires, and the
# router then stops (DRT-1231, u_decoder.read_word[1]_reg/SE in the partition). With a ring set,
# the nets of every cell within it around a changed cell lose their wires too, and a wider ring
# on a second try.
# Clock nets keep theirs: repair timed hold on the clock tree's routed wires, and a new route of
# clknet_4_15__leaf_clk_core_regs in the partition came 11 ps later at an SRAM and missed hold at FF.
proc index_cells {} {
    global block bins bin_size
    set bin_size 10000
    set bins {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        dict lappend bins [list [expr {[$box xMin] / $bin_size}] [expr {[$box yMin] / $bin_size}]] $inst
    }
}

# Clock by sig type or by a clock pin
proc is_clock_net {net} {
    if {[$net getSigType] eq "CLOCK"} { return 1 }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

proc clear_ring {ring} {
    global block bins bin_size changed_cells
    set cleared 0
    set clocks_kept 0
    set seen {}
    dict for {name flag} $changed_cells {
        set box [[$block findInst $name] getBBox]
        set x0 [expr {[$box xMin] - $ring}]
        set y0 [expr {[$box yMin] - $ring}]
        set x1 [expr {[$box xMax] + $ring}]
        set y1 [expr {[$box yMax] + $ring}]
        for {set bx [expr {$x0 / $bin_size - 1}]} {$bx <= $x1 / $bin_size} {incr bx} {
            for {set by [expr {$y0 / $bin_size - 1}]} {$by <= $y1 / $bin_size} {incr by} {
                if {![dict exists $bins [list $bx $by]]} continue
                foreach inst [dict get $bins [list $bx $by]] {
                    set other [$inst getBBox]
                    if {[$other xMax] < $x0 || [$other xMin] > $x1 || [$other yMax] < $y0 || [$other yMin] > $y1} continue
                    foreach iterm [$inst getITerms] {
                        set net [$iterm getNet]
                        if {$net eq "NULL" || [$net isSpecial] || [dict exists $seen [$net getName]]} continue
                        dict set seen [$net getName] 1
                        if {[$net getWire] eq "NULL"} continue
                        if {[is_clock_net $net]} {
                            incr clocks_kept
                            continue
                        }
                        odb::dbWire_destroy [$net getWire]
                        incr cleared
                    }
                }
            }
        }
    }
    puts "eco: $cleared more nets lose their wires within [expr {$ring / 1000.0}] um of a changed cell; $clocks_kept clock nets keep theirs"
}

# Nets of the cells whose pins the router names in its DRT-1231 lines, clock nets aside as in the
# ring, or a ring where it names none. The Tcl error carries only the message's number, so the
# router's output is read.
proc clear_named {output ring} {
    global block
    set cleared 0
    foreach {line name pin} [regexp -all -inline {Pin (\S+)/(\S+) does not have access point} $output] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL" || [is_clock_net $net]} continue
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    puts "eco: $cleared nets of the cells named by the router lose their wires, clock nets aside"
    if {!$cleared} { clear_ring $ring }
}

# The changed nets routed again. With ECO_CLEAR_RING (um) at 0 only the changed nets lose their
# wires at first, and a stop on DRT-1231 clears the nets of the cells that it names. On the top,
# a 1 um ring took the wires off 21,877 nets besides the 4,145 changed ones, and the first
# routing pass was not half done after 17 minutes.
proc route_changes {} {
    global block build stage_source stage_output
    index_cells
    set ring [expr {int($::env(ECO_CLEAR_RING) * 1000)}]
    if {$ring > 0} { clear_ring $ring }
    if {$::env(ECO_ROUTE) eq "all"} {
        set cleared 0
        # Clock nets keep their wires, as in the ring. Routed again on route-10, they moved the
        # clock of a port register 57 ps from the mean, over sign-off's port skew limit.
        foreach net [$block getNets] {
            if {[$net isSpecial] || [$net getWire] eq "NULL" || [is_clock_net $net]} continue
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
        puts "eco: every other net but the clock nets loses its wires too ($cleared)"
    }
    if {$::env(ECO_ROUTE) eq "local"} {
        release_marked $build/reports/${stage_source}_drc.rpt {}
        routing_end
        route_locally
        return
    }
    routing_end
    set attempt 0
    while 1 {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $build/reports/${stage_output}_drc.rpt -droute_end_iter $::env(DROUTE_ITERATIONS) -verbose 1} error]
        set output [utl::teeStringEnd]
        if {!$failed} break
        incr attempt
        if {$attempt > ($ring > 0 ? 1 : 4) || ![string match *DRT-1231* $error]} {
            puts "FLOW-ERROR: detailed routing of the ECO stopped: $error"
            exit 1
        }
        routing_begin
        if {$ring > 0} {
            clear_ring 5000
        } else {
            clear_named $output [expr {$attempt * 1000}]
        }
        routing_end
    }
    set stream [open $build/reports/${stage_output}_drc.rpt]
    puts "eco: [regexp -all {violation type:} [read $stream]] router markers left"
    close $stream
}

# Nets named by the markers of a router report lose their wires, those of the given nets alone
# where the list is not empty
proc release_marked {report only} {
    global block
    set stream [open $report]
    set text [read $stream]
    close $stream
    set released {}
    set clocks_kept {}
    foreach {line sources} [regexp -all -inline {srcs:([^\n]*)} $text] {
        set names [regexp -all -inline {net:(\S+)} $sources]
        set names [lmap {match name} $names { set name }]
        if {[llength $only] && ![llength [lmap name $names { if {[dict exists $only $name]} { set name } else continue }]]} continue
        foreach name $names {
            set net [$block findNet $name]
            if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
            if {[is_clock_net $net]} {
                dict set clocks_kept $name 1
                continue
            }
            odb::dbWire_destroy [$net getWire]
            dict set released $name 1
        }
    }
    puts "eco: [dict size $released] nets named by the markers of [file tail $report] lose their wires; [dict size $clocks_kept] clock nets keep theirs"
    return [dict size $released]
}

# Regular DEF wiring of one net, the tokens after + ROUTED, encoded on it as read_def does
proc encode_wiring {net tokens} {
    global block
    set tech [$block getTech]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    set rule [$net getNonDefaultRule]
    set index 0
    set count [llength $tokens]
    while {$index < $count} {
        set token [lindex $tokens $index]
        switch -- $token {
            ROUTED - FIXED - COVER - NEW {
                if {$token ne "NEW"} { set type $token }
                set layer [$tech findLayer [lindex $tokens [expr {$index + 1}]]]
                incr index 2
                set layer_rule [expr {$rule eq "NULL" ? "NULL" : [$rule getLayerRule $layer]}]
                while {[lindex $tokens $index] in {TAPER TAPERRULE}} {
                    if {[lindex $tokens $index] eq "TAPER"} {
                        set layer_rule NULL
                        incr index
                    } else {
                        set layer_rule [[$block findNonDefaultRule [lindex $tokens [expr {$index + 1}]]] getLayerRule $layer]
                        incr index 2
                    }
                }
                if {$layer_rule eq "NULL"} {
                    $encoder newPath $layer $type
                } else {
                    $encoder newPath $layer $type $layer_rule
                }
            }
            ( {
                set close [lsearch -start $index -exact $tokens )]
                lassign [lrange $tokens [expr {$index + 1}] [expr {$close - 1}]] new_x new_y extension
                if {$new_x ne "*"} { set x $new_x }
                if {$new_y ne "*"} { set y $new_y }
                if {$extension eq ""} {
                    $encoder addPoint $x $y
                } else {
                    $encoder addPoint $x $y $extension
                }
                set index [expr {$close + 1}]
            }
            RECT {
                $encoder addRect {*}[lrange $tokens [expr {$index + 2}] [expr {$index + 5}]]
                incr index 7
            }
            default {
                set via [$tech findVia $token]
                if {$via ne "NULL"} {
                    $encoder addTechVia $via
                } else {
                    set via [$block findVia $token]
                    if {$via eq "NULL"} {
                        puts "FLOW-ERROR: wiring item $token of [$net getName] is neither a via nor handled"
                        exit 1
                    }
                    $encoder addVia $via
                }
                incr index
            }
        }
    }
    $encoder end
}

# A via that the router made, from its DEF definition of rectangles
proc add_via {tokens} {
    global block
    set tech [$block getTech]
    set name [lindex $tokens 0]
    if {[$block findVia $name] ne "NULL"} {
        puts "FLOW-ERROR: the router's new via $name is already in the database"
        exit 1
    }
    set via [odb::dbVia_create $block $name]
    foreach {plus rect layer open_1 x1 y1 close_1 open_2 x2 y2 close_2} [lrange $tokens 1 end] {
        if {$plus ne "+" || $rect ne "RECT"} {
            puts "FLOW-ERROR: via $name has a definition other than rectangles: $tokens"
            exit 1
        }
        odb::dbBox_create $via [$tech findLayer $layer] $x1 $y1 $x2 $y2
    }
}

# The nets without wires routed in a session of their own (flow/eco_route.tcl), with every other
# net held as special wires, and their wires brought back. That router doesn't weigh every rule
# against special wires: on a test its routes came out clean there, and check_drc here then found
# a corner spacing against a held net. So each round ends with check_drc, and the nets of its
# markers that touch the nets just routed are routed again, both sides, in the next round.
proc route_locally {} {
    global block build source_db stage_output
    set tech [$block getTech]
    set work $build/eco/$stage_output
    file mkdir $work
    set lefs [list $::platform/lef/asap7_tech_1x_201209.lef]
    foreach flavor {R L SL} { lappend lefs $::platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef }
    lappend lefs {*}$::env(MACRO_LEFS) {*}$::env(BLOCK_LEF)

    # Wire widths by layer and rule, for the held nets' special wires
    set stream [open $work/widths.txt w]
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING"} continue
        puts $stream "[$layer getName] [$layer getWidth]"
        foreach rule [$block getNonDefaultRules] {
            set layer_rule [$rule getLayerRule $layer]
            if {$layer_rule ne "NULL"} { puts $stream "[$rule getName] [$layer getName] [$layer_rule getWidth]" }
        }
    }
    close $stream

    set pin_retries 0
    for {set round 1} {$round <= $::env(ECO_ROUTE_ROUNDS)} {incr round} {
        set prefix $work/round$round
        write_def $prefix.def
        write_guides $prefix.guide
        exec python3 flow/eco_def.py hold $prefix.def $work/widths.txt $prefix.guide $prefix.held.def $prefix.held.guide >@ stdout 2>@ stderr
        set log $build/logs/${stage_output}_round$round.log
        set failed [catch {exec env ECO_LEFS=$lefs ECO_LAYERS=$::bottom_layer-$::top_layer ECO_DEF=$prefix.held.def ECO_GUIDES=$prefix.held.guide ECO_DRC=$prefix.drc.rpt \
            ECO_ROUTED=$prefix.routed.def openroad -no_init -no_splash -threads $::env(THREADS) -exit flow/eco_route.tcl \
            > $log 2>@1} error]
        if {$failed} {
            set stream [open $log]
            set output [read $stream]
            close $stream
            if {[string match "*DRT-1231*" $output] && $pin_retries < 4} {
                # A pin without access point: its cell's nets are routed too, and the round again
                incr pin_retries
                routing_begin
                clear_named $output [expr {$pin_retries * 1000}]
                routing_end
                incr round -1
                continue
            }
            puts "FLOW-ERROR: the ECO's routing round $round stopped, see logs/${stage_output}_round$round.log: $error"
            exit 1
        }
        exec python3 flow/eco_def.py take $prefix.held.def $prefix.routed.def $prefix.wires >@ stdout 2>@ stderr

        set routed {}
        set tiles {}
        set stream [open $prefix.wires]
        foreach line [split [read $stream] "\n"] {
            if {$line eq ""} continue
            set tokens [regexp -all -inline {\S+} $line]
            if {[lindex $tokens 0] eq "VIA"} {
                add_via [lrange $tokens 1 end]
                continue
            }
            set name [lindex $tokens 0]
            set net [$block findNet $name]
            if {$net eq "NULL"} { set net [$block findNet [string map {\\ ""} $name]] }
            if {$net eq "NULL" || [$net getWire] ne "NULL"} {
                puts "FLOW-ERROR: routed net $name is not a net without wires here"
                exit 1
            }
            encode_wiring $net [lrange $tokens 1 end]
            dict set routed [$net getName] 1
            foreach square [wiring_tiles [lrange $tokens 1 end] 1000 20000] { dict set tiles $square 1 }
        }
        close $stream
        set stream [open $prefix.drc.rpt]
        set router_markers [regexp -all {violation type:} [read $stream]]
        close $stream
        puts "eco: round $round routed [dict size $routed] nets, and its router left $router_markers markers"

        write_db $prefix.merged.odb
        set windows [square_runs [dict keys $tiles] 20000 5]
        set stream [open $prefix.windows w]
        foreach window $windows { puts $stream $window }
        close $stream
        set markers 0
        close [open $prefix.new.rpt w]
        if {[llength $windows]} { set markers [new_markers $source_db $prefix.merged.odb $prefix.windows $prefix.new.rpt] }
        puts "eco: round $round leaves $markers markers in [llength $windows] squares of 20 um around its nets that the ECO's source database did not have"
        if {$round == $::env(ECO_ROUTE_ROUNDS) || !$markers} break
        routing_begin
        set released [release_marked $prefix.new.rpt $routed]
        routing_end
        if {!$released} break
    }
    file copy -force $prefix.new.rpt $build/reports/${stage_output}_drc.rpt
}

# Windows for check_drc: the squares of each grid row, joined where they touch into runs of at
# most the given count. Each window costs check_drc a fixed setup (it reads every guide again),
# so on top-p's first round 185 squares of 20 um took 25 minutes and runs of three took 60% of
# the time of their squares.
proc square_runs {squares tile longest} {
    set columns {}
    foreach square $squares {
        lassign $square column row
        dict lappend columns $row $column
    }
    set windows {}
    foreach row [lsort -integer [dict keys $columns]] {
        set first ""
        foreach column [lsort -integer [dict get $columns $row]] {
            if {$first ne "" && $column == $last + 1 && $column - $first < $longest} {
                set last $column
                continue
            }
            if {$first ne ""} { lappend windows [list [expr {$first * $tile}] [expr {$row * $tile}] [expr {($last + 1) * $tile}] [expr {($row + 1) * $tile}]] }
            set first $column
            set last $column
        }
        lappend windows [list [expr {$first * $tile}] [expr {$row * $tile}] [expr {($last + 1) * $tile}] [expr {($row + 1) * $tile}]]
    }
    return $windows
}

# Squares of a grid (database units) that a net's DEF wiring comes within the margin of. A patch's
# RECT lies at its point, within the margin.
proc wiring_tiles {tokens margin tile} {
    set tiles {}
    set last {}
    for {set index 0} {$index < [llength $tokens]} {incr index} {
        set token [lindex $tokens $index]
        if {$token eq "NEW"} {
            set last {}
            continue
        }
        if {$token ne "(" || ($index > 0 && [lindex $tokens [expr {$index - 1}]] eq "RECT")} continue
        lassign [lrange $tokens [expr {$index + 1}] [expr {$index + 2}]] x y
        if {$x eq "*"} { set x [lindex $last 0] }
        if {$y eq "*"} { set y [lindex $last 1] }
        set from [expr {[llength $last] ? $last : [list $x $y]}]
        set last [list $x $y]
        set x1 [expr {(min($x, [lindex $from 0]) - $margin) / $tile}]
        set x2 [expr {(max($x, [lindex $from 0]) + $margin) / $tile}]
        set y1 [expr {(min($y, [lindex $from 1]) - $margin) / $tile}]
        set y2 [expr {(max($y, [lindex $from 1]) + $margin) / $tile}]
        for {set column $x1} {$column <= $x2} {incr column} {
            for {set row $y1} {$row <= $y2} {incr row} { dict set tiles "$column $row" 1 }
        }
    }
    return [dict keys $tiles]
}

# check_drc's markers on databases in the given windows, each in a session of its own, side by
# side with the threads shared: on the whole partition it held 38 GB, which the ECO's session
# can't keep beside the router, and a window of 20 um held 3.4 GB. It also reports false markers
# at the edges of its tiles, so only the markers that it does not find in the same windows of the
# ECO's source database count, written to a report of their own.
proc check_markers {checks windows} {
    set threads [expr {max(1, $::env(THREADS) / ([llength $checks] / 2))}]
    set commands {}
    foreach {database report} $checks {
        lappend commands "env ECO_CHECK_DB=$database ECO_CHECK_WINDOWS=$windows ECO_CHECK_REPORT=$report THREADS=$threads\
            openroad -no_init -no_splash -threads $threads -exit flow/eco_check.tcl > $report.log 2>&1 &"
    }
    set failed [catch {exec sh -c "[join $commands "\n"]\nwait"} error]
    set stream [open $windows]
    set count [llength [split [string trim [read $stream]] "\n"]]
    close $stream
    set results {}
    foreach {database report} $checks {
        set finished [expr {!$failed && [file exists $report.log] && [string match "*eco_check: $count windows*" [exec cat $report.log]]}]
        if {!$finished || ![file exists $report]} {
            puts "FLOW-ERROR: check_drc on [file tail $database] did not finish its $count windows, see $report.log: $error"
            exit 1
        }
        set stream [open $report]
        lappend results [regexp -all -inline {violation type:[^\n]*\n[^\n]*\n[^\n]*} [read $stream]]
        close $stream
    }
    return $results
}

# A marker that the router itself left on the source database counts even where check_drc finds
# it there too, since it is real.
proc new_markers {source_db database windows new_report} {
    global build stage_source
    set stream [open $build/reports/${stage_source}_drc.rpt]
    set real {}
    foreach marker [regexp -all -inline {violation type:[^\n]*\n[^\n]*\n[^\n]*} [read $stream]] { dict set real [regsub {srcs:[^\n]*} $marker {}] 1 }
    close $stream
    lassign [check_markers [list $source_db $new_report.source $database $new_report.merged] $windows] source_markers merged_markers
    set before {}
    foreach marker $source_markers {
        set key [regsub {srcs:[^\n]*} $marker {}]
        if {![dict exists $real $key]} { dict set before $key 1 }
    }
    set stream [open $new_report w]
    set count 0
    foreach marker $merged_markers {
        if {[dict exists $before [regsub {srcs:[^\n]*} $marker {}]]} continue
        puts $stream $marker
        incr count
    }
    close $stream
    return $count
}

# Global routing of what changes. With ECO_ROUTE all, every net but the clock nets is routed again,
# so it is routed globally afresh, with the routing stage's capacity adjustments. On route-16 the
# incremental global routing of those 57,545 nets (FastRoute's maze rerouting, on one thread) had
# not ended after 75 minutes.
proc routing_begin {} {
    if {$::env(ECO_ROUTE) ne "all"} { global_route -start_incremental }
}
proc routing_end {} {
    global build stage_output
    if {$::env(ECO_ROUTE) eq "all"} {
        global_route -congestion_report_file $build/reports/${stage_output}_congestion.rpt -verbose
    } else {
        global_route -end_incremental -congestion_report_file $build/reports/${stage_output}_congestion.rpt
    }
}
if {$::env(ECO_ROUTE) eq "all"} {
    foreach entry $::env(ROUTE_ADJUST) {
        lassign [split $entry :] layer fraction
        set_global_routing_layer_adjustment $layer $fraction
    }
}

# Timing changes from here on
snapshot
routing_begin

# Clock balance on the extracted parasitics, with the same steps as at global routing. The tree
# is balanced on estimates, and on the first extraction of the top (run top-j) its registers came
# 94 ps earlier than at global routing, so the partitions' registers ran 110 to 158 ps after them.
# The tree's branches also spread apart: a write-back register was clocked 140 ps before the
# register that launched its 1,118 ps path. With BLOCK_CLOCK set, the branches early against
# the quantile of their clock, then the block clock pins early against the latest, then the side
# that is early of the two, get pad buffers before any repair. Nets that change lose their
# extracted parasitics, and the pads stand side by side, so their wires count as nothing.
if {$::env(BLOCK_CLOCK) ne ""} {
    source flow/clock_balance.tcl
    set pad_prefix epad
    proc balance_begin {} {}
    proc balance_end {} {}
    set tolerance [expr {$::env(CTS_ROUTED_TOLERANCE) * 1e-12}]
    set per_pad [balance_branches eco SS $tolerance 0 $::env(CTS_ROUTED_QUANTILE)]
    set block_clocks [block_clock_pins]
    balance_block_pins eco SS $tolerance $per_pad
    balance_trunk eco $per_pad
    puts "eco: after the clock balance"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
}

# Next stronger cell of the same function and threshold
proc stronger_cell {cell} {
    if {![regexp {^([A-Z0-9]+)x} [get_name $cell] -> family]} { return "" }
    set outputs [get_lib_pins -of_objects $cell -filter "direction == output"]
    if {[llength $outputs] != 1} { return "" }
    set pins [lsort [lmap pin [get_lib_pins -of_objects $cell] { get_name $pin }]]
    set resistance [get_property $outputs drive_resistance]
    set best ""
    foreach other [get_lib_cells -quiet [get_name [get_property $cell library]]/${family}x*] {
        if {[get_property $other dont_use] || [lsort [lmap pin [get_lib_pins -of_objects $other] { get_name $pin }]] ne $pins} continue
        set other_resistance [get_property [get_lib_pins -of_objects $other -filter "direction == output"] drive_resistance]
        if {$other_resistance < $resistance && ($best eq "" || $other_resistance > $best_resistance)} {
            set best $other
            set best_resistance $other_resistance
        }
    }

    # A cell with one size only, such as O2A1O1Ixp5, takes its super-low threshold twin
    if {$best eq "" && [regsub {_L$} [get_name $cell] _SL twin]} {
        set best [lindex [get_lib_cells -quiet */$twin] 0]
        if {$best ne "" && [get_property $best dont_use]} { set best "" }
    }
    return $best
}

# Port registers' clock skew, against their mean at SS. The leaf buffer of a register clocked later
# than ECO_PORT_SKEW (ps) after that mean goes one drive strength up. On route-11 the last flop of
# scan chain 2, which drives scan_out[2], came 57 ps after the mean through a BUFx8 leaf with a
# 74 ps delay, over sign-off's limit of 5% of the period.
# Registers at each signal port, through buffers, inverters and delay cells
proc port_registers {} {
    global block
    set registers {}
    foreach pin [sta::all_registers -clock_pins] { dict set registers [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] $pin }
    set found {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {scan_en rst_core_n}} continue
        set nets [list $net]
        set seen {}
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$bterm getIoType] eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
                if {[dict exists $registers [$inst getName]]} {
                    dict set found [$inst getName] [dict get $registers [$inst getName]]
                } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                    foreach other [$inst getITerms] {
                        if {[$other getNet] eq "NULL" || [[$other getMTerm] getSigType] ne "SIGNAL"} continue
                        if {[$bterm getIoType] eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal]} { lappend nets [$other getNet] }
                    }
                }
            }
        }
    }
    return $found
}
sta::worst_slack_cmd max
set arrivals {}
dict for {name pin} [port_registers] {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict exists $times clk_core SS]} { dict set arrivals $name [list $pin [expr {[dict get $times clk_core SS] * 1e12}]] }
}
if {[dict size $arrivals]} {
    set mean [expr {[tcl::mathop::+ {*}[lmap {name entry} $arrivals { lindex $entry 1 }]] / [dict size $arrivals]}]
    puts [format "eco: %d port registers, mean clock arrival %.1f ps at SS" [dict size $arrivals] $mean]
    set leaves {}
    dict for {name entry} $arrivals {
        lassign $entry pin arrival
        if {$arrival - $mean <= $::env(ECO_PORT_SKEW)} continue
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        set leaf [get_cells -of_objects $driver]
        set cell [get_lib_cells -of_objects $leaf]
        puts [format "eco: %s clocked at %.1f ps, %.1f ps after the mean, by %s (%s)" $name $arrival [expr {$arrival - $mean}] [get_full_name $leaf] [get_name $cell]]
        if {[dict exists $leaves [get_full_name $leaf]] || ![string match BUF* [get_name $cell]]} continue
        set stronger [stronger_cell $cell]
        if {$stronger eq ""} continue
        replace_cell $leaf $stronger
        dict set leaves [get_full_name $leaf] 1
        puts "eco: [get_full_name $leaf] from [get_name $cell] to [get_name $stronger]"
    }
}

# repair_timing puts no buffer on a port's own net, so an input that misses hold at its pin
# register first gets one buffer beside that register, for the hold repair to build on.
set buffered 0
foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {[string match clk_* $name]} continue
    set path [find_timing_paths -from $port -path_delay min]
    if {$path eq "" || [get_property $path slack] >= $::env(HOLD_MARGIN)} continue
    set load [get_property $path endpoint]
    set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname [get_full_name $load]]]]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $::env(HOLD_BUFFER) -load_pins $load -buffer_name $::env(STAGE)_hold_$buffered -net_name $::env(STAGE)_hold_net_$buffered \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    incr buffered
}
puts "eco: $buffered inputs buffered at their registers for hold"

# A port whose net also reaches logic gets a buffer of its own beside the pin. The last flop of a
# scan chain drives its functional loads and scan_out together, and some inputs go straight into a
# gate. An input that reaches a flop pin directly gets one too: scan_in[0] of the partition met its
# first scan flop with enough hold slack to get no hold buffer above.
proc port_is_plain {bterm net} {
    set pins [$net getITerms]
    set masters [lmap iterm $pins { [[$iterm getInst] getMaster] getName }]
    if {[$bterm getIoType] eq "INPUT"} {
        foreach master $masters {
            if {![regexp {^(BUF|INV|HB)} $master]} { return 0 }
        }
        return 1
    }
    foreach iterm $pins master $masters {
        if {![$iterm isOutputSignal]} continue
        if {[regexp {^(BUF|INV|HB)} $master]} { return 1 }
        return [expr {[regexp {^(SDF|DFF)} $master] && [llength $pins] == 1}]
    }
    return 1
}
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [port_is_plain $bterm $net]} continue
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(PORT_BUFFER)] $::env(STAGE)_port_$port_buffers]
    set port_net [odb::dbNet_create $block $::env(STAGE)_port_net_$port_buffers]
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm [$net getITerms] { $iterm connect $port_net }
    } else {
        $bterm connect $port_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    lassign [$bterm getFirstPinLocation] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "eco: [$bterm getName] gets its own buffer [$buffer getName]"
    incr port_buffers
}
puts "eco: $port_buffers ports buffered"

# Slew and capacitance on the extracted wires: the routed estimates left 52 pins of the partition
# over the library's 320 ps
set_max_fanout $::env(MAX_FANOUT) [current_design]
repair_design
set iterations [expr {$::env(SETUP_REPAIR_ITERATIONS) eq "" ? {} : [list -max_iterations $::env(SETUP_REPAIR_ITERATIONS)]}]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_utilization $::env(MAX_UTILIZATION) {*}$iterations -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION) -verbose

# Drivers of pins near the slew limit go one drive strength up. The rerouting below lengthens some
# wires by up to about 30 ps of slew: in the partition _82737_/Y read 307 ps here and 339 ps after
# routing, and on route-15 _82824_/Y, under 305 ps here, read 326 ps, over the library's 320 ps.
# The limit is that of the pin with the least slew slack, the library's default_max_transition.
set slew_limit [sta::max_slew_check_limit]
set slew_margin 40

# Worst pin of each net near the limit
set near {}
foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew < $slew_limit - $slew_margin} continue
    set net [get_nets -of_objects $pin]
    set name [get_full_name $net]
    if {![dict exists $near $name] || $slew > [lindex [dict get $near $name] 1]} { dict set near $name [list $net $slew [get_full_name $pin]] }
}

# Its driver upsized, flops left alone
set upsized 0
dict for {name entry} $near {
    lassign $entry net slew pin
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set inst [get_cells -of_objects $driver]
    if {[[[sta::sta_to_db_inst $inst] getMaster] isSequential]} {
        puts "eco: $pin at [format %.1f $slew] ps is driven by flop [get_full_name $inst], left as it is"
        continue
    }
    set cell [get_lib_cells -of_objects $inst]
    set stronger [stronger_cell $cell]
    if {$stronger eq ""} {
        puts "eco: $pin at [format %.1f $slew] ps: no stronger cell than [get_name $cell] for [get_full_name $inst]"
        continue
    }
    puts "eco: $pin at [format %.1f $slew] ps: [get_full_name $inst] from [get_name $cell] to [get_name $stronger]"
    replace_cell $inst $stronger
    incr upsized
}
puts "eco: [dict size $near] nets within $slew_margin ps of the $slew_limit ps slew limit; $upsized drivers upsized"

# The stronger drivers speed up their paths. On top-j-eco hold went from +10.0 ps after its
# repair to -7.0 ps after them, so hold is repaired once more.
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION) -verbose
legalize
puts "eco: after repair, on extracted parasitics where wires stand"
report_worst_slack -max
report_worst_slack -min
report_tns

release_changed
route_changes
check_supplies
if {![design_is_routed]} {
    puts "FLOW-ERROR: the design has unrouted nets after the ECO"
    exit 1
}
save $stage_output
