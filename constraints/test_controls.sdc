# scan_en also reaches the phy_clk chains, so it is timed against phy_clk too
set_input_delay {*}$phy_reference -max $scan_budget -add_delay [get_ports scan_en]
set_input_delay {*}$phy_reference -min 0 -add_delay [get_ports scan_en]

# test_mode ends in the select of the lite clock bypass, inside the clock network where no register check
# reaches, so its paths there are bounded to one shift period from its launching edge
set bypass_select [get_pins {u_clock_divider.u_clock_mux/A2 u_clock_divider.u_clock_mux/B2}]
set_max_delay $core_period -from [get_ports test_mode] -to $bypass_select
# the same paths keep a hold bound
set_min_delay 0 -from [get_ports test_mode] -to $bypass_select
