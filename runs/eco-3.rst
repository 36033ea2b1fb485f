eco-3: ECO round 3 and the whole sign-off of the 1.3 GHz speed grade
====================================================================

Round 3 ran ``eco/grade.tcl`` (``make grade``, commit ``3f597bc``, 8 threads)
on the routed database of round 2 (``runs/eco-2.rst``), with the same moves,
margins and held cells. It had two things to do from round 2's timing: the
slew of 327.9 ps against 320 ps that sign-off read at the scan enable of
``u_ingest.u_core_reset_sync.stage1``, and setup slack under the round's
15 ps margin at 87 endpoints, the worst at +8.59 ps.

::

    [INFO RSZ-0094] Found 87 endpoints with setup violations.
    [INFO RSZ-0051] Resized 260 instances: 44 up, 0 up match, 6 down, 210 VT
    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
    [INFO RSZ-0032] Inserted 7 hold buffers.
    grade round 3: added 9 resized 234 moved 31 removed 0
    grade round 3: SLVT 10186 of 112600 cells (9.0%)
    [INFO DRT-0199]   Number of violations = 0.

The electrical repair, with the constant scan enable and test mode trees
freed, read the pin at 321 ps on the extracted wires of round 2 and put a
BUFx2 (``load_slew20480``) in front of that one scan enable. The setup repair
swapped 210 cells to a faster flavour and sized 50, and one hold buffer came
with it. Hold repair then padded 5 scan inputs that the swaps had taken under
10 ps at FF, with 7 buffers. The incremental global route of 999 nets ended
with 3 gcell edges over their adjusted capacity, all with free tracks, and
detailed routing with 0 violations.

After the round the flow read +14.00 ps of setup at SS with no endpoint under
+10 ps in any group (``build/cahir_csir/grade/result/round3.rst``), where
round 2 had left one CORDIC recurrence endpoint at +8.59 ps and none under 0.
At FF one scan input stayed under 10 ps of hold (+9.62 ps), and none at SS.
The round's work ended there: no endpoint was left that a further
round would work on. The clock tree was held in both rounds, so the grade
keeps the base's tree, and its sign-off keeps ``clock_tree`` in ``[frozen]``.

Change count
------------

``make check-grade-count`` on the grade's final DEF, against the routed base,
over rounds 1, 2 and 3::

    logic              82        0      226              5592
    clock tree          0        0        0                 0
    taps                0        0        0                 0
    fill             2757     2948        0              6865
    macros              0        0        0                 0
    with fill included: 6013 added, removed or moved of 343386 base standard cells and fill (1.75%)
    PASS change budget: 308 standard cells added, removed or moved of 112518 (0.27%), budget 4% (4500 instances); 5592 resized in place, outside the budget

The columns are added, removed, moved and resized in place. Round 3 added 9
cells and moved 31, against round 2's 24 and 194 and round 1's 49 and 2. A
cell moved in more than one round counts once against the base, so the total
of 308 is one less than the rounds' sum. ``make check-grade-grid`` found
every wire, via and shape of VDD and VSS as in the base, and ``make
check-grade-area`` found SLVT at 9.0% of the cells and of their area, against
the ceiling of 32%.

Proof
-----

``make check-grade-rounds`` and ``make check-grade-equivalence`` proved the
round's netlist and the grade's final netlist equal to the frozen base
netlist, register by register with no input held::

    PASS build/cahir_csir/checks/grade/rounds/round3.v against build/cahir_csir/final.v: exit 0 after 3 s, no input held
    PASS build/cahir_csir/grade/final.v against build/cahir_csir/final.v: exit 0 after 3 s, no input held

Sign-off's ``equiv``, whose reference is the frozen base netlist, passed its
6 items on the grade's final layout (11,571 registers, 124 outputs and 4,404
macro inputs proved), and ``frozen`` found ports, logic, clock tree, pins,
pin order and outline unchanged.

Whole sign-off
--------------

``signoff run signoff/cahir_csir_grade.toml -j 4 --record`` ran on the
layout of rounds 2 and 3 (commit ``9bc6e18``) in 52 minutes. The machine's
memory in use, sampled every 15 s, peaked at 22.1 GB of 47 GB. The run
ended::

    PASS  frozen       6 of 6 items passed, 324 s
    PASS  electrical   13 of 13 items passed, 730 s
    PASS  slack        48 of 48 items passed, 734 s
    PASS  clocks       19 of 19 items passed, 2226 s
    PASS  ir           2 of 2 items passed, 2249 s
    PASS  drc          3 of 3 items passed, 3033 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cahir_csir_grade: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The 29 checks are those of the ECO revision's run in ``signoff-1`` but for
