source [file join [file dirname [info script]] synth_setup.tcl]

# HIERARCHY
# Logic is optimised across the module borders as in the flat run and only then grouped into the modules, so the
# counts stay close to the flat netlist. Cells that no module takes stay in the top.
set_keep_hierarchy -all -across

# DESIGN
read_rtl -top $::env(SYNTH_TOP) $::env(SYNTH_RTL)
source [file join [file dirname [info script]] synth_constraints.tcl]

# BUILD
synthesize
report_results > $out/unit_results.txt
report_cell_usage > $out/unit_cells.txt

# CELL AREAS
# The scan column takes every DFFHQN flop as the SDFH flop of its drive, as the floorplan does.
set macro_masters $::env(SYNTH_MACROS)
proc lib_area {name} {
    set cells [get_lib_cells -quiet */$name]
    if {![llength $cells]} {
        error "no library cell $name"
    }
    get_property [lindex $cells 0] area
}

proc scan_delta {cell} {
    global scan_deltas
    if {![info exists scan_deltas($cell)]} {
        set scan_deltas($cell) 0.0
        if {[regexp {^DFFHQN(x[0-9]_ASAP7_75t_.*)$} $cell whole rest]} {
            set scan_deltas($cell) [expr {[lib_area SDFH$rest] - [lib_area $cell]}]
        }
    }
    return $scan_deltas($cell)
}

# PER-MODULE COUNTS
# Every line of the report must be understood, so a change of its format stops the run.
set module ""
set in_children 0
set in_summary 0
set channel [open $out/unit_cells.txt]
while {[gets $channel line] >= 0} {
    if {[regexp {^=== design hierarchy ===$} $line]} {
        set in_summary 1
        set module ""
        continue
    }
    if {[regexp {^=== (\S+) ===$} $line whole module]} {
        dict set own $module {cells 0 registers 0 area 0.0 scan 0.0 macros 0}
        dict set children $module {}
        set in_children 0
        continue
    }
    if {$in_summary || [regexp {^\s*$} $line] || [regexp {^\s+\d+\s+- port(s| bits)$} $line]
        || [regexp {^\s+(Chip area for module|of which used for sequential)} $line]} {
        continue
    }
    if {$module eq ""} {
        error "unit sizes: line outside a module: $line"
    }
    if {[regexp {^\s+\d+\s+[\d.]+ cells$} $line]} {
        continue
    }
    if {[regexp {^\s+\d+\s+- submodules$} $line]} {
        set in_children 1
        continue
    }
    if {$in_children && [regexp {^\s+(\d+)\s+-\s+(\S+)$} $line whole count child]} {
        dict lappend children $module $child $count
        continue
    }
    if {[regexp {^\s+(\d+)\s+([\d.]+)\s+(\S+)$} $line whole count area cell]} {
        set entry [dict get $own $module]
        if {$cell in $macro_masters} {
            dict incr entry macros $count
        } else {
            dict incr entry cells $count
            dict set entry area [expr {[dict get $entry area] + $area}]
            dict set entry scan [expr {[dict get $entry scan] + $area + $count * [scan_delta $cell]}]
            if {[regexp {^(DFF|SDF|DHL|DLL)} $cell]} {
                dict incr entry registers $count
            }
        }
        dict set own $module $entry
        continue
    }
    error "unit sizes: unparsed line in $module: $line"
}
close $channel

proc subtree {module} {
    global own children
    set sum [dict get $own $module]
    foreach {child count} [dict get $children $module] {
        set below [subtree $child]
        dict for {key value} $below {
            dict set sum $key [expr {[dict get $sum $key] + $count * $value}]
        }
    }
    return $sum
}

# UNITS
# A unit is a module under the top, whatever variant synthesis made of each instance.
set top $::env(SYNTH_TOP)
set units {}
foreach {child count} [dict get $children $top] {
    regsub {(__[0-9a-f]+)?(\$[0-9]+)?$} $child "" base
    set sizes [subtree $child]
    if {![dict exists $units $base]} {
        dict set units $base {cells 0 registers 0 area 0.0 scan 0.0 macros 0 count 0}
    }
    set entry [dict get $units $base]
    dict for {key value} $sizes {
        dict set entry $key [expr {[dict get $entry $key] + $count * $value}]
    }
    dict incr entry count $count
    dict set units $base $entry
}
dict set units "" [dict merge [dict get $own $top] {count 1}]
set total [subtree $top]

