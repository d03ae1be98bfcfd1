# A net that kept a port's name after the port moved to a buffer's output is written as that
# port's bit in a netlist. In the top, partition 0's last scan output drives a net named
# scan_out[0] ahead of its port buffers (flow/floorplan_top.tcl), and a netlist written from the
# database would tie it to the port itself. Such a net is renamed before any netlist is written.
proc rename_port_named_nets {} {
    set block [ord::get_db_block]
    set renamed 0
    foreach net [$block getNets] {
        if {[llength [$net getBTerms]] || [$block findBTerm [$net getName]] eq "NULL"} continue
        $net rename "[regsub -all {[][]} [$net getName] _]internal"
        incr renamed
    }
    return $renamed
}
