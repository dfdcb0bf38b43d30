source [file join [file dirname [info script]] .. flow settings.tcl]
read_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$results/place/place.odb"}]
if {[info exists ::env(CHECK_EDITS)] && $::env(CHECK_EDITS) ne ""} {
    source $::env(CHECK_EDITS)
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc microns {value} {
    expr {double($value) / $::dbu}
}

proc verdict {ok message} {
    puts [format "%-4s %s" [expr {$ok ? "ok" : "FAIL"}] $message]
    if {!$ok} {
        incr ::failures
    }
}

proc overlaps {box x0 y0 x1 y1} {
    expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

# Supply shapes in an area that reach one of the layers, vias by their two layers.
proc supply_shapes {x0 y0 x1 y1 layers} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {![overlaps $box $x0 $y0 $x1 $y1]} {
                    continue
                }
                if {[$box isVia]} {
                    set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                    set box_layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                } else {
                    set box_layers [list [[$box getTechLayer] getName]]
                }
                foreach layer $box_layers {
                    if {$layer in $layers} {
                        incr count
                        break
                    }
                }
            }
        }
    }
    return $count
}

set die [$block getDieArea]
set width [microns [$die dx]]
set height [microns [$die dy]]

# OUTLINE
# Cells from the scan netlist, at their placed sizes, with taps and macros; the repairs' cells are counted apart.
set netlist_area 0.0
set repair_area 0.0
set macro_area 0.0
set taps 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$inst getSourceType] eq "TIMING"} {
        set repair_area [expr {$repair_area + $area}]
    } else {
        set netlist_area [expr {$netlist_area + $area}]
        incr taps [expr {[$master getType] eq "CORE_WELLTAP"}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used [expr {($netlist_area + $macro_area) / $core_area}]
set planned [expr {max($utilization, ($netlist_area + $macro_area) / $die_area_limit)}]
verdict [expr {abs($used - $planned) <= 0.01}] [format "utilization %.2f%% of the core (planned %.2f%% +-1%%: %.0f%% or what the area limit of %.0f um2 leaves), %.2f%% with the repairs' cells" \
    [expr {100 * $used}] [expr {100 * $planned}] [expr {100 * $utilization}] $die_area_limit [expr {100 * ($used + $repair_area / $core_area)}]]
verdict [expr {$core_area <= $die_area_limit}] [format "core %.1f um2, area limit %.0f um2" $core_area $die_area_limit]
verdict [expr {abs($height / $width / $aspect_ratio - 1) <= 0.01}] [format "outline %.3f x %.3f um, height over width %.3f (target %.2f)" \
    $width $height [expr {$height / $width}] $aspect_ratio]
verdict [expr {$taps > 0}] "$taps tap cells"

# KEEP-OUT
set half [expr {$keepout_side / 2 + $keepout_halo}]
set center_x [expr {[lindex $keepout_center 0] * $width}]
set center_y [expr {[lindex $keepout_center 1] * $height}]
lassign [lmap value [list [expr {$center_x - $half}] [expr {$center_y - $half}] [expr {$center_x + $half}] [expr {$center_y + $half}]] {
    expr {round($value * $dbu)}
}] keep_x0 keep_y0 keep_x1 keep_y1
set keepout_text [format "keep-out %.3f %.3f %.3f %.3f" [microns $keep_x0] [microns $keep_y0] [microns $keep_x1] [microns $keep_y1]]

proc covers {box} {
    global keep_x0 keep_y0 keep_x1 keep_y1
    expr {[$box xMin] <= $keep_x0 && [$box yMin] <= $keep_y0 && [$box xMax] >= $keep_x1 && [$box yMax] >= $keep_y1}
}

set placement_blocked 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0 && [covers [$blockage getBBox]]} {
        set placement_blocked 1
    }
}
verdict $placement_blocked "$keepout_text: hard placement blockage"

foreach layer $keepout_layers {
    set blocked 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $layer && [covers $box]} {
            set blocked 1
        }
    }
    verdict $blocked "keep-out: routing blockage on $layer"
}

set intruders {}
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $keep_x0 $keep_y0 $keep_x1 $keep_y1]} {
        lappend intruders [$inst getName]
    }
}
verdict [expr {[llength $intruders] == 0}] "keep-out: [llength $intruders] instances inside [lrange $intruders 0 4]"

