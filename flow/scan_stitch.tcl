source [file join [file dirname [info script]] scan_groups.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set scan_dir [file normalize [file join [file dirname [info script]] .. build fmr scan]]
if {[info exists ::env(SCAN_DIR)]} {
  set scan_dir $::env(SCAN_DIR)
} elseif {[info exists ::env(RESULTS)]} {
  set scan_dir $::env(RESULTS)/scan
}
file mkdir $scan_dir
if {[$block findInst scan_chain0_out] ne "NULL"} {
  error "scan stitch: the design is stitched already"
}

# PORTS
for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
  foreach port_name [list "$::scan_in_port\[$chain\]" "$::scan_out_port\[$chain\]"] {
    if {[$block findBTerm $port_name] eq "NULL"} {
      error "scan stitch: no port $port_name"
    }
  }
}

# SCAN FLOPS
set enable_net [[$block findBTerm $::scan_enable_port] getNet]
set groups [scan_register_groups $block {^SDFHx[0-9]_ASAP7_75t_[A-Z]+$}]
set flops {{} {} {} {}}
dict for {name result} $groups {
  lassign $result group source
  set inst [$block findInst $name]
  if {$group < 0} {
    error "scan stitch: $name has no group clock ($source)"
  }
  if {[[$inst findITerm SE] getNet] ne $enable_net} {
    error "scan stitch: SE of $name is not on $::scan_enable_port"
  }
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  set x [expr {$x + [$master getWidth] / 2}]
  set y [expr {$y + [$master getHeight] / 2}]
  set branch ""
  set clock_driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$clock_driver ne "NULL" && [regexp {^ICG} [[[$clock_driver getInst] getMaster] getName]]} {
    set branch [[$clock_driver getInst] getName]
  }
  lset flops $group [linsert [lindex $flops $group] end [list $name $x $y $source $branch]]
}
set total [dict size $groups]
if {$total < 2 * $::scan_chain_count} {
  error "scan stitch: only $total scan flops"
}

# SYNCHRONIZER FIRST STAGES
# A register whose D comes straight from an input port, or from a register on the test clock, is the
# first stage of a synchronizer. A chain must not end on one, so its scan output never carries a
# metastable value.
proc scan_first_stage {inst} {
  set pin [$inst findITerm D]
  while {1} {
    set net [$pin getNet]
    if {$net eq "NULL"} {
      return 0
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [expr {[llength [$net getBTerms]] > 0}]
    }
    set source [$driver getInst]
    set clock [$source findITerm CLK]
    if {$clock ne "NULL"} {
      if {[regexp {^ICG} [[$source getMaster] getName]]} {
        return 0
      }
      return [expr {[lindex [scan_clock_group $clock] 1] eq $::scan_test_clock_port}]
    }
    set inputs {}
    foreach term [$source getITerms] {
      if {[$term isInputSignal]} {
        lappend inputs $term
      }
    }
    if {[llength $inputs] != 1} {
      return 0
    }
    set pin [lindex $inputs 0]
  }
}

# PLACEMENT ORDER
# A group is walked in a serpentine of horizontal bands, the band height chosen for the shortest walk
# through its flops.
proc scan_serpentine {members} {
  if {[llength $members] == 0} {
    return {}
  }
  set xs [lmap member $members {lindex $member 2}]
  set ys [lmap member $members {lindex $member 3}]
  set x_low [tcl::mathfunc::min {*}$xs]
  set y_low [tcl::mathfunc::min {*}$ys]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - $x_low)}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - $y_low)}]
  set bands [expr {max(1, int(round($height / sqrt(3.0 * $width * $height / [llength $members]))))}]
  set keyed {}
  foreach member $members {
    set band [expr {min($bands - 1, int(([lindex $member 3] - $y_low) * $bands / $height))}]
    set along [expr {$band % 2 == 0 ? [lindex $member 2] : -[lindex $member 2]}]
    lappend keyed [list $band $along $member]
  }
  return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
}

