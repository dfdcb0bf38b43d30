# FAULTS
# Edits to a placed design, each of which the floorplan check must report: a descriptor SRAM turned over, a cell
# moved into the keep-out, a request port moved to the north edge on M5, and a VDD strap on M7 in the monitor's
# corridor.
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

set strap [odb::dbSWire_create [$block findNet VDD] ROUTED]
set x [expr {round(0.4 * [$die dx])}]
set half [expr {round(0.272 * $dbu)}]
odb::dbSBox_create $strap [[ord::get_db_tech] findLayer M7] [expr {$x - $half}] [expr {round(0.9 * [$die dy])}] \
    [expr {$x + $half}] [expr {round(0.95 * [$die dy])}] STRIPE
