# Cahir-CSIR

Cahir-CSIR is the CSI compression and quantization reporter of a Wi-Fi 7
client. After each sounding it averages the PHY's channel estimates into
grouped tones, computes the SVD of every grouped tone in eight rotation lanes
(one Jacobi sweep and the Givens decomposition of V on CORDIC engines),
quantizes the phi and psi angles, scales the singular values, and sends the
compressed beamforming report and the sensing measurement report to the MAC
over AXI4-Stream. It is one flat ASAP7 block, `cahir_csir`, with 24 two-clock
regfile macros for the raw CSI and 12 single-port RAMs for the ping-pong
report buffer. It comes in two revisions with the same logic, outline, pins,
macros and power grid: the base revision at 1.15 GHz, and the ECO revision
at 1.2 GHz, which is the routed base after one timing ECO round.

![routed layout](doc/images/routed.png)

The routed layout of the base revision (picture made by
`flow/routed_picture.tcl`, power straps hidden): regfile rows along the north
and south edges, the report RAM column in the east, and the lanes between
them. The ECO revision differs from it in 51 cells. `doc/images/placed.png`
shows the placed cells alone.

## Status

Release 1.0 is commit `44fd29d`. The run `signoff-1` was `make release`
(which is `make signoff` with the release bars on both sign-off runs) from a
clean checkout of that commit, with `build/` linked to an empty folder. It
rebuilt both revisions from the RTL to GDS, ran the whole sign-off of each in
both modes at every corner, and built and read back the hand-off views and
ran the project's own checks with their fault runs beside them.
Both sign-off runs ended `SIGNOFF PASS` (29 checks for the base, 30 for
the ECO revision with `frozen`), the views of both revisions read back, and
every own check passed and failed on its planted fault as it must. The run
took 96 minutes and rebuilt both layouts byte for byte. The figures below
come from that run unless a row names another; `runs/signoff-1.rst` records it.

| target | required | base, 1.15 GHz | ECO, 1.2 GHz | run |
|---|---|---|---|---|
| `core_clk` setup at SS with 5% OCV and 20 ps uncertainty | 869.5 ps base, 833.3 ps ECO | +34.5 ps | +16.9 ps | `signoff-1` (slack) |
| hold at SS and FF, both modes | 8 ps uncertainty | +17.2 ps (SS), +5.6 ps (FF) | +24.6 ps (SS), +9.45 ps (FF) | `signoff-1` (slack) |
| PHY CSI input, west | 700 ps input delay | met | met | `signoff-1` (sdc, slack) |
| AXI4-Stream, east | 45% of the core period in and out | 391.3 ps, met | 375.0 ps, met | `signoff-1` (sdc, slack) |
| AXI4-Lite and `irq`, north | 55% of the `lite_clk` period | 956.5 ps, met | 916.6 ps, met | `signoff-1` (sdc, slack) |
| outline | 1.4:1, long side east-west, die area at most 43,100 um2 | 240.408 x 171.720 um core, 43,082 um2 die | the same | `signoff-1` (goals), `make check-floorplan` |
| starting utilization | 66% | 65.83% | the base's | `make check-area` |
| Vt mix | SLVT at most 32% | 6.6% of 112,518 cells | 6.9% of 112,567 cells | `make check-area`, `make check-eco-area` |
| ECO change budget | at most 4% of instances added or moved | | 51 of 112,518 (0.05%), 484 resized in place | `make check-eco-count`, `signoff-1` (frozen) |
| ECO equivalence | proved against the frozen netlist | | eqcheck and sign-off's `equiv` pass | `make check-eco-equivalence`, `signoff-1` (equiv) |
| static IR drop | 2% a rail | 1.18% (VDD), 1.17% (VSS) at 275.4 mW | 1.20%, 1.19% at 281.1 mW | `signoff-1` (ir) |
| routing layers | signal M1 to M7, M8 and M9 power | signal M2 to M7, 0 router violations | the same | `signoff-1` (routing) |
| placed cells | about 80,000 first estimate; corrected to about 112,500 (specification, Sizing) | 112,518 | 112,567 | `signoff-1` (placement) |
| report time, 996 grouped tones at (9,7) | at most 32,500 cycles | 32,107 | 32,107 | `signoff-1` (bench) |
| lane occupancy a tone | at most 256 cycles | 230 | 230 | `signoff-1` (bench) |
| coverage | 90% of lines and branches | 99.85% lines, 99.55% branches | the same RTL | `signoff-1` (coverage) |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | the same RTL | `signoff-1` (mutants) |

Signed off: both revisions, each at its clock, with the locked limits and
the die-area goal. The ECO took one round (`runs/eco-1.rst`), planned from
the work list in `runs/eco-plan.rst`. The pending list `signoff/pending` is
empty. The run table is in `runs/README.rst`.

The power and IR figures rest on the macros' typical Liberty views with the
specification's macro power added on top (sign-off's `power.macro_mw`, shown
from the power report in `runs/signoff-1.rst`), and the timing of paths
through the macros on their typical views, so all of them are estimates. The
DRC deck ran on 90 of the die's 450 windows, which sign-off draws, and judged
no marker there; about 71,500 markers in 15 rules that stock blocks also
break are not judged. The kit has no LVS deck, so LVS traced the GDS's metal
to the cell pins without device extraction. Two mutants survive
(`runs/function-1.rst` says why no test at the ports shows them).

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes, layout pictures |
| `rtl/` | the RTL, one module per file; `rtl/macros/` holds behavioural models of the macros |
| `model/` | bit-exact reference model, case generator, error study |
| `tb/`, `tests/cases/` | testbenches and the model's cases |
| `constraints/` | SDC by mode (`func`, `shift`), by clock and interface |
| `flow/` | the flow, one Tcl file a stage, the floorplan check and the view scripts |
| `eco/` | the timing ECO round on the routed base database, its settings, make file and work list |
| `checks/` | the project's own checks: scan shift, reset from X, utilization and Vt mix, clock trees, equivalence, and the ECO's change count, equivalence and grid |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | run table, run records and the recorded sign-off figures |

## Building and testing

The tools are those of `tools/README.rst` and the sign-off command
`signoff`, which is the project's sign-off and which the project needs. From
a clean checkout:

    make ci        # the test command: function sign-off, unit tests, flow to GDS, early sign-off,
                   # floorplan check, equivalence of the routed netlist, layout and timing sign-off
    make gds       # synthesis through routing, repair on the extracted layout, fill and GDS
    make eco       # the 1.2 GHz timing ECO round on the routed base database (make eco-gds for its GDS)
    make views     # hand-off views: GDS, LEF, Liberty and SPEF for each corner, netlist, SDC for each mode
    make views-eco # the same for the ECO revision
    make signoff   # both revisions to GDS, the whole sign-off of each, the views and the project's own
                   # checks with their fault runs
    make release   # make signoff with the release bars on both sign-off runs

Results go under `build/`, which holds nothing committed. The flow runs on 8
threads and gives the same layout at that count from any checkout.
