source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# LIBRARIES AND NETLIST
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat [dict get $liberty SS] $macro_libs] {
    read_liberty $lib
}
read_verilog $netlist
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    expr {double($value) / $::dbu}
}

proc snap {value grid mode} {
    set steps [expr {$value / $grid}]
    set steps [expr {$mode eq "ceil" ? ceil($steps - 1e-6) : $mode eq "floor" ? floor($steps + 1e-6) : round($steps)}]
    expr {$steps * $grid}
}

# AREA OF THE SCAN NETLIST
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        lappend macros $inst
        continue
    }
    if {[regexp $scan_flop_pattern [$master getName] whole drive]} {
        set master [$db findMaster $scan_flop_prefix$drive]
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "netlist: %d instances, scan cell area %.1f um2, macro area %.1f um2" [llength [$block getInsts]] $cell_area $macro_area]
if {[llength $macros] != 10} {
    error "expected 10 macros, found [llength $macros]"
}

# FLOORPLAN BUILDER
# Taps depend on the rows, so the outline is built once from the netlist and again with the tap area of the first try.
proc build_floorplan {core_area} {
    global block dbu site aspect_ratio x_grid y_grid platform_dir die_area_limit
    set width [snap [expr {sqrt($core_area / $aspect_ratio)}] $x_grid round]
    set height [snap [expr {$width * $aspect_ratio}] $y_grid round]
    while {$width * $height > $die_area_limit} {
        set width [expr {$width - $x_grid}]
        set height [snap [expr {$width * $aspect_ratio}] $y_grid round]
    }

    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
            odb::dbInst_destroy $inst
        }
    }
    foreach blockage [$block getBlockages] {
        odb::dbBlockage_destroy $blockage
    }
    foreach obstruction [$block getObstructions] {
        odb::dbObstruction_destroy $obstruction
    }
    initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site $site
    source $platform_dir/openRoad/make_tracks.tcl
    set keepout [make_keepout $width $height]
    make_monitor_access $keepout $height
    place_macro_rows $width $height $keepout
    cut_keepout_rows $keepout
    place_taps
    return [list $width $height $keepout]
}

# Centre of a macro's signal pins from its west edge and their half width, in database units.
proc pin_center {master} {
    set sum 0
    set count 0
    set half 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                incr sum [expr {([$box xMin] + [$box xMax]) / 2}]
                incr count
                set half [expr {max($half, ([$box xMax] - [$box xMin]) / 2)}]
            }
        }
    }
    list [expr {$sum / $count}] $half
}

# Whether a track of the grid lies within half a pin's width of its centre.
proc crosses_track {center half origin step} {
    set below [expr {$origin + $step * (($center - $origin) / $step)}]
    expr {$center - $below <= $half || $below + $step - $center <= $half}
}

