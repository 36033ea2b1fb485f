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
write data are accepted independently, in any order, and the write acts when
both have arrived; ``s_axil_bvalid`` follows one cycle later and stays until
``s_axil_bready``. A read is answered one cycle after ``s_axil_arvalid`` is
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
     - 0xC5C1_0002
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
       [4] sounding in progress in the core.
   * - 0x00C
     - EVENTS
     - W1C
     - 0
     - [0] report_sent: the last word of a report left the stream.
       [1] sounding_started: the core started a sounding.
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
     - [13:0] report peak P of the last started sounding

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

Events are set by one-cycle conditions in the core or PHY domain and held
until software clears them, so none is missed between ``lite_clk`` edges, and
each write to EVENTS or CONFIG acts once. The discard event is not set by
the count's return to 0 at a PHY reset. Status reads of core values can
differ by one ``core_clk`` cycle between a zero-delay simulation and the
hardware, because the lite registers are clocked through the divider.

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

The errata below are those of logic revision 1. Logic revision 2 (the B0 and
C0 steppings) has none.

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

