source [file join [file dirname [info script]] .. flow settings.tcl]

proc fail {message} {
    puts "timer compare: FAIL $message"
    exit 1
}

foreach name {TIMER_COMPARE_DB TIMER_COMPARE_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
if {![file isfile $::env(TIMER_COMPARE_DB)]} {
    fail "no database $::env(TIMER_COMPARE_DB)"
}

# SESSION OF THE FINAL REPORT
read_db $::env(TIMER_COMPARE_DB)
set ::clock_tree_built 1
source [file join $root flow timing.tcl]
load_test_modes
foreach {layer resistance} $top_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
reload_modes

# SCENES
set checks {ss_func max ff_func min ff_shift min}
set scenes [lmap scene [sta::scenes] { $scene name }]
foreach {scene delay} $checks {
    if {$scene ni $scenes} {
        fail "no scene $scene (the session has [join $scenes {, }])"
    }
}

# KIND OF A PATH'S END OR START
proc pin_kind {pin} {
    if {[$pin is_top_level_port]} {
        return port
    }
    set inst [$pin instance]
    if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
        return macro
    }
    set cell [$inst liberty_cell]
    if {$cell eq "NULL"} {
        return cell
    }
    switch -glob [$cell name] {
        ICG* { return clock_gate }
        DHL* - DLL* { return latch }
        *DFF* - SDF* { return register }
    }
    return cell
}

# WORST PATH TO EACH END
# One path per end and path group; an end in several groups keeps its worst.
set channel [open $::env(TIMER_COMPARE_OUT).new w]
puts $channel [join {endpoint scene check slack_ps startpoint start_kind end_kind} \t]
foreach {scene delay} $checks {
    set worst [dict create]
    foreach path_end [sta::find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000000 \
        -endpoint_path_count 1] {
        set pin [$path_end pin]
        set end [get_full_name $pin]
        set slack [expr {[$path_end slack] * 1e12}]
        if {[dict exists $worst $end] && [lindex [dict get $worst $end] 1] <= $slack} {
            continue
        }
        set start [sta::get_property $path_end startpoint]
        dict set worst $end [list [$path_end check_role] $slack [get_full_name $start] [pin_kind $start] \
            [pin_kind $pin]]
    }
    if {[dict size $worst] == 0} {
        fail "no path end in $scene ($delay)"
    }
    dict for {end row} $worst {
        lassign $row role slack start start_kind end_kind
        puts $channel [join [list $end $scene $role [format %.3f $slack] $start $start_kind $end_kind] \t]
    }
    puts [format "timer compare: %-8s %-3s %6d ends, worst %.2f ps" $scene $delay [dict size $worst] \
        [tcl::mathfunc::min {*}[lmap row [dict values $worst] { lindex $row 1 }]]]
}
close $channel
file rename -force $::env(TIMER_COMPARE_OUT).new $::env(TIMER_COMPARE_OUT)
