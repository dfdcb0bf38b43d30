source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $threads
set mode $::env(HANDOFF_MODE)
set source_sdc [file normalize $::env(HANDOFF_SDC)]
set output $::env(HANDOFF_OUT)
set constraint_dir [file dirname $source_sdc]

# ROUTED BLOCK
# The budgets count from the built tree, so the SDC is read behind the routed parasitics. Each budget's reference
# register is the one nearest the mean clock arrival at SS, where setup binds the ports.
read_db $results/final/final.odb
set libs [concat [dict get $liberty SS] $macro_libs]
foreach lib $libs {
    read_liberty $lib
}
set_mode $mode
define_scene ${mode}_ss -mode $mode -liberty $libs
source [file join $root scripts handoff_parasitics.tcl]
read_block_parasitics $::env(HANDOFF_SPEF)
set ::clock_tree_built 1

# TRACE
# Each constraint command is run as usual and also kept, with its objects by name and the comment nearest above the
# line of the constraint file that issued it. Commands issued inside the procedures of the sign-off command's SDC
# file are theirs, not the SDC's.
set traced_commands {
    create_clock create_generated_clock set_clock_groups set_clock_uncertainty set_clock_latency set_propagated_clock
    set_case_analysis set_disable_timing set_timing_derate set_driving_cell set_load set_input_transition
    set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
    set_max_transition set_max_fanout set_max_capacitance
}
set trace {}
namespace eval ::traced {}

# The issuing line is the innermost one in a constraint file outside a procedure body, so that a budget written by
# port_budget takes the line and comment of its call.
proc origin {} {
    global constraint_dir
    for {set level [expr {[info frame] - 2}]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] ne "source" || ![dict exists $frame file]} {
            continue
        }
        set file [dict get $frame file]
        if {[file dirname $file] ne $constraint_dir} {
            return {}
        }
        if {![dict exists $frame proc]} {
            return [list $file [dict get $frame line]]
        }
    }
    return {}
}

set traced_commands [lmap command $traced_commands { expr {[llength [info commands $command]] ? $command : [continue]} }]
foreach command $traced_commands {
    rename $command ::traced::$command
    proc $command {args} [string map [list COMMAND $command] {
        set from [origin]
        if {[llength $from]} {
            lappend ::trace [list $from COMMAND $args]
        }
        uplevel 1 [list ::traced::COMMAND {*}$args]
    }]
}

# The file is sourced, not read by read_sdc, so that each command keeps its line.
source $source_sdc
foreach command $traced_commands {
    rename $command {}
    rename ::traced::$command $command
}

# NAMES
# A bus whose every bit is listed is written as name[*].
set bus_width {}
foreach port [get_ports *] {
    if {[regexp {^(.*)\[[0-9]+\]$} [get_full_name $port] whole base]} {
        dict incr bus_width $base
    }
}

proc port_patterns {names} {
    global bus_width
    set bits {}
    set patterns {}
    foreach name $names {
        if {[regexp {^(.*)\[[0-9]+\]$} $name whole base]} {
            dict lappend bits $base $name
        } else {
            lappend patterns $name
        }
    }
    dict for {base members} $bits {
        if {[llength [lsort -unique $members]] == [dict get $bus_width $base]} {
            lappend patterns "$base\[*\]"
        } else {
            lappend patterns {*}$members
        }
    }
    lsort -dictionary -unique $patterns
}

proc object_word {word} {
    if {[llength $word] == 0 || ![regexp {^_[0-9a-f]+_p_(\w+)$} [lindex $word 0] whole type]} {
        return ""
    }
    foreach object $word {
        if {![regexp "^_\[0-9a-f\]+_p_${type}\$" $object]} {
            return ""
        }
    }
    set queries {
        Port {get_ports get_full_name} Pin {get_pins get_full_name} Clock {get_clocks get_name}
        LibertyCell {get_lib_cells get_name} Instance {get_cells get_full_name} Net {get_nets get_full_name}
    }
    if {![dict exists $queries $type]} {
        error "no SDC query for objects of type $type"
    }
    lassign [dict get $queries $type] query name_command
    set names [lmap object $word { $name_command $object }]
    switch $type {
        Port {
            set names [port_patterns $names]
        }
        LibertyCell {
            set names [lmap name $names { string cat */ $name }]
        }
    }
    return "\[$query [name_list [lsort -dictionary -unique $names]]\]"
}

