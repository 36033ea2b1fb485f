Cahir-CSIR integration notes
============================

``cahir_csir`` is delivered to the chip as one hardened ASAP7 block of
244.728 x 176.040 um, in seven revisions with the same outline, pins, macros
and power grid. The base revision runs ``core_clk`` at 1.15 GHz. The ECO
revision runs it at 1.2 GHz and is the base's routed layout after timing ECO
rounds, so it has the same logic, clock tree and pin positions. The speed
grade runs it at 1.3 GHz and is the ECO revision's routed layout after two
further ECO rounds, so it keeps the same logic, clock tree and pin positions
too. The B0 stepping runs at 1.3 GHz as well and is the speed grade's routed
layout with one logic fix made by functional ECO (Cahir-CSIR interface,
Errata), with the same clock tree and pin positions. The C0 stepping has the
B0 stepping's logic, laid out afresh from synthesis at 1.3 GHz with spare
cells and new macro clock buffers, so one die serves the 1.15, 1.2 and 1.3
GHz bins. It keeps the base's outline, pins, macros and power grid, and only
its timing views differ for the chip. The C1 stepping is the C0 stepping's
routed layout with a second logic fix made in metal alone on its spare
cells (Cahir-CSIR interface, Errata), with the same cells, clock tree and
pin positions. The C2 stepping is the C1 stepping's routed layout with a
third logic fix made in metal alone on the spares that C1 left free, again
with the same cells, clock tree and pin positions. Each revision contains
about 112,500
standard cells and 36 SRAM macros, has its signal pins on M4 (west and east
edges) and M5 (north and south edges), and takes its supplies on M9. The
ports, their functions and the register map are given in the Cahir-CSIR
interface document, and the function in the Cahir-CSIR specification.

Revisions
---------

.. list-table::
   :header-rows: 1

   * - 
     - base
     - ECO
     - speed grade
     - B0 stepping
     - C0 stepping
     - C1 stepping
     - C2 stepping
   * - ``core_clk`` period
     - 869.5 ps (1.15 GHz)
     - 833.3 ps (1.2 GHz)
     - 769.2 ps (1.3 GHz)
     - 769.2 ps (1.3 GHz)
     - 769.2 ps (1.3 GHz), for every bin
     - 769.2 ps (1.3 GHz), for every bin
     - 769.2 ps (1.3 GHz), for every bin
   * - ``lite_clk`` period
     - 1,739 ps
     - 1,666.6 ps
     - 1,538.4 ps
     - 1,538.4 ps
     - 1,538.4 ps
     - 1,538.4 ps
     - 1,538.4 ps
   * - ID register
     - 0xC5C1_0001
     - 0xC5C1_0001
     - 0xC5C1_0001
     - 0xC5C1_0002
     - 0xC5C1_0002
     - 0xC5C1_0003
     - 0xC5C1_0004
   * - database
     - ``build/cahir_csir/final.*``
     - ``build/cahir_csir/eco/final.*``
     - ``build/cahir_csir/grade/final.*``
     - ``build/cahir_csir/b0/final.*``
     - ``build/cahir_csir/c0/final.*``
     - ``build/cahir_csir/c1/final.*``
     - ``build/cahir_csir/c2/final.*``
   * - views
     - ``build/cahir_csir/views/``
     - ``build/cahir_csir/eco/views/``
     - ``build/cahir_csir/grade/views/``
     - ``build/cahir_csir/b0/views/``
     - ``build/cahir_csir/c0/views/``
     - ``build/cahir_csir/c1/views/``
     - ``build/cahir_csir/c2/views/``
   * - sign-off configuration
     - ``signoff/cahir_csir.toml``
     - ``signoff/cahir_csir_eco.toml``
     - ``signoff/cahir_csir_grade.toml``
     - ``signoff/cahir_csir_b0.toml``
     - ``signoff/cahir_csir_c0.toml``
     - ``signoff/cahir_csir_c1.toml``
     - ``signoff/cahir_csir_c2.toml``

