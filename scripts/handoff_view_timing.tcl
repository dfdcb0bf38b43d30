source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join $root scripts handoff_commands.tcl]
set work $::env(HANDOFF_CHECK_WORK)

# WRAPPER
# The block as one cell of the view, in a wrapper of its ports.
set ports {}
set names {}
set channel [open $::env(HANDOFF_CHECK_FIGURES)]
foreach line [split [read $channel] \n] {
    switch [lindex $line 0] {
        port { dict set ports [lindex $line 1] [lindex $line 2] }
        slack { lappend names [lindex $line 1] }
    }
}
close $channel
if {![dict size $ports] || ![llength $names]} {
    error "$::env(HANDOFF_CHECK_FIGURES) has no ports or no slacks"
}

set buses {}
set scalars {}
dict for {name direction} $ports {
    if {[regexp {^(.*)\[([0-9]+)\]$} $name whole base bit]} {
        dict set buses $base direction $direction
        dict set buses $base high [expr {[dict exists $buses $base high] ? max($bit, [dict get $buses $base high]) : $bit}]
    } else {
        dict set scalars $name $direction
    }
}
set wrapper_ports [lsort [concat [dict keys $buses] [dict keys $scalars]]]
set wrapper "module ${design}_wrapper ([join $wrapper_ports {, }]);\n"
dict for {base bus} $buses {
    append wrapper "  [dict get $bus direction] \[[dict get $bus high]:0\] $base;\n"
}
dict for {name direction} $scalars {
    append wrapper "  $direction $name;\n"
}
append wrapper "  $design u_$design ([join [lmap name $wrapper_ports { string cat .$name ($name) }] {, }]);\nendmodule\n"
set channel [open ${work}_wrapper.v w]
puts $channel $wrapper
close $channel

set library $::env(HANDOFF_VIEW_LIBERTY)
read_liberty $library
read_verilog ${work}_wrapper.v
link_design ${design}_wrapper
set_mode check
define_scene view -mode check -liberty $library

# CONSTRAINTS
# The check SDC of the routed run without what the view cannot hold or already holds: the clocks generated inside
# the block, commands on its internal pins and library cells, and the derates, which its arcs carry.
set generated {}
set kept {}
foreach command [sdc_commands $::env(HANDOFF_CHECK_SDC)] {
    if {[regexp {^create_generated_clock\M.*-name (\S+)} $command whole clock]} {
        lappend generated $clock
    } elseif {![regexp {^set_timing_derate\M|\[get_pins |\[get_lib_cells } $command]} {
        lappend kept $command
    }
}
set channel [open ${work}.sdc w]
foreach command $kept {
    if {[regexp {^(.*\[get_clocks )(\{[^\}]*\}|\S+)(\].*)$} $command whole head clocks tail]} {
        set clocks [lmap clock [string trim $clocks "{}"] { expr {$clock in $generated ? [continue] : $clock} }]
        if {![llength $clocks]} {
            continue
        }
        set command "$head{$clocks}$tail"
    }
    puts $channel $command
}
close $channel
read_sdc ${work}.sdc

# FIGURES
set channel [open $::env(HANDOFF_VIEW_FIGURES) w]
foreach name $names {
    set port [get_ports $name]
    puts $channel [list slack $name [get_property $port slack_max] [get_property $port slack_min]]
}
close $channel
puts "handoff view timing: [llength $names] ports of [file tail $library]"
