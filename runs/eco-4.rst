eco-4: the B0 stepping, a functional ECO on the speed grade's routed database
==============================================================================

The functional review of release 1.1 found that a PHY reset asserted close to
the end of a core reset sets the discard event (EVENTS[2]) and raises
``irq``, although the count only returned to 0 (design review, functional
review of release 1.1). All three released revisions share that logic. The
B0 stepping fixes it by a functional ECO on the routed database of the speed
grade, the newest layout, at the grade's 769.2 ps. Every step below ran on
the files of commit ``2df62c1``, on 8 threads for the flow and 4 for the
checks, unless a step names another.

Test first
----------

The directed test is part of the ``test=reset_edges`` run of the patched
testbench (``eco/b0/tb.patch``), because the bench already has the twelve runs
that sign-off allows. It makes DISCARDS nonzero with a malformed sounding,
clears EVENTS, and then places the two resets at every offset from 6
``core_clk`` cycles before to 10 after the release of the first one, in both
orders (core reset first with the PHY reset asserted at the offset after the
core release, and PHY reset first with the core reset at the offset after the
PHY release) and in both ``lite_clk`` phases, 68 trials in all. Each trial
reads EVENTS 80 cycles later and expects bit 2 clear, writes 4 to IRQ_ENABLE
and expects ``irq`` low, and then sends a second malformed sounding and
expects the event, ``irq`` and DISCARDS to show it.

``make b0-bench-released`` runs it on the released RTL with the simulator,
where it must fail and fails only in the directed test::

    [17472.429 ns] BENCH FAIL reset_edges: core then phy at 0: EVENTS reads 0x4, lite phase 0
    [17489.558 ns] BENCH FAIL reset_edges: core then phy at 0, lite phase 0: irq is 1, expected 0
    [17792.405 ns] BENCH FAIL reset_edges: core then phy at 0: EVENTS reads 0x4, lite phase 1
    [18114.120 ns] BENCH FAIL reset_edges: core then phy at +1: EVENTS reads 0x4, lite phase 0
    [18434.096 ns] BENCH FAIL reset_edges: core then phy at +1: EVENTS reads 0x4, lite phase 1
    SUMMARY test=reset_edges seed=12 soundings=149 reports=10 words=344 resets=146 time=35.6 us errors=8
    BENCH FAIL reset_edges: 8 errors

At seed 12 the false event comes at offsets 0 and +1 with the core reset
first, in both phases, and never with the PHY reset first. The real discard
after the resets set the event in every trial. Seeds 1 to 16, run outside the
record, gave the same two offsets every time, and with some phases of
``phy_clk`` against ``core_clk`` also -1 (seeds 3 and 10) or -2 (seed 2).
The interface document's erratum gives that window. ``make b0-bench`` runs
all twelve runs of the patched bench on the fixed RTL, and all pass in
10.9 s. ``make b0-bench-undo`` runs the reset_edges run on a copy of the fixed
RTL with only the fix undone (``eco/b0/undo_fix.patch``), and it fails with
the same eight lines, so a mutant that undoes the fix is killed.

The fix
-------

The want flag's synchronizer (``u_lite_regs.u_want_sync``) loses its reset,
so it follows the PHY side's request for a configuration copy at all times,
as the count's own synchronizers do, and the ID register reads 0xC5C1_0002
(logic revision 2). Both changes are ``eco/b0/rtl.patch``, which make applies
to a copy of ``rtl/`` under ``build/cahir_csir/b0/sources/``. The
specification (B0 stepping) gives why the fix masks no real discard and why
the count's Gray code reads a valid count when it changes on consecutive
``phy_clk`` cycles.

Metal only
----------

The fix is not possible in metal alone. Three of the four changed next
states could be made by rewiring: the first synchronizer stage can take the
request straight from the inverter that already drives its AND gate, and the
second stage can keep its NOR gate with the reset input tied low. The nearest
tie-low cell, though, stands 119 um away in the lane band, where 24 of the
block's 25 tie-low cells serve lane registers. The revision field needs new logic
in any case. Bit 1 of the read data must become 1 at the ID address, which
needs an OR term that no existing gate provides, and bit 0 must become 0 there
while keeping every other register's bit 0, which needs a gate that cancels
the ID term. The block has no spare cells, so these terms need cells that
the grade does not have. The only ID bits that ties alone could change are
bits that are 1 today, which would give a revision of 0 or change the block
identifier.

The round
---------

