source [file join [file dirname [info script]] scan_groups.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE NET
set enable_port [$block findBTerm $::scan_enable_port]
if {$enable_port eq "NULL"} {
  error "scan swap: no port $::scan_enable_port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $::scan_enable_port]
  $enable_port connect $enable_net
}

# REGISTERS AND THEIR GROUPS
# Both DFFHQNx* and SDFHx* store QN = !D (SDFHx* with SE low), so every register keeps its polarity.
set flop_pattern {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$}
set groups [scan_register_groups $block $flop_pattern]

# Registers on the test clock itself belong to the group clock generator, which must keep running
# while the groups shift, so they stay without scan.
set swaps {}
set generator {}
set ungrouped {}
foreach {name result} $groups {
  lassign $result group source
  if {$group >= 0} {
    lappend swaps $name $group
  } elseif {$source eq $::scan_test_clock_port} {
    lappend generator $name
  } else {
    lappend ungrouped "$name ($source)"
  }
}

if {[llength $ungrouped] > 0} {
  error "scan swap: [llength $ungrouped] registers have no group clock, such as [lrange $ungrouped 0 4]"
}

# REGISTERS WITHOUT A SCAN TWIN
set unscannable {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name] && ![regexp $flop_pattern $master_name]} {
    lappend unscannable "[$inst getName] ($master_name)"
  }
}
if {[llength $unscannable] > 0} {
  error "scan swap: [llength $unscannable] registers have no scan twin, such as [lrange $unscannable 0 4]"
}

# SWAP
set group_count {0 0 0 0}
set master_count [dict create]
foreach {name group} $swaps {
  set inst [$block findInst $name]
  regexp $flop_pattern [[$inst getMaster] getName] -> strength threshold
  set scan_master_name SDFHx${strength}_ASAP7_75t_${threshold}
  set scan_master [$db findMaster $scan_master_name]
  if {$scan_master eq "NULL"} {
    error "scan swap: no master $scan_master_name for $name"
  }

  $inst rename "${name}.scan_swap"
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D QN} {
    set term [$inst findITerm $pin]
    set net [$term getNet]
    $term disconnect
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  $scan_inst setOrient [$inst getOrient]
  $scan_inst setLocation {*}[$inst getLocation]
  $scan_inst setPlacementStatus [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  # The stitch replaces SI. Until then it reads the register's own output, which pulls on no other cell
  # in the first global placement.
  set output [$scan_inst findITerm QN]
  set output_net [$output getNet]
  if {$output_net eq "NULL"} {
    set output_net [odb::dbNet_create $block "${name}.scan_out"]
    $output connect $output_net
  }
  [$scan_inst findITerm SI] connect $output_net
  [$scan_inst findITerm SE] connect $enable_net

  lset group_count $group [expr {[lindex $group_count $group] + 1}]
  dict incr master_count $scan_master_name
}

# REPORT
puts "scan swap: [expr {[llength $swaps] / 2}] registers to scan flops, [llength $generator] left on $::scan_test_clock_port"
for {set group 0} {$group < 4} {incr group} {
  puts [format "scan swap: group %d %6d flops" $group [lindex $group_count $group]]
}
foreach master [lsort [dict keys $master_count]] {
  puts [format "scan swap: %-22s %6d" $master [dict get $master_count $master]]
}
