# Worst and total negative slack of one scene, from the ends of its paths.
proc slack_summary {scene delay} {
    with_output_to_variable groups [list report_checks -path_delay $delay -scenes $scene -format slack_only]
    set worst ""
    foreach line [split $groups \n] {
        if {[regexp {^\S.*\s(-?[0-9.]+)$} $line whole slack] && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    with_output_to_variable ends [list report_checks -path_delay $delay -scenes $scene -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 0 -format end]
    set total 0.0
    set count 0
    foreach line [split $ends \n] {
        if {[regexp {(-[0-9.]+) \(VIOLATED\)} $line whole slack]} {
            set total [expr {$total + $slack}]
            incr count
        }
    }
    format "%-8s %-5s WNS %9.2f ps  TNS %11.2f ps  %6d failing ends" $scene [expr {$delay eq "max" ? "setup" : "hold"}] \
        $worst $total $count
}

# Figures of a stage: area, timing by scene, limits; printed and kept beside the stage's database.
proc report_stage {folder name} {
    global results
    set file $results/$folder/$name.rpt
    set scenes [list ss_func max ff_func min]
    if {"ff_shift" in [lmap scene [sta::scenes] { $scene name }]} {
        lappend scenes ff_shift min ff_capture min
    }
    set summary {}
    foreach {scene delay} $scenes {
        lappend summary "$name [slack_summary $scene $delay]"
    }
    set channel [open $file w]
    puts $channel [join $summary \n]
    close $channel
    report_design_area >> $file
    foreach {scene delay} $scenes {
        report_checks -path_delay $delay -scenes $scene -format slack_only >> $file
        report_checks -path_delay $delay -scenes $scene -group_path_count 10 -format end >> $file
    }
    report_checks -path_delay max -scenes ss_func -group_path_count 5 -fields {slew capacitance fanout} >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    puts [join $summary \n]
}
