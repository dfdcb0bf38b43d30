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
set hold_modes {}
foreach mode $modes {
    set_mode $mode
    read_sdc $handoff/${design}_$mode.sdc
    define_scene ${mode}_$corner -mode $mode -liberty $libs
}

# HOLD EXCEPTIONS TO INTERNAL PINS
# The model writer passes over a false path with -to, so a mode with one gets a second model with those pins
# cut, from which its hold arcs are taken.
foreach mode $modes {
    set channel [open $handoff/${design}_$mode.sdc]
    set text [string map [list "\\\n" " "] [read $channel]]
    close $channel
    set cut_pins {}
    foreach {whole patterns} [regexp -all -inline -line {^set_false_path -hold .*-to \[get_pins (\{[^\}]*\}|\S+)\]} $text] {
        lappend cut_pins {*}[get_pins [string trim $patterns "{}"]]
    }
    if {[llength $cut_pins]} {
        set_mode ${mode}_hold
        read_sdc $handoff/${design}_$mode.sdc
        # Cut on the pin itself, the check arcs stayed in the model; they go with -to on the instance.
        foreach pin $cut_pins {
            set_disable_timing -to [get_property $pin lib_pin_name] [get_cells -of_objects $pin]
        }
        define_scene ${mode}_hold_$corner -mode ${mode}_hold -liberty $libs
        lappend hold_modes $mode
        puts "handoff liberty: $mode hold arcs with [llength $cut_pins] pins cut: [lmap pin $cut_pins { get_full_name $pin }]"
    }
}
source [file join $root scripts handoff_parasitics.tcl]
read_block_parasitics $handoff/$design.spef

# The models carry the derates in their checks but leave them off their delay arcs; the merge puts them in.
file mkdir $handoff/models
foreach mode [concat $modes [lmap mode $hold_modes { string cat ${mode}_hold }]] {
    write_timing_model -scene ${mode}_$corner -library_name ${design}_[string tolower $corner] -cell_name $design \
        $handoff/models/${design}_[string tolower $corner]_$mode.lib
}
