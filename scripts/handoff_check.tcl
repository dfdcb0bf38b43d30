source [file join [file dirname [info script]] .. flow settings.tcl]
set views $::env(HANDOFF_VIEWS)

# Timing figures of the views must come within this many ps of the routed block's: 1% of the clk period.
set tolerance 10.0

set failures 0
proc verdict {pass text} {
    puts "[expr {$pass ? "PASS" : "FAIL"}] $text"
    if {!$pass} {
        incr ::failures
    }
}

# REFERENCE
# Outline, keep-out, ports and slacks of the routed block, from its own timing run.
set skipped {}
set channel [open $::env(HANDOFF_CHECK_FIGURES)]
foreach line [split [read $channel] \n] {
    if {$line eq ""} {
        continue
    }
    switch [lindex $line 0] {
        die { set die [lrange $line 1 4] }
        keepout { dict set keepout [lindex $line 1] [lrange $line 2 5] }
        port { dict set ports [lindex $line 1] [lindex $line 2] }
        slack { dict set slacks [lindex $line 1] [lrange $line 2 3] }
        skip { dict set skipped [lindex $line 1] [lindex $line 2] }
        default { error "unknown line in the reference figures: $line" }
    }
}
close $channel
foreach name {die keepout ports slacks} {
    if {![info exists $name]} {
        error "the reference figures have no $name"
    }
}

# NETLIST
# The hand-off netlist must be the very file written with the routed database.
set netlist_sum [lindex [exec sha256sum $views/$design.v] 0]
set reference_sum [lindex [exec sha256sum $::env(HANDOFF_REFERENCE_NETLIST)] 0]
verdict [expr {$netlist_sum eq $reference_sum}] "netlist: sha256 [string range $netlist_sum 0 15] against [string range $reference_sum 0 15] of the routed block"

# LEF
read_lef $tech_lef
read_lef $views/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    error "the LEF has no macro $design"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns {value} {
    expr {double($value) / $::dbu}
}
proc same {a b} {
    expr {abs($a - $b) < 0.0005}
}

lassign $die die_x0 die_y0 die_x1 die_y1
verdict [expr {[$master getType] eq "BLOCK" && [same [microns [$master getWidth]] [expr {$die_x1 - $die_x0}]]
    && [same [microns [$master getHeight]] [expr {$die_y1 - $die_y0}]]}] \
    [format "lef: block of %.3f x %.3f um" [microns [$master getWidth]] [microns [$master getHeight]]]

set missing {}
set wrong {}
set off_edge {}
set supply_layers {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                dict set supply_layers $name [[$box getTechLayer] getName] 1
            }
        }
        continue
    }
    set lef_pins($name) 1
    if {![dict exists $ports $name]} {
        lappend wrong "$name (not a port)"
        continue
    }
    if {[string tolower [$mterm getIoType]] ne [dict get $ports $name]} {
        lappend wrong "$name ([string tolower [$mterm getIoType]])"
    }
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            set x0 [microns [$box xMin]]
            set x1 [microns [$box xMax]]
            if {$layer ni $pin_layers || !([same $x0 $die_x0] || [same $x1 $die_x1])} {
                lappend off_edge "$name ($layer)"
            }
        }
    }
}
dict for {name direction} $ports {
    if {![info exists lef_pins($name)]} {
        lappend missing $name
    }
}
proc listed {count items} {
    expr {$count ? "$count [join [lrange $items 0 4] {, }]" : "none"}
}
verdict [expr {![llength $missing] && ![llength $wrong]}] "lef: [array size lef_pins] signal pins for [dict size $ports] ports,\
    missing [listed [llength $missing] $missing], wrong [listed [llength $wrong] $wrong]"
verdict [expr {![llength $off_edge]}] "lef: pins on [join $pin_layers { and }] at the west or east edge,\
    elsewhere [listed [llength $off_edge] $off_edge]"
foreach net {VDD VSS} {
    set layers [expr {[dict exists $supply_layers $net] ? [lsort [dict keys [dict get $supply_layers $net]]] : {}}]
    verdict [expr {$layers eq {M8 M9}}] "lef: $net on [expr {[llength $layers] ? [join $layers {, }] : "no layer"}]"
}