set grid_shapes [supply_shapes $keep_x0 $keep_y0 $keep_x1 $keep_y1 $keepout_layers]
verdict [expr {$grid_shapes == 0}] "keep-out: $grid_shapes supply shapes on [join $keepout_layers {, }]"

# MONITOR ACCESS
# The square is free of the block's M8 and M9, the well at the middle of its north side free of the block's M5 to M7,
# and the corridor from there to the north edge free of its M7. No supply shape lies there, and the well and the
# corridor carry obstructions that keep the router out; M8 and M9 carry no signals anyway.
set well_half [expr {round($monitor_well_side * $dbu / 2)}]
set corridor_half [expr {round($monitor_corridor_width * $dbu / 2)}]
set keep_center_x [expr {($keep_x0 + $keep_x1) / 2}]
set access [list \
    square $monitor_supply_layers [list $keep_x0 $keep_y0 $keep_x1 $keep_y1] \
    well $monitor_well_layers [list [expr {$keep_center_x - $well_half}] [expr {$keep_y1 - 2 * $well_half}] \
        [expr {$keep_center_x + $well_half}] $keep_y1] \
    corridor $monitor_corridor_layers [list [expr {$keep_center_x - $corridor_half}] $keep_y1 \
        [expr {$keep_center_x + $corridor_half}] [$die yMax]]]

foreach {part layers area} $access {
    lassign $area x0 y0 x1 y1
    foreach layer [expr {$part eq "square" ? {} : $layers}] {
        set blocked 0
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= $x0 && [$box yMin] <= $y0
                && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
                set blocked 1
            }
        }
        verdict $blocked [format "monitor %s %.3f %.3f %.3f %.3f: routing blockage on %s" $part \
            [microns $x0] [microns $y0] [microns $x1] [microns $y1] $layer]
    }
    set shapes [supply_shapes $x0 $y0 $x1 $y1 $layers]
    verdict [expr {$shapes == 0}] "monitor $part: $shapes shapes of the block on [join $layers {, }]"
}

# PINS
# Each signal port lies on its edge, in its group's stretch of the height, on the pin layers.
set pin_groups {}
foreach {patterns low high} $west_pins {
    lappend pin_groups left $patterns $low $high
}
foreach {patterns low high} $east_pins {
    lappend pin_groups right $patterns $low $high
}
set pin_faults {}
set pin_count 0
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    incr pin_count
    set name [$term getName]
    set group ""
    foreach {edge patterns low high} $pin_groups {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set group [list $edge $low $high]
                break
            }
        }
        if {$group ne ""} {
            break
        }
    }
    if {$group eq ""} {
        lappend pin_faults "$name in no group"
        continue
    }
    lassign $group edge low high
    set pins [$term getBPins]
    if {![llength $pins]} {
        lappend pin_faults "$name unplaced"
    }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set on_edge [expr {$edge eq "left" ? [$box xMin] == [$die xMin] : [$box xMax] == [$die xMax]}]
            set middle [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            if {$layer ni $pin_layers || !$on_edge || $middle < $low * $height || $middle > $high * $height} {
                lappend pin_faults [format "%s on %s at %.3f %.3f" $name $layer [microns [$box xMin]] $middle]
            }
        }
    }
}
verdict [expr {[llength $pin_faults] == 0}] "pins: $pin_count signal ports, [llength $pin_faults] faults [lrange $pin_faults 0 4]"