# A walk from flop to flop, each step to the nearest flop not yet taken, where a flop behind another clock gate counts
# as scan_branch_penalty um farther: a scan path between gated branches sees their skew in shift and may need hold
# cells, and a walk by gate alone doubled the chains' wire. Flops on no gate belong to no branch. The search looks
# through squares of scan_area_bin um, ring by ring, until no nearer flop can remain.
proc scan_walk {members} {
  set bin [expr {$::scan_area_bin * $::dbu}]
  set penalty [expr {$::scan_branch_penalty * $::dbu}]
  set squares [dict create]
  set index 0
  set start 0
  foreach member $members {
    lassign $member - - x y - branch
    dict lappend squares "[expr {int($x / $bin)}],[expr {int($y / $bin)}]" $index
    if {$y < [lindex $members $start 3] || ($y == [lindex $members $start 3] && $x < [lindex $members $start 2])} {
      set start $index
    }
    incr index
  }
  set taken [dict create $start 1]
  set square "[expr {int([lindex $members $start 2] / $bin)}],[expr {int([lindex $members $start 3] / $bin)}]"
  dict set squares $square [lsearch -all -inline -exact -not [dict get $squares $square] $start]
  set walk [list [lindex $members $start]]
  set current $start
  while {[llength $walk] < [llength $members]} {
    lassign [lindex $members $current] - - x y - branch
    set column [expr {int($x / $bin)}]
    set line [expr {int($y / $bin)}]
    set best -1
    set best_cost 0
    for {set ring 0} {$best < 0 || ($ring - 1) * $bin <= $best_cost} {incr ring} {
      for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
        for {set j [expr {$line - $ring}]} {$j <= $line + $ring} {incr j} {
          if {max(abs($i - $column), abs($j - $line)) != $ring || ![dict exists $squares "$i,$j"]} {
            continue
          }
          foreach other [dict get $squares "$i,$j"] {
            lassign [lindex $members $other] - - other_x other_y - other_branch
            set cost [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {$other_branch ne $branch || $branch eq ""} {
              set cost [expr {$cost + $penalty}]
            }
            if {$best < 0 || $cost < $best_cost} {
              set best $other
              set best_cost $cost
            }
          }
        }
      }
      if {$ring > 4096} {
        error "scan stitch: no flop left to walk to"
      }
    }
    lassign [lindex $members $best] - - best_x best_y
    set square "[expr {int($best_x / $bin)}],[expr {int($best_y / $bin)}]"
    dict set squares $square [lsearch -all -inline -exact -not [dict get $squares $square] $best]
    lappend walk [lindex $members $best]
    set current $best
  }
  set changes 0
  foreach before [lrange $walk 0 end-1] after [lrange $walk 1 end] {
    if {[lindex $before 5] ne [lindex $after 5] || [lindex $before 5] eq ""} {
      incr changes
    }
  }
  puts "scan stitch: group [lindex $walk 0 1] walked through [llength $walk] flops, $changes steps outside one gate's branch"
  return $walk
}

