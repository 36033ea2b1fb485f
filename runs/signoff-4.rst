signoff-4: all five revisions from a clean checkout, with the release bars
==========================================================================

``make release`` ran as one command from a fresh clone of commit
``8c9afc3``, placed beside the project's lock so that sign-off's ``lock``
check compared it, with ``build/`` linked to an empty folder under
``/var/cache`` and 8 threads for the flow. It is ``make signoff`` with
``--release`` on all five sign-off runs, since none of the configurations
has an open item. It rebuilt the base from the RTL to GDS, the 1.2 GHz ECO
round on it, the speed grade's rounds 2 and 3 on that, the B0 stepping (the
fixed RTL's synthesis, the patch read from it and the patch round on the
grade's routed database) and the C0 stepping (the fixed RTL through the
main flow at 769.2 ps with its spare step, macro clock buffers and slew
repair step), each to GDS, in 18 minutes. It then ran ``signoff run`` on
``signoff/cahir_csir.toml``, ``signoff/cahir_csir_eco.toml``,
``signoff/cahir_csir_grade.toml``, ``signoff/cahir_csir_b0.toml`` and
``signoff/cahir_csir_c0.toml`` one after the other, each with 4 jobs.
Beside them it built and read back the views of the five revisions, ran the
project's own checks and their fault runs on each, and ran the B0
stepping's three testbench runs. It took 253 minutes in all (15:38 to
19:50 UTC) and ended with exit status 0 and the line ``make signoff:
every revision and the own checks pass``.

The sign-off runs took 51, 49, 47, 44 and 43 minutes, base first. The own
checks, views and testbench runs beside them ended at 16:17, 21 minutes into
the base's sign-off. The memory of the whole command's process tree, sampled
every 5 seconds, peaked at 24.7 GB, and the machine's memory in use at
25.4 GB of 47 GB, both at 19:14, during the C0 stepping's
sign-off, which ran alone; one sign-off run at a time with the own checks
beside the first, as ``make signoff`` is set.

Five sign-offs in one session
-----------------------------

The whole release took 253 minutes, against 192 for the four of release
1.2: the C0 stepping added 5 minutes of flow and 43 of sign-off, and the
four sign-offs of release 1.2 took 191 minutes here against 179 there. A
release started within a session's first ten minutes thus ends about 265
minutes in, which leaves about 95 minutes before the six-hour landing time
for the records and a clean CI run (20 minutes); one started more than
about an hour and a half into a session cannot land within six hours. Two sign-offs side by
side would not shorten it with room: one whole run peaks at 23 to 25 GB with
4 jobs, so two and the own checks would not fit in 47 GB.

Sign-off runs
-------------

::

    SIGNOFF PASS cahir_csir: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cahir_csir_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS cahir_csir_grade: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS cahir_csir_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS cahir_csir_c0: 30 passed; not applicable: antenna, rebuilt, levels, faults

The base, ECO, grade and B0 runs pass the same checks with the same
verdicts as in ``signoff-3``. The C0 stepping's run passes 30 checks:
the 29 of ``c0-1`` and ``record``, which passed its 17 items against the
figures that ``c0-1`` wrote to ``runs/signoff.csv``, each within 2%. Not
applicable in every run: antenna (the kit has no antenna rules), rebuilt (no
committed view), levels (no hardened block) and faults (no project fault is
listed), and for the base frozen (it freezes nothing).

Each run's sign-off report was compared figure by figure with the report of
the run that signed that revision off before (``signoff-3`` for the four
revisions of release 1.2, ``c0-1`` for the C0 stepping): of 194 figures in the
base's report and 206 in each of the others (204 in the C0 stepping's), the
only ones that differ are the two copies of the RTL simulation's wall time.
The only verdict that differs is the C0 stepping's ``record``, which passed
its 17 items here and was not applicable in ``c0-1``, the run that wrote the
record.

The final DEFs of the five revisions were byte-identical to those of the
working build (sha256 compared), whose DEFs are the ones that ``signoff-3``
and ``c0-1`` signed off, so no figure moved with the rebuild, and
``runs/signoff.csv`` was not written.

Figures
-------

Each figure is the sign-off run's, compared with the README's table as it
stood at ``8c9afc3``.

