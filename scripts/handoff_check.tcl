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
# Outline, keep-out and ports of the routed block, and its slacks in each corner and mode, from its own timing runs.
set corners {ss tt ff}
set modes {func shift capture}
proc read_figures {file} {
    set slacks {}
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        switch [lindex $line 0] {
            "" {}
            die { set ::die [lrange $line 1 4] }
            keepout { dict lappend ::keepout [lindex $line 1] [lrange $line 2 5] }
            port { dict set ::ports [lindex $line 1] [lindex $line 2] }
            slack { dict set slacks [lindex $line 1] [lrange $line end-1 end] }
            default { error "unknown line in $file: $line" }
        }
    }
    close $channel
    if {![dict size $slacks]} {
        error "$file has no slacks"
    }
    return $slacks
}
foreach corner $corners {
    foreach mode $modes {
        set routed($corner,$mode) [read_figures $::env(HANDOFF_CHECK_DIR)/routed_${corner}_$mode.txt]
        set modelled($corner,$mode) [read_figures $::env(HANDOFF_CHECK_WORK)/view_${corner}_$mode.txt]
    }
}
foreach name {die keepout ports} {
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

# Obstructions: every layer from M1 to M7 closed over the block but where the routed block has its own obstructions,
# which are the keep-out on M1 to M4 and the monitor's well and corridor above it.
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
    set holes [lsort -unique [expr {[dict exists $keepout $layer] ? [dict get $keepout $layer] : {}}]]
    if {$layer in $keepout_layers && ![llength $holes]} {
        verdict 0 "lef: no keep-out on $layer in the routed block"
        continue
    }
    set open_area 0.0
    set over_holes 0.0
    foreach hole $holes {
        lassign $hole hole_x0 hole_y0 hole_x1 hole_y1
        set open_area [expr {$open_area + ($hole_x1 - $hole_x0) * ($hole_y1 - $hole_y0)}]
        set over_holes [expr {$over_holes + [covered_area $boxes {*}$hole]}]
    }
    verdict [expr {$over_holes < 1e-6 && abs($covered - ($die_area - $open_area)) < 1e-3}] \
        [format "lef: %s obstructed over %.1f of %.1f um2, %.3f um2 over the block's %d openings" $layer $covered \
            [expr {$die_area - $open_area}] $over_holes [llength $holes]]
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
# Each view was timed in a session of its own, one mode's arcs at a time, in a wrapper of the block's ports under
# the mode's check SDC, as the routed block was at the same corner. Both runs budget every port at zero against its
# clock port. Each port's worst setup and hold slack must agree; a slack that one run has and the other not is a
# finding too.
foreach corner $corners {
    foreach mode $modes {
        set compared 0
        set unconstrained 0
        set worst 0.0
        set worst_text "none"
        set mismatched {}
        dict for {name figures} $routed($corner,$mode) {
            if {![dict exists $modelled($corner,$mode) $name]} {
                lappend mismatched "$name (not timed)"
                continue
            }
            foreach side {setup hold} figure $figures model [dict get $modelled($corner,$mode) $name] {
                if {$figure eq "INF" && $model eq "INF"} {
                    incr unconstrained
                    continue
                }
                if {$figure eq "INF" || $model eq "INF"} {
                    lappend mismatched "$name $side $model/$figure"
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
        verdict [expr {$compared > 0 && ![llength $mismatched]}] [format \
            "liberty %s: %s, %d slacks within %.0f ps of the routed block, %d unconstrained in both, worst %.2f ps (%s), apart %s" \
            $corner $mode $compared $tolerance $unconstrained $worst $worst_text [listed [llength $mismatched] $mismatched]]
    }
}

puts "handoff check: [expr {$failures ? "FAIL, $failures findings" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
