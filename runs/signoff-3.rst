signoff-3: all four revisions from a clean checkout, with the release bars
==========================================================================

``make release`` ran as one command from a fresh clone of commit
``f467d2f``, placed beside the project's lock so that sign-off's ``lock``
check compared it, with ``build/`` linked to an empty folder under
``/var/cache`` and 8 threads for the flow. It is ``make signoff`` with
``--release`` on all four sign-off runs, since none of the configurations has
an open item. It rebuilt the base from the RTL to GDS, the 1.2 GHz ECO round
on it, the speed grade's rounds 2 and 3 on that, and the B0 stepping (the
fixed RTL's synthesis, the patch read from it and the patch round on the
grade's routed database), each to GDS (12 minutes). It then ran ``signoff
run`` on ``signoff/cahir_csir.toml``, ``signoff/cahir_csir_eco.toml``,
``signoff/cahir_csir_grade.toml`` and ``signoff/cahir_csir_b0.toml`` one
after the other, each with 4 jobs. Beside them it built and read back the
views of the four revisions, ran the project's own checks and their fault
runs on each, and ran the B0 stepping's three testbench runs. It took
192 minutes in all (06:55 to 10:07 UTC) and ended with exit status 0 and the
line ``make signoff: all four revisions and the own checks pass``.

The sign-off runs took 43, 41, 45 and 50 minutes, base first. The memory of
the whole command's process tree, sampled every 5 seconds, peaked at
23.3 GB, and the machine's memory in use at 23.9 GB of 47 GB; one run at a
time with the own checks beside it, as ``make signoff`` was set from the
peaks of one whole sign-off (23.2 GB at 4 jobs, 20.0 GB at 2).

