Cahir-CSIR specification
========================

Cahir-CSIR builds the compressed beamforming report and the sensing
measurement report of a Wi-Fi 7 client after each sounding. The PHY's
channel estimator streams the channel one tone per ``phy_clk`` cycle. The
block averages the tones into grouped tones, stores them in eight raw CSI
banks of two-clock macros, computes the singular value decomposition of each
grouped tone in parallel rotation lanes, quantizes the right singular vectors
as phi and psi angles, scales the singular values into amplitude fields and
packs both reports into one half of a ping-pong report buffer. The MAC drains
the reports over a 64-bit AXI4-Stream. Configuration and status are on
AXI4-Lite.

The design is one flat level, ``cahir_csir``, in ASAP7. The base revision is
closed at 1.15 GHz, the ECO revision at 1.2 GHz and the speed grade at
1.3 GHz. The B0 stepping is the speed grade with one logic fix made by
functional ECO. The C0 stepping lays out the same logic afresh with spare
cells, and the C1 stepping makes a second logic fix on that layout in metal
alone. Ports and registers are specified in the Cahir-CSIR interface
document.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - function
   * - ``csi_ingest``
     - ``phy_clk``
     - registers the CSI beat, averages 4 or 16 tones, writes grouped tone
       ``g`` to bank ``g mod 8`` at address ``g div 8``, keeps the largest
       squared Frobenius norm of the sounding, sends the descriptor
   * - ``csi_bank`` (8)
     - ``phy_clk`` write, ``core_clk`` read
     - three ``fakeregfile_128x64`` macros holding bits 0-63, 64-127 and
       128-191 of a grouped tone
   * - ``csi_crossbar``
     - ``core_clk``
     - pipelined 8:1 bank select of 192 bits onto the lane load bus
   * - ``tone_dispatch``
     - ``core_clk``
     - takes the descriptor, starts the sounding, schedules the loads,
       releases the banks after the last load
   * - ``rotation_lane`` (``LANES``)
     - ``core_clk``
     - Gram matrix, one Jacobi rotation, Givens decomposition of V,
       sigma1 and sigma2 of one grouped tone
   * - ``cordic_engine`` (2 a lane)
     - ``core_clk``
     - four x/y datapaths, 16 micro-rotations a pass, gain correction
   * - ``angle_quantizer``
     - ``core_clk``
     - codebook (b_phi, b_psi)
   * - ``amplitude_scaler``
     - ``core_clk``
     - square root and reciprocal of the peak, 8-bit amplitudes
   * - ``report_packer``
     - ``core_clk``
     - bit-packs both sections into the buffer half, sets that half's headers
   * - ``report_buffer``
     - ``core_clk``
     - two halves of six ``fakeram_256x64`` macros, 1,536 words a half
   * - ``stream_out``
     - ``core_clk``
     - AXI4-Stream master with a skid register at the pins
   * - ``lite_regs``
     - ``lite_clk``
     - AXI4-Lite slave, configuration, status, counters and ``irq``

``LANES`` is a parameter of the top, from 4 to 10. The implemented value and
the reason for it are given under Sizing.

CSI beat
--------

A beat is a cycle of ``phy_clk`` with ``phy_csi_valid`` high. It carries one
tone: the 4x2 matrix H^T, whose entry (a, c) is the channel from access-point
antenna ``a`` (0 to 3) to client chain ``c`` (0 to 1). The eight complex
entries are packed as follows, each component a 12-bit two's complement
number.

.. list-table::
   :header-rows: 1

   * - entry ``k``
     - antenna ``a``
     - chain ``c``
     - I bits
     - Q bits
   * - 0
     - 0
     - 0
     - 11:0
     - 23:12
   * - 1
     - 0
     - 1
     - 35:24
     - 47:36
   * - 2
     - 1
     - 0
     - 59:48
     - 71:60
   * - 3
     - 1
     - 1
     - 83:72
     - 95:84
   * - 4
     - 2
     - 0
     - 107:96
     - 119:108
   * - 5
     - 2
     - 1
     - 131:120
     - 143:132
   * - 6
     - 3
     - 0
     - 155:144
     - 167:156
   * - 7
     - 3
     - 1
     - 179:168
     - 191:180

In general entry ``k = 2a + c`` holds I in bits ``24k+11:24k`` and Q in bits
``24k+23:24k+12``. A stored grouped tone has the same layout.

Grouping and averaging
----------------------

The group size N (4 or 16) is taken at sop from the PHY-side copy of the
configuration. Tones are counted from the sop beat, which is tone 0. Each
component of grouped tone ``g`` is the rounded mean of that component over
tones ``gN`` to ``gN + N - 1``::

    sum = sum of the N components (signed, 16 bits)
    avg = (sum + N/2) >>> log2(N)

``>>>`` is an arithmetic shift, so halves round towards plus infinity. The
result always fits 12 bits.

The eop beat ends the sounding. When the tone count T is not a multiple of N,
the last group holds the remaining n = T mod N tones and is averaged over
them, with n in place of N in the formula above (for n = 1 the rounding
term is 0). This is allowed for n of 1,
2, 4 and 8. Any other remainder (3 with N = 4; 3, 5, 6, 7 and 9 to 15 with
N = 16) makes the sounding malformed, and it is discarded. The grouped-tone
count G is ceil(T / N). The channel widths give these remainders:

.. list-table::
   :header-rows: 1

   * - bandwidth
     - tones T
     - G at N = 4
     - G at N = 16 (last group)
   * - 20 MHz
     - 242
     - 61 (2)
     - 16 (2)
   * - 40 MHz
     - 484
     - 121
     - 31 (4)
   * - 80 MHz
     - 996
     - 249
     - 63 (4)
   * - 160 MHz
     - 1,992
     - 498
     - 125 (8)
   * - 320 MHz
     - 3,984
     - 996
     - 249

For each stored grouped tone the squared Frobenius norm
``F = sum over k of (I_k^2 + Q_k^2)`` of the averaged components is formed
(unsigned, 27 bits), and the sounding's largest value is the squared peak
``Psq``.

Sounding acceptance
-------------------

A sop is accepted when the PHY side holds a configuration copy, the banks are
free (the PHY side sees bank ownership low and has no descriptor in flight),
the core domain is out of reset as the PHY side sees it, and the sop comes
on the sixth ``phy_clk`` edge after ``phy_rst_n`` rises, or later. A sop
refused because the banks are owned is discarded and counted, but only when
owned banks are the only reason for the refusal. A sop refused for any other
reason is ignored and not counted, so a sop that finds the banks owned within
the first cycles after a PHY reset, or before the first copy, is ignored. In
both cases every beat up to and including the next eop is ignored. An
accepted sounding is discarded and counted at these events:

- a second sop before eop (the sounding in progress is discarded, and beats
  are ignored up to and including the next eop),
- a second sop on the eop beat, which discards the sounding in the same way,
  is counted once and ends the run on that beat,
- a 1,025th grouped tone starting (beats are ignored up to and including
  eop),
- a malformed remainder at eop.

Each counted sounding increments the PHY-side discard count once. A
discarded sounding leaves the banks free. Beats while no sounding is in
progress and not starting with a sop are ignored and not counted.

A core reset alone ends no run. A sounding being received when
``core_rst_n`` is asserted is lost and not counted, and the rest of its run,
up to and including its eop, is ignored, so a sop among those beats starts no
sounding. The same holds for the run of a sop that is refused while the PHY
side sees the core in reset. The PHY side sees the core reset through a
two-stage synchronizer, so a sounding whose eop beat is sampled on one of the
first two ``phy_clk`` edges after ``core_rst_n`` falls can still complete,
and it is then reported once after the release. A PHY reset instead ends a
run and a sounding being received, which is lost and not counted, so a later
sop is judged afresh. A sop sampled while ``phy_rst_n`` is low or on the
first two ``phy_clk`` edges after it rises is dropped alone and starts no
ignored run. Logic revisions 1 to 3 return the run to idle at a core reset
as well (Cahir-CSIR interface, Errata).

Descriptor
----------

At eop of an accepted sounding, once its last grouped tone is written, the
PHY side presents the descriptor to the core side under a four-phase request
and acknowledge. The request rises on the sixth ``phy_clk`` edge after the
edge that samples the eop beat. A PHY reset asserted before that edge loses
the sounding. One asserted after it leaves the request, and the core takes
it.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - ``count``
     - 11
     - grouped tones G, 1 to 1,024
   * - ``peak_sq``
     - 27
     - ``Psq``
   * - ``group16``
     - 1
     - 1 for groups of 16
   * - ``b_psi``
     - 3
     - 2 to 7; b_phi = b_psi + 2

The core side raises the acknowledge when it has taken the descriptor, and it
owns the banks from then until it lowers the acknowledge. It lowers the
acknowledge once the request is low and the last grouped tone of the
sounding has been read from the banks. The PHY side treats the banks as busy from the eop beat of an accepted sounding until it sees the acknowledge low again, so a sop in the cycle after that eop is discarded and counted.

Configuration crossing
----------------------