# Takes count flops from the pool, each the nearest to the one before, starting at an anchor flop.
# Returns the flops taken and the rest of the pool.
proc scan_nearest {anchor pool count} {
  set taken {}
  lassign $anchor - - x y
  for {set step 0} {$step < $count} {incr step} {
    set best -1
    set best_distance 0
    set index 0
    foreach member $pool {
      set distance [expr {abs([lindex $member 2] - $x) + abs([lindex $member 3] - $y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set member [lindex $pool $best]
    set pool [lreplace $pool $best $best]
    lappend taken $member
    lassign $member - - x y
  }
  return [list $taken $pool]
}

# CHAIN LENGTHS
# Chain c belongs to group c / 4. Lengths differ by one flop at most, the longer chains going to the
# groups with the most flops.
set chain_length [dict create]
set length [expr {$total / $::scan_chain_count}]
set extra [expr {$total % $::scan_chain_count}]
set per_group [expr {$::scan_chain_count / 4}]
set by_size [lsort -integer -decreasing -index 1 [lmap group {0 1 2 3} {list $group [llength [lindex $flops $group]]}]]
set ranked {}
foreach item $by_size {
  for {set index 0} {$index < $per_group} {incr index} {
    lappend ranked [expr {[lindex $item 0] * $per_group + $index}]
  }
}
foreach chain $ranked {
  dict set chain_length $chain [expr {$length + ($extra > 0 ? 1 : 0)}]
  incr extra -1
}

# CHAINS
# A group with fewer flops than its chains hold fills them from groups with more. Flops of a later
# group go at the head of a chain and flops of an earlier group at its tail, because a chain may
# cross only from a group that pulses later to one that pulses earlier. Each borrowed piece is
# walked from the nearest end of the chain.
set chains [dict create]
set pool [dict create]
set surplus [dict create]
set needs {}
foreach group {0 1 2 3} {
  set members [lmap member [lindex $flops $group] {linsert $member 1 $group}]
  set walk [expr {$::scan_order_by_branch ? [scan_walk $members] : [scan_serpentine $members]}]
  set capacity 0
  for {set index 0} {$index < $per_group} {incr index} {
    incr capacity [dict get $chain_length [expr {$group * $per_group + $index}]]
  }
  if {[llength $walk] > $capacity} {
    dict set pool $group $walk
    dict set surplus $group [expr {[llength $walk] - $capacity}]
    continue
  }
  set start 0
  for {set index 0} {$index < $per_group} {incr index} {
    set chain [expr {$group * $per_group + $index}]
    set share [expr {[llength $walk] / $per_group + ($index < [llength $walk] % $per_group ? 1 : 0)}]
    dict set chains $chain [lrange $walk $start [expr {$start + $share - 1}]]
    incr start $share
    lappend needs [list $chain $group [expr {[dict get $chain_length $chain] - $share}]]
  }
}

foreach need $needs {
  lassign $need chain group missing
  set donors [lsort -integer -index 1 [lmap donor [dict keys $surplus] {list $donor [expr {abs($donor - $group)}]}]]
  foreach item $donors {
    set donor [lindex $item 0]
    set count [expr {min($missing, [dict get $surplus $donor])}]
    if {$count == 0} {
      continue
    }
    set members [dict get $chains $chain]
    if {[llength $members] == 0} {
      set members [lrange [dict get $pool $donor] 0 0]
      dict set pool $donor [lrange [dict get $pool $donor] 1 end]
      incr count -1
      incr missing -1
      dict incr surplus $donor -1
    }
    if {$donor < $group} {
      lassign [scan_nearest [lindex $members end] [dict get $pool $donor] $count] taken rest
      set members [concat $members $taken]
    } else {
      lassign [scan_nearest [lindex $members 0] [dict get $pool $donor] $count] taken rest
      set members [concat [lreverse $taken] $members]
    }
    set members [lsort -integer -decreasing -index 1 $members]
    dict set chains $chain $members
    dict set pool $donor $rest
    dict incr surplus $donor -$count
    incr missing -$count
  }
  if {$missing > 0} {
    error "scan stitch: chain $chain is $missing flops short"
  }
}

dict for {group walk} $pool {
  set start 0
  for {set index 0} {$index < $per_group} {incr index} {
    set chain [expr {$group * $per_group + $index}]
    set size [dict get $chain_length $chain]
    dict set chains $chain [lrange $walk $start [expr {$start + $size - 1}]]
    incr start $size
  }
}

# A chain must not end on a synchronizer's first stage: one is moved to the end from earlier in the
# chain's last group.
foreach chain [lsort -integer [dict keys $chains]] {
  set members [dict get $chains $chain]
  set size [llength $members]
  set last [expr {$size - 1}]
  set last_group [lindex $members end 1]
  while {$last >= 0 && ([lindex $members $last 1] != $last_group
      || [scan_first_stage [$block findInst [lindex $members $last 0]]])} {
    incr last -1
  }
  if {$last < 0} {
    error "scan stitch: chain $chain has no flop to end on"
  }
  if {$last != $size - 1} {
    set before_last [lrange $members 0 [expr {$last - 1}]]
    set after_last [lrange $members [expr {$last + 1}] end]
    set members [concat $before_last $after_last [list [lindex $members $last]]]
    dict set chains $chain $members
  }
}

# STITCH
# Each flop's QN feeds the next flop's SI, so a bit is inverted at every flop of the chain. At a
# crossing the bit passes a lockup latch, open while the upstream group clock is low, which holds it
# until that clock has fallen.
proc scan_new_inst {master_name name x y} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "scan stitch: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc scan_remove_unloaded {net} {
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver [$net getFirstOutput]
  odb::dbNet_destroy $net
  if {$driver eq "NULL"} {
    return
  }
  set inst [$driver getInst]
  foreach term [$inst getITerms] {
    set other [$term getNet]
    if {[$term isOutputSignal] && $other ne "NULL"} {
      return
    }
  }
  set inputs {}
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      lappend inputs [$term getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach input $inputs {
    scan_remove_unloaded $input
  }
}

set chains_file [open $scan_dir/chains.txt w]
set groups_file [open $scan_dir/groups.txt w]
puts $chains_file "# chain bit kind instance group clock polarity"
puts $groups_file "# group shift_clock capture_clock chain instance clock_source"
set latches 0
set crossings {}
set group_lines {}
set wire_length 0
foreach chain [lsort -integer [dict keys $chains]] {
  set members [dict get $chains $chain]
  set port [$block findBTerm "$::scan_in_port\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "$::scan_in_port\[$chain\]"]
    $port connect $net
  }
  set previous_group -1
  set previous_inst NULL
  set bit 0
  foreach member $members {
    lassign $member name group x y
    set inst [$block findInst $name]
    if {$previous_inst ne "NULL"} {
      set wire_length [expr {$wire_length + abs($x - $previous_x) + abs($y - $previous_y)}]
    }
    set previous_x $x
    set previous_y $y
    set threshold [lindex [split [[$inst getMaster] getName] _] end]

    if {$previous_group >= 0 && $group != $previous_group} {
      if {$group > $previous_group} {
        error "scan stitch: chain $chain crosses from group $previous_group to $group"
      }
      set latch_name "scan_chain${chain}_lockup[llength [lsearch -all -index 0 $crossings $chain]]"
      set latch [scan_new_inst DLLx1_ASAP7_75t_$threshold $latch_name $x $y]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      set net [odb::dbNet_create $block "${latch_name}_q"]
      [$latch findITerm Q] connect $net
      $latch setDoNotTouch 1
      lappend crossings [list $chain $previous_group $group $latch_name]
      puts $chains_file "$chain - latch $latch_name $previous_group shift_clk_$previous_group ."
      incr latches
    }

    set scan_in [$inst findITerm SI]
    $scan_in disconnect
    $scan_in connect $net
    set net [[$inst findITerm QN] getNet]
    set polarity [expr {$bit % 2 == 0 ? "-" : "+"}]
    set netlist_name [string map {\\ {}} $name]
    puts $chains_file "$chain $bit flop $netlist_name $group shift_clk_$group $polarity"
    lappend group_lines [list $group "$group shift_clk_$group capture_clk_$group $chain $netlist_name [string map {\\ {}} [lindex [dict get $groups $name] 1]]"]
    set previous_group $group
    set previous_inst $inst
    incr bit
  }

  set port [$block findBTerm "$::scan_out_port\[$chain\]"]
  set old_net [$port getNet]
  if {$old_net ne "NULL"} {
    $port disconnect
    scan_remove_unloaded $old_net
  }
  set out_net [odb::dbNet_create $block "$::scan_out_port\[$chain\]"]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block "scan_chain${chain}_out"]
  }
  $port connect $out_net
  lassign [$previous_inst getLocation] x y
  set buffer [scan_new_inst BUFx2_ASAP7_75t_$threshold "scan_chain${chain}_out" $x $y]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
}
foreach line [lsort -integer -index 0 $group_lines] {
  puts $groups_file [lindex $line 1]
}
close $chains_file
close $groups_file

# REPORT
set lengths [lmap chain [lsort -integer [dict keys $chains]] {llength [dict get $chains $chain]}]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts "scan stitch: $total flops in $::scan_chain_count chains, lengths $shortest to $longest"
foreach chain [lsort -integer [dict keys $chains]] {
  set members [dict get $chains $chain]
  set count {0 0 0 0}
  foreach member $members {
    set group [lindex $member 1]
    lset count $group [expr {[lindex $count $group] + 1}]
  }
  puts [format "scan stitch: chain %2d length %5d groups 0-3 %s" $chain [llength $members] $count]
}
foreach crossing $crossings {
  lassign $crossing chain from to latch
  puts "scan stitch: chain $chain crosses from group $from to $to through $latch"
}
puts "scan stitch: [llength $crossings] crossings, $latches lockup latches"
puts [format "scan stitch: %.0f um between the flops of all chains" [expr {double($wire_length) / [$block getDbUnitsPerMicron]}]]
if {$longest > 1.05 * $shortest} {
  error "scan stitch: chain lengths $shortest to $longest differ by more than 5%"
}
