c2-1: the C2 stepping, the run state kept through a core reset in metal on the C1 spares
=========================================================================================

In logic revisions 1 to 3 the PHY side's run state went to IDLE while the
PHY side saw the core in reset, and the beats of that time never reached it.
A run that had to be ignored was then forgotten, and a sop later in it
started a sounding after the release (interface document, Errata). Logic
revision 4 keeps the run state through a core reset alone, and the C2
stepping makes the change in metal on the routed database of the C1
stepping (specification, C2 stepping). The C0 and C1 layouts were rebuilt
from a clean build folder first, with the shared metal-only round and the
constraint files of this change, and their final DEFs were byte-identical to
those built from commit ``a14dc61``, so the patch starts from the released C1
die. The flow ran on 8 threads, the checks on 4 and the testbench runs on 4.

Test first
----------

The directed test ``core_reset_run`` (``eco/c2/tb.patch``) runs four cases,
each at 8 phases of ``phy_clk`` against ``lite_clk`` and with the fall and
release of ``core_rst_n`` spread over the ``phy_clk`` period: (a) a sop 4 to
7 ``phy_clk`` cycles after ``core_rst_n`` falls and a second sop on beat 60,
(b) a run refused because the banks are owned right behind a 400-beat
sounding, (c) a sounding discarded by a second sop, each of (b) and (c) with
a core reset 30 cycles after the sop and a further sop on beat 100, and (d)
a sounding cut by a core reset with a sop after the release. After the
release it reads REPORTS, EVENTS, PEAK, LANE_CYCLES and DISCARDS, and after
the run's eop it requires no report and the same five values, then a normal
sounding reported as expected. Sign-off takes twelve bench runs at most, so
the test closes the ``test=core_reset`` run; ``make c2-bench-released`` and
``make c2-bench-undo`` run it alone::

    BENCH FAIL core_reset_run: case a phase 0: report of 11 words from the ignored beats, header type 1 group16 0 b_psi 7 G 5 seq 0 P 2612 words 7
    BENCH FAIL core_reset_run: case a phase 0: REPORTS reads 0x1 after the ignored beats, 0x0 before them
    BENCH FAIL core_reset_run: case d phase 1: EVENTS reads 0x4 after the ignored beats, 0x0 before them
    BENCH FAIL core_reset_run: case d phase 1: DISCARDS reads 0x11 after the ignored beats, 0x10 before them
    SUMMARY test=core_reset_run seed=14 soundings=64 reports=60 words=1140 resets=33 time=52.7 us errors=148
    BENCH FAIL core_reset_run: 148 errors

On logic revision 3 every case fails at every phase: a report of the 20
beats from the last sop with sequence number 0, its P in PEAK, EVENTS[1:0]
set and REPORTS counted, or, in case (d) at the odd phases whose tail ends
in a remainder of 3, a counted discard with EVENTS[2]. The mutant that
undoes the fix (``eco/c2/undo_fix.patch``) fails in the same 148 lines, and
neither run prints a failure outside the directed test's. On logic
revision 4 all twelve runs of the stepping's design file pass (``make
c2-bench``), ``core_reset`` with the directed test in 3.0 s.

The patch
---------

Logic revision 4 (``eco/c2/rtl.patch``) keeps the run state while the PHY
side sees the core in reset: an eop returns it to IDLE, and otherwise a run
in progress (state not IDLE) or a sop moves it to SKIP. Written as ``state
!= IDLE``, the unreachable state 3 goes to SKIP too, so the next state of
``state[0]`` stays as it was and only ``state[1]`` changes. The ID reads
0xC5C1_0004. Its synthesis with the C0 settings at 769.2 ps has 101,681
cells. ``eco/spare_patch.py`` compared it with the C1 netlist::

    endpoints: 11679 paired, 4 changed
    changed register:u_ingest.state[1]$_DFFE_PP_
    changed register:u_lite_regs.s_axil_rdata[0]$_DFFE_PP_
    changed register:u_lite_regs.s_axil_rdata[1]$_DFFE_PP_
    changed register:u_lite_regs.s_axil_rdata[2]$_DFFE_PP_
    free spares: inv 48, buf 47, and 24, or 23, nand 24, nor 24, xor 24

