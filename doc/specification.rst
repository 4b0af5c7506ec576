Predistortion subsystem specification
=====================================

The subsystem linearizes four transmit paths of the radio unit. Each path runs a
four-tap gain-table actuator at one sample per core clock. A bank holds 32
coefficient sets per path (eight power levels by four temperature points). At
every slot boundary the interpolator blends the four sets around the next slot's
operating point and the expander turns the blend into the path's shadow gain
tables, which swap in at the following boundary. A recursive least-squares
tracker observes one path at a time through the shared observation receiver,
keeps a Gram history per set in a shared-exponent format and writes corrected
sets back into the bank.

This document fixes every format, rule and constant that the RTL, the bit-exact
model and the testbench share. Port and register tables are in the interface
specification (doc/interface.rst). Sections that belong to one unit are kept in
``doc/spec/`` and included here.

Sample and table formats
------------------------

We use these formats everywhere.

=====================  ============================================================
Item                   Format
=====================  ============================================================
Sample                 16-bit I and 16-bit Q, two's complement, packed as
                       ``{I[15:0], Q[15:0]}`` (I in bits 31:16)
Gain-table entry       18-bit I and 18-bit Q, two's complement, packed as
                       ``{I[17:0], Q[17:0]}``, value = integer / 2^16 (range -2 to 2)
Coefficient            18-bit I and 18-bit Q, packed like a table entry. A
                       coefficient of order q has the value integer / 2^(16-q)
Table index            u = min(255, (I^2 + Q^2) >> 23), an unsigned 8-bit number
Index point            r(u) = (2u + 1) / 512, the midpoint of bin u of the
                       normalized squared magnitude
=====================  ============================================================

A coefficient set has 16 coefficients ``c[k][q]`` for tap k = 0..3 and order
q = 0..3, stored at word index ``4k + q``. The basis term of tap k and order q
is ``x(n-k) * r(u(n-k))^q``, so each tap table is a cubic polynomial in the
index point.

Gain-table entry
~~~~~~~~~~~~~~~~

Entry u of the table of tap k is computed exactly in integers. With ``a[q]`` the
integer coefficient of order q (I or Q part alone),

::

   F(u) = sum over q of a[q] * (2u + 1)^q * 2^(24 - 8q)
   T(u) = sat18((F(u) + 2^23) >> 24)

where ``>>`` is an arithmetic shift (floor) and ``sat18`` clamps to
[-131072, 131071]. F(u) fits in 48 bits (section "Table expander").

Actuator arithmetic
~~~~~~~~~~~~~~~~~~~

For a path with input x(n) and active tables ``T[k]``:

::

   P(n)  = sum over k of x(n-k) * T[k](u(n-k))       (complex, exact)
   y(n)  = sat16((P(n) + 2^15) >> 16)                 (I and Q alone)

x(n-k) is zero for every n-k before the first sample of the current symbol. The
tap delay line is cleared at every symbol's first sample, because the amplifier
sees the zero gap before each burst and not the previous symbol's tail. All four
taps switch from the active to the shadow table at the first sample of a symbol,
and never within a symbol.

Timing units
------------

=======================  ======================================================
Quantity                 Value
=======================  ======================================================
Sample rate              61.44 Msps on every converter link
Fabric clock             122.88 MHz, two fabric cycles per sample
Core clock               53.76 MHz, 7/8 of the sample rate
Unit                     8 samples = 16 fabric cycles = 7 core cycles (130.2 ns)
Slot length L            48 to 4,095 units, programmed per schedule entry
Symbol length N          1 to 2,048 samples, and at most 7 L
Burst                    N consecutive samples at the full sample rate
Gap                      8 L - N samples of zero with the frame lane low
=======================  ======================================================

A symbol of N samples is produced in N core cycles and played in N sample
periods, so it must fit in the 7 L core cycles of its slot. The minimum slot of
48 units (336 core cycles) is set by the expansion time in the section "Set
interpolator and expander".

Timebase and deterministic latency
----------------------------------

The fabric domain owns the timebase. A free-running 32-bit fabric timestamp
starts at zero when the fabric reset is released. Every sixteenth fabric cycle
(timestamp modulo 16 equal to zero) is a unit tick, and the fabric side toggles
``unit_toggle`` there. The core side passes the toggle through the synchronizer
cell and treats each change as the start of a unit. Once the core PLL is
locked, the core and fabric clocks hold a fixed 7:16 relation, so the
synchronized change arrives at one fixed core cycle of every unit. Every slot
boundary is a unit start, so every boundary sits at the same position of the
16-cycle pattern.

Because the fabric side picks the pattern origin, the boundary's fabric
timestamp is always a multiple of 16 and so always even. The schedule can
therefore start on every lock, whatever state the core PLL's input divider
takes, and the sample phase of the transmit ports never needs a correction.

