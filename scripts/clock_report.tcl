# Clock insertion and skew of one level at one corner, in openroad (database) or sta (netlist)
set level $::env(CLOCK_LEVEL)
set corner $::env(CLOCK_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set sram_cells {fakeram_256x64 fakeram7_64x256}

proc fail {message} {
    puts "CLOCK-ERROR: $message"
    exit 1
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Views of the corner
set stream [open build/lib/$corner.list]
foreach line [split [read $stream] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} { read_liberty $line }
}
close $stream
foreach name $sram_cells { read_liberty $platform/lib/NLDM/$name.lib }
if {$level eq "wge_top"} {
    read_liberty build/flow/wge_partition/views/wge_partition_[dict get {SS slow FF fast} $corner].lib
}

# Design and parasitics
if {[info exists ::env(CLOCK_ODB)]} {
    read_db $::env(CLOCK_ODB)
} else {
    read_verilog $::env(CLOCK_NETLIST)
    if {![link_design -no_black_boxes $level]} { fail "link of $level" }
}
if {$::env(CLOCK_SPEF) eq "none"} {
    # Placement estimate, for a database that has no extraction yet
    source $platform/setRC.tcl
    estimate_parasitics -placement
    puts "parasitics: placement estimate"
} else {
    read_spef $::env(CLOCK_SPEF)
}

# Constraints, after the tree
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} { set_propagated_clock $clock }
}

# Register clock pins
# The SRAMs and the partitions are left out here, as in the sign-off's clock figures, and reported on their own.
set latencies [::clock_arrival::latencies [concat $sram_cells wge_partition]]
set registers {}
foreach cell [all_registers -cells] {
    if {[get_property $cell ref_name] ni [concat $sram_cells wge_partition]} { dict set registers [get_full_name $cell] 1 }
}

# Port registers
# A register is on a port when its D pin is reached from an input port, or its output reaches an output
# port, through buffers and inverters alone. Inverters count because the scan flops have only QN.
proc passes {instance} {
    set cell [get_lib_cells -quiet -of_objects $instance]
    return [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
}

proc forward {net found} {
    global registers
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set instance [get_cells -of_objects $pin]
        set name [get_full_name $instance]
        if {[dict exists $registers $name] && [get_name $pin] eq "D"} {
            dict set found $name 1
        } elseif {[passes $instance]} {
            set found [forward [get_nets -of_objects [get_pins -of_objects $instance -filter "direction == output"]] $found]
        }
    }
    return $found
}

proc backward {net found} {
    global registers
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set instance [get_cells -of_objects $pin]
        set name [get_full_name $instance]
        if {[dict exists $registers $name]} {
            dict set found $name 1
        } elseif {[passes $instance]} {
            set found [backward [get_nets -of_objects [get_pins -of_objects $instance -filter "direction == input"]] $found]
        }
    }
    return $found
}

proc sources {clock} {
    return [lmap source [get_property $clock sources] {get_full_name $source}]
}

# A top-level pin has its net on its terminal
proc port_net {port} {
    set pin [[sta::top_instance] find_pin [get_full_name $port]]
    set term [$pin term]
    return [expr {$term eq "NULL" ? "NULL" : [$term net]}]
}

set clock_ports {}
foreach clock [all_clocks] { lappend clock_ports {*}[sources $clock] }
set port_registers {}
foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] in $clock_ports} continue
    set net [port_net $port]
    if {$net ne "NULL"} { set port_registers [forward $net $port_registers] }
}
foreach port [get_ports -filter "direction == output"] {
    set net [port_net $port]
    if {$net ne "NULL"} { set port_registers [backward $net $port_registers] }
}
puts "port registers: [dict size $port_registers] of [dict size $registers]"

