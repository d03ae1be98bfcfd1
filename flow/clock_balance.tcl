# Clock balance by pad buffers, for the tree stage on placement estimates and for global routing
# on the routed estimates. The caller defines balance_begin (before a round's edits) and
# balance_end (legalizes and updates the parasitics after them), and sets pad_prefix, which
# names the pads of each stage apart.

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
# within 10 ps of each other. Each gate gets pad buffers ahead of its clock pin, and each leaf
# of the ungated tree ahead of its leaf buffer, until the mean arrival of its registers at the
# setup corner is within a tolerance of the latest of its clock.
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

# Pads the branches that are early by more than tolerance (s) at corner, in at most five rounds,
# against the latest branch of each clock as found in the first round, or against the branch at
# the given quantile of each clock's arrivals. Returns one pad's delay, as measured from the
# rounds' moves (first guess 20 ps). A branch still early after the last round stops the stage,
# or with strict 0 is reported and left.
proc balance_branches {tag corner tolerance strict {quantile 1.0}} {
    global pad_count
    set per_pad 20e-12
    set padded_units {}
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
            set count [expr {max(1, int(([dict get $targets [lindex $unit 2]] - $mean) / $per_pad))}]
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