At each boundary the core sends a burst descriptor to the fabric side through
a toggle handshake. The descriptor arrives 10 to 14 fabric cycles after the
tick of its unit (derived in the transmit bridge section), and the fabric side
assigns it to the latest tick at least four cycles before its arrival, whose
timestamp is the boundary timestamp ``T_b``. The first bit of the first sample of the burst enters the
output gearboxes at fabric cycle ``T_b + TX_OFFSET``, with ``TX_OFFSET`` = 672
fabric cycles (42 units, 5.47 us). The latency from boundary to output is
therefore one constant, the same on all four paths and after every reset and
relock.

The offset must cover the last sample of the longest symbol. Sample 2,047 is
written 2,047 x 16/7 = 4,679 fabric cycles after the first and read 2 x 2,047 =
4,094 cycles after the burst starts, so the burst must start at least 585
fabric cycles after the first write. With the read pipeline and one cycle of
crossing jitter the first write must come less than 83 fabric cycles after
``T_b``. It is made of the synchronizer, the symbol source, the actuator and
the crossing, ``(7 + A) x 16/7 + 5`` cycles for an actuator latency of A core
cycles, so A must stay at or below 26. Each bridge buffer peaks below
672 x 7/16 = 294 samples before reading starts and is 512 deep.

Slot-timed outputs
~~~~~~~~~~~~~~~~~~

The amplifier enables, the transmit/receive switch and the observation path
select change in the fabric clock at ``T_b + TX_OFFSET + delta``, where delta is
each signal's own signed lead or lag in fabric cycles, carried in the burst
descriptor. A signal therefore takes the state of slot k for the interval that
starts at slot k's burst plus its delta and ends at slot k+1's burst plus its
delta.

Converter links
---------------

Each transmit path has four data lanes at 491.52 Mb/s, eight bits per lane per
sample, most significant bit first. The four paths share one clock lane and one
frame lane.

==========  =========================================================
Lane        Bits of sample n, first bit first
==========  =========================================================
Data 0      I[15:8]
Data 1      I[7:0]
Data 2      Q[15:8]
Data 3      Q[7:0]
Clock       1010 1010, a 245.76 MHz clock edge-aligned with the data,
            whenever the fabric domain is out of reset, in gaps as in
            bursts, and zero while it is in reset
Frame       1111 0000 for a burst sample, 0000 0000 for a gap sample
==========  =========================================================

The frame lane toggles at most at 61.44 MHz, so it is the lowest-rate lane and
can use the emulated LVDS driver. The gearboxes take four bits per lane per
fabric cycle, bit 3 first on the wire, so each sample takes two fabric cycles.
Data lanes carry zero in the gap.

The observation receiver uses the same lane layout on its four data lanes. Its
frame lane carries 1111 0000 for every sample without interruption, and its
forwarded 245.76 MHz clock drives the observation edge clock.

Generic cells
-------------

``rtl/`` instantiates only the generic cells below. ``cells/behavioral/`` models
them as the chip flow uses them, and ``cells/ecp5/`` maps them onto the device.
Both builds must give identical outputs cycle for cycle on the same stimulus.

=====================  =========================================================
Cell                   Behavior
=====================  =========================================================
``sram_1p``            One port. Read latency one cycle. A write cycle leaves the
                       read data output unchanged
``sram_1r1w``          One read and one write port on one clock. Read latency one
                       cycle. A read of the address written in the same cycle
                       returns the new data and asserts ``collision`` for that
                       cycle
``sram_2p``            Two read/write ports on one clock. A read on one port of
                       the address written by the other in the same cycle
                       returns the new data. Two writes to one address store port
                       0's data. Either case asserts ``collision``
``clock_gate``         Outputs ``gated_clock`` and ``gated_enable``. Registers
                       behind it are written as
                       ``always_ff @(posedge gated_clock) if (gated_enable)``
``clock_divider``      Divide by two built like the gate. Outputs
                       ``divided_clock``, ``divided_enable`` and ``phase`` (high
                       in the parent cycle that ends with a divided edge)
``synchronizer``       Two flops on the destination clock, asynchronous reset
=====================  =========================================================

The behavioral gate and divider drive a real gated or divided clock with the
enable tied high. The divider gates the parent clock with a latched, toggling
phase bit, so its edges fall in the same simulation step as the parent's
edges. The device wrappers pass the parent clock and drive the enable. Every
collision flag is counted in the subsystem status.

Data crosses clock domains only through gray-coded register FIFOs and toggle
handshakes built from the synchronizer cell. No SRAM is written in one clock and
read in another.

Shared-exponent arithmetic
--------------------------

The tracker keeps every Gram history entry, every intermediate of its solve and
every solved coefficient as a complex pair with one shared exponent, following
the hybrid floating point method of "Hybrid Floating Point Technique Yields 1.2
Gigasample Per Second 32 to 2048 point Floating Point FFT in a single FPGA"
(section "Hybrid Floating Point Implementation"). Each fixed-point step works
on the mantissas, and its result is renormalized so that the larger part is
left-justified.

