# ==========================================================================
# settings.tcl    Flow settings of ouzel_dsch by stage
# ==========================================================================

# --------------------------------------------------------------------------
# Design and kit
# --------------------------------------------------------------------------

set design        ouzel_dsch
set build_dir     [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set thread_count  8
set platform_dir  $::env(FLOW_HOME)/platforms/asap7
set lib_dir       $platform_dir/lib/NLDM
set lef_dir       $platform_dir/lef

# Standard cells at SS, every flavour
set vt_tags       {R L SL}
set slow_libs     {}
foreach tag $vt_tags {
    lappend slow_libs \
        $lib_dir/asap7sc7p5t_INVBUF_${tag}VT_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${tag}VT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${tag}VT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${tag}VT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${tag}VT_SS_nldm_220123.lib
}

# The same cells at FF, for hold repair at the fast corner
set fast_libs     {}
foreach tag $vt_tags {
    lappend fast_libs \
        $lib_dir/asap7sc7p5t_INVBUF_${tag}VT_FF_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${tag}VT_FF_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${tag}VT_FF_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${tag}VT_FF_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${tag}VT_FF_nldm_220123.lib
}

# Macros, typical view only
set macro_masters {fakeram_256x64 fakeregfile_32x46 fakeregfile_64x64 fakeregfile_128x64}
set macro_libs    [lmap master $macro_masters { string cat $lib_dir/$master.lib }]
set macro_lefs    [lmap master $macro_masters { string cat $lef_dir/$master.lef }]

set tech_lef      $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs     [lmap tag $vt_tags { string cat $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef }]

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

# DFFHQx4 has no scan twin; scan flops and clock gates come only from the flow and the RTL
set dont_use_cells    {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDF* ICG*}
set slvt_share_max    0.32
set reset_inputs      {rst_n apb_rst_n}

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

set scan_swap         {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_chains       24

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------

# Outline at RTL freeze (commit a2607b3): 1.6:1, with the core outside the macros twice the 10,406 um2
# of standard cells of the scan netlist
set die_width         229.6
set die_height        143.9
set core_margin       0.54

# Placed cells over the core outside the macros; the scan netlist is sized for 50%, and repair adds to it
set utilization_limit 60.0
set site_name         asap7sc7p5t
set tracks_script     $platform_dir/openRoad/make_tracks.tcl

# Macro rows
set ram_master        fakeram_256x64
set heap_master_glob  fakeregfile_*
set pin_channel       6.0

# Four sites between the backs of two pairs, since place_macro may move a macro by one site
set pair_gap          0.216
set macro_halo        1.08
set channel_halo      0.54

# Gap between a macro's pin layer and the routing blockage of the strip beside it; the kit's spacing to
# wide metal is 72 nm
set edge_clearance    0.096

# Macro instances by row, west to east
set north_rams {u_tmsg/u_win_ram0 u_tmsg/u_win_ram1 u_queue/u_desc_ram[0-5]}
set south_rams {u_queue/u_desc_ram[6-7] u_queue/u_qstate_ram[0-3] u_shaper/u_shaper_ram}
set north_heap {u_heap/u_level9a u_heap/u_level9b}
set south_heap {u_heap/u_level8 u_heap/u_level7 u_heap/u_level6 u_heap/g_level5_macro/u_level5}

# Taps
set tap_master        TAPCELL_ASAP7_75t_R
set tap_distance      25

# Pins
set west_pins         {clk pclk rst_n apb_rst_n desc_* tmsg_* apb_* scan_en scan_in*}
set east_pins         {gnt_* scan_out*}
set west_pin_count    242
set east_pin_count    90
set burst_width       528
set burst_layers      {M5 M7}

# Eight M5 tracks and six M7 tracks a bit on each layer, which spreads the bus over 101 um
set burst_pitch       0.384

# Registers of the burst bus's stages, each held in a band along the row that its pins cross
set burst_stages      {u_burst/stage1 north u_burst/stage2 south}

set side_pin_layers   {M4 M6}
set side_pin_spacing  2

# Routing
set signal_layers     M1-M7
set route_min_layer   M2
set route_max_layer   M7

# --------------------------------------------------------------------------
# Power grid
# --------------------------------------------------------------------------

set rail_width        0.018
set rail_pitch        0.54
# Every 6 um pin channel must hold an M5 pair for its rails, hence half the kit's usual pitch
set m5_width          0.12
set m5_spacing        0.072
set m5_pitch          2.7
set m5_offset         1.35
set m6_width          0.288
set m6_spacing        0.096
set m6_pitch          5.4
set m6_offset         2.7
# Over the register files, which draw the most current for their size
set regfile_m5_pitch  0.9
set regfile_m5_offset 0.45
set regfile_m7_pitch  2.176
set regfile_m7_offset 0.544
# M7 to M9 at half the kit's usual pitch: with M7 every 21.6 um, the current of the heap's corner ran
# up to 10.8 um along the thin M6 straps, and the register file of level 6 dropped 4.8% (run 17)
set m7_width          0.544
set m7_spacing        0.544
set m7_pitch          10.8
set m7_offset         5.4
set mesh_width        1.6
set mesh_spacing      1.6
set mesh_pitch        10.8
set mesh_offset       5.4
set m6_m7_cut_pitch   {0.078 0.078}
set m8_m9_cut_pitch   {0.114 0.114}

# The platform's wire values stop at M7; these are the extraction rules' figures
set m8_resistance     8.4e-3
set m9_resistance     8.9e-3

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

set place_density     0.62
set place_seed        1
set clock_wire_layer  M5
set setup_margin      0

# Slew margin of design repair after the tree, in percent of the limit: sign-off's extraction, with its
# via resistance, read 8% more slew than the flow's on a long scan_en branch (run 37)
set slew_margin       15
set wns_floor         -56

# Registers whose setup margin the final revision needs (110 ps at SS)
set margin_groups     {eligibility u_boundary.u_eligible.* grant u_grant.*}
set margin_floor      110

# Setup uncertainty at those registers' clock pins during repair: the constraints' 30 ps and the margin
set margin_clock_uncertainty 140

# --------------------------------------------------------------------------
# Scan stitching
# --------------------------------------------------------------------------

set scan_flop_glob    SDFH*
set lockup_latch      DLLx1_ASAP7_75t_R
set scan_port_buffer  BUFx2_ASAP7_75t_R

# Six columns of four regions give the 24 chains; stripes of two rows keep each link short
set scan_columns      6
set scan_stripe       0.54

# Scan enable tree: loads a buffer, the leaf buffer, and the buffer of the levels above, whose nets
# span a sixth of the die and more
set scan_en_fanout       24
set scan_en_buffer       BUFx4f_ASAP7_75t_R
set scan_en_trunk_buffer BUFx12f_ASAP7_75t_R

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

# Clock pins of the macros, which join the register tree after it is built
set macro_clock_pins   {clk rclk wclk}

set clock_trunk_layers M5-M6
set clock_root_buffer  BUFx16f_ASAP7_75t_L
set clock_buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 20
set clock_max_skew     40
# Hold margins over the flow's wire estimates. In func, 10 ps left 8 burst inputs 1.6 ps short at FF
# in sign-off's timing, which the repair on the extracted database did not see (run 24). In the shift
# mode most chain links have about 30 ps, so a margin of 40 ps put a buffer on nearly every one (16,000
# cells, run 23).
set hold_margin        15
set shift_hold_margin  10

# Hold margin of the repair on the routed, extracted database (ECO stages), one mode a run; with the
# estimates alone sign-off missed hold by 17.6 ps in shift mode (run 22), and after the shift ECO by
# none there (run 24)
set eco_hold_margin    10

# Hold uncertainty of the constraints, and what the ECO stages add at the registers that capture the
# block's inputs, where sign-off reads up to 14 ps less than the repair (flow/eco.tcl)
set eco_hold_uncertainty 8
set eco_port_hold_extra  14

# A macro leaf drives 25 fF a clock pin, twice that at a register file
set macro_clock_buffer BUFx12f_ASAP7_75t_L

# Delay cell at the pclk root, and about what it adds there
set pclk_delay_buffer  BUFx4_ASAP7_75t_L
set pclk_delay_step    20

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

# Share of each layer's tracks that global routing keeps back for the detailed router. M6 is the only
# horizontal layer over the macro rows and reaches no pin but the side ports, so it keeps none: with
# 10%, 1 to 4 tracks over the reserve stayed at the RAMs' pin edges once the other causes were removed.
set route_adjustments {M2 0.3 M3 0.2 M4 0.2 M5 0.1 M6 0.0 M7 0.1}
set route_time_limit  1500
