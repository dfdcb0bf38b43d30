source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $threads
set corner $::env(HANDOFF_CORNER)
set handoff $::env(HANDOFF_DIR)

# ONE CORNER
# Only this corner's libraries are loaded: with several, the fast model takes the slow clock-to-output.
set libs [lmap part $liberty_parts { string cat $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list CORNER $corner] $part] }]
set libs [concat [string map {VT RVT} $libs] [string map {VT LVT} $libs] $macro_libs]
foreach lib $libs {
    read_liberty $lib
}
read_db $results/final/final.odb

# MODES
# Each mode is modelled from its own hand-off SDC, which has no driving cell on the inputs.
set modes {func shift capture}
foreach mode $modes {
    set_mode $mode
    read_sdc $handoff/${design}_$mode.sdc
    define_scene ${mode}_$corner -mode $mode -liberty $libs
}
source [file join $root scripts handoff_parasitics.tcl]
read_block_parasitics $handoff/$design.spef

# The models carry the derates in their checks but leave them off their delay arcs, to which the top applies its own.
file mkdir $handoff/models
foreach mode $modes {
    write_timing_model -scene ${mode}_$corner -library_name ${design}_[string tolower $corner] -cell_name $design \
        $handoff/models/${design}_[string tolower $corner]_$mode.lib
}
