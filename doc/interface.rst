Cahir-CSIR interface
====================

This document gives what is seen at the ports and registers of
``cahir_csir``. The data formats (CSI beat, reports) are in the Cahir-CSIR
specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - clock
     - function
   * - ``phy_clk``
     - in
     - 1
     - west
     - 
     - PHY clock, 640 MHz
   * - ``phy_rst_n``
     - in
     - 1
     - west
     - async
     - PHY-domain reset, active low
   * - ``phy_csi_valid``
     - in
     - 1
     - west
     - ``phy_clk``
     - beat valid
   * - ``phy_csi_sop``
     - in
     - 1
     - west
     - ``phy_clk``
     - first tone of a sounding
   * - ``phy_csi_eop``
     - in
     - 1
     - west
     - ``phy_clk``
     - last tone of a sounding
   * - ``phy_csi_data``
     - in
     - 192
     - west
     - ``phy_clk``
     - one tone, eight complex entries
   * - ``m_axis_tdata``
     - out
     - 64
     - east
     - ``core_clk``
     - report word
   * - ``m_axis_tvalid``
     - out
     - 1
     - east
     - ``core_clk``
     - 
   * - ``m_axis_tready``
     - in
     - 1
     - east
     - ``core_clk``
     - 
   * - ``m_axis_tlast``
     - out
     - 1
     - east
     - ``core_clk``
     - last word of a packet
   * - ``s_axil_awaddr``
     - in
     - 12
     - north
     - ``lite_clk``
     - 
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1
     - north
     - ``lite_clk``
     - 
   * - ``s_axil_wdata``
     - in
     - 32
     - north
     - ``lite_clk``
     - 
   * - ``s_axil_wstrb``
     - in
     - 4
     - north
     - ``lite_clk``
     - byte enables
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1
     - north
     - ``lite_clk``
     - 
   * - ``s_axil_bresp``
     - out
     - 2
     - north
     - ``lite_clk``
     - 
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1
     - north
     - ``lite_clk``
     - 
   * - ``s_axil_araddr``
     - in
     - 12
     - north
     - ``lite_clk``
     - 
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1
     - north
     - ``lite_clk``
     - 
   * - ``s_axil_rdata``
     - out
     - 32
     - north
     - ``lite_clk``
     - 
   * - ``s_axil_rresp``
     - out
     - 2
     - north
     - ``lite_clk``
     - 
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1
     - north
     - ``lite_clk``
     - 
   * - ``s_axil_phase``
     - in
     - 1
     - north
     - ``core_clk``
     - high in the ``core_clk`` cycle before each rising edge of the chip's
       lite clock, so it toggles on every ``core_clk`` cycle
   * - ``irq``
     - out
     - 1
     - north
     - ``lite_clk``
     - interrupt, active high, level
   * - ``core_clk``
     - in
     - 1
     - south
     - 
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - south
     - async
     - core and lite reset, active low; ARESETn of both AXI interfaces
   * - ``scan_en``
     - in
     - 1
     - south
     - 
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - south
     - 
     - test mode: bypasses the lite clock divider
   * - ``scan_in``
     - in
     - 16
     - south
     - 
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - south
     - 
     - scan chain outputs

Every input is registered next to its pins and every output comes from a
register, except that ready and valid outputs are also gated by the reset of
their domain. ``irq`` is a level, reset synchronously.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
   * - ``phy_csi_*``
     - ``phy_clk``
     - 700 ps max, 0 min
     - 
   * - ``m_axis_*``
     - ``core_clk``
     - 45% of the period
     - 45% of the period
   * - ``s_axil_*`` (but ``s_axil_phase``), ``irq``
     - ``lite_clk``
     - 55% of the period
     - 55% of the period
   * - ``s_axil_phase``
     - ``core_clk``
     - 55% of the ``core_clk`` period
     - 
   * - ``scan_*``, ``test_mode``
     - each chain's clock
     - 3 ns in ``shift``
     - 3 ns in ``shift``

Delays count from the mean clock arrival at the port registers.

AXI4-Stream
-----------

``m_axis_tdata`` carries the header and body words of the two packets of
each report, as the specification gives them. ``m_axis_tvalid`` stays high
from the first word of a report until the last word of its sensing packet
while ``m_axis_tready`` is high; the MAC may hold ``m_axis_tready`` low for
any number of cycles, and the data and ``m_axis_tlast`` are then held. The
stream has no TKEEP, TSTRB, TID or TUSER. ``m_axis_tvalid`` is low while
``core_rst_n`` is low, also mid-packet; the MAC shares that reset.

