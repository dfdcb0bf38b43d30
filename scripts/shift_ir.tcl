source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $threads

proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

proc fail {message} {
    puts "shift ir: FAIL $message"
    exit 1
}

# The one clock that reaches a cell's inputs, by its group, or none.
proc clock_of {cell} {
    set names {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        foreach clock [get_property $pin clocks] {
            lappend names [get_name $clock]
        }
    }
    set names [lsort -unique $names]
    if {[llength $names] == 0} {
        return none
    }
    if {[llength $names] > 1} {
        fail "[get_full_name $cell] is clocked by [join $names {, }]"
    }
    regsub {^tree_} [lindex $names 0] {} name
    return $name
}

# Total power of report_power's groups, in watts.
proc power_groups {} {
    with_output_to_variable text {report_power -scene ss_shift -digits 4}
    set number {([-+0-9.eE]+)}
    set result [dict create]
    foreach group {Sequential Combinational Clock Macro Total} {
        if {![regexp -line "^$group\\s+$number\\s+$number\\s+$number\\s+$number" $text whole internal switching \
                leakage total]} {
            fail "no '$group' line in the power report"
        }
        dict set result $group $total
    }
    return $result
}

proc report_field {text label file} {
    if {![regexp "$label\\s*:\\s*(\[-+0-9.eE\]+)" $text whole value] || ![string is double -strict $value]} {
        fail "no '$label' in the analysis that wrote $file"
    }
    return $value
}

# Lowest VDD or highest VSS pin voltage of a voltage file: instance, x, y.
proc worst_point {file net} {
    set channel [open $file]
    gets $channel header
    set worst ""
    while {[gets $channel line] >= 0} {
        lassign [split $line ,] instance terminal layer x y volts
        if {![string is double -strict $volts]} {
            close $channel
            fail "$file: cannot read '$line'"
        }
        if {$worst eq "" || ($net eq "VDD" ? $volts < $worst : $volts > $worst)} {
            set worst $volts
            set point [list $instance $x $y]
        }
    }
    close $channel
    if {$worst eq ""} {
        fail "$file holds no voltage"
    }
    return $point
}

