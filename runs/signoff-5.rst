signoff-5: all six revisions from a clean checkout, with the release bars
=========================================================================

``make release`` ran as one command from a fresh clone of commit
``f874464``, placed beside the project's lock so that sign-off's ``lock``
check compared it, with ``build/`` linked to an empty folder under
``/var/cache`` and 8 threads for the flow. It is ``make signoff`` with
``--release`` on all six sign-off runs, since none of the configurations
has an open item. It rebuilt the base from the RTL to GDS, the 1.2 GHz ECO
round on it, the speed grade's rounds 2 and 3 on that, the B0 stepping (the
fixed RTL's synthesis, the patch read from it and the patch round on the
grade's routed database), the C0 stepping (the fixed RTL through the main
flow at 769.2 ps) and the C1 stepping (logic revision 3's synthesis, the
spare patch read from it and the metal-only round on C0's routed database),
each to GDS, in 20 minutes. It then ran ``signoff run`` on the six
configurations one after the other, each with 8 jobs. Beside the first it
built and read back the views of all six, ran the project's own checks with
their fault runs and the B0 and C1 steppings' testbench runs. It took 176
minutes in all (23:52 to 02:48 UTC) and ended with exit status 0 and the
line ``make signoff: every revision and the own checks pass``.

The sign-off runs took 24, 27, 26, 26, 25 and 27 minutes, base first,
against 43 to 51 minutes each with 4 jobs in ``signoff-4``. The memory in use
on the machine, sampled every 5 s, peaked at 29.7 GB of 47 GB at 02:00,
during the C0 stepping's sign-off, and at 26.3 GB while the own checks ran
beside the base's.

Six sign-offs in one session
----------------------------

The release took 176 minutes for six revisions, against 253 for the five of
release 1.3 with 4 jobs. A release started within a session's first hour thus
ends about four hours in, which leaves about two hours before the six-hour
landing time for the records and a clean CI run. Two sign-offs side by side
would not shorten it with room: one run peaks near 30 GB with 8 jobs.

Sign-off runs
-------------

::

    SIGNOFF PASS cahir_csir: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cahir_csir_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS cahir_csir_grade: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS cahir_csir_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS cahir_csir_c0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS cahir_csir_c1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The first five pass the same checks with the same verdicts as in
``signoff-4``. The C1 stepping's run passes 30 checks: the 29 of ``c1-1``
and ``record``, which passed its 17 items against the figures that ``c1-1``
wrote to ``runs/signoff.csv``, each within 2%. Not applicable in every run:
antenna (the kit has no antenna rules), rebuilt (no committed view), levels
(no hardened block) and faults (no project fault is listed), and for the
base frozen (it freezes nothing).

The reports of the grade, the B0, C0 and C1 steppings were compared figure
by figure with those of the runs that signed them off before (the working
builds of ``signoff-4`` and of ``c1-1``): of 103 figures in each of the first
two and 102 in each stepping's, the only one that differs is the RTL
simulation's wall time, and the only verdict that differs is ``record``,
which passed here. The base's and the ECO revision's earlier reports were
not kept, so their figures were compared with ``runs/signoff.csv`` by the
``record`` check and with the README's table below.

The final DEFs of the six revisions were byte-identical (sha256 compared)
to those of the working builds: base, ECO, grade, B0 and C0 to the build that
``signoff-4`` reproduced, C1 to the build that ``c1-1`` signed off. No figure
moved with the rebuild, and ``runs/signoff.csv`` was not written.

Figures
-------

Each figure is the sign-off run's, compared with the README's table as it
stood at ``f874464``.

.. list-table::
   :header-rows: 1

   * - figure
     - base, 1.15 GHz
     - ECO, 1.2 GHz
     - speed grade, 1.3 GHz
     - B0 stepping, 1.3 GHz
     - C0 stepping, 1.3 GHz
     - C1 stepping, 1.3 GHz
     - against the README
   * - setup at SS
     - +34.5 ps
     - +16.9 ps
     - +17.58 ps
     - +17.58 ps
     - +31.8 ps
     - +31.8 ps
     - equal
   * - hold at SS and FF
     - +17.2 and +5.6 ps
     - +24.6 and +9.45 ps
     - +23.7 and +8.0 ps
     - +23.7 and +8.0 ps
     - +18.8 and +6.5 ps
     - +18.8 and +6.5 ps
     - equal
   * - power on the workload
     - 275.4 mW
     - 281.1 mW
     - 292.4 mW
     - 292.4 mW
     - 293.4 mW
     - 293.4 mW
     - equal
   * - IR drop, worst rail
     - 1.18%
     - 1.20%
     - 1.24%
     - 1.24%
     - 1.24%
     - 1.24%
     - equal
   * - clock-pin slew at TT
     - 43.2 ps
     - 43.3 ps
     - 45.0 ps
     - 45.0 ps
     - 49.1 ps
     - 49.1 ps
     - equal
   * - placed cells
     - 112,518
     - 112,567
     - 112,600
     - 112,601
     - 112,636
     - 112,636
     - equal
   * - wire length
     - 890,729 um
     - 890,855 um
     - 893,193 um
     - 893,241 um
     - 895,601 um
     - 896,000 um
     - equal to ``runs/signoff.csv``

Own checks, views and the steppings' testbench runs
----------------------------------------------------

``make -k`` of the own checks ran beside the base's sign-off and ended
without an error. All six view sets were built and read back (``PASS views,
0 failed`` for each). Every own check passed on each revision, and for the
C1 stepping both proofs, the metal-only change against C0, its spare map
with the two used spares, its clock trees, scan chains, reset and grid::

    PASS build/cahir_csir/c1/final.v against build/cahir_csir/c1/synth/synth.v: exit 0 after 3 s, held scan_en=0, outputs scan_out taken off
    PASS build/cahir_csir/c1/final.v against build/cahir_csir/c0/final.v: exit 0 after 2 s, no input held, next state of 3 registers left out

The B0 stepping's testbench passed all 12 runs on its fixed RTL and its
directed test failed on the released RTL and with the fix undone, as in
``signoff-4``. The C1 stepping's passed all 12 runs on logic revision 3
(``c1-bench: 12 runs pass on logic revision 3``), and its directed test
failed on logic revision 2 and with the fix undone with the same 31 errors
as in ``c1-1``. Every fault run failed its check on the planted fault as it
must, the C1 stepping's among them: an inverted output against revision 3's
synthesis, ``started_q`` kept in the comparison with C0, a moved filler
cell, and three spare groups removed.

Not checked
-----------

As in every release: the DRC deck ran on 90 of the die's 450 windows, LVS
traced the metal to the cell pins without device extraction, and power, IR
drop and the timing of macro paths rest on the macros' typical views and are
estimates.