``record``, which had no figures of this configuration to compare with and
wrote them. The goals held: ``core_clk`` at 0.7692 ns, 0.274% of the base's
instances added, moved or removed against 4%, and the die at 43,082 um2.

::

    setup/func/SS : 0.01758 ns (at least 0), lane[5].u_lane.mode0[6]$_DFFE_PP_/QN to lane[5].u_lane.u_engine0.path[3].x_value[7]$_DFF_P_/D
    hold/func/FF : 0.008017 ns (at least 0), lane[1].u_lane.u_engine1.path[0].y_value[11]$_DFF_P_/QN to u_stream.stored_sensing_words[0][1]$_DFFE_PP_/SI
    slew/func/SS : 0 pins over; worst u_stream.stored_count[0][2]$_DFFE_PP_/SE 0.2928 ns (at most 0.32)
    total : 292.4 mW on the run test=workload +period_ns=0.7692, mode func, corner TT
    drop/VDD : 1.2404 % (at most 2), 8.68 mV at bank[4].u_bank.slice[1].u_regfile (21.7, 19.104)
    drop/VSS : 1.2303 % (at most 2), 8.61 mV at bank[1].u_bank.slice[1].u_regfile (53.78, 156.816)

The worst setup path is again a lane's mode decode into a CORDIC datapath, as
in the 1.2 GHz revision. Sign-off reads it 3.6 ps better than the flow's
+14.00 ps, as it read the 1.2 GHz revision 5 ps better. The worst hold end
at FF is a scan input fed from an engine register that the rounds swapped to
a faster flavour. It keeps +8.0 ps, under the 10 ps that the rounds pad to in
their session with both corners, which reads it 1.6 ps more optimistic than
a session with the fast corner alone.

Figures
-------

Flow figures are from the stage reports, one corner a session. The 1.2 GHz
revision's sign-off figures are those of ``signoff-1`` at its own period of
833.3 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - round 2, flow
     - round 3, flow
     - 1.2 GHz revision, ``signoff-1`` at 833.3 ps
     - speed grade, sign-off at 769.2 ps
   * - setup, worst at SS
     - +8.59 ps
     - +14.00 ps
     - +16.9 ps
     - +17.58 ps
   * - hold, worst at SS
     - +24.09 ps
     - +24.20 ps
     - +24.6 ps
     - +23.74 ps
   * - hold, worst at FF
     - +9.68 ps
     - +9.62 ps
     - +9.45 ps
     - +8.02 ps
   * - slew, worst at SS
     - 327.9 ps (sign-off, one pin over 320 ps)
     - 
     - 299.7 ps
     - 292.8 ps against 320 ps
   * - capacitance, worst at SS
     - 
     - 
     - 8.379 fF
     - 8.243 fF against 23.04 fF
   * - clock-pin slew at TT
     - 
     - 
     - 
     - 45.0 ps against 60 ps
   * - router violations
     - 0
     - 0
     - 0
     - 0
   * - DRC
     - 
     - 
     - 0 judged, 71,512 stock markers
     - 0 judged, 72,729 stock markers
   * - IR drop, VDD and VSS
     - 
     - 
     - 1.20%, 1.19% at 281.1 mW
     - 1.24%, 1.23% at 292.4 mW
   * - power at SS, default activity
     - 426.9 mW
     - 427.4 mW
     - 
     - 
   * - leakage at SS, standard cells and macros
     - 1.064 and 4.640 mW
     - 1.075 and 4.640 mW
     - 
     - 4.80 mW at TT, all cells
   * - SLVT
     - 10,040 (8.9%)
     - 10,186 (9.0%)
     - 7,757 (6.9%)
     - 10,186 of 112,600 (9.0%)
   * - cells added, moved, removed against the base
     - 73, 195, 0
     - 82, 226, 0
     - 49, 2, 0
     - 82, 226, 0 (0.274% against 4%)

Power on the workload rose from 281.1 mW at 833.3 ps to 292.4 mW at
769.2 ps, 4.0%, less than the 8.3% rise of the clock, because the macros'
fixed share of the specification (96 mW) does not scale. The IR drop rose
from 1.20% to 1.24% on the same grid. Both rest on the macros' typical
Liberty views with the specification's macro power added, so they are
estimates.

The round scripts were later rearranged (commit ``54a0c5b``) so that round 1
and the grade's rounds share their steps. Rounds 1, 2 and 3 then gave the
same databases to the byte, so no figure here moved.

Not checked in this round: the DRC deck ran on 90 of the die's 450 windows,
which sign-off draws, and 72,729 markers in 15 rules that stock blocks also
break are not judged. The kit has no LVS deck, so LVS traced the GDS's metal
to the cell pins without device extraction. Sign-off's ``rtl`` check proved
all but 3,214 of 39,228 compare points and ran those on random cycles, as
its note says.
