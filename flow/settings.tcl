# design and inputs
set top aloe_dms
set netlist $::env(LAYOUT_NETLIST)
set sdc_files $::env(LAYOUT_SDC)
set layout_dir $::env(LAYOUT_DIR)
set thread_count $::env(LAYOUT_THREADS)

# platform
source $::env(PLATFORM_DIR)/platform.tcl
set tech_lef $platform(tech_lef)
set cell_lef $platform(sc_lef)
set macro_lefs $platform(macro_lefs)
set macro_masters $platform(macros)
set withdrawn_master RM_IHPSG13_1P_512x64_c2_bm_bist
set corners {slow fast}
set corner_libs(slow) $platform(slow_lib_files)
set corner_libs(fast) $platform(fast_lib_files)
set rc_script $platform(setrc_file)
set rcx_rules $platform(rcx_rules)
set gds_files $platform(gds_files)
set gds_layer_map $platform(gds_layer_map)
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# outline
set site CoreSite
set row_height 3.78
set site_width 0.48
set core_margin 20.0
set core_left [expr {round(ceil($core_margin / $site_width) * $site_width * 1000) / 1000.0}]
set core_bottom [expr {round(ceil($core_margin / $row_height) * $row_height * 1000) / 1000.0}]
set core_width 1854.72
set core_height 2048.76
set die_width [expr {$core_width + 2 * $core_left}]
set die_height [expr {$core_height + 2 * $core_bottom}]
set utilization_target 62.0
set utilization_tolerance 2.0
set aspect_limit 1.6

# tracks (pitch x, pitch y)
set track_pitch(Metal1) {0.48 0.42}
set track_pitch(Metal2) {0.48 0.42}
set track_pitch(Metal3) {0.48 0.42}
set track_pitch(Metal4) {0.48 0.42}
set track_pitch(Metal5) {0.48 0.42}
set track_pitch(TopMetal1) {2.28 2.28}

# macros: group, master, unit instance
set macro_groups {
  raw   RM_IHPSG13_1P_512x32_c2_bm_bist u_line_buffer
  green RM_IHPSG13_1P_512x32_c2_bm_bist u_green_buffer
  map   RM_IHPSG13_1P_512x32_c2_bm_bist u_map_buffer
  vec   RM_IHPSG13_1P_256x32_c2_bm_bist u_vector_store
}
set raw_pairs 4
set green_pairs 2
set map_pairs 1
set channel_height 80.0
set back_gap 2.0
set macro_halo_x 10.0
set macro_halo_y 4.0
# the soft blockage spans the whole channel: logic that global placement left
# in a channel reached the next channel through the die margin and overflowed
# the mouths, and the buffers of later stages still go into the channels
set mouth_depth 416.64
# rows cut at the vector macro's south-west corner, width and half height
set corner_keepout {60.0 14.4}

# pins
set north_pin_layer Metal4
set north_pin_pitch 4.0
set west_pin_layer Metal3
set west_pin_pitch 1.68
set north_clock_pin pix_clk
set west_pins {
  reg_clk reg_rst_n reg_req reg_write reg_addr reg_wdata reg_ack reg_rdata
  test_mode scan_en scan_in scan_out
}

# power grid
set supply_pin_layer TopMetal1
set rail_width 0.44
# core straps run midway between rails at 1.3 um: narrower ones leave no room
# for the top via's enclosure, and wider ones crowd the rail vias, which makes
# the grid drop rails
set metal5_width 1.3
set metal5_pitch [expr {20 * $row_height}]
set metal5_offset [expr {5.5 * $row_height - $metal5_width / 2}]
set macro_metal5_width 2.0
set macro_metal5_pitch 22.68
set macro_metal5_offset 3.0
set topmetal1_width 2.2
set topmetal1_pitch 37.8
set topmetal1_offset 9.45