AXI4-Lite
---------

The slave accepts one write and one read at a time. The write address and
write data are accepted independently, in any order. The write acts on the
``lite_clk`` edge after the one that accepts the later of the two, and
``s_axil_bvalid`` rises on that edge and stays until ``s_axil_bready``. A read is answered one cycle after ``s_axil_arvalid`` is
accepted, and ``s_axil_rvalid`` stays until ``s_axil_rready``. A new address
of the same kind is not accepted while a response is waiting. Every writable field lies in byte 0, so
``s_axil_wstrb[0]`` enables a write: a write with it low changes nothing,
starts no configuration transfer and is answered OKAY.

Responses are OKAY (0) for the registers below and SLVERR (2) for any other
address, which reads as 0 and ignores writes. Address bits 1:0 are ignored.

Where requests meet
~~~~~~~~~~~~~~~~~~~

- A read and a write to the same register accepted in the same ``lite_clk``
  cycle: the read returns the value before the write.
- A read accepted in a later ``lite_clk`` cycle than the later of a write's
  address and data returns the value after the write, also while the write's
  response waits. One accepted earlier returns the value before it.
- A write of 1 to an EVENTS bit in the cycle in which the core sets that
  event: the event stays set, so no event is lost.
- A CONFIG write during a sounding: the sounding in progress keeps the
  settings captured at its sop; the write applies from the first sop after
  STATUS.cfg_synced reads 1.
- A CONFIG write while the previous one is still crossing: the last value
  written reaches the PHY side; STATUS.cfg_synced reads 0 until it has.
- A sop while the banks are owned by the core (a sounding waiting for a
  buffer half or being dispatched): the new sounding is discarded and
  counted in DISCARDS.
- The packer and the stream never use the same half: a half belongs to the
  packer from the start of a sounding until its last write and to the
  stream from then until its last word is sent.
- ``core_rst_n`` and ``phy_rst_n`` together, in either order of release:
  every crossing starts empty and the PHY side fetches a configuration copy
  before it accepts a sop.

Registers
---------

Word addresses, 32-bit registers. Reset values apply after ``core_rst_n``.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0xC5C1_0004
     - [31:16] block identifier, 0xC5C1. [15:0] logic revision, as in the
       table below.
   * - 0x004
     - CONFIG
     - RW
     - 0x0000_0070
     - [0] group16: 0 groups of 4, 1 groups of 16. [6:4] b_psi, 2 to 7;
       a written value below 2 is stored as 2. Other bits read 0.
   * - 0x008
     - STATUS
     - RO
     - 
     - [0] cfg_synced. [1] banks_owned. [2] half A full. [3] half B full.
       [4] sounding in progress in the core, from its start until its report
       is complete in its half.
   * - 0x00C
     - EVENTS
     - W1C
     - 0
     - [0] report_sent: the last word of a report left the stream.
       [1] sounding_started: the core started a sounding and loaded its
       report peak into PEAK.
       [2] discard: the PHY side discarded a sounding.
   * - 0x010
     - IRQ_ENABLE
     - RW
     - 0
     - [2:0] enables of the EVENTS bits. ``irq`` is high while any enabled
       event is set.
   * - 0x014
     - REPORTS
     - RO
     - 0
     - [15:0] reports sent since the core reset, wrapping
   * - 0x018
     - DISCARDS
     - RO
     - 0
     - [7:0] soundings discarded by the PHY side, wrapping. The count
       is kept in the PHY domain, so it is cleared by ``phy_rst_n`` and
       not by ``core_rst_n`` alone
   * - 0x01C
     - LANE_CYCLES
     - RO
     - 0
     - [8:0] longest lane occupancy of one tone in the last started
       sounding, in ``core_clk`` cycles from load to retire, cleared at
       each start
   * - 0x020
     - PEAK
     - RO
     - 0
     - [13:0] report peak P of the last started sounding, valid once
       EVENTS[1] is set

The logic revision tells software which logic it runs on. The base, ECO and
speed grade revisions share one logic and read the same value.

