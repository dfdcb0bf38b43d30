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
# Setup is judged and repaired at SS in the functional mode alone; hold at FF in the functional mode and, once
# load_shift_mode has added it, the shift mode. Behind the tree the constraints count the port budgets from the mean
# clock arrival at the mode's registers, which they measure in the scenes of the mode that is current while they are
# read. So behind the tree each mode's constraints are read a second time, with that mode current and its scenes
# defined, as sign-off reads them in a session of the mode alone: read before its scenes exist, the shift mode's scan
# ports had counted from the root of the test clock, 200 ps ahead of the chain heads at FF, and took hold cells that
# sign-off does not need.
proc tree_built {} {
    expr {[info exists ::clock_tree_built] && $::clock_tree_built}
}

proc read_mode {mode file} {
    catch {set_mode $mode}
    read_sdc -mode $mode $file
    if {[tree_built]} {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set_mode func
}

proc load_shift_mode {} {
    global sdc_shift liberty macro_libs
    read_mode shift $sdc_shift
    define_scene ff_shift -mode shift -liberty [concat [dict get $liberty FF] $macro_libs]
    if {[tree_built]} {
        read_mode shift $sdc_shift
    }
    set_mode func
}

read_mode func $sdc_func
define_scene ss_func -mode func -liberty [concat [dict get $liberty SS] $macro_libs]
define_scene ff_func -mode func -liberty [concat [dict get $liberty FF] $macro_libs]
if {[tree_built]} {
    read_mode func $sdc_func
}
set_mode func

# WIRES
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
