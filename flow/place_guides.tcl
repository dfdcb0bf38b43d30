# LANE GUIDES
# Each lane's own units are held to its half of the die for the first placement, along its macro row, where its
# context register files, its descriptor and node-group SRAMs and its completion pins are. The shared units keep the
# middle band. Synthesis leaves logic cells without a unit's name, so a logic cell joins the lane that reaches it first
# through the wires from the named registers; a shared register stops the search like a lane's own.
# The fences come off again before the timing-driven placement, which starts from these places.

proc lane_of {name} {
    foreach {lane pattern} $::lane_patterns {
        if {[string match $pattern $name]} {
            return $lane
        }
    }
    return shared
}

# Labels every logic cell: a named cell takes the label that label_of gives its name, and a cell without a unit's name
# takes the label of the named cell that reaches it first through nets of at most lane_guide_fanout pins.
proc label_cells {block label_of} {
    set labels [dict create]
    set frontier {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE" || [string index [$inst getName] 0] eq "_"} {
            continue
        }
        set label [$label_of [$inst getName]]
        if {$label eq ""} {
            continue
        }
        dict set labels $inst $label
        lappend frontier $inst
    }
    while {[llength $frontier]} {
        set next {}
        foreach inst $frontier {
            set label [dict get $labels $inst]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $::lane_guide_fanout} {
                    continue
                }
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {[dict exists $labels $neighbour] || [[$neighbour getMaster] getType] ne "CORE"} {
                        continue
                    }
                    dict set labels $neighbour $label
                    lappend next $neighbour
                }
            }
        }
        set frontier $next
    }
    return $labels
}

proc label_lanes {block} {
    label_cells $block lane_of
}

proc place_lane_fences {block width height} {
    global dbu
    set labels [label_lanes $block]
    set fences {}
    foreach {lane shares} $::lane_bands {
        lassign $shares low high
        set y0 [expr {round($low * $height / $::y_grid) * $::y_grid}]
        set y1 [expr {round($high * $height / $::y_grid) * $::y_grid}]
        set box [list 0 [expr {round($y0 * $dbu)}] [expr {round($width * $dbu)}] [expr {round($y1 * $dbu)}]]
        set region [odb::dbRegion_create $block $lane]
        $region setRegionType EXCLUSIVE
        odb::dbBox_create $region {*}$box
        set group [odb::dbGroup_create $region $lane]
        set area 0.0
        dict for {inst label} $labels {
            if {$label eq $lane} {
                $group addInst $inst
                set master [$inst getMaster]
                set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
            }
        }
        puts [format "lane guide %s: %d cells, %.1f um2, y %.3f to %.3f" $lane [llength [$group getInsts]] $area \
            [expr {[lindex $box 1] / double($dbu)}] [expr {[lindex $box 3] / double($dbu)}]]
        lappend fences $region $group
    }
    return $fences
}

proc remove_lane_fences {fences} {
    foreach {region group} $fences {
        foreach inst [$group getInsts] {
            $group removeInst $inst
        }
        odb::dbGroup_destroy $group
        odb::dbRegion_destroy $region
    }
}
