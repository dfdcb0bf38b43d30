# SPARE CELLS
# Clusters of spare gates for metal-only changes after tape-out, one at each point of a grid over the die. They are
# placed and fixed after the rows, taps and macros and before any of the function's cells, so that they take their
# room from the white space that the outline leaves. Each cluster's inputs are tied to its own tie-low cell, but for the
# flops' clocks, and its outputs are left open; its tie-high cell is a spare too. The scan steps leave the spare flops
# out of the chains by their name, and set_dont_touch keeps the repairs from sizing or removing any spare.
#
# Each cluster sits in one row, at the free stretch nearest its grid point: the search walks the rows outward from
# the point and, in each row, the sites outward from it, and takes the first stretch that overlaps no macro with its
# halo, no tap, no other spare and no blockage. A grid point whose search finds nothing within one pitch stops the run.

proc spare_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "spares: no cell $name"
    }
    return $master
}

# Boxes in database units that a cluster may not touch: placed instances (macros with their halos, and the channel that
# a macro's pin edge faces, which holds its clock gate and the hold buffers of its pins) and blockages.
proc spare_obstacles {block} {
    set boxes {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
            continue
        }
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            set x0 [expr {$x0 - [$halo xMin]}]
            set y0 [expr {$y0 - [$halo yMin]}]
            set x1 [expr {$x1 + [$halo xMax]}]
            set y1 [expr {$y1 + [$halo yMax]}]
        }
        if {[[$inst getMaster] isBlock]} {
            set channel [expr {round($::macro_pin_channel * $::dbu)}]
            if {[$inst getOrient] eq "MY"} {
                set x1 [expr {[$box xMax] + $channel}]
            } else {
                set x0 [expr {[$box xMin] - $channel}]
            }
        }
        lappend boxes [list $x0 $y0 $x1 $y1]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

proc spare_overlaps {boxes x0 y0 x1 y1} {
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
            return 1
        }
    }
    return 0
}

# The x of the free stretch of width in the row nearest to x, or "" if none lies within reach.
proc spare_find_x {row boxes x width reach} {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set row_x0 [$box xMin]
    set row_x1 [$box xMax]
    set start [expr {$row_x0 + $site * round(double($x - $width / 2 - $row_x0) / $site)}]
    for {set step 0} {$step * $site <= $reach} {incr step} {
        foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
            if {$candidate < $row_x0 || $candidate + $width > $row_x1} {
                continue
            }
            if {![spare_overlaps $boxes $candidate [$box yMin] [expr {$candidate + $width}] [$box yMax]]} {
                return $candidate
            }
        }
    }
    return ""
}

proc place_spare_clusters {width height} {
    global spare_prefix spare_max_pitch spare_cells spare_tie_low spare_tie_high spare_clock_pins dbu
    set block [ord::get_db_block]
    set columns [expr {int(ceil($width / $spare_max_pitch))}]
    set lines [expr {int(ceil($height / $spare_max_pitch))}]
    set pitch_x [expr {$width / $columns}]
    set pitch_y [expr {$height / $lines}]
    set masters [lmap name [concat $spare_tie_low $spare_tie_high $spare_cells] { spare_master $name }]
    set cluster_width 0
    foreach master $masters {
        incr cluster_width [$master getWidth]
    }
    set reach [expr {round(min($pitch_x, $pitch_y) * $dbu)}]
    set rows [$block getRows]
    set boxes [spare_obstacles $block]
    set clocks [lmap pin $spare_clock_pins {
        lassign [split $pin /] instance terminal
        set inst [$block findInst $instance]
        set net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm $terminal] getNet]}]
        if {$net eq "NULL"} {
            error "spares: no clock net at $pin"
        }
        set net
    }]
    set count 0
    set area 0.0
    for {set line 0} {$line < $lines} {incr line} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {round(($column + 0.5) * $pitch_x * $dbu)}]
            set y [expr {round(($line + 0.5) * $pitch_y * $dbu)}]
            set ranked [lsort -integer -index 0 [lmap row $rows {
                set box [$row getBBox]
                list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}] $row
            }]]
            set place ""
            foreach entry $ranked {
                lassign $entry distance row
                if {$distance > $reach} {
                    break
                }
                set found [spare_find_x $row $boxes $x $cluster_width $reach]
                if {$found ne ""} {
                    set place [list $row $found]
                    break
                }
            }
            if {$place eq ""} {
                error [format "spares: no room for a cluster within %.1f um of (%.1f, %.1f)" [expr {$reach / double($dbu)}] \
                    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
            }
            lassign $place row cell_x
            set cell_y [[$row getBBox] yMin]
            set orient [$row getOrient]
            set name [format "%s_%d_%d" $spare_prefix $column $line]
            set low [odb::dbNet_create $block ${name}_tie_low]
            set index 0
            foreach master $masters {
                set kind [string tolower [lindex [split [$master getName] x] 0]]
                set inst [odb::dbInst_create $block $master [format "%s_%02d_%s" $name $index $kind]]
                incr index
                $inst setOrient $orient
                $inst setLocation $cell_x $cell_y
                $inst setPlacementStatus FIRM
                foreach iterm [$inst getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getSigType] in {POWER GROUND}} {
                        continue
                    }
                    if {[$master getName] eq $spare_tie_low && [$mterm getIoType] eq "OUTPUT"} {
                        $iterm connect $low
                    } elseif {[$mterm getIoType] eq "INPUT" && [$iterm isClocked]} {
                        $iterm connect [lindex $clocks [expr {$count % [llength $clocks]}]]
                    } elseif {[$mterm getIoType] eq "INPUT"} {
                        $iterm connect $low
                    }
                }
                $inst setDoNotTouch 1
                set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
                incr cell_x [$master getWidth]
            }
            $low setDoNotTouch 1
            lappend boxes [list [lindex $place 1] $cell_y $cell_x [[$row getBBox] yMax]]
            incr count
        }
    }
    puts [format "spares: %d clusters on a grid of %d by %d, pitch %.2f by %.2f um, %d cells, %.1f um2" \
        $count $columns $lines $pitch_x $pitch_y [expr {$count * [llength $masters]}] $area]
}
