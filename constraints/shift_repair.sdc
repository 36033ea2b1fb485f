# shift as the layout's timing repair sees it, with scan_en and test_mode held at 1, as every layout was
# repaired. Sign-off and the hand-off views take constraints/shift.sdc, which times both ports.
set core_period 10000
set phy_period 10000

source constraints/core_clk.sdc
source constraints/phy_clk.sdc

# scan shift: every scan flip-flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# divider bypassed, so the lite registers shift on core_clk
set_case_analysis 1 [get_ports test_mode]

source constraints/derates.sdc

source constraints/ports.sdc

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set phy_reference [at_mean_arrival phy_clk]

source constraints/scan_ports.sdc
source constraints/functional_idle.sdc
source constraints/resets.sdc
source constraints/crossings.sdc
