c0-1: the C0 stepping, logic revision 2 laid out afresh at 769.2 ps
====================================================================

The C0 stepping takes the B0 stepping's fixed logic through the main flow
again, from synthesis at the speed grade's 769.2 ps, with spare cells and
with each macro clock buffer at the mouth of its pin channel (specification,
C0 stepping). Outline, ports, pins, macros and power grid are the base's.
The flow ran on 8 threads and the checks on 4. The final layout is that of
flow run 4 below.

The released revisions
----------------------

The stage scripts now take their constraint files, pin source, spare step
and macro clock buffer placement from settings whose defaults are the
released ones, and make builds every flow's stages from one template. A copy
of the working tree at commit ``a4d4642``, built from an empty folder, and
the working build after the clock tree script gained its mouth branch
(``425c476``), both gave DEFs byte-identical to those of release 1.2 for all
four released revisions, 15 files from floorplan to final in all.

Flow runs
---------

.. list-table::
   :header-rows: 1

   * - run
     - macro clock buffers
     - setup, SS (ps)
     - hold, FF (ps)
     - router DRC
     - cells
     - SLVT
     - largest tree slew, SS (ps)
     - macro lead, SS / FF (ps)
   * - 0
     - released placement, no spares, pins placed again
     - +16.85
     - +5.98
     - 0
     - 113,717
     - 9.8%
     - 155.4 (over 88)
     - 46.4 / 21.9 core, 41.3 / 17.3 PHY
   * - 1
     - at the mouths, 20 ps crowding cost
     - +24.69
     - +6.20
     - 0
     - 113,090
     - 10.8%
     - not read
     - not read
   * - 2
     - at the mouths, 2 ps crowding cost
     - +23.32
     - +6.29
     - 0
     - 112,689
     - 10.8%
     - 77.6
     - 69.0 / 39.8 core, 38.9 / 22.1 PHY
   * - 3
     - as run 2, target with the routed drift
     - +27.25
     - +6.58
     - 0
     - 112,635
     - 11.8%
     - 77.7
     - 51.9 / 28.4 core, 38.2 / 21.7 PHY
   * - 4
     - as run 3, with the slew repair step
     - +27.25
     - +6.58
     - 0
     - 112,636
     - 11.8%
     - as run 3
     - as run 3

Slacks are the flow's own after extraction (route repair stage), cells are
placed standard cells without taps and fill, and the slews and leads are the
project's clock check on the routed layout in ``func`` with the C0
constraints. Every run closed 769.2 ps in the main flow from the first
synthesis, with scan, clock gates, OCV and uncertainty in. The global router
left 12 to 18 gcell edges over their adjusted capacity in every run, all
with free tracks, so no run overflowed.

Run 0 laid out the fixed RTL with the released settings. It met timing, but
its macro clock buffers stood at tree buffers up to 150 um from the pins,
and the clock check at SS read 131.9 ps at ``rclk``, 148.7 ps at ``wclk`` and
155.4 ps at the divider's clock buffer, against the C0 bar of 88 ps::

    FAIL core_clk: clock-path slew within 88.0 ps at 11250 pins (7 over, such as {bank[0].u_bank.slice[0].u_regfile/rclk} ...)
    FAIL phy_clk: clock-path slew within 88.0 ps at 1750 pins (12 over, such as {bank[0].u_bank.slice[2].u_regfile/wclk} ...)

Its pins also came out in other places than the base's, because the pin
placer orders the pins by the netlist (354 lines of the DEF's pin section
differed, each a pin moved). From run 1 on, the floorplan copies the base's pins.

Run 1 put the buffers at the mouths and fed them through repeaters. Every
pin met the bar, but the feeds were chosen poorly: the placement estimate at
the macro clock pins spread from 214.8 to 367.4 ps against a target of 250.8
ps, because each group that tapped a tree net raised that net's cost by 20
ps, which drove the north-west groups off the early trunk nets onto late
leaf nets. A tap adds one repeater input of 2.3 fF to a net, so the cost was
cut to 2 ps, and in run 2 the estimates lay within 224 to 284 ps.

Run 2 passed every own check, but the routed lead on ``core_clk`` came out
69.0 ps at SS against the planned 45. The routed registers arrived 18.7 ps
(``core_clk``) and 21.6 ps (``phy_clk``) later than the tree's placement
estimate, and the macro branches, routed at double width, 11.1 and 4.7 ps
earlier than predicted. Run 3 adds that drift (30 and 26 ps) to the target,
and the routed lead on ``core_clk`` is 51.9 ps at SS and 28.4 ps at FF. The
``phy_clk`` lead stays at 38.2 and 21.7 ps, because the ``wclk`` mouths in
the east lie up to 190 um from the ``phy_clk`` tree and need two repeaters,
which leaves them 40 to 60 ps later than the target whatever net feeds them.
Hold into the macro inputs is met at FF with 17.5 ps by the flow's ordinary
hold repair (1,213 hold buffers after the tree, against 1,094 in the base).