The configuration registers are in the ``lite_clk`` domain. A PHY-side copy
of the fields ``group16`` and ``b_psi`` is sent by a four-phase request and
acknowledge from ``lite_clk`` to ``phy_clk``. A transfer starts after every
write to the CONFIG register, after the core reset, and whenever the PHY side
asks for a copy, which it does from its own reset until it has one. The data
register of the transfer is loaded only when the request rises and is not
reset. A write that arrives during a transfer starts another one after it.
STATUS.cfg_synced is 1 when no transfer is pending or in progress. A sop is
accepted only after the PHY side has taken its first copy, and a write is
applied from the first sop after STATUS.cfg_synced reads 1.

Ownership of the data registers in both crossings follows one rule: only the
request and acknowledge flip-flops are reset, and the data registers hold
their value until the other side has seen the request withdrawn. A reset of
either side alone therefore never shows the other side a mixture of old and
cleared bits. The descriptor request is the one request that a reset of its
own side alone does not clear: it is cleared only while both domains are in
reset, which the PHY side sees through a synchronizer of the core reset, so
that a descriptor requested before a PHY reset is still taken by the core.
After a PHY reset the PHY side ignores the acknowledge for 4 cycles, while
its synchronizer, which resets to 1, settles.

Start of a sounding in the core
-------------------------------

``tone_dispatch`` starts the sounding held in its descriptor when every lane
and the packer are idle and a report buffer half is free. Until then the
sounding keeps its descriptor and the banks, and later soundings are
discarded at the PHY side because the banks are owned.

Rotation lanes
--------------

Grouped tone ``g`` of a sounding is loaded into lane ``g mod LANES``. Loads
are spaced by a repeating gap pattern of ``LANES`` gaps in which gap ``j``
(counted from 0 at the first load) is::

    base  = 256 div LANES
    extra = 256 mod LANES
    gap_j = base + ((j + 1) * extra div LANES) - (j * extra div LANES)

Any ``LANES`` consecutive gaps add up to exactly 256, so every lane is given
256 cycles a tone. A lane's result retires at a fixed latency after its load,
so results retire in tone order.

Lane arithmetic
---------------

All of the following is exact integer arithmetic; the reference model
computes the same bits.

Load
    The lane works on A = H^H, the conjugate of the stored tone, so that
    A is 4x2 with ``A[r][c] = I(2r+c) - j Q(2r+c)``. Components are 13-bit
    signed (negating -2048 gives 2048). Column c of A is ``a_c``.

Gram
    ``g11 = |a_0|^2``, ``g22 = |a_1|^2`` (unsigned, 26 bits) and
    ``g12 = a_0^H a_1``, with real part ``sum(re0 re1 + im0 im1)`` and
    imaginary part ``sum(re0 im1 - im0 re1)`` (signed, 27 bits).

Normalizing shift
    ``s = max(0, bitlength(g11 + g22) - 21)``. The shifted entries are
    ``g11' = g11 >> s``, ``g22' = g22 >> s``, ``g12' = g12 >>> s`` (each
    part).

Fixed point
    CORDIC datapaths are 24-bit two's complement. Entries of A carry 8
    fraction bits (an entry enters as ``A << 8``), while the shifted Gram
    entries enter as plain integers, since only their angles and ratios are
    used. Angles are 16-bit binary angles, 65,536 to the turn, and every
    angle sum and difference is taken modulo 2^16. The ranges above keep
    every datapath value below 2^22, so no register wraps.

CORDIC pass
    A pass is a pre-rotation by a quarter turn where needed, 16
    micro-rotations ``i = 0..15`` and a gain correction. The angle table is
    ``atan_i = round(atan(2^-i) * 65536 / 2pi)``: 8192, 4836, 2555, 1297, 651,
    326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0. A micro-rotation with direction
    ``d`` is::

        d = -1:  x' = x + (y >>> i),  y' = y - (x >>> i),  z' = z + atan_i
        d = +1:  x' = x - (y >>> i),  y' = y + (x >>> i),  z' = z - atan_i

    In vectoring, a datapath first pre-rotates when ``x < 0``: with ``y >= 0``
    it sets ``(x, y) = (y, -x)`` and ``z = 16384``, otherwise
    ``(x, y) = (-y, x)`` and ``z = 49152``; else ``z = 0``. Then ``d = -1``
    when ``y >= 0`` and ``d = +1`` otherwise. At the end ``z`` is the angle
    of the input vector and ``x`` is its length times the gain.

    A following datapath applies the leader's pre-rotation, decided on the
    leader's input, and the leader's direction at every micro-rotation to
    its own (x, y), so it is rotated by minus the leader's angle, times the
    gain. A zero vector is not a special case: it vectors to length 0 and
    angle 18,182, the sum of the angle table.

    In rotation by an angle ``t``, with ``z = t`` read as signed: when
    ``z >= 16384`` the datapath pre-rotates ``(x, y) = (-y, x)`` and
    ``z = z - 16384``; when ``z < -16384`` it pre-rotates ``(x, y) = (y, -x)``
    and ``z = z + 16384``. At exactly -16384 it does not pre-rotate. Then ``d = +1`` when ``z >= 0`` and ``d = -1``
    otherwise, and ``(x, y)`` ends rotated by ``t``, times the gain.

    Gain correction multiplies each output component that carries the gain
    by ``1/K``: ``v' = (v * 39797 + 32768) >>> 16``, the full product formed
    before the shift. In vectoring only ``x`` is corrected, and in following
    and rotation both ``x`` and ``y`` are.

Jacobi rotation (one sweep)
    1. Vector ``(g12'.re, g12'.im)``: ``theta`` and ``m12 = |g12'|``. Four
       following datapaths rotate ``a_1[r] << 8`` for r = 0..3, giving
       ``u[r] = a_1[r] e^(-j theta)``.
    2. Vector ``(g11' - g22', 2 m12)``, with ``m12`` gain-corrected before
       it is doubled: angle ``beta``, read as an unsigned 16-bit value, and
       ``alpha = beta >> 1``. Beta is nominally 0 to 32768. When ``m12`` is
       0 and ``g11' - g22'`` is positive, z can end just below 0, so beta is
       near 65,535 and the rotation of step 3 is by about half a turn. That
       negates both columns and changes no reported angle or length.
    3. Rotate by ``-alpha`` (the 16-bit angle ``(65536 - alpha) mod 2^16``) the eight pairs ``(a_0[r].re << 8, u[r].re)`` and
       ``(a_0[r].im << 8, u[r].im)``. The outputs are column ``b1`` (first
       of each pair) and ``b2`` (second), with ``b1 = cos(alpha) a_0 +
       sin(alpha) u`` and ``b2 = -sin(alpha) a_0 + cos(alpha) u``. These
       columns are orthogonal and equal V Sigma of H = U Sigma V^H, with
       ``|b1| >= |b2|``.

Givens decomposition
    4. Vector ``b1[r]`` for r = 0..3 (angles ``p[r]``, lengths ``m[r]``);
       four datapaths follow, one each, with ``b2[r]``, giving ``c[r]``.
       ``phi11 = p[0] - p[3]``, ``phi21 = p[1] - p[3]``,
       ``phi31 = p[2] - p[3]``.
    5. Vector ``(m[0], m[1])``: ``psi21`` and length ``q1``; two datapaths
       follow with ``(c[0].re, c[1].re)`` and ``(c[0].im, c[1].im)``, whose
       outputs replace ``c[0]`` and ``c[1]``.
    6. Vector ``(q1, m[2])``: ``psi31`` and ``q2``; followers on rows 0 and 2
       of ``c`` as in step 5.
    7. Vector ``(q2, m[3])``: ``psi41`` and ``sigma1``; followers on rows 0
       and 3.
    8. Vector ``c[1]``, ``c[2]``, ``c[3]``: angles ``w[1..3]`` and lengths
       ``n[1..3]``. ``phi22 = w[1] - w[3]``, ``phi32 = w[2] - w[3]``.
    9. Vector ``(n[1], n[2])``: ``psi32`` and ``q3``.
    10. Vector ``(q3, n[3])``: ``psi42`` and ``sigma2``.

    Every vectored length, every follower output and every rotated output is
    gain-corrected at the end of its pass. ``sigma1`` and ``sigma2`` are
    22-bit unsigned lengths with 8 fraction bits. The phases are taken relative to the last row, so the
    unreported column phases of the standard's decomposition do not matter.

Lane schedule
    The lane works on a fixed cycle-by-cycle schedule, given in the next
    section, and retires its result 230 cycles after the load, within the
    256 cycles that each lane is given.

Lane schedule
-------------

A lane holds one grouped tone and runs its arithmetic on a fixed schedule,
counted in ``core_clk`` cycles from the load cycle (cycle 0, in which
``load_valid`` is high). The result retires in cycle 230 for every tone,
with ``result_valid`` high for that one cycle and ``result_cycles`` = 230.
``busy`` is high from cycle 1 to cycle 230. Outside cycle 230 every result
output is 0.

The lane contains these resources:

