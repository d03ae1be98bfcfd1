# Outlines of the placed level's die, macros, cells and pins, for flow/picture.py
source flow/common.tcl
read_db $::env(VIEW_DB)

set block [ord::get_db_block]
set stream [open $::env(OUTLINES) w]
set die [$block getDieArea]
puts $stream "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match TAPCELL* [$master getName]]} {
        continue
    } elseif {[string match SDF* [$master getName]]} {
        set kind flop
    } else {
        set kind cell
    }
    set box [$inst getBBox]
    puts $stream "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts $stream "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
}
close $stream
