# Clock balance by pad buffers, for the tree stage on placement estimates, for global routing
# on the routed estimates and for the ECO on extraction, and the split of wide clock leaves.
# The caller defines balance_begin (before a round's edits) and balance_end (legalizes and
# updates the parasitics after them), and sets pad_prefix, which names the pads of each stage
# apart.

# The instance pin that drives a net, or nothing
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Clock buffers in series ahead of the given loads, beside them
set pad_count 0
set pad_master [[ord::get_db] findMaster $::env(CTS_PAD_BUFFER)]
proc pad {loads input count location} {
    global block pad_master pad_count pad_prefix
    lassign $location x y
    set net $input
    set created {}
    for {set step 0} {$step < $count} {incr step} {
        set buffer [odb::dbInst_create $block $pad_master "clkbuf_${pad_prefix}_$pad_count"]
        set output [odb::dbNet_create $block "clknet_${pad_prefix}_$pad_count"]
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
# within 10 ps of each other. Each gate, and each leaf of the ungated tree, gets pad buffers
# ahead of its input until the mean arrival of its registers at the setup corner is within a
# tolerance of the latest of its clock. A repair buffer hung on a leaf beside the leaf's own
# registers counts with that leaf: on top-o's tree, wire14652 below clkbuf_leaf_159 was a branch
# of its own and the latest, and its registers moved 71 ps with the leaf's pads.
proc branch_unit {iterm} {
    set net [$iterm getNet]
    set unit ""
    set open 1
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} { return [list $inst CLK] }
        if {![regexp {^(BUF|INV|CKINV)} $master]} break
        if {$open && ![is_pad $inst]} {
            if {$unit eq "" || [clocks_registers $net]} {
                set unit [list $inst A]
            } else {
                set open 0
            }
        }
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

# Pad buffers of this flow, of any stage
proc is_pad {inst} {
    regexp {^clkbuf_[a-z]*pad_[0-9]+$} [$inst getName]
}

# Whether a net clocks registers directly
proc clocks_registers {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} { return 1 }
    }
    return 0
}

# Pads the branches that are early by more than tolerance (s) at corner, in at most five rounds,
# against the latest branch of each clock as found in the first round, or against the branch at
# the given quantile of each clock's arrivals. Returns one pad's delay, as measured from the
# rounds' moves. The first guess, 25 ps, lies above what a pad measured on top-o (24.2 ps at the
# tree, 24.9 ps at global routing), and a branch padded before counts its own pads at no less than
# it measured, since a pad too many cannot be taken back: two pads ahead of max_length14653, a
# repair buffer at the end of a long clock wire, moved its registers 63 ps each.
# A branch still early after the last round stops the stage, or with strict 0 is reported and left.
proc balance_branches {tag corner tolerance strict {quantile 1.0}} {
    global pad_count
    set per_pad 25e-12
    set padded_units {}
    set own_pad {}
    for {set round 0} {1} {incr round} {
        set means [unit_arrivals $corner]
        # The latest branch of each clock, found once
        if {$round == 0} {
            set own {}
            dict for {unit mean} $means { dict lappend own [lindex $unit 2] $mean }
            set targets [dict map {clock values} $own {
                set values [lsort -real $values]
                lindex $values [expr {int(ceil($quantile * [llength $values])) - 1}]
            }]
        } else {
            # One pad's delay, from what the last round's pads moved
            set moves {}
            dict for {unit count} $padded_units {
                set move [expr {([dict get $means $unit] - [dict get $before $unit]) / $count}]
                lappend moves $move
                dict set own_pad $unit $move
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
            puts [format "%s: %s, %s, %d branches, target %.1f ps, latest %.1f ps, %.1f ps below the target" $tag $corner $clock \
                [dict size $own] [expr {$target * 1e12}] [expr {[tcl::mathfunc::max {*}[dict values $own]] * 1e12}] \
                [expr {($target - [tcl::mathfunc::min {*}[dict values $own]]) * 1e12}]]
        }
        puts [format "%s: %d branches early by over %.0f ps, %.1f ps a pad" $tag [dict size $early] [expr {$tolerance * 1e12}] [expr {$per_pad * 1e12}]]
        if {![dict size $early]} break
        if {$round == 4} {
            if {$strict} {
                puts "FLOW-ERROR: [dict size $early] clock branches still early after $round rounds of pads"
                exit 1
            }
            puts "$tag: [dict size $early] clock branches left early after $round rounds of pads"
            break
        }
        balance_begin
        set padded_units {}
        dict for {unit mean} $early {
            lassign $unit inst pin_name
            set unit_pad [expr {[dict exists $own_pad $unit] ? max($per_pad, [dict get $own_pad $unit]) : $per_pad}]
            set count [expr {max(1, int(([dict get $targets [lindex $unit 2]] - $mean) / $unit_pad))}]
            set iterm [$inst findITerm $pin_name]
            lassign [$inst getLocation] x y
            pad [list $iterm] [$iterm getNet] $count [list $x $y]
            dict set padded_units $unit $count
        }
        set before $means
        balance_end
    }
    puts "$tag: $pad_count $::pad_prefix buffers"
    return $per_pad
}

# Clock arrival at corner on a hardened block's clock pin (an instance pin)
proc block_pin_arrival {iterm corner} {
    set net [$iterm getNet]
    set pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
    set found {}
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
        lappend found [dict get $corners $corner]
    }
    return $found
}