.. list-table::
   :header-rows: 1

   * - resource
     - function
   * - tone register
     - column 0 of the stored grouped tone as loaded (entries 0, 2, 4 and 6,
       96 bits, I and Q not negated)
   * - Gram multiply-add
     - one 12x12 signed multiplier, one product a cycle, four accumulators
       that also make the normalizing shift in place
   * - engine 0
     - datapaths 0 to 3
   * - engine 1
     - datapaths 4 to 7
   * - gain corrector
     - one operand register and the constant product
       ``(v * 39797 + 32768) >>> 16``, driving the transfer bus

Every datapath has 24-bit registers ``x`` and ``y``. Datapaths 0, 2, 4 and 6
also have the 16-bit angle register ``z`` and can vector or rotate on their
own decisions. Datapaths 1, 3, 5 and 7 follow datapath 0 or 2 of their own
engine, and datapath 2 (and 6) can follow datapath 0 (and 4). The datapaths
of an engine that take part in a pass run in step. A pass that starts in
cycle S makes its pre-rotation in cycle S and micro-rotation i in cycle
S + 1 + i, and its outputs are in the registers from cycle S + 17.

Registers are written through clock gates instead of hold multiplexers.
Each of ``x``, ``y`` and ``z`` of every datapath, each Gram accumulator, each
of the eight angle result registers and the tone register has its own gate,
which is enabled only in the cycles in which that register is written. The
lane's own gate stops all of them while no tone is in the lane.

Values move between datapaths only over the transfer bus, so each move is
also the gain correction of that value. A register named as the source in
cycle t is taken into the operand register at the end of cycle t, and the
corrected value is written into its destination at the end of cycle t + 1.
A source is always read no later than the cycle in which it is
overwritten.

Load and Gram matrix
~~~~~~~~~~~~~~~~~~~~

In the load cycle, column 1 of the tone goes straight from ``load_data`` into
datapaths 1, 3, 5 and 7, and only column 0 is kept in the tone register. The
Gram multiply-add reads column 1 back from bits 19:8 of those datapaths.

The multiplier issues one product per cycle in cycles 1 to 32, the two
products of each row in turn: g11 for rows 0 to 3 in cycles 1 to 8, then
g22, the real part and the imaginary part of g12, eight cycles each. Each
product is accumulated in the following cycle. The g11 products are summed
into the g22 accumulator as well, which therefore holds g11 + g22 when the
last g22 product is in (cycle 17). The normalizing shift s is registered
from it in cycle 18, so no separate adder forms the sum. After the last
product is accumulated in cycle 33, the entries are finished in this order:

.. list-table::
   :header-rows: 1

   * - cycle
     - action
   * - 34
     - g22 is recovered as (g11 + g22) - g11 in the accumulate adder
   * - 35 to 34 + s
     - all four accumulators shift right by one place per cycle (g11 and g22
       logically, g12 arithmetically), so g12' is complete by cycle 40
   * - 35 + s
     - the g11 accumulator is replaced by g11' - g22' in the accumulate
       adder, complete by cycle 41

Entries of A that come from the tone register are negated by a swap, a cycle
in which a datapath writes ``(x, y) = (y, -x)`` (minus swap) or
``(x, y) = (-y, x)`` (plus swap) without micro-rotation. ``Ik`` and ``Qk``
below are the I and Q of stored entry k shifted left by 8.

.. list-table::
   :header-rows: 1

   * - cycle
     - action
   * - 0
     - datapaths 1, 3, 5, 7 load ``(Q1, I1)``, ``(Q3, I3)``, ``(Q5, I5)``,
       ``(Q7, I7)``
   * - 34
     - minus swap of datapaths 1, 3, 5, 7, which then hold column 1 of A,
       rows 0 to 3
   * - 41
     - datapaths 0 and 4 load ``(g12'.re, g12'.im)``
   * - 60
     - datapath 4 loads ``x = g11' - g22'``
   * - 61, 63, 78
     - ``x0 = I0``, ``x2 = I2``, ``x4 = I4`` and ``x5 = I6``
   * - 62, 64, 65, 67
     - ``y1 = Q0``, ``y3 = Q2``, ``y6 = Q4``, ``y7 = Q6``
   * - 63, 65, 66, 68
     - plus swap of datapaths 1, 3, 6 and 7, which then hold
       ``(a_0[r].im << 8, u[r].im)``
   * - 78
     - ``z0``, ``z2``, ``z4`` and ``z6`` load ``-(z4 >> 1)``, the angle
       ``65536 - alpha`` taken modulo 2^16

Passes
~~~~~~

In the table, "own" marks a datapath that vectors (or, in step 3, rotates)
on its own decisions, and "f0" and "f2" a datapath that follows datapath 0
or 2 of its engine.

.. list-table::
   :header-rows: 1

   * - step
     - engine
     - start S
     - datapaths
     - operands (x, y)
   * - 1
     - 0 and 1
     - 42
     - 0 own, 1 f0, 3 f0; 4 own, 5 f0, 7 f0
     - ``g12'`` in 0 and 4, ``a_1[r] << 8`` in 1, 3, 5, 7 for r = 0..3
   * - 2
     - 1
     - 61
     - 4 own
     - ``(g11' - g22', 2 m12)``
   * - 3
     - 0 and 1
     - 79
     - 0 own, 1 f0, 2 own, 3 f2; the same in engine 1
     - real pairs of rows 0, 1, 2, 3 in 0, 2, 4, 5; imaginary pairs in
       1, 3, 6, 7
   * - 4, rows 0 and 1
     - 0
     - 105
     - 0 own, 1 f0, 2 own, 3 f2
     - ``b1[0]``, ``b2[0]``, ``b1[1]``, ``b2[1]``
   * - 4, rows 2 and 3
     - 1
     - 113
     - 4 own, 5 f0, 6 own, 7 f2
     - ``b1[2]``, ``b2[2]``, ``b1[3]``, ``b2[3]``
   * - 5
     - 0
     - 129
     - 0 own, 1 f0, 3 f0
     - ``(m[0], m[1])``, ``(c[0].re, c[1].re)``, ``(c[0].im, c[1].im)``
   * - 6
     - 1
     - 150
     - 4 own, 5 f0, 6 f0
     - ``(q1, m[2])``, ``(c[0].re, c[2].re)``, ``(c[0].im, c[2].im)``
   * - 8, row 1
     - 0
     - 152
     - 0 own
     - ``c[1]``
   * - 7
     - 0
     - 171
     - 2 own, 1 f2, 3 f2
     - ``(q2, m[3])``, ``(c[0].re, c[3].re)``, ``(c[0].im, c[3].im)``
   * - 8, row 2
     - 1
     - 173
     - 4 own
     - ``c[2]``
   * - 8, row 3
     - 0
     - 191
     - 0 own
     - ``c[3]``
   * - 9
     - 1
     - 192
     - 6 own
     - ``(n[1], n[2])``
   * - 10
     - 0
     - 211
     - 2 own
     - ``(q3, n[3])``

Transfers
~~~~~~~~~

Each row names the register read in the cycle given; the destination is
written one cycle later.

.. list-table::
   :header-rows: 1

   * - cycles
     - sources, in order
     - destinations, in order
   * - 59
     - x4 (step 1 length)
     - y4, shifted left by one (``2 m12``)
   * - 60 to 66
     - x1, y1, x3, y3, y5, x7, y7 (``u`` raw)
     - y0, x1, y2, x3, x6, y5, x7
   * - 77
     - x5 (``u[2].re`` raw)
     - y4
   * - 96 to 103
     - x0, x1, y0, y1, x2, x3, y2, y3
     - x0, y0, x1, y1, x2, y2, x3, y3
   * - 104 to 111
     - x4, x6, y4, x5, y6, y5, x7, y7
     - x4, y4, x5, x6, y5, x7, y6, y7
   * - 122 to 127
     - x0, x2, x1, x3, y1, y3
     - x0, y0, x1, y1, x3, y3
   * - 130 to 133
     - x4, y5, x5, x6 (``m[2]``, ``c[2]``, ``m[3]``)
     - y4, y6, y5, y2
   * - 146 to 152
     - x0, x1, x3, y1, y3, x7, y7
     - x4, x5, x6, x0, y0, y1, y3
   * - 167 to 172
     - x4, x5, x6, y5, y6, x0
     - x2, x1, x3, x4, y4, x6
   * - 188 to 191
     - y1, y3, x4, x2
     - x0, y0, y6, y4 (``sigma1``)
   * - 208, 209
     - x0, x6
     - y2, x2
   * - 228
     - x2
     - x2 (``sigma2``)

Results
~~~~~~~

Angles are taken from the ``z`` registers while they still hold them. The
phase differences use one 16-bit subtractor.

