source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join $root scripts handoff_parasitics.tcl]
source [file join $root scripts handoff_commands.tcl]
set_thread_count $threads
set handoff $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)

# ROUTED BLOCK AT ONE CORNER
set libs [lmap part $liberty_parts { string cat $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list CORNER $corner] $part] }]
foreach lib [concat [string map {VT RVT} $libs] [string map {VT LVT} $libs] $macro_libs] {
    read_liberty $lib
}
read_db $results/final/final.odb

# CONSTRAINTS
# The mode's hand-off SDC with its port budgets replaced by zero delays at the ports, against the clock port that
# the budget's clock comes from, as a timing model states its arcs. The bounds of set_max_delay and set_min_delay
# are left out too: they stand on the ports and are applied by the top to the model's arcs.
proc command_ports {command} {
    set names {}
    foreach {whole patterns} [regexp -all -inline {\[get_ports (\{[^\}]*\}|[^\]\s]+)\]} $command] {
        foreach port [get_ports [string trim $patterns "{}"]] {
            lappend names [get_full_name $port]
        }
    }
    return $names
}

set commands [sdc_commands $handoff/${design}_$mode.sdc]
set clock_port {}
foreach command $commands {
    if {[regexp {^create_clock\M.*-name (\S+).*\[get_ports (\S+)\]} $command whole clock port]} {
        dict set clock_port $clock $port
    } elseif {[regexp {^create_generated_clock\M.*-name (\S+).*-source \[get_ports (\S+)\]} $command whole clock port]} {
        dict set clock_port $clock $port
    }
}
set reference {}
foreach command $commands {
    if {[regexp {^set_(input|output)_delay\M.*-clock (\S+)} $command whole kind clock]} {
        if {![dict exists $clock_port $clock]} {
            error "no clock port for the budget clock $clock"
        }
        foreach name [command_ports $command] {
            dict set reference $name [dict get $clock_port $clock]
        }
    }
}
set kept [lsearch -all -inline -not -regexp $commands {^set_(input_delay|output_delay|max_delay|min_delay)\M}]
dict for {name clock} $reference {
    dict lappend by_clock $clock $name
}
dict for {clock names} $by_clock {
    set inputs [lmap name $names { expr {[get_property [get_ports $name] direction] eq "input" ? $name : [continue]} }]
    set outputs [lmap name $names { expr {[get_property [get_ports $name] direction] eq "output" ? $name : [continue]} }]
    if {[llength $inputs]} {
        lappend kept "set_input_delay 0 -clock $clock \[get_ports {$inputs}\]"
    }
    if {[llength $outputs]} {
        lappend kept "set_output_delay 0 -clock $clock \[get_ports {$outputs}\]"
    }
}
set channel [open $::env(HANDOFF_CHECK_SDC) w]
puts $channel [join $kept \n]
close $channel

set_mode $mode
read_sdc $::env(HANDOFF_CHECK_SDC)
define_scene ${mode}_$corner -mode $mode -liberty [concat [string map {VT RVT} $libs] [string map {VT LVT} $libs] $macro_libs]
read_block_parasitics $handoff/$design.spef

# FIGURES
# The outline and the keep-out in microns, the ports, then the worst setup and hold slack through each port.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc box_microns {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $::dbu} }
}
set channel [open $::env(HANDOFF_CHECK_FIGURES) w]
puts $channel [list die {*}[box_microns [$block getDieArea]]]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    puts $channel [list keepout [[$box getTechLayer] getName] {*}[box_microns $box]]
}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
        puts $channel [list port [$bterm getName] [string tolower [$bterm getIoType]]]
    }
}
dict for {name clock} $reference {
    set port [get_ports $name]
    puts $channel [list slack $name $clock [get_property $port slack_max] [get_property $port slack_min]]
}
close $channel
puts "handoff timing: $mode at $corner, [dict size $reference] ports timed on the routed block"
