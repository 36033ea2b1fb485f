signoff-6: every revision with the timed test controls, stopped after the ECO revision
=====================================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a fresh clone of commit
``2056479`` beside the project's lock, with ``build/`` linked to an empty
folder under ``/var/cache`` and 8 threads for the flow. It was meant to sign
off all seven revisions again with the shift constraints that time
``scan_en`` and ``test_mode`` and with the corrected crossing entries, and to
record the figures that these move. It was stopped by hand after the second
of the seven sign-off runs, because each run now takes about 50 minutes and
the seven would have ended about six hours after the start, after the
session's landing time. The C2 stepping's sign-off then ran on its own in
the working build (``c2-1``).

What ran
--------

The build took 39 minutes (11:50 to 12:29 UTC), beside a rebuild of the C0,
C1 and C2 layouts in the working build and the test-control report, and
gave final DEFs byte-identical (sha256) to the working builds: base, speed
grade, B0, C0 and C1 to those built from commit ``a14dc61`` of release 1.4,
C2 to the layout of ``c2-1``. The layout's repair reads
``constraints/shift_repair.sdc``, the former shift file, so no released
layout moved with the new sign-off constraints.

Beside the base's sign-off, the project's own checks ran with their fault
runs and ended at 13:16 with no failure: the views of all seven revisions
built and read back, every check and every fault run, and the B0, C1 and C2
testbench runs (``c2-bench: 12 runs pass on logic revision 4``, and the
directed test failing on logic revision 3 and on the undone fix with 148
errors each).

::

    SIGNOFF PASS cahir_csir: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cahir_csir_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Both runs passed every check with the new constraints, crossings among them
with the static entries of the shift mode and the reset entry that names
``u_ingest.u_core_reset_sync.stage1``. With ``--record`` they wrote their
figures to ``runs/signoff.csv``. Two of them moved, both from the shift mode
now timing capture and the test controls: timed endpoints from 52,644 to
64,487 and excepted endpoints from 763 to 24,449. Setup, hold, power, IR
drop, areas, wire length and the bench figures equal those of ``signoff-5``.

The speed grade's run had started when the make was stopped, and the B0, C0
and C1 steppings were not run. Their layouts are byte-identical to release
1.4, and their sign-off with the new constraints is open.

Time and memory
---------------

The base's run took 47 minutes (12:30 to 13:17) and the ECO revision's 50
(13:17 to 14:07), against 24 and 27 in ``signoff-5``. The static timing
itself (``slack``) ended after 13 to 16 minutes, and the audits of the
constraints at SS, one for each mode, ran 24 to 26 minutes each from there,
and DRC and the mutants finished last. The memory in use on the machine,
sampled every 5 s, peaked at 29.6 GB of 47 GB during the ECO revision's run,
and at 28.5 GB during the base's with the own checks beside it, so two runs
side by side still do not fit.

.. list-table::
   :header-rows: 1

   * - figure
     - base, 1.15 GHz
     - ECO, 1.2 GHz
   * - setup at SS
     - +34.5 ps
     - +16.9 ps
   * - hold at FF
     - +5.62 ps (FF)
     - +9.45 ps (FF)
   * - power on the workload
     - 275.45 mW
     - 281.06 mW
   * - timed endpoints, before and now
     - 52,644 and 64,487
     - 52,644 and 64,487
   * - excepted endpoints, before and now
     - 763 and 24,449
     - 763 and 24,449
   * - sign-off time, ``signoff-5`` and now
     - 24 and 47 minutes
     - 27 and 50 minutes

Test controls
-------------

``make test-controls`` ran on the final databases of this build, at SS and
FF one session each. The shortest ``scan_en`` path, to a lane's Gram
register, keeps 45.2 ps of hold at FF in the base and 53.2 ps in the C
steppings, and the longest reaches its scan flip-flop 1,057.4 ps after the
pin at SS in the base and 862.1 ps in C2, with more than 5.6 ns of setup
slack. ``test_mode`` reaches the bypass select within 243 ps at SS. The
integration notes (Test controls) give the table for every revision.

Not done
--------

The sign-off of the speed grade and of the B0, C0 and C1 steppings with the
new constraints and crossing entries, and thus one ``make signoff`` of all
seven revisions from a clean checkout. At about 50 minutes a run with 8 jobs
the seven take about six hours after a build of 20 to 40 minutes.
