# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# DROP ESTIMATE FOR THE TOP MESH
# The functional load is about 50 mW, or 71 mA a rail at 0.7 V, drawn through the bumps of a rail on a 50 um lattice:
# about 10 mA a bump on average and up to 14 mA next to the macro rows, which draw twice the average density.
# M8 and M9 are 0.401 ohm a square. Straps of 1.8 um every 6 um a rail make each layer a sheet of
# 0.401 * 6 / 1.8 = 1.34 ohm a square along its direction. Spreading from a 16 um pad (radius about 9 um) to the far
# corner of its cell (35 um) drops I * R / (2 pi) * ln(35 / 9) = 14 mA * 1.34 / 6.28 * 1.36 = 4.1 mV, or 0.6%.
# M7 to the rails add about 2.5 mV (0.35%) within one strap pitch, so the estimate is 1.0% against 2.4%, which leaves
# room for a load of up to twice the planned one. Straps 1.8 um wide keep the 1.0 um that wide metal needs between
# the rails.

# CORE GRID
# Rows are cut at the keep-out, so the follow-pin rails and their vias to M5 stay out of it.
set strap_layers [lmap {layer width pitch offset} $grid_straps { set layer }]
define_pdn_grid -name core -voltage_domains CORE -pins [lindex $strap_layers end]
foreach layer $grid_rails {
    add_pdn_stripe -grid core -layer $layer -width $rail_width -followpins
}
foreach {layer width pitch offset} $grid_straps {
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset
}

set grid_layers [concat $grid_rails $strap_layers]
foreach lower [lrange $grid_layers 0 end-1] upper [lrange $grid_layers 1 end] {
    if {[dict exists $grid_cut_pitch $lower]} {
        add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch [dict get $grid_cut_pitch $lower]
    } else {
        add_pdn_connect -grid core -layers [list $lower $upper]
    }
}

# MACRO GRID
# The SRAM supply pins are M4 bars across the macro, met by the core's M5 straps above them.
define_pdn_grid -name macros -macro -cells $macro_masters -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] \
    -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