.. list-table::
   :header-rows: 1

   * - figure
     - base, 1.15 GHz
     - ECO, 1.2 GHz
     - speed grade, 1.3 GHz
     - B0 stepping, 1.3 GHz
     - C0 stepping, 1.3 GHz
     - against the README
   * - setup at SS
     - +34.5 ps
     - +16.9 ps
     - +17.58 ps
     - +17.58 ps
     - +31.8 ps
     - equal
   * - hold at SS and FF
     - +17.2 and +5.6 ps
     - +24.6 and +9.45 ps
     - +23.7 and +8.0 ps
     - +23.7 and +8.0 ps
     - +18.8 and +6.5 ps
     - equal
   * - power on the workload
     - 275.4 mW
     - 281.1 mW
     - 292.4 mW
     - 292.4 mW
     - 293.4 mW
     - equal
   * - IR drop, VDD and VSS
     - 1.18%, 1.17%
     - 1.20%, 1.19%
     - 1.24%, 1.23%
     - 1.24%, 1.23%
     - 1.24%, 1.23%
     - equal
   * - clock-pin slew at TT
     - 43.2 ps
     - 43.3 ps
     - 45.0 ps
     - 45.0 ps
     - 49.1 ps
     - equal
   * - placed cells
     - 112,518
     - 112,567
     - 112,600
     - 112,601
     - 112,636
     - equal
   * - frozen parts (sign-off's frozen check)
     - 
     - against the base
     - against the base
     - against the grade
     - ports, pins, pin order and outline against the base, 0 changes
     - equal
   * - die area
     - 43,082 um2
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
     - 32,107 and 230
     - equal
   * - coverage, lines and branches
     - 99.85% and 99.55%
     - the same
     - the same
     - 99.85% and 99.55% of the fixed RTL
     - 99.85% and 99.55% of the fixed RTL
     - equal
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - the same
     - the same
     - 29 of 30, 19 of 20 on the fixed RTL
     - 29 of 30, 19 of 20 on the fixed RTL
     - equal
   * - router violations, DRC
     - 0, 0 judged of 71,437 stock markers
     - 0, 0 judged of 71,512
     - 0, 0 judged of 72,729
     - 0, 0 judged of 72,729
     - 0, 0 judged of 72,270
     - equal

Own checks, views and the steppings' testbench runs
----------------------------------------------------

``make -k`` of the own checks ran beside the base's sign-off. All five view
sets were built and read back (``PASS views, 0 failed`` for each). Every own
check passed on each revision: scan shift through the 16 chains, control
outputs known after reset, utilization and Vt mix (SLVT 6.6%, 6.9%, 9.0%,
9.0% and 11.8%), clock trees in both modes at both corners, the base's and
the C0 stepping's netlists against their RTL, for the ECO revision, the grade
and the B0 stepping their change count, equivalence and grid, for the B0
stepping both proofs, and for the C0 stepping its floorplan and grid against
the base and its spare map. The C0 stepping's own figures equal those of
``c0-1``::

    PASS utilization at the start of placement: 0.6677 (14241 um2 of standard cells without spares over 21327 um2 of core less macros and keep-outs), target 0.66 within 0.01
    PASS SLVT share within the revision target: 13294 SLVT, 38938 LVT, 60404 RVT of 112636 placed standard cells (taps, fill and decap aside): SLVT 11.8% of cells, 12.5% of their area, target 32%
    core_clk: macros lead their registers by 51.9 ps (mean insertion delay 257.6 against 309.4 ps)
    PASS core_clk: clock-path slew within 88.0 ps at 11300 pins (0 over)
    phy_clk: macros lead their registers by 38.2 ps (mean insertion delay 165.6 against 203.8 ps)
    PASS phy_clk: clock-path slew within 88.0 ps at 1768 pins (0 over)
    PASS aoi near every register: largest 39.1 um at lane[3].u_lane.u_engine1.path[1].y_value[21]$_DFF_P_, 0 of 11571 registers beyond 45.0 um

The patched testbench passed all 12 runs on the fixed RTL (``make
b0-bench``). Its directed test failed on the released RTL (``make
b0-bench-released``) and with the fix undone (``make b0-bench-undo``), with
the same 8 errors as in ``eco-4`` and ``signoff-3``.

Every fault run failed its check on the planted fault as it must, among them
a cut scan chain, a lost reset, half the cells swapped to SLVT, a moved
regfile, a truncated Liberty, a moved M8 strap, one cell in twenty moved, an
inverted output and a swapped gate in each ECO netlist, for the B0 stepping
an inverted output against the fixed synthesis and a comparison against the
grade with one of the four changed registers not left out, and for the C0
stepping its own set: a moved regfile against the base, a cut chain, a lost
reset, half the cells swapped to SLVT, a clock-path bar of 50 ps, a moved M8
strap, an inverted output, a truncated Liberty in its views and three spare
groups removed, which left registers up to 70.6 um from a spare flip-flop::

    FAIL flop near every register: largest 70.6 um at u_lite_regs.aw_address[6]$_DFFE_PP_, 451 of 11571 registers beyond 45.0 um

Tree step at 4 threads
----------------------

``c0-1`` lists one rerun of the C0 tree step at 4 threads that gave other
arrivals than the run before it. Beside this release, the tree step ran three
times more at 4 threads on the C0 placement of the working build, whose
final DEF is byte-identical to this run's: the three trees (DEF and tree
report) were byte-identical to each other and to the 8-thread tree of the
flow. The earlier difference was not seen again, and its cause stays
untraced.

Not checked
-----------

The DRC deck ran on 90 of the die's 450 windows in each run, which sign-off
draws, and the markers in 15 rules that stock blocks also break are not
judged. The kit has no LVS deck, so LVS traced the GDS's metal to the cell
pins without device extraction. Power, IR and the timing of paths through
the macros rest on the macros' typical views, so they are estimates. Two
mutants survive, as ``runs/function-1.rst`` explains. In the four revisions
of release 1.2 the project's clock check reports clock-path slew only,
because their constraints set no clock-path slew limit; sign-off's
``clocks`` check holds it to 60 ps at TT. The C0 stepping's ``phy_clk``
macros lead their registers by 38.2 ps at SS and 21.7 ps at FF, short of the
planned 45 and 30 ps (``c0-1``).
