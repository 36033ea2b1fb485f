Cahir-CSIR design review
========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below is a failing case that they
worked through the plan, with its severity, the change made and the test or
run that covers it. A second reading of the plan against the requirements
gave the findings R-1 to R-5, which were taken into the specification in the
same way.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Two Jacobi sweeps and the Givens decomposition need 14 or more
       dependent CORDIC passes, so a tone takes 260 to 336 cycles and a
       996-tone report misses 32,500 cycles at 8 lanes. No multiplier was
       planned for the Gram entries.
     - high
     - One sweep (a single complex Givens rotation for two columns), a Gram
       multiply-add with a normalizing shift in each lane, CORDIC datapaths
       that vector on their own sign or follow another's directions, and a
       written lane schedule.
     - model error study; bench run ``test=workload`` (FIGURE tone_cycles,
       FIGURE report_cycles)

   * - DR-2
     - With the tone stored as H transposed, the Jacobi columns are the
       conjugate of V and every phi is negated. A rank-1 tone with a
       45 degree phase ramp is then steered into a null.
     - high
     - The lane works on A = H^H, with Q negated at load.
     - model error study (phase-ramp check against a double-precision SVD);
       every bench run against the model

   * - DR-3
     - A codebook written during a sounding changes the field widths for
       the rest of it. A short sounding behind a long one reuses a busy lane
       and rescales earlier tones with its reciprocal.
     - medium
     - Per-sounding settings are captured at sop into the descriptor. A
       sounding starts only when every lane and the packer are idle.
     - bench run ``test=discard`` (configuration written mid-sounding, short
       sounding behind a long one)

   * - DR-4
     - The peak crosses as a squared norm and nothing takes its root, so
       sigma1 = 4,096 against P = 8,192 gives amplitude 0 instead of 128.
     - medium
     - The scaler takes the square root of the squared peak and its
       reciprocal once a sounding. P is carried in both headers.
     - bench run ``test=events`` (directed amplitudes); amplitude fields
       against the model in every run

   * - DR-5
     - With headers in the buffer, 1,023 and 1,024 grouped tones at (9,7)
       overflow a half, and beyond 1,024 the bank address wraps onto the
       same sounding.
     - medium
     - Headers are held in registers. Ingest stops at 1,024 grouped tones
       and discards and counts a longer sounding or a second sop.
     - bench run ``test=capacity``; second sop in ``test=discard``

   * - DR-6
     - A dispatch period of ceil(256/LANES) is slower than 256/LANES at 5,
       6, 7, 9 and 10 lanes.
     - low
     - A repeating gap pattern in which any LANES consecutive gaps add up to
       256 cycles.
     - unit test of ``tone_dispatch`` at 4 to 10 lanes (``make unit``)

   * - DR-7
     - Toggle handshakes across a single-domain reset free banks that the
       core still reads, fake a descriptor, replay a sounding, or leave the
       PHY with a stale group size.
     - high
     - Level handshakes: bank ownership from the core side, a four-phase
       descriptor handshake, the PHY fetching its configuration after each
       of its resets, and minimum reset lengths that cover the other
       side's synchronizer and one handshake.
     - bench runs ``test=phy_reset``, ``test=core_reset``,
       ``test=both_resets`` and ``test=random``

   * - DR-8
     - ``lite_clk`` as a second port shares no path with ``core_clk``, so
       OCV and pin skew eat the core-to-lite paths. A one-cycle core event
       can fall between lite edges, and a lite strobe can act twice.
     - medium
     - ``lite_clk`` is divided inside from ``core_clk``. Core events are
       held until the lite side takes them, and lite writes act once.
     - sign-off timing in ``func``; bench runs ``test=events`` and
       ``test=lite_phase``

   * - DR-9
     - A core reset with the stream stalled mid-packet drops TVALID without
       TLAST, a pending write loses its response, and a handshake can
       complete on the edge after reset assertion.
     - medium
     - ``core_rst_n`` is the ARESETn of both AXI interfaces, and every ready
       and valid output is gated by the asynchronously asserted reset.
     - bench run ``test=core_reset``

   * - DR-10
     - Only 8 of the 12 report RAMs fit in two tiers of the east third, and
       six to a tier leave 2.2 um channels.
     - high
     - A full-height east column of three tiers of two mirrored pairs, with
       ``lite_regs`` above and ``stream_out`` below it.
     - placement run and ``make check-floorplan`` in CI

   * - DR-11
     - Static IR drop fed over every M9 strap of the block reads low.
     - medium
     - The block's supply pins are its M9 straps and the 2% limit is the
       block's own share. The integration notes give the chip its per-rail
       current and map.
     - sign-off ir at the workload's power

   * - R-1
     - The block's lite clock and the chip's start from separate reset
       synchronizers, so they can run in opposite phase until the next
       reset, and AXI4-Lite transfers are then seen by one side only.
     - high
     - The chip's lite phase enters on ``s_axil_phase``, timed as a
       ``core_clk`` port, and sets the divider on every edge.
     - bench run ``test=lite_phase``

   * - R-2
     - With report 1 waiting in half A and sounding 2 still packing into
       half B, sounding 3 is accepted and later overwrites report 1.
     - high
     - A free report half is part of the start condition. Until one is
       free the sounding keeps its descriptor and the banks, so later
       soundings are discarded.
     - bench run ``test=free_half``

   * - R-3
     - The PHY side fetched its configuration at sop, too late for that
       sounding, so every write took effect one sounding late or changed
       the group size inside the first group.
     - medium
     - The configuration is sent to the PHY side after every write and
       after either reset. STATUS.cfg_synced shows completion, and a sop before the first copy is ignored.
     - bench runs ``test=discard`` and ``test=phy_reset``

   * - R-4
     - A PHY reset alone clears the descriptor while the core is capturing
       it, so the core can take a mixture of old and cleared bits. The
       configuration crossing has the same fault under a core reset.
     - high
     - Only the request and acknowledge flip-flops are reset, and the
       descriptor request is cleared only while both domains are in reset.
       Data registers of both crossings hold until the other side has seen
       the request withdrawn.
     - bench runs ``test=phy_reset`` and ``test=core_reset`` (resets in
       each phase of both crossings)

   * - R-5
     - The result of an incomplete last group was undefined, which changes
       the grouped-tone count and the last amplitudes.
     - medium
     - The last group is averaged over the tones it holds and counts as a
       grouped tone. Remainders of 1, 2, 4 and 8 are allowed and others
       discard the sounding.
     - bench run ``test=grouping`` (996 tones in groups of 16, malformed
       remainders)