# MACRO ROWS
# Lane 0 sits flush with the south edge and lane 1 with the north edge, west to east in the plan's order, both lanes at
# the same x so that they time alike. Each place of the plan names the wrapper of its macro.
# A channel that a pin edge faces is wider than one between two backs. A macro that reaches the height of the keep-out
# in either lane stays a channel east of it. Each macro then moves east until its pins are clear of the tracks of the
# layers above and below.
proc place_macro_rows {width height keepout} {
    global macros macro_plan macro_reference_width macro_channel macro_pin_channel macro_halo macro_pin_clear_layers \
        macro_y_grid macro_pin_clearance dbu
    set scale [expr {$width / $macro_reference_width}]
    lassign [lmap value $keepout { microns $value }] keepout_x0 keepout_y0 keepout_x1 keepout_y1

    set pool {}
    foreach inst $macros {
        if {![regexp {lane_?([0-9])} [$inst getName] whole lane]} {
            error "no lane in the name of [$inst getName]"
        }
        dict lappend pool $lane,[[$inst getMaster] getName] [$inst getName]
    }

    set east_edge ""
    set west_faces_east 0
    set clear_grids [lmap layer $macro_pin_clear_layers {
        lrange [[[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridPatternX 0] 0 end
    }]
    foreach {role master reference_x orientation} $macro_plan {
        set master_width [microns [[[ord::get_db] findMaster $master] getWidth]]
        set master_height [microns [[[ord::get_db] findMaster $master] getHeight]]
        set x [expr {$reference_x * $scale}]
        set channel [expr {$west_faces_east || $orientation eq "R0" ? $macro_pin_channel : $macro_channel}]
        if {$east_edge ne "" && $x < $east_edge + $channel} {
            set x [expr {$east_edge + $channel}]
        }
        set west_faces_east [expr {$orientation eq "MY"}]
        set rows [list 0 0.0 1 [snap [expr {$height - $master_height}] $macro_y_grid floor]]
        foreach {lane y} $rows {
            if {$y < $keepout_y1 + $macro_channel && $y + $master_height > $keepout_y0 - $macro_channel
                && $x < $keepout_x1 + $macro_channel && $x + $master_width > $keepout_x0 - $macro_channel} {
                set x [expr {$keepout_x1 + $macro_channel}]
            }
        }

        lassign [pin_center [[ord::get_db] findMaster $master]] pin_offset pin_half
        if {$orientation eq "MY"} {
            set pin_offset [expr {[[[ord::get_db] findMaster $master] getWidth] - $pin_offset}]
        }
        set pin_x [expr {round($x * $dbu) + $pin_offset}]
        while {[llength [lsearch -all -inline [lmap grid $clear_grids {
            lassign $grid origin count step
            crosses_track $pin_x $pin_half $origin $step
        }] 1]]} {
            incr pin_x
        }
        set x [microns [expr {$pin_x - $pin_offset}]]
        set east_edge [expr {$x + $master_width}]

        foreach {lane y} $rows {
            set names [expr {[dict exists $pool $lane,$master] ? [dict get $pool $lane,$master] : {}}]
            set name [lsearch -inline -glob $names "*.u_$role.*"]
            if {$name eq ""} {
                error "lane $lane has no $master named $role"
            }
            dict set pool $lane,$master [lsearch -all -inline -exact -not $names $name]
            set inst [[ord::get_db_block] findInst $name]
            $inst setPlacementStatus NONE
            place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
            $inst setPlacementStatus FIRM
            if {[$inst getHalo] eq "NULL"} {
                set halo [expr {round($macro_halo * $dbu)}]
                odb::dbBox_create $inst $halo $halo $halo $halo
            }
            if {[dict exists $macro_pin_clearance $master]} {
                make_pin_clearance $inst $orientation [dict get $macro_pin_clearance $master]
            }
            puts [format "macro %-16s lane %d  %-44s x %8.3f  y %8.3f  %s" $role $lane $name $x $y $orientation]
        }
    }
    dict for {key names} $pool {
        if {[llength $names]} {
            error "macros outside the plan: $names"
        }
    }
}

# A soft blockage in front of a macro's pin edge, beyond its halo, keeps the first placement's cells out of the strip
# that the pin wires cross.
proc make_pin_clearance {inst orientation depth} {
    global macro_halo dbu
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    set depth [expr {round($depth * $dbu)}]
    if {$orientation eq "R0"} {
        set x1 [expr {[$box xMin] - $halo}]
        set x0 [expr {$x1 - $depth}]
    } else {
        set x0 [expr {[$box xMax] + $halo}]
        set x1 [expr {$x0 + $depth}]
    }
    set blockage [odb::dbBlockage_create [ord::get_db_block] $x0 [$box yMin] $x1 [$box yMax]]
    $blockage setSoft
}

# KEEP-OUT
# The monitor's square and its halo on the manufacturing grid. Rows are cut wherever they or their rails would touch it,
# so that neither cells nor follow-pin rails, nor their vias to M5, enter it.
proc make_keepout {width height} {
    global keepout_center keepout_side keepout_halo keepout_layers dbu block
    set half [expr {$keepout_side / 2 + $keepout_halo}]
    set center_x [expr {[lindex $keepout_center 0] * $width}]
    set center_y [expr {[lindex $keepout_center 1] * $height}]
    set box [list [expr {round(($center_x - $half) * $dbu)}] [expr {round(($center_y - $half) * $dbu)}] \
        [expr {round(($center_x + $half) * $dbu)}] [expr {round(($center_y + $half) * $dbu)}]]
    set region [lmap value $box { microns $value }]
    create_blockage -region $region
    foreach layer $keepout_layers {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$box
    }
    puts [format "keep-out %.3f %.3f %.3f %.3f" {*}$region]
    return $box
}

# MONITOR ACCESS
# The square's top layers, the well and the corridor to the north edge are obstructed before the grid is built, so
# that the straps stop short of them and the router keeps out of the well and the corridor.
proc make_monitor_access {box height} {
    global monitor_supply_layers monitor_well_side monitor_well_layers monitor_corridor_width monitor_corridor_layers \
        dbu block
    lassign $box x0 y0 x1 y1
    foreach layer $monitor_supply_layers {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
    }
    set center_x [expr {($x0 + $x1) / 2}]
    set well_half [expr {round($monitor_well_side * $dbu / 2)}]
    set corridor_half [expr {round($monitor_corridor_width * $dbu / 2)}]
    set well [list [expr {$center_x - $well_half}] [expr {$y1 - 2 * $well_half}] [expr {$center_x + $well_half}] $y1]
    set corridor [list [expr {$center_x - $corridor_half}] $y1 [expr {$center_x + $corridor_half}] \
        [expr {round($height * $dbu)}]]
    foreach layer $monitor_well_layers {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$well
    }
    foreach layer $monitor_corridor_layers {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$corridor
    }
    puts [format "monitor well %.3f %.3f %.3f %.3f" {*}[lmap value $well { microns $value }]]
    puts [format "monitor corridor %.3f %.3f %.3f %.3f" {*}[lmap value $corridor { microns $value }]]
}

proc cut_keepout_rows {box} {
    global block rail_width grid_rails dbu
    set spacing [tcl::mathfunc::max {*}[lmap layer $grid_rails { [[ord::get_db_tech] findLayer $layer] getSpacing }]]
    set margin [expr {round($rail_width * $dbu / 2) + $spacing}]
    lassign $box x0 y0 x1 y1
    foreach row [$block getRows] {
        set bounds [$row getBBox]
        lassign [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]] row_x0 row_y0 row_x1 row_y1
        if {$row_y1 + $margin <= $y0 || $row_y0 - $margin >= $y1 || $row_x1 <= $x0 || $row_x0 >= $x1} {
            continue
        }
        set site [$row getSite]
        set site_width [$site getWidth]
        set name [$row getName]
        set orient [$row getOrient]
        set west_sites [expr {($x0 - $row_x0) / $site_width}]
        set east_x [expr {$row_x0 + $site_width * (($x1 - $row_x0 + $site_width - 1) / $site_width)}]
        odb::dbRow_destroy $row
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_west $site $row_x0 $row_y0 $orient HORIZONTAL $west_sites $site_width
        }
        if {$row_x1 > $east_x} {
            odb::dbRow_create $block ${name}_east $site $east_x $row_y0 $orient HORIZONTAL [expr {($row_x1 - $east_x) / $site_width}] $site_width
        }
    }
}