.. list-table::
   :header-rows: 1

   * - result
     - value
     - taken in cycle
   * - ``phi11``
     - ``z0 - z6`` (p[0] - p[3])
     - 122, then 131
   * - ``phi21``
     - ``z2 - z6`` (p[1] - p[3])
     - 122, then 132
   * - ``phi31``
     - ``z4 - z6`` (p[2] - p[3])
     - 130
   * - ``psi21``
     - ``z0``
     - 146
   * - ``psi31``
     - ``z4``
     - 167
   * - ``psi41``
     - ``z2``
     - 188
   * - ``phi22``
     - w[1] from ``z0`` less w[3] from ``z0``
     - 169, then 208
   * - ``phi32``
     - ``z4 - z0`` (w[2] - w[3])
     - 209
   * - ``psi32``
     - ``z6``
     - held from 209
   * - ``psi42``
     - ``z2``
     - held from 228
   * - ``sigma1``
     - ``y4``, bits 21:0
     - held from 193
   * - ``sigma2``
     - ``x2``, bits 21:0
     - held from 230

The next tone can be loaded into the lane from cycle 231. The dispatcher
loads a lane every 256 cycles, which leaves 25 cycles unused.

Quantizer
---------

With b_phi = b_psi + 2, a phi angle ``A`` (unsigned 16 bits) gives
``k = A >> (16 - b_phi)``, and a psi angle ``A`` read as signed gives
``k = 0`` when negative and otherwise ``min(2^b_psi - 1, A >> (14 - b_psi))``.
The field k reconstructs to the midpoints of the standard,
``phi = k pi / 2^(b_phi-1) + pi / 2^b_phi`` and
``psi = k pi / 2^(b_psi+1) + pi / 2^(b_psi+2)``.

Amplitude
---------

Once per sounding, before the first result retires, the scaler forms::

    P = floor(sqrt(Psq))                 14 bits
    R = floor(255 * 2^30 / P)            0 when P = 0

and for each singular value ``sigma`` (8 fraction bits)::

    amplitude = min(255, (sigma * R + 2^37) >> 38)

which is ``min(255, round(255 sigma / P))`` to within one rounding of R.
Because sigma1 of a grouped tone never exceeds its Frobenius norm, a field
saturates only by rounding.

Reports
-------

A sounding produces two packets on the stream, each ended by
``m_axis_tlast``: the compressed beamforming report and then the sensing
measurement report. Each starts with a header word held in a register,
followed by its body from the buffer half.

.. list-table:: Header word
   :header-rows: 1

   * - bits
     - field
   * - 3:0
     - packet type: 1 compressed beamforming, 2 sensing measurement
   * - 4
     - ``group16``
   * - 7:5
     - ``b_psi``
   * - 18:8
     - grouped tones G
   * - 23:19
     - 0
   * - 31:24
     - sounding sequence number, counting started soundings from 0 after
       the core reset
   * - 45:32
     - report peak P
   * - 47:46
     - 0
   * - 58:48
     - body words of this packet, the header not counted
   * - 63:59
     - 0

The beamforming body is a bit stream of G tone records of
``5 (b_phi + b_psi)`` bits each, tone 0 first. A record holds, from its least
significant bit, phi11, phi21, phi31, psi21, psi31, psi41, phi22, phi32,
psi32 and psi42, each field least significant bit first. Bit ``n`` of the
stream is bit ``n mod 64`` of body word ``n div 64``. The body has
``ceil(5 G (b_phi + b_psi) / 64)`` words, and the unused bits of the last
word are 0.

The sensing body has ``ceil(G / 4)`` words. Tone ``g`` takes bits
``16(g mod 4) + 15 : 16(g mod 4)`` of word ``g div 4``, with the amplitude of
sigma1 in the low byte and that of sigma2 in the high byte. Unused bits are
0.

In the buffer half the beamforming body starts at word 0 and the sensing body
directly after it. Word ``w`` of a half lies in macro ``w div 256`` of the
half at address ``w mod 256``. The largest report, 1,024 grouped tones at
(9,7), takes 1,280 + 256 = 1,536 words, exactly a half. 996 grouped tones
take 1,245 + 249.

Report buffer
-------------

The packer fills half A for the first sounding after the core reset and then
alternates. A half is full from the last write of its report until the stream
has sent the last word of its sensing packet, and the stream sends halves in
the order in which they were filled.

Sizing
------

``LANES`` is 8. The lanes take a tone each 256 / ``LANES`` cycles, so a
996-tone report needs about 995 x 256 / ``LANES`` + 230 cycles from the first
load to the last result. Seven lanes give about 36,600 cycles against the
32,500 that a report may take, so 8 is the smallest count that meets the
throughput, and it also comes nearest the planned size of about 80,000 placed
cells, since each further lane adds about 9,400 cells.

The report time is counted in ``core_clk`` cycles from the ``phy_clk`` edge
that samples the eop beat to the first word of the report on the stream. For
a sounding that no earlier report holds up, it is the sum of the first G − 1
gaps of the lane schedule, plus 230, plus at most 40 cycles.

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
   * - first synthesis, 8 lanes of 11,600 cells
     - 117,751
   * - synthesis after the lane was reduced to 9,400 cells
     - 100,526
   * - synthesis of the frozen RTL, with registers kept
     - 101,358
   * - placed, with scan, taps, ties and repair buffers
     - 108,780
   * - routed, with the clock trees and hold buffers, taps and fill aside
     - 112,518

The first estimate of about 80,000 placed cells was made before the lane was
sized. With ``LANES`` = 8, the least count that meets the 32,500-cycle
report, the planned size is corrected to about 101,000 synthesized and 112,500
placed cells, which is what the frozen RTL measures. The lanes are 75,000 of
the synthesized cells, and their size is set by the two CORDIC engines of four
24-bit datapaths that the lane schedule needs. No lane or function is removed
to come nearer the first estimate. The size limit of the sign-off
configuration is a ceiling at twice the first estimate, since synthesis
settings alone move the count by about half.

Floorplan
---------

The outline is a rectangle of 1.4:1 with the long side east-west. Its size
follows from the starting utilization of 66%, which is the standard-cell area
at the start of placement (scan flip-flops, the scan enable tree and the taps
included, fill excluded) over the core area less the macros and their
keep-outs. The outline is frozen with the RTL: the floorplan script takes the
frozen core of 240.408 x 171.720 um (die 244.728 x 176.040 um, 43,082 um2)
that this derivation gave for the frozen netlist, and still derives the size
from the synthesized netlist and prints both, and the utilization check
measures the starting utilization against 66%. The
core height is a whole number of 0.27 um rows and the width a multiple of the
0.054 um site. Every macro origin lies on the 0.048 um M4 tracks of the macro
pins, so the north bank row sits up to one track below the core's top edge.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - standard cells at the start of placement
     - 14,041 um2
   * - macros, 24 x (8.36 x 33.6 um) and 12 x (16.72 x 42 um)
     - 15,168 um2
   * - keep-outs
     - 4,765 um2
   * - core
     - 240.408 x 171.720 um (41,283 um2, ratio 1.400)
   * - die, with a 2.16 um margin for the pins
     - 244.728 x 176.040 um
   * - starting utilization
     - 65.8%

The keep-outs are sized from the pins. A regfile has 210 signal pins on M4 at
a 0.144 um pitch along its west long edge, so a mirrored pair brings 420 nets
into the channel between the two macros. They leave it on the vertical layers
M3, M5 and M7, which give 27.8, 20.8 and 15.6 tracks per um (64.2 in all). A
7.0 um channel holds them on 93% of those tracks, so each regfile keeps 3.5 um
free on its pin edge. A report RAM has 139 signal pins at a 0.288 um pitch; a
pair brings 278 nets, which a 5.0 um channel holds on 87% of its tracks, so
each RAM keeps 2.5 um. Edges that face rows keep 1.08 um (four rows) free,
because the rails would otherwise end 16 nm from the macros' obstructions.
These are the channel mouths, the east end of each bank row and the west side
of the RAM column. The back edges of a pair carry no pins and abut the next
pair, and edges on the core boundary need no keep-out. The keep-out area is
12 x 7.0 x 33.6 + 6 x 5.0 x 42 + (2 x (142.32 + 76.88) + 2 x 33.6 + 3 x 42) x
1.08 = 4,765 um2. Rows are cut at the keep-outs, and taps stand every 25 um.

The macros' outermost pins lie 48 nm from their short edges, and the next
macro's obstruction counts as wide metal, which needs 72 nm on M4, so the RAM
tiers stand 0.096 um apart. A via placed on a macro pin would overhang it to
within 13 nm of the macro's own M4 supply stripes, so M5 is blocked from 0.06
um outside to 0.15 um inside every macro pin edge and the router reaches the
pins on M4 from the channel.

.. list-table::
   :header-rows: 1

   * - region
     - place (core coordinates, um)
     - contents
   * - bank rows
     - x 0 to 142.32; y 138.096 to 171.696 (north) and 0 to 33.6 (south)
     - banks 0-3 north and 4-7 south, six mirrored pairs a row (pins east,
       7.0 um channel, pins west), each bank's three regfiles side by side
   * - report RAM column
     - x 163.528 to 240.408, y 23.76 to 149.952
     - three tiers of two mirrored pairs (5.0 um channels); half A is the top
       tier and the west pair of the middle tier
   * - north strip
     - x 163.528 to 240.408, y 149.952 to 171.72
     - ``lite_regs`` beside the AXI4-Lite pins
   * - south strip
     - x 163.528 to 240.408, y 0 to 23.76
     - ``stream_out`` beside the stream pins
   * - lane band
     - x 0 to 163.528, y 33.6 to 138.096, and the 21.2 um wide rows east of
       the bank rows
     - ingest at the west pins, crossbar, lanes, dispatch, quantizer, scaler
       and packer towards the RAM column