.. list-table::
   :header-rows: 1

   * - ID
     - logic revision
     - revisions
   * - 0xC5C1_0001
     - 1
     - base (1.15 GHz), ECO revision (1.2 GHz) and speed grade (1.3 GHz),
       releases 1.0 and 1.1
   * - 0xC5C1_0002
     - 2
     - B0 stepping (1.3 GHz), with the discard event erratum fixed, and C0
       stepping (one die for 1.15, 1.2 and 1.3 GHz), the same logic laid
       out afresh
   * - 0xC5C1_0003
     - 3
     - C1 stepping (1.3 GHz), the C0 die after a metal-only change that
       fixes the previous peak erratum
   * - 0xC5C1_0004
     - 4
     - C2 stepping (1.3 GHz), the C1 die after a metal-only change that
       fixes the report from an ignored run

Events are set by one-cycle conditions in the core or PHY domain and held
until software clears them, so none is missed between ``lite_clk`` edges, and
each write to EVENTS or CONFIG acts once. The discard event is not set by
the count's return to 0 at a PHY reset. Status reads of core values can
differ by one ``core_clk`` cycle between a zero-delay simulation and the
hardware, because the lite registers are clocked through the divider.

EVENTS[1] is set when the amplitude scaler loads the report peak of the
sounding into PEAK. The load is held for two ``core_clk`` cycles, so the next
``lite_clk`` edge sets the event one or two ``core_clk`` cycles after the
load, whatever the phase of the sounding's start. PEAK is therefore valid once
EVENTS[1] is set, and it holds the report peak of the sounding that set the
event until the next sounding's load. STATUS[4] rises when the core starts
the sounding, about 14 ``core_clk`` cycles before PEAK is loaded. A driver
that polls STATUS[4] and then reads PEAK can read the previous P, and it must
wait for EVENTS[1] instead. A sounding cut short by a core reset before the
PEAK load sets no event, unless the core takes it again after the release
(specification, Resets). Logic revisions 1 and 2 set the event at the start
(see Errata).

Resets
------

Both resets are asynchronous at the pins, active low, and must be held for
at least 16 ``core_clk`` cycles and 8 ``phy_clk`` cycles with both clocks
running. An access may start in the first ``lite_clk`` cycle after the core
reset is released, and a beat in the first ``phy_clk`` cycle after the PHY
reset is released (it is ignored until the PHY side has its configuration
copy). The specification gives what each reset alone does.

Errata
------

Each erratum below names the logic revisions that have it. Logic revision 4
(the C2 stepping) has none.

.. list-table::
   :header-rows: 1

   * - erratum
     - logic revisions
     - fixed in
   * - discard event after a PHY reset that follows a core reset
     - 1 (ID 0xC5C1_0001: base, ECO revision, speed grade)
     - 2 (B0 and C0 steppings)
   * - previous peak read after the sounding event
     - 1 and 2 (ID 0xC5C1_0001 and 0xC5C1_0002: base, ECO revision, speed
       grade, B0 and C0 steppings)
     - 3 (C1 stepping)
   * - report from an ignored run after a core reset
     - 1 to 3 (ID 0xC5C1_0001 to 0xC5C1_0003: every revision before the C2
       stepping)
     - 4 (C2 stepping)

Discard event after a PHY reset that follows a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In logic revision 1 (ID reads 0xC5C1_0001) the return of the discard count to
0 at a PHY reset can set EVENTS[2] and, where IRQ_ENABLE[2] is set, raise
``irq``, although no sounding was discarded. It happens only when
``phy_rst_n`` is asserted close to the release of ``core_rst_n``: a PHY
reset asserted from about 2 ``core_clk`` cycles before to 2 cycles after the
core release can set the event, depending on the phase of ``phy_clk`` against
``core_clk``. A PHY reset that comes earlier or later, or no PHY reset,
leaves the event clear. DISCARDS reads the right count in
every case, and the event of a real discard is never lost.

The cause is the synchronizer that carries the PHY side's request for a
configuration copy into the ``lite_clk`` domain, which masks the event while
the count returns to 0. It was reset by the core reset to "no request", so
the mask stayed open for the first two ``lite_clk`` cycles after the core
reset while the change of the count could already arrive.

Software that resets the PHY side soon after a core reset can remove a false
event as follows, once STATUS.cfg_synced reads 1 after both releases. It reads
DISCARDS, and if the count is 0 it writes 4 to EVENTS and reads DISCARDS
again. A count that is still 0 means that the event was false, and a count
above 0 means that a sounding was discarded in the meantime, which software
then handles as a discard event. A driver with IRQ_ENABLE[2] set keeps that
enable clear until it has done so.