# The hardened blocks' clock pins: each that is early against the latest by more than tolerance (s)
# gets pads ahead of it, at per_pad (s) a pad, in at most three rounds
proc balance_block_pins {tag corner tolerance per_pad} {
    global block_clocks pad_count
    set first_pad $pad_count
    for {set round 0} {1} {incr round} {
        # Timing brought up to date with the last round's pads
        sta::worst_slack_cmd max
        set arrivals [lmap entry $block_clocks { tcl::mathfunc::max {*}[block_pin_arrival [lindex $entry 1] $corner] }]
        set latest [tcl::mathfunc::max {*}$arrivals]
        puts [format "%s: %s, block clock pins from %.1f to %.1f ps" $tag $corner [expr {[tcl::mathfunc::min {*}$arrivals] * 1e12}] [expr {$latest * 1e12}]]
        set early {}
        foreach entry $block_clocks arrival $arrivals {
            set count [expr {int(round(($latest - $arrival) / $per_pad))}]
            if {$latest - $arrival > $tolerance && $count > 0} { lappend early [list [lindex $entry 1] $count] }
        }
        if {![llength $early] || $round == 3} break
        balance_begin
        foreach item $early {
            lassign $item iterm count
            set driver [net_driver [$iterm getNet]]
            pad [list $iterm] [$iterm getNet] $count [[$driver getInst] getLocation]
        }
        balance_end
    }
    puts "$tag: [expr {$pad_count - $first_pad}] pad buffers ahead of block clock pins"
}

# Mean arrival at this level's registers and at the hardened blocks' clock pins (block_clocks:
# a list of {port iterm})
proc side_arrivals {corner} {
    global block_clocks
    set registers {}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        dict for {pin corners} $pins { lappend registers [dict get $corners $corner] }
    }
    set pins {}
    foreach entry $block_clocks {
        lappend pins {*}[block_pin_arrival [lindex $entry 1] $corner]
    }
    list [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}] [expr {[tcl::mathop::+ {*}$pins] / [llength $pins]}]
}

# Side balance. The block's registers see the trunk's arrival at its pin plus the block's own mean
# insertion, from its view (BLOCK_CLOCK). The side that is early gets pad buffers at the trunk's
# root, next to the port, until the mean arrivals of this level's registers and of the block's
# registers agree within tolerance (s) or half a pad. per_pad is one pad's delay, or 0 to measure
# it from the rounds.
proc balance_sides {tag port root location trunk_head per_pad tolerance} {
    global pad_count
    set first_pad $pad_count
    set stream [open $::env(BLOCK_CLOCK)]
    lassign [read $stream] block_clock block_corner block_mean
    close $stream
    set measure [expr {$per_pad == 0}]
    for {set round 0} {1} {incr round} {
        lassign [side_arrivals $block_corner] registers pins
        set gap [expr {$registers - ($pins + $block_mean)}]
        puts [format "%s: %s, registers at %.1f ps, block pins at %.1f ps and their registers at %.1f ps, gap %.1f ps" \
            $tag $block_corner [expr {$registers * 1e12}] [expr {$pins * 1e12}] [expr {($pins + $block_mean) * 1e12}] [expr {$gap * 1e12}]]
        # One pad's delay, from the side that the last round padded. The first pad also takes
        # load off the port's net, which speeds up both sides, so its round is not counted.
        if {$round > 1 && $measure} {
            set moved [expr {$padded eq "blocks" ? $pins - $pins_before : $registers - $registers_before}]
            set per_pad [expr {abs($moved) / $count}]
            if {$per_pad < 1e-12} {
                puts "FLOW-ERROR: pad buffers moved the clock arrival by nothing"
                exit 1
            }
        }
        if {abs($gap) < $tolerance || ($per_pad > 0 && abs($gap) < $per_pad / 2)} break
        if {$round == 8} {
            puts "FLOW-ERROR: the clock sides are still [format %.1f [expr {$gap * 1e12}]] ps apart after $round rounds of pads"
            exit 1
        }
        set count [expr {$per_pad > 0 ? max(1, int(round(abs($gap) / $per_pad))) : 1}]
        # Block pads go just ahead of the trunk's root; register pads between the port and
        # everything on its net but the head of the trunk.
        balance_begin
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
        balance_end
    }
    puts "$tag: [expr {$pad_count - $first_pad}] pad buffers between the sides"
}

# Clock pins of the hardened blocks, as {port iterm} entries with no port, once the tree has
# taken them onto its trunk
proc block_clock_pins {} {
    global block
    set pins {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || [$master getName] in $::env(MACROS)} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getIoType] ne "INPUT" || [$net getSigType] ne "CLOCK"} continue
            lappend pins [list {} $iterm]
        }
    }
    return $pins
}