The first whole sign-off ran on run 3 and failed one check::

    FAIL  electrical   11 of 13 items passed, 929 s
            fail slew/func/SS: 3 pins over; worst u_crossbar.load_data[163]$_DFF_P_/SE 0.3244 ns (at most 0.32), ...
            fail slew/shift/SS: 3 pins over; worst u_crossbar.load_data[163]$_DFF_P_/SE 0.3244 ns (at most 0.32), ...

All three pins hang on one leaf of the scan enable tree, a BUFx4 whose 24
loads timing-driven placement had spread over 151 x 76 um after the scan
step grouped them. The flow never saw it: both modes hold ``scan_en``
constant, so the timer gives the tree no slew (138 ps), and the tree's
buffers are dont_touch. With ``scan_en`` freed the flow's extraction reads
325.9 ps there, as sign-off does. Run 4 adds a slew repair step on the routed
layout (specification, C0 stepping, Closure), which resized two cells and
inserted one buffer, rerouted their nets with no router violation, and left
no slew or capacitance violation with the enable free. Its route repair
database is byte-identical to run 3's, and its timing is unchanged.

Spare cells
-----------

The scan step placed 24 groups of 15 cells (360 cells, 39.5 um2), and tie
repair left their 48 tie cells shared::

    [INFO RSZ-9924] 24 tie(s) keep several loads, up to 17 on net spare_23_low.
    [WARNING RSZ-9918] 48 constant output(s), such as spare_00_tielo/L, hold too many pins or too much wire and were left so.

``make check-c0-spares`` on the final layout: every group holds its mix, is
FIXED and has its ties, and every one of the 11,571 registers has each kind
of spare within 39.1 um (45 um allowed), 16.5 um on average, the farthest in
lane 3. Its fault run removes the first three groups and fails as it must::

    FAIL flop near every register: largest 70.7 um at u_lite_regs.s_axil_rdata[20]$_DFFE_PP_, 469 of 11571 registers beyond 45.0 um

``make check-c0-area`` gives the cells (taps included, fill excluded),
standard-cell area and utilization of the free core with and without the
spares:

.. list-table::
   :header-rows: 1

   * - layout
     - spares
     - cells
     - area (um2)
     - utilization
   * - start of placement
     - without
     - 104,468
     - 14,240.9
     - 66.77%
   * - start of placement
     - with
     - 104,828
     - 14,280.5
     - 66.96%
   * - final
     - without
     - 114,934
     - 15,064.9
     - 70.64%
   * - final
     - with
     - 115,294
     - 15,104.5
     - 70.82%

The starting utilization of the logic and the one with the spares are both
within the requirement's 66% and the check's 0.01. The logic of revision 2
at 769.2 ps is 200 um2 larger than the base's at 869.5 ps (65.83%), which
leaves 8.6 um2 under the bound.

Clocks
------

``make check-c0-clocks`` reads every pin of both trees at SS and FF in both
modes, with the C0 constraints' bar of 88 ps, and passes all four. The
largest slews are the same in ``func`` and ``shift``.

.. list-table::
   :header-rows: 1

   * - pins
     - released revisions, SS / FF (ps)
     - C0, SS / FF (ps)
   * - regfile ``rclk`` (24)
     - 151.2 / 133.4
     - 55.6 / 38.8
   * - regfile ``wclk`` (24)
     - 128.1 / 111.5
     - 59.8 / 44.4
   * - RAM ``clk`` (12)
     - 101.2 / 84.8
     - 48.9 / 41.0
   * - any pin of the ``core_clk`` and ``lite_clk`` trees
     - 151.2 / 133.4
     - 68.4 / 53.5
   * - any pin of the ``phy_clk`` tree
     - 128.1 / 111.5
     - 77.7 / 61.5

The worst setup slack into a macro input is 172.3 ps at SS and the worst hold
slack 17.5 ps at FF. Its fault run, the C0 constraints with a bar of 50 ps,
fails with 803 ``core_clk`` pins over. At 4 threads a rerun of the tree step
from the same placed database once gave other arrivals, which was not traced
further; at 8 threads the tree step gave a byte-identical ``cts.def``.

Own checks
----------

``make checks-c0 checks-c0-faults views-c0 check-views-c0`` passed in 2
minutes 39 s, and every fault run failed on its planted fault:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - fault run
   * - floorplan and scan rules, logic utilization, the base's macros
     - pass, 11,565 of 11,565 scan flip-flops in chains
     - one regfile moved: fails
   * - scan shift through every chain
     - pass
     - chain 5 cut: fails
   * - control outputs known after reset (RTL, synthesis, final netlist)
     - pass
     - ``s_axil_bvalid`` floating: fails
   * - utilization with and without spares, SLVT share
     - pass, SLVT 11.8%
     - half the cells swapped to SLVT: fails
   * - clock trees at SS and FF in both modes
     - pass
     - bar of 50 ps: fails
   * - power grid as in the base
     - pass
     - one M8 strap moved: fails
   * - final netlist against the fixed RTL
     - pass, in 29 s
     - ``m_axis_tvalid`` inverted: fails
   * - spare map
     - pass
     - three groups removed: fails
   * - views written and read back
     - pass
     - typical Liberty cut in half: fails (``make check-views-c0-fault``, run
       after the others)

