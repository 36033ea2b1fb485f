# setup margin and moves, slew and capacitance margin in percent, and hold margin in ps of each round
set grade_rounds {
    2 {setup_margin 15 moves {vt_swap size} slew_margin 5 hold_margin 10}
    3 {setup_margin 15 moves {vt_swap size} slew_margin 5 hold_margin 10}
}

# threshold voltage mix: the requirement ceiling on SLVT cells
set slvt_ceiling 0.32
