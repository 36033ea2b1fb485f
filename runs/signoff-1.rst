signoff-1: both revisions from a clean checkout, with the release bars
=====================================================================

``make release`` ran as one command from a fresh clone of commit
``44fd29d``, with ``build/`` linked to an empty folder under ``/var/cache``
and 8 threads for the flow. ``make release`` is ``make signoff`` with
``--release`` given to both sign-off runs, so that one run serves as the
clean ``make signoff`` and as the release run of both configurations. It
rebuilt the base from the RTL to GDS and the ECO round on it to GDS
(7 minutes), then ran ``signoff run signoff/cahir_csir.toml`` and
``signoff run signoff/cahir_csir_eco.toml`` one after the other, each with
4 jobs, and beside them built and read back the views of both revisions and
ran the project's own checks and their fault runs on both. It took
96 minutes in all (07:29 to 09:05) and ended with exit status 0 and the
line ``make signoff: both revisions and the own checks pass``.

The base's final DEF and the ECO's final DEF were byte-identical to those
that the working build gave for ``full-pass-2`` and ``eco-1``, so no figure
moved with the rebuild.

Base revision
-------------

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cahir_csir: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The 29 checks are lock, design, bench, coverage, mutants, gatesim, size,
equiv, rtl, structure, crossings, placement, macros, grid, routing, power,
ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions, goals and record. ``record`` compared 17 figures
with those that ``full-pass-2`` wrote to ``runs/signoff.csv`` and found each
within 2%: setup +34.5 ps at SS, hold +5.6 ps at FF, 275.45 mW, 101,322
synthesized cells, 43,082 um2 of die, within the die-area goal of 43,100
um2. Not applicable: frozen (the base freezes nothing), antenna (the kit has
no antenna rules), rebuilt (no committed view), levels (no hardened block)
and faults (no project fault is listed).

ECO revision
------------

::

    PASS  frozen       6 of 6 items passed
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cahir_csir_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ECO configuration passed the base's 29 checks and ``frozen`` (ports,
logic, clock tree, pins, pin order and outline with 0 changes). Its goals
held: ``core_clk`` at 0.8333 ns, 0.045% of instances changed against 4%,
and the die at 43,082 um2. ``record`` found its 18 figures equal to those
that ``eco-1`` wrote, among them setup +16.9 ps at SS, hold +9.45 ps at FF
and 281.06 mW. IR drop was 1.198% on VDD and 1.188% on VSS at the regfiles
of the south and north rows. This is the first whole run of the ECO
configuration in which power and IR ran with the workload at 833.3 ps
(``eco-1`` ran them apart).

Own checks and views
--------------------

The views of both revisions were built and read back, each set ending
``PASS views, 0 failed``, and the read-back failed as intended on the
truncated Liberty of its fault run. The own checks of the base (scan shift
through all 16 chains, reset from X on the RTL, the synthesized and the final
netlist, utilization and Vt mix, clock trees in both modes at both corners,
eqcheck of the final netlist against the RTL) and of the ECO revision (change
count, eqcheck against the frozen netlist, power grid, scan shift, reset from
X, Vt mix, clock trees at 833.3 ps) passed, and each of their fault runs
failed on its planted fault as it must. Selected lines::

    PASS change budget: 51 standard cells added, removed or moved of 112518 (0.05%), budget 4% (4500 instances); 484 resized in place, outside the budget
    PASS build/cahir_csir/eco/final.v against build/cahir_csir/final.v: exit 0 after 3 s, no input held
    PASS VDD: every wire, via and shape as in the base (0 missing, 0 added)
    PASS SLVT share within the requirement ceiling: 6.9%, ceiling 32%

Macro power
-----------

Sign-off's macro power adds the configuration's ``power.macro_mw`` to each
macro's Liberty power, rather than taking one in place of the other. In the
base run, the 36 macro instances of ``power/instances.tsv`` draw 157.35 mW
from their Liberty views on the workload (24 regfiles 118.67 mW, 12 RAMs
38.68 mW), and the run's ``macro_power_mw`` is 253.35 mW, which is that sum
plus 24 x 2.5 mW and 12 x 3 mW (96 mW). The macro views that the power run
reads are the kit's, with only one timing type changed. So the IR drop is
computed for 96 mW more than the specification's figures alone would give,
and is an estimate in either case, since the macros have typical views only.

Not judged
----------

The DRC deck ran on 90 of the die's 450 windows, and about 71,500 markers in
15 rules that stock blocks also break are not judged. The kit has no LVS
deck, so metal and vias were traced to the cell pins and no device was
extracted. The macros have typical timing views only, so paths through them,
their power and the IR drop are estimates. The ``rtl`` check rests 3,214 of
39,228 compare points on 20,000 random cycles rather than a proof. The shift
mode was not searched for crossings.
