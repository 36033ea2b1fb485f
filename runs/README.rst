Runs
====

One row a run that decided something. Slacks are at SS for ``core_clk``
(869.5 ps), in ps. Records of the runs are the ``.rst`` files beside this
one.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - router DRC
     - cells
     - std-cell area (um2)
   * - ``placement-1``
     - ``e1f2aaf``
     - placement
     - +19.75
     - 0
     - +18.4 (ideal clocks)
     - not routed
     - not routed
     - 108,662
     - 14,427
   * - ``route-1``
     - ``82ab889``
     - GDS
     - +19.0
     - 0
     - +4.0 (FF)
     - not kept
     - 5,270
     - 113,896
     - not kept
   * - ``route-2``
     - ``283f3be`` without the RAM tier gap
     - GDS
     - +26.94
     - 0
     - +0.55 (FF)
     - not kept
     - 8
     - 113,364
     - not kept
   * - ``route-3``
     - ``283f3be``
     - GDS
     - +24.55
     - 0
     - +0.79 (FF)
     - not kept
     - 0
     - 113,625
     - 15,017
   * - ``route-4``
     - ``db7e2b0``
     - GDS
     - +28.22
     - 0
     - +1.43 (FF)
     - 0
     - 0
     - 113,000
     - 15,049
   * - ``route-5``
     - ``6fde682``
     - GDS
     - +20.17
     - 0
     - +3.40 (FF)
     - not kept
     - 0
     - 112,980
     - 14,964
   * - ``full-pass-1``
     - ``6fde682``
     - whole sign-off, FAIL (IR 7.83%, 4 DRC markers)
     - +29.9
     - 0
     - +4.0 (FF)
     - not kept
     - 0
     - 112,980
     - 14,886
   * - ``route-6``
     - ``941d425``
     - GDS
     - +26.89
     - 0
     - +4.93 (FF)
     - 0
     - 0
     - 112,518
     - 14,915
   * - ``full-pass-2``
     - ``941d425``
     - whole sign-off, PASS
     - +34.5
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - 112,518
     - 14,837
   * - ``eco-1``
     - ``65c8aee``
     - ECO round 1 and whole sign-off at 833.3 ps, FAIL (power and IR: the workload ran at the base period), then power and IR PASS
     - +16.9
     - 0
     - +9.45 (FF)
     - 34 after the incremental pass, final not printed
     - 0
     - 112,567
     - 14,841
   * - ``signoff-1``
     - ``44fd29d``
     - ``make release`` from a clean checkout, both revisions, SIGNOFF PASS twice
     - +34.5 and +16.9
     - 0
     - +5.6 and +9.45 (FF)
     - as ``route-6`` and ``eco-1``
     - 0
     - 112,518 and 112,567
     - 14,837 and 14,841
   * - ``eco-2``
     - ``3f597bc``
     - speed grade work list and ECO round 2 at 769.2 ps, then slack, electrical, clocks and frozen: FAIL (one scan enable at 327.9 ps against 320 ps)
     - +8.59
     - 0
     - +9.68 (FF)
     - 4 gcell edges over, with free tracks
     - 0
     - 112,591
     - not kept
   * - ``eco-3``
     - ``3f597bc``, signed off at ``9bc6e18``
     - ECO round 3 and whole sign-off of the speed grade at 769.2 ps, SIGNOFF PASS
     - +17.58
     - 0
     - +8.02 (FF)
     - 3 gcell edges over, with free tracks
     - 0
     - 112,600
     - 14,847
   * - ``signoff-2``
     - ``d4a7f80``
     - ``make release`` from a clean checkout, all three revisions, SIGNOFF PASS three times
     - +34.5, +16.9 and +17.58
     - 0
     - +5.6, +9.45 and +8.02 (FF)
     - as ``route-6``, ``eco-1`` and ``eco-3``
     - 0
     - 112,518, 112,567 and 112,600
     - 14,837, 14,841 and 14,847
   * - ``eco-4``
     - ``2df62c1``
     - B0 stepping: functional ECO patch on the speed grade's routed database and whole sign-off at 769.2 ps, SIGNOFF PASS
     - +17.58
     - 0
     - +8.02 (FF)
     - none printed by the incremental global route of 10 nets
     - 0
     - 112,601
     - 14,847
   * - ``signoff-3``
     - ``f467d2f``
     - ``make release`` from a clean checkout, all four revisions, SIGNOFF PASS four times
     - +34.5, +16.9, +17.58 and +17.58
     - 0
     - +5.6, +9.45, +8.02 and +8.02 (FF)
     - as ``route-6``, ``eco-1``, ``eco-3`` and ``eco-4``
     - 0
     - 112,518, 112,567, 112,600 and 112,601
     - 14,837, 14,841, 14,847 and 14,847
   * - ``c0-1`` flow run 0
     - working tree of ``a4d4642``, released settings
     - GDS
     - +16.85
     - 0
     - +5.98 (FF)
     - none
     - 0
     - 113,717
     - not kept
   * - ``c0-1`` flow run 3
     - ``425c476``
     - GDS, whole sign-off
     - +27.25; sign-off +31.8 (SIGNOFF FAIL on electrical)
     - 0
     - +6.58 (FF); sign-off +6.5
     - none
     - 0
     - 112,635
     - 15,027
   * - ``c0-1`` flow run 4
     - ``3ee2151``
     - GDS, whole sign-off with ``--record``, SIGNOFF PASS
     - +27.25; sign-off +31.8
     - 0
     - +6.58; sign-off +6.5 (FF)
     - none
     - 0
     - 112,636
     - 15,027
   * - ``signoff-4``
     - ``8c9afc3``
     - ``make release`` from a clean checkout, all five revisions, SIGNOFF PASS five times
     - +34.5, +16.9, +17.58, +17.58 and +31.8
     - 0
     - +5.6, +9.45, +8.02, +8.02 and +6.5 (FF)
     - as ``route-6``, ``eco-1``, ``eco-3``, ``eco-4`` and ``c0-1`` flow run 4
     - 0
     - 112,518, 112,567, 112,600, 112,601 and 112,636
     - 14,837, 14,841, 14,847, 14,847 and 15,027
   * - ``c1-1``
     - ``9f3ac18``
     - metal-only patch on C0's routed database, whole sign-off with ``--record`` at 8 jobs, SIGNOFF PASS
     - +27.22; sign-off +31.8
     - 0
     - +6.58; sign-off +6.5 (FF)
     - none
     - 0
     - 112,636
     - 15,027
   * - ``signoff-5``
     - ``f874464``
     - ``make release`` from a clean checkout, all six revisions, SIGNOFF PASS six times
     - +34.5, +16.9, +17.58, +17.58, +31.8 and +31.8
     - 0
     - +5.6, +9.45, +8.02, +8.02, +6.5 and +6.5 (FF)
     - as ``route-6``, ``eco-1``, ``eco-3``, ``eco-4``, ``c0-1`` flow run 4 and ``c1-1``
     - 0
     - 112,518, 112,567, 112,600, 112,601, 112,636 and 112,636
     - 14,837, 14,841, 14,847, 14,847, 15,027 and 15,027
   * - ``signoff-6``
     - ``2056479``
     - ``make signoff`` with ``--record`` from a clean checkout, all seven revisions built, stopped after the base and the ECO revision, SIGNOFF PASS twice
     - +34.5 and +16.9
     - 0
     - +5.6 and +9.45 (FF)
     - as ``route-6`` and ``eco-1``
     - 0
     - 112,518 and 112,567
     - 14,837 and 14,841
   * - ``c2-1``
     - ``62369de``
     - metal-only patch on C1's routed database, whole sign-off with ``--record`` at 8 jobs: 27 checks passed, ``drc`` and ``lvs`` without the GDS, SIGNOFF FAIL
     - +27.22; sign-off +31.8
     - 0
     - +6.58; sign-off +6.5 (FF)
     - none
     - 0
     - 112,636
     - 15,027
   * - ``signoff-7``
     - ``1c263d8``
     - ``make signoff`` with ``--record`` from a clean checkout, all seven revisions, SIGNOFF PASS seven times
     - +17.58, +17.58, +31.8, +31.8, +31.8, +34.5 and +16.9
     - 0
     - +8.02, +8.02, +6.5, +6.5, +6.5, +5.6 and +9.45 (FF)
     - as ``eco-3``, ``eco-4``, ``c0-1`` flow run 4, ``c1-1``, ``c2-1``, ``route-6`` and ``eco-1``
     - 0
     - 112,600, 112,601, 112,636, 112,636, 112,636, 112,518 and 112,567
     - 14,847, 14,847, 15,027, 15,027, 15,027, 14,837 and 14,841

