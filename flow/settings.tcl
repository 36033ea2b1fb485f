set design cahir_csir
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# libraries
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
    $platform_dir/lef/fakeregfile_128x64.lef \
    $platform_dir/lef/fakeram_256x64.lef]
set slow_vts {LVT RVT SLVT}
set macro_libs [list \
    $platform_dir/lib/NLDM/fakeregfile_128x64.lib \
    $platform_dir/lib/NLDM/fakeram_256x64.lib]
set dont_use_cells {DFFHQx4_* DFFLQx4_* *x1p*_ASAP7* *xp*_ASAP7*}

# floorplan
set site asap7sc7p5t
set aspect_ratio 1.4
set utilization_target 0.66
set core_margin 2.16
# core outline frozen with the RTL (Cahir-CSIR specification, sections Floorplan and Sizing): the size that
# the starting utilization target gives for the frozen netlist
set frozen_core_width 240.408
set frozen_core_height 171.720
set regfile_channel 7.0
set ram_channel 5.0
set macro_edge_keepout 1.08
# a RAM's outermost pins sit 48 nm from its edge, and the next tier's obstruction counts as wide metal,
# which wants 72 nm
set ram_tier_gap 0.096
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set pin_layer_horizontal M4
set pin_layer_vertical M5
# pins placed by the interface table, or copied from a layout
set pin_layout {}
set signal_layers M2-M7
set clock_layers M4-M7

# interface table: edge, span along the edge and ports
set pin_groups {
    csi    left   lane_band   {phy_clk phy_rst_n phy_csi_valid phy_csi_sop phy_csi_eop phy_csi_data*}
    stream right  lower_strip {m_axis_*}
    lite   top    ram_column  {s_axil_* irq}
    clock  bottom west_middle {core_clk core_rst_n}
    test   bottom west_part   {scan_en test_mode scan_in* scan_out*}
}

# power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_strap {0.12 0.072 5.4}
set m6_strap {0.288 0.096 5.4}
set m7_strap {0.544 0.128 10.8}
set m8_strap {1.6 1.0 10.8}
set m9_strap {1.6 1.0 10.8}
set macro_strap {0.216 0.072 2.16}
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# scan
set scan_domains {core_clk 13 lite_clk 1 phy_clk 2}
set scan_flops {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}
set synchronizer_first_stage {*.stage1*}
set scan_enable_fanout 24
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_place_density 0.70

# placement
set place_density 0.72

# timing corners
set fast_vts $slow_vts
set hold_margin 5
set setup_margin 10

# clock tree
set clock_wire_layer M5
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_max_slew 60
set clock_max_skew 30
set clock_rule {clock_double *2 *2 M4:M7}
set divider_strength {SDFHx3_ASAP7_75t_R INVx4_ASAP7_75t_R}
set divider_clock_level 1
set divider_scan_buffer BUFx2_ASAP7_75t_R
set macro_clock_buffer BUFx8_ASAP7_75t_L
# slow-corner figures: a lead of 45 ps is about 30 ps at the fast corner
set macro_clock_lead 45
set macro_clock_buffer_delay 25
set macro_clock_wire_delay 0.65
set macro_clock_wire_price 0.5

# routing
set route_adjustments {M2 0.5 M3 0.3 M4-M7 0.15}
set route_slew_margin 15
set route_bottom_layer M2
set route_top_layer M7
set route_repair_setup_margin 15
set route_repair_hold_margin 3
# the routed stage that fill and the final database start from
set final_start route_repair

# fill
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# constraint files of the stages, by mode
set func_sdc constraints/func.sdc
set shift_sdc constraints/shift.sdc
# the timing repair of the layout holds scan_en and test_mode in shift
set repair_shift_sdc constraints/shift_repair.sdc

# spare cell groups at the scan step: none in the released revisions
set spare_groups 0

# macro clock buffers: at the tree buffer chosen for the arrival (tree), or at the mouth of the macro's
# pin channel (mouth)
set macro_clock_placement tree
