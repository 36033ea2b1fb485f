# Cahir-CSIR

Cahir-CSIR is the CSI compression and quantization reporter of a Wi-Fi 7
client. After each sounding it averages the PHY's channel estimates into
grouped tones, computes the SVD of every grouped tone in eight rotation lanes
(one Jacobi sweep and the Givens decomposition of V on CORDIC engines),
quantizes the phi and psi angles, scales the singular values, and sends the
compressed beamforming report and the sensing measurement report to the MAC
over AXI4-Stream. It is one flat ASAP7 block, `cahir_csir`, with 24 two-clock
regfile macros for the raw CSI and 12 single-port RAMs for the ping-pong
report buffer. It comes in three released revisions with the same logic,
outline, pins, macros, power grid and clock tree: the base revision at
1.15 GHz, the ECO revision at 1.2 GHz, which is the routed base after one
timing ECO round, and the 1.3 GHz speed grade, which is the ECO revision after
rounds 2 and 3 of the same ECO. The B0 stepping is the speed grade with one
logic fix, made by a functional ECO on its routed database, and reads logic
revision 2 in its ID register. The C0 stepping lays out the same logic
revision 2 afresh from synthesis at 1.3 GHz, with spare cells and with each
macro clock buffer at the mouth of its pin channel, so that one die serves
all three speed bins, and keeps the base's outline, pins, macros and power
grid. The C1 stepping is the C0 stepping's routed layout with a second logic
fix made in metal alone on its spare cells, and reads logic revision 3. The
C2 stepping is the C1 stepping's routed layout with a third logic fix made in
metal alone on the spares left, and reads logic revision 4.

![routed layout](doc/images/routed.png)

The routed layout of the base revision (picture made by
`flow/routed_picture.tcl`, power straps hidden): regfile rows along the north
and south edges, the report RAM column in the east, and the lanes between
them. The ECO revision differs from it in 51 added or moved cells, the
speed grade in 308 and the B0 stepping in 309, with the rest of their changes
resized in place.
`doc/images/placed.png` shows the placed cells alone, and
`doc/images/c0_spares.png` the C0 stepping's placed cells with its 24 spare
groups marked (made by `flow/spare_picture.tcl`) and `doc/images/c0_routed.png`
its routed layout, both scaled down to 640 pixels. `doc/images/c1_spares.png`
shows the C1 stepping's cells and spare groups the same way, with the two
spares that its patch wired in marked by the larger boxes in the north-east,
and `doc/images/c2_spares.png` the C2 stepping's, with the groups whose
spares C1 and C2 use marked.

## Status

