# FAULTS
# Edits to a placed design, each of which the floorplan check must report: a descriptor SRAM turned over, a cell
# moved into the keep-out, and a request port moved to the north edge on M5.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_32x46"} {
        $inst setPlacementStatus PLACED
        $inst setOrient MX
        $inst setPlacementStatus FIRM
        break
    }
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setLocation [expr {round(0.4 * [$die dx])}] [expr {round(0.6 * [$die dy])}]
        break
    }
}

set term [$block findBTerm req0_tvalid]
set pin [odb::dbBPin_create $term]
set half [expr {round(0.012 * $dbu)}]
set x [expr {[$die dx] / 2}]
odb::dbBox_create $pin [[ord::get_db_tech] findLayer M5] [expr {$x - $half}] [expr {[$die yMax] - 4 * $half}] \
    [expr {$x + $half}] [$die yMax]
$pin setPlacementStatus PLACED
