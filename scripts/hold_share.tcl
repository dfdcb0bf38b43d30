# Area of the hold repair's buffers (named holdN) over the standard-cell area, taps and fill aside.
proc report_hold_share {} {
    global hold_buffer_limit
    set block [ord::get_db_block]
    set scale [expr {double([$block getDbUnitsPerMicron]) ** 2}]
    set hold_area 0.0
    set hold_count 0
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
            continue
        }
        if {[string match DECAP* [$master getName]]} {
            continue
        }
        set area [expr {[$master getWidth] * [$master getHeight] / $scale}]
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {^hold[0-9]+$} [$inst getName]]} {
            set hold_area [expr {$hold_area + $area}]
            incr hold_count
        }
    }
    set share [expr {$cell_area > 0 ? $hold_area / $cell_area : 1.0}]
    set pass [expr {$cell_area > 0 && $share < $hold_buffer_limit}]
    set verdict [expr {$pass ? "PASS" : "FAIL"}]
    puts [format "hold share: %s, %d buffers, %.1f um2 of %.1f um2 of cells, %.2f%% (limit %.0f%%)" $verdict \
        $hold_count $hold_area $cell_area [expr {100 * $share}] [expr {100 * $hold_buffer_limit}]]
    return $pass
}

# ALONE
# On a saved database, with optional edits, ending with the verdict.
if {[info exists ::env(HOLD_SHARE_DB)]} {
    source [file join [file dirname [info script]] .. flow settings.tcl]
    read_db $::env(HOLD_SHARE_DB)
    if {[info exists ::env(CHECK_EDITS)] && $::env(CHECK_EDITS) ne ""} {
        source $::env(CHECK_EDITS)
    }
    exit [expr {[report_hold_share] ? 0 : 1}]
}