The ECO revision differs from the base only in cells on its setup paths,
which run on faster threshold voltage flavours, and in hold buffers on the
scan and AXI4-Lite input paths that had less than 10 ps of hold at FF. The
``lite_clk`` period is twice the core period in the constraints, so it is
1,666.6 ps, 0.1 ps under the rounded 1,666.7 ps of 1.2 GHz divided by two.

The speed grade differs from the ECO revision in about 5,400 cells on its
setup paths at 769.2 ps, most of which were swapped to a faster threshold
voltage flavour and the rest resized in place, and in 33 added buffers. Of
these, 32 are hold buffers and one repairs the slew of a scan enable net that
had risen after rerouting. SLVT cells make up 9.0% of its 112,600 cells,
against 6.9% in the ECO revision. Its ``lite_clk`` period is again twice the
core period, 1,538.4 ps, which is 0.1 ps under the rounded 1,538.5 ps of
1.3 GHz divided by two.

The B0 stepping differs from the speed grade in three cells of the AXI4-Lite
register block. One inverter was added, and two gates that the fix left
without a load were turned into an exclusive OR and an OR in their places.
Ten nets were routed again. Its logic differs in the next state of the two
stages of one synchronizer and of bits 0 and 1 of the read data, so that it
reads 0xC5C1_0002 in the ID register and sets no false discard event (the
interface document's erratum). Its pins, timing at the ports, clock arrivals,
power and supply current are those of the speed grade to within the rounding
of the tables below, and its views have the same pins and arcs.

The C0 stepping is a new layout of the same logic. Its ports, pins and their
order, outline, macro placement and power grid are those of the base, so its
abstract has the same pins and the chip's floorplan and grid stay as they
are. Its netlist, GDS, timing models, parasitics and clock arrivals are new,
and its constraints add a clock-path slew limit of 88 ps (see below). The
chip takes the C0 views in place of another revision's and times the block's
interfaces again against the new arrivals. It runs at 769.2 ps, so it meets
every slower bin too, and its port budgets are the speed grade's. It holds 24
groups of spare cells for later fixes in metal (Spare cells below).

The C1 stepping differs from C0 in metal only: three pins of the AXI4-Lite
register block were moved to other nets and two spare cells (a buffer and
an OR) were wired in, and eight nets were routed again on M1 to M7. Its
cells, fill, clock tree, pins and power grid are C0's, and M8 and M9 are
unchanged. Its logic differs in the next state of the two registers that
hold the sounding event and of bit 0 of the read data, so that it reads
0xC5C1_0003 in the ID register and sets EVENTS[1] when PEAK is loaded (the
interface document's previous peak erratum). Its abstract is byte for byte
C0's, its GDS differs on the metal and via layers of those eight nets, and
its netlist, timing models and parasitics are new. Its clock arrivals,
port timing, power and supply current equal C0's within the rounding of the
tables below, so wherever a table gives C0 it holds for C1 as well, and its
constraint files name other reference registers for the same port budgets.
For the chip only the views change.

The C2 stepping differs from C1 in metal only: four pins were moved to other
nets, twelve spare cells were wired in (three buffers, four ANDs, four ORs
and a NAND), and the OR that C1 used for the ID had its inputs tied again.
38 nets were routed again on M1 to M7, and no wire of another net moved.
Its cells, fill, clock tree, pins and power grid are C1's, and M8 and M9 are
unchanged. Its logic differs in the next state of the PHY side's run state
bit ``state[1]`` and of bits 0 to 2 of the read data, so that it reads
0xC5C1_0004 in the ID register and keeps an ignored run ignored through a
core reset (the interface document's erratum). Its abstract is byte for
byte C1's and so C0's, and its clock arrivals, port timing, power and
supply current equal C1's within the rounding of the tables below (the
``lite_clk`` arrival 0.1 ps later). As with C1, only the views change for
the chip. The seven revisions can be swapped in the chip without
a floorplan change.

Views
-----

``make views`` writes every view of the base revision into
``build/cahir_csir/views/`` from its final layout database, ``make
views-eco`` those of the ECO revision into ``build/cahir_csir/eco/views/``,
``make views-grade`` those of the speed grade into
``build/cahir_csir/grade/views/``, ``make views-b0`` those of the B0
stepping into ``build/cahir_csir/b0/views/``, ``make views-c0`` those of
the C0 stepping into ``build/cahir_csir/c0/views/``, ``make views-c1``
those of the C1 stepping into ``build/cahir_csir/c1/views/`` and ``make
views-c2`` those of the C2 stepping into ``build/cahir_csir/c2/views/``.
``make check-views``, ``make check-views-eco``, ``make check-views-grade``,
``make check-views-b0``, ``make check-views-c0``, ``make check-views-c1`` and
``make check-views-c2`` read each set back: the GDS
as a complete stream, the abstract's size, signal pins and supply pins, each
timing model with its pins and with delays that fall from slow to fast, each
parasitic file on the netlist with no loaded net left out, and each
constraint file with the clocks and periods of its revision.

Each timing model is written in a session of its own, since with several
corners loaded the fast model would take the slow corner's clock-to-output
delays and hide hold misses at the top. Two fault runs each on the base's
and the C0 stepping's view sets show the read-back failing: ``make
check-views-fault`` and ``make check-views-c0-fault`` cut the typical model
in half, which fails its reading, and ``make check-views-order-fault`` and
``make check-views-c0-order-fault`` give the fast model the slow model's
clock-to-output tables (``checks/liberty_fault.py``), which must fail the
order of the delays from typical to fast and nothing else.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - content
   * - layout
     - ``cahir_csir.gds``
     - the final GDS, with the macros as empty cells
   * - abstract
     - ``cahir_csir.lef``
     - size, signal pins on their layers, supply pins on the M9 straps,
       obstructions over M1 to M8
   * - netlist
     - ``cahir_csir.v``
     - the final netlist, fill and tap cells included
   * - timing models
     - ``cahir_csir_slow.lib``, ``cahir_csir_typical.lib``,
       ``cahir_csir_fast.lib``
     - one Liberty cell a corner (ASAP7 SS 0.63 V, TT 0.70 V, FF 0.77 V)
   * - parasitics
     - ``cahir_csir_slow.spef``, ``cahir_csir_typical.spef``,
       ``cahir_csir_fast.spef``
     - extracted from the final layout, one file a corner
   * - constraints
     - ``cahir_csir_func.sdc``, ``cahir_csir_shift.sdc``
     - the committed constraints of each mode, as read on the final layout
   * - clock arrivals
     - ``clock_latency_slow.rpt``, ``clock_latency_typical.rpt``,
       ``clock_latency_fast.rpt``
     - mean clock arrival at the registers, from the clock pins

Each timing model is written in a session that has only its own corner
loaded, because with several corners loaded the fast model takes the slow
corner's clock-to-output delays. The models cover the ``func`` mode. They are
written without the port driving cell of the constraints, which would
otherwise be counted into every arc. They carry the block's own on-chip
variation derates (5%, and 10% on the macros), so the chip must not derate
the block's cell again. Path exceptions given with ``-through`` or ``-to``
are not represented, which makes the affected arcs slightly tighter than in
the block. The macros have a typical Liberty view only, which serves at every
corner, so every figure that rests on a macro path is an estimate.

The ASAP7 extraction rules hold a single process corner, so the three
parasitic files come from the same extraction, and their net capacitances
agree to within 0.001%.

The constraint files are written by the timer from ``constraints/func.sdc``
and ``constraints/shift.sdc`` (in the C0, C1 and C2 steppings from
``constraints/c0/func.sdc`` and ``constraints/c0/shift.sdc``, which read
those and add the clock-path slew limit), with every reference register of the port
budgets resolved to a pin of the final netlist and the clocks propagated.
The shift constraints leave ``scan_en`` and ``test_mode`` free, so they time
shift and capture at the shift clocks and every path from the two ports
(Test controls below).
The reason for each exception is given in the committed files.

Clocks and port budgets
-----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period in ``func``, base
     - period in ``func``, ECO
     - period in ``func``, speed grade and steppings
     - period in ``shift``
   * - ``core_clk``
     - ``core_clk``, south
     - 869.5 ps (1.15 GHz)
     - 833.3 ps (1.2 GHz)
     - 769.2 ps (1.3 GHz)
     - 10 ns
   * - ``lite_clk``
     - none, ``core_clk`` divided by 2 inside the block
     - 1,739 ps
     - 1,666.6 ps
     - 1,538.4 ps
     - ``core_clk``, divider bypassed
   * - ``phy_clk``
     - ``phy_clk``, west, asynchronous to the others
     - 1,562.5 ps (640 MHz)
     - 1,562.5 ps (640 MHz)
     - 1,562.5 ps (640 MHz)
     - 10 ns

The port budgets are the interface document's shares of the period, so they
follow the revision:

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input and output delay, max, base
     - input and output delay, max, ECO
     - input and output delay, max, speed grade and steppings
   * - ``phy_csi_*`` (input)
     - ``phy_clk``
     - 700 ps
     - 700 ps
     - 700 ps
   * - ``m_axis_*``
     - ``core_clk``
     - 391.3 ps
     - 375.0 ps
     - 346.1 ps
   * - ``s_axil_*``, ``irq``
     - ``lite_clk``
     - 956.5 ps
     - 916.6 ps
     - 846.1 ps
   * - ``s_axil_phase`` (input)
     - ``core_clk``
     - 478.2 ps
     - 458.3 ps
     - 423.1 ps
   * - ``scan_*``, ``test_mode``
     - ``core_clk``, or ``phy_clk`` for chains 14 and 15
     - 3 ns in ``shift``
     - 3 ns in ``shift``
     - 3 ns in ``shift``

Every minimum delay is 0. The budgets count from the mean clock arrival at
the block's registers, not from the clock pins, so the chip must clock each
partner register of an interface at the block's pin arrival plus the mean
arrival of that clock below. Any difference between the two comes out of the
chip's share of the period, for setup and for hold. The ``lite_clk`` arrival
is counted from the ``core_clk`` pin, through the divider. ``make views``,
``make views-eco``, ``make views-grade`` and ``make views-b0`` write the
arrivals again for every build (``clock_latency_*.rpt`` in each views folder), and those reports
are the reference. The figures below are those of the base layout of commit
``941d425``, of the ECO layout of commit ``65c8aee`` and of the speed grade's
layout of commit ``3f597bc``, whose trees are the base's. The ECO's arrivals
are up to 0.4 ps later, from the clock pins of the registers that were
swapped to SLVT. The speed grade's lie within 0.7 ps of the ECO's, from the
registers that its rounds resized, swapped or moved. The B0 stepping's
arrivals equal the speed grade's at every corner (``make views-b0`` at commit
``a601a07``), since its patch touched no register's clock. The C0 stepping
has a tree of its own, and its arrivals (``make views-c0`` in the run
recorded as ``c0-1``) are earlier than the base's: ``core_clk`` 253.8,
194.5 and 161.9 ps, ``lite_clk`` 346.8, 249.5 and 193.5 ps and ``phy_clk``
173.7, 134.4 and 114.1 ps at slow, typical and fast. The chip's partner
registers move by the difference when it takes the C0 views. The C1
stepping's arrivals (``make views-c1``, run ``c1-1``) equal C0's at every
corner, and the C2 stepping's (``make views-c2``, run ``signoff-6``) equal
them for ``core_clk`` and ``phy_clk`` and lie 0.1 ps later for
``lite_clk``.

Hold inside the block is signed off on the block alone, with 8 ps of
uncertainty. The worst hold slack at FF is 5.6 ps in the base and 9.45 ps
in the ECO revision (``signoff-1``), 8.0 ps in the speed grade (``eco-3``)
and the B0 stepping (``eco-4``) and 6.5 ps in the C0, C1 and C2 steppings
(``c0-1``, ``c1-1``, ``c2-1``).
Flat timing of the chip, with the block's netlist and parasitics inside it,
sees other slews and loads at the block's ports and can read that hold a few
picoseconds worse than the block alone. No flat timing of a chip was run for
the block, so these slacks are all the room that it leaves for that.

.. list-table::
   :header-rows: 1

   * - clock
     - slow (ps), base / ECO / speed grade
     - typical (ps), base / ECO / speed grade
     - fast (ps), base / ECO / speed grade
   * - ``core_clk``
     - 267.2 / 267.5 / 268.2
     - 207.8 / 208.0 / 208.6
     - 174.8 / 174.9 / 175.4
   * - ``lite_clk``
     - 345.6 / 345.9 / 345.8
     - 254.9 / 255.0 / 255.0
     - 203.7 / 203.8 / 203.8
   * - ``phy_clk``
     - 200.0 / 200.4 / 200.9
     - 159.8 / 160.2 / 160.5
     - 138.6 / 138.8 / 139.1

Test controls
~~~~~~~~~~~~~

``test_mode`` is 1 through the whole test and 0 in function. In test,
``scan_en`` is 1 while the chains shift and 0 for capture, and both states
run at the shift clocks of 100 MHz, so the ``shift`` constraints time a
change of ``scan_en`` like a data input against ``core_clk`` and, for chains
14 and 15, ``phy_clk``. The chip may change ``scan_en`` and ``test_mode`` at
the block's pins from the shift clock edge that launches the change up to
3 ns after it, counted from the mean clock arrival at the registers as every
port budget is. Inside the block ``scan_en`` then settles at every scan
flip-flop and clock gate, and ``test_mode`` at the select of the lite clock
bypass, within the times below, and the next edge, 10 ns later, finds them
settled with the slack given. The shortest paths set the hold slack of a
change that comes right at the launching edge.

.. list-table::
   :header-rows: 1

   * - revision
     - ``scan_en``, pin to the last register at SS
     - ``scan_en``, pin to the first register at FF
     - setup slack from ``scan_en`` at SS
     - hold slack from ``scan_en`` at FF
     - ``test_mode``, pin to the bypass select at SS and FF
   * - base
     - 1,057.4 ps
     - 86.9 ps
     - 5,614.9 ps
     - 45.2 ps
     - 226.6 and 61.2 ps
   * - ECO
     - 1,057.5 ps
     - 87.0 ps
     - 5,614.3 ps
     - 45.4 ps
     - 226.1 and 61.0 ps
   * - speed grade, B0 stepping
     - 1,043.8 ps
     - 87.2 ps
     - 5,628.0 ps
     - 45.5 ps
     - 226.2 and 60.8 ps
   * - C0, C1 and C2 steppings
     - 861.9 ps (862.1 ps in C2)
     - 85.7 ps
     - 5,719.7 ps (5,719.5 ps in C2)
     - 53.2 ps
     - 242.4 and 65.3 ps (242.5 ps at SS in C1 and C2)

``test_mode`` ends in the clock network, where no register check reaches, so
its paths are bounded to one shift period and to 0 at the bypass select
(``constraints/test_controls.sdc``). The chip sets it before the test's
clocks start and keeps it through the test. The figures come from ``make
test-controls`` on the layouts of the run ``signoff-6``.

Clock pins of the macros
~~~~~~~~~~~~~~~~~~~~~~~~

The project's clock check (``make check-clocks``, ``make check-eco-clocks``,
``make check-grade-clocks`` and ``make check-b0-clocks``, at commit
``a601a07``, ``make check-c0-clocks`` in the run recorded as ``c0-1`` and
``make check-c1-clocks`` in ``c1-1`` and ``make check-c2-clocks`` in
``signoff-6``, each with C0's figures at every pin)
reads the slew at every pin of the clock trees, at SS and FF with extracted
parasitics, in both modes. In the released revisions the largest slews of
the block lie at the macros' clock pins, whose buffers stand far from them.
In the C0 stepping each macro clock buffer stands at the mouth of its
macro's pin channel, and every pin of both trees is within the stepping's
limit of 88 ps at SS. The table gives the largest of each kind of pin,
the same in ``func`` and ``shift``. The macros' Liberty views are
characterized for input transitions from 9 to 227 ps, so every figure lies
inside their tables. Sign-off's clocks check reads the register clock pins at
TT, where the largest slew is 43.2 ps in the base, 43.3 ps in the ECO
revision and 45.0 ps in the speed grade and the B0 stepping, against its bar
of 60 ps.

.. list-table::
   :header-rows: 1

   * - pin
     - clock
     - base, SS / FF (ps)
     - ECO, SS / FF (ps)
     - speed grade and B0, SS / FF (ps)
     - C0, C1 and C2, SS / FF (ps)
   * - ``fakeregfile_128x64/rclk``, 24 pins
     - ``core_clk``
     - 151.2 / 133.4
     - 151.1 / 133.4
     - 151.4 / 133.6
     - 55.6 / 38.8
   * - ``fakeregfile_128x64/wclk``, 24 pins
     - ``phy_clk``
     - 128.1 / 111.5
     - 128.1 / 111.5
     - 128.4 / 111.7
     - 59.8 / 44.4
   * - ``fakeram_256x64/clk``, 12 pins
     - ``core_clk``
     - 101.2 / 84.8
     - 101.2 / 84.8
     - 101.2 / 84.8
     - 48.9 / 41.0
   * - any pin of the ``core_clk`` tree
     - ``core_clk``
     - 151.2 / 133.4
     - 151.1 / 133.4
     - 151.4 / 133.6
     - 68.4 / 53.5
   * - any pin of the ``phy_clk`` tree
     - ``phy_clk``
     - 128.1 / 111.5
     - 128.1 / 111.5
     - 128.4 / 111.7
     - 77.7 / 61.5

In the released revisions the largest ``rclk`` slew is at
``bank[0].u_bank.slice[1].u_regfile``, the largest ``wclk`` slew at
``bank[7].u_bank.slice[2].u_regfile`` and the largest RAM clock slew at
``u_report_buffer.half[1].ram[0].memory``. In the C0 stepping they are at
``bank[2].u_bank.slice[0].u_regfile`` (``rclk``),
``bank[0].u_bank.slice[1].u_regfile`` (``wclk``) and
``u_report_buffer.half[1].ram[4].memory``, and the largest slew of either
tree lies at a tree buffer of ``phy_clk``.

The macros are clocked ahead of their registers so that hold into their
inputs is met without delay chains, by a planned 45 ps at SS and about 30 ps
at FF. In the C0 stepping the mean macro arrival leads the mean register
arrival by 51.9 ps (SS) and 28.4 ps (FF) on ``core_clk``, and by 38.2 and
21.7 ps on ``phy_clk``, whose ``wclk`` mouths in the east lie up to 190 um
from its tree and arrive late. The worst setup slack into a macro input is
172.3 ps at SS and the worst hold slack 17.5 ps at FF.

The chip's AXI4-Lite side runs on its own divided clock. The block takes that
clock's phase on ``s_axil_phase``, which must be high in the ``core_clk``
cycle before each rising edge of the chip's lite clock. It therefore toggles
in every ``core_clk`` cycle, and it must keep toggling while ``core_rst_n``
is asserted, because the divider register loads from it in reset too. If it
stops, ``lite_clk`` stops.

Spare cells
-----------

The C0 stepping holds 24 groups of spare cells for fixes in metal, 360 cells
and 39.5 um2 in all. Each group holds two inverters, two buffers, a NAND2,
NOR2, AND2, OR2, XOR2, AOI21 and OAI21, two plain flip-flops without scan
(DFFHQNx1) and its own TIELO and TIEHI cells, in 3.078 x 0.54 um on two rows,
FIXED. Every input is tied and every output open, and the flip-flops' clock
and data pins are tied low. The cells are named ``spare_<group>_<kind>_<index>``
and are found by that name. Every register of the block has a spare of each
kind within 45 um (39.1 um at most, 16.5 um on average), and ``make
check-c0-spares`` lists each group's place and contents and the distances by
kind. The groups stand at the centres of the control blocks' registers
(``lite_regs``, ingest, the crossbar, dispatch, the packer and the lanes'
control) and on a 6 by 4 grid over the rest of the standard-cell area.

.. list-table::
   :header-rows: 1

   * - groups
     - placed near
     - lower left corner (um)
   * - ``spare_00`` to ``spare_04``
     - ``lite_regs``, ingest, crossbar, dispatch, packer
     - (231.930, 168.210), (18.792, 97.470), (81.648, 82.080), (115.506, 79.380), (155.844, 95.580)
   * - ``spare_05`` to ``spare_11``
     - control of lanes 0, 1, 2, 4, 5, 6 and 7
     - (151.956, 47.520), (146.610, 122.310), (109.296, 111.240), (73.278, 112.050), (73.710, 63.180), (134.352, 68.850), (98.874, 69.930)
   * - ``spare_12`` to ``spare_23``
     - the grid
     - (20.682, 40.770), (20.682, 66.150), (20.682, 134.730), (60.750, 40.770), (60.750, 134.730), (102.060, 40.770), (102.060, 134.730), (148.338, 27.000), (148.338, 148.500), (180.090, 14.310), (179.874, 162.270), (221.022, 13.230)

The spares add to the chip's leakage and to nothing else. A metal fix uses
them by cutting their inputs from the tie nets and wiring them into the
logic, and it leaves the pins and the views' interface as they are.

The C1 stepping used two of them: the buffer ``spare_22_buf_1``, which
carries the PEAK load term from the amplitude scaler to the event registers,
and the OR ``spare_20_or_0``, which sets bit 0 of the ID. Each was the
nearest of its kind whose use still left every register a free spare of
that kind within 45 um (run ``c1-1``). 358 spares are left, and every
register still has a free spare of each kind within 39.1 um, and every
register of ``lite_regs`` within 19.8 um (36.4 um for the OR), so no kind
lies farther than the specification's 45 um from any register. ``make
check-c1-spares`` gives the map with the used cells marked.

The C2 stepping used twelve more: seven gates and two buffers that make the
PHY side's run state (groups ``spare_01``, ``spare_02``, ``spare_08``,
``spare_13`` and ``spare_15``), an AND that clears bit 1 of the ID
(``spare_20``), and an OR that sets bit 2 (``spare_18``) with a buffer
beside the driver of its input (``spare_00``). Bit 0 went back to
its C0 net, so ``spare_20_or_0`` had its inputs tied again and is free, and
its output keeps the net it drove, now without a load. Each gate was again
the nearest of its kind whose use left every register a free spare of that
kind within 45 um (run ``c2-1``). 347 spares are left, and every register
still has a free spare of each kind within 44.6 um (39.5 um but for AND2 and
OR2), and every register of ``lite_regs`` within 19.8 um (36.3 um for the
AND). ``make check-c2-spares`` gives the map.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - domains
     - minimum length
   * - ``core_rst_n``
     - ``core_clk`` and ``lite_clk``
     - 16 ``core_clk`` cycles and 8 ``phy_clk`` cycles
   * - ``phy_rst_n``
     - ``phy_clk``
     - 16 ``core_clk`` cycles and 8 ``phy_clk`` cycles

