# A placed partition with planted faults, for the floorplan check's self-test
read_db $::env(GOOD_DB)
set block [ord::get_db_block]

# A mirrored macro turned back to R0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MY"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
        break
    }
}

# A pin moved to the north edge
set die [$block getDieArea]
set bterm [lindex [$block getBTerms] 0]
foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set x [$box xMin]
        set width [$box getDX]
        set height [$box getDY]
    }
    odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - $height}] [expr {$x + $width}] [$die yMax]
$bpin setPlacementStatus PLACED

# Chain 0 cut after its first flop
set net [[$block findBTerm {scan_in[0]}] getNet]
foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        [[$iterm getInst] findITerm QN] disconnect
        break
    }
}

# A routed M6 wire on one reserved track and an M5 to M6 via on another
set tech [$block getTech]
set m6 [$tech findLayer M6]
set centres {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m6} { lappend centres [expr {([$box yMin] + [$box yMax]) / 2}] }
}
set centres [lsort -integer $centres]
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL"} break
}
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath $m6 ROUTED
$encoder addPoint 10000 [lindex $centres 10]
$encoder addPoint 20000 [lindex $centres 10]
$encoder newPath [$tech findLayer M5] ROUTED
$encoder addPoint 30000 [lindex $centres 20]
$encoder addTechVia [$tech findVia VIA56]
$encoder end

# The northmost tenth of the M6 reserves removed
set reserves {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m6} { lappend reserves [list [$box yMin] $obstruction] }
}
set reserves [lsort -integer -index 0 $reserves]
foreach item [lrange $reserves end-[expr {[llength $reserves] / 10 - 1}] end] {
    odb::dbObstruction_destroy [lindex $item 1]
}

# Routing opened up to M7, and a signal wire on it
$block setMaxRoutingLayer [[$tech findLayer M7] getRoutingLevel]
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL"} break
}
$encoder begin [odb::dbWire_create $net]
$encoder newPath [$tech findLayer M7] ROUTED
$encoder addPoint 40000 10000
$encoder addPoint 40000 20000
$encoder end

# The core's south edge raised by a tenth of its height, for a starting utilization near 58%
set core [$block getCoreArea]
$block setCoreArea [odb::new_Rect [$core xMin] [expr {[$core yMin] + [$core dy] / 10}] [$core xMax] [$core yMax]]

# The die widened east by a quarter
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + [$die dx] / 4}] [$die yMax]]

write_db $::env(BAD_DB)
