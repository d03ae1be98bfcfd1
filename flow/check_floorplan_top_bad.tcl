# A placed top with planted faults, for the floorplan check's self-test
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set tech [$block getTech]
set die [$block getDieArea]
proc partition {index} {
    return [[ord::get_db_block] findInst "g_partition\\\[$index\\\].u_partition"]
}
proc move {inst x y} {
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

# P1 moved 5 um west, into its channel to P0
lassign [[partition 1] getLocation] x y
move [partition 1] [expr {$x - 5000}] $y

# P5 moved east, 15 um from P4
set shift [expr {[[[partition 4] getBBox] xMax] + 15 * [$block getDbUnitsPerMicron] - [[[partition 5] getBBox] xMin]}]
lassign [[partition 5] getLocation] x y
move [partition 5] [expr {$x + $shift}] $y

# P6 turned to R0 in its place and left unfixed
set x [[[partition 6] getBBox] xMin]
set y [[[partition 6] getBBox] yMin]
[partition 6] setPlacementStatus PLACED
[partition 6] setOrient R0
[partition 6] setLocation $x $y

# A top cell moved into the channel between P2 and P3, level with the north row
set channel_x [expr {[[[partition 2] getBBox] xMax] + 2000}]
set channel_y [expr {[[[partition 2] getBBox] yMin] + 20000}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setLocation $channel_x $channel_y
        break
    }
}

# A west pin moved to the east edge
set bterm [$block findBTerm in_valid]
foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set low [$box yMin]
        set width [$box getDX]
        set height [$box getDY]
    }
    odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer [expr {[$die xMax] - $width}] $low [$die xMax] [expr {$low + $height}]
$bpin setPlacementStatus PLACED

# Chain 0 cut after its first flop
set net [[$block findBTerm {scan_in[0]}] getNet]
foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        [[$iterm getInst] findITerm QN] disconnect
        break
    }
}

# P5's last scan_out cut from the top's scan_out[5]
[[partition 5] findITerm {scan_out[3]}] disconnect

# An M8 wire on a signal net
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL"} break
}
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [$tech findLayer M8] ROUTED
$encoder addPoint 100000 124000
$encoder addPoint 120000 124000
$encoder end

# The die raised north by a quarter of its height
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + [$die dy] / 4}]]

write_db $::env(BAD_DB)