Both resets are active low, asserted asynchronously and released through a
two-stage synchronizer in each domain. Both clocks must run during the
minimum length. ``core_rst_n`` is also the ARESETn of the AXI4-Stream and
AXI4-Lite interfaces, so the MAC's stream port and the interconnect's
AXI4-Lite port must be reset by the same signal. Every ready and valid output
is low from the assertion of the reset of its domain, also in the middle of a
packet. An AXI4-Lite access may start in the first ``lite_clk`` cycle after
``core_rst_n`` is released. Both resets reach only their synchronizers, so
their pins are timed only to one period of their domain.

Supplies
--------

The supply pins are the M9 straps of the block's grid, 1.6 um wide and
10.8 um apart for each net, running north to south from y = 2.151 um to
y = 173.889 um.

.. list-table::
   :header-rows: 1

   * - net
     - straps
     - left edges (um)
   * - ``VDD``
     - 22
     - 7.96 + 10.8 k, k = 0 to 21
   * - ``VSS``
     - 22
     - 5.36 + 10.8 k, k = 0 to 21

The chip's grid must land on these straps. M8 carries the block's own
straps and is obstructed in the abstract together with M1 to M7, so the chip
routes no signal or supply across the block below M9. The static IR drop
limit of 2% per rail is the block's own share, measured from the M9 straps,
so the chip grid's drop up to the straps must be budgeted separately.

