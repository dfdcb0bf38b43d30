# GROUP CLOCK SOURCES
# A group clock leaves the clock generator through its clock mux (u_group_muxG), or through its
# gate (u_group_gateG) where the mux is bypassed.
set ::scan_group_source {(?:^|[./])u_group_(?:mux|gate)([0-3])[./]}
set ::scan_test_clock_port test_clk
set ::scan_enable_port scan_en
set ::scan_in_port scan_in
set ::scan_out_port scan_out
set ::scan_chain_count 16

# Walks back from a register's clock pin through buffers, inverters and clock gates. Returns the
# group number and the source: the group clock's driver, or the input port that the clock comes from.
proc scan_clock_group {clock_pin} {
  set pin $clock_pin
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$pin getNet]
    if {$net eq "NULL"} {
      return [list -1 unconnected]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} {
          return [list -1 [$port getName]]
        }
      }
      return [list -1 undriven]
    }
    set inst [$driver getInst]
    if {[regexp $::scan_group_source "[$inst getName]/" -> group]} {
      return [list $group "[$inst getName]/[[$driver getMTerm] getName]"]
    }
    set master [$inst getMaster]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set inputs {}
      foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
          lappend inputs $term
        }
      }
      if {[llength $inputs] != 1} {
        return [list -1 "logic [$inst getName] ([$master getName])"]
      }
      set next [lindex $inputs 0]
    }
    set pin $next
  }
  return [list -1 "clock path deeper than 64 cells"]
}

# Group of every register on the scan flop masters given by a pattern, as a dict from the
# instance name to {group source}. Spare flops, whose clock is tied, stay out of the chains.
proc scan_register_groups {block master_pattern} {
  set groups [dict create]
  set cache [dict create]
  foreach inst [$block getInsts] {
    if {![regexp $master_pattern [[$inst getMaster] getName]]} {
      continue
    }
    if {[string match "${::spare_prefix}_*" [$inst getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    set key [expr {$net eq "NULL" ? "" : [$net getName]}]
    if {$key eq "" || ![dict exists $cache $key]} {
      set result [scan_clock_group $clock_pin]
      if {$key ne ""} {
        dict set cache $key $result
      }
    } else {
      set result [dict get $cache $key]
    }
    dict set groups [$inst getName] $result
  }
  return $groups
}
