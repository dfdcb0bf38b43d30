source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $threads

# The extraction is run with the flow's libraries and wire settings loaded, as in its final report, so that both
# write the same parasitics.
foreach corner [dict keys $liberty] {
    foreach lib [dict get $liberty $corner] {
        read_liberty $lib
    }
}
foreach lib $macro_libs {
    read_liberty $lib
}
read_db $results/final/final.odb
source $platform_dir/setRC.tcl

# The kit has one set of extraction rules, which sign-off takes for the slow, typical and fast corners alike.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(HANDOFF_OUT)