Slacks of the ``eco-1`` row are at the ECO period of 833.3 ps, those of
``signoff-1`` at each revision's own period, base first, and those of
``eco-2`` and ``eco-3`` at the speed grade's 769.2 ps, and ``signoff-2``
at each revision's own period, and ``eco-4`` at 769.2 ps, and ``signoff-3``
at each revision's own period, the B0 stepping at 769.2 ps, and ``c0-1`` at
769.2 ps, the flow's after route repair and sign-off's where named, and
``signoff-4`` at each revision's own period, both steppings at 769.2 ps, and
``c1-1`` at 769.2 ps, the flow's after the patch round and sign-off's where
named, and ``signoff-5`` at each revision's own period, the steppings at
769.2 ps, ``signoff-6`` at the base's and the ECO revision's own periods,
and ``c2-1`` at 769.2 ps, the flow's after the patch round and sign-off's
where named, and ``signoff-7`` at each revision's own period in its order
of runs, speed grade, B0, C0, C1, C2, base and ECO. The ``eco-2`` slacks
are the flow's, those of ``eco-3`` sign-off's.
Slacks of the ``full-pass``, ``eco-1``, ``signoff-1``, ``signoff-2``, ``eco-4``, ``signoff-3``, ``signoff-4``, ``signoff-5``, ``signoff-6`` and ``signoff-7`` rows
are sign-off's, the others the flow's own after extraction. The standard-cell area of a flow row counts the taps and
leaves out fill, while sign-off's cell area in the ``full-pass`` rows leaves
out the taps as well (77.5 um2 on every layout since ``db7e2b0``).

Overflow is the global router's figure, from the routing log of each run.
The routing logs of ``route-1``, ``route-2``, ``route-3`` and ``route-5`` were
overwritten by the next run in the same build folder and were not kept, so
their overflow is lost. ``full-pass-1`` was run on the layout of ``route-5``,
so its overflow is lost with it. The areas of ``route-1`` and ``route-2`` are
lost for the same reason. The area of ``route-3`` was measured afterwards on
the copy of its final DEF that an interrupted whole sign-off run had kept
(core 238.896 x 172.800 um, 113,625 cells, which identifies the layout).

``signoff.csv`` holds the figures of the last whole sign-off run of each
revision, written by ``signoff run --record``, and the sign-off ``record``
check compares later runs with it. Every row comes from ``signoff-7``.
