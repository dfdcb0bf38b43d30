source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join $root scripts handoff_parasitics.tcl]
set_thread_count $threads
set handoff $::env(HANDOFF_DIR)

# ROUTED BLOCK AT SS
foreach lib [concat [dict get $liberty SS] $macro_libs] {
    read_liberty $lib
}
read_db $results/final/final.odb

# CONSTRAINTS
# The functional hand-off SDC with its port budgets replaced by zero delays against clk at the ports, as a timing model
# states its arcs. The view check reads the same file.
proc sdc_commands {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set commands {}
    set command ""
    foreach line [split $text \n] {
        append command $line \n
        if {[info complete $command]} {
            if {[string trim $command] ne "" && ![string match "#*" [string trim $command]]} {
                lappend commands [string trim $command]
            }
            set command ""
        }
    }
    return $commands
}

set commands [sdc_commands $handoff/${design}_func.sdc]
set kept [lsearch -all -inline -not -regexp $commands {^set_(input|output)_delay\M}]
set channel [open $::env(HANDOFF_CHECK_SDC) w]
puts $channel [join $kept \n]
close $channel
read_sdc $::env(HANDOFF_CHECK_SDC)
set inputs [lsearch -all -inline -not [lmap port [all_inputs] { get_full_name $port }] *clk]
set_input_delay 0 -clock clk [get_ports $inputs]
set_output_delay 0 -clock clk [all_outputs]
read_block_parasitics $handoff/$design.spef

# Ports that the mode budgets against clk and that no exception names are compared with the model; the others, whose
# arcs count against test_clk or through an exception, are listed as left out.
proc command_ports {command} {
    set names {}
    foreach {whole patterns} [regexp -all -inline {\[get_ports (\{[^\}]*\}|[^\]\s]+)\]} $command] {
        foreach port [get_ports [string trim $patterns "{}"]] {
            lappend names [get_full_name $port]
        }
    }
    return $names
}
set budget_clock {}
set excepted {}
foreach command $commands {
    if {[regexp {^set_(input|output)_delay\M.*-clock (\S+)} $command whole kind clock]} {
        foreach name [command_ports $command] {
            dict set budget_clock $name $clock
        }
    } elseif {[regexp {^set_(max_delay|min_delay|false_path|multicycle_path)\M} $command]} {
        foreach name [command_ports $command] {
            dict set excepted $name 1
        }
    }
}

# FIGURES
# The outline and the keep-out in microns, then the worst setup and hold slack through each port.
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
foreach port [concat [get_ports $inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {[dict exists $excepted $name]} {
        puts $channel [list skip $name "an exception"]
    } elseif {![dict exists $budget_clock $name] || [dict get $budget_clock $name] ne "clk"} {
        puts $channel [list skip $name "no budget against clk"]
    } else {
        puts $channel [list slack $name [get_property $port slack_max] [get_property $port slack_min]]
    }
}
close $channel
puts "handoff timing: [llength [concat $inputs [all_outputs]]] ports timed on the routed block"
