# Summary of the worst setup paths, one line a path: where it starts and ends, its logic depth, and
# where its time goes (cells against wires, the slowest stage, and the units it passes). Cells that
# synthesis flattened carry no unit in their names and count as "flat".
proc unit_of {name} {
    set name [string map {\\ ""} $name]
    set first [lindex [split $name .] 0]
    return [expr {[string match u_* $first] || [string match g_* $first] ? $first : "flat"}]
}

proc summarize_paths {path count} {
    set stream [open $path w]
    puts $stream [format "%-9s %-6s %-5s %-8s %-8s %s" slack levels bufs cell_ps wire_ps "start -> end / slowest stage / time by unit"]
    foreach end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        set points [get_property $end points]
        set previous ""
        set cell_delay 0.0
        set wire_delay 0.0
        set levels 0
        set buffers 0
        set slowest_delay 0.0
        set slowest ""
        set units {}
        foreach point $points {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            set cells [get_cells -quiet -of_objects $pin]
            if {$previous ne ""} {
                set step [expr {$arrival - $previous}]
                if {[llength $cells] == 1 && [get_property $pin direction] eq "output"} {
                    set inst [get_full_name $cells]
                    set cell_delay [expr {$cell_delay + $step}]
                    set master [get_property $cells ref_name]
                    if {![regexp {^(SDF|DFF)} $master]} { incr levels }
                    if {[regexp {^(BUF|INV|HB)} $master]} { incr buffers }
                    if {$step > $slowest_delay} {
                        set slowest_delay $step
                        set slowest [format "%s %.0f" [regsub {_ASAP7_75t_\w+$} $master {}] $step]
                    }
                    dict incr units [unit_of $inst] [expr {round($step)}]
                } else {
                    set wire_delay [expr {$wire_delay + $step}]
                }
            }
            set previous $arrival
        }
        set shares {}
        set total [expr {max(1.0, $cell_delay)}]
        foreach {unit delay} [lsort -integer -decreasing -stride 2 -index 1 $units] {
            lappend shares [format "%s %.0f%%" $unit [expr {100.0 * $delay / $total}]]
        }
        set start [regsub {/[A-Z]+$} [string map {\\ ""} [get_full_name [get_property $end startpoint]]] {}]
        set finish [regsub {/[A-Z]+$} [string map {\\ ""} [get_full_name [get_property $end endpoint]]] {}]
        puts $stream [format "%-9.1f %-6d %-5d %-8.0f %-8.0f %s -> %s / %s / %s" [get_property $end slack] \
            $levels $buffers $cell_delay $wire_delay $start $finish $slowest [join [lrange $shares 0 2] ", "]]
    }
    close $stream
}