# The totals must match the run's own results.
set channel [open $out/unit_results.txt]
set results [read $channel]
close $channel
if {![regexp {\ncells (\d+)\n} $results whole run_cells]
    || ![regexp {\nregisters (\d+)\n} $results whole run_registers]} {
    error "unit sizes: no cell or register count in unit_results.txt"
}
if {[dict get $total cells] + [dict get $total macros] != $run_cells
    || [dict get $total registers] != $run_registers} {
    error "unit sizes: units add up to [dict get $total cells] cells, [dict get $total macros] macros and\
        [dict get $total registers] registers against $run_cells and $run_registers"
}

# TABLE
proc grouped {value {digits 0}} {
    set text [format %.${digits}f $value]
    while {[regsub {^(-?\d+)(\d{3})} $text {\1,\2} text]} {}
    return $text
}

set order $::env(UNIT_ORDER)
foreach unit [lsort [dict keys $units]] {
    if {$unit ni $order && $unit ne ""} {
        lappend order $unit
    }
}
lappend order ""

set rule "============================  =====  =======  =========  ==========  ==========  ======  ======"
set header [format "%-28s  %5s  %7s  %9s  %10s  %10s  %6s  %6s" unit count cells registers "area (um2)" "scan (um2)" \
    macros share]
set rows [list $rule $header $rule]
foreach unit $order {
    if {![dict exists $units $unit]} {
        continue
    }
    set entry [dict get $units $unit]
    set name [expr {$unit eq "" ? "between units (top level)" : "``$unit``"}]
    lappend rows [format "%-28s  %5s  %7s  %9s  %10s  %10s  %6s  %5.1f%%" $name \
        [expr {$unit eq "" ? "" : [dict get $entry count]}] [grouped [dict get $entry cells]] \
        [grouped [dict get $entry registers]] [grouped [dict get $entry area]] [grouped [dict get $entry scan]] \
        [dict get $entry macros] [expr {100.0 * [dict get $entry cells] / [dict get $total cells]}]]
}
lappend rows [format "%-28s  %5s  %7s  %9s  %10s  %10s  %6s  %5.1f%%" total "" [grouped [dict get $total cells]] \
    [grouped [dict get $total registers]] [grouped [dict get $total area]] [grouped [dict get $total scan]] \
    [dict get $total macros] 100.0] $rule

# The flat netlist, against which the hierarchical run is compared.
set channel [open $::env(UNIT_FLAT_RESULTS)]
set flat [read $channel]
close $channel
if {![regexp {\ncells (\d+)\n} $flat whole flat_cells] || ![regexp {\nregisters (\d+)\n} $flat whole flat_registers]
    || ![regexp {\narea ([\d.]+)\n} $flat whole flat_area] || ![regexp {\narea ([\d.]+)\n} $results whole run_area]} {
    error "unit sizes: no cell, register or area figure in $::env(UNIT_FLAT_RESULTS) or unit_results.txt"
}
lappend rows "" [format "The flat netlist has %s cells, %s registers and %s um2 with the macros. The run by units,\
    from which the table is taken, has %s cells and %s um2 (%+.1f%% and %+.1f%%)." \
    [grouped $flat_cells] [grouped $flat_registers] [grouped $flat_area 1] [grouped $run_cells] [grouped $run_area 1] \
    [expr {100.0 * ($run_cells - $flat_cells) / $flat_cells}] [expr {100.0 * ($run_area - $flat_area) / $flat_area}]]

# The sentence is wrapped as the documents are.
proc wrapped {text width} {
    set lines {}
    set line ""
    foreach word [split $text " "] {
        if {$line ne "" && [string length "$line $word"] > $width} {
            lappend lines $line
            set line $word
        } else {
            set line [string trim "$line $word"]
        }
    }
    lappend lines $line
    join $lines \n
}
lset rows end [wrapped [lindex $rows end] 118]

set channel [open $out/unit_sizes.rst w]
puts $channel [join $rows \n]
close $channel
puts [join $rows \n]