Functional review of release 1.1
--------------------------------

The released RTL was read against the requirements, the specification and
the interface document, and exercised by the shipped testbench at other
seeds, by new model cases and by a short extra simulation. One fault was
shown. It is an erratum of the three released revisions (Cahir-CSIR
interface, Errata) and is fixed in the B0 stepping by functional ECO.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - FR-1
     - A PHY reset asserted within about two ``core_clk`` cycles of the end
       of a minimum-length core reset sets EVENTS[2] and, when it is
       enabled, raises ``irq``, although only the discard count returned to
       0. The synchronizer of the PHY side's configuration request, which
       masks the event, was reset to 0 with the lite domain, so the mask was
       open for the first two ``lite_clk`` cycles after the lite reset.
     - medium
     - In the B0 stepping that synchronizer has no reset, like the count's
       own synchronizers. The released revisions list the erratum with a
       software workaround.
     - the directed test in bench run ``test=reset_edges`` of the B0
       stepping, at every offset from 6 cycles before to 10 after the
       release in both orders; it fails on the released RTL
       (``make b0-bench-released``)

The functional review also found the ordinary reports at every codebook and
both group sizes, last groups of 1 to 16 tones, 1,022 to 1,025 grouped tones,
back-pressure with ``m_axis_tvalid`` held through every report, the AXI4-Lite
response timing and same-cycle read and write, reset values and the
four-phase handshakes consistent with the documents. The discard count's
Gray crossing can change on consecutive ``phy_clk`` cycles, and its bound is
derived in the specification (B0 stepping).

Review of the C0 stepping plan
------------------------------