``make b0-bench`` ran the twelve runs of the patched testbench on the fixed
RTL, and all passed in 12 s. The C0 abstract's size and its 410 pin entries,
supply pins included, are the same text as in the base's abstract of the
release 1.2 build (``signoff-3``).

Sign-off
--------

``signoff run signoff/cahir_csir_c0.toml -j 4 --record`` ran on the layout of
flow run 4 (commit ``3ee2151``) and wrote the stepping's 15 figures to
``runs/signoff.csv``, whose released rows did not move::

    PASS  frozen       4 of 4 items passed, 264 s
    PASS  electrical   13 of 13 items passed, 667 s
    PASS  slack        48 of 48 items passed, 670 s
    PASS  clocks       19 of 19 items passed, 1625 s
    PASS  ir           2 of 2 items passed, 1950 s
    PASS  drc          3 of 3 items passed, 2761 s
    PASS  mutants      2 of 2 items passed, 2874 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cahir_csir_c0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check held ports, pins, pin order and outline against the base's
final layout. Static IR drop was 1.24% (VDD) and 1.23% (VSS) at 293.4 mW, the
largest at the regfiles. Coverage of the fixed RTL was 99.85% of lines and
99.55% of branches, and 29 of 30 mutants (19 of 20 in control) were killed,
the two survivors that ``function-1`` explains. The DRC deck ran on 90 of the 450
windows and judged no marker there (72,270 markers in 15 rules that stock
blocks also break are not judged), and LVS traced the metal to the cell pins
without device extraction, as in every revision.

The first whole run, on flow run 3 without ``--record``, took 48 minutes 9 s
with 4 jobs, with the own checks and flow run 4 beside it, and the memory in
use on the machine peaked at 24.4 GB (sampled every 20 s). The second took 48
minutes 16 s, but for 30 of them a whole sign-off of the base ran beside it:
a dry run of ``make signoff`` started it, because make runs a recipe line
that calls make even under ``-n``, and it was stopped before it finished.
Memory peaked at 38.8 GB while both ran and at 19.6 GB before. Release 1.2
took 192 minutes for four builds and sign-offs, so five should take about
245 minutes one after another, which fits a session of eight hours when it
starts within its first two.

Against the speed grade
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - speed grade (``eco-3``, ``signoff-3``)
     - C0 stepping
   * - setup slack at SS, 769.2 ps
     - +17.6 ps
     - +31.8 ps
   * - hold slack at SS and FF
     - +23.7 ps, +8.0 ps
     - +18.8 ps, +6.5 ps
   * - SLVT share
     - 9.0% of 112,600 cells
     - 11.8% of 112,636 cells
   * - power, workload at 769.2 ps
     - 292.4 mW
     - 293.4 mW
   * - leakage
     - 4.80 mW
     - 4.86 mW
   * - clock power
     - 6.08 mW
     - 6.71 mW
   * - wire length
     - 893,193 um
     - 895,601 um
   * - placed cells
     - 112,600
     - 112,636, 360 of them spares
   * - standard-cell area, taps aside
     - 14,847 um2
     - 15,027 um2
   * - clock-pin slew at TT (sign-off)
     - 45.0 ps
     - 49.1 ps
   * - largest slew at a tree pin, SS (own check)
     - 151.4 ps
     - 77.7 ps
   * - static IR drop, VDD
     - 1.24%
     - 1.24%

The stepping has more setup slack than the grade and 2.8 points more SLVT,
because the main flow repairs at 769.2 ps from the start where the grade's
rounds could only resize and swap around a tree and placement made for
869.5 ps. Its clock power is 0.6 mW higher, from the 39 feed repeaters and
the stronger mouth buffers, and its register clock pins read 4 ps more at TT,
still within sign-off's 60 ps.

Not met or not checked
----------------------

- The ``phy_clk`` macros lead their registers by 38.2 ps at SS and 21.7 ps at
  FF, short of the planned 45 and 30 ps, because the east ``wclk`` mouths lie
  too far from the ``phy_clk`` tree. Hold into the macros is met by the
  flow's hold repair. The ``core_clk`` lead of 51.9 ps at SS is 6.9 ps over
  the plan.
- The first whole sign-off failed on the scan enable slew and on the missing
  record, both mended in the second run.
- One rerun of the tree step at 4 threads gave other arrivals than the run
  before it, which was not traced. The flow runs at 8 threads, where the tree
  step was seen to repeat exactly. Three later runs at 4 threads on this
  placement gave byte-identical trees, equal to the 8-thread one
  (``signoff-4``), so the difference was not seen again.
- Release 1.3, a ``make release`` of all five revisions from a clean
  checkout, was not part of this record; it is ``signoff-4``.
- Figures through the macros rest on their typical views and are estimates.
