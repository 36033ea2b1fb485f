signoff-7: all seven revisions with the timed test controls
============================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a fresh clone of commit
``1c263d8`` beside the project's lock, with ``build/`` linked to an empty
folder under ``/var/cache`` and 8 threads for the flow, from 17:09 to
00:07 UTC. It signed off all seven revisions again with the shift
constraints that time ``scan_en`` and ``test_mode`` and with the crossing
entries that name their destinations, and recorded the figures that these
move. The list of sign-off runs was given on make's command line in the
order speed grade, B0, C0, C1, C2, base, ECO, so that the five revisions
that ``signoff-6`` had not reached ran first; each run is the configuration,
flags and output folder that ``checks.mk`` and the steppings' make files
name, with ``--record``.

What ran
--------

The build took 44 minutes (17:09 to 17:53) and gave final DEFs
byte-identical (sha256) to the working builds: the base, ECO, speed grade,
B0, C0 and C1 layouts to those of release 1.4, the C2 layout to that of
``c2-1`` (``dd262b545926`` for its first twelve digits). The layout's repair
reads ``constraints/shift_repair.sdc``, the former shift file, so no layout
moved with the new sign-off constraints.

Beside the speed grade's sign-off, the project's own checks ran with their
fault runs and ended at 18:45 with no failure: the views of all seven
revisions built and read back, every check and every fault run, and the
B0, C1 and C2 testbench runs (``c2-bench: 12 runs pass on logic revision
4``, and the directed test failing on logic revision 3 and on the undone
fix with 148 errors each).

::

    SIGNOFF PASS cahir_csir_grade: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cahir_csir_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cahir_csir_c0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cahir_csir_c1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cahir_csir_c2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cahir_csir: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cahir_csir_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

make ended with ``make signoff: every revision and the own checks pass``.

Every run passed every check with the new constraints, crossings among them
with the static entries of the shift mode and the reset entry that names
``u_ingest.u_core_reset_sync.stage1``, and the C2 stepping's ``drc`` and
``lvs`` on the GDS that this build wrote. With ``--record`` each run wrote
its figures to ``runs/signoff.csv``. Against the rows there before, only
the counts of timed and excepted endpoints moved, from 52,644 to 64,487 and
from 763 to 24,449 in the speed grade and the B0, C0 and C1 steppings, from
the shift mode now timing capture and the test controls; the base's, the
ECO revision's and the C2 stepping's rows, from ``signoff-6`` and
``c2-1``, held those counts already. Setup, hold, power, IR drop, areas, wire length, the ECO
change figure and the bench figures equal the rows before, and the C2
stepping's equal those of ``c2-1``.

.. list-table::
   :header-rows: 1

   * - revision
     - setup at SS
     - hold at FF
     - power
     - timed and excepted endpoints
     - run time
   * - speed grade
     - +17.58 ps
     - +8.02 ps
     - 292.42 mW
     - 64,487 and 24,449
     - 55 minutes (17:54 to 18:49), own checks beside it
   * - B0 stepping
     - +17.58 ps
     - +8.02 ps
     - 292.42 mW
     - 64,487 and 24,449
     - 49 minutes (18:49 to 19:37)
   * - C0 stepping
     - +31.77 ps
     - +6.54 ps
     - 293.36 mW
     - 64,487 and 24,449
     - 48 minutes (19:38 to 20:25)
   * - C1 stepping
     - +31.77 ps
     - +6.54 ps
     - 293.36 mW
     - 64,487 and 24,449
     - 52 minutes (20:25 to 21:17)
   * - C2 stepping
     - +31.76 ps
     - +6.54 ps
     - 293.36 mW
     - 64,487 and 24,449
     - 59 minutes (21:18 to 22:16)
   * - base
     - +34.54 ps
     - +5.62 ps
     - 275.45 mW
     - 64,487 and 24,449
     - 53 minutes (22:16 to 23:10)
   * - ECO revision
     - +16.94 ps
     - +9.45 ps
     - 281.06 mW
     - 64,487 and 24,449
     - 57 minutes (23:10 to 00:07)

Time and memory
---------------

Each run took 48 to 59 minutes with 8 jobs; DRC and the mutants finished
last. The memory in use on the machine, sampled every 10 s, peaked at
34.0 GB of 47 GB, during the speed grade's run with the own checks beside
it, and at 28.5 GB with a sign-off run alone.

Not done
--------

``make release``, the same with the release bars, did not run: with the
seven one after another it takes as long as this run.