A first start of the same command from a clone outside the project's parent
folder had no lock to compare (sign-off's ``lock`` check was not applicable)
and was stopped after 45 minutes, during the base's sign-off; nothing of it
is recorded here. The run above is the second start.

The final DEFs of the four revisions were byte-identical to those of the
working build that ``signoff-1``, ``eco-1``, ``eco-3`` and ``eco-4`` signed
off (sha256 compared). The GDS files have the same size and the same
records, and differ only in the BGNLIB and BGNSTR records, which carry the
time of writing. No figure moved with the rebuild, and ``runs/signoff.csv``
was not written.

Sign-off runs
-------------

::

    SIGNOFF PASS cahir_csir: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cahir_csir_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS cahir_csir_grade: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS cahir_csir_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

The base, ECO and grade runs pass the same checks with the same verdicts as
in ``signoff-2``. The B0 stepping's run passes 30 checks: the 29 of ``eco-4``
and ``record``, which passed its 18 items against the figures that ``eco-4``
wrote to ``runs/signoff.csv``, each within 2%. Not applicable in every run:
antenna (the kit has no antenna rules), rebuilt (no committed view), levels
(no hardened block) and faults (no project fault is listed), and for the
base frozen (it freezes nothing).

Each run's sign-off report was compared figure by figure with the report of
the run that signed that revision off before (``signoff-2`` for the three
released revisions, ``eco-4`` for the stepping): of 194 figures in the base's
report and 206 in each of the others, the only ones that differ are the two
copies of the RTL simulation's wall time.

Figures
-------

Each figure is the sign-off run's, compared with the README's table as it
stood at ``f467d2f``.

.. list-table::
   :header-rows: 1

   * - figure
     - base, 1.15 GHz
     - ECO, 1.2 GHz
     - speed grade, 1.3 GHz
     - B0 stepping, 1.3 GHz
     - against the README
   * - setup at SS
     - +34.5 ps
     - +16.9 ps
     - +17.58 ps
     - +17.58 ps
     - equal
   * - hold at SS and FF
     - +17.2 and +5.6 ps
     - +24.6 and +9.45 ps
     - +23.7 and +8.0 ps
     - +23.7 and +8.0 ps
     - equal
   * - power on the workload
     - 275.4 mW
     - 281.1 mW
     - 292.4 mW
     - 292.4 mW
     - equal
   * - IR drop, VDD and VSS
     - 1.18%, 1.17%
     - 1.20%, 1.19%
     - 1.24%, 1.23%
     - 1.24%, 1.23%
     - equal
   * - clock-pin slew at TT
     - 43.2 ps
     - 43.3 ps
     - 45.0 ps
     - 45.0 ps
     - equal
   * - placed cells
     - 112,518
     - 112,567
     - 112,600
     - 112,601
     - equal
   * - added, moved, removed (sign-off's frozen check)
     - 
     - 49, 2, 0 against the base
     - 82, 226, 0 against the base
     - 1, 0, 0 against the grade, 2 resized
     - equal
   * - die area
     - 43,082 um2
     - 43,082 um2
     - 43,082 um2
     - 43,082 um2
     - equal
   * - report and tone cycles
     - 32,107 and 230
     - 32,107 and 230
     - 32,107 and 230
     - 32,107 and 230
     - equal
   * - coverage, lines and branches
     - 99.85% and 99.55%
     - the same
     - the same
     - 99.85% and 99.55% of the fixed RTL
     - equal
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - the same
     - the same
     - 29 of 30, 19 of 20 on the fixed RTL
     - equal
   * - router violations, DRC
     - 0, 0 judged of 71,437 stock markers
     - 0, 0 judged of 71,512
     - 0, 0 judged of 72,729
     - 0, 0 judged of 72,729
     - equal

Own checks, views and the stepping's testbench runs
---------------------------------------------------

``make -k`` of the own checks ran beside the base's sign-off and ended
12 minutes after it began. All four view sets were built and read back (``PASS views,
0 failed`` for each). Every own check passed on each revision: scan shift
through the 16 chains, control outputs known after reset, utilization and Vt
mix (SLVT 6.6%, 6.9%, 9.0% and 9.0%), clock trees in both modes at both
corners, the base's netlist against the RTL, for the ECO revision, the grade
and the stepping their change count, equivalence and grid, and for the
stepping both proofs::

    PASS change budget: 309 standard cells added, removed or moved of 112518 (0.27%), budget 4% (4500 instances); 5594 resized in place, outside the budget
    PASS change budget: 1 standard cells added, removed or moved of 112600 (0.00%), budget 4% (4504 instances); 2 resized in place, outside the budget
    PASS build/cahir_csir/b0/final.v against build/cahir_csir/b0/synth/synth.v: exit 0 after 3 s, held scan_en=0, outputs scan_out taken off
    PASS build/cahir_csir/b0/final.v against build/cahir_csir/grade/final.v: exit 0 after 2 s, no input held, next state of 4 registers left out

The patched testbench passed all 12 runs on the fixed RTL (``make
b0-bench``). Its directed test failed on the released RTL (``make
b0-bench-released``) and with the fix undone (``make b0-bench-undo``), with
the same 8 errors as in ``eco-4``, at offsets 0 and +1 with the core reset
first, in both ``lite_clk`` phases::

    [17472.429 ns] BENCH FAIL reset_edges: core then phy at 0: EVENTS reads 0x4, lite phase 0
    [18434.096 ns] BENCH FAIL reset_edges: core then phy at +1: EVENTS reads 0x4, lite phase 1
    BENCH FAIL reset_edges: 8 errors

Every fault run failed its check on the planted fault as it must, among them
a cut scan chain, a lost reset, half the cells swapped to SLVT, a moved
regfile, a truncated Liberty, a moved M8 strap, one cell in twenty moved, an
inverted output and a swapped gate in each ECO netlist, and for the stepping
an inverted output against the fixed synthesis and a comparison against the
grade with one of the four changed registers not left out.

Not checked
-----------

The DRC deck ran on 90 of the die's 450 windows in each run, which sign-off
draws, and the markers in 15 rules that stock blocks also break are not
judged. The kit has no LVS deck, so LVS traced the GDS's metal to the cell
pins without device extraction. Power, IR and the timing of paths through
the macros rest on the macros' typical views, so they are estimates. Two
mutants survive, as ``runs/function-1.rst`` explains. The project's clock
check reports clock-path slew only, because the constraints set no
clock-path slew limit; sign-off's ``clocks`` check holds it to 60 ps at TT.
