include = "signoff/cahir_csir.limits.toml"
design = "eco/c2/design.json"

name = "cahir_csir_c2"

[vars]
c1 = "build/cahir_csir/c1"
layout = "build/cahir_csir/c2"

# after the functional change the reference of the equivalence check is the synthesis of logic revision 4
[files]
synth = "$layout/synth/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[frozen]
start = "$c1/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["M8", "M9"]
reason = "C2 stepping, a metal-only change on the routed database of the C1 stepping: pins of existing cells are moved between nets, spare cells are wired in and one is tied again, so logic and netlist change, while every cell, fill included, keeps its master and place, and ports, pins and their order, outline and clock tree stay as in C1"

# the stepping's target: the speed grade's period in the main flow
[[goal]]
figure = "period_core_clk_ns"
max = 0.7692

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

# the workload runs at the stepping's period, so that its power is that of 1.3 GHz
[power]
workload = "test=workload +period_ns=0.7692"

# the released constraints with the clock-path slew bar
[[mode]]
name = "func"
sdc = ["constraints/c0/func.sdc"]
vars = { CORE_PERIOD_PS = "769.2" }

[[mode]]
name = "shift"
sdc = ["constraints/c0/shift.sdc"]

# the locked limits give no driver or load for these ports in these modes,
# so they take the ones that the limits give every other port
[[timing.port]]
name = ["core_clk", "phy_clk", "core_rst_n", "phy_rst_n", "scan_en", "test_mode", "scan_in*", "scan_out*"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["core_clk", "phy_clk", "core_rst_n", "phy_rst_n", "phy_csi_*", "m_axis_*"]
modes = ["shift"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["s_axil_*", "irq"]
modes = ["shift"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched after the floorplan, so the synthesis of the fixed RTL lacks them and the RTL ties the scan outputs low"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_wdata[3]", "s_axil_wdata[7]", "s_axil_wdata[8]", "s_axil_wdata[9]", "s_axil_wdata[10]", "s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[1]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "AXI4-Lite address bits 1:0 are ignored, and the writable fields of CONFIG, EVENTS and IRQ_ENABLE use only bits 2:0 and 6:4 of byte 0, so only those data bits and s_axil_wstrb[0] are read (Cahir-CSIR interface, sections AXI4-Lite and Registers)"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sink.cfg_ack", "u_config_sink.cfg_want", "u_dispatch.desc_ack", "u_ingest.desc_req", "u_ingest.discard_gray", "u_lite_regs.cfg_req"]
reason = "handshake levels and a gray count into two-stage synchronizers"

[[crossing]]
scheme = "reset"
from = ["phy_rst_n"]
to = ["u_phy_reset.stage1", "u_phy_reset.stage2"]
reason = "asynchronous reset pin into its synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
reason = "asynchronous reset pin into its synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2"]
to = ["u_ingest.u_core_reset_sync.stage1"]
reason = "the PHY side synchronizes the core reset in a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ingest.desc_peak_sq", "u_ingest.desc_group16", "u_ingest.desc_count", "u_ingest.desc_b_psi", "u_lite_regs.cfg_group16", "u_lite_regs.cfg_b_psi"]
reason = "held under a four-phase handshake"

# the shift mode times capture too, so the functional inputs and test_mode reach registers there
[[crossing]]
scheme = "static"
from = ["phy_csi_valid", "phy_csi_sop", "phy_csi_eop", "phy_csi_data", "m_axis_tready", "s_axil_phase", "s_axil_awvalid", "s_axil_awaddr", "s_axil_wvalid", "s_axil_wdata", "s_axil_wstrb", "s_axil_bready", "s_axil_arvalid", "s_axil_araddr", "s_axil_rready"]
modes = ["shift"]
reason = "the functional inputs are held still by the tester while the chains shift and capture"

[[crossing]]
scheme = "static"
from = ["test_mode"]
modes = ["shift"]
reason = "test_mode is held at 1 through the whole test and only selects the lite clock bypass"