# MACROS
# Each macro takes the place of the plan that names its wrapper, as the floorplan does, and its signal pins face the side that its
# orientation gives: west for R0, east for MY.
set plan {}
foreach {role master reference_x orientation} $macro_plan {
    dict lappend plan $master [list $role $reference_x $orientation]
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
verdict [expr {[llength $macros] == 10}] "[llength $macros] macros"

set scale [expr {$width / $macro_reference_width}]
set clear_grids [lmap layer $macro_pin_clear_layers { $block findTrackGrid [$tech findLayer $layer] }]
set clear_grids [lmap grid $clear_grids { $grid getGridPatternX 0 }]
set rows {}
set pool {}
foreach inst $macros {
    regexp {lane_?([0-9])} [$inst getName] whole lane
    dict lappend pool $lane,[[$inst getMaster] getName] [$inst getName]
}
dict for {key names} $pool {
    lassign [split $key ,] lane master
    set roles [expr {[dict exists $plan $master] ? [dict get $plan $master] : {}}]
    foreach name [lsort -dictionary $names] {
        set role ""
        foreach candidate $roles {
            if {[string match "*.u_[lindex $candidate 0].*" $name]} {
                set role $candidate
            }
        }
        if {$role eq ""} {
            verdict 0 "macro $name of $master in lane $lane has no place in the plan"
            continue
        }
        lassign $role role_name reference_x orientation
        set inst [$block findInst $name]
        set box [$inst getBBox]
        set x [microns [$box xMin]]
        set faults {}
        if {[$inst getOrient] ni {R0 MY} || [$inst getOrient] ne $orientation} {
            lappend faults "orientation [$inst getOrient], planned $orientation"
        }
        set pin_side 0.0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            set pin_box [$iterm getBBox]
            set pin_side [expr {$pin_side + ([$pin_box xMin] + [$pin_box xMax]) / 2.0 - ([$box xMin] + [$box xMax]) / 2.0}]
        }
        set facing [expr {$pin_side < 0 ? "west" : "east"}]
        if {$facing ne [expr {$orientation eq "R0" ? "west" : "east"}]} {
            lappend faults "pins face $facing"
        }
        if {$lane == 0 && [$box yMin] != [$die yMin]} {
            lappend faults "not flush with the south edge"
        }
        if {$lane == 1 && [microns [expr {[$die yMax] - [$box yMax]}]] >= $macro_y_grid} {
            lappend faults "not flush with the north edge"
        }
        if {abs($x - $reference_x * $scale) > $macro_channel} {
            lappend faults [format "x %.3f, planned %.3f" $x [expr {$reference_x * $scale}]]
        }
        set on_track 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            set pin_box [$iterm getBBox]
            foreach grid $clear_grids {
                lassign $grid origin count step
                set track [expr {$origin + $step * (([$pin_box xMin] - $origin + $step - 1) / $step)}]
                incr on_track [expr {$track <= [$pin_box xMax]}]
            }
        }
        if {$on_track} {
            lappend faults "$on_track pins on tracks of [join $macro_pin_clear_layers {, }]"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "placement status [$inst getPlacementStatus]"
        }
        set halo [$inst getHalo]
        if {$halo eq "NULL" || [microns [$halo xMin]] < $macro_halo - 1e-6} {
            lappend faults "no halo of $macro_halo um"
        }
        if {[microns [$box yMax]] > [microns $keep_y0] - $macro_channel && [microns [$box yMin]] < [microns $keep_y1] + $macro_channel
                && [microns [$box xMax]] > [microns $keep_x0] - $macro_channel && [microns [$box xMin]] < [microns $keep_x1] + $macro_channel} {
            lappend faults "within $macro_channel um of the keep-out"
        }
        verdict [expr {[llength $faults] == 0}] [format "macro %-16s lane %d %-44s %s x %.3f y %.3f %s" \
            $role_name $lane $name [$inst getOrient] $x [microns [$box yMin]] [join $faults {, }]]
        dict lappend rows $lane [list [$box xMin] [$box xMax] $name [$inst getOrient]]
    }
}

# Channels between neighbours in each lane's row, wider where a pin edge faces the channel.
dict for {lane row} $rows {
    set row [lsort -integer -index 0 $row]
    foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
        set channel [microns [expr {[lindex $east 0] - [lindex $west 1]}]]
        set least [expr {[lindex $west 3] eq "MY" || [lindex $east 3] eq "R0" ? $macro_pin_channel : $macro_channel}]
        verdict [expr {$channel >= $least - 1e-6}] [format "channel %.3f um between %s and %s (at least %.1f)" \
            $channel [lindex $west 2] [lindex $east 2] $least]
    }
}

# ROUTING LAYERS
# Signals and clocks stay on M1 to M7; M8 and M9 carry the supply mesh.
proc layer_level {name} {
    [[ord::get_db_tech] findLayer $name] getRoutingLevel
}
foreach {kind range} [list signal $signal_layers clock $clock_layers] {
    lassign [split $range -] bottom top
    verdict [expr {[layer_level $bottom] >= [layer_level M1] && [layer_level $top] <= [layer_level M7]}] "$kind routing on $range"
}
set mesh {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} {
                dict set mesh [$net getName],[[$box getTechLayer] getName] 1
            }
        }
    }
}
foreach net {VDD VSS} {
    verdict [expr {[dict exists $mesh $net,M8] && [dict exists $mesh $net,M9]}] "$net mesh on M8 and M9"
}

puts [format "floorplan check: %s (%d faults)" [expr {$failures ? "FAIL" : "PASS"}] $failures]
exit [expr {$failures ? 1 : 0}]
