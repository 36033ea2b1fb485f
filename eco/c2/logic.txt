# u_ingest.state[1], the SKIP bit of the run state, on the nets of the C1 netlist: besides its old next state it
# is set while the PHY side sees the core in reset, out of a PHY reset, on any beat but an eop, when a run is in
# progress or the beat is a sop (QN outputs: _011230_ pin_valid, _011229_ pin_sop, _011235_ pin_eop,
# _011228_ core_active; _018702_ is state IDLE and _018429_ the PHY side's reset released). pin_valid and
# pin_sop also feed the wide datapath of the ingest, so they reach the far spares through buffers
gate buf valid_far _011230_
gate buf sop_far _011229_
gate or no_sop valid_far sop_far
gate nand run_or_sop _018702_ no_sop
gate or no_eop valid_far _011235_
gate and kept no_eop run_or_sop
gate and core_held _011228_ _018429_
gate and skip_held kept core_held
gate or skip_next _053696_ skip_held
move u_ingest.state[1]$_DFFE_PP_ D skip_next

# u_lite_regs.s_axil_rdata[1]: bit 1 of the ID is now 0, so the loaded value is cleared at address 0
# (_034804_), before the hold mux, which keeps the held value as it is
gate and id_bit_1 _053715_ _034804_
move _145515_ A1 id_bit_1

# u_lite_regs.s_axil_rdata[2]: bit 2 of the ID is now 1, an OR at the D pin with the read of address 0
# (_053810_), whose AND4 also drives the other read data bits and reaches the far OR through a buffer
gate buf id_read_far _053810_
gate or id_bit_2 net17372 id_read_far
move u_lite_regs.s_axil_rdata[2]$_DFFE_PP_ D id_bit_2
