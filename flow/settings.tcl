# INPUTS
set design fmr
set root [file normalize [file join [file dirname [info script]] ..]]
set results [file normalize [expr {[info exists ::env(RESULTS)] ? $::env(RESULTS) : "$root/build/fmr"}]]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$results/synth.v"}]
set sdc_func [expr {[info exists ::env(SDC_FUNC)] ? $::env(SDC_FUNC) : "$root/constraints/fmr_func.sdc"}]
set sdc_shift [expr {[info exists ::env(SDC_SHIFT)] ? $::env(SDC_SHIFT) : "$root/constraints/fmr_shift.sdc"}]
set sdc_capture [expr {[info exists ::env(SDC_CAPTURE)] ? $::env(SDC_CAPTURE) : "$root/constraints/fmr_capture.sdc"}]
set threads 4

# Hook scripts of the scan insertion: an empty name skips the step, a missing file stops the run.
set scan_swap_script [expr {[info exists ::env(SCAN_SWAP)] ? $::env(SCAN_SWAP) : "$root/flow/scan_swap.tcl"}]
set scan_stitch_script [expr {[info exists ::env(SCAN_STITCH)] ? $::env(SCAN_STITCH) : "$root/flow/scan_stitch.tcl"}]

# The post-route repair is the layout tool's own command, kept with the tool's files.
set routed_repair_script [expr {[info exists ::env(ROUTED_REPAIR)] ? $::env(ROUTED_REPAIR) : ""}]

# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef]
set macro_masters {fakeram_32x46 fakeram7_256x32 fakeregfile_128x64}
set macro_lefs [lmap master $macro_masters { string cat $platform_dir/lef/$master.lef }]
set macro_libs [lmap master $macro_masters { string cat $platform_dir/lib/NLDM/$master.lib }]

set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set filler_masters {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx1_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx10_ASAP7_75t_*}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Liberty per corner: SS 0.63 V 100 C for setup, FF 0.77 V 0 C for hold.
set liberty_parts {AO_VT_CORNER_nldm_211120.lib.gz INVBUF_VT_CORNER_nldm_220122.lib.gz OA_VT_CORNER_nldm_211120.lib.gz SEQ_VT_CORNER_nldm_220123.lib SIMPLE_VT_CORNER_nldm_211120.lib.gz}
set liberty {}
foreach corner {SS FF} {
    foreach vt {RVT LVT} {
        foreach part $liberty_parts {
            dict lappend liberty $corner $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list VT $vt CORNER $corner] $part]
        }
    }
}

# FLOORPLAN
# Outline from the scan netlist: every DFFHQN flop becomes the SDFH flop of its drive strength.
# The outline holds the netlist at the planned utilization unless that needs more than the specification's area
# limit; the outline then takes the limit, and the utilization rises.
set utilization 0.52
set aspect_ratio 1.4
set die_area_limit 31961.0
set scan_flop_pattern {^DFFHQN(x[0-9]_ASAP7_75t_.*)$}
set scan_flop_prefix SDFH
set row_height 0.27

# Outline in whole steps of four sites and four rows.
set x_grid 0.216
set y_grid [expr {4 * $row_height}]

# Macro rows, per lane along its own edge: the wrapper of each place, master, architecture x on a 112 um die,
# orientation. The node-group SRAM stands at the west end, facing east to the descriptor SRAMs and the placement logic
# that forms its address, so that no macro stands between a tracker and its context register files. The descriptor
# words are read together by one block of logic, so they face one shared channel where that logic sits. The register
# files face west to the tracker, word 1, which the tracker reads most, nearer to it; word 0's other partners,
# replica steering and the crossbar, reach its pins from the middle band.
set macro_reference_width 112.0
set macro_plan {
    node_group       fakeram7_256x32      1.5 MY
    descriptor_word0 fakeram_32x46       20.0 MY
    descriptor_word1 fakeram_32x46       31.0 R0
    context_word1    fakeregfile_128x64  77.0 R0
    context_word0    fakeregfile_128x64  90.0 R0
}

# Channels between macro backs are 5 um; one that a pin edge faces also holds rows for the SRAM clock gate and the hold
# buffers of the pins, beyond the two halos and the 6 um that a row needs to reach a VDD and a VSS strap on M5.
set macro_channel 5.0
set macro_pin_channel 12.0
set macro_halo 2.0

# Depth of the soft blockage in front of the pin edge of each master named, in um.
set macro_pin_clearance {}

# The pins are M4 stubs 24 nm wide at one edge, beside the ends of the M4 supply bars, and are reached along M4 from
# outside. A via dropped onto a regfile pin from an M5 track left M4 metal within spacing of the bar ends (about 900
# router violations at one regfile), and one from an M3 track about 30, so the pins are kept clear of both.
set macro_pin_clear_layers {M3 M5}

# Lane 1's macros sit below the north edge by less than one M4 pitch, so that their pins stay on the M4 tracks.
set macro_y_grid 0.048

# Keep-out of the voltage and process monitor: centre in shares of the die, side, halo.
set keepout_center {0.4 0.6}
set keepout_side 25.0
set keepout_halo 2.0
set keepout_layers {M1 M2 M3 M4}

# Monitor access. The block's M8 and M9 straps stop at the square, so that the chip can bring the monitor's own supply
# down from its bumps without touching the block's mesh. A well at the middle of the square's north side is also free
# of the block's M5 to M7, for that supply's via stack and the monitor's signal pins, and a corridor on M7 runs from
# the well to the north edge for the signals. The corridor passes between lane 1's descriptor SRAMs and its node-group
# SRAM. It takes one vertical layer only, so that the block's wires still cross it on M2 to M6.
set monitor_supply_layers {M8 M9}
set monitor_well_side 6.0
set monitor_well_layers {M5 M6 M7}
set monitor_corridor_width 2.0
set monitor_corridor_layers {M7}

