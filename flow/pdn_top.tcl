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
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set centres {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] in $::env(MACROS)} continue
    set box [$inst getBBox]
    lappend centres [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}]
}
set centres [lsort -unique -real $centres]
set column_step [expr {[lindex $centres 1] - [lindex $centres 0]}]
set m7_pitch [format %.3f [expr {$column_step / round($column_step / 10.8)}]]
set m7_width 0.544
set m7_spacing 0.5
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set first_vss [expr {[lindex $centres 0] - ($m7_width + $m7_spacing) / 2 - $core_x}]
set m7_offset [format %.3f [expr {$first_vss - floor($first_vss / $m7_pitch) * $m7_pitch}]]
puts "pdn: partition columns [format %.3f $column_step] um apart, M7 pairs every $m7_pitch um from $m7_offset um"

# Spine cells: M1 and M2 rails, joined to the M7 straps by via stacks. M7 runs over the whole die
# and crosses the partitions' M6 straps. M8 and M9 carry the bulk, as dense as their spacing
# rule for wide straps allows (1.0 um beside a 1.6 um strap), so that M7 carries a partition's current no
# further than 2.7 um.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 5.0 -snap_to_grid
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 5.0 -snap_to_grid
add_pdn_connect -grid core -layers {M1 M2}

# V6 cuts in pdngen's default arrays stand closer than the rules allow, and V8 arrays fail the
# wire rules, so both connections get a wider cut pitch.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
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