All seven revisions are signed off with the locked limits, each at its
clock, with the shift constraints that time the test controls and with
crossing entries that name their destinations. The run `signoff-7` was
`make signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit
`1c263d8`, beside the lock and with `build/` linked to an empty folder: it
rebuilt the seven revisions from the RTL to GDS, to DEFs byte-identical to
release 1.4's and to the C2 stepping's working layout, ran the whole
sign-off of each one after another with 8 jobs, and beside them built and
read back the views of all seven and ran the project's own checks with
their fault runs and the B0, C1 and C2 steppings' testbench runs. All seven
sign-off runs ended `SIGNOFF PASS` (28 checks for the base, 29 for each of
the others), every own check passed and failed on its planted fault as it
must, and the figures in the table below are those of that run
(`runs/signoff-7.rst`, `runs/signoff.csv`). The run took 6 hours 58 minutes, about
50 minutes a revision. Commits after it change records and documents only.

The C2 stepping is signed off at 769.2 ps. Logic revision 4 keeps the PHY
side's run state through a core reset alone, so that a run that must be
ignored stays ignored and a sop later in it starts no sounding (the
interface document's erratum of logic revisions 1 to 3). The fix was made
on the C1 stepping's routed database with twelve spare cells, seven gates
and two buffers for the run state and two gates and a buffer for the ID,
with no cell added, removed, moved or resized and only the 38 touched nets
routed again, on M1 to M7 (`runs/c2-1.rst`). The patched netlist is proved
equal to the synthesis of logic revision 4, and to the C1 netlist with only
the four changed registers' next state left out. The directed test fails on
logic revision 3 in every case and phase (148 errors) and on the undone
fix, and passes on revision 4. Every register keeps a free spare of each
kind within 44.6 um. Setup (+31.8 ps at SS), hold (+18.8 and +6.5 ps),
power (293.4 mW) and IR drop (1.24% and 1.23%) equal C1's.

The shift constraints time `scan_en` and `test_mode`: both `scan_en`
states, shift and capture, at the 100 MHz shift clocks and SS and FF, and
`test_mode` up to the lite clock bypass, with their 3 ns input budgets. The
layout's repair keeps its former view (`constraints/shift_repair.sdc`), so
no layout moved. Every configuration's crossing entry from the core reset
names its destination on the PHY side. The integration notes give the
settle times of the test controls.

The C1 stepping is signed off at 769.2 ps: its whole sign-off with the
locked limits ended `SIGNOFF PASS` with 29 checks on the layout of commit
`9f3ac18` (`runs/c1-1.rst`). Logic revision 3 sets EVENTS[1] from the
scaler's PEAK load instead of the dispatcher's start, so that PEAK is valid
once the event is set (the previous peak erratum of the interface document,
found as FR-2). The fix was made on the C0 stepping's routed database by
moving three pins and wiring in two spare cells, a buffer and an OR, with no
cell added, removed, moved or resized and only the 8 touched nets routed
again, on M1 to M7. The patched netlist is proved equal to the synthesis of
logic revision 3, and to the C0 netlist with only the two event registers'
next state and the ID read data left out. The directed test fails on logic
revision 2 in 12 of 128 soundings and passes on revision 3. Every register
keeps a free spare of each kind within 39.1 um, as in C0. Setup, hold,
power and IR drop equal C0's, and the changed paths keep at least 177 ps of
setup slack at SS.

The C0 stepping is signed off at 769.2 ps: its whole sign-off with the
locked limits ended `SIGNOFF PASS` with 29 checks on the layout of commit
`3ee2151`, laid out from the synthesis of logic revision 2 at that period in
the main flow with no ECO round (`runs/c0-1.rst`). Its 24 spare groups put a
spare of each kind within 39.1 um of every register, and every pin of both
clock trees is within its constraints' clock-path slew bar of 88 ps at SS and
FF in both modes, the macro clock pins at 49 to 60 ps at SS against 101 to
151 ps in the released revisions. The macros lead their registers by 51.9 ps
(SS) and 28.4 ps (FF) on `core_clk` against the planned 45 and 30 ps, and by
38.2 and 21.7 ps on `phy_clk`, whose `wclk` mouths in the east lie too far
from its tree to reach the plan (integration notes, Clock pins of the
macros).

The B0 stepping is signed off at 769.2 ps: its whole sign-off on the files of
commit `2df62c1` ended `SIGNOFF PASS` with 29 checks, with the patched testbench,
whose directed test of the discard event erratum fails on the released RTL
and passes on the fixed one, and with the ECO netlist proved equal both to
the fixed RTL's synthesis and to the grade's netlist outside the four changed
registers (`runs/eco-4.rst`). The discard event erratum (interface
document, Errata) stays open in the three released revisions, which keep
logic revision 1, and is closed in the B0 stepping. The previous peak
erratum stays open in logic revisions 1 and 2 (the three released
revisions and the B0 and C0 steppings), with a software wait of 4
`lite_clk` cycles that the interface document derives, and is closed in the
C1 stepping.

Release 1.4 is commit `f874464` and holds all six revisions. The run
`signoff-5` was `make release` from a clean checkout of that commit, beside
the lock and with `build/` linked to an empty folder: it rebuilt the six
revisions from the RTL to GDS, to DEFs byte-identical to the working
builds', ran the whole sign-off of each with the release bars, one after the
other with 8 jobs, and beside them built and read back the views of all six,
ran the project's own checks with their fault runs and the B0 and C1
steppings' testbench runs. All six sign-off runs ended `SIGNOFF PASS` (29
checks for the base, 30 for each of the others), and every figure of the six
revisions equalled the table below. The run took 176 minutes, and the memory
in use peaked at 29.7 GB of the machine's 47 GB (`runs/signoff-5.rst`).
Commits after it add records and documents only (the C1 run record's net
routes, the integration notes, a shared function of the two patch scripts
that gives the same patches) and change no layout, view or figure.

Release 1.3 is commit `8c9afc3` and holds all five revisions. The run
`signoff-4` was `make release` from a clean checkout of that commit, with
`build/` linked to an empty folder: it rebuilt the five revisions from the
RTL to GDS, to the same DEFs as the working build, ran the whole sign-off of
each with the release bars, one after the other, and beside them built and
read back the views of all five, ran the project's own checks with their
fault runs and the B0 stepping's three testbench runs. All five sign-off
runs ended `SIGNOFF PASS` (29 checks for the base, 30 for each of the
others), every view set read back, and every own check passed and failed on
its planted fault as it must. The run took 253 minutes, its memory in use
peaked at 25.4 GB of the machine's 47 GB, and every figure of the five
revisions equalled the table below (`runs/signoff-4.rst`). Five sign-offs
one after another fit a session of eight hours with room when the release
starts within the session's first hour.
Commits after it add a second fault run of the views' read-back, a fast
model with the slow corner's clock-to-output delays, on the base's and the C0
stepping's views (integration notes, Views), and change no layout, view or
figure.

Release 1.2 is commit `f467d2f` and holds all four revisions. The run
`signoff-3` was `make release` from a clean checkout of that commit, with
`build/` linked to an empty folder: it rebuilt the four revisions from the
RTL to GDS, to the same DEFs as the working build, ran the whole sign-off of
each with the release bars, one after the other, and beside them built and
read back the views of all four, ran the project's own checks with their
fault runs and the B0 stepping's three testbench runs. All four sign-off runs
ended `SIGNOFF PASS` (29 checks for the base, 30 for each of the others),
every view set read back, and every own check passed and failed on its
planted fault as it must. The run took 192 minutes, its memory in use peaked
at 23.9 GB of the machine's 47 GB, and every figure of the four revisions
equalled the table below (`runs/signoff-3.rst`). One whole sign-off of the
stepping took 46 minutes with 4 jobs (peak 23.2 GB) and 94 minutes with 2
(20.0 GB), so `make signoff` runs the four one after another, since two side
by side and the own checks beside them would leave too little of the
machine's memory (`runs/eco-4.rst`).

Release 1.1 is commit `d4a7f80` and holds the three released revisions. The
run `signoff-2` was `make release` from a clean checkout of that commit, with
`build/` linked to an empty folder: it rebuilt the three revisions from the
RTL to GDS, to the same DEFs as the working build, ran the whole sign-off of
each with the release bars, one after the other, and beside them built and
read back the views of all three and ran the project's own checks with their
fault runs. All three sign-off runs ended `SIGNOFF PASS` (29 checks for the
base, 30 for the ECO revision and 30 for the speed grade), every view set
read back, and every own check passed and failed on its planted fault as it
must. The run took 168 minutes, and every figure of the three released
revisions equalled the table below (`runs/signoff-2.rst`). Release 1.0 is
commit `44fd29d` (`signoff-1`), with the base and ECO revisions.

| target | required | base, 1.15 GHz | ECO, 1.2 GHz | speed grade, 1.3 GHz | B0 stepping, 1.3 GHz | C0 stepping, 1.3 GHz | C1 stepping, 1.3 GHz | C2 stepping, 1.3 GHz | run |
|---|---|---|---|---|---|---|---|---|---|
| `core_clk` setup at SS with 5% OCV and 20 ps uncertainty | 869.5 ps base, 833.3 ps ECO, 769.2 ps grade and steppings | +34.5 ps | +16.9 ps | +17.6 ps | +17.6 ps | +31.8 ps | +31.8 ps | +31.8 ps | `signoff-1`, `eco-3`, `eco-4` (slack), `c0-1`, `c1-1`, `signoff-7`, `c2-1` |
| hold at SS and FF, both modes | 8 ps uncertainty | +17.2 ps (SS), +5.6 ps (FF) | +24.6 ps (SS), +9.45 ps (FF) | +23.7 ps (SS), +8.0 ps (FF) | +23.7 ps (SS), +8.0 ps (FF) | +18.8 ps (SS), +6.5 ps (FF) | +18.8 ps (SS), +6.5 ps (FF) | +18.8 ps (SS), +6.5 ps (FF) | `signoff-1`, `eco-3`, `eco-4` (slack), `c0-1`, `c1-1`, `signoff-7`, `c2-1` |
| PHY CSI input, west | 700 ps input delay | met | met | met | met | met | met | met | `signoff-1`, `eco-3`, `eco-4` (sdc, slack), `c0-1`, `c1-1`, `signoff-7`, `c2-1` |
| AXI4-Stream, east | 45% of the core period in and out | 391.3 ps, met | 375.0 ps, met | 346.1 ps, met | 346.1 ps, met | 346.1 ps, met | 346.1 ps, met | 346.1 ps, met | `signoff-1`, `eco-3`, `eco-4` (sdc, slack), `c0-1`, `c1-1`, `signoff-7`, `c2-1` |
| AXI4-Lite and `irq`, north | 55% of the `lite_clk` period | 956.5 ps, met | 916.6 ps, met | 846.1 ps, met | 846.1 ps, met | 846.1 ps, met | 846.1 ps, met | 846.1 ps, met | `signoff-1`, `eco-3`, `eco-4` (sdc, slack), `c0-1`, `c1-1`, `signoff-7`, `c2-1` |
| outline | 1.4:1, long side east-west, die area at most 43,100 um2 | 240.408 x 171.720 um core, 43,082 um2 die | the same | the same | the same | the base's | the base's | the base's | `signoff-1`, `eco-3`, `eco-4` (goals), `make check-floorplan`, `c0-1`, `c1-1`, `c2-1` |
| starting utilization | 66% | 65.83% | the base's | the base's | the base's | 66.77% of the logic, 66.96% with the spares | C0's | C0's | `make check-area`, `c0-1`, `c1-1`, `c2-1` |
| Vt mix | SLVT at most 32% | 6.6% of 112,518 cells | 6.9% of 112,567 cells | 9.0% of 112,600 cells | 9.0% of 112,601 cells | 11.8% of 112,636 cells | 11.8% of 112,636 cells, as C0 | 11.8% of 112,636 cells, as C0 | `make check-area`, `make check-eco-area`, `make check-grade-area`, `make check-b0-area`, `c0-1`, `c1-1`, `c2-1` |
| ECO change budget | at most 4% of instances added or moved over all rounds | | 51 of 112,518 (0.05%), 484 resized in place | 308 of 112,518 (0.27%) over rounds 1 to 3, 5,592 resized in place | 309 of 112,518 (0.27%) over rounds 1 to 3 and the patch, 5,594 resized in place; against the grade 1 added, 2 resized in place | laid out afresh, no ECO | metal only: against C0 0 added, removed, moved or resized, 2 spares wired in, 8 nets rerouted | metal only: against C1 0 added, removed, moved or resized, 12 spares wired in and 1 tied again, 38 nets rerouted | `make check-eco-count`, `make check-grade-count`, `make check-b0-count`, `make check-b0-count-grade`, `signoff-1`, `eco-3`, `eco-4` (frozen), `c0-1`, `make check-c1-change`, `c1-1` (frozen), `make check-c2-change`, `c2-1` (frozen) |
| ECO equivalence | each round proved against the frozen netlist | | eqcheck and sign-off's `equiv` pass | eqcheck on rounds 2 and 3 and on the final netlist, sign-off's `equiv` pass | eqcheck against the fixed RTL's synthesis, and against the grade's netlist with the 4 changed registers' next state left out; sign-off's `equiv` against the fixed synthesis pass | eqcheck of the final netlist against the fixed RTL; sign-off's `equiv` against its own synthesis pass | eqcheck against revision 3's synthesis, and against the C0 netlist with the 3 changed registers' next state left out; sign-off's `equiv` against revision 3's synthesis pass | eqcheck against revision 4's synthesis, and against the C1 netlist with the 4 changed registers' next state left out; sign-off's `equiv` against revision 4's synthesis pass | `make check-eco-equivalence`, `make check-grade-rounds`, `make check-grade-equivalence`, `make check-b0-synth-equivalence`, `make check-b0-equivalence`, `signoff-1`, `eco-3`, `eco-4` (equiv), `c0-1`, `make check-c1-synth-equivalence`, `make check-c1-equivalence`, `c1-1` (equiv), `make check-c2-synth-equivalence`, `make check-c2-equivalence`, `c2-1` (equiv) |
| clock tree | clock-pin slew at most 60 ps at TT | 43.2 ps at TT; largest in the tree 151.2 ps (SS) and 133.4 ps (FF) at a regfile `rclk` on `core_clk`, 128.1 ps (SS) at a regfile `wclk` on `phy_clk` | 43.3 ps at TT, the base's tree; 151.1 ps (SS), 133.4 ps (FF), 128.1 ps (SS) | 45.0 ps at TT, the base's tree; 151.4 ps (SS), 133.6 ps (FF), 128.4 ps (SS) | 45.0 ps at TT, the grade's tree; 151.4 ps (SS), 133.6 ps (FF), 128.4 ps (SS) | 49.1 ps at TT, its own tree; largest in the tree 77.7 ps (SS) and 61.5 ps (FF) at a `phy_clk` tree buffer; macro clock pins at most 55.6 ps (`rclk`), 59.8 ps (`wclk`) and 48.9 ps (RAM) at SS, all within its 88 ps bar | C0's tree, unchanged; the same figures at every pin | C0's tree, unchanged | `signoff-2`, `eco-4` (clocks at TT, frozen); `make check-clocks`, `check-eco-clocks`, `check-grade-clocks`, `check-b0-clocks` at `a601a07` (SS and FF), `c0-1`, `make check-c1-clocks`, `c1-1`, `make check-c2-clocks`, `c2-1` |
| static IR drop | 2% a rail | 1.18% (VDD), 1.17% (VSS) at 275.4 mW | 1.20%, 1.19% at 281.1 mW | 1.24%, 1.23% at 292.4 mW | 1.24%, 1.23% at 292.4 mW | 1.24%, 1.23% at 293.4 mW | 1.24%, 1.23% at 293.4 mW | 1.24%, 1.23% at 293.4 mW | `signoff-1`, `eco-3`, `eco-4` (ir), `c0-1`, `c1-1`, `signoff-7`, `c2-1` |
| routing layers | signal M1 to M7, M8 and M9 power | signal M2 to M7, 0 router violations | the same | the same | the same | the same | the same; the patch rerouted 8 nets on M1 to M7, M8 and M9 unchanged | the same; the patch rerouted 38 nets on M1 to M7, no other wire moved, M8 and M9 unchanged | `signoff-1`, `eco-3`, `eco-4` (routing), `c0-1`, `make check-c1-change`, `c1-1`, `make check-c2-change`, `c2-1` |
| placed cells | about 80,000 first estimate; corrected to about 112,500 (specification, Sizing) | 112,518 | 112,567 | 112,600 | 112,601 | 112,636 (360 of them spares) | 112,636 (360 of them spares, 2 wired in) | 112,636 (360 of them spares, 13 wired in) | `signoff-1`, `eco-3`, `eco-4` (placement), `c0-1`, `c1-1`, `c2-1` |
| spare cells | each kind within 45 um of every register (specification, C0 stepping) | none | none | none | none | 24 groups of 15, 360 cells, 39.5 um2; 39.1 um at most, 16.5 um on average | 358 free; 39.1 um at most to each kind, 36.4 um in `lite_regs` for the OR | 347 free; 44.6 um at most (AND2 and OR2, 39.5 um for the other kinds), 36.3 um in `lite_regs` for the AND | `c0-1`, `make check-c0-spares`, `make check-c1-spares`, `c1-1`, `make check-c2-spares`, `c2-1` |
| report time, 996 grouped tones at (9,7), from the eop beat to the first report word | at most 32,500 cycles | 32,107 | 32,107 | 32,107 | 32,107 | 32,107 | 32,107 | 32,107 | `signoff-1`, `eco-3`, `eco-4` (bench), `c0-1`, `c1-1`, `signoff-7`, `c2-1` |
| lane occupancy a tone | at most 256 cycles | 230 | 230 | 230 | 230 | 230 | 230 | 230 | `signoff-1`, `eco-3`, `eco-4` (bench), `c0-1`, `c1-1`, `signoff-7`, `c2-1` |
| coverage | 90% of lines and branches | 99.85% lines, 99.55% branches | the same RTL | the same RTL | 99.85% lines, 99.55% branches of the fixed RTL | 99.85% lines, 99.55% branches of the fixed RTL | 99.85% lines, 99.55% branches of logic revision 3 | 99.85% lines, 99.55% branches of logic revision 4 | `signoff-1`, `eco-4` (coverage), `c0-1`, `c1-1`, `c2-1` |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | the same RTL | the same RTL | 29 of 30, 19 of 20 on the fixed RTL; the mutant that undoes the fix is killed | 29 of 30, 19 of 20 on the fixed RTL | 29 of 30, 19 of 20 on logic revision 3; the mutant that undoes the fix is killed | 29 of 30, 19 of 20 on logic revision 4; the mutant that undoes the fix is killed | `signoff-1`, `eco-4` (mutants), `make b0-bench-undo`, `c0-1`, `make c1-bench-undo`, `c1-1`, `make c2-bench-undo`, `c2-1` |
| discard event after a PHY reset | not set by the count's return to 0 (interface document, Registers) | open: set when the PHY reset is asserted near the core release (erratum) | open, the same logic | open, the same logic | closed: the directed test passes, and fails on the released RTL | closed, the logic of the B0 stepping | closed, the logic of the B0 stepping | closed, the logic of the B0 stepping | `eco-4`, `make b0-bench`, `make b0-bench-released`, `c0-1`, `c1-1`, `c2-1` |
| sounding event and PEAK | PEAK valid once EVENTS[1] is set (interface document, Registers) | open: PEAK can read the previous P after the event (erratum) | open, the same logic | open, the same logic | open, logic revision 2 | open, logic revision 2 | closed: the directed test passes, and fails on logic revision 2 in 12 of 128 soundings | closed, the logic of the C1 stepping | `c1-1`, `make c1-bench`, `make c1-bench-released`, `make c1-bench-undo`, `c2-1` |
| ID register | the revisions can be told apart | 0xC5C1_0001, logic revision 1 | the same | the same | 0xC5C1_0002, logic revision 2 | 0xC5C1_0002, logic revision 2 | 0xC5C1_0003, logic revision 3 | 0xC5C1_0004, logic revision 4 | `eco-4` (bench), `c0-1`, `c1-1`, `c2-1` |
| ignored run through a core reset | a run that must be ignored stays ignored through a core reset alone (specification, Sounding acceptance) | open: a later sop in the run starts a sounding (erratum) | open, the same logic | open, the same logic | open, logic revision 2 | open, logic revision 2 | open, logic revision 3 | closed: the directed test passes, and fails on logic revision 3 in every case and phase | `c2-1`, `make c2-bench`, `make c2-bench-released`, `make c2-bench-undo` |
| test controls in shift | `scan_en` and `test_mode` timed at SS and FF with 3 ns input budgets | signed off; `scan_en` hold +45.2 ps (FF), settled 1,057 ps after the pin (SS) | signed off; +45.4 ps, 1,058 ps | signed off; +45.5 ps, 1,044 ps | signed off; +45.5 ps, 1,044 ps | signed off; +53.2 ps, 862 ps | signed off; +53.2 ps, 862 ps | signed off; +53.2 ps, 862 ps | `signoff-7`, `c2-1`, `make test-controls` |

Signed off: the three released revisions and the B0, C0, C1 and C2
steppings, each at its clock, with the locked limits and the die-area goal.
The released revisions' figures come from `signoff-1` and `eco-3`, and
`signoff-2` (release 1.1), `signoff-3` (release 1.2), `signoff-4`
(release 1.3) and `signoff-5` (release 1.4) reproduced every one of them. The
ECO took one round for 1.2 GHz (`runs/eco-1.rst`, planned in
`runs/eco-plan.rst`) and two more for 1.3 GHz, planned from the work list in
`runs/eco-2.rst`. Neither the clock tree nor any other frozen part changed.
The B0 stepping was signed off at 769.2 ps, with the same locked limits,
in `eco-4` on the files of commit `2df62c1` (`signoff/cahir_csir_b0.toml`), whose figures
equal the grade's but for one cell and 48 um of wire, and `signoff-3` and
`signoff-4` reproduced every one of them. The C0 stepping was signed off at
769.2 ps with the same locked limits in `c0-1` (`signoff/cahir_csir_c0.toml`),
and `signoff-4` reproduced every one of its figures. The C1 stepping was
signed off at 769.2 ps with the same locked limits in `c1-1`
(`signoff/cahir_csir_c1.toml`), whose `[frozen]` table holds C0's base
layers, clock tree, pins and the power layers M8 and M9, and `signoff-5`
reproduced every one of its figures. The C2 stepping was signed off at
769.2 ps with the same locked limits in `signoff-7`
(`signoff/cahir_csir_c2.toml`), whose `[frozen]` table holds C1's base
layers, clock tree, pins and M8 and M9. `signoff-7` signed all seven off
again with the shift constraints that time the test controls and the
corrected crossing entries, and every figure but the counts of timed and
excepted endpoints equalled the earlier runs'. No check failed, so the pending
list `signoff/pending` is empty. The run table is in `runs/README.rst`.

The clock row gives two readings of the clock-pin slew. Sign-off's clocks
check reads the register clock pins at TT against its 60 ps bar. The
project's own clock check reads every pin of the tree at SS and FF, macros
included. In the released revisions its largest figures lie at the regfiles'
clock pins, within the macros' characterized input transition of 9 to 227 ps.
In the C0, C1 and C2 steppings, whose constraints hold every clock pin to 88 ps at SS, the
largest lies at a tree buffer of `phy_clk`. The integration notes give the
macro clock pins of each revision.

The power and IR figures rest on the macros' typical Liberty views with the
specification's macro power added on top (sign-off's `power.macro_mw`), and
the timing of paths through the macros on their typical views, so all of them
are estimates. The DRC deck ran on 90 of the die's 450 windows, which
sign-off draws, and judged no marker there; 71,000 to 73,000 markers in 15
rules that stock blocks also break are not judged. The kit has no LVS deck,
so LVS traced the GDS's metal to the cell pins without device extraction.
Two mutants survive (`runs/function-1.rst` says why no test at the ports
shows them).

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes, layout pictures |
| `rtl/` | the RTL, one module per file; `rtl/macros/` holds behavioural models of the macros |
| `model/` | bit-exact reference model, case generator, error study |
| `tb/`, `tests/cases/` | testbenches and the model's cases |
| `constraints/` | SDC by mode (`func`, `shift`), by clock and interface; `shift_repair.sdc` is the shift view of the layout's timing repair, with the test controls held |
| `flow/` | the flow, one Tcl file a stage, the floorplan check and the view scripts |
| `eco/` | the timing ECO rounds on the routed base database (round 1 for 1.2 GHz, rounds 2 and 3 for the 1.3 GHz speed grade), their settings, make files, work list and power reports; the B0 stepping's RTL and testbench patches (`eco/b0/`), its patch script and round; the C1 and C2 steppings' patches (`eco/c1/`, `eco/c2/` with the C2 logic file), the spare patch script, the metal-only round and path report |
| `checks/` | the project's own checks: scan shift, reset from X, utilization and Vt mix, clock trees, equivalence, the ECO's change count, equivalence and grid, the spare map and the metal-only change |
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
    make grade     # ECO rounds 2 and 3 of the 1.3 GHz speed grade on the 1.2 GHz database (make grade-gds)
    make b0        # the B0 stepping: the fixed RTL synthesized, the patch read from it, and the patch on the
                   # grade's routed database (make b0-gds for its GDS)
    make b0-bench  # the patched testbench on the fixed RTL (b0-bench-released: its directed test fails on
                   # the released RTL; b0-bench-undo: it fails with the fix undone)
    make c0        # the C0 stepping: the fixed RTL synthesized at 769.2 ps and laid out afresh in the C0
                   # variant of the flow, with spare cells and macro clock buffers at the channel mouths
                   # (make c0-gds for its GDS, make c0-spare-picture for the spare map picture)
    make checks-c0 # the project's own checks on C0 (make checks-c0-faults for their fault runs), the
                   # spare map among them (make check-c0-spares)
    make c1        # the C1 stepping: logic revision 3 synthesized, the spare patch read from it, and the
                   # metal-only round on C0's routed database (make c1-gds, make c1-spare-picture)
    make c1-bench  # the C1 testbench on logic revision 3 (c1-bench-released: its directed test fails on
                   # logic revision 2; c1-bench-undo: it fails with the fix undone)
    make checks-c1 # the C1 stepping's own checks (make checks-c1-faults for their fault runs): both proofs,
                   # the metal-only change, the spare map with used spares, clocks, scan, reset and grid
    make c2        # the C2 stepping: logic revision 4 synthesized, the spare patch read from it with the logic
                   # file, and the metal-only round on C1's routed database (make c2-gds, make c2-spare-picture)
    make c2-bench  # the C2 testbench on logic revision 4 (c2-bench-released: its directed test fails on
                   # logic revision 3; c2-bench-undo: it fails with the fix undone)
    make checks-c2 # the C2 stepping's own checks, as for C1 (make checks-c2-faults for their fault runs)
    make test-controls  # delays and slack of scan_en and test_mode in shift on every revision, SS and FF
    make check-b0-synth-equivalence  # the B0 netlist against the fixed RTL's synthesis
    make check-b0-equivalence        # the B0 netlist against the grade's, the changed registers left out
    make grade-plan    # the grade's work list from the 1.2 GHz revision at 769.2 ps
    make grade-result  # what each round of the grade left, grouped as the work list
    make grade-power   # power of the 1.2 GHz revision and of each round at 769.2 ps, default activity
    make check-grade-rounds  # each round's netlist proved equal to the frozen base netlist
    make views     # hand-off views: GDS, LEF, Liberty and SPEF for each corner, netlist, SDC for each mode
    make views-eco # the same for the ECO revision (make views-grade, views-b0, views-c0, views-c1, views-c2)
    make check-views-order-fault  # the views' read-back must fail on a fast model with the slow
                   # clock-to-output delays (make check-views-c0-order-fault on the C0 stepping's views)
    make signoff   # all seven revisions to GDS, the whole sign-off of each one after another with 8 jobs, the
                   # views and the project's own checks with their fault runs
    make release   # make signoff with the release bars on every sign-off run

Results go under `build/`, which holds nothing committed. The flow runs on 8
threads and gives the same layout at that count from any checkout.