Every macro is at the core edge, on the manufacturing grid, and has its M4
pins on M4 tracks (origin y a multiple of 0.048 um). The macros are
found by their instance names: the regfiles sorted by bank and slice, the RAMs
by half and index.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - span (die coordinates, um)
     - layer
   * - ``phy_clk``, ``phy_rst_n``, ``phy_csi_*``
     - west
     - y 36.84 to 139.20, between the bank rows
     - M4
   * - ``m_axis_*``
     - east
     - y 3.16 to 24.84, beside the south strip
     - M4
   * - ``s_axil_*``, ``irq``
     - north
     - x 165.69 to 241.57, over the RAM column
     - M5
   * - ``core_clk``, ``core_rst_n``
     - south
     - x 69.32 to 77.32, below the middle of the lane band
     - M5
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - south
     - x 6.16 to 140.48
     - M5

Signal routing uses M1 to M7. The power grid is listed below; the M9 straps
are the block's supply pins, and the M6 to M7 and M8 to M9 vias use cut pitches
of 0.078 and 0.114 um for the kit's via spacing rules.

.. list-table::
   :header-rows: 1

   * - layer
     - width, pair spacing, pitch (um)
     - use
   * - M1, M2
     - 0.018, at every row (0.54 pitch)
     - rails
   * - M5
     - 0.12, 0.072, 5.4
     - core straps
   * - M5 over macros
     - 0.216, 0.072, 2.16
     - macro grid over the M4 supply pins
   * - M6
     - 0.288, 0.096, 5.4
     - core straps
   * - M7
     - 0.544, 0.128, 10.8
     - core straps
   * - M8, M9
     - 1.6, 1.0, 10.8
     - power only, M9 as supply pins

The grid is sized for the static drop limit of 2% on each rail, at the
workload's power with each macro's Liberty power and the specification's 2.5
mW (regfile) or 3 mW (RAM) on top. A regfile then draws about 7.4 mW through
its M4 supply stripes, so the macro grid's M5 straps are 0.216 um wide, and M6
and M7 are dense enough that no macro current runs more than 5.4 um sideways
on M6 before it reaches M7. With M8 and M9 at 21.6 um the drop was 7.8% at the
regfiles; on this grid it is below 1.2%.

Scan flip-flops take the place of plain ones after the floorplan, and 16 chains
are stitched by place after a first global placement. Each chain lies in one
clock domain, a synchronizer's first stage is followed by its own second stage,
and ``scan_en`` reaches the flip-flops and clock gates through a tree of
buffers with at most 24 loads each.

.. list-table::
   :header-rows: 1

   * - chains
     - domain
     - flip-flops a chain
   * - 0 to 12
     - ``core_clk``
     - 758 or 759
   * - 13
     - ``lite_clk``
     - 133
   * - 14, 15
     - ``phy_clk``
     - 784 and 788

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
   * - ``core_clk``
     - port, south edge
     - 869.5 ps (1.15 GHz); 833.3 ps in the ECO revision; 769.2 ps in the
       speed grade
   * - ``lite_clk``
     - ``core_clk`` divided by 2 inside the block
     - 1,739 ps; 1,666.7 ps in the ECO revision; 1,538.4 ps in the speed
       grade
   * - ``phy_clk``
     - port, west edge
     - 1,562.5 ps (640 MHz), asynchronous

``lite_clk`` is made by a divider register in the clock divider wrapper. The
chip's AXI4-Lite side runs on its own divided clock, so the block takes the
phase of that clock at its boundary on ``s_axil_phase``, which is high in the
``core_clk`` cycle before each rising edge of the chip's lite clock. The input is registered on ``core_clk``, and the divider register loads the
inverse of that register on every ``core_clk`` edge, reset or not. The input
must therefore toggle on every ``core_clk`` cycle while ``core_clk`` runs,
in reset too, or ``lite_clk`` stops. The
block's ``lite_clk`` therefore rises on the same ``core_clk`` edge as the
chip's, whatever the order of the two resets' release. In ``test_mode`` the
divider is bypassed and the lite registers run on ``core_clk``.

Either clock may stop while the block is idle (STATUS reads 0x01, no beat of
a sounding under way and no AXI4-Lite transfer pending), and
``s_axil_phase`` stops with ``core_clk``. ``phy_clk`` may also stop from the
sixth edge after an eop, once the descriptor is requested, and the report
still follows. Both clocks run during a reset.

Resets
------

``core_rst_n`` resets the core and lite domains and ``phy_rst_n`` the PHY
domain. Both are active low, asserted asynchronously at the pins and released
through a two-stage reset synchronizer in each domain. The lite domain takes
its reset from the core domain's synchronizer, re-timed on ``lite_clk``. All
other flip-flops are reset synchronously. From the moment a reset is asserted
every ready and valid output of its domain is low, because each is gated by
the asynchronously asserted synchronizer output, and CSI beats are ignored
while either domain is in reset.

Both resets must be held low for at least 16 ``core_clk`` cycles and 8
``phy_clk`` cycles, with both clocks running. This covers the two-stage
synchronizers of the other domain, the four-phase handshakes of both
crossings, and the pipeline of every unit.

A reset of one domain alone does the following:

- ``phy_rst_n`` alone: a sounding being received is lost and not counted.
  A descriptor already requested stays stable, and the core takes it if it
  had not yet done so. Bank ownership is unaffected. After release the PHY
  side asks for a configuration copy and accepts no sop until it has it.
- ``core_rst_n`` alone: lanes, packer, both buffer halves and the stream are
  emptied and every report in them is lost. The stream's ``m_axis_tvalid``
  falls at the assertion, also mid-packet, and the MAC is reset by the same
  ``core_rst_n``. A pending AXI4-Lite response is dropped. The banks are
  released. A descriptor that the PHY side still requests is taken again
  after the release, so the sounding is reported once. A sounding that waits
  for a free half is lost, because the PHY side withdrew its request when
  the core took the descriptor.

Modes
-----

``func`` is the functional mode, with ``scan_en`` and ``test_mode`` at 0. In
test ``test_mode`` is 1, ``core_clk`` and ``phy_clk`` run at 100 MHz, and the
16 scan chains ``scan_in[15:0]`` to ``scan_out[15:0]`` shift while
``scan_en`` is 1 and capture while it is 0. The ``shift`` mode times both
``scan_en`` states at those clocks, and every path from ``scan_en`` and
``test_mode`` with their 3 ns input budget. Each chain lies in
one clock domain, and chain lengths are within 25% of their domain's mean.
Clock gates take ``scan_en`` on their test enable.

RTL freeze
----------

The RTL is frozen at commit ``c2cd938``, the last change to ``rtl/``. The
first full layout pass and the whole sign-off run that followed it called for
no RTL change. From the freeze on, an RTL change needs a reason from a report,
a review or a failing test, and the commit that makes it states that reason.

ECO revision
------------

The ECO revision runs ``core_clk`` at 833.3 ps (1.2 GHz) and ``lite_clk`` at
1,666.7 ps. It is made by timing ECO rounds on the routed base database, and
the base's RTL, constraints and flow scripts are left as they are, so that
make still rebuilds the base. The constraints read the core period from
``CORE_PERIOD_PS`` with the base's 869.5 ps as the default. The port budgets
keep their shares of the period: 45% of 833.3 ps on the AXI4-Stream ports
and 55% of 1,666.7 ps on the AXI4-Lite ports and ``irq``. The PHY side is
unchanged.

A round may swap a cell's threshold voltage flavour, resize it, add buffers,
inverter pairs and cloned gates, place the new cells legally and route the
nets that it touched again. Logic, outline, pins and their order, macros, the
power grid and the clock tree stay as in the base. Cells that a round does
not add or resize keep their places.

The change budget counts instances that were added or moved over all rounds
together, against the base's placed standard cells: every standard cell of
the routed base except taps and fill, so the clock tree, hold buffers, tie
cells and scan flip-flops count. The base has 112,518 such cells, so the
budget is 4% of them, 4,500 instances. A removed instance counts as a change
too. A resize in place (a size or flavour swap at the same origin) is counted
and reported apart and does not use the budget. Fill is removed and placed
again in each round, so the count is also reported with fill included.

SLVT stays at most 32% of the placed standard cells, as in the base.

Speed grade
-----------

The speed grade runs ``core_clk`` at 769.2 ps (1.3 GHz) and ``lite_clk`` at
1,538.4 ps, through the same ``CORE_PERIOD_PS``. It continues the timing ECO
of the 1.2 GHz revision, so its rounds are rounds 2, 3 and so on, each on the
routed database of the round before and round 2 on that of round 1. The
1.2 GHz revision's database and views stay as they are. The frozen start of
every round stays the routed base database, and the change budget of 4,500
instances holds for all rounds together, round 1 included. The port budgets
are 45% of 769.2 ps (346.1 ps) on the AXI4-Stream ports and 55% of
1,538.4 ps (846.1 ps) on the AXI4-Lite ports and ``irq``.