# Names go bare or in one pair of braces, wrapped at about 100 columns.
proc name_list {names} {
    foreach name $names {
        if {[regexp {[\s{}\\"]} $name]} {
            error "no SDC pattern for the name '$name'"
        }
    }
    if {[llength $names] == 1 && ![regexp {[][$;]} [lindex $names 0]]} {
        return [lindex $names 0]
    }
    set text "{"
    set width 0
    foreach name $names {
        if {$width > 0 && $width + [string length $name] > 100} {
            append text "\n    "
            set width 0
        } elseif {$width > 0} {
            append text " "
        }
        append text $name
        incr width [expr {[string length $name] + 1}]
    }
    return "$text}"
}

# Words are wrapped at about 110 columns, each continuation indented.
proc command_text {command words} {
    set text $command
    set width [string length $text]
    set option 0
    foreach word $words {
        set piece [object_word $word]
        if {$piece eq ""} {
            set piece [list $word]
        }
        if {$width + [string length $piece] + 1 > 110 && $width > 4 && !$option} {
            append text " \\\n    "
            set width 4
        } else {
            append text " "
            incr width
        }
        append text $piece
        incr width [string length $piece]
        set option [regexp {^-[a-z_]+$} $piece]
    }
    return $text
}

# The comment lines nearest above a line, within its paragraph.
proc comment_above {file line} {
    global source_lines
    if {![dict exists $source_lines $file]} {
        set channel [open $file]
        dict set source_lines $file [split [read $channel] \n]
        close $channel
    }
    set lines [dict get $source_lines $file]
    set comment {}
    for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
        set text [string trim [lindex $lines $index]]
        if {$text eq ""} {
            break
        }
        if {[string index $text 0] eq "#"} {
            set comment [linsert $comment 0 $text]
        } elseif {[llength $comment]} {
            break
        }
    }
    return $comment
}
set source_lines {}

# WRITE
# The inputs' driving cell is left out: the top's own drivers stand in its place, and a timing model written with it
# counts its delay into every arc.
set channel [open $output w]
puts $channel "# Generated by scripts/handoff_sdc.tcl from [file tail $source_sdc] on the routed block; do not edit."
puts $channel "current_design $design"
set last_comment ""
foreach entry $trace {
    lassign $entry from command words
    set comment [comment_above {*}$from]
    if {$comment ne $last_comment} {
        puts $channel ""
        if {[llength $comment]} {
            puts $channel [join $comment \n]
        }
        set last_comment $comment
    }
    if {$command eq "set_driving_cell"} {
        puts $channel "# The inputs' driving cell is left to the top."
        continue
    }
    puts $channel [command_text $command $words]
}
puts $channel ""
puts $channel "# CLOCK TREE"
puts $channel "# The port budgets count from register clock pins of the built tree, so every clock is propagated."
puts $channel "set_propagated_clock \[all_clocks\]"
close $channel

# SAME CONSTRAINTS
# The written file is read back into a mode of its own, and both modes must write the same constraints but for the
# driving cell.
proc written_constraints {mode file} {
    write_sdc -mode $mode $file
    set channel [open $file]
    set lines [lsearch -all -inline -not -regexp [split [read $channel] \n] {^#|set_driving_cell}]
    close $channel
    return $lines
}
set_mode ${mode}_flat
read_sdc $output
define_scene ${mode}_flat_ss -mode ${mode}_flat -liberty $libs
set source_constraints [written_constraints $mode $output.source]
set flat_constraints [written_constraints ${mode}_flat $output.flat]
if {$source_constraints ne $flat_constraints} {
    error "$output differs from [file tail $source_sdc]: compare $output.source and $output.flat"
}
file delete $output.source $output.flat
puts "handoff sdc: $mode, [llength $trace] commands traced, [llength $source_constraints] constraint lines as in [file tail $source_sdc]"
