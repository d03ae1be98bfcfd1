# wge_partition power grid and M6 track reservation
source flow/common.tcl
read_db $build/2_floorplan.odb

set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$block getDbUnitsPerMicron]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M6 grid: tracks at 16 nm plus a multiple of 64 nm, and every RESERVED_EVERY-th track is left to the top
set every $::env(RESERVED_EVERY)
set m6_offset 0.016
set m6_pitch 0.064
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]

# M6 straps sit centred on reserved tracks, so that each covers as few of the partition's own as it can.
# VSS is 42 tracks above VDD and the pair repeats every 84, both multiples of three.
set strap_width 0.160
set strap_pitch [expr {84 * $m6_pitch}]
set vss_distance [expr {42 * $m6_pitch}]
set first [expr {int(ceil(($core_bottom + 1.0 - $m6_offset) / $m6_pitch))}]
while {$first % $every != $every - 1} {
    incr first
}
set vdd_centre [expr {$m6_offset + $first * $m6_pitch}]
set strap_offset [expr {$vdd_centre - $strap_width / 2 - $core_bottom}]

# Standard cells: M1 and M2 rails, M5 and M6 straps, pins on M6 for the top
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $strap_width -spacing [expr {$vss_distance - $strap_width}] \
    -pitch $strap_pitch -offset [format %.3f $strap_offset]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs: the core's M5 straps cross their M4 supply pins
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(MACROS) -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}
pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}

# M6 power shapes, as y ranges with the wide-wire spacing around them
set m6 [$tech findLayer M6]
set strap_spans {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq $m6 && [$box getDX] > [$box getDY]} {
                lappend strap_spans [list [expr {[$box yMin] / double($dbu) - 0.072}] [expr {[$box yMax] / double($dbu) + 0.072}]]
            }
        }
    }
}
proc under_strap {centre} {
    foreach span $::strap_spans {
        lassign $span low high
        if {$centre + 0.016 > $low && $centre - 0.016 < $high} { return 1 }
    }
    return 0
}

# Reserve every third M6 track across the die by a routing obstruction one wire wide. A reserved
# track that a strap covers is made up for by the first free track of the partition's own above it.
set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]
set tracks [expr {int(floor(($die_top - $m6_offset) / $m6_pitch)) + 1}]
set reserved {}
set owed 0
for {set k 0} {$k < $tracks} {incr k} {
    set centre [expr {$m6_offset + $k * $m6_pitch}]
    if {[under_strap $centre]} {
        if {$k % $every == $every - 1} { incr owed }
        continue
    }
    if {$k % $every == $every - 1} {
        lappend reserved $k
    } elseif {$owed > 0} {
        lappend reserved $k
        incr owed -1
    }
}
foreach k $reserved {
    set centre [expr {$m6_offset + $k * $m6_pitch}]
    odb::dbObstruction_create $block $m6 [$die xMin] [expr {round(($centre - 0.016) * $dbu)}] \
        [$die xMax] [expr {round(($centre + 0.016) * $dbu)}]
}
puts [format "pdn: %d of %d M6 tracks reserved for the top (%.1f%%)" [llength $reserved] $tracks [expr {100.0 * [llength $reserved] / $tracks}]]

save 3_pdn