# A command that stops with an error fails the check too.
try {
    set groups_file [setting SHIFT_IR_GROUPS $results/scan/groups.txt]
    set source_files [dict create \
        VDD [setting SHIFT_IR_VDD_SOURCES $results/final/bumps_VDD.csv] \
        VSS [setting SHIFT_IR_VSS_SOURCES $results/final/bumps_VSS.csv]]
    set report_file [setting SHIFT_IR_REPORT $results/shift_ir/shift_ir.rpt]
    set supply_volts [setting SHIFT_IR_VOLTS ""]
    set drop_limit 0.03
    set load_factor 1.25

    # One shift edge of a group is spread over its own slot, one test_clk period of the shift constraints.
    set slot 2500.0
    set toggle_share 0.5

    if {![string is double -strict $supply_volts] || $supply_volts <= 0} {
        fail "no supply voltage given (SHIFT_IR_VOLTS)"
    }

    # GROUPS
    if {![file readable $groups_file]} {
        fail "cannot read $groups_file"
    }
    set flop_group [dict create]
    set group_source [dict create]
    set channel [open $groups_file]
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        if {[string trim $line] eq "" || [string match "#*" $line]} {
            continue
        }
        if {[catch {llength $line} count] || $count != 6 || [lindex $line 0] ni {0 1 2 3}} {
            fail "$groups_file:$number: cannot read '$line'"
        }
        lassign $line group shift_clock capture_clock chain instance source
        dict set flop_group $instance $group
        dict lappend group_source $group $source
    }
    close $channel
    foreach group {0 1 2 3} {
        if {![dict exists $group_source $group]} {
            fail "group $group has no flops in $groups_file"
        }
        set sources [lsort -unique [dict get $group_source $group]]
        if {[llength $sources] != 1} {
            fail "group $group has [llength $sources] clock sources in $groups_file: $sources"
        }
        dict set group_source $group [lindex $sources 0]
    }

    # BUMPS
    # VDD's sources must be at the supply voltage and VSS's at 0 V.
    set bump_count [dict create]
    dict for {net file} $source_files {
        if {![file readable $file]} {
            fail "cannot read $file"
        }
        set expected [expr {$net eq "VDD" ? $supply_volts : 0.0}]
        set count 0
        set channel [open $file]
        while {[gets $channel line] >= 0} {
            if {[string trim $line] eq ""} {
                continue
            }
            set fields [split [string map {" " ""} $line] ,]
            if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 3]]} {
                fail "$file: cannot read '$line'"
            }
            if {abs([lindex $fields 3] - $expected) > 1e-6} {
                fail "$file: source at [lindex $fields 3] V, not $expected V"
            }
            incr count
        }
        close $channel
        if {$count == 0} {
            fail "$file holds no source"
        }
        dict set bump_count $net $count
    }

    # DESIGN
    foreach file [list $results/final/final.odb $results/final/final.spef] {
        if {![file readable $file]} {
            fail "cannot read $file"
        }
    }
    read_db $results/final/final.odb
    foreach lib [concat [dict get $liberty SS] $macro_libs] {
        read_liberty $lib
    }
    define_scene ss_shift -liberty [concat [dict get $liberty SS] $macro_libs]
    read_spef $results/final/final.spef
    foreach {layer resistance} $top_layer_rc {
        set_layer_rc -layer $layer -resistance $resistance
    }

    # SHIFT MODE
    # Every input is still but test_clk. The resets are inactive while the chains shift.
    set_case_analysis 1 [get_ports {test_mode scan_en}]
    set_power_activity -input -activity 0
    set_power_activity -input_ports [get_ports {test_mode scan_en rst_n test_rst_n}] -activity 0 -duty 1
    create_clock -name test_clk -period $slot [get_ports test_clk]

    # REGISTERS BY TREE
    # Each register goes with the tree that clocks it, and the groups file must agree with the trees.
    set macros {}
    foreach master $macro_masters {
        lappend macros {*}[get_cells -quiet -filter "ref_name == $master" *]
    }
    set registers {}
    foreach cell [all_registers -cells] {
        if {[get_property $cell ref_name] ni $macro_masters} {
            lappend registers $cell
        }
    }

    foreach group {0 1 2 3} {
        set pin [get_pins -quiet [dict get $group_source $group]]
        if {[llength $pin] != 1} {
            fail "clock source [dict get $group_source $group] of group $group is not in the design"
        }
        create_clock -name tree_$group -period [expr {4 * $slot}] $pin
    }
    set_propagated_clock [all_clocks]

    set outputs [dict create]
    set register_count [dict create]
    set unlisted [dict create]
    set mismatched {}
    set listed 0
    foreach cell $registers {
        set name [get_full_name $cell]
        set clock [clock_of $cell]
        if {[dict exists $flop_group $name]} {
            incr listed
            if {$clock ne [dict get $flop_group $name]} {
                lappend mismatched "$name (group [dict get $flop_group $name], clocked by $clock)"
            }
        } else {
            dict incr unlisted $clock
        }
        dict lappend outputs $clock {*}[get_pins -of_objects $cell -filter "direction == output"]
        dict incr register_count $clock
    }
    if {$listed != [dict size $flop_group]} {
        fail "[expr {[dict size $flop_group] - $listed}] flops of $groups_file are not registers of the design"
    }
    if {[llength $mismatched] > 0} {
        fail "[llength $mismatched] flops of $groups_file are on another group's tree, first [lindex $mismatched 0]"
    }

    # CLOCK GATES
    # A gate that feeds a group's clock source opens once a round, in that group's slot. A gate on a group's tree opens
    # at each of the group's edges: scan_en holds the test enable of the SRAM gates high, and any other is taken as open.
    set gates [get_cells -filter "is_clock_gate" *]
    set gate_group [dict create]
    foreach group {0 1 2 3} {
        foreach cell [get_fanin -to [get_pins [dict get $group_source $group]] -flat -only_cells] {
            if {[get_property $cell is_clock_gate]} {
                dict set gate_group [get_full_name $cell] $group
            }
        }
    }
    set source_gates [dict size $gate_group]
    set held_gates 0
    set other_gates 0
    foreach cell $gates {
        set name [get_full_name $cell]
        if {[dict exists $gate_group $name]} {
            continue
        }
        set clock [clock_of $cell]
        dict set gate_group $name $clock
        set enable [get_pins -quiet -of_objects $cell -filter "lib_pin_name == SE"]
        if {[llength $enable] == 1 && [sta::pin_sim_logic_value $enable] eq "1"} {
            incr held_gates
        } elseif {$clock ne "none"} {
            incr other_gates
        }
    }
    foreach group {0 1 2 3} {
        delete_clock tree_$group
    }

    # GROUP LOADS
    # Half of the group's flops switch at its edge and its tree pulses once, both per slot, and the registers of
    # test_clk switch alike at each of its edges. The SRAMs neither read nor write, so their outputs are still, and
    # their clock pins follow their gates. The load on the grid is every cell's whole power times the factor,
    # leakage included, which scales the drop by exactly that factor.
    file mkdir [file dirname $report_file]
    set stem [file rootname $report_file]
    set rows {}
    set worst [dict create percent -1]
    set all_cells [get_cells *]
    set macro_outputs [get_pins -of_objects $macros -filter "direction == output"]
    foreach group {0 1 2 3} {
        create_clock -name slot_$group -period $slot [get_pins [dict get $group_source $group]]
        set_propagated_clock [get_clocks slot_$group]

        dict for {clock pins} $outputs {
            if {$clock eq $group} {
                set_power_activity -pins $pins -activity $toggle_share -clock slot_$group
            } elseif {$clock eq "test_clk"} {
                set_power_activity -pins $pins -activity $toggle_share -clock test_clk
            } else {
                set_power_activity -pins $pins -activity 0
            }
        }
        set_power_activity -pins $macro_outputs -activity 0
        dict for {name clock} $gate_group {
            set pin [get_pins -of_objects [get_cells $name] -filter "direction == output"]
            if {$clock eq $group} {
                set_power_activity -pins $pin -activity 2 -clock slot_$group
            } else {
                set_power_activity -pins $pin -activity 0
            }
        }

        set power 0.0
        set leakage 0.0
        foreach cell $all_cells {
            lassign [sta::instance_power $cell [sta::cmd_scene]] internal switching cell_leakage cell_power
            set_pdnsim_inst_power -inst [get_full_name $cell] -power [expr {$load_factor * $cell_power}] -corner ss_shift
            set power [expr {$power + $cell_power}]
            set leakage [expr {$leakage + $cell_leakage}]
        }
        set load [expr {$load_factor * $power}]
        set groups [power_groups]
        if {abs($power - [dict get $groups Total]) > 0.001 * $power} {
            fail "group $group: the cells sum to [format %.4e $power] W, the power report to [dict get $groups Total] W"
        }

        foreach net {VDD VSS} {
            set voltage_file ${stem}_group${group}_$net.csv
            with_output_to_variable text {analyze_power_grid -net $net -corner ss_shift \
                -vsrc [dict get $source_files $net] -voltage_file $voltage_file}
            set drop [report_field $text "Worstcase IR drop" $voltage_file]
            set drawn [report_field $text "Total power" $voltage_file]
            # The analysis gives three digits; a larger gap is a cell that has power and draws no current.
            if {abs($drawn - $load) > 0.01 * $load} {
                fail "group $group $net: the grid carries [format %.3e $drawn] W of the [format %.3e $load] W load"
            }
            set percent [expr {100.0 * $drop / $supply_volts}]
            lappend rows [list $group $net $groups $leakage $load $drop $percent [worst_point $voltage_file $net]]
            if {$percent > [dict get $worst percent]} {
                set worst [dict create percent $percent group $group net $net drop $drop]
            }
        }
        delete_clock slot_$group
    }

    # REPORT
    set verdict [expr {[dict get $worst percent] <= 100.0 * $drop_limit ? "PASS" : "FAIL"}]
    set counts [lmap clock [lsort [dict keys $register_count]] {
        string cat [expr {[string is integer $clock] ? "group $clock" : $clock}] " " [dict get $register_count $clock] \
            [expr {[dict exists $unlisted $clock] ? " ([dict get $unlisted $clock] not in the groups file)" : ""}]
    }]
    set lines [list \
        "Static drop of the shift load, generated by scripts/shift_ir.tcl." \
        "Database $results/final/final.odb with $results/final/final.spef, groups from $groups_file." \
        "Sources [dict get $source_files VDD] ([dict get $bump_count VDD]), [dict get $source_files VSS]\
            ([dict get $bump_count VSS])." \
        [format "Corner ss_shift (SS liberty), supply %.3f V, slot %.2f ns, %.0f%% of a group's flops switch at its edge." \
            $supply_volts [expr {$slot / 1000}] [expr {100 * $toggle_share}]] \
        "Registers by clock tree: [join $counts {, }]." \
        "Clock gates: $source_gates feed group clock sources, $held_gates are held open by scan_en,\
            $other_gates others are taken as open." \
        [format "Power by the power report's groups and in all (leakage is part of each) at 1.0 times, and the load\
            on the grid at %.2f times, leakage included." $load_factor] \
        "SRAM figures rest on the abstract macro model and are estimates." \
        "" \
        [format "%-5s %-4s %8s %8s %8s %8s %8s %8s %8s %8s %7s  %s" group rail "seq mW" "comb mW" "clock mW" \
            "macro mW" "leak mW" "power mW" "load mW" "drop mV" "drop %" "worst pin (um)"]]
    foreach row $rows {
        lassign $row group net groups leakage load drop percent point
        lassign $point instance x y
        lappend lines [format "%-5s %-4s %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.2f %7.2f  %s at (%.1f, %.1f)" \
            $group $net {*}[lmap key {Sequential Combinational Clock Macro} {expr {1e3 * [dict get $groups $key]}}] \
            [expr {1e3 * $leakage}] [expr {1e3 * [dict get $groups Total]}] [expr {1e3 * $load}] [expr {1e3 * $drop}] \
            $percent $instance $x $y]
    }
    lappend lines "" [format "shift ir: %s worst group %s %s %.2f mV, %.2f%% of %.3f V at %.2f times the load, limit %.0f%%" \
        $verdict [dict get $worst group] [dict get $worst net] [expr {1e3 * [dict get $worst drop]}] \
        [dict get $worst percent] $supply_volts $load_factor [expr {100 * $drop_limit}]]
    set channel [open $report_file w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
} on error {message} {
    fail "stopped: $message"
}
