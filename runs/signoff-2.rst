signoff-2: all three revisions from a clean checkout, with the release bars
===========================================================================

``make release`` ran as one command from a fresh clone of commit
``d4a7f80``, with ``build/`` linked to an empty folder under ``/var/cache``
and 8 threads for the flow. It is ``make signoff`` with ``--release`` on all
three sign-off runs, since none of the configurations has an open item. It
rebuilt the base from the RTL to GDS, the 1.2 GHz ECO round on it and the
speed grade's rounds 2 and 3 on that, each to GDS (11 minutes), then ran
``signoff run`` on ``signoff/cahir_csir.toml``, ``signoff/cahir_csir_eco.toml``
and ``signoff/cahir_csir_grade.toml`` one after the other, each with 4 jobs.
Beside them it built and read back the views of the three revisions and ran
the project's own checks and their fault runs on each. It took
168 minutes in all (16:53 to 19:41) and ended with exit status 0 and the
line ``make signoff: all three revisions and the own checks pass``.

One whole sign-off of the grade (``eco-3``) had peaked at 22.1 GB of the
machine's 47 GB, so two side by side would have left too little for the flow
and the own checks that run beside them. The three ran one after the other,
and the memory in use peaked at 26.1 GB during this run.

The final DEFs of the three revisions were byte-identical to those of the
working build that ``signoff-1``, ``eco-1`` and ``eco-3`` signed off
(sha256 compared). The GDS files have the same size and the same records,
and differ only in the BGNLIB and BGNSTR records, which carry the time of
writing. No figure moved with the rebuild.

Sign-off runs
-------------

::

    SIGNOFF PASS cahir_csir: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cahir_csir_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS cahir_csir_grade: 30 passed; not applicable: antenna, rebuilt, levels, faults

The base and ECO runs pass the same checks as in ``signoff-1``. The grade's
run passes 30 checks: the 29 of ``eco-3`` and ``record``, which passed its 18
items against the figures that ``eco-3`` wrote to ``runs/signoff.csv``, each
within 2%. Not applicable in every run: antenna (the kit has no antenna
rules), rebuilt (no committed view), levels (no hardened block) and faults
(no project fault is listed), and for the base frozen (it freezes nothing).

Figures
-------

Each figure is the sign-off run's, compared with the README's table as it
stood at ``d4a7f80``.

.. list-table::
   :header-rows: 1

   * - figure
     - base, 1.15 GHz
     - ECO, 1.2 GHz
     - speed grade, 1.3 GHz
     - against the README
   * - setup at SS
     - +34.5 ps
     - +16.9 ps
     - +17.58 ps
     - equal
   * - hold at SS and FF
     - +17.2 and +5.6 ps
     - +24.6 and +9.45 ps
     - +23.7 and +8.0 ps
     - equal
   * - power on the workload
     - 275.4 mW
     - 281.1 mW
     - 292.4 mW
     - equal
   * - IR drop, VDD and VSS
     - 1.18%, 1.17%
     - 1.20%, 1.19%
     - 1.24%, 1.23%
     - equal
   * - clock-pin slew at TT
     - 43.2 ps
     - 43.3 ps
     - 45.0 ps
     - the README gave the base and ECO as met, now with the figure
   * - placed cells
     - 112,518
     - 112,567
     - 112,600
     - equal
   * - added, moved, removed against the base
     - 
     - 49, 2, 0 (0.045%)
     - 82, 226, 0 (0.274%)
     - equal
   * - die area
     - 43,082 um2
     - 43,082 um2
     - 43,082 um2
     - equal
   * - report and tone cycles
     - 32,107 and 230
     - 32,107 and 230
     - 32,107 and 230
     - equal
   * - coverage, lines and branches
     - 99.85% and 99.55%
     - the same
     - the same
     - equal
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - the same
     - the same
     - equal
   * - router violations, DRC
     - 0, 0 judged of 71,437 stock markers
     - 0, 0 judged of 71,512
     - 0, 0 judged of 72,729
     - equal

Own checks and views
--------------------

``make -k`` of the own checks ran beside the sign-off runs. All three view
sets were built and read back (``PASS views, 0 failed`` for each). Every own
check passed on each revision: scan shift through the 16 chains (11,565 scan
cells), control outputs known after reset, utilization and Vt mix (SLVT 6.6%,
6.9% and 9.0%), clock trees in both modes at both corners, the base's
netlist against the RTL, and for the ECO revision and the grade their change
count, equivalence to the frozen netlist and grid::

    PASS change budget: 51 standard cells added, removed or moved of 112518 (0.05%), budget 4% (4500 instances); 484 resized in place, outside the budget
    PASS change budget: 308 standard cells added, removed or moved of 112518 (0.27%), budget 4% (4500 instances); 5592 resized in place, outside the budget
    PASS build/cahir_csir/grade/final.v against build/cahir_csir/final.v: exit 0 after 2 s, no input held

Every fault run failed its check on the planted fault as it must, among them
a cut scan chain, a lost reset, half the cells swapped to SLVT, a moved
regfile, a truncated Liberty, a moved M8 strap, one cell in twenty moved, and
an inverted output and a swapped gate in each ECO netlist.

Not checked
-----------

The DRC deck ran on 90 of the die's 450 windows in each run, which sign-off
draws, and the markers in 15 rules that stock blocks also break are not
judged. The kit has no LVS deck, so LVS traced the GDS's metal to the cell
pins without device extraction. Power, IR and the timing of paths through
the macros rest on the macros' typical views, so they are estimates. Two
mutants survive, as ``runs/function-1.rst`` explains. The project's clock
check reports clock-path slew only, because the constraints set no
clock-path slew limit. Sign-off's ``clocks`` check holds it to 60 ps at TT.