A round of the grade has the moves of an ECO round. It may also size clock
buffers or add delay at the leaves of the clock tree where the paths call for
useful skew, as long as hold is met at SS and FF in both modes and the
clock-path slew stays within its limit at every corner and mode. The grade's
rounds so far change no cell of the clock tree, so its sign-off keeps the
clock tree frozen as the ECO revision's does. Each round is made by script
from the timing of the round before, proved equal to the frozen base netlist,
and judged on its extracted routed database.

B0 stepping
-----------

The B0 stepping is the speed grade's routed layout with a functional fix of
the discard event erratum (Cahir-CSIR interface, Errata). It runs at the
grade's 769.2 ps and reads logic revision 2 in the ID register. Its RTL and
testbench are the released ones with a patch applied to a copy, so the three
released revisions still build from the released RTL.

Discard count crossing
~~~~~~~~~~~~~~~~~~~~~~

The PHY side counts discarded soundings in an 8-bit register and sends the
count to the ``lite_clk`` domain as a Gray code, one two-stage synchronizer a
bit. The lite side compares the synchronized code with its value one cycle
earlier, and a change sets EVENTS[2] unless it is masked. DISCARDS reads the
synchronized code converted back to binary.

The count changes at most once a ``phy_clk`` cycle, and then by one, so one
bit of the code changes. Every bit's path into its first synchronizer stage
is held to one ``core_clk`` period (869.5 ps in the base, 769.2 ps in the
speed grade and the B0 stepping) by the crossing constraints, with clock
latency left out. That bound is below the 1,562.5 ps ``phy_clk`` period, so
the bit of one change has arrived before the next change is launched, and at
most one bit is in flight when a ``lite_clk`` edge samples the code. The
sampled code is therefore either the old count or the new one, also when the
count changes on consecutive ``phy_clk`` cycles. Since ``lite_clk`` can be
slower than ``phy_clk`` (1,739 ps in the base), two changes can fall between
two samples, and the lite side then sees the count step by two and sets the
event once.

A PHY reset returns the count to 0 in one step, which can change several
bits. It also raises the PHY side's request for a configuration copy on the
same ``phy_clk`` edge, and that request crosses into the lite domain through
a two-stage synchronizer of its own. The event is masked while the
synchronized request is high. The mask arrives within one ``lite_clk`` cycle
of the count's change, because both leave the PHY side on one edge under the
same bound, and the change sets the event one cycle after it is sampled. A
DISCARDS read in the two ``lite_clk`` cycles around the return to 0 can give
a value that is neither the old count nor 0, and every later read gives 0.

The fix
~~~~~~~

In logic revision 1 the synchronizer of the request was reset with the lite
domain and held "no request" through a core reset and for two ``lite_clk``
cycles after it. A return to 0 that reached the lite side in that window set
the event (the erratum). The B0 stepping removes that reset, so the
synchronizer follows the request at all times, as the count's synchronizers
do, and the mask arrives with the change after a core reset as it does
otherwise. The request path is otherwise unchanged: after a core reset the
lite side starts a configuration transfer anyway, so the configuration
handshake and STATUS.cfg_synced behave as before.

The fix can mask no real discard. The mask is high only while the PHY side
asks for a configuration copy, which it does from its own reset until it has
taken one. In that time it holds no configuration, so it accepts no sop, and
every discard reason (a refused sop while the banks are owned, a second sop,
more than 1,024 grouped tones, a malformed last group) needs either an
accepted sounding or a configuration. The count therefore changes under the
mask only by the PHY reset's return to 0. A discard just before a PHY reset
and the return to 0 that follows it are masked together, in both logic
revisions, and DISCARDS reads 0 after that reset as the interface document
states.

The fix changes the next state of the two synchronizer stages and of bits 0
and 1 of the read data register, which returns the ID. The ECO adds one
inverter, turns two gates of the old logic into an exclusive OR and an OR in
their places, and routes the nets that changed. Outline, ports, pins and
their order, macros, power grid and clock tree stay as in the speed grade.


C0 stepping
-----------

The C0 stepping lays out logic revision 2, the B0 stepping's fixed logic, once
more from synthesis, at the speed grade's 769.2 ps in the main flow, so that
one die serves the 1.15, 1.2 and 1.3 GHz bins without ECO rounds behind it.
Its RTL and testbench are the B0 stepping's patched copies, and it reads
0xC5C1_0002 in the ID register.

Outline, ports, pins and their order, macro placement and the power grid are
those of the base, so that the chip's integration changes only in its timing
views. The floorplan step places the macros and builds the grid by the same
script as in the base, and copies every pin's shape and place from the base's
floorplan instead of placing the pins again, since the pin placer orders the
pins by the netlist and moved 354 of them for the new synthesis.

C0 is a variant of the main flow, not a copy. Its settings read the released
settings and change five of them: the constraint files (the released
``func`` and ``shift`` constraints with the clock-path slew bar added), the
pin source, the spare step, the placement of the macro clock buffers and the
stage that fill starts from (a slew repair step after route repair, see
Closure). Every stage script takes these from the settings, whose defaults
are the released values, and the stepping has its own build folder, so the
released revisions build to the same layouts as before.

Spare cells
~~~~~~~~~~~

The C0 layout carries 24 groups of spare cells, so that a later stepping can
make a small logic fix in metal alone. Every group holds the same mix of 15
cells. The gates and flip-flops have every input tied through the group's own
tie cells and their outputs open, and the flip-flops have their clock pins
tied low. The spares are plain cells without scan, so the scan step never
swaps or stitches them and the chain checks count only the logic's scan
flip-flops.

The mix covers the B0 fix, which needed one XOR, one OR and one inverter and
rewired two flip-flop inputs, and the usual control fixes: an added term in
an enable or a next-state equation (AND, OR, NAND, NOR), an inverted
condition, a two-way select (AOI or OAI with an inverter), a new state bit or
a one-cycle delay (a flip-flop with its next-state gate) and a buffer for a
load or a hold repair. Two flip-flops let a two-bit state or a register pair
be added from one group. The cells are RVT, like most of the netlist, and of
the smallest drive that the flow allows. XOR2x2 is used because it is
narrower than XOR2x1.

.. list-table:: Mix of one group (cell height 0.27 um)
   :header-rows: 1

   * - kind
     - cell
     - width (um)
     - area (um2)
     - in a group
   * - ``inv``
     - INVx1_ASAP7_75t_R
     - 0.162
     - 0.0437
     - 2
   * - ``buf``
     - BUFx2_ASAP7_75t_R
     - 0.270
     - 0.0729
     - 2
   * - ``nand``, ``nor``, ``and``, ``or``
     - NAND2x1, NOR2x1, AND2x2, OR2x2 (_ASAP7_75t_R)
     - 0.324 each
     - 0.0875 each
     - 1 each
   * - ``xor``
     - XOR2x2_ASAP7_75t_R
     - 0.594
     - 0.1604
     - 1
   * - ``aoi``, ``oai``
     - AOI21x1, OAI21x1 (_ASAP7_75t_R)
     - 0.432 each
     - 0.1166 each
     - 1 each
   * - ``flop``
     - DFFHQNx1_ASAP7_75t_R
     - 1.080
     - 0.2916
     - 2
   * - ``tielo``, ``tiehi``
     - TIELOx1, TIEHIx1 (_ASAP7_75t_R)
     - 0.162 each
     - 0.0437 each
     - 1 each
   * - group
     -
     - 6.102
     - 1.648
     - 15

A group fills two adjacent rows, widest cells first, each cell into the less
filled row, so it stands in 3.078 x 0.54 um (57 sites on two rows). The
inputs of the NAND, AND and OAI cells are on the high tie net and all other
inputs, the flip-flops' D and CLK included, on the low one. Both nets stay in
the group, so an ECO can hold an unused input of a spare at either level. A
cell is named ``spare_<group>_<kind>_<index>`` (for example
``spare_07_xor_0``), the tie cells ``spare_<group>_tielo`` and
``spare_<group>_tiehi``, and their nets ``spare_<group>_low`` and
``spare_<group>_high``, with the groups numbered from 00.

The count is set by the starting utilization. The netlist of logic revision
2, synthesized at 769.2 ps, fills 14,241 um2 at the start of placement, 66.77%
of the 21,327 um2 that the frozen core leaves beside the macros and their
keep-outs, against 65.83% for the base's netlist at 869.5 ps. The
utilization check holds the logic without the spares to 66% within 0.01. The
spares are kept within the same bound too, which leaves 48.2 um2 or 29
groups, and 24 groups (39.5 um2, 0.28% of the standard-cell area) keep 8.6
um2 of that for later changes of the netlist.

.. list-table:: Cells, standard-cell area and starting utilization (taps included, fill excluded)
   :header-rows: 1

   * - layout
     - spares
     - cells
     - area (um2)
     - share of the free core
   * - start of placement
     - without
     - 104,468
     - 14,240.9
     - 66.77%
   * - start of placement
     - with
     - 104,828
     - 14,280.5
     - 66.96%

