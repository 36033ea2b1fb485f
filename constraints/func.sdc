# core_clk period in ps: 869.5 (1.15 GHz) for the base revision; the timing ECO revision sets
# CORE_PERIOD_PS to 833.3 (1.2 GHz), and lite_clk follows at twice the period
if {[info exists ::env(CORE_PERIOD_PS)]} {
    set core_period $::env(CORE_PERIOD_PS)
} else {
    set core_period 869.5
}
set phy_period 1562.5

source constraints/core_clk.sdc
source constraints/lite_clk.sdc
source constraints/phy_clk.sdc

# scan shift off in functional mode
set_case_analysis 0 [get_ports scan_en]
# lite_clk comes from the divider, not the bypass
set_case_analysis 0 [get_ports test_mode]

source constraints/derates.sdc

source constraints/ports.sdc

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set lite_reference [at_mean_arrival lite_clk]
set lite_period [expr {2 * $core_period}]
set phy_reference [at_mean_arrival phy_clk]

source constraints/csi_input.sdc
source constraints/report_stream.sdc
source constraints/axi_lite.sdc
source constraints/scan_idle.sdc
source constraints/resets.sdc
source constraints/crossings.sdc
source constraints/lite_crossings.sdc