``make b0`` synthesized the patched copy with the base's settings
(``build/cahir_csir/b0/synth/synth.v``, 99,493 cells, 13 s) and ran
``eco/patch.py`` on that synthesis and the grade's final netlist. The script
pairs the 11,679 register next states and output ports by name, evaluates
both netlists on the same 8,192 random values of every register state, input
and macro output, and finds four next states that differ::

    changed register:u_lite_regs.s_axil_rdata[0]$_DFFE_PP_
    changed register:u_lite_regs.s_axil_rdata[1]$_DFFE_PP_
    changed register:u_lite_regs.u_want_sync.stage1$_DFF_P_
    changed register:u_lite_regs.u_want_sync.stage2$_DFF_P_

It then looks for each new next state among the grade's nets, or as one gate
over the old next state and a net within 40 um. The synthesis had rebuilt
the whole read multiplexer of bits 0 and 1, whose copy would have taken 15
gates, and the correction at the registers takes three::

    gate b0_eco_1 XOR2x1_ASAP7_75t_R in place of _124768_ (AND2x2_ASAP7_75t_R): A=net14911 B=_015115_ Y=b0_eco_net_1
    gate b0_eco_2 OR2x2_ASAP7_75t_R in place of _124761_ (NOR2x1_ASAP7_75t_R): A=_046176_ B=_015115_ Y=b0_eco_net_2
    gate b0_eco_3 INVx1_ASAP7_75t_R added: A=_011475_ Y=b0_eco_net_3
    reconnect u_lite_regs.s_axil_rdata[0]$_DFFE_PP_/D from net14911 to b0_eco_net_1
    reconnect u_lite_regs.s_axil_rdata[1]$_DFFE_PP_/D from _046176_ to b0_eco_net_2
    reconnect u_lite_regs.u_want_sync.stage1$_DFF_P_/D from _032700_ to _024570_
    reconnect u_lite_regs.u_want_sync.stage2$_DFF_P_/D from _032693_ to b0_eco_net_3

``_015115_`` is the existing term that loads the ID register's bit 16 (the
ID address, the read valid and the reset), so bit 0 becomes the old bit 0
XOR that term and bit 1 the old bit 1 OR that term. The first stage of the
synchronizer takes the request from the existing inverter, and the second
takes an inverter of the first stage's output, since the flip-flops have only
QN. The AND and NOR gates in front of the two stages lose their loads, and
the script turns them into the XOR and the OR in their places rather than
removing them and adding two cells. ``eco/b0.tcl`` applied the patch to the
grade's final database with fill removed, legalized the three cells with
every other cell locked, routed the ten nets whose pins changed again
(global route incremental, detailed route with 0 violations and 0 antenna
violations), placed fill again and wrote ``build/cahir_csir/b0/patch.odb``,
all in 13 s::

    b0 patch: 12 nets touched, 10 to route
    b0 patch: added 1 resized 2 moved 0 removed 0
    [INFO DRT-0199]   Number of violations = 0.

The legalizer moved neither swapped gate, since both new gates fit where the
old ones stood. The flow's own timing of the patched database, one corner a
session, is that of the grade: +14.00 ps of setup and +24.20 ps of hold at
SS, and +9.62 ps of hold at FF.

Change count
------------

.. list-table::
   :header-rows: 1

   * - against
     - added
     - removed
     - moved
     - resized in place
     - fill added, removed, resized
   * - the grade (``make check-b0-count-grade``)
     - 1
     - 0
     - 0
     - 2
     - 0, 4, 1
   * - the base (``make check-b0-count``)
     - 83
     - 0
     - 226
     - 5,594
     - 2,757, 2,952, 6,866

Against the base, 309 of 112,518 standard cells are added, removed or moved
over rounds 1 to 3 and the stepping (0.27% of the 4% budget). Sign-off's
``frozen`` counts the same against the grade (1 added, 2 resized, 13 nets
rerouted, fill aside).

Proofs
------

``make check-b0-synth-equivalence`` proved the patched netlist equal to the
synthesis of the fixed RTL, register by register, with the scan enable held
at 0, the scan outputs (which the synthesis ties low) taken off both, and no
rule on pulses, since the scan inputs of the patched netlist read registers
that nothing in the synthesis reads. ``make check-b0-equivalence`` proved it
equal to the grade's netlist, register by register with no input held, with
the next state of only the four changed registers left out (each turned into
the same new input in both copies)::

    PASS build/cahir_csir/b0/final.v against build/cahir_csir/b0/synth/synth.v: exit 0 after 5 s, held scan_en=0, outputs scan_out taken off
    PASS build/cahir_csir/b0/final.v against build/cahir_csir/grade/final.v: exit 0 after 3 s, no input held, next state of 4 registers left out

