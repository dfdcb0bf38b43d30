# Wires between each macro and each unit, counted from a layout database: a macro's signal pin counts once for every
# unit whose cells its net reaches, and nets of more pins than the lane guides follow (clocks, resets, enables) are
# counted apart as wide nets. Cells that synthesis left without a unit's name take the unit of the named cell
# that reaches them first, as the lane guides do.
# Run in the layout tool with MACRO_WIRES_DB set to the database; prints one line per macro and unit.
if {![info exists ::env(MACRO_WIRES_DB)] || ![file exists $::env(MACRO_WIRES_DB)]} {
    puts "macro wires: FAIL: no database given in MACRO_WIRES_DB"
    exit 1
}
read_db $::env(MACRO_WIRES_DB)
set block [ord::get_db_block]

proc unit_of {name} {
    if {[regexp {^\\?(u_[A-Za-z0-9_]+)[./]} $name whole unit]} {
        return $unit
    }
    return ""
}

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join $root flow place_guides.tcl]
set labels [label_cells $block unit_of]

set macros 0
set rows {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    incr macros
    set counts [dict create]
    set pins 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        incr pins
        if {[llength [$net getITerms]] > $::lane_guide_fanout} {
            dict incr counts "wide nets"
            continue
        }
        set units {}
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst} {
                continue
            }
            if {[dict exists $labels $neighbour]} {
                lappend units [dict get $labels $neighbour]
            } elseif {[string match TIE* [[$neighbour getMaster] getName]]} {
                lappend units "tie cells"
            } elseif {[[$neighbour getMaster] isBlock]} {
                lappend units "[[$neighbour getMaster] getName] macro"
            } else {
                lappend units "no unit"
            }
        }
        if {[llength [$net getBTerms]]} {
            lappend units ports
        }
        foreach unit [lsort -unique $units] {
            dict incr counts $unit
        }
    }
    set ranked [lsort -integer -decreasing -stride 2 -index 1 $counts]
    foreach {unit count} $ranked {
        puts [format "macro wires\t%s\t%s\t%s\t%d\t%d" [$inst getName] [[$inst getMaster] getName] $unit $count $pins]
    }
    lappend rows [list [$inst getName] [[$inst getMaster] getName] $pins [join [lmap {unit count} $ranked { string cat "$unit $count" }] ", "]]
}
if {$macros != 10} {
    puts "macro wires: FAIL: $macros macros in the database, 10 expected"
    exit 1
}

# TABLE
if {[info exists ::env(MACRO_WIRES_OUT)]} {
    set channel [open $::env(MACRO_WIRES_OUT) w]
    puts $channel ".. list-table::\n   :header-rows: 1\n\n   * - macro\n     - master\n     - signal pins\n     - pins by unit"
    foreach row $rows {
        lassign $row name master pins units
        puts $channel "   * - ``$name``\n     - $master\n     - $pins\n     - $units"
    }
    close $channel
}
puts "macro wires: $macros macros"
