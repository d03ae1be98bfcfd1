# wge_top power grid
source flow/common.tcl
read_db $build/2_floorplan.odb

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 pairs. The drop analysis draws each partition's current from the middle of each of its M6
# straps, so a VSS and VDD pair crosses the middle of every partition, and the pairs repeat at
# about 10.8 um, a whole number of them between neighbouring partitions. With the pairs 10.8 um
# apart from the die's edge instead, the nearest VDD strap missed a partition's middle by up to
# 3.1 um of thin M6, and the partitions' pins dropped 5.0% fed over all M9 straps (run top-j).
# The two straps of a pair stand 0.096 um apart, so that each lies 0.32 um from the middle; at
# 0.5 um apart the drop fed from the bumps was 0.2 to 0.5% higher.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partitions {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ni $::env(MACROS)} { lappend partitions $inst }
}
set centres {}
foreach inst $partitions {
    set box [$inst getBBox]
    lappend centres [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}]
}
set centres [lsort -unique -real $centres]
set column_step [expr {[lindex $centres 1] - [lindex $centres 0]}]
set m7_pitch [format %.3f [expr {$column_step / round($column_step / 10.8)}]]
set m7_width 0.544
set m7_spacing 0.096
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set first_vss [expr {[lindex $centres 0] - ($m7_width + $m7_spacing) / 2 - $core_x}]
set m7_offset [format %.3f [expr {$first_vss - floor($first_vss / $m7_pitch) * $m7_pitch}]]
puts "pdn: partition columns [format %.3f $column_step] um apart, M7 pairs every $m7_pitch um from $m7_offset um"

# M8 rows over the partitions' M6 straps, so that M7 carries a partition's current under 0.5 um
# to M8. The bottom row is mirrored, so no one pitch lies over the M6 straps of both rows: a VSS
# row lies over the M6 VSS strap nearest the middle of each row's partitions, and the rows
# between drift from the M6 straps by 0.05 um a strap. M8 leaves the 0.08 um track grid, which
# would change the pitch to 5.44 um.
set m6_ys {}
foreach inst $partitions {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest {}
    foreach pin [[$master findMTerm VSS] getMPins] {
        foreach shape [$pin getGeometry] {
            if {[[$shape getTechLayer] getName] ne "M6"} continue
            set y [expr {([$shape yMin] + [$shape yMax]) / 2.0}]
            set y [expr {[$inst getOrient] eq "MX" ? [$box yMax] - $y : [$box yMin] + $y}]
            if {$nearest eq "" || abs($y - $middle) < abs($nearest - $middle)} { set nearest $y }
        }
    }
    lappend m6_ys [expr {$nearest / $dbu}]
}
set m6_ys [lsort -unique -real $m6_ys]
set row_step [expr {[lindex $m6_ys end] - [lindex $m6_ys 0]}]
set m8_pitch [format %.3f [expr {$row_step / round($row_step / 5.4)}]]
set m8_spacing [format %.3f [expr {floor(($m8_pitch / 2 - 1.6) * 1000) / 1000}]]
set core_y [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set first_vss [expr {[lindex $m6_ys 0] - $core_y}]
set m8_offset [format %.3f [expr {$first_vss - floor($first_vss / $m8_pitch) * $m8_pitch}]]
puts "pdn: M6 VSS straps at [join $m6_ys { and }] um, M8 pairs every $m8_pitch um from $m8_offset um"

# Spine cells: M1 and M2 rails, joined to the M7 straps by via stacks. M7 runs over the whole die
# and crosses the partitions' M6 straps. M8 and M9 carry the bulk, as dense as their spacing
# rule for wide straps allows (1.0 um beside a 1.6 um strap).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 5.0 -snap_to_grid
add_pdn_connect -grid core -layers {M1 M2}

# V6 cuts in pdngen's default arrays stand closer than the rules allow, and V8 arrays fail the
# wire rules, so both connections get a wider cut pitch.
# The rail stacks are two cuts wide. A stack as wide as the M7 strap lands a 0.5 um pad on M3 to
# M6 at every rail, so each M7 pair fenced off 1.16 um of M3 and M5 tracks over the spine's
# whole height, and 1,346 of top-m's 1,350 routing markers lay within 1.5 um of a pair.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078 -max_columns 2
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: their M6 straps join the top's M7 straps where they cross
define_pdn_grid -name partition -voltage_domains CORE -macro -cells wge_partition -halo {0 0 0 0}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}

save 3_pdn
