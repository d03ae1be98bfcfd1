# Scan flops: each flop becomes its scan twin, with SE on scan_en
source flow/common.tcl
read_db $build/4_taps.odb

# The flow's scan_replace crashes on this kit, so the swap is done here. Chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
    set scan_en [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_en
}

set swapped 0
set left {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFF(H|L)QNx(\d)_ASAP7_75t_(R|L|SL)$} [$master getName] -> edge drive flavor]} {
        if {[regexp {^DFF} [$master getName]]} {
            lappend left [$inst getName]
        }
        continue
    }
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavor]

    # Same name and nets on CLK, D and QN
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_en
    incr swapped
}
puts "scan: $swapped flops swapped for their scan twins"
if {[llength $left]} {
    puts "FLOW-ERROR: [llength $left] flops have no scan twin, such as [lrange $left 0 4]"
    exit 1
}
check_supplies

save 5_scan