No pin of the own cone of ``state[1]`` can be mended with one spare gate,
because the new term needs six signals. The patch script therefore reads a
logic file (``eco/c2/logic.txt``) that writes the term out in two-input
gates on nets of the C1 netlist and moves the register's D pin to an OR of
the old next state and that term, and checks the result against the
synthesis over every random word before it deals out spares. Bit 1 of the ID
is in the file too: the script's own choice, an AND after the hold
multiplexer, agreed with the synthesis on the random words but failed the
proof, since it also clears a held value of 1 at address 0, a state that no
run reaches. The AND now sits at the value that the register loads. Bit 0
went back to its C0 net (``_053713_``), and the spare OR that C1 had used
for it has its inputs tied again. Bit 2 takes a spare OR at the D pin, and
its input from the read of address 0 comes through a spare buffer beside
that read's AND4 (see Sign-off below).

::

    spare spare_01_buf_0 buf at 21.114 97.470 for u_ingest.state[1]$_DFFE_PP_/D: inputs _011230_, output c2_eco_valid_far
    spare spare_13_buf_0 buf at 23.004 66.150 for u_ingest.state[1]$_DFFE_PP_/D: inputs _011229_, output c2_eco_sop_far
    spare spare_08_or_0 or at 75.546 112.320 for u_ingest.state[1]$_DFFE_PP_/D: inputs c2_eco_valid_far c2_eco_sop_far, output c2_eco_no_sop
    spare spare_15_or_0 or at 63.018 41.040 for u_ingest.state[1]$_DFFE_PP_/D: inputs _053696_ c2_eco_skip_held, output c2_eco_skip_next
    spare spare_20_and_0 and at 150.336 148.500 for _145515_/A1: inputs _053715_ _034804_, output c2_eco_id_bit_1
    spare spare_00_buf_0 buf at 234.252 168.210 for u_lite_regs.s_axil_rdata[2]$_DFFE_PP_/D: inputs _053810_, output c2_eco_id_read_far
    spare spare_18_or_0 or at 104.328 135.000 for u_lite_regs.s_axil_rdata[2]$_DFFE_PP_/D: inputs net17372 c2_eco_id_read_far, output c2_eco_id_bit_2
    freed spare_20_or_0: inputs tied to spare_20_low, output left on c1_eco_net_2

The run state's register lies at (17, 104) um by the west edge. The spare
groups near it hold the only AND2 and OR2 within 45 um of some registers, so
the seven gates went to groups 2, 8 and 15, 58 to 90 um away. In a first
patch the two ORs loaded ``pin_valid`` and ``pin_sop`` directly, and the
ingest's paths through ``pin_valid`` fell to +14.3 ps at SS, below C1's
worst. The logic file now takes both through spare buffers next to their
registers, and a buffer of the logic file is placed by its input's driver,
as the script's own isolating buffers are.

The round
---------

``eco/metal_round.tcl`` applied the patch to the C1 final database, routed
the 38 touched nets again incrementally and checked that no cell changed::

    c2 patch: 38 nets touched
    c2 patch: 118630 other nets held
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    c2 patch: no cell added, removed, moved or resized

In the first round the router cleared its violations by moving a wire of
``net1386``, a regfile write data net next to ``state[1]``, whose pins had
not changed, and ``make check-c2-change`` failed on it. With ``HOLD_NETS``
the round marks every other routed net special while the router runs, so
that it stays a fixed obstacle, and clears the mark after. The C1 round
runs without it and is unchanged. ``make check-c2-change``::

    PASS cells: 339988 cells (224658 fill) against 339988: 0 added, 0 removed, 0 resized, 0 moved
    PASS pins: as in the start
    PASS specialnets: as in the start
    PASS nets: 118814 nets: 12 new, 0 gone, 26 with pins moved
    PASS rerouted nets: 38 routed again, 0 of them with the same pins
    PASS held layers: M8, M9 untouched
    all                           398.4     1829.8

Timing of the changed paths, from ``eco/metal_paths.tcl`` on the extracted
patch database, and the block's worst slack from ``flow/report.tcl``:

.. list-table::
   :header-rows: 1

   * - path
     - setup at SS
     - hold at FF
   * - to ``state[1]`` (``phy_clk``)
     - +596.1 ps
     - +148.5 ps
   * - to read data bit 0 (``lite_clk``)
     - +424.1 ps
     - +53.6 ps
   * - to read data bit 1
     - +85.1 ps
     - +78.9 ps
   * - to read data bit 2
     - +71.1 ps
     - +171.0 ps
   * - through ``pin_valid`` (``_011230_``)
     - +176.4 ps
     - 
   * - block, C1 and C2
     - +27.22 ps and +27.22 ps
     - +6.58 ps and +6.58 ps