# Pins: west edge from south to north, east edge from south to north, as shares of the height.
set pin_layers {M4 M6}
# The request and completion pins of each lane keep clear of the node-group SRAM's height.
set west_pins {
    {req0_* cpl0_*} 0.24 0.44
    {clk rst_n test_clk test_rst_n test_mode scan_en scan_in* scan_out* test_phase*} 0.44 0.56
    {req1_* cpl1_*} 0.56 0.76
}
set east_pins {
    {egr0_* ack0_*} 0.02 0.26
    {egr1_* ack1_*} 0.26 0.50
    {egr2_* ack2_*} 0.50 0.74
    {egr3_* ack3_*} 0.74 0.98
}

# Taps every 25 um in a row, staggered, so that no cell is over 25 um from a tap in either well.
set tap_distance 25
set row_min_width 6.0

# SPARE CELLS
# One cluster at each point of a grid with a pitch of at most 20 um, for metal-only changes: two NAND2, two NOR2, three
# inverters, two buffers, an AOI21, an OAI21, an AO22 that with an inverter makes a 2:1 multiplexer, an AOI22, two scan
# flops and a tie-low and a tie-high cell. Regular threshold, like most of the function's cells. The flops take a
# clock because sign-off's timer refuses a register without one, and they take the configuration packet's gated clock,
# which pulses only when a configuration packet is taken: with them on the group clocks the triple-write workload
# drew 45.40 mW (final-8), over the aim of 45.00. A scan flop lets a metal-only change put a new register on a chain.
set spare_prefix spare
set spare_max_pitch 20.0
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_clock_pins {u_config.u_packet.u_gate.u_icg/GCLK}
set spare_cells {
    NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
    INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R
    AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R AO22x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R
    SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
}

# POWER GRID
# Widths, pitches and offsets in um; pitch is per rail pair, so VDD and VSS alternate at half of it.
set grid_rails {M1 M2}
set rail_width 0.018
# M5 comes every 2.7 um a pair, so that no piece of rail beside a macro halo or the keep-out runs far from a strap.
set grid_straps {
    M5 0.120 2.70 0.300
    M6 0.288 5.40 0.513
    M7 0.544 10.80 1.000
    M8 1.800 6.00 1.000
    M9 1.800 6.00 1.000
}
set grid_cut_pitch {M6 0.078 M8 0.114}

# Extraction rules' values for M8 and M9, which the platform leaves at zero.
set top_layer_rc {M8 8.4e-3 M9 8.9e-3}

# SCAN
# Chains walk each group from flop to nearest flop, where a flop behind another clock gate counts as farther by the
# penalty, so that they stay within one gate's branch where they can (scan_order_by_branch 1); 0 walks each group in
# bands by place alone. Ordering by gate alone took the hold cells on scan paths from 4,468 to 331 but doubled the
# chains' wire and crowded the global route (runs spares-1, stitch-1 and rows-14).
set scan_order_by_branch 1
set scan_branch_penalty 4.0
# Side in um of the squares through which the walk searches.
set scan_area_bin 5.0

# PLACEMENT
# Lane guides for the first placement: name pattern of each lane's units, and its band as shares of the height. The
# search for a logic cell's lane stops at nets of more pins than the fan-out given, such as resets and selects.
set lane_patterns {lane0 u_lane0_* lane1 u_lane1_*}
set lane_bands {lane0 {0.00 0.32} lane1 {0.68 1.00}}
set lane_guide_fanout 16
# The trackers' slot logic is the most wire-hungry part of the die, and a target of 0.62 left it crowded enough that
# global routing ran over the reserved capacity in their bands; 0.56 with routability-driven placement halved that.
set place_density 0.56
set place_seed 1
# Share of the reduced routing capacity that the placer's swelling of cells in crowded places aims at.
set place_routing_target 1.0
set output_buffer BUFx4_ASAP7_75t_L
set routing_adjustment 0.25
set signal_layers M2-M7
set clock_layers M4-M7

# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_wire_layer M5

# An SRAM clock pin takes 25 fF, which the wrappers' ICGx1 drives with a 300 ps edge at SS.
set sram_clock_gate ICGx4_ASAP7_75t_R
set hold_buffer_limit 0.08
# The flow's hold at FF agrees with sign-off's within 1.2 ps on average between registers (run timer-1), so 5 ps of
# margin covers the spread without the cells that 10 ps cost.
set hold_margin 5
set eco_hold_margin 5

# The routed repair aims for 2% of the period in setup, since sign-off reads the ports against a mean that moves by a
# few picoseconds from the flow's, and the last paths to close are egress outputs behind hold buffers from the tree
# stage.
set eco_setup_margin 20
# Slew limit of the flow's own timing in ps, under Liberty's 320 ps at SS: sign-off's extraction read a repair buffer's
# input 8 ps over the limit where the flow read it under (run spares-1).
set flow_max_transition 300
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# VARIANT
# A layout variant, such as another arrangement of the macro rows, is a file of settings read last, named by
# LAYOUT_VARIANT; the plan's comparisons of arrangements name theirs.
if {[info exists ::env(LAYOUT_VARIANT)] && $::env(LAYOUT_VARIANT) ne ""} {
    source $::env(LAYOUT_VARIANT)
}