Every register (every sequential standard cell other than a spare) must have
a spare of each kind within 45 um, measured between cell centres in x plus
y. A spare at distance D is reached by about D of wire from the driving net
and D from its output to the register. At the placement estimate of 0.173 fF
and 32.3 ohm per um, and about 6.4 ps per fF for an x1 output at SS, the two
wires add about 2.2 D ps of load delay and 0.0056 D^2 ps of wire delay, which
is 111 ps (about 15% of the period) at 45 um.

The groups are inserted at the scan step, after the chains are stitched and
before the step's last detailed placement, so that the logic is legalized
around them and tie repair at placement finds them in place. A group's target
is taken in this order:

1. the centre of the registers of each control block, from the first global
   placement of the scan step: ``lite_regs``, ingest, the crossbar, dispatch,
   the packer and the control of each lane (its registers outside the Gram
   unit and the CORDIC datapaths);
2. one target in each cell of a grid of 6 columns by 4 rows over the core
   (40.068 x 42.93 um), at the centre of the rows in that cell, where rows
   cover at least 10% of it.

A target nearer than 20 um to one taken before gets no group, so the control
blocks keep theirs and the grid fills the rest of the standard-cell area.
Each group is placed at the legal place nearest its target: two adjacent
rows, on the site grid, clear of taps and of other groups. Rows stop at the
keep-outs, so no group stands on a macro or in a pin channel. The cells are
FIXED in the orientation of their row.

Tie repair at placement would give every tied pin its own tie cell, 576 tie
cells in place of 48. The spare gates, the tie cells and the tie nets are
marked dont_touch and every spare cell is FIXED, so the repair leaves each
group's two tie cells shared. The spare flip-flops are FIXED but not
dont_touch, because the clock tree builder stops at a dont_touch flip-flop.

The spare map check reads the routed layout and the C0 settings. It lists
each group's place and contents, the count and area by kind, and the largest
and mean distance from the registers to each kind, and it fails where a
register is farther than 45 um from the nearest spare of any kind, where a
group lacks a cell of its mix or a tie cell or holds a cell of another type,
where a spare input is not on its own group's tie net of the right level, a
tie net reaches a pin outside its group or a spare output drives a pin, and
where a spare cell is not FIXED or is a scan flip-flop.

Macro clock buffers
~~~~~~~~~~~~~~~~~~~

Each macro clock pin has a buffer of its own: the 24 ``rclk`` pins of the
regfiles and the 12 ``clk`` pins of the report RAMs on ``core_clk``, and the
24 ``wclk`` pins of the regfiles on ``phy_clk``. In the released layouts the
clock tree script placed that buffer at the tree buffer chosen for the
arrival, up to 150 um from the pin, and the long wire after it gave the
largest clock slews of the block (151 ps at SS at the regfile ``rclk``
pins). In the C0 stepping the buffer is placed at the mouth of the macro's
pin channel. A clock pin lies inside the channel near the macro's top edge,
and no cell may stand in the channel, so the mouth is the nearest row site
straight along the channel from the pin. The script finds it from the rows
and macros of the placed design. The wire from the mouth to the pin (the
segment) is then the only part of the clock path inside the channel. Where
the segment is longer than 38 um the buffer is a BUFx16f in place of a BUFx8.

.. list-table::
   :header-rows: 1

   * - pins
     - mouth
     - segment (um)
     - buffer
   * - regfile ``rclk`` and ``wclk``, north row (12 and 12)
     - lane band, top row
     - 33.2 to 34.5
     - BUFx8_ASAP7_75t_L
   * - regfile ``rclk`` and ``wclk``, south row (12 and 12)
     - lane band, bottom row
     - 3.0 to 4.9
     - BUFx8_ASAP7_75t_L
   * - RAM ``clk``, top tier (4)
     - north end of the RAM column
     - 1.7 to 2.5
     - BUFx8_ASAP7_75t_L
   * - RAM ``clk``, middle tier (4)
     - north end of the RAM column
     - 44.2 to 44.7
     - BUFx16f_ASAP7_75t_L
   * - RAM ``clk``, bottom tier (4)
     - south end of the RAM column
     - 43.0 to 43.2
     - BUFx16f_ASAP7_75t_L

The buffers of one clock at one mouth (two pins at a regfile channel, up to
four at a RAM column end) form a group and share their feed. A group is fed
from a net of its clock tree, at the place of one of that net's loads. A feed
up to 20 um long is a plain wire. A longer feed gets a BUFx12f repeater at
the tree net and one more for every further 100 um, so that the tree net sees
only a short stub and one input. This is how the ``wclk`` groups are reached,
because the ``phy_clk`` tree lies in the west and the ``wclk`` pins run the
whole width of both regfile rows. Only tree nets whose slew at SS is under 50
ps at placement may feed a group, and each group that already taps a net adds
2 ps to the cost of that net. The clock root net is never tapped, because the
port's driver is weak. With the buffers at the mouths the divider register's
buffer stands halfway between the driver of the core trunk net that it hangs
on and the register, since the whole wire on either side of it left the edge
over the bar.

The macros are clocked ahead of their registers, by 45 ps at SS (about 30 ps
at FF), so that hold into the macro inputs is met without delay chains. With
the buffer at the mouth the long wire ends at the buffer's input, where a
tree buffer drives it into one input, and the segment is driven by the mouth
buffer into the 25 fF clock pin. The released prediction, a buffer delay of
25 ps plus 0.65 ps per um of the whole distance, would place the macros 34 to
44 ps earlier than the target. The arrival at a pin is predicted instead as

   A = A_feed + P + d_mouth + r s (c s / 2 + C_pin)

where A_feed is the arrival at the tapped net's load, s is the segment length,
and r and c are the resistance and capacitance per um of a clock wire as the
placement estimate takes them. P is the feed. For a plain wire of length D it
is r D (c D / 2 + C_group), with C_group the sum of the group's buffer
inputs. With n repeaters (n = ceil(D / 100 um)) and stages of l = D / n it is

   P = n d_rep + (n - 1) r l (c l / 2 + C_rep) + r l (c l / 2 + C_group)

Of the tree nets allowed as feeds, the one is taken that brings A nearest the
target, with 0.1 ps per um of feed and the crowding cost above added.

.. list-table::
   :header-rows: 1

   * - term
     - value
   * - d_mouth, BUFx8_ASAP7_75t_L at a 33 um segment
     - 60 ps
   * - d_mouth, BUFx16f_ASAP7_75t_L at a 44 um segment
     - 55 ps
   * - d_rep, BUFx12f_ASAP7_75t_L at one stage
     - 40 ps
   * - r, c (clock wire, placement estimate)
     - 14.1 ohm/um, 0.150 fF/um
   * - C_pin (macro Liberty)
     - 25 fF
   * - C_rep, input of BUFx12f_ASAP7_75t_L
     - 2.26 fF
   * - inputs of BUFx8_ASAP7_75t_L and BUFx16f_ASAP7_75t_L, in C_group
     - 0.82 and 2.26 fF

The cell delays start from the SS Liberty at their loads (55 to 57 ps for the
BUFx8 at 30 fF, 40 to 43 ps for the BUFx16f at 33 fF and 30 to 33 ps for the
BUFx12f at 12 fF, at 50 ps input slew) with the 5% late derate, and were
raised to match the arrivals measured after placement. The clock tree script
prints the predicted and the placed arrival of every macro clock pin.

The prediction works on the placement estimate, and the routed layout
differs from it in a way that moves the lead. In the run recorded as
``c0-1`` (its flow run 2), the routed registers arrived 18.7 ps
(``core_clk``) and 21.6 ps (``phy_clk``) later than the tree's placement
estimate, and the macro branches, routed at double width, 11.1 and 4.7 ps
earlier than predicted. The lead came out 69.0 ps at SS for ``core_clk``.
The target is therefore the registers' mean estimated arrival less 45 ps plus
that drift, 30 ps for ``core_clk`` and 26 ps for ``phy_clk``.

Clock-path slew bar
~~~~~~~~~~~~~~~~~~~

Sign-off limits the slew at register clock pins to 60 ps at TT. The C0
constraints hold every pin of both clock trees to a bar at SS, which is the
TT limit scaled by the ratio of the SS to the TT output transition of one
clock buffer of the tree at its load. The buffer is the BUFx8_ASAP7_75t_L at a
regfile clock pin, whose load is the 25 fF pin and 33 um of clock wire (about
30 fF). The rise transition is taken, because it is the slower edge at both
corners.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - buffer
     - BUFx8_ASAP7_75t_L (LVT)
   * - load
     - 30 fF
   * - input slew
     - 40 ps
   * - rise transition, SS (0.63 V, 100 C)
     - 53.1 ps
   * - rise transition, TT
     - 36.0 ps
   * - ratio SS to TT
     - 1.473
   * - bar, 60 ps x 1.473 rounded down
     - 88 ps

