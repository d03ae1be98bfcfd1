# Port budgets of a flat wge_top, counted from the top's own registers
#
# Sign-off times the top with each partition as a Liberty view, which holds no register, so the SDC's
# at_mean_arrival takes the mean clock arrival over the top's registers alone. Linked flat, it would
# count the partitions' registers as well, whose arrival is later (on top-p at SS, scan_out[3]
# read 58 ps of setup and 44.7 ps of hold apart from the views for that alone). read_top_sdc reads
# the SDC with top_mean_arrival in its place, which leaves out every register under a partition.

proc top_mean_arrival {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $means]} { return [list -clock $name] }

    # Mean of the top's own registers at each corner
    set own {}
    set times {}
    dict for {pin corners} $pins {
        set pin_name [sta::get_full_name $pin]
        set inside 0
        foreach instance $::partitions {
            if {[string equal -length [string length $instance/] $instance/ $pin_name]} { set inside 1; break }
        }
        if {$inside} continue
        dict set own $pin $corners
        dict for {corner time} $corners { dict lappend times $corner $time }
    }
    if {![dict size $own]} { error "top_mean_arrival: $name reaches no register outside the partitions" }
    set means [dict map {corner values} $times { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]

    # The register nearest that mean at every corner, on its rising edge, as at_mean_arrival picks it
    set ranked {}
    dict for {pin corners} $own {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $rising $name]} continue
        set off 0
        dict for {corner time} [dict get $rising $name] { set off [expr {max($off, abs($time - [dict get $means $corner]))}] }
        lappend ranked [list $off [sta::get_full_name $pin] $pin]
    }
    if {![llength $ranked]} { error "top_mean_arrival: $name reaches every register of the top inverted" }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
    dict for {corner mean} $means {
        puts [format "top_mean_arrival: %s at %s, mean %.1f ps over %d of %d registers, reference %s (%.1f ps off)" \
            $name $corner [expr {$mean * 1e12}] [dict size $own] [dict size $pins] $label [expr {$off * 1e12}]]
    }
    return [list -clock $name -reference_pin $pin]
}

# The SDC with each at_mean_arrival read as top_mean_arrival, through a copy at the given path
proc read_top_sdc {sdc copy} {
    set stream [open $sdc]
    set text [read $stream]
    close $stream
    set calls [regexp -all {\[at_mean_arrival } $text]
    if {!$calls} { error "read_top_sdc: $sdc never calls at_mean_arrival" }
    set stream [open $copy w]
    puts -nonewline $stream [string map {"\[at_mean_arrival " "\[top_mean_arrival "} $text]
    close $stream
    puts "read_top_sdc: $calls port budget references of $sdc counted from the top's own registers"
    read_sdc $copy
}