# Report, one block a clock
set expected $::env(CLOCK_PORTS)
set status 0
puts "\nClock insertion of $level at $corner (ps, the mean of early and late arrival at the active edge)"
foreach port $expected {
    set clock ""
    foreach candidate [all_clocks] {
        if {$port in [sources $candidate]} { set clock [get_name $candidate] }
    }
    if {$clock eq ""} {
        puts "CLOCK-ERROR: no clock on port $port"
        set status 1
        continue
    }
    if {![dict exists $latencies $clock]} {
        puts "CLOCK-ERROR: $clock reaches no register"
        set status 1
        continue
    }
    set times {}
    set port_times {}
    dict for {pin corners} [dict get $latencies $clock] {
        set time [sta::time_sta_ui [lindex [dict values $corners] 0]]
        lappend times $time
        if {[dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} { lappend port_times $time }
    }
    set center [mean $times]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts ""
    puts [format "%-34s %10s %10s %10s %10s %8s" "$clock" min mean max skew count]
    puts [format "%-34s %10.1f %10.1f %10.1f %10.1f %8d" registers $low $center $high [expr {$high - $low}] [llength $times]]
    puts "FIGURE ${clock}_register_mean [format %.1f $center]"
    puts "FIGURE ${clock}_register_skew [format %.1f [expr {$high - $low}]]"
    if {[llength $port_times]} {
        set low [tcl::mathfunc::min {*}$port_times]
        set high [tcl::mathfunc::max {*}$port_times]
        puts [format "%-34s %10.1f %10.1f %10.1f %10.1f %8d" "port registers" $low [mean $port_times] $high [expr {$high - $low}] [llength $port_times]]
        puts [format "%-34s %10.1f %10s %10.1f" "port registers less register mean" [expr {$low - $center}] "" [expr {$high - $center}]]
        puts "FIGURE ${clock}_port_skew [format %.1f [expr {$high - $low}]]"
    } else {
        puts "port registers: none on $clock"
    }

    # SRAM clock pins
    set offsets {}
    foreach instance [get_cells -quiet -filter "ref_name =~ fakeram*" *] {
        set pin [get_pins -of_objects $instance -filter "name == clk"]
        set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {[dict exists $arrival $clock]} {
            lappend offsets [expr {[sta::time_sta_ui [lindex [dict values [dict get $arrival $clock]] 0]] - $center}]
        }
    }
    if {[llength $offsets]} {
        puts [format "%-34s %10.1f %10.1f %10.1f %10.1f %8d" "SRAM clock pins less register mean" \
                  [tcl::mathfunc::min {*}$offsets] [mean $offsets] [tcl::mathfunc::max {*}$offsets] \
                  [expr {[tcl::mathfunc::max {*}$offsets] - [tcl::mathfunc::min {*}$offsets]}] [llength $offsets]]
        puts "FIGURE ${clock}_sram_offset_max [format %.1f [tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]]]"
    }

    # Partitions: clock pin arrival, plus the partition's own insertion to its registers
    set arrivals {}
    foreach cell [get_cells -quiet -filter "ref_name == wge_partition" *] {
        set pin [get_pins -of_objects $cell -filter "name == clk_core"]
        set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {[dict exists $arrival $clock]} {
            dict set arrivals [get_full_name $cell] [sta::time_sta_ui [lindex [dict values [dict get $arrival $clock]] 0]]
        }
    }
    if {[dict size $arrivals]} {
        set inside ""
        if {[info exists ::env(CLOCK_PARTITION_INSERTION)]} { set inside $::env(CLOCK_PARTITION_INSERTION) }
        puts [format "%-34s %10s %10s %10s %10s" "partition clock pins" arrival inside registers "less mean"]
        foreach instance [lsort -dictionary [dict keys $arrivals]] {
            set time [dict get $arrivals $instance]
            if {$inside eq ""} {
                puts [format "%-34s %10.1f %10s %10s %10s" $instance $time - - -]
                continue
            }
            set total [expr {$time + $inside}]
            puts [format "%-34s %10.1f %10.1f %10.1f %10.1f" $instance $time $inside $total [expr {$total - $center}]]
            puts "FIGURE ${clock}_partition_balance $instance [format %.1f [expr {$total - $center}]]"
        }
        if {$inside eq ""} { puts "no insertion inside the partitions was given, so their registers' balance is not shown" }
    }
}
exit $status
