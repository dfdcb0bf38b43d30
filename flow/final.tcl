source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
read_db $results/eco/eco.odb
file mkdir $results/final

# FILL
filler_placement $filler_masters
global_connect
check_placement

# SUPPLY CHECKS
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $results/final/grid_$net.rpt
}

# SAVE
# The database and DEF are written ahead of any extraction, which drops the router's patches.
write_db $results/final/final.odb
write_def $results/final/final.def
write_verilog $results/final/final.v
write_verilog -include_pwr_gnd -remove_cells $filler_masters $results/final/final_pg.v
