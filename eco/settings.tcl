# repair margins, in ps
set eco_setup_margin 15
set eco_hold_margin 10

# setup moves: flavour swaps in place first
set eco_setup_moves {vt_swap}
