set core_period 10000
set phy_period 10000

source constraints/core_clk.sdc
source constraints/phy_clk.sdc

# scan_en and test_mode are left free, so that both scan_en states and every path from the two ports are
# timed at the shift clocks. With test_mode free the lite registers take core_clk through the bypass, as
# they do in test.

source constraints/derates.sdc

source constraints/ports.sdc

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set phy_reference [at_mean_arrival phy_clk]

source constraints/scan_ports.sdc
source constraints/test_controls.sdc
source constraints/functional_idle.sdc
source constraints/resets.sdc
source constraints/crossings.sdc