# scan
set scan_map {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_masters {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1}
set clock_gate_masters {sg13g2_slgcp_1 sg13g2_lgcp_1}
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chains {pix_clk {0 1 2 3 4 5 6 7} reg_clk {8}}
set scan_column_width 40.0
set scan_out_buffer sg13g2_buf_2

# the limit on data transitions that every repair keeps
set max_data_slew 0.6

# placement
set place_density 0.70
set pocket_density 50
set place_seed 1
set loop_registers {u_stabilizer.stab_out_code*}
# the gradient's directions placed in tiles, in so many rows (0 for none),
# at this share of cell area in each tile
set gradient_tile_rows [expr {[info exists ::env(GRADIENT_TILE_ROWS)] ? $::env(GRADIENT_TILE_ROWS) : 0}]
set gradient_tile_density 0.5

# spare cells, a cluster of every kind at each site, flops left free of
# dont_touch because the clock tree builder stops on a fixed flop
set spare_kinds {
  sg13g2_nand2_1 2  sg13g2_nand2_2 1  sg13g2_nor2_1 2  sg13g2_nor2_2 1
  sg13g2_inv_1 2    sg13g2_inv_4 1    sg13g2_buf_2 1   sg13g2_buf_8 1
  sg13g2_mux2_1 1   sg13g2_xor2_1 1   sg13g2_xnor2_1 1 sg13g2_a21oi_1 1
  sg13g2_o21ai_1 1  sg13g2_sdfrbp_1 1
}
set spare_tie_cell sg13g2_tielo
set spare_tie_fanout 8
set spare_pitch 195.0
set spare_band_depth 15.0
set spare_mouth_offset 15.0
set spare_cluster_width 40.0
set spare_macro_clearance 60.0
set spare_reach 150.0
set spare_gap_target 140.0

# clock trees
set sram_clock pix_clk
set sram_clock_pin A_CLK
set cts_leaf_fanout 8
set cts_buffer_distance 300.0
set cts_root_buffer sg13g2_buf_16
set sram_channel_buffer sg13g2_buf_4
# the read's lead at slow with derates, from the macros' clock pins to their
# capture registers, made with buffers ahead of the capture clock gates
set sram_units {u_line_buffer u_green_buffer u_map_buffer u_vector_store}
set sram_lead_target 1.25
set sram_lead_buffer sg13g2_buf_2
set sram_lead_buffers 8
# a slow edge at a macro's clock pin lengthens its access time
set sram_clock_slew_limit 0.15
set setup_margin 0.0
# hold is repaired to 0.1 ns on estimated wires, which read hold more kindly
# than extraction does
set hold_margin 0.1

# routing layers
set signal_layers Metal2-TopMetal1
set clock_layers Metal2-TopMetal1
set bottom_layer Metal1
set top_layer TopMetal1
set forbidden_layers {TopMetal2}
# metal2 and metal3 keep a smaller pin-access reserve than usual, because the
# channel mouths and the strip beside the raw column overflowed with it, and
# the upper layers keep none, since no cell has a pin on them
set layer_adjustment {Metal2 0.3 Metal3 0.2 Metal4 0.0 Metal5 0.0 TopMetal1 0.0}
# rounds of the global router against overflow, past its early end: after
# repair one gcell edge at the east column's open corner stayed one track over
set congestion_iterations 100
set antenna_diode sg13g2_antennanp
set antenna_margin 10

# finishing
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# metal fill, with the figures of the kit's sign-off deck (its main and extra
# rules), which differ from the kit's rule table on several of them
set fill_grid 0.005
set fill_edge 3.0
# Metal1 to Metal5: MnFil.a1, MnFil.a2, MnFil.b, MnFil.c and MnFil.d
set fill_metal_width 1.0
set fill_metal_length 5.0
set fill_metal_spacing 0.42
set fill_metal_clearance 0.42
set fill_metal_trans 1.0
set fill_metal_passes {5.0 3.5 2.5 1.5 1.0}
set fill_metal_phases 4
# TopMetal1: TM1Fil.a, TM1Fil.a1, TM1Fil.b, TM1Fil.c and TM1Fil.d; the fill
# keeps 3.05 um from TopMetal1, as the kit's own macro does, because 3.0
# exactly is reported by the deck
set fill_top_width 5.0
set fill_top_length 10.0
set fill_top_spacing 3.0
set fill_top_clearance 3.05
set fill_top_trans 4.9
set fill_top_passes {10.0 7.5 5.0}
set fill_top_phases 2
# MnFil.k allows 75% in any 800 um window and Mn.k 60% over the die, so no
# 50 um tile takes fill beyond 55%
set fill_density_cap 0.55
set fill_cap_tile 50.0
# the own fill keeps clear of the nets that carry the launch clock and data
# of setup paths under this slack at the slow corner. Capture clock paths are
# not listed, because fill that delays them adds to the setup slack. In the
# flow's extraction rules, metal 1.68 um from a Metal2 to Metal4 wire adds at
# most 11% of what it adds at 0.42 um (2.52 um, the rules' last distance,
# taken as none), TopMetal1 couples to nothing beyond 8.2 um, and of the
# layers above and below only metal right over or under a wire counts. The
# margin over a wire must be at least half the fill spacing.
set fill_critical_slack 0.45
# and on paths within this much of the worst setup slack, where that is more
set fill_critical_window 0.3
set fill_metal_critical_space 1.68
set fill_metal_critical_margin 0.5
set fill_top_critical_space 8.2
set fill_top_critical_margin 1.5

# timing eco on the finished layout
set eco_setup_margin 0.0
set eco_hold_margin 0.02
set eco_cap_margin 12

# hand-off views
set view_libs(slow) $platform(slow_lib_files)
set view_libs(typ) $platform(typ_lib_files)
set view_libs(fast) $platform(fast_lib_files)
