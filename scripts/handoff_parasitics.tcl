# Reads the block's parasitics and stops where they miss part of a net, as when the database changed since extraction.
proc read_block_parasitics {file} {
    read_spef $file
    with_output_to_variable report { report_parasitic_annotation }
    if {![regexp {Found ([0-9]+) partially unannotated drivers} $report whole partial]} {
        error "no annotation count for $file"
    }
    if {$partial > 0} {
        error "$file misses part of the wiring of $partial drivers: it was extracted from another database"
    }
}
