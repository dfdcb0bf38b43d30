# FAULTS
# Unplaced delay cells under the hold repair's names, worth a tenth of the cell area, which the hold share must fail.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set scale [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set cell_area 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        set cell_area [expr {$cell_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / $scale}]
    }
}
set count [expr {int(ceil(0.1 * $cell_area / ([$master getWidth] * [$master getHeight] / $scale)))}]
for {set index 0} {$index < $count} {incr index} {
    odb::dbInst_create $block $master hold[expr {900000000 + $index}]
}
