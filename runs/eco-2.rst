eco-2: the 1.3 GHz work list and ECO round 2
============================================

The speed grade runs ``core_clk`` at 769.2 ps (1.3 GHz) and ``lite_clk`` at
1,538.4 ps. It continues the timing ECO of the 1.2 GHz revision, so its first
round is round 2, run by ``eco/grade.tcl`` on the routed database of round 1
(``build/cahir_csir/eco/round1.odb``). That database was rebuilt by ``make
eco`` from commit ``7d48d45`` and times as ``eco-1`` recorded it: +11.87 ps
of setup at SS and +25.25 ps of hold at SS at 833.3 ps. The frozen start of
every round stays the routed base database.

Work list
---------

``make grade-plan`` (commit ``3f597bc``) ran the plan scripts of the first
round on the 1.2 GHz revision's final database, one corner a session with the
routed wires extracted, at 769.2 ps and at 833.3 ps, and grouped the
endpoints by the rules of ``runs/eco-plan.rst``. The tables below are those
that ``eco/plan.py`` wrote to ``build/cahir_csir/grade/plan/tables.rst``.

======  =============  =============  ================  ==============  ===============
corner  core_clk (ps)  lite_clk (ps)  worst setup (ps)  setup TNS (ps)  worst hold (ps)
======  =============  =============  ================  ==============  ===============
SS      769.2          1538.4         -52.23            -22325.00       +25.25
SS      833.3          1666.6         +11.87            0.00            +25.25
FF      833.3          1666.6         +212.11           0.00            +10.02
FF      769.2          1538.4         +176.85           0.00            +10.02
======  =============  =============  ================  ==============  ===============

======================  ===================  ======  =====================  ======
group                   under 0 at 769.2 ps  worst   under +10 at 769.2 ps  worst
======================  ===================  ======  =====================  ======
CORDIC recurrence       1049                 -52.23  1510                   -52.23
Gram multiply-add       116                  -51.69  164                    -51.69
scaler                  66                   -49.21  74                     -49.21
crossbar and bank read  0                    -       0                      -
ingest                  0                    -       0                      -
ports                   35                   -17.87  53                     -17.87
other                   2                    -28.40  6                      -28.40
all                     1268                 -       1807                   -
======================  ===================  ======  =====================  ======

Every endpoint under 0 ps at 769.2 ps is also under 64.1 ps at 833.3 ps. The
``core_clk`` paths lose the whole 64.1 ps, and the AXI4-Stream input paths
only the part of it that their 45% budget leaves them. No ``lite_clk`` path
and no path through a macro is on the list. The worst path of each group:

=================  ==============================================  ==========================================================  ==========  =====  ======================  ===========  ================================================================================================
group              startpoint                                      endpoint                                                    slack (ps)  cells  cell / wire delay (ps)  skew (ps)    cause
=================  ==============================================  ==========================================================  ==========  =====  ======================  ===========  ================================================================================================
CORDIC recurrence  ``lane[4].u_lane.mode0[6]$_DFFE_PP_/QN``        ``lane[4].u_lane.u_engine0.path[3].x_value[22]$_DFF_P_/D``  -52.23      18     724 / 6                 45.8         long logic depth; slow Vt (519 ps in LVT and RVT cells); high fanout (27); clock skew
Gram multiply-add  ``lane[4].u_lane.first_column[38]$_DFF_P_/QN``  ``lane[4].u_lane.u_gram.product[18]$_DFF_P_/D``             -51.69      16     712 / 7                 46.8         long logic depth; weak drivers (2 outputs over 60 ps slew); clock skew
scaler             ``u_scaler.reciprocal[13]$_DFFE_PP_/QN``        ``u_scaler.product1[24]$_DFFE_PP_/D``                       -49.21      19     757 / 4                 10.4         long logic depth; slow Vt (503 ps in LVT and RVT cells); high fanout (30)
ports              ``m_axis_tready``                               ``u_stream.skid_last$_DFFE_PP_/D``                          -17.87      9      331 / 8                 51.1         port budget; slow Vt (180 ps); high fanout (46); hold buffers (3, 122 ps)
other              ``u_packer.sounding_b_psi[1]$_DFFE_PP_/QN``     ``u_packer.record_units[13]$_DFF_P_/D``                     -28.40      15     709 / 9                 35.6         slow Vt (598 ps in LVT and RVT cells); long wires (longest net 56 um)
=================  ==============================================  ==========================================================  ==========  =====  ======================  ===========  ================================================================================================