The current of each rail is taken from the sign-off power run at the
workload's power (``power_mw`` over the supply voltage), and its distribution
over the straps from the sign-off IR run (``ir/VDD.current.csv`` and
``ir/VSS.current.csv`` under ``build/cahir_csir/signoff/``,
``build/cahir_csir/eco/signoff/``, ``build/cahir_csir/grade/signoff/`` and
``build/cahir_csir/b0/signoff/``, and those of the C0, C1 and C2 steppings).
The workload runs at each revision's core period, at TT.

.. list-table::
   :header-rows: 1

   * - 
     - base, 1.15 GHz
     - ECO, 1.2 GHz
     - speed grade, 1.3 GHz
     - B0 stepping, 1.3 GHz
     - C0, C1 and C2 steppings, 1.3 GHz
   * - power on the workload
     - 275.4 mW
     - 281.1 mW
     - 292.4 mW
     - 292.4 mW
     - 293.4 mW
   * - of which macros
     - 253.3 mW
     - 258.2 mW
     - 267.9 mW
     - 267.9 mW
     - 267.9 mW
   * - current a rail at 0.7 V
     - 393 mA
     - 402 mA
     - 418 mA
     - 418 mA
     - 419 mA
   * - static IR drop, VDD
     - 1.18%
     - 1.20%
     - 1.24%
     - 1.24%
     - 1.24%
   * - static IR drop, VSS
     - 1.17%
     - 1.19%
     - 1.23%
     - 1.23%
     - 1.23%

