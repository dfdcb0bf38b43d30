source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $threads

proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

proc fail {message} {
    puts "ir loads: FAIL $message"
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

proc report_total {scene} {
    with_output_to_variable text {report_power -scene $scene -digits 4}
    if {![regexp -line {^Total\s+[-+0-9.eE]+\s+[-+0-9.eE]+\s+[-+0-9.eE]+\s+([-+0-9.eE]+)} $text whole total]} {
        fail "no 'Total' line in the power report of $scene"
    }
    return $total
}

proc report_field {text label file} {
    if {![regexp "$label\\s*:\\s*(\[-+0-9.eE\]+)" $text whole value] || ![string is double -strict $value]} {
        fail "no '$label' in the analysis that wrote $file"
    }
    return $value
}

# An integer with commas between the thousands.
proc grouped {number} {
    regsub -all {\d(?=(\d{3})+$)} $number {&,}
}

# One line of the drop table.
proc row_line {row verdict} {
    lassign [dict get $row point] instance x y
    format "%-16s %-6s %-5s %-4s %8.3f %8.3f %8.2f %7.2f  %-7s (%.1f, %.1f) %s" \
        [dict get $row load] [dict get $row scene] [dict get $row scale] [dict get $row net] \
        [expr {1e3 * [dict get $row power]}] [expr {1e3 * [dict get $row sram]}] \
        [expr {1e3 * [dict get $row drop]}] [dict get $row percent] $verdict $x $y $instance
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

# Every cell's power at the scene, the SRAMs' from the given dict in watts: the standard cells' sum, the SRAMs' sum
# and a list of instance and power.
proc cell_powers {scene sram_power} {
    global all_cells macro_names
    set scene_object [sta::find_scene $scene]
    set cells 0.0
    set sram 0.0
    set reported 0.0
    set powers {}
    foreach cell $all_cells {
        set name [get_full_name $cell]
        lassign [sta::instance_power $cell $scene_object] internal switching leakage power
        set reported [expr {$reported + $power}]
        if {[dict exists $macro_names $name]} {
            set power [dict get $sram_power $name]
            set sram [expr {$sram + $power}]
        } else {
            set cells [expr {$cells + $power}]
        }
        lappend powers $name $power
    }
    set total [report_total $scene]
    if {abs($reported - $total) > 0.001 * $total} {
        fail "$scene: the cells sum to [format %.4e $reported] W, the power report to $total W"
    }
    return [list $cells $sram $powers]
}

# Solves both rails at each scale and keeps one row a rail and scale.
proc solve {load scene powers scales cells sram} {
    global directory bump_files corner_volts rows
    set volts [dict get $corner_volts $scene]
    foreach scale $scales {
        foreach {name power} $powers {
            set_pdnsim_inst_power -inst $name -power [expr {$scale * $power}] -corner $scene
        }
        set load_watts [expr {$scale * ($cells + $sram)}]
        foreach net {VDD VSS} {
            set voltage_file $directory/${load}_${scene}_${scale}_$net.csv
            with_output_to_variable text {analyze_power_grid -net $net -corner $scene \
                -vsrc [dict get $bump_files $scene $net] -voltage_file $voltage_file}
            set drop [report_field $text "Worstcase IR drop" $voltage_file]
            set drawn [report_field $text "Total power" $voltage_file]
            # The analysis gives three digits; a larger gap is a cell that has power and draws no current.
            if {abs($drawn - $load_watts) > 0.01 * $load_watts} {
                fail "$load $scene $net: the grid carries [format %.3e $drawn] W of the [format %.3e $load_watts] W load"
            }
            lappend rows [dict create load $load scene $scene scale $scale net $net volts $volts \
                power $load_watts sram [expr {$scale * $sram}] drop $drop percent [expr {100.0 * $drop / $volts}] \
                point [worst_point $voltage_file $net] file $voltage_file]
        }
    }
}

# Activities of a slot in which the given groups shift, and the SRAM power of the slot in watts. Half of the
# flops of each group switch at its edge and its tree pulses once, and the registers of test_clk switch alike at each
# of its edges. The SRAMs neither read nor write. Those on a shifting group's tree take the full-rate figure times one
# edge in a slot against one a clk period, and the others take their leakage.
proc shift_slot {groups scene} {
    global outputs gate_group macro_names macro_group macro_outputs group_source sram_full_rate slot period \
        toggle_share
    foreach clock [get_clocks -quiet slot_*] {
        delete_clock $clock
    }
    foreach group $groups {
        create_clock -name slot_$group -period $slot [get_pins [dict get $group_source $group]]
        set_propagated_clock [get_clocks slot_$group]
    }
    dict for {clock pins} $outputs {
        if {$clock in $groups} {
            set_power_activity -pins $pins -activity $toggle_share -clock slot_$clock
        } elseif {$clock eq "test_clk"} {
            set_power_activity -pins $pins -activity $toggle_share -clock test_clk
        } else {
            set_power_activity -pins $pins -activity 0
        }
    }
    set_power_activity -pins $macro_outputs -activity 0
    dict for {name clock} $gate_group {
        set pin [get_pins -of_objects [get_cells $name] -filter "direction == output"]
        if {$clock in $groups} {
            set_power_activity -pins $pin -activity 2 -clock slot_$clock
        } else {
            set_power_activity -pins $pin -activity 0
        }
    }
    set scene_object [sta::find_scene $scene]
    set sram_power [dict create]
    dict for {name master} $macro_names {
        if {[dict get $macro_group $name] in $groups} {
            dict set sram_power $name [expr {[dict get $sram_full_rate $master] * $period / $slot}]
        } else {
            lassign [sta::instance_power [get_cells $name] $scene_object] internal switching leakage
            dict set sram_power $name $leakage
        }
    }
    return $sram_power
}

# A command that stops with an error fails the check too.
try {
    set directory [file normalize [setting IR_LOADS_DIR $results/ir]]
    set report_file $directory/ir_loads.rpt
    set activity_file [setting IR_ACTIVITY $directory/activity.tsv]
    set groups_file [setting IR_GROUPS $results/scan/groups.txt]
    set bump_inputs [dict create \
        VDD [setting IR_BUMPS_VDD $results/final/bumps_VDD.csv] \
        VSS [setting IR_BUMPS_VSS $results/final/bumps_VSS.csv]]
    set drop_limit 0.03
    set judged_scale 1.25
    set scales {1.0 1.25}

    # CORNERS
    # TT at 0.7 V is the corner of sign-off's IR check, and SS at 0.63 V the setup corner and the lowest supply.
    set corner_volts [dict create tt 0.70 ss 0.63]
    set corner_liberty [dict create tt TT ss SS]

    # SRAM power at full rate in watts, leakage included
    set sram_full_rate [dict create fakeram_32x46 0.002 fakeram7_256x32 0.004 fakeregfile_128x64 0.004]

    # A shift edge of a group is spread over its own slot, one test_clk period of the shift constraints.
    set slot 2500.0
    set period 1000.0
    set toggle_share 0.5

    file mkdir $directory

    # BUMPS
    # The bump files give the places and pad sizes; each corner gets its own copy at its own supply.
    set bump_files [dict create]
    set bump_count [dict create]
    dict for {net file} $bump_inputs {
        if {![file readable $file]} {
            fail "cannot read $file"
        }
        set bumps {}
        set channel [open $file]
        while {[gets $channel line] >= 0} {
            if {[string trim $line] eq ""} {
                continue
            }
            set fields [split [string map {" " ""} $line] ,]
            if {[llength $fields] != 4 || 0 in [lmap field $fields {string is double -strict $field}]} {
                fail "$file: cannot read '$line'"
            }
            lappend bumps [lrange $fields 0 2]
        }
        close $channel
        if {[llength $bumps] == 0} {
            fail "$file holds no bump"
        }
        dict set bump_count $net [llength $bumps]
        dict for {scene volts} $corner_volts {
            set copy $directory/bumps_${scene}_$net.csv
            set channel [open $copy w]
            foreach bump $bumps {
                puts $channel [format "%.3f, %.3f, %.3f, %.3f" {*}$bump [expr {$net eq "VDD" ? $volts : 0.0}]]
            }
            close $channel
            dict set bump_files $scene $net $copy
        }
    }

    # ACTIVITY
    if {![file readable $activity_file]} {
        fail "cannot read $activity_file"
    }
    set activity [dict create register {} macro {} port {}]
    set window ""
    set channel [open $activity_file]
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        if {[regexp {^# window (\S+) (\S+) ns, (\S+) cycles} $line whole start end cycles]} {
            set window [list $start $end $cycles]
            continue
        }
        if {[string match "#*" $line]} {
            continue
        }
        set fields [split $line \t]
        lassign $fields kind instance pin rate duty
        if {[llength $fields] != 5 || $kind ni {register macro port} || ![string is double -strict $rate]
                || ![string is double -strict $duty]} {
            fail "$activity_file:$number: cannot read '$line'"
        }
        dict set activity $kind "$instance/$pin" [list $rate $duty]
    }
    close $channel
    if {$window eq "" || [dict size [dict get $activity register]] == 0} {
        fail "$activity_file gives no window or no register"
    }

    # GROUPS
    if {![file readable $groups_file]} {
        fail "cannot read $groups_file"
    }
    set flop_group [dict create]
    set group_source [dict create]
    set group_clock [dict create]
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
        dict set group_clock $group $shift_clock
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

    # DESIGN
    foreach file [list $results/final/final.odb $results/final/final.spef] {
        if {![file readable $file]} {
            fail "cannot read $file"
        }
    }
    # The final report extracts the parasitics after the database is written, so older ones belong to another layout.
    if {[file mtime $results/final/final.spef] < [file mtime $results/final/final.odb]} {
        fail "$results/final/final.spef is older than $results/final/final.odb"
    }
    read_db $results/final/final.odb
    foreach vt {RVT LVT} {
        foreach part $liberty_parts {
            dict lappend liberty TT $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list VT $vt CORNER TT] $part]
        }
    }
    foreach scene {tt ss} {
        foreach lib [dict get $liberty [dict get $corner_liberty $scene]] {
            read_liberty $lib
        }
    }
    foreach lib $macro_libs {
        read_liberty $lib
    }
    foreach scene {tt ss} {
        define_scene $scene -liberty [concat [dict get $liberty [dict get $corner_liberty $scene]] $macro_libs]
    }
    read_spef $results/final/final.spef
    foreach {layer resistance} $top_layer_rc {
        set_layer_rc -layer $layer -resistance $resistance
    }

    set all_cells [get_cells *]
    set macros {}
    set macro_names [dict create]
    foreach master $macro_masters {
        foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
            lappend macros $cell
            dict set macro_names [get_full_name $cell] $master
        }
    }
    if {[dict size $macro_names] == 0} {
        fail "no SRAM in the design"
    }
    set registers {}
    foreach cell [all_registers -cells] {
        if {[get_property $cell ref_name] ni $macro_masters} {
            lappend registers $cell
        }
    }
    set gates [get_cells -filter "is_clock_gate" *]
    set rows {}
    set notes {}

    # FUNCTIONAL PEAK
    # Sustained triple-replicated writes on both lanes with egress full, from the bench's write workload. Each
    # register output and SRAM output takes its rate and duty over the bench's window, and every input port its
    # own; the logic between takes the rates that the power analysis propagates. The clock trees and the SRAM clock
    # gates switch at every edge.
    create_clock -name clk -period $period [get_ports clk]
    create_clock -name test_clk -period $slot [get_ports test_clk]
    set_propagated_clock [all_clocks]
    set_case_analysis 0 [get_ports {test_mode scan_en}]
    set_power_activity -input -activity 0
    set_power_activity -input_ports [get_ports {rst_n test_rst_n}] -activity 0 -duty 1

    set annotated 0
    set unannotated {}
    foreach cell $registers {
        set name [get_full_name $cell]
        set found 0
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
            set key "$name/[get_property $pin lib_pin_name]"
            if {[dict exists $activity register $key]} {
                lassign [dict get $activity register $key] rate duty
                set_power_activity -pins $pin -activity $rate -duty $duty -clock clk
                set found 1
            }
        }
        if {$found} {
            incr annotated
        } else {
            lappend unannotated $name
        }
    }
    if {$annotated != [dict size [dict get $activity register]]} {
        fail "[expr {[dict size [dict get $activity register]] - $annotated}] registers of $activity_file are not\
            in the design"
    }
    set macro_pins 0
    foreach pin [get_pins -of_objects $macros -filter "direction == output"] {
        set key [get_full_name [get_cells -of_objects $pin]]/[get_property $pin lib_pin_name]
        if {![dict exists $activity macro $key]} {
            fail "no activity for the SRAM output $key"
        }
        lassign [dict get $activity macro $key] rate duty
        set_power_activity -pins $pin -activity $rate -duty $duty -clock clk
        incr macro_pins
    }
    set input_ports 0
    foreach port [get_ports -filter "direction == input" *] {
        set name [get_full_name $port]
        if {$name in {clk test_clk rst_n test_rst_n test_mode scan_en}} {
            continue
        }
        if {![dict exists $activity port "-/$name"]} {
            fail "no activity for the input $name"
        }
        lassign [dict get $activity port "-/$name"] rate duty
        set_power_activity -input_ports $port -activity $rate -duty $duty -clock clk
        incr input_ports
    }
    lappend notes [format "Functional peak: bench window %s to %s ns (%s cycles of clk); %d register outputs, %d\
        SRAM outputs and %d inputs annotated; %d registers left to the propagated rates (%s)." {*}$window \
        $annotated $macro_pins $input_ports [llength $unannotated] [join [lrange $unannotated 0 2] {, }]]

    set sram_power [dict create]
    dict for {name master} $macro_names {
        dict set sram_power $name [dict get $sram_full_rate $master]
    }
    foreach scene {tt ss} {
        lassign [cell_powers $scene $sram_power] cells sram powers
        solve func $scene $powers $scales $cells $sram
    }

    # SHIFT
    # Every input is still but test_clk, and the resets are inactive while the chains shift.
    foreach clock [all_clocks] {
        delete_clock $clock
    }
    set_case_analysis 1 [get_ports {test_mode scan_en}]
    set_power_activity -input_ports [get_ports -filter "direction == input" *] -activity 0
    set_power_activity -input_ports [get_ports {test_mode scan_en rst_n test_rst_n}] -activity 0 -duty 1
    create_clock -name test_clk -period $slot [get_ports test_clk]

    # REGISTERS BY TREE
    # Each register and SRAM goes with the tree that clocks it, and the groups file must agree with the trees.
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
    set macro_group [dict create]
    foreach cell $macros {
        dict set macro_group [get_full_name $cell] [clock_of $cell]
    }

    # CLOCK GATES
    # A gate that feeds a group's clock source opens once a round, in that group's slot. A gate on a group's tree opens
    # at each of the group's edges: scan_en holds the test enable of the SRAM gates high, and any other is taken as open.
    set gate_group [dict create]
    foreach group {0 1 2 3} {
        foreach cell [get_fanin -to [get_pins [dict get $group_source $group]] -flat -only_cells] {
            if {[get_property $cell is_clock_gate]} {
                dict set gate_group [get_full_name $cell] $group
            }
        }
    }
    foreach cell $gates {
        set name [get_full_name $cell]
        if {![dict exists $gate_group $name]} {
            dict set gate_group $name [clock_of $cell]
        }
    }
    foreach group {0 1 2 3} {
        delete_clock tree_$group
    }
    set register_trees {}
    foreach clock [lsort [dict keys $register_count]] {
        if {[string is integer $clock]} {
            lappend register_trees "group $clock [dict get $register_count $clock]"
        } else {
            lappend register_trees "$clock [dict get $register_count $clock]"
        }
    }
    set macro_trees {}
    foreach clock [lsort -unique [dict values $macro_group]] {
        set count [llength [lsearch -all -exact [dict values $macro_group] $clock]]
        lappend macro_trees "group $clock $count"
    }
    lappend notes "Shift: registers by tree [join $register_trees {, }]; SRAMs by tree [join $macro_trees {, }]."

    # GROUP LOADS
    # Each group is solved in its own slot. The slot with all four groups and the slot with none are only for the
    # schedule table.
    set macro_outputs [get_pins -of_objects $macros -filter "direction == output"]
    set shift_rows {}
    set schedule {}
    foreach scene {tt ss} {
        set worst ""
        foreach group {0 1 2 3} {
            lassign [cell_powers $scene [shift_slot [list $group] $scene]] cells sram powers
            lappend schedule [list $scene $group $cells $sram]
            set before [llength $rows]
            solve shift$group $scene $powers [list $judged_scale] $cells $sram
            set group_rows [lrange $rows $before end]
            set percent [tcl::mathfunc::max {*}[lmap row $group_rows {dict get $row percent}]]
            lappend shift_rows {*}$group_rows
            set rows [lrange $rows 0 [expr {$before - 1}]]
            if {$worst eq "" || $percent > [lindex $worst 1]} {
                set worst [list $group $percent $cells $sram $powers]
            }
        }
        foreach {label groups} {all {0 1 2 3} none {}} {
            lassign [cell_powers $scene [shift_slot $groups $scene]] cells sram
            lappend schedule [list $scene $label $cells $sram]
        }

        # The worst group is solved again at every scale for the table.
        lassign $worst group percent cells sram powers
        solve shift $scene $powers $scales $cells $sram
        foreach index [lsearch -all -exact [lmap row $rows {dict get $row load}] shift] {
            if {[dict get [lindex $rows $index] scene] eq $scene} {
                lset rows $index [dict replace [lindex $rows $index] load "shift (group $group)"]
            }
        }
    }

    # REPORT
    set lines [list \
        "Static drop of the functional peak and the shift load, generated by scripts/ir_loads.tcl." \
        "Database $results/final/final.odb with $results/final/final.spef, activity from $activity_file,\
            groups from $groups_file." \
        "Bumps [dict get $bump_inputs VDD] ([dict get $bump_count VDD]), [dict get $bump_inputs VSS]\
            ([dict get $bump_count VSS]), fed at the corner's supply." \
        "Corners tt (TT liberty, 0.70 V) and ss (SS liberty, 0.63 V); SRAMs at 2 mW a 32x46 and 4 mW a 256x32 or\
            128x64 at full rate." \
        {*}$notes \
        "Load and SRAM power are what the grid carries at the row's scale, leakage included." \
        ""]
    set format "%-16s %-6s %-5s %-4s %8s %8s %8s %7s  %-7s %s"
    lappend lines [format $format load corner scale rail "load mW" "SRAM mW" "drop mV" "drop %" verdict \
        "worst point (um)"]
    set failed 0
    foreach row $rows {
        set verdict [expr {[dict get $row percent] <= 100.0 * $drop_limit ? "PASS" : "FAIL"}]
        if {[dict get $row scale] == $judged_scale && $verdict eq "FAIL"} {
            incr failed
        }
        if {[dict get $row scale] != $judged_scale} {
            set verdict "($verdict)"
        }
        lappend lines [row_line $row $verdict]
    }
    lappend lines "" "Shift groups at $judged_scale times:" [format $format group corner scale rail "load mW" \
        "SRAM mW" "drop mV" "drop %" verdict "worst point (um)"]
    foreach row $shift_rows {
        set verdict [expr {[dict get $row percent] <= 100.0 * $drop_limit ? "PASS" : "FAIL"}]
        lappend lines [row_line $row $verdict]
    }

    # Worse corner of each load and rail at the judged scale.
    lappend lines ""
    foreach load {func shift} {
        foreach net {VDD VSS} {
            set worst ""
            foreach row $rows {
                if {[string match "$load*" [dict get $row load]] && [dict get $row net] eq $net
                        && [dict get $row scale] == $judged_scale
                        && ($worst eq "" || [dict get $row percent] > [dict get $worst percent])} {
                    set worst $row
                }
            }
            lappend lines [format "worse corner: %s %s %s %.2f%% (%.2f mV of %.2f V)" [dict get $worst load] $net \
                [dict get $worst scene] [dict get $worst percent] [expr {1e3 * [dict get $worst drop]}] \
                [dict get $worst volts]]
        }
    }

    # Worst row at the judged scale, the first of equal ones.
    set worst ""
    foreach row $rows {
        set row_percent [expr {[dict get $row scale] == $judged_scale ? [dict get $row percent] : -1}]
        if {$worst eq "" || $row_percent > $worst_percent} {
            set worst $row
            set worst_percent $row_percent
        }
    }
    set verdict [expr {$failed == 0 ? "PASS" : "FAIL"}]
    lappend lines "" [format "ir loads: %s worst %s %s %s %.2f mV, %.2f%% of %.2f V at %.2f times, limit %.0f%%,\
        %d rows over" $verdict [dict get $worst load] [dict get $worst scene] [dict get $worst net] \
        [expr {1e3 * [dict get $worst drop]}] [dict get $worst percent] [dict get $worst volts] $judged_scale \
        [expr {100 * $drop_limit}] $failed]

    # SHIFT SCHEDULE
    # Power and energy of each slot at 1.0 times, as an RST table a corner.
    set flop_count [dict create]
    foreach group [dict values $flop_group] {
        dict incr flop_count $group
    }
    set schedule_lines [list ".. Generated by scripts/ir_loads.tcl (make ir-loads) from $results/final/final.odb." ""]
    foreach scene {tt ss} {
        set table [list [list group clock "slot (ns)" "scan flops" "toggles per slot" "power in slot (mW)" \
            "SRAM (mW)" "energy per slot (pJ)"]]
        set energy [dict create]
        foreach entry $schedule {
            lassign $entry row_scene label cells sram
            if {$row_scene ne $scene} {
                continue
            }
            set clock ""
            set start ""
            switch -- $label {
                all {
                    set groups {0 1 2 3}
                    set name "all four in one slot"
                }
                none {
                    set groups {}
                    set name "none (idle slot)"
                }
                default {
                    set groups [list $label]
                    set name $label
                    set clock [dict get $group_clock $label]
                    set start [format %.1f [expr {$label * $slot / 1000.0}]]
                }
            }
            set flops 0
            set toggles 0.0
            foreach group $groups {
                incr flops [dict get $flop_count $group]
                set toggles [expr {$toggles + $toggle_share * [dict get $register_count $group]}]
            }
            dict set energy $label [expr {($cells + $sram) * $slot}]
            set slot_power [format %.2f [expr {1e3 * ($cells + $sram)}]]
            set slot_sram [format %.2f [expr {1e3 * $sram}]]
            lappend table [list $name $clock $start [grouped $flops] [grouped [expr {round($toggles)}]] \
                $slot_power $slot_sram [format %.1f [dict get $energy $label]]]
        }
        set widths [lmap column [lindex $table 0] {string length $column}]
        foreach line $table {
            set widths [lmap width $widths field $line {expr {max($width, [string length $field])}}]
        }
        set rule [join [lmap width $widths {string repeat = $width}] "  "]
        set lines_of_table [lmap line $table {
            string trimright [join [lmap width $widths field $line {format %-${width}s $field}] "  "]
        }]
        lappend schedule_lines [format "Shift slots at %s (%.2f V), 1.0 times, leakage included:" \
            [string toupper $scene] [dict get $corner_volts $scene]] "" $rule [lindex $lines_of_table 0] $rule \
            {*}[lrange $lines_of_table 1 end]
        set turns [expr {[dict get $energy 0] + [dict get $energy 1] + [dict get $energy 2] + [dict get $energy 3]}]
        set together [expr {[dict get $energy all] + 3 * [dict get $energy none]}]
        lappend schedule_lines $rule "" [format "Round of %.1f ns at %s: %.1f pJ with the groups in turn, %.1f pJ\
            with all four in one slot and three slots idle, %.2f mW on average." [expr {4 * $slot / 1000.0}] \
            [string toupper $scene] $turns $together [expr {$turns / (4 * $slot) * 1e3}]] ""
    }
    set group_registers {}
    foreach group {0 1 2 3} {
        lappend group_registers "group $group [dict get $register_count $group]"
    }
    set test_clock_registers 0
    if {[dict exists $register_count test_clk]} {
        set test_clock_registers [dict get $register_count test_clk]
    }
    lappend schedule_lines [format "Toggles are half of the registers on each shifting tree: %s. The %d registers on\
        test_clk switch alike in every slot, the idle one included. The SRAM power holds the leakage of the SRAMs that\
        do not shift." [join $group_registers {, }] $test_clock_registers]
    set channel [open $directory/shift_schedule.rst w]
    puts $channel [join $schedule_lines \n]
    close $channel

    # Maps are drawn from the worst corner's voltage files of each load at the judged scale.
    set channel [open $directory/maps.txt w]
    foreach row $rows {
        if {[dict get $row scale] == $judged_scale} {
            puts $channel [join [list [lindex [dict get $row load] 0] [dict get $row load] [dict get $row scene] \
                [dict get $row net] [dict get $row volts] [dict get $row percent] [dict get $row file] \
                [dict get $bump_files [dict get $row scene] [dict get $row net]]] \t]
        }
    }
    close $channel

    set channel [open $report_file w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
} on error {message} {
    fail "stopped: $message"
}
