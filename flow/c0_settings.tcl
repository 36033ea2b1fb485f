source flow/settings.tcl

# C0 stepping: the released settings, with these changes

# pins where the base revision has them
set pin_layout build/cahir_csir/floorplan.def

# constraints with the clock-path slew bar
set func_sdc constraints/c0/func.sdc
set shift_sdc constraints/c0/shift.sdc
set repair_shift_sdc constraints/c0/shift_repair.sdc

# slew of the scan enable tree repaired on the routed layout, in percent of the limits, before fill
set final_start slew_repair
set slew_repair_margin 5

# spare cells
set spare_groups 1
set spare_mix {
    inv  INVx1_ASAP7_75t_R    2
    buf  BUFx2_ASAP7_75t_R    2
    nand NAND2x1_ASAP7_75t_R  1
    nor  NOR2x1_ASAP7_75t_R   1
    and  AND2x2_ASAP7_75t_R   1
    or   OR2x2_ASAP7_75t_R    1
    xor  XOR2x2_ASAP7_75t_R   1
    aoi  AOI21x1_ASAP7_75t_R  1
    oai  OAI21x1_ASAP7_75t_R  1
    flop DFFHQNx1_ASAP7_75t_R 2
}
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_tied_high {nand and oai}
set spare_group_rows 2
# one group at the centre of each control block's registers, then one a grid cell where rows cover at
# least the given share of it, but none nearer than the spacing to a group already placed
set spare_control {
    lite_regs {^u_lite_regs\.}
    ingest    {^u_ingest\.}
    crossbar  {^u_crossbar\.}
    dispatch  {^u_dispatch\.}
    packer    {^u_packer\.}
    lane0     {^lane\[0\]\.u_lane\.(?!u_gram|u_engine[01]\.path)}
    lane1     {^lane\[1\]\.u_lane\.(?!u_gram|u_engine[01]\.path)}
    lane2     {^lane\[2\]\.u_lane\.(?!u_gram|u_engine[01]\.path)}
    lane3     {^lane\[3\]\.u_lane\.(?!u_gram|u_engine[01]\.path)}
    lane4     {^lane\[4\]\.u_lane\.(?!u_gram|u_engine[01]\.path)}
    lane5     {^lane\[5\]\.u_lane\.(?!u_gram|u_engine[01]\.path)}
    lane6     {^lane\[6\]\.u_lane\.(?!u_gram|u_engine[01]\.path)}
    lane7     {^lane\[7\]\.u_lane\.(?!u_gram|u_engine[01]\.path)}
}
set spare_grid {6 4}
set spare_grid_fill 0.1
set spare_spacing 20.0
set spare_distance 45.0

# macro clock buffers at the mouths of the pin channels
set macro_clock_placement mouth
# cell and slow-corner delay in ps at a macro clock pin, for a segment to the pin up to and past the long one
set macro_mouth_buffers {short {BUFx8_ASAP7_75t_L 60} long {BUFx16f_ASAP7_75t_L 55}}
set macro_mouth_long_segment 38
set macro_mouth_group 12
# repeaters between the tree and a mouth, with their delay at the load of one stage
set macro_feed_buffer {BUFx12f_ASAP7_75t_L 40}
set macro_feed_tap 20
set macro_feed_reach 100
set macro_feed_price 0.1
set macro_feed_slew 50
# ps added to the cost of a tree net for each group that already taps it
set macro_feed_crowding 2
# ps that the routed lead exceeds the placement estimate, by clock: the registers arrive later once routed
# and repaired, and the macro branches earlier on their double-width wires
set macro_clock_drift {core_clk 30 phy_clk 26}
