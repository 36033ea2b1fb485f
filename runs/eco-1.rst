eco-1: first timing ECO round at 1.2 GHz
========================================

The round ran ``eco/round.tcl`` (``make eco``, commit ``65c8aee``) on the
routed base database of commit ``941d425``, whose layout the flow of commit
``89003dc`` rebuilds byte for byte, with ``core_clk`` at 833.3 ps. It read
both corners and both modes, extracted the routed wires, and held the clock
tree (every cell that drives a clock net), the macros, taps and tie cells.
Setup repair was limited to flavour swaps in place, with a margin of 15 ps,
and hold repair padded the ends under 10 ps to 10 ps and no further. New and
resized cells were then legalized with every other cell locked, the nets of
changed cells lost their wires and were routed again, and the rows were
filled again. The changes came from the round's own timing of the extracted
base, not from a hand-written list. The round took 2 minutes on 8 threads.

Before the round, at 833.3 ps, 33 endpoints failed setup at SS (worst
-9.31 ps, TNS -116.65 ps), 21 in the Gram multiply-add and 12 in the scaler,
all full-cycle ``core_clk`` paths through multipliers in LVT and RVT cells
(``runs/eco-plan.rst``). Hold was met everywhere, with 46 ends under 10 ps
at FF, 43 of them scan inputs fed straight from the previous register of a
chain and three AXI4-Lite address inputs.

::

    [INFO RSZ-0051] Resized 484 instances: 0 up, 0 up match, 0 down, 484 VT
    [INFO RSZ-0132] Resized 2 instances.
    [INFO RSZ-0032] Inserted 49 hold buffers.
    eco round 1: added 49 resized 484 moved 2 removed 0
    [INFO DRT-0199]   Number of violations = 0.

The two moved instances are base hold buffers that hold repair resized from
``BUFx2`` to ``BUFx4`` and that legalization then shifted. Of the 484 swaps,
60 are full adders from LVT to SLVT, 48 inverters, 32 scan flip-flops that
launch the failing paths, and the rest AND-OR gates of the carry chains.

Change count
------------

``make check-eco-count`` compares the ECO's final DEF with the base's:

::

    PASS change budget: 51 standard cells added, removed or moved of 112518 (0.05%), budget 4% (4500 instances); 484 resized in place, outside the budget

Sign-off's own count (``frozen`` figures) agrees: 49 cells added, 2 moved,
0 removed, and 486 resized. Fill is placed again in every round, and
``check-eco-count`` reports it apart. With fill, the count is larger only by
the fill cells that the new cells displaced. The total over all rounds is the
same as this round's, since there is one round.

Proof
-----

``make check-eco-equivalence`` proved the ECO netlist equal to the frozen
base netlist with eqcheck, register by register and with no input held::

    PASS build/cahir_csir/eco/final.v against build/cahir_csir/final.v: exit 0 after 3 s, no input held

Sign-off's ``equiv`` check, whose reference in ``signoff/cahir_csir_eco.toml``
is the frozen base netlist, passed its 6 items, and ``frozen`` passed with
ports, logic, clock tree, pins, pin order and outline unchanged. ``make
check-eco-grid`` found every wire, via and shape of VDD and VSS as in the
base.

Figures
-------

Flow figures come from the round's reports on the extracted layout, one
corner a session. Sign-off figures come from the whole run ``eco-1`` with
``signoff/cahir_csir_eco.toml`` on the snapshot of that layout.

.. list-table::
   :header-rows: 1

   * - class
     - base at 833.3 ps (flow)
     - round 1 (flow)
     - base, ``full-pass-2`` at 869.5 ps
     - round 1, ``eco-1`` at 833.3 ps
   * - setup, worst at SS
     - -9.31 ps, 33 ends under 0
     - +11.87 ps
     - +34.5 ps
     - +16.9 ps (``lane[5].u_lane.mode1[3]`` to ``u_engine1.path[1].x_value[23]``)
   * - hold, worst at SS
     - +16.86 ps
     - +25.25 ps
     - +17.2 ps
     - +24.6 ps
   * - hold, worst at FF
     - +4.93 ps, 46 ends under 10 ps
     - +10.02 ps
     - +5.6 ps
     - +9.45 ps (``u_scaler.reciprocal[29]`` to the scan input of ``reciprocal[19]``)
   * - slew, worst at SS
     -
     -
     - 299.6 ps against 320 ps
     - 299.7 ps against 320 ps
   * - capacitance, worst at SS
     -
     -
     - 8.376 fF against 23.04 fF
     - 8.379 fF against 23.04 fF
   * - router violations
     - 0
     - 0
     - 0
     - 0
   * - DRC
     -
     -
     - 0 judged, 71,437 stock markers
     - 0 judged, 71,512 stock markers
   * - IR drop, VDD and VSS
     -
     -
     - 1.18%, 1.17% at 869.5 ps
     - 1.20%, 1.19% at 833.3 ps (281.1 mW)
   * - SLVT
     - 6.6%
     - 6.9%
     - 6.6%
     - 6.9% (``make check-eco-area``)
   * - cells added, moved, removed
     -
     - 49, 2, 0
     -
     - 49, 2, 0 (0.045% against 4%)

The whole run (``signoff run signoff/cahir_csir_eco.toml -j 4 --record``,
58 minutes) ended::

    SIGNOFF FAIL cahir_csir_eco (not signed off): 27 passed; failed: power, ir; not applicable: antenna, rebuilt, levels, faults, record

The power check failed on the configuration, not on the layout::

    fail period/core_clk: the workload test=workload runs core_clk at 0.8695 ns, and the mode func signs it off at 0.8333 ns; pass the bench that period in power.workload

The workload ran at the base period because the ECO's configuration named
no workload, and IR drop, which needs the workload's power, could not run.
``[power] workload`` now passes ``+period_ns=0.8333`` to the testbench, and
power and IR ran again on the same layout (``--only power,ir --record``,
11 minutes)::

    power total 281.1 mW on the run test=workload +period_ns=0.8333, mode func, corner TT
    ir drop/VDD 1.1979 % (at most 2), 8.38 mV at bank[4].u_bank.slice[1].u_regfile (21.7, 19.104)
    ir drop/VSS 1.188 % (at most 2), 8.32 mV at bank[1].u_bank.slice[1].u_regfile (53.78, 156.816)

Every other check passed in the whole run, among them ``frozen``,
``equiv``, ``slack`` (48 items, both modes, every corner), ``electrical``,
``clocks``, ``drc``, ``lvs``, ``gatesim`` and the goals (period 0.8333 ns,
changed instances 0.045% against 4%). The two runs together cover every
check, but not as one run. The whole run from a clean checkout that
``make signoff`` makes of both revisions is recorded in ``signoff-1``.

The worst setup path moved from the multipliers to a lane's mode decode,
from ``mode1[3]`` through an AND3 with a fanout of 26 into the adder of a
CORDIC datapath, which loses about 25 ps to clock skew because the engine
registers are clocked earlier than the mode registers. It has 16.9 ps in
hand, so no second round was needed. The worst hold end at FF is now a scan
input behind a launching register that the round swapped to SLVT (+9.45 ps,
against +10.02 ps in the flow, which loads both corners in one session).

Power rose from 275.4 to 281.1 mW with the clock, and the IR drop from
1.18% to 1.20%, on the same grid. Both rest on the macros' typical Liberty
views with the specification's macro power added, so they are estimates.

Not checked in this round: shift-mode hold was timed by sign-off only; the
DRC deck ran on 90 of the die's 450 windows and 71,512 markers in 15 stock
rules are not judged; the kit has no LVS deck.
