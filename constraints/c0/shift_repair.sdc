source constraints/shift_repair.sdc

# clock-path slew bar at the slow corner: sign-off's 60 ps at TT times 1.473, the SS to TT ratio of the
# rise transition of BUFx8_ASAP7_75t_L at a macro clock pin's load (specification, section Clock-path slew)
set_max_transition 88 -clock_path [all_clocks]