The B0 stepping (logic revision 2) removes the reset of that synchronizer, so
that it follows the request at all times, as the count's own synchronizers
do. The specification (B0 stepping) gives the reason that no real discard is
masked.

Previous peak read after the sounding event
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In logic revisions 1 and 2 (ID reads 0xC5C1_0001 or 0xC5C1_0002) a PEAK read
that follows an EVENTS read with bit 1 (sounding_started) set can return the
report peak of the previous sounding. It happens only when the two reads come
close together after the start of a sounding, as reads back to back (3
``lite_clk`` cycles apart) do. STATUS[4] and EVENTS[1] rise together in these
revisions, so a driver that polls either of them is affected.

The cause is the source of the event. EVENTS[1] is set from the dispatcher's
start, while the amplitude scaler loads PEAK only when the square root of the
sounding's squared peak ends, 14 ``core_clk`` cycles after it takes the
start.

Software that reads PEAK after the event waits at least 4 ``lite_clk`` cycles
from the end of the EVENTS read that shows bit 1 (the cycle in which
``s_axil_rvalid`` and ``s_axil_rready`` are both high) before it issues the
PEAK read. A driver that takes the event from ``irq`` reads EVENTS first and
waits in the same way. The wait follows from the timing below, counted in
``core_clk`` cycles from the edge on which the scaler takes the start:

- The event is held in the two cycles after that edge, so the ``lite_clk``
  edge at cycle 1 or 2 sets EVENTS[1], by the phase of ``lite_clk``.
- A read takes its data on the ``lite_clk`` edge after its address is
  accepted (see AXI4-Lite). The first EVENTS read that shows the event
  takes its data no earlier than cycle 3 or 4.
- PEAK is loaded at cycle 14, and reads take the new value on the
  ``lite_clk`` edges of the same phase from cycle 15 or 16 on.
- The PEAK read's address must therefore be accepted at least 12
  ``core_clk`` cycles, or 6 ``lite_clk`` cycles, after that of the EVENTS
  read. The slave accepts the next address one cycle after a read's
  response is taken, so back-to-back reads are 3 ``lite_clk`` cycles apart,
  and a wait of 3 cycles gives exactly the 6 needed. The fourth cycle is
  margin.

Delays in the interconnect only lengthen the gap at the pins, so a wait of 4
``lite_clk`` periods counted by the CPU is enough (6.2 ns at 1.3 GHz,
7.0 ns at 1.15 GHz). The wait rests on the timing of the RTL and of the
slave, and no test of the project exercises it.

The C1 stepping (logic revision 3) sets the event from the PEAK load instead
of the start. The specification (C1 stepping) gives the reason.

Report from an ignored run after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In logic revisions 1 to 3 (ID reads 0xC5C1_0001 to 0xC5C1_0003) a core reset
alone can turn part of a run that must be ignored into a sounding. It happens
when a run is under way on the CSI input while the PHY side sees the core in
reset, and a second sop comes in that run after the release. Three kinds of
run are affected: a run whose sop is refused, or whose sounding is discarded,
before ``core_rst_n`` is asserted, a sounding being received when it is
asserted, and a run whose sop is sampled while the PHY side sees the core in
reset, up to the second ``phy_clk`` edge after ``core_rst_n`` rises. The block
takes the later sop as the start of a new sounding, at every phase of
``phy_clk``. The MAC then sees a report of the
beats from that sop to the run's eop, with sequence number 0, its P in PEAK,
EVENTS[0] and EVENTS[1] set and REPORTS incremented. Where those beats end in
a malformed remainder, DISCARDS counts a discard and EVENTS[2] is set
instead. A run without a further sop after the release, or one whose sop
comes from the third ``phy_clk`` edge after the release on, is handled as the
specification states.

The cause is the PHY side's run state, which went back to idle while the PHY
side saw the core in reset and which saw no beat in that time.

Where such a report must not reach the MAC, the core is reset alone only
between runs, after an eop and before the next sop, and the next sop comes no
earlier than the third ``phy_clk`` edge after ``core_rst_n`` rises.

The C2 stepping (logic revision 4) keeps the run state through a core reset
alone. The specification (C2 stepping) gives the change.