Entry format
~~~~~~~~~~~~

==========  ========  ===============================================
Bits        Field     Meaning
==========  ========  ===============================================
71:64       e         shared exponent, unsigned
63          sr        sign of the real part
62:32       mr        magnitude of the real part, 31 bits
31          si        sign of the imaginary part
30:0        mi        magnitude of the imaginary part, 31 bits
==========  ========  ===============================================

The value is ``((-1)^sr * mr + j * (-1)^si * mi) * 2^(e - 158)``, so an
integer mantissa of 2^30 with e = 128 is 1.0. A normalized nonzero entry has
``max(mr, mi)`` in [2^30, 2^31) and e in 1..255. Zero is all fields zero. A part
whose magnitude is zero has its sign cleared.

Primitive steps
~~~~~~~~~~~~~~~

Every operation is built from these steps, and the RTL and the model implement
them identically.

``normalize(re, im, E)``
   re and im are signed integers of any width, with value ``(re + j im) *
   2^(E - 158)``. Let ``M = max(|re|, |im|)``. If M is zero the result is zero.
   Otherwise let p be the index of M's leading one and s = p - 30. Both
   magnitudes are shifted right by s (truncating) when s > 0, or left by -s,
   and e = E + s. If e > 255 the result saturates to e = 255 with both nonzero
   magnitudes set to 2^31 - 1 and the overflow counter increments. If e < 1 the
   result is zero and the underflow counter increments.

``add(a, b)``
   Let E = max(ea, eb). Each operand's magnitudes are shifted right by
   E - e (truncating, zero at 31 or more), converted to signed, and added part
   by part. The result is ``normalize(sum_re, sum_im, E)``. A zero operand takes
   part with its mantissas zero. ``sub(a, b)`` adds the negated b.

``mul(a, b)``
   The full products of the 31-bit magnitudes are formed with their signs:
   ``pr = ar*br - ai*bi`` and ``pi = ar*bi + ai*br``. The result is
   ``normalize(pr, pi, ea + eb - 158)``. If either operand is zero the result is
   zero.

``scale(a, L)``
   Multiplies by the real forgetting factor ``L / 2^16`` (L from 0 to 65,536):
   ``normalize(mr*L with sign, mi*L with sign, ea - 16)``.

``recip(d)``
   d is real and positive. r = floor(2^61 / mr), and the result is
   ``normalize(r, 0, 255 - ed)``. A zero or negative d gives the saturated maximum and
   increments the solve error counter.

``from_integer(re, im)``
   ``normalize(re, im, 158)``.

``to_coefficient(c, q)``
   Converts a solved value to the integer coefficient of order q:
   ``shift = e - 140 - q``. For shift >= 0 the magnitude is shifted left,
   otherwise it is shifted right by -shift after adding 2^(-shift-1). The sign
   is applied and the result is clamped to [-131072, 131071].

.. include:: spec/tracker.rst

Gain-table actuator
-------------------

.. include:: spec/actuator.rst

Coefficient bank ordering
-------------------------

.. include:: spec/ordering.rst

Set interpolator and expander
-----------------------------

.. include:: spec/interpolator.rst

Transmit and observation bridges
--------------------------------

.. include:: spec/bridges.rst

Clocks, resets and crossings
----------------------------

.. include:: spec/clocks.rst

Host bridge and register bus
----------------------------

.. include:: spec/host.rst

Trace unit and memory
---------------------

.. include:: spec/trace.rst

Resource budget
---------------

The block RAMs follow from the memories above, counted as the device wrappers
map them (512 x 36 per block in one-port or one-read one-write use, 1,024 x 18
per port in two-port use). The tracker's history memory uses 1,024 x 18 cells
in one-port use, which hold the same bits as 512 x 36 cells with half the data
and address connections to each block, so the block RAM rows route with less
congestion. The whole-design synthesis of the board top level
(``make synth``) gives the same count per unit.

==============================================  ==========  ===========
Unit                                            Block RAMs  Multipliers
==============================================  ==========  ===========
Tracker: 128 histories of 152 x 72 bits         76
Tracker: workspace, block sums, capture, blend  16          16
Coefficient bank, four 1,024 x 36 RAMs          8           8
Four actuators, four 512 x 36 tables each       16          72
Four transmit bridge buffers, 512 x 32          4
Schedule table, 128 x 28 in two-port use        2
Trace staging buffers                           2
Symbol source, four 2,048 x 32 (board only)     16
Sensor axis conversion                                      1
**Total**                                       **140**     **97**
Device                                          208         156
==============================================  ==========  ===========

The histories alone take 4 x 32 x 152 x 72 = 1,400,832 bits, exactly 76
blocks, against the 70 of the requirements' estimate. The estimate is not a
target, and the design leaves 68 blocks free.
