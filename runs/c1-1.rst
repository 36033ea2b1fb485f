c1-1: the C1 stepping, the peak event fixed in metal on the C0 spares
=====================================================================

The functional review of logic revision 2 found that EVENTS[1] can be read
set while PEAK still holds the previous sounding's report peak (design
review, FR-2). The C1 stepping fixes it in metal alone on the routed
database of the C0 stepping, the first use of its spare cells
(specification, C1 stepping). The C0 layout was rebuilt from a clean build
folder first, and its final DEF was byte-identical to the one that
``c0-1`` and ``signoff-4`` signed off, so the patch starts from the released
C0 die. The flow ran on 8 threads, the checks on 4 and the testbench runs
on 4.

Test first
----------

The directed test ``peak_event`` (``eco/c1/tb.patch``) alternates soundings
of P = 8192 (case ``amplitude``) and P = 46 (case ``low_level``) at 64 sop
offsets, each 21/64 of a ``lite_clk`` period after the last, so that the
sop meets every phase of ``core_clk`` and ``lite_clk``. From a ``lite_clk``
edge before the sop, software reads STATUS, PEAK, STATUS, EVENTS and PEAK
over and over. Once EVENTS[1] reads set, every later PEAK read must return
the new P, EVENTS[1] must be set exactly once for every sounding, and a
PEAK read after STATUS[4] alone may still return the old P (interface
document, Registers). Four more soundings are cut short by a core reset as
soon as STATUS[4] reads 1, and none of them may set the event. Since
sign-off takes twelve bench runs at most, the test closes the
``test=reset_edges`` run; ``make c1-bench-released`` and
``make c1-bench-undo`` run it alone::

    [56014.755 ns] BENCH FAIL peak_event: low_level at sop offset 25: stale PEAK after EVENTS[1]: reads 8192, the previous peak, expected 46
    peak_event: 128 soundings, PEAK read the previous peak after STATUS[4] alone in 18
    BENCH FAIL peak_event: 31 errors