The C0 section of the plan was read against the requirements, the budgets and
the mode changes, together with the repository's flow, constraints, checks and
run records and the kit's Liberty and LEF views. Four faults were shown, and
the plan was changed for each before the stepping was built.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C0-1
     - Spare scan flip-flops with clock, SE and SI tied are not stitched,
       because the scan step chains only clocked flip-flops. The floorplan
       check and the scan shift check then count 11,565 cells in chains of
       11,613 scan cells and fail.
     - high
     - Spare flip-flops are plain flip-flops without scan, so the scan step
       and the chain checks never see them.
     - the scan shift and floorplan checks on C0 with every scan cell in a
       chain, and the spare count by kind in the spare map
       (``make check-c0-scan``, ``make check-c0-floorplan``,
       ``make check-c0-spares``)
   * - C0-2
     - The spare area was understated (about 44 um2 for 24 groups is 0.3% of
       the standard-cell area), and tie repair at placement gives every tied
       pin its own tie cell, which turns a group of 16 cells into 43 and 24
       groups into 1,032 cells.
     - medium
     - Groups are inserted and placed FIXED at the scan step, before tie
       repair, with their tie cells and nets kept out of the repair, so
       that they stay shared. Count and area are derived from the LEF sizes
       in the specification, and utilization is reported with and without
       spares.
     - the utilization check with and without spares, and the spare map
       with its counts by kind (``make check-c0-area``,
       ``make check-c0-spares``)
   * - C0-3
     - A clock-path slew bar in the shared functional constraints, or pin
       buffers in the shared clock tree script, would fail the four released
       revisions (151, 128 and 101 ps at SS against a bar of 80 to 89 ps) or
       change the base's tree and every revision built on it.
     - medium
     - C0 is a variant of the flow with its own settings and build folder.
       Its constraint files read the released ones and add the bar, and the
       stage scripts take the constraints, the spare step and the macro
       clock buffer placement from settings whose defaults are the released
       ones.
     - the released revisions rebuilt to byte-identical DEFs with their
       recorded figures unchanged (``make release``)
   * - C0-4
     - A macro clock pin lies in its keep-out channel, 33 um (north
       regfiles) to 43 um (middle and bottom RAM tiers) from a row, so its
       buffer cannot stand beside it. A BUFx8 at the channel mouth gives
       about 78 ps at SS at those RAMs, 2 ps under an 80 ps bar, and the
       macros would arrive 34 to 44 ps earlier than the planned lead, which
       costs setup into the macro inputs.
     - medium
     - The buffer stands at the channel mouth, with a stronger cell where
       the segment to the pin is longest. The bar's ratio is taken from one
       named buffer, and the clock tree script's arrival prediction is
       derived again for a buffer at the mouth. Setup into the macro inputs
       at SS is checked as well as hold at FF.
     - the project's clock check at every tree pin at SS and FF in both
       modes under the bar (``make check-c0-clocks``), and sign-off setup
       and hold at 769.2 ps

The reviewer also found sound the register clock pins near 67 ps at SS, the
divider branch near 53 ps at SS, hold into the macros at FF, closure at
769.2 ps within the frozen outline (the speed grade needed 10 um2 more cells
and 9.0% SLVT), and IR drop of 1.24% at that clock.

Functional review of logic revision 2
-------------------------------------

The RTL of logic revision 2 was read against the requirements, the
specification and the interface document, and exercised by the B0
stepping's twelve bench runs, by new model cases and by a short extra
simulation. One fault of low severity was shown. It is an erratum of logic
revisions 1 and 2 (Cahir-CSIR interface, Errata) and is fixed in the C1
stepping by a metal-only ECO on the spare cells of the C0 stepping.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - FR-2
     - After a sounding of P = 8192 is reported and EVENTS cleared, a
       sounding of P = 46 starts while software reads EVENTS and PEAK in
       turn, 3 ``lite_clk`` cycles a read. The first EVENTS read with bit 1
       set is followed by a PEAK read of the old 8192 in 4 of 8 trials with
       the sop moved by one ``phy_clk`` cycle each. EVENTS[1] is set from
       the dispatcher's start, while the scaler loads PEAK when its square
       root ends, 14 to 15 ``core_clk`` cycles later, and the interface
       document defined PEAK as the report peak of the last started
       sounding.
     - low
     - In the C1 stepping EVENTS[1] is set from the scaler's PEAK load.
       Logic revisions 1 and 2 list the erratum with a software wait.
     - the directed test ``peak_event`` of the C1 stepping, which reads
       STATUS, EVENTS and PEAK back to back over 64 sop offsets with two
       peaks in turn. It closes bench run ``test=reset_edges`` and passes on
       logic revision 3 (``make c1-bench``). Run alone it fails on revision
       2 in 12 of 128 soundings (``make c1-bench-released``) and on a mutant
       that undoes the fix (``make c1-bench-undo``)

