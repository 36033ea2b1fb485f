kind = "block"
kit = "asap7"
cells = 160000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 2.5
macro_mw.fakeram_256x64 = 3.0

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8695
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "lite_clk"
modes = ["func"]
period_ns = 1.739
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "phy_clk"
modes = ["func"]
period_ns = 1.5625
uncertainty_ns = [0.008, 0.020]

# scan shift at 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# csi input, west edge
[[timing.port]]
name = ["phy_csi_*"]
modes = ["func"]
input_ns = [0.0, 0.700]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# report stream, east edge
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# configuration and interrupt, north edge, on lite_clk
[[timing.port]]
name = ["s_axil_*", "irq"]
modes = ["func"]
input_pct = [0, 55]
output_pct = [0, 55]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# scan ports in shift
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# report of 996 grouped tones, last csi beat to first stream beat
[[goal]]
figure = "bench_report_cycles"
max = 32500

# longest lane occupancy for one tone
[[goal]]
figure = "bench_tone_cycles"
max = 256

# outline frozen at rtl freeze: 66% starting utilization of the frozen netlist gives a
# 240.408 x 171.720 um core, 244.728 x 176.040 um die
[[goal]]
figure = "die_area_um2"
max = 43100
