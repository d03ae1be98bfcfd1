# wge_top power grid
source flow/common.tcl
read_db $build/2_floorplan.odb

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Supply feed points: the bumps are modelled as one source a bump, with VDD and VSS bumps
# alternating on a 50 um grid over the die, each on an M9 strap of its own rail. The M9 straps
# stand 25 um apart in each rail, so that every bump has a strap under it.

# Spine cells: M1 and M2 rails, joined to the M7 straps by via stacks. M7 runs over the whole die
# and crosses the partitions' M6 straps. M8 and M9 carry the bulk.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 10.9 -pitch 25.0 -offset 5.0 -snap_to_grid
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 10.9 -pitch 25.0 -offset 5.0 -snap_to_grid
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
