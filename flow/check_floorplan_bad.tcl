# A placed partition with three planted faults, for the floorplan check's self-test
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

write_db $::env(BAD_DB)