Both fail on a planted fault as they must. With the buffer in front of
``m_axis_tvalid`` turned into an inverter, the first reports
``Found difference for PO: m_axis_tvalid``. With one of the four registers
(the first synchronizer stage) compared again, the second reports ``first
difference: u_lite_regs.u_want_sync.stage1$_DFF_P_:data``. Sign-off's
``equiv``, whose reference is the fixed RTL's synthesis, proved 11,571
registers, 108 outputs and 4,404 macro inputs, and its ``rtl`` check matched
the patched netlist with the fixed RTL (8,345 next states proved, the rest on
64 random runs of 20,000 cycles, as in the released revisions).

Whole sign-off
--------------

``signoff run signoff/cahir_csir_b0.toml -j 4 --record`` ran on the patched
layout (``make b0-gds``) in 52 minutes, of which 30 shared the machine with
another whole sign-off run, started by mistake and stopped, so the time is
longer than the run alone would take. The memory of the run's own processes,
sampled every 5 s, peaked at 24.2 GB. It ended::

    PASS  frozen       5 of 5 items passed, 337 s
    PASS  equiv        6 of 6 items passed, 443 s
    PASS  mutants      2 of 2 items passed, 3099 s
    PASS  drc          3 of 3 items passed, 2975 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cahir_csir_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The 29 checks are those of the grade's ``eco-3``. The bench passed its 16
items with the patched testbench, coverage reached 99.85% of the lines and
99.55% of the branches, and mutants caught 29 of 30 and 19 of 20 in control
logic, all as in the released revisions. ``frozen`` found ports, clock tree,
pins, pin order and outline unchanged against the grade, and ``make
check-b0-grid`` every wire, via and shape of the power grid as in the base.

Time and memory of one whole sign-off
-------------------------------------

The same configuration on the same layout ran twice more, each alone on the
machine (15 cores, 47 GB), with its own output folder and without
``--record``. Memory is that of the run's own processes, sampled every 5 s.
Both runs ended ``SIGNOFF PASS`` with 30 checks, ``record`` among them with
its 18 items within 2% of the figures that the first run wrote.

.. list-table::
   :header-rows: 1

   * - jobs
     - time
     - memory peak
   * - 2
     - 94 min (5,630 s)
     - 20.0 GB
   * - 4
     - 46 min (2,755 s)
     - 23.2 GB

At 2 jobs the peak falls by only 3.2 GB, so two runs side by side would
take about 40 GB, and the views and own checks that ``make signoff`` runs
beside them took about 4 GB in ``signoff-2`` (26.1 GB in use with one run of
22.1 GB). That leaves about 3 GB of the 47 GB, which is no room to spare, and
two runs at 2 jobs would save little time over one at 4. ``make signoff``
therefore runs the four sign-offs one after another at 4 jobs
(``SIGNOFF_AT_ONCE = 1``), about 3 hours and 5 minutes of sign-off at this
machine's speed after the builds.

Before and after
----------------

Both columns are sign-off's, at 769.2 ps. The grade's are those of ``eco-3``,
which ``signoff-2`` reproduced.

.. list-table::
   :header-rows: 1

   * - figure
     - speed grade
     - B0 stepping
   * - setup, worst at SS
     - +17.58 ps
     - +17.58 ps
   * - hold, worst at SS and FF
     - +23.74 ps, +8.02 ps
     - +23.74 ps, +8.02 ps
   * - slew, worst at SS
     - 292.8 ps against 320 ps
     - 292.8 ps against 320 ps
   * - capacitance, worst at SS
     - 8.24 fF against 23.04 fF
     - 8.24 fF against 23.04 fF
   * - clock-pin slew at TT
     - 45.0 ps
     - 45.0 ps
   * - router violations, DRC
     - 0, 0 judged of 72,729 stock markers
     - 0, 0 judged of 72,729 stock markers
   * - static IR drop, VDD and VSS
     - 1.2404%, 1.2303%
     - 1.2404%, 1.2303%
   * - power on the workload
     - 292.415 mW
     - 292.416 mW
   * - leakage
     - 4.801 mW
     - 4.801 mW
   * - wire length
     - 893,193 um
     - 893,241 um
   * - placed cells
     - 112,600
     - 112,601

No worst path moved: the changed registers are in the ``lite_clk`` domain,
whose paths have a full ``lite_clk`` period, and none of them is among the
worst of any check.

Not checked
-----------

The DRC deck ran on 90 of the die's 450 windows, as in every revision, and
the ASAP7 kit has no LVS deck. Macro paths, power and IR rest on the macros'
typical views. The bench runs of the patched testbench on the released RTL,
the fixed RTL and the undo mutant ran in the simulator (Poppy); sign-off ran
the fixed RTL in Verilator.