The skew column is the launch clock's arrival less the capture clock's, less
CRPR. Hold is met at both corners and both periods, and no endpoint has
under 10 ps of hold at SS or at FF, since round 1 padded every end under
10 ps at FF.

The plan's own trial swapped the 10,215 LVT and RVT cells of the paths under
+10 ps to SLVT in place and timed the database again: the worst setup slack
rose to -41.59 ps and TNS to -1,939 ps, with 129 endpoints still under 0,
84 of them Gram products, whose paths keep 300 to 480 ps in LVT and RVT cells
after the swaps. A blind swap of whole paths therefore does not close the
grade, so round 2 was left to the repair's own choice of swaps and sizes,
cell by cell on the timing of the extracted layout. The trial's
largest rise in SLVT (to 16.0% with 1,133 further swaps) stays well under
the ceiling of 32%.

The round
---------

Round 2 (``make grade``, commit ``3f597bc``, 8 threads) read both corners and
both modes, extracted the routed wires and held the macros, taps, tie cells
and the clock tree. Setup repair at 769.2 ps was limited to flavour swaps and
sizes, with a margin of 15 ps and with logic, pins and buffers kept. An
electrical repair with a margin of 5% followed, then hold repair that padded
the ends under 10 ps to 10 ps. New and resized cells were legalized with
every other cell locked, the nets of changed cells were routed again, and the
rows were filled again. The round took 3 minutes.

::

    [INFO RSZ-0094] Found 2069 endpoints with setup violations.
    [INFO RSZ-0051] Resized 5327 instances: 335 up, 0 up match, 533 down, 4459 VT
    [INFO RSZ-0032] Inserted 24 hold buffers.
    grade round 2: added 24 resized 4965 moved 194 removed 0
    grade round 2: SLVT 10040 of 112591 cells (8.9%)
    [INFO DRT-0199]   Number of violations = 0.

The round stops with an error, and saves no database, where its swaps take
SLVT over the ceiling of ``eco/grade_settings.tcl``. That guard was run once
with the ceiling lowered to 5% in a scratch copy, and the round ended with
exit status 1 after the swaps::

    grade round 2: SLVT 10040 of 112591 cells (8.9%)
    Error: grade.tcl, 79 grade round 2: SLVT over the ceiling of 5.0%

The repair counts 2,069 failing endpoints in its session with both corners
and its 15 ps margin, against 1,268 under 0 in the work list. Against the
base, 176 of the moved cells are also resized: they grew and did not fit in
their place among the locked cells. The incremental global route of 15,511 nets ended with 4 gcell
edges over their adjusted capacity, all with free tracks, and detailed
routing ended with 0 violations.

The first run of this round had no electrical repair, and a sign-off run of
its layout (``--only slack,electrical,clocks,frozen``) failed one item::

    fail slew/func/SS: 1 pins over; worst u_ingest.u_core_reset_sync.stage1$_DFF_P_/SE 0.3279 ns (at most 0.32)

The pin is on ``scan_enable_0_79_net``, a BUFx4 with 24 scan enables. One of
its loads was resized, so the net lost its wires and was routed again, 3.7 fF
longer (42.3 against 38.6 fF of wire). The flow's timer read 138 ps there,
because ``scan_en`` is constant in both modes and the timer then gives the
net's driver no slew. With the case analysis taken off it read 321 ps. The
round therefore gained an electrical repair with the constant scan enable and
test mode trees freed. In round 2 that repair found nothing to do, since the
net is over the limit only after the rerouting at the end of the round, and
the round's database came out unchanged. Round 3 repairs it.

``make grade-result`` timed the round's database as the work list was timed
and grouped what it left (``build/cahir_csir/grade/result/round2.rst``):

======================  ==================  ===================  ==================  =====================
group                   before, under 0 ps  before, under +10    after, under 0 ps   after, under +10
======================  ==================  ===================  ==================  =====================
CORDIC recurrence       1049                1510                 0                   1 (+8.59)
Gram multiply-add       116                 164                  0                   0
scaler                  66                  74                   0                   0
crossbar and bank read  0                   0                    0                   0
ingest                  0                   0                    0                   0
ports                   35                  53                   0                   0
other                   2                   6                    0                   0
all                     1268                1807                 0                   1
======================  ==================  ===================  ==================  =====================