On logic revision 2 (the C0 RTL) 12 of 128 soundings read the previous peak
after the event (amplitude offsets 14 to 19, low_level offsets 22 to 27), and
18 show EVENTS[1] set while the STATUS read before it has STATUS[4] clear,
since both rise together there. The mutant that undoes the fix
(``eco/c1/undo_fix.patch``, the dispatcher's start back at the event) fails
in the same way, and neither run prints a failure outside the directed
test's. On logic revision 3 all twelve runs of the stepping's design file
pass (``make c1-bench``, 8.7 s in all), ``reset_edges`` with the directed
test in 1.5 s.

The patch
---------

Logic revision 3 (``eco/c1/rtl.patch``) gives the amplitude scaler an output
for the term that enables its PEAK register and wires it to the
``sounding_started`` input of ``lite_regs`` in place of the dispatcher's
``start``, and the ID reads 0xC5C1_0003. Its synthesis with the C0 settings
at 769.2 ps has 101,857 cells. ``eco/spare_patch.py`` paired its 11,679
register and output endpoints with the C0 netlist by name and compared their
next states by random simulation (256 words of 64 patterns on every net)::

    endpoints: 11679 paired, 3 changed
    changed register:u_lite_regs.s_axil_rdata[0]$_DFFE_PP_
    changed register:u_lite_regs.started_q$_DFF_P_
    changed register:u_lite_regs.started_stretch$_DFF_P_
    free spares: inv 48, buf 48, and 24, or 24, nand 24, nor 24, xor 24

The new next state of ``started_q`` is ``core_reset_n`` AND the PEAK load,
and the routed C0 netlist already carries that term: ``net13016``, the
output of an AND3 that the flow's restructuring built in the scaler, drives
the PEAK register's load enable and holds exactly the load term with the
core reset. So the event needs no gate of its own. The D pin of
``started_q`` moves from ``net10250`` (``core_reset_n & start``, which the
dispatcher's ``start_q`` shares, C1-2) to that term, and so does input B of
the AO21 in front of ``started_stretch``, which then holds
``core_reset_n & (load | started_q)``. The gate that ``start_q`` uses stays
as it is. The AND3 lies 42 um from the hold registers, so the two pins hang
on a spare buffer next to it (the specification's rule for drivers more than
20 um away), which keeps its own paths to the PEAK register fast.

Bit 0 of the read data takes one spare OR in front of the A1 pin of its
AO32: the old read value of bit 0 OR the next state of read data bit 16,
which is 1 only at the ID address (the only register with bit 16 set), where
A1 matters, that is while an address is taken. The nearest free OR whose
use leaves every register of the block a free OR within 45 um is that of
``spare_20``, 106 um from the read data register. The ``lite_regs`` group's
own OR, 5 um away, would have left 319 registers without a free OR within
45 um, 135 of them in ``lite_regs``, and that of ``spare_22``, 61 um away,
142 registers elsewhere. The path has a ``lite_clk`` period (1,538.4 ps), so the wire costs no
more than slack::

    spare spare_22_buf_1 buf at 182.466 162.270 for u_lite_regs.started_q$_DFF_P_/D: inputs net13016, output c1_eco_net_1
    spare spare_20_or_0 or at 150.606 148.770 for _145514_/A1: inputs _053713_ _053811_, output c1_eco_net_2
    move u_lite_regs.started_q$_DFF_P_/D from net10250 to c1_eco_net_1, for u_lite_regs.started_q$_DFF_P_
    move _128485_/B from net10250 to c1_eco_net_1, for u_lite_regs.started_stretch$_DFF_P_
    move _145514_/A1 from _053713_ to c1_eco_net_2, for u_lite_regs.s_axil_rdata[0]$_DFFE_PP_

No gate loses its last load: the inverter that drove A1 now feeds the spare
OR.

The round
---------

``eco/c1.tcl`` read the C0 final database with its fill, created the two new
nets, moved the spare inputs off their tie nets and the three pins to the
new nets, and destroyed the wires of the 8 nets that it touched (the six
logic nets and the tie nets of ``spare_20`` and ``spare_22``, which each lost
pins). Incremental global routing and detailed routing took them again with
0 violations and 0 antenna violations, and the script compared every cell,
fill included, before and after: none was added, removed, moved or resized.
``make check-c1-change`` compared the final DEF with C0's::

    PASS cells: 339988 cells (224658 fill) against 339988: 0 added, 0 removed, 0 resized, 0 moved
    PASS diearea: as in the start
    PASS pins: as in the start
    PASS specialnets: as in the start
    PASS nets: 118802 nets: 2 new, 0 gone, 6 with pins moved
    PASS rerouted nets: 8 routed again, 0 of them with the same pins
    PASS held layers: M8, M9 untouched

The 8 nets went from 29.0 um of wire to 428.2 um, on M1 to M7 with the
vias V1 to V6. The OR's two input nets and its output make 322 um of it::

    net                       before um   after um  layers
    _053713_                        3.5      109.0  M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6
    _053811_                        0.5      106.2  M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6
    c1_eco_net_1                    0.0       58.7  M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6
    c1_eco_net_2                    0.0      106.6  M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6
    net10250                       15.5       14.2  M1 M2 M3 M4 M5 V1 V2 V3 V4
    net13016                        0.1       24.6  M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6
    spare_20_low                    4.5        4.4  M1 M2 M3 V1 V2
    spare_22_low                    4.8        4.4  M1 M2 M3 V1 V2

``net10250`` lost the two pins and ``net13016`` gained the buffer's input.
The M1 in each list is the pins' own access shapes.
The power grid is the base's (``make check-c1-grid``), and the clock check
reads the C0 figures at every pin of both trees.

Timing of the changed paths, from ``eco/c1_paths.tcl`` on the extracted
layout at 769.2 ps (ps, worst path):

.. list-table::
   :header-rows: 1

   * - endpoint or net
     - C0, SS setup
     - C1, SS setup
     - C1, FF setup
     - C1, FF hold
   * - ``started_q`` D
     - +333.8
     - +210.5
     - +492.3
     - +117.3
   * - ``started_stretch`` D
     - +296.3
     - +182.1
     - +478.3
     - +41.2
   * - read data bit 0 D (``lite_clk``)
     - +422.7
     - +177.3
     - +457.1
     - +76.5
   * - through ``net13016`` (PEAK load enable)
     - +137.3
     - +88.9
     - +419.0
     -
   * - through ``net10250`` (``start_q``)
     -
     - +315.1
     - +512.7
     -

Without the buffer, a first round had the hold registers straight on
``net13016``: the PEAK registers' worst path through it fell to +58.9 ps at
SS, and the buffer brought it back to +88.9. The block's worst setup slack,
+27.22 ps at the patch stage, is elsewhere and equals C0's within 0.03 ps.

Proofs
------

::

    PASS build/cahir_csir/c1/final.v against build/cahir_csir/c1/synth/synth.v: exit 0 after 4 s, held scan_en=0, outputs scan_out taken off
    PASS build/cahir_csir/c1/final.v against build/cahir_csir/c0/final.v: exit 0 after 3 s, no input held, next state of 3 registers left out

The first proof compares the patched netlist with the synthesis of logic
revision 3, register by register, with the scan enable held at 0 and the
scan outputs off (``make check-c1-synth-equivalence``). The second compares
it with the C0 netlist with every input free and only the next states of
``started_q``, ``started_stretch`` and read data bit 0 left out
(``make check-c1-equivalence``), so ``start_q``, STATUS[4] and everything
else are proved unchanged. Both fail on planted faults: with the buffer in
front of ``m_axis_tvalid`` turned into an inverter the first ends with exit
1, and with ``started_q`` kept in the comparison the second does.

Spares
------

``make check-c1-spares`` reads the spare map with the used cells marked::

    spare_20_or_0          or      150.768   148.905  A _053713_, B _053811_, Y c1_eco_net_2
    spare_22_buf_1         buf     182.601   162.405  A net13016, Y c1_eco_net_1
    PASS used spares wired: 2 used, every input on a logic net and every output driving a pin

Every other spare is still on its group's tie nets, and each of the ten
kinds still has a free spare within 39.1 um of every one of the 11,571
registers (16.4 to 16.8 um on average), as in C0. Within ``lite_regs`` the
farthest free spare of a kind is 17.6 to 19.8 um away, and 36.4 um for the
OR. Spares left: 358 of 360, 47 buffers and 23 ORs among them. With the
first three groups taken out the check fails, as the C0 check does.
``doc/images/c1_spares.png`` shows the groups, with the two used spares in
the larger boxes in the north-east.

Sign-off
--------

``signoff run signoff/cahir_csir_c1.toml -j 8 --record`` ran on the layout
of commit ``9f3ac18`` and wrote the stepping's 15 figures to
``runs/signoff.csv``, whose other rows did not move::

    PASS  design       14 of 14 items passed, 166 s
    PASS  equiv        6 of 6 items passed, 272 s
    PASS  frozen       8 of 8 items passed, 308 s
    PASS  bench        16 of 16 items passed, 365 s
    PASS  slack        48 of 48 items passed, 379 s
    PASS  ir           2 of 2 items passed, 1451 s
    PASS  drc          3 of 3 items passed, 1475 s
    PASS  mutants      2 of 2 items passed, 1574 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cahir_csir_c1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check compared the layout with C0's final DEF and held ports,
pins, pin order, outline, base layers (the same cells in the same places,
fill included), the clock tree, and the wires, vias and fill on M8 and M9,
with 0 changes each; its figures are 0 cells added, removed, resized and
moved, and 8 nets rerouted. The first try of the configuration held M1 as
well and failed there, since the router reaches every pin through a VIA12,
and a spare's pins are no exception::

    fail layer/M1: 4 changes: _053713_ (VIA12 new at 150.741 148.923), _053811_ (VIA12 new at 150.633 148.995), c1_eco_net_1 (VIA12 new at 150.822 148.995), spare_20_low (VIA12 gone from 150.633 148.851)

so the specification's metal change takes M1 to M7 and holds M8 and M9. The
equivalence check proved all 11,571 registers' next states and all 108
outputs against the synthesis of logic revision 3. The bench passed its
twelve runs on the RTL and the netlist, coverage of logic revision 3 was
99.85% of lines and 99.55% of branches, and 29 of 30 mutants (19 of 20 in
control) were killed, the two survivors that ``function-1`` explains. Static
IR drop was 1.24% (VDD) and 1.23% (VSS) at 293.4 mW. The DRC deck ran on 90
of the 450 windows and judged no marker there (72,272 markers in 15 rules that
stock blocks also break are not judged), and LVS traced the metal to the cell
pins without device extraction, as in every revision.

A first whole run stopped in ``design``, which allows twelve bench runs at
most, while the stepping's design file had the directed test as a
thirteenth. The test then moved into the ``reset_edges`` run.

Time and memory
~~~~~~~~~~~~~~~

The run took 26 minutes 30 s with 8 jobs (23:19:50 to 23:46:20 UTC), against
43 to 51 minutes with 4 jobs for each revision in ``signoff-4``. The memory
in use on the machine, sampled every 5 s, peaked at 31.3 GB of 47 GB in the
run's fifth minute, while the stepping's own checks and their fault runs ran
beside it for two minutes, and stayed at 24.7 GB or less after them. Six
sign-offs one after another with 8 jobs thus take about three hours, and
``make signoff`` now runs them so. Two side by side would not fit the
machine's 47 GB.

Before and after
----------------

Both columns are sign-off's at 769.2 ps. C0's are those of ``c0-1``.

.. list-table::
   :header-rows: 1

   * - figure
     - C0 stepping
     - C1 stepping
   * - setup at SS, ``func``
     - +31.8 ps
     - +31.8 ps
   * - hold at SS and FF
     - +18.8 and +6.5 ps
     - +18.8 and +6.5 ps
   * - changed paths at SS (``started_q``, ``started_stretch``, read data bit 0)
     - +333.8, +296.3 and +422.7 ps (flow)
     - +210.5, +182.1 and +177.3 ps (flow)
   * - power on the workload
     - 293.362 mW
     - 293.363 mW
   * - IR drop, VDD and VSS
     - 1.24%, 1.23%
     - 1.24%, 1.23%
   * - wire length
     - 895,601 um
     - 896,000 um (+399)
   * - vias
     - 1,150,010
     - 1,150,096
   * - cells added, removed, moved, resized
     - laid out afresh
     - 0, 0, 0, 0 (2 spares wired in)
   * - nets rerouted
     - all
     - 8 (2 new)
   * - placed cells, SLVT share
     - 112,636, 11.8%
     - 112,636, 11.8%
   * - free spares
     - 360
     - 358 (one buffer, one OR used)
   * - farthest free spare of a kind from any register
     - 39.1 um
     - 39.1 um
   * - ID register
     - 0xC5C1_0002
     - 0xC5C1_0003
   * - previous peak after EVENTS[1] (FR-2)
     - 12 of 128 soundings in the directed test
     - none

Every clock arrival, skew and slew of the sign-off report is C0's within
0.02 ps, and the own clock check reads the same figures at every pin of both
trees at SS and FF.

Not met or not checked
----------------------

The DRC deck ran on 90 of the die's 450 windows, as in every revision, and
LVS traced the metal to the cell pins without device extraction. Power, IR
drop and the timing of paths through the macros rest on their typical views
and are estimates. The directed test and the benches ran on RTL; sign-off's
gate-level runs use the routed netlist without delays. The software wait of
the erratum (interface document, Errata) was derived from the RTL's timing
and seen in a zero-delay simulation outside the project's tests.