The macros' power is their Liberty power on the workload (157.4 mW in the
base) with the specification's 2.5 mW a regfile and 3 mW a RAM (96 mW) added
on top by sign-off. It is an estimate from their typical views, and so are
the drops. A regfile draws about 7.4 mW and a report RAM about 6.2 mW, and
the largest drop lies at the regfiles of the south row. Every view whose
figures pass through a macro (timing models, power, IR) rests on the macros'
typical models.

Open items
----------

The base revision at 1.15 GHz and the ECO revision at 1.2 GHz pass the
whole sign-off in the run recorded as ``signoff-1``, and the speed grade at
1.3 GHz passes it with ``signoff/cahir_csir_grade.toml`` in the run recorded
as ``eco-3``. The run ``signoff-2`` of release 1.1 signed all three off
again from a clean checkout with the same figures. The B0 stepping passes the
whole sign-off with ``signoff/cahir_csir_b0.toml`` in the run recorded as
``eco-4``. The run ``signoff-3`` of release 1.2 signed all four off again
from a clean checkout with the same figures. The C0 stepping passes the
whole sign-off with ``signoff/cahir_csir_c0.toml`` in the run recorded as
``c0-1``. The run ``signoff-4`` of release 1.3 signed all five off again
from a clean checkout with the same figures. The C1 stepping passes the
whole sign-off with ``signoff/cahir_csir_c1.toml`` in the run recorded as
``c1-1``. The run ``signoff-5`` of release 1.4 signed all six off again
from a clean checkout with the same figures. The C2 stepping passes the
whole sign-off with ``signoff/cahir_csir_c2.toml`` in the run recorded as
``signoff-7``, which signed all seven revisions off again from a clean
checkout with the shift constraints that time ``scan_en`` and
``test_mode`` and the corrected crossing entries; every figure but the
counts of timed and excepted endpoints stayed the same. The three released
revisions keep the discard event erratum of the interface document, which
the B0 and C0 steppings fix, logic revisions 1 and 2 (the three released
revisions and the B0 and C0 steppings) keep the previous peak erratum,
which the C1 stepping fixes, and logic revisions 1 to 3 keep the report from
an ignored run, which the C2 stepping fixes.
Items that stay open are listed in ``signoff/pending`` with their figures.