The one endpoint left under +10 ps is
``lane[6].u_lane.u_engine0.path[1].y_value[11]$_DFF_P_/D``, a mode decode
from ``lane[6].u_lane.mode0[3]`` with a fanout of 53, 16 cells and 39 ps of
clock skew. Hold after the round: 5 endpoints under 10 ps at FF, all scan
inputs, and none at SS.

Change count
------------

Against the routed base, as ``make check-grade-count`` counts the final
layout, after round 2::

    PASS change budget: 268 standard cells added, removed or moved of 112518 (0.24%), budget 4% (4500 instances); 5385 resized in place, outside the budget
    with fill included: 5407 added, removed or moved of 343386 base standard cells and fill (1.57%)

The 268 are 73 added and 195 moved cells over rounds 1 and 2 (round 1's 49
added and 2 moved among them), and 5,385 cells are resized in place. No cell
of the clock tree, no tap and no macro changed.

Proof
-----

``make check-grade-rounds`` wrote the round's netlist and proved it equal to
the frozen base netlist, register by register with no input held::

    PASS build/cahir_csir/checks/grade/rounds/round2.v against build/cahir_csir/final.v: exit 0 after 3 s, no input held

Sign-off's ``equiv`` ran on the round's layout alone, with the grade's
configuration pointed at it (``--only equiv,power,ir -D layout=DIR``, where
``DIR/final.def`` is the round's DEF), and passed its 6 items: 124 outputs,
11,571 registers with their clocks and resets, and 4,404 macro inputs proved
equal to the frozen base netlist.

Figures
-------

Flow figures are from the stage reports, one corner a session with the
routed wires extracted. Power is the layout tool's at the grade's period on
its default activity, the same for both layouts, so it compares the rounds
and is not the workload's power.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 GHz revision at 769.2 ps
     - round 2
   * - setup, worst at SS
     - -52.23 ps, 1,268 ends under 0, TNS -22,325 ps
     - +8.59 ps, 0 ends under 0
   * - hold, worst at SS
     - +25.25 ps
     - +24.09 ps
   * - hold, worst at FF
     - +10.02 ps
     - +9.68 ps, 5 ends under 10 ps, all scan inputs
   * - slew and capacitance at SS, flow
     - no violation
     - no violation
   * - slew at SS, sign-off
     - 
     - 327.9 ps against 320 ps at one scan enable
   * - router violations
     - 0
     - 0
   * - IR drop, VDD and VSS, sign-off
     - 1.20%, 1.19% at 281.1 mW, at 833.3 ps (``signoff-1``)
     - 1.24%, 1.23% at 292.4 mW, at 769.2 ps
   * - power on the workload at TT, sign-off
     - 281.1 mW at 833.3 ps (``signoff-1``)
     - 292.4 mW at 769.2 ps, 4.80 mW of it leakage
   * - SLVT
     - 7,757 of 112,567 (6.9%)
     - 10,040 of 112,591 (8.9%)
   * - leakage at SS, standard cells and macros
     - 0.940 and 4.640 mW
     - 1.064 and 4.640 mW
   * - power at SS, default activity
     - 413.9 mW
     - 426.9 mW
   * - leakage at FF, standard cells and macros
     - 0.081 and 4.640 mW
     - 0.094 and 4.640 mW
   * - power at FF, default activity
     - 593.8 mW
     - 604.4 mW

Leakage of the standard cells rose by 13% with the 2,283 new SLVT cells, and
total power by 3%, most of it from the larger cells' internal power.

The sign-off power and IR of the round ran in the same run as its ``equiv``
(12 minutes), with the workload at the grade's period. The 1.2 GHz
revision's figures are those of its own period, since its sign-off
configuration runs the workload at 833.3 ps.

Not checked in this round: the rest of the sign-off, the DRC deck among it,
ran only on the final layout of the grade, after round 3
(``runs/eco-3.rst``), and the round's
slack, electrical, clocks and frozen checks only in the sign-off run named
above, on the layout of the round's first run, which the committed round
gives unchanged.