The functional review also found the twelve bench runs of the B0 stepping
consistent with the documents, and so were model cases of 1, 17, 56, 81 and
242 tones in groups of 16 (every remainder class), 1 tone in groups of 4 and
1,024 grouped tones at both group sizes, at codebooks (4,2) to (9,7), and ten
soundings with ``m_axis_tready`` high in 3% and then 50% of cycles.
It read AXI4-Lite ordering, same-cycle read and write, a W1C write against a
set event, strobes, unmapped addresses, setting, masking and clearing of the
interrupt, both four-phase handshakes under each reset alone and both
together, the Gray crossing of DISCARDS at wrap, and the FR-1 fix, which
cannot mask a real discard, and found them consistent too. It did not check
the lane arithmetic beyond the model comparisons, REPORTS at wrap or test
mode, and it ran no gate-level or timed simulation.

Review of the C1 stepping plan
------------------------------

The C1 section of the plan was read against the requirements, together with
the RTL of logic revision 2, the run records of the C0 stepping, its spare
map and the frozen comparison of the sign-off command. Four faults were
shown, and the plan was changed for each before the stepping was built.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1-1
     - The plan routed the one-cycle PEAK load strobe to the event register
       in the lite domain. ``lite_clk`` rises on every second ``core_clk``
       edge, so in about half of all soundings, by the phase of the sop, no
       ``lite_clk`` edge takes the strobe and EVENTS[1] is never set.
     - medium
     - The strobe replaces the start only at ``started_q`` and
       ``started_stretch``, the ``core_clk`` registers that hold the event
       for two core cycles. The path from the stretch register to EVENTS is
       unchanged.
     - the directed test over every ``phy_clk`` phase of the sop
       (``make c1-bench``, ``make c1-bench-released``,
       ``make c1-bench-undo``), and sign-off of the new ``core_clk`` path
       at 769.2 ps (run ``c1-1``)
   * - C1-2
     - ``start_q`` in the dispatcher and ``started_q`` in ``lite_regs`` both
       hold ``core_reset_n & start``, so synthesis can share their reset
       gate. Moving the input of that gate to the strobe would move
       ``start_q``, which clears the busy flag, and STATUS[4] would no
       longer follow the start.
     - medium
     - Where the gate is shared, the new term gets a spare gate of its own.
       STATUS[4] and ``start_q`` stay at the start.
     - the proof of the C1 netlist against the C0 netlist with only the
       next state of the two event registers and the ID read data left out
       (``make check-c1-equivalence``)
   * - C1-3
     - The ID bit needs an OR2 and the event may need an AND2, and the only
       spare group near ``lite_regs`` is 58 um from the next. Using it
       leaves registers of ``lite_regs`` farther than the 45 um of the
       specification from a spare of those kinds, where both logic fixes so
       far lay. The spare check of C0 would also fail on C1, because used
       spares leave their tie nets.
     - low
     - Spares are chosen so that ``lite_regs`` keeps one of each kind
       within 45 um wherever timing allows. The spare report of C1 marks
       the used cells and states any kind that is then farther, and the
       integration notes say so.
     - the spare report of C1 (``make check-c1-spares``), and sign-off at
       769.2 ps (run ``c1-1``)
   * - C1-4
     - STATUS[4] rises one cycle after the start and PEAK loads about 15
       cycles after it, so a driver that polls STATUS[4] and then reads
       PEAK still reads the previous P.
     - low
     - The interface document defines PEAK as valid once EVENTS[1] is set
       and gives the lead of STATUS[4].
     - the directed test, which reads STATUS[4] too (``make c1-bench``)

The review also checked and found sound that a core reset between the
start and the PEAK load sets no event and clears the rest, that starts lie
at least about 220 cycles apart against the load's 15, that the load also
happens when P is 0, that the path of the ID register has a ``lite_clk``
period, that hold at FF improves on every new path, and that the frozen
comparison of base layers holds that no cell is added, removed, moved or
resized. Two whole sign-offs side by side do not fit the machine's memory
(2 x 23.2 GB and the project's checks), so the release plan measures one at 8
jobs instead.