# Obstructions: every layer from M1 to M7 closed over the block, the keep-out layers open over the keep-out alone.
set obstructions {}
foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] \
        [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
proc covered_area {boxes x0 y0 x1 y1} {
    set area 0.0
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        set width [expr {min($bx1, $x1) - max($bx0, $x0)}]
        set height [expr {min($by1, $y1) - max($by0, $y0)}]
        if {$width > 0 && $height > 0} {
            set area [expr {$area + $width * $height}]
        }
    }
    return $area
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    set boxes [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
    set die_area [expr {($die_x1 - $die_x0) * ($die_y1 - $die_y0)}]
    set covered [covered_area $boxes {*}$die]
    if {$layer in $keepout_layers} {
        if {![dict exists $keepout $layer]} {
            verdict 0 "lef: no keep-out on $layer in the routed block"
            continue
        }
        lassign [dict get $keepout $layer] hole_x0 hole_y0 hole_x1 hole_y1
        set hole_area [expr {($hole_x1 - $hole_x0) * ($hole_y1 - $hole_y0)}]
        set over_hole [covered_area $boxes $hole_x0 $hole_y0 $hole_x1 $hole_y1]
        verdict [expr {$over_hole < 1e-6 && abs($covered - ($die_area - $hole_area)) < 1e-3}] \
            [format "lef: %s obstructed over %.1f of %.1f um2, %.3f um2 over the keep-out" $layer $covered \
                [expr {$die_area - $hole_area}] $over_hole]
    } else {
        verdict [expr {abs($covered - $die_area) < 1e-3}] [format "lef: %s obstructed over %.1f of %.1f um2" $layer $covered $die_area]
    }
}

# LIBERTY
# Each corner's file must load with a cell of the block's pins.
foreach corner {ss tt ff} {
    set library [read_liberty $views/${design}_$corner.lib]
    set lib_pins {}
    foreach lib_pin [get_lib_pins -quiet ${design}_$corner/$design/*] {
        set name [get_name $lib_pin]
        if {[dict exists $ports $name]} {
            dict set lib_pins $name 1
        }
    }
    verdict [expr {[dict size $lib_pins] == [dict size $ports]}] \
        "liberty $corner: cell $design with [dict size $lib_pins] of [dict size $ports] ports"
}

# TIMING AGAINST THE ROUTED BLOCK
# The block as one cell of the SS model, in a scene of its own, in a wrapper of its ports, under the check SDC of the routed run. The model
# carries the arcs of the shift and capture modes against test_clk too, which a timer without Liberty modes applies as
# well; they are cut from clk here, so that the functional arcs alone are compared. The derates on the macros' library
# cells are left out, as the model has no such cells.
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
set names [lsort [concat [dict keys $buses] [dict keys $scalars]]]
set wrapper "module ${design}_wrapper ([join $names {, }]);\n"
dict for {base bus} $buses {
    append wrapper "  [dict get $bus direction] \[[dict get $bus high]:0\] $base;\n"
}
dict for {name direction} $scalars {
    append wrapper "  $direction $name;\n"
}
append wrapper "  $design u_$design ([join [lmap name $names { string cat .$name ($name) }] {, }]);\nendmodule\n"
set wrapper_file $::env(HANDOFF_CHECK_WORK)_wrapper.v
set channel [open $wrapper_file w]
puts $channel $wrapper
close $channel
read_verilog $wrapper_file
link_design ${design}_wrapper
set_mode check
define_scene ss -mode check -liberty ${design}_ss

set channel [open $::env(HANDOFF_CHECK_SDC)]
set text [read $channel]
close $channel
set model_sdc $::env(HANDOFF_CHECK_WORK)_model.sdc
set channel [open $model_sdc w]
set command ""
foreach line [split $text \n] {
    append command $line \n
    if {[info complete $command]} {
        if {![string match "*get_lib_cells*" $command]} {
            puts -nonewline $channel $command
        }
        set command ""
    }
}
close $channel
read_sdc $model_sdc
set_false_path -from [get_clocks clk] -to [get_clocks test_clk]
set_false_path -from [get_clocks test_clk] -to [get_clocks clk]
set inputs [lsearch -all -inline -not [lmap port [all_inputs] { get_full_name $port }] *clk]
set_input_delay 0 -clock clk [get_ports $inputs]
set_output_delay 0 -clock clk [all_outputs]

set compared 0
set worst 0.0
set worst_text ""
set mismatched {}
dict for {name figures} $slacks {
    set port [get_ports $name]
    foreach side {setup hold} figure $figures property {slack_max slack_min} {
        set model [get_property $port $property]
        if {$figure eq "INF" && $model eq "INF"} {
            continue
        }
        if {$figure eq "INF" || $model eq "INF"} {
            lappend mismatched "$name $side $figure/$model"
            continue
        }
        incr compared
        set difference [expr {abs($model - $figure)}]
        if {$difference > $worst} {
            set worst $difference
            set worst_text [format "%s %s %.2f against %.2f" $name $side $model $figure]
        }
        if {$difference > $tolerance} {
            lappend mismatched [format "%s %s %.2f/%.2f" $name $side $model $figure]
        }
    }
}
puts "note: [dict size $skipped] ports left out of the comparison: [lsort -dictionary [dict keys $skipped]]"
verdict [expr {$compared > 0 && ![llength $mismatched]}] [format \
    "liberty ss: %d port slacks within %.0f ps of the routed block, worst %.2f ps (%s), apart %s" \
    $compared $tolerance $worst $worst_text [listed [llength $mismatched] $mismatched]]

puts "handoff check: [expr {$failures ? "FAIL, $failures findings" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
