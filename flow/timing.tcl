# LIBERTY
foreach corner [dict keys $liberty] {
    foreach lib [dict get $liberty $corner] {
        read_liberty $lib
    }
}
foreach lib $macro_libs {
    read_liberty $lib
}

# MODES AND SCENES
# Setup is judged and repaired at SS in the functional mode; hold at FF in the functional mode and, once
# load_test_modes has added them, the shift and capture modes. Each corner of the functional mode has a mode of
# its own.
#
# Behind the tree the constraints count the port budgets from a register near the mean clock arrival, which they
# measure when they are read. Sign-off reads each mode in a session of one corner, after its parasitics. The flow
# does the same: a mode's constraints are read again once its scene exists and again after each estimate or
# extraction of wires, and while they are read the session shows them only that mode's scene. Read before the
# scene existed, the shift mode's scan inputs counted from the root of the test clock, 200 ps ahead of the chain
# heads at FF; read with both corners present or before the wires, the functional references came out up to 60 ps
# early at SS.
set mode_scenes [dict create]

proc tree_built {} {
    expr {[info exists ::clock_tree_built] && $::clock_tree_built}
}

proc scenes_of_reading_mode {} {
    set names [expr {[dict exists $::mode_scenes $::reading_mode] ? [dict get $::mode_scenes $::reading_mode] : {}}]
    set kept {}
    foreach scene [::sta::every_scene] {
        if {[$scene name] in $names} {
            lappend kept $scene
        }
    }
    return $kept
}

proc read_mode {mode file} {
    catch {set_mode $mode}
    set ::reading_mode $mode
    rename ::sta::scenes ::sta::every_scene
    rename scenes_of_reading_mode ::sta::scenes
    set failed [catch {read_sdc -mode $mode $file} message]
    rename ::sta::scenes scenes_of_reading_mode
    rename ::sta::every_scene ::sta::scenes
    if {$failed} {
        error $message
    }
    set_mode $mode
    set_max_transition $::flow_max_transition [current_design]
    if {[tree_built]} {
        set_propagated_clock [all_clocks]
    }
    set_mode func
}

proc define_mode_scene {scene mode corner} {
    global liberty macro_libs
    define_scene $scene -mode $mode -liberty [concat [dict get $liberty $corner] $macro_libs]
    dict lappend ::mode_scenes $mode $scene
}

proc load_test_modes {} {
    read_mode shift $::sdc_shift
    define_mode_scene ff_shift shift FF
    read_mode capture $::sdc_capture
    define_mode_scene ff_capture capture FF
    if {[tree_built]} {
        read_mode shift $::sdc_shift
        read_mode capture $::sdc_capture
    }
    set_mode func
}

read_mode func $sdc_func
define_mode_scene ss_func func SS
read_mode func_fast $sdc_func
define_mode_scene ff_func func_fast FF

proc reload_func_modes {} {
    read_mode func $::sdc_func
    read_mode func_fast $::sdc_func
}

# After each estimate or extraction of wires.
proc reload_modes {} {
    reload_func_modes
    if {[dict exists $::mode_scenes shift]} {
        read_mode shift $::sdc_shift
        read_mode capture $::sdc_capture
    }
}

if {[tree_built]} {
    reload_func_modes
}
set_mode func

# WIRES
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