The ratio changes little with the load (1.465 at 23 fF, 1.484 at 46 fF), so
the bar does not depend on the exact length of the segment. The C0
constraints of both modes set it with ``set_max_transition 88 -clock_path
[all_clocks]``, so sign-off's electrical check holds every clock pin to it at
both corners, and the project's clock check reads the slew at every pin of
both trees (buffers and inverters, clock gates, the divider's mux, register
and macro clock pins) at SS and FF in both modes and fails where one is over.

Closure
~~~~~~~

The stepping closes 769.2 ps in the main flow from its first synthesis, with
scan, clock gates, 5% OCV and 20 ps of setup uncertainty, as every revision
does. Its logic is 200 um2 larger than the base's at 869.5 ps, which the
frozen outline takes at 66.8% starting utilization.

One step is added after route repair. Both modes hold ``scan_en`` constant,
so the timer gives the scan enable tree no slew and the flow's repairs pass
it by, while sign-off holds every pin to the cells' slew limits all the same.
A leaf of the tree can then be stretched by timing-driven placement after the
scan step grouped its loads. The slew repair step frees ``scan_en`` on the
extracted routed layout, at SS, lets the tree's buffers be resized or
buffered with a margin of 5% on the limits, and routes again the nets of the
cells that changed. Fill and the final database start from its result.


C1 stepping
-----------

The C1 stepping is the routed layout of the C0 stepping with a fix of the
previous peak erratum (Cahir-CSIR interface, Errata) made in metal alone, on
the C0 spare cells. It runs at 769.2 ps and reads 0xC5C1_0003 (logic
revision 3) in the ID register. Its RTL and testbench are the B0 stepping's
patched copies with a second patch applied after the first, so the released
RTL, testbench and B0 patches stay as they are.

Sounding event
~~~~~~~~~~~~~~

In logic revisions 1 and 2 EVENTS[1] is set from the dispatcher's ``start``,
while the amplitude scaler loads PEAK only when the square root of the
squared peak ends, 14 ``core_clk`` cycles after it takes ``start``. Software
that sees the event and reads PEAK at once can read the previous sounding's
P (Cahir-CSIR design review, FR-2). Logic revision 3 sets the event from
the PEAK load itself. The strobe is the term that enables the PEAK register
in the scaler (no ``start``, state ROOT and step 0), and it is high for one
cycle in each sounding, also when P is 0.

The strobe replaces ``start`` at the inputs of the two ``core_clk``
registers in ``lite_regs`` that hold the event for two core cycles,
``started_q`` and ``started_stretch``, so that one ``lite_clk`` edge takes it
whatever the phase of the sop. A one-cycle strobe taken directly in the lite
domain would be missed in about half of all soundings, because ``lite_clk``
rises on every second ``core_clk`` edge (C1-1). The path from the stretch
register to EVENTS[1] is unchanged, so the event is set one or two
``core_clk`` cycles after PEAK is loaded.

STATUS[4], the dispatcher's ``start_q`` and the clearing of LANE_CYCLES stay
at ``start``. ``start_q`` and ``started_q`` both hold ``core_reset_n &
start``, and synthesis can share that gate between them. Moving its input
would move ``start_q``, which clears the busy flag behind STATUS[4], so the
new term reaches the two event registers on its own and the shared logic is
left alone (C1-2). STATUS[4] therefore rises 14 ``core_clk`` cycles before
PEAK is loaded, and the interface document defines PEAK as valid once
EVENTS[1] is set (C1-4). Starts lie about 220 cycles apart or more, so each
load belongs to the sounding that started last. A core reset between the
start and the load clears the scaler and both hold registers, and the
sounding sets no event. Where the core takes its descriptor again after the
release (Resets), the sounding sets the event when it runs again.

The fix changes the next state of ``started_q`` and ``started_stretch`` and
of bit 0 of the read data register, which returns the ID. It needs no new
flip-flop.

Metal-only change
~~~~~~~~~~~~~~~~~

Logic revision 3 is synthesized at 769.2 ps with the settings of the C0
stepping, and the next state of every register and output in that netlist is
compared with the C0 netlist by random simulation. Each register that
differs is mended at one pin of its fan-in cone, its D pin or an input of a
gate that feeds nothing else. The pin is moved to a net that already carries
the wanted value, or to the output of one spare gate fed from nets of the C0
netlist. The patch holds only new nets and pin connections. Spare inputs
move from their tie nets to logic nets, spare outputs drive the new nets, and
the mended pins move to those nets. A gate that loses its last load stays in
place. The patch is a proposal, and two equivalence proofs decide. They
compare the C1 netlist with the synthesis of logic revision 3, and with the
C0 netlist with only the three changed next states left out.

The round applies the patch to the routed database of the C0 stepping and
routes again only the nets that it touched, incrementally. A metal change
may use the layers as follows.

.. list-table::
   :header-rows: 1

   * - layers
     - in the C1 stepping
   * - cells and fill (base layers)
     - kept: no cell is added, removed, moved or resized
   * - M1 to M7 and the vias between them
     - signal wiring of the touched nets may change, and every other net
       keeps its wiring
   * - M8 and M9
     - kept, power only
   * - power grid and clock tree
     - kept

Sign-off compares the layout with the final layout of the C0 stepping and
holds ports, pins and their order, outline, base layers and clock tree, with
M8 and M9 held as well. The new ``core_clk`` path from the scaler to the two
hold registers is timed at 769.2 ps, and hold must be met at SS and FF
without new cells. The path to the ID bit has a ``lite_clk`` period.

Choice of spares
~~~~~~~~~~~~~~~~

A new gate takes the nearest free spare of its function whose use still
leaves every register a free spare of that kind within the 45 um of the C0
stepping (Spare cells). Where no spare does, it takes one that keeps the
registers of ``lite_regs`` so served, because both logic fixes so far lay
there (C1-3). Distances count from the centre of the gate's input drivers
and its load, and for a buffer from its driver.

A pin moved to a net whose driver lies more than 20 um away hangs on a spare
buffer next to that driver, so that the driver's own paths keep their speed.
At the placement estimate of the Spare cells section, 20 um of wire adds
about 3.5 fF to the driver's load, or about 22 ps on an x1 output at SS.

A used spare leaves its group's tie net, so the spare check of the C0
stepping would fail on C1. The spare report of C1 marks the used cells,
holds every other spare to its tie net, gives the distances of the free ones
and states any kind that is then farther than 45 um from a register. The
check of the C0 layout stays as it is. The patch and its result are recorded
in the run record ``c1-1``.

C2 stepping
-----------

The C2 stepping is the routed layout of the C1 stepping with a fix of the
report from an ignored run (Cahir-CSIR interface, Errata) made in metal
alone, on the spare cells that C1 left free. It runs at 769.2 ps and reads
0xC5C1_0004 (logic revision 4) in the ID register. Its RTL and testbench are
the C1 stepping's patched copies with a third patch applied after the
others.

Run state through a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The PHY side's run state is IDLE, RECEIVE or SKIP. While the PHY side sees
the core in reset, beats stay away from the datapath. In logic revisions 1
to 3 the run state went to IDLE in that time, so a run in progress was
forgotten and a sop later in it started a sounding after the release. In
logic revision 4 the run state follows the beats in that time. An eop
returns it to IDLE, and otherwise a run in progress or a sop moves it to
SKIP. A sounding being received is lost, and the rest of its run is ignored
as Sounding acceptance states. The fix changes the next state of the SKIP
bit, ``state[1]``, and of bits 0 to 2 of the read data register, which
returns the ID. It needs no new flip-flop.

Metal-only change
~~~~~~~~~~~~~~~~~

The patch is made as in the C1 stepping, against the C1 netlist, and the
layers are used as there. The new next state of ``state[1]`` is its old one,
or a term of six signals (``pin_valid``, ``pin_sop``, ``pin_eop``, the
synchronized core reset, the PHY side's reset and state IDLE). No single
spare gate makes it, so seven two-input spares build it, written gate by
gate in the stepping's logic file. ``pin_valid`` and ``pin_sop`` also feed
the ingest's wide datapath, so they reach those spares through two spare
buffers next to their registers, as the rule for far loads in the C1
stepping asks. The patch script compares the result with the synthesis of
logic revision 4 over its random words before it deals out spares, and the
two proofs decide as in C1. Bit 1 of the ID read data takes a spare AND at
the value that the register loads, ahead of the hold multiplexer, so that a
held value stays as it is. Bit 0 goes back to its net of C0, and the spare
OR that C1 used for it has its inputs tied again and is free. Bit 2 takes a
spare OR, whose input from the read of address 0 comes through a spare
buffer next to that read's AND4, since the AND4 also drives the other read
data bits and could not drive the 160 um to the OR.

The round routes the touched nets again and holds every other routed net as
a fixed obstacle while the router runs, so that no wire of an untouched net
moves. Sign-off compares the layout with the final layout of C1 and holds
the same parts and layers as for C1. The spares of the run state lie 45 to
90 um from ``state[1]``, since the nearer ones are the only spares of their
kind within 45 um of other registers, and the path has more than 500 ps of
slack at the ``phy_clk`` period of 1,562.5 ps. The paths of the ID bits have
a ``lite_clk`` period. The patch and its result are recorded in the run
record ``c2-1``.