# TAPS
proc place_taps {} {
    global tap_master tap_distance macro_halo row_min_width
    tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
        -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width
}

proc tap_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_WELLTAP"} {
            set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
    }
    return $area
}

# OUTLINE
set core_area [expr {min(($cell_area + $macro_area) / $utilization, $die_area_limit)}]
lassign [build_floorplan $core_area] width height keepout
set taps [tap_area]
set core_area [expr {min(($cell_area + $macro_area + $taps) / $utilization, $die_area_limit)}]
lassign [build_floorplan $core_area] width height keepout
set taps [tap_area]
set used [expr {($cell_area + $macro_area + $taps) / ($width * $height)}]
puts [format "outline %.3f x %.3f um, core %.1f um2, taps %.1f um2, utilization %.2f%%" $width $height [expr {$width * $height}] $taps [expr {100 * $used}]]

# SPARE CELLS
source [file join $root flow spares.tcl]
place_spare_clusters $width $height

# POWER GRID
# Once the straps are cut at the square, its M8 and M9 obstructions come off again. No signal uses those layers, and
# the router would hold the strap ends to wide-metal spacing against them.
source [file join $root flow pdn.tcl]
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] in $monitor_supply_layers} {
        odb::dbObstruction_destroy $obstruction
    }
}
file mkdir $results/floorplan
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $results/floorplan/grid_$net.rpt
}

# PINS
# Each group keeps to its stretch of the edge, on the horizontal pin layers only.
proc constrain_pins {edge groups height} {
    foreach {patterns low high} $groups {
        set ports [get_ports $patterns]
        set_io_pin_constraint -pin_names $ports -region [format "%s:%.3f-%.3f" $edge [expr {$low * $height}] [expr {$high * $height}]]
    }
}
constrain_pins left $west_pins $height
constrain_pins right $east_pins $height
place_pins -hor_layers $pin_layers -ver_layers M5 -exclude top:* -exclude bottom:* -min_distance 2 -min_distance_in_tracks

# SAVE
write_db $results/floorplan/floorplan.odb
write_def $results/floorplan/floorplan.def