# Side balance from the trunk's root buffer (the tree stage's first trunk buffer), whose head is
# the first of the pads ahead of it, next to the port
proc balance_trunk {tag per_pad} {
    global block
    set root [$block findInst clkbuf_trunk_0]
    if {$root eq "NULL"} {
        puts "FLOW-ERROR: block clock pins but no trunk root clkbuf_trunk_0"
        exit 1
    }
    set head $root
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [[$head findITerm A] getNet]
        if {[llength [$net getBTerms]]} break
        set head [[net_driver $net] getInst]
    }
    set port [lindex [$net getBTerms] 0]
    balance_sides $tag $port $root [$root getLocation] $head $per_pad [expr {$::env(CTS_BALANCE_TOLERANCE) * 1e-12}]
}

# Clock leaves. The tree builder's clusters spread apart in placement and repair: on top-j
# clknet_leaf_104_clk_core_regs spanned 280 um of the write-back, and its far register saw a
# 220 ps clock edge at SS. The sinks of a leaf wider than span_limit (dbu, width and height
# together) are cut into groups along its longer side. The group nearest the leaf buffer keeps
# it, and each other group gets a copy of the buffer on the same input net, halfway between the
# leaf buffer and the group's middle. A copy at the group's middle hangs on a long input wire:
# on the top's placement estimates clkbuf_split_43 clocked u_ingest.word_count[0][18]_reg 147 ps
# after its leaf buffer, and at global routing hold repair left that register 87 ps short.
proc split_clock_leaves {tag span_limit} {
    global block

    # A repeater that the tree builder put on a leaf net puts that leaf's far sinks a stage
    # deeper than the rest: on top-k two such leaves reached their registers 40 to 60 ps after
    # the tree's 95% quantile. Each is taken out first, and its sinks join the leaf again.
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        if {$input eq "NULL" || $output eq "NULL" || [$input getSigType] ne "CLOCK" || [llength [$output getBTerms]]} continue
        set driver [net_driver $input]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        set input_registers 0
        foreach iterm [$input getITerms] {
            if {[[$iterm getMTerm] getName] eq "CLK"} { incr input_registers }
        }
        set sinks [lmap iterm [$output getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
        set all_registers [expr {[llength $sinks] > 0}]
        foreach iterm $sinks {
            if {[[$iterm getMTerm] getName] ne "CLK"} { set all_registers 0 }
        }
        if {!$input_registers || !$all_registers} continue
        foreach iterm $sinks { $iterm connect $input }
        [$inst findITerm A] disconnect
        [$inst findITerm Y] disconnect
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
    }
    puts "$tag: $removed repeaters taken off leaf nets"

    set split_count 0
    set split_nets 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                lassign [$iterm getAvgXY] found x y
                lappend sinks [list $iterm $x $y]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength $sinks] < 2} continue
        set xs [lmap sink $sinks { lindex $sink 1 }]
        set ys [lmap sink $sinks { lindex $sink 2 }]
        set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$width + $height <= $span_limit} continue

        # Groups in order along the longer side, each at most the limit wide and tall together
        set axis [expr {$width >= $height ? 1 : 2}]
        set groups {}
        set group {}
        foreach sink [lsort -integer -index $axis $sinks] {
            set trial [linsert $group end $sink]
            set gx [lmap item $trial { lindex $item 1 }]
            set gy [lmap item $trial { lindex $item 2 }]
            if {[llength $group] && [tcl::mathfunc::max {*}$gx] - [tcl::mathfunc::min {*}$gx] + [tcl::mathfunc::max {*}$gy] - [tcl::mathfunc::min {*}$gy] > $span_limit} {
                lappend groups $group
                set trial [list $sink]
            }
            set group $trial
        }
        lappend groups $group

        # The leaf buffer stays with the group whose middle is nearest
        lassign [$driver getLocation] dx dy
        set keep 0
        set best ""
        foreach group $groups index [lsearch -all $groups *] {
            set cx [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / [llength $group]}]
            set cy [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]] / [llength $group]}]
            set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set keep $index
            }
        }
        set feed [[$driver findITerm A] getNet]
        foreach group $groups index [lsearch -all $groups *] {
            if {$index == $keep} continue
            set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_split_$split_count]
            set output [odb::dbNet_create $block clknet_split_$split_count]
            $output setSigType CLOCK
            [$buffer findITerm A] connect $feed
            [$buffer findITerm Y] connect $output
            foreach sink $group { [lindex $sink 0] connect $output }
            set cx [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / [llength $group]}]
            set cy [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]] / [llength $group]}]
            $buffer setLocation [expr {int(($cx + $dx) / 2)}] [expr {int(($cy + $dy) / 2)}]
            $buffer setPlacementStatus PLACED
            incr split_count
        }
        puts [format "%s: %s spans %.1f um, %d sinks in %d groups" $tag [$net getName] [expr {($width + $height) / 1000.0}] [llength $sinks] [llength $groups]]
        incr split_nets
    }
    puts "$tag: $split_nets clock leaves split, $split_count leaf buffers added"
}