Proofs and spares
-----------------

``make check-c2-synth-equivalence`` proved the C2 netlist equal to the
synthesis of logic revision 4 (scan enable held at 0), and ``make
check-c2-equivalence`` proved it equal to the C1 netlist with only the four
changed registers' next state left out. Their fault runs fail as they must:
an inverted output fails the first, and keeping ``state[1]`` in the
comparison fails the second. ``make check-c2-spares`` finds 13 spares in use
(C1's buffer and the twelve of C2), every input of each on a logic net and
every output driving a pin, and the free spares within 44.6 um of every
register for AND2 and OR2 and within 39.5 um for the other kinds (36.3 um
for the AND in ``lite_regs``). The clock trees, scan chains, reset from X
and power grid checks of C1 pass on C2 as well.

Sign-off
--------

``signoff run signoff/cahir_csir_c2.toml -j 8 --record`` ran twice.

The first run, on the patch of commit ``2056479`` in the build of
``signoff-6``, failed ``electrical``: the automatic fix of read data bit 2
hung ``spare_18_or_0``, 161 um away, directly on ``_053810_``, the AND4x1
that reads address 0 for every read data bit, and eight of its loads saw 440
to 447 ps of slew at SS against the limit of 320 ps. The flow's report of
the patch stage listed the same violators, which had been missed. Bit 2 went
into the logic file with a spare buffer beside the AND4 (commit
``62369de``), and the patch report then listed none. The run was stopped.

The second run, on the layout of ``62369de`` in the working build, passed
27 checks and wrote the stepping's 15 figures to ``runs/signoff.csv``, but
its ``drc`` and ``lvs`` checks could not run: the layout had been rebuilt
with ``make c2``, which writes the DEF and not the GDS::

    ERROR drc          0 of 1 items passed, 297 s
            error run: files.gds: there is no file build/cahir_csir/c2/final.gds
    PASS  frozen       8 of 8 items passed, 524 s
    PASS  crossings    11 of 11 items passed, 635 s
    PASS  electrical   13 of 13 items passed, 706 s
    PASS  slack        48 of 48 items passed, 711 s
    PASS  bench        16 of 16 items passed, 1131 s
    PASS  exceptions   3 of 3 items passed, 2248 s
    PASS  constrained  19 of 19 items passed, 2249 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL cahir_csir_c2 (not signed off): 27 passed; failed: drc, lvs; not applicable: antenna, rebuilt, levels, faults, record

``make c2-gds`` then wrote the GDS, and ``signoff run ... --only drc,lvs``
on it passed both, in 20 minutes beside a CI run::

    PASS  lvs          7 of 7 items passed, 379 s
    PASS  drc          3 of 3 items passed, 1198 s
    SIGNOFF PARTIAL cahir_csir_c2 (not signed off): 2 passed; not run: lock, design, bench, ...

The two runs together are not a sign-off: only a whole
run that ends ``SIGNOFF PASS`` is. C2 was signed off in one whole run, with
the other revisions, in ``signoff-7``. The run took 42 minutes with 8 jobs (14:49
to 15:31 UTC), the static timing 12 minutes of it and the constraint audits
at SS 25.

The frozen check compared the layout with C1's final DEF and held ports,
pins, pin order, outline, base layers, the clock tree and M8 and M9. The
figures equal C1's but where the patch and the new constraints move them:

.. list-table::
   :header-rows: 1

   * - figure
     - C1 (``c1-1``)
     - C2
   * - setup at SS
     - +31.77 ps
     - +31.76 ps
   * - hold at SS and FF
     - +18.8 and +6.5 ps
     - +18.8 and +6.5 ps
   * - power on the workload
     - 293.363 mW
     - 293.365 mW
   * - IR drop, VDD and VSS
     - 1.24% and 1.23%
     - 1.24% and 1.23%
   * - wire length
     - 896,000 um
     - 897,431 um
   * - synthesized cells
     - 101,821 (logic revision 3)
     - 101,645 (logic revision 4)
   * - timed and excepted endpoints
     - 52,644 and 763
     - 64,487 and 24,449 (new shift constraints)
   * - coverage, mutants
     - 99.85% lines, 99.55% branches; 29 of 30, 19 of 20
     - the same on logic revision 4

Not checked
-----------

The stepping's hold paths were read at SS and FF on the extracted patch
database and in sign-off, and no timed gate-level simulation ran. The run
state's new term was proved at the register boundary and exercised by the
directed test at RTL only.
