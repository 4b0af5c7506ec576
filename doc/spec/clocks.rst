The converter reference drives the converter PLL, whose 245.76 MHz output is
the transmit edge clock, and the fabric clock is that edge clock divided by
two. The core PLL locks to the fabric clock, so the core and fabric clocks
hold a fixed 7:16 relation. The observation receiver forwards its own 245.76
MHz clock, which becomes the observation edge clock and, divided by two, the
observation clock. The memory PLL and the host clock are unrelated to the
converter clocks.

Clocks
~~~~~~

=====================  ===========  ==============================================
Clock                  Rate         Source
=====================  ===========  ==============================================
Transmit edge clock    245.76 MHz   converter PLL, one ``ECLKSYNCB`` in bank 2 and
                                    one in bank 3
Fabric clock           122.88 MHz   ``CLKDIVF`` (divide by 2) on the bank 2 edge
                                    clock
Core clock             53.76 MHz    core PLL from the fabric clock
Observation edge       245.76 MHz   forwarded clock on pin G2 (``PCLKT6_1``),
clock                               ``ECLKSYNCB`` in bank 6
Observation clock      122.88 MHz   ``CLKDIVF`` (divide by 2) on the observation
                                    edge clock
Memory clock           100 MHz      memory PLL from the board oscillator
Host clock             60 MHz       USB FIFO bridge, pin B11 (``PCLKT0_0``)
Reference              122.88 MHz   converter reference pin, clock monitor only
=====================  ===========  ==============================================

The board oscillator is assumed to run at 25 MHz. Another rate needs only new
memory PLL dividers.

Every routed seed must meet each clock with hold and keep the setup margin
that the ``margin_ns`` column of ``scripts/clock_targets.csv`` gives each
reported clock. ``make full`` takes a clock's slack from the seed's
``report.json`` as its target period less the period of the achieved
frequency, prints the figures of all four seeds and then fails if any seed
misses a clock, hold or a margin, or if its report lacks a reported clock.

PLL settings
~~~~~~~~~~~~

===============  ============  ========  ========  =========  =========  ==========  ==========
PLL              Input         CLKI_DIV  Feedback  CLKFB_DIV  Outputs    VCO         PFD
===============  ============  ========  ========  =========  =========  ==========  ==========
Converter        122.88 MHz    1         CLKOP     2          OP /2      491.52 MHz  122.88 MHz
(lower right)    pin
Core             122.88 MHz    2         CLKOS     1          OP /8,     430.08 MHz  61.44 MHz
                 fabric clock                                 OS /7
Memory           25 MHz pin    1         CLKOP     4          OP /6      600 MHz     25 MHz
(upper left)
===============  ============  ========  ========  =========  =========  ==========  ==========

The phase detector (PFD) runs at the input rate over CLKI_DIV. The core PLL
takes its feedback from CLKOS at VCO/7 (61.44 MHz) and gives the
core clock on CLKOP at VCO/8. Dividing the input by 2 instead of 16 keeps the
phase detector at 61.44 MHz. The feedback passes through the global clock
network, so the core clock's edges keep one phase to the fabric clock at the
flops, whatever the insertion delay.

Global networks
~~~~~~~~~~~~~~~

nextpnr puts the six clocks that drive flip-flops on global networks 0 to 5.
Two more nets would otherwise fill the general routing of the core clock's
area, so the device flow gives them networks of their own. After synthesis,
``scripts/promote_globals.py`` inserts a ``DCCA`` on every net that drives at
least 2,000 flip-flop reset or enable pins, the two largest first, and moves
only those pins onto the buffer. In the current netlist these are the core
reset (about 14,400 reset pins) and the tracker's divide-by-two enable (about
9,000 enable pins). Their logic loads stay on the fabric net. Only networks 0
to 7 reach the fabric, so no third net can be added this way.

Edge clocks and gearboxes
~~~~~~~~~~~~~~~~~~~~~~~~~

Each of banks 2 and 3 has its own edge clock. Lanes 0 to 7 (paths 0 and 1),
the transmit clock and the frame use bank 2, lanes 8 to 15 (paths 2 and 3)
use bank 3. Both ``ECLKSYNCB`` cells take the same PLL output, and the fabric
clock is divided from the bank 2 one. Every transmit lane has an ``ODDRX2F``
(4:1), every observation lane a ``DELAYF`` and an ``IDDRX2F`` (1:4) on the
bank 6 edge clock. ``tx_gearbox_reset`` drives the reset of every transmit
gearbox. It comes from the clock monitor's ``amplifier_allow`` in the memory
clock through a synchronizer on the fabric clock (``monitor.gearbox_sync``),
so it is set asynchronously, at once, when the monitor withdraws the allow, and
released on a rising fabric edge two to three fabric cycles after the allow
returns. Every gearbox therefore leaves reset on the same fabric edge.

Lane timing budget
~~~~~~~~~~~~~~~~~~

The transmit lanes run at 491.52 Mb/s, a unit interval (UI) of 2,035 ps. The
16 data lanes, the clock lane and the frame lane all leave an ``ODDRX2F`` on an
edge clock from the same PLL output, and the clock lane is edge-aligned with
the data, so the converter places its own sampling point inside the bit. What
has to fit in the UI is the skew between the lanes and the receiver's window.
The figures marked *assumed* are board and device estimates that no run of
ours measures.

==============================================  =========  =========  ===========
Item                                            Data lane  Frame      Source
==============================================  =========  =========  ===========
PLL and edge clock jitter, peak to peak         100 ps     100 ps     assumed
Edge clock skew within a bank                   50 ps      50 ps      assumed
Edge clock skew, bank 3 against bank 2          150 ps     0          assumed
``ODDRX2F`` and LVDS output delay spread        100 ps     100 ps     assumed
``LVDS25E`` output against ``LVDS``             0          400 ps     assumed
Board trace mismatch (5 mm at 6.7 ps/mm)        35 ps      35 ps      assumed
Skew against the clock lane                     435 ps     685 ps
Converter setup and hold window                 500 ps     500 ps     assumed
Total                                           935 ps     1,185 ps
Margin in one UI                                1,100 ps   850 ps
==============================================  =========  =========  ===========

Lanes 8 to 15 take the bank 3 skew because the clock lane is in bank 2. The
frame lane is in bank 2 but goes through the emulated driver, whose resistor
network and slower output stage make it the worst lane. It changes only
every fourth bit, but the converter takes word alignment from its edge, so it
must meet the same window as the data. Both columns leave more than 40 percent
of the UI, so the only board rule is to match every transmit pair to the clock
pair within 5 mm.

The observation inputs arrive on five lanes (four data and the frame) that
share one ``DELAYF`` setting, stepped by the alignment from tap 0 to 127. We
assume a step of 25 ps, the figure the observation testbench uses, which gives
a range of 3,175 ps or 1.56 UI.

==============================================  =========  ===========
Item                                            Value      Source
==============================================  =========  ===========
Unit interval                                   2,035 ps
Receiver lane-to-lane skew at its pins          200 ps     assumed
Board trace mismatch (5 mm)                     35 ps      assumed
Input buffer and ``DELAYF`` spread, per lane    100 ps     assumed
Forwarded clock jitter, peak to peak            100 ps     assumed
``IDDRX2F`` setup and hold window               300 ps     assumed
Common eye of the five lanes                    1,300 ps   UI less the above
Common eye in taps                              52         at 25 ps
Alignment minimum                               8 taps     200 ps
Scan needed for one whole eye                   2,235 ps   eye, closed part
                                                           of the UI and 8
                                                           taps
==============================================  =========  ===========

The common eye is about six times the 8-tap minimum, and each lane's own
centre lies within 170 ps (7 taps) of the common centre, so the shared delay
leaves every lane 650 ps from its edges. From wherever tap 0 falls, the scan
meets a closed part and then 8 good taps within 2,235 ps, which the 3,175 ps
range covers. Only when tap 0 falls in the first 160 ps of an eye does the last
tap cut the next eye short, which moves the chosen centre by at most 80 ps and
still leaves every lane 570 ps from its edges. The testbench
figures (eye of 57 to 66 taps with 200 ps edges) are consistent with these
sums but come from its lane model, not from the board.

Gearbox fabric paths
~~~~~~~~~~~~~~~~~~~~

nextpnr times the fabric side of both gearboxes. In the routed report of run 4,
seed 3 (``make full`` at commit 9d8aae4, ``report.json``), the 70 nets into the
D0 to D3 inputs of the transmit ``ODDRX2F`` cells end on fabric clock endpoints,
routed in 1.11 to 3.35 ns against a 0.09 ns setup. The 20 nets from the Q0 to Q3
outputs of the observation ``IDDRX2F`` cells start on observation clock
startpoints, routed in 1.59 to 3.72 ns after a 0.35 ns clock to output. Both
sets are inside the fabric and observation clocks' reported figures, so they
need no budget of their own, and a small routed case shows the same for each
cell. nextpnr does not time the transfer from the fabric clock to the edge
clock inside the gearbox, nor the pins. The lane timing budget covers those.

Memory interface budget
~~~~~~~~~~~~~~~~~~~~~~~

The ``ODDRX1F`` of ``sdram_clock`` forwards the memory clock inverted, so the
part samples on the falling edge of the memory clock, half a cycle after the
FPGA launches. Every command, address, bank, mask and data pin, the tristate
control of every data pin and every data input has its own register in its I/O
cell (the ``pin_register_sdram_*`` instances of ``fpga/top.sv``), so the pin
timing below does not depend on the route. nextpnr times the fabric side of
these registers at 100 MHz and nothing between them and the pins.

We take the device figures for speed grade 8 from the Trellis timing database,
the least and the largest of its three values. The part is a PC133-class x16
SDR SDRAM at CAS latency 3. Every part and board figure is assumed.

======================================  ===================  ========
Item                                    Value                Source
======================================  ===================  ========
Output register (``OREG``) to buffer    1.018 ns             database
Tristate register (``TSREG``)           0.763 ns             database
Input register (``IREG``) setup, hold   0.317 ns, 0.258 ns   database
``ODDRX1F`` clock to output             0.739 to 0.743 ns    database
LVCMOS33 output buffer                  1.819 to 2.193 ns    database
LVCMOS33 buffer, on from tristate       2.113 to 2.542 ns    database
LVCMOS33 input buffer                   0.921 to 0.970 ns    database
Memory clock falling edge               0.3 ns either way    assumed
                                        (duty cycle and
                                        jitter)
I/O cell clock skew, banks 0 and 1      0.2 ns               assumed
Board flight of each net, each way      0.4 to 0.8 ns        assumed
                                        (60 to 120 mm)
Part setup tIS and hold tIH             1.5 ns, 0.8 ns       assumed
Part access time tAC                    5.4 ns at most       assumed
Part output hold tOH                    3.0 ns at least      assumed
Part output on tLZ and off tHZ          1.0 ns, 5.4 ns       assumed
======================================  ===================  ========

Command, address, bank, mask, CKE and write data leave their registers on a
rising edge of the memory clock (0 ns). The part samples them on the forwarded
clock's next rising edge, which reaches it at 5.0 ns plus the ``ODDRX1F``, the
buffer and the flight.

================================  ====================================  =========
Quantity                          Arithmetic                            Result
================================  ====================================  =========
Clock edge at the part, earliest  5.0 - 0.3 + 0.739 + 1.819 + 0.4       7.658 ns
Clock edge at the part, latest    5.0 + 0.3 + 0.743 + 2.193 + 0.8       9.036 ns
Data at the part, latest          0.2 + 1.018 + 2.193 + 0.8             4.211 ns
First write beat, latest          0.2 + 0.763 + 2.542 + 0.8             4.305 ns
Next data at the part, earliest   10.0 - 0.2 + 1.018 + 1.819 + 0.4      13.037 ns
Setup margin                      7.658 - 4.211 - 1.5                   1.95 ns
Setup margin, first write beat    7.658 - 4.305 - 1.5                   1.85 ns
Hold margin                       13.037 - 9.036 - 0.8                  3.20 ns
================================  ====================================  =========

The first write beat waits for the data buffer to turn on, so it takes the
tristate path. For a read, the part samples READ on its edge S0, 7.658 to
9.036 ns after the edge that puts READ on the pins. At CAS latency 3 it drives
the first word from tAC after S2 and holds it until tOH after S3, and the word
comes back through the flight and the input buffer.

================================  ====================================  =========
Quantity                          Arithmetic                            Result
================================  ====================================  =========
First word valid, latest          9.036 + 20.0 + 5.4 + 0.8 + 0.970      36.206 ns
First word held, earliest         7.658 + 30.0 + 3.0 + 0.4 + 0.921      41.979 ns
Pin edge 4, setup margin          40.0 - 0.2 - 0.317 - 36.206           3.28 ns
Pin edge 4, hold margin           41.979 - 40.0 - 0.2 - 0.258           1.52 ns
Pin edge 3, setup margin          30.0 - 0.2 - 0.317 - 36.206           -6.72 ns
Pin edge 5, hold margin           41.979 - 50.0 - 0.2 - 0.258           -8.48 ns
================================  ====================================  =========

The input registers therefore take the first word on the fourth rising edge
after the one that puts READ on the pins. The round trip may grow by 3.2 ns or
shrink by 1.5 ns before that edge has to move.

The controller's ``READ_LATENCY`` counts from the edge that registers READ in
the controller to the edge that registers the first word in the controller. On
the board READ reaches the output registers one edge after the controller
registers it, and the controller takes the word from the input register one
edge after the capture, so ``READ_LATENCY`` is 4 + 2 = 6. ``fpga/top.sv``
passes it through the ``SDRAM_READ_LATENCY`` parameter of ``dpd_subsystem``,
whose default of 4 is the value for a controller whose own registers drive the
pins. The chip sets its value from its own pad timing. The testbench adds the
same register stage, and its memory model hands over the word of each of the
part's edges so that the input register takes it on the next rising edge, as
above. With a read latency of 5 the testbench's ``trace-capture`` case fails.

The bus turns around with room to spare:

* After a READ the controller waits ``READ_LATENCY`` + 8 cycles and one idle
  cycle, so a WRITE reaches the pins at least 16 cycles (160 ns) after the
  READ. The part has let go of the bus by 9.036 + 100 + 5.4 = 114.4 ns, tHZ
  after its last beat.
* After a write burst the tristate registers release the bus on the edge after
  the last beat, within 3.3 ns, and the next READ reaches the pins four edges
  later. The part drives again no earlier than 40 + 7.658 + 20 + 1.0 = 68.7 ns
  after the release edge.
* The two extra cycles of each read burst leave the readback at 32 bytes per
  16 cycles, 200 MB/s against the host's 60 MB/s.

The same sums with the fabric registers that drove the pins before, and the
routed delays of run 4, seed 3 between them and the buffers:

===============================  ==========================  =============
Quantity                         Fabric registers            I/O registers
===============================  ==========================  =============
Register to output buffer        0.33 to 0.40 ns, then       1.018 ns
                                 1.23 to 4.36 ns routed
Input buffer to register         0.86 to 3.56 ns routed      none
Setup margin at the part         -1.79 ns                    1.95 ns
Hold margin at the part          3.75 ns                     3.20 ns
Read capture setup margin        0.03 ns                     3.28 ns
Read capture hold margin         2.41 ns                     1.52 ns
``READ_LATENCY``                 4                           6
===============================  ==========================  =============

With fabric registers the worst data route (4.36 ns to ``sdram_dq[3]``) missed
the part's setup by 1.8 ns under these assumptions and the read capture had no
margin left, while nextpnr reported neither, because it times no arc to or from
a pin.

The budget holds only for a board whose memory nets, the clock included, are
60 to 120 mm long. The database gives one LVCMOS33 figure whatever the drive
strength, slew rate and load, and the top banks' ``SIOLOGIC`` cells are taken
at the ``IOLOGIC`` figures. The whole design has been packed with these
registers but not yet routed, so the fabric side has no routed figure, and no
board has been measured.

Sensor bus timing
~~~~~~~~~~~~~~~~~

The sensor bus master (``sensor_bus``) runs on the core clock and divides each
bit into four quarters of 36 core cycles (669.6 ns). It pulls a line low or
releases it, and a pull-up raises it, so the line's rise is what the bus adds
to the master's own timing. We assume 1 kohm pull-ups to 2.5 V and 50 pF on
each line (one sensor near the FPGA). That gives RC = 50 ns, the 30%, 50% and
70% points of a rise at 17.8, 34.7 and 60.2 ns and a rise time (30% to 70%) of
42.4 ns, while a fall takes a few nanoseconds. The limits are the fast-mode
figures of the I2C-bus specification (timing characteristics of the SDA and
SCL bus lines).

=========  ==========  ========================================  ===========  =======
Quantity   Fast mode   Master and bus                            Result       Margin
=========  ==========  ========================================  ===========  =======
SCL clock  400 kHz     4 quarters, and 2 to 3 cycles after SCL   361 to 364   36 kHz
           at most     is seen high (34.7 + 37.2 to 55.8 ns)     kHz
tLOW       1.3 us      2 quarters, to the 30% point of the rise  1,357 ns     57 ns
tHIGH      0.6 us      2 quarters after SCL is seen high, from   1,351 ns     751 ns
                       the 70% point of the rise
tHD;STA    0.6 us      1 quarter                                 670 ns       70 ns
tSU;DAT    100 ns      1 quarter, rising data at 70%             627 ns       527 ns
tHD;DAT    0           1 quarter                                 670 ns       670 ns
tVD;DAT    0.9 us      1 quarter, rising data at 70%             730 ns       170 ns
           at most
tSU;STO    0.6 us      1 quarter less the rise time              627 ns       27 ns
tBUF       1.3 us      2 quarters and 3 cycles after a stop      1,335 ns     35 ns
                       at a poll interval of 0, with or
                       without a core reset, less the rise to
                       70%
Rise time  300 ns      assumed pull-up and capacitance           42 ns
           at most
=========  ==========  ========================================  ===========  =======

The master samples data from the sensor at the end of quarter 2, about 2,020 ns
after SCL fell (three quarters and the time to see SCL high, less three cycles
of synchronizer), against the 0.9 us in which the sensor must drive it. The
pads (1.75 to 1.94 ns for the output enable, 0.83 to 0.88 ns for the input)
and the routes (2.9 to 3.0 ns out and 1.9 to 2.0 ns in on run 4, seed 3) delay
every edge alike and change the intervals by less than 0.3 ns.

STOP setup and the bus free time set the board's limit. tSU;STO is one quarter
less the rise time and tBUF is 1,395 ns less 1.204 RC, so the rise time must
stay below 65 ns. At the 300 ns that fast mode allows, tSU;STO would fall to
370 ns and tBUF to 969 ns, because the master releases SDA in a STOP one
quarter after it releases SCL without waiting to see SCL high.

The I2C-bus specification sets no limit on how long a slave may hold the
clock low. We assume a sensor that keeps to the clock-low figures of the
System Management Bus specification (timeout and clock extension), both
marked as assumed:

=============  ==========  ================================================
Figure         Assumed     Meaning
=============  ==========  ================================================
tLOW:SEXT      25 ms       longest clock low that a slave adds to one
               at most     transfer
tTIMEOUT       25 to       clock low after which every device gives up the
               35 ms       transfer and releases the bus
=============  ==========  ================================================

The master's clock-low timeout must cut no stretch that the sensor may make,
so it must exceed 25 ms (1,344,000 core cycles) by the cycles in which the
master sees a released clock low for reasons of its own: 2 to 3 cycles of
synchronizer and at most 3 cycles of rise to the input threshold (53 ns to the
50% point at the board's limit of a 65 ns rise). The timeout is 1,344,512
core cycles (25.01 ms) of clock held low. It lies 512 cycles (9.5 us) above
25 ms because the timer rises by one from zero and only its set bits (20, 18,
15 and 10) are tested, and it lies 10 ms below the 35 ms by which the sensor
has given up. A sensor
that gives up between 25 ms and the timeout and lets the clock go is taken to
have ended a stretch, so the master reads on from a sensor that has left the
transfer, and the read ends with a NACK or a wrong code.

Slot-timed output skew
~~~~~~~~~~~~~~~~~~~~~~

The amplifier enables, the transmit/receive switch and the observation path
select leave fabric registers in ``burst_control`` and reach their LVCMOS25
pins through untimed routes, the enables through the AND with
``amplifier_allow``. The transmit lanes leave ``tx_data_bits`` through the
gearboxes. At a delta of 0 the testbench sees an output change in the same
fabric cycle as the burst's first nibble in ``tx_data_bits``, so the skew at
the pins is the difference of the two paths from that fabric edge. A sample
lasts 16.28 ns.

=================================  ====================  =============
Item                               Value                 Source
=================================  ====================  =============
Fabric register, clock to output   0.33 to 0.40 ns       database
AND gate of the enables            0.18 ns at most       database
Route, switch and selects          1.76 to 2.29 ns       run 4, seed 3
Route, enables                     2.11 to 6.33 ns       run 4, seed 3
LVCMOS25 output buffer             1.74 to 1.77 ns       database
Output at its pin                  3.83 to 8.67 ns
Gearbox, nibble to first bit       1 to 2 fabric         assumed
                                   cycles, 8.14 to
                                   16.28 ns
``ODDRX2F`` and LVDS buffer        0.97 and 0.96 ns      database
First bit at its pin               10.07 to 18.22 ns
Lead of the output                 1.40 to 14.39 ns,
                                   0.09 to 0.88 sample
Spread among the seven outputs     4.84 ns, 0.30 sample
=================================  ====================  =============

The gearbox row runs from the fabric edge that registers a nibble to the edge
clock edge that sends its first bit. Every output therefore changes within one
sample before the first bit that its delta names, and the seven outputs lie
within a third of a sample of each other. A delta moves an edge in steps of
one fabric cycle, half a sample, so a fixed lead measured on the board can be
taken out by adding one. The gearbox latency, the largest part, is assumed,
and the routes come from one routed seed, because nextpnr times neither.

Board reset timing
~~~~~~~~~~~~~~~~~~

``board_reset_n`` is an LVCMOS25 input with a pull-up, driven low by the
board's reset source. It reaches the asynchronous reset of the monitor's
synchronizer directly, through the AND with the memory PLL's lock, and every
other domain reset as a condition of the reset sequences (section "Reset
sequence").

* The monitor's reset needs no clock. It clears ``amplifier_allow`` at once,
  and the amplifier enables follow through the AND gate and their routes (at
  most 6.3 ns) within a few tens of nanoseconds.
* The other domains are reset after their write blocks, about 95 ns after
  the pin falls in the core, and a domain whose clock has stopped once its
  clock runs again.
* A flip-flop's reset needs a pulse of 0.57 ns (database), but the sequences
  sample the pin in the memory clock, so a pulse shorter than two memory
  cycles can reset the monitor alone. The reset source must be free of
  glitches, and a low pulse of at least 1 us is assumed.
* Release is synchronous in each domain. Each synchronizer leaves reset two or
  three of its own clock cycles after its sequence releases it, and the reset
  controller orders the domains from there, so the pin's rise time does not
  matter.

Converter reference timing
~~~~~~~~~~~~~~~~~~~~~~~~~~

The converter reference (LVDS, 122.88 MHz, a half period of 4.07 ns) drives
the converter PLL through its dedicated input and, on a global network, the
divide-by-eight of the clock monitor.

* The LVDS input buffer (0.44 ns) passes pulses down to 1.25 ns (database), a
  third of the half period.
* The divider is timed in its own clock, and met it at 478 MHz on run 4,
  seed 3.
* Its toggle holds each level for 8 reference cycles, 65.1 ns or six memory
  cycles, so the monitor's synchronizer sees every change exactly once, one
  to two memory cycles late.
* The count band of the monitor (see "Clock monitor" in "Host bridge and
  register bus") accepts any reference from 100 to 137.5 MHz, so the reference
  may be 18.6% slow or 11.9% fast without a trip. The board oscillator's
  assumed tolerance moves the 0.64 us window by parts per million only.

Host interface timing budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The USB FIFO owns the 60 MHz host clock. It launches ``host_rxf_n``,
``host_txe_n`` and its data on the rising edge of its clock output and samples
``host_rd_n``, ``host_wr_n``, ``host_oe_n`` and our data on the next rising
edge. The clock reaches our registers through pin B11, the global buffer and
the global network, so every register sees the FIFO's edge late by that
insertion delay. Every host pin therefore has its register in its I/O logic.
The outputs are launched on the rising edge. The inputs are sampled on the
falling edge and retimed on the next rising edge in the fabric, because a
rising-edge sample fails hold, as the second table shows.

The device figures are those of speed grade 8 in the Project Trellis timing
database (``PIO`` with ``IOTYPE=LVCMOS33``, ``IOLOGIC`` in modes ``IREG``,
``OREG`` and ``TSREG``). The database has no figure for the global network,
and nextpnr's model charges 0.25 ns from the clock pin to the global buffer
and nothing after it. The figures marked *assumed* are FIFO, board and
network estimates that no run of ours measures. All figures are in ns.

===============================================  ======  ======  ============
Item                                             Min     Max     Source
===============================================  ======  ======  ============
FIFO clock period                                16.667          60 MHz
FIFO clock high or low time                      7.50    9.17    assumed
FIFO clock to its flags and data                 1.00    7.15    assumed
FIFO setup of the strobes and data               8.00            assumed
FIFO hold of the strobes and data                0               assumed
Board flight of the clock and of each signal     0.20    0.50    assumed
LVCMOS33 input buffer                            0.921   0.970   database
LVCMOS33 output buffer                           1.819   2.193   database
LVCMOS33 output enable                           2.113   2.542   database
Clock pin to the global buffer                   0.25    0.25    nextpnr
Global network to an I/O register                1.00    3.00    assumed
Input register setup                             0.317           database
Input register hold                              0.258           database
Input register clock to output                           0.364   database
Output register setup                            0.113           database
Output register clock to output                          1.018   database
Tristate register clock to output                        0.763   database
===============================================  ======  ======  ============

Counted from the FIFO's rising edge at its own pin, the clock reaches our I/O
registers 0.20 + 0.921 + 0.25 + 1.00 = 2.37 ns later at the earliest and
0.50 + 0.970 + 0.25 + 3.00 = 4.72 ns at the latest. The paths below count
from the same edge.

=========================================  =====================================  ===================================  =======
Path                                       Arrival                                Required                             Margin
=========================================  =====================================  ===================================  =======
Outputs, setup at the FIFO                 4.72 + 1.018 + 2.193 + 0.50 = 8.43     16.67 - 8.00 = 8.67                  0.24
Outputs, hold at the FIFO                  2.37 + 1.018 + 1.819 + 0.20 = 5.41     0                                    5.41
Bus drive on before ``host_wr_n``          4.72 + 0.763 + 2.542 + 0.50 = 8.53     33.33 - 8.00 = 25.33                 16.81
Inputs at a rising edge, setup             0.50 + 7.15 + 0.970 = 8.62             16.67 + 2.37 - 0.317 = 18.72         10.10
Inputs at a rising edge, hold              0.20 + 1.00 + 0.921 = 2.12             4.72 + 0.258 = 4.98                  -2.86
Inputs at the falling edge, setup          8.62                                   7.50 + 2.37 - 0.317 = 9.55           0.93
Inputs at the falling edge, hold           16.67 + 2.12 = 18.79                   9.17 + 4.72 + 0.258 = 14.15          4.64
=========================================  =====================================  ===================================  =======

The rising-edge sample would fail hold by 2.86 ns, since the insertion delay
puts the capturing edge after the FIFO's earliest next change. The falling
edge sits 0.93 ns after the latest data and 4.64 ns before the next change.

* The outputs keep 0.24 ns. They hold for a network insertion of up to
  3.24 ns, and each 0.1 ns of extra flight on the clock or on an output takes
  0.1 ns from the margin, so the board must keep the host clock, the strobes
  and the data within the 0.5 ns above (about 7.5 cm each).
* The falling-edge inputs hold for an insertion from 0.07 ns to 7.6 ns.
* The bridge drives the bus at least one cycle before its first write strobe
  of an answer, so the slower output enable is not on the critical path.

The falling-edge register hands its sample to a rising-edge register in the
fabric half a cycle later. Its route may take 7.50 - 0.364 - 0.30 = 6.84 ns,
where 0.30 ns is an assumed skew between the I/O logic and a slice on the
global network, and the slice input needs no setup in the database. nextpnr
takes every I/O register for a rising-edge one and so allows this route a
whole cycle. ``scripts/check_host_pins.py`` holds each of the ten routes to
6.8 ns instead, in the routed host-pin case and on every seed of the full
route. In the routed host-pin case (``make -C fpga host-pins-route`` at commit
6cc932f) the longest took 1.68 ns.

Nothing here was measured on a board, and the full design has not yet been
routed with these registers.

Unit pattern and restart parity
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sixteen fabric cycles last exactly seven core cycles, so the core sees the
timebase's ``unit_toggle`` change at one fixed core cycle of every unit. Which
cycle that is depends on the phase the core PLL locks at, and it can differ
between relocks. It does not matter, because the fabric side owns the
timebase:

* every unit tick has a timestamp that is a multiple of 16, so every boundary
  ``T_b`` does, and ``T_b + 672`` is a multiple of 16 too (672 = 42 x 16);
* the transmit port takes the high nibbles on odd timestamps and the bridges
  read their buffers on odd timestamps, so the first sample of every burst
  starts on the same even cycle of the sample grid after every restart. Each
  bridge and the port hold their own register copy of timestamp bit 0, loaded
  from the timebase's next value and reset with it, so every copy equals the
  timestamp in every cycle;
* the core's phase only moves the descriptor's arrival within its unit, and
  the fabric side absorbs that by assigning the descriptor to its tick.

The restart parity is therefore settled by construction, and the scheduler
never has to wait for one particular of the seven core phases. The testbench restarts the
schedule after a core reset and a fabric reset at nine core phases and
measures the same 672 cycles from tick to frame every time.

Crossings
~~~~~~~~~

Every bit that crosses a clock passes through the ``synchronizer`` cell. A
multi-bit value crosses either gray coded, one bit changing per step, or held
stable while a toggle announces it.

==================================================================  ===========  ===========  =========  ==================================
Net                                                                 From         To           Kind       Meaning
==================================================================  ===========  ===========  =========  ==================================
``unit_toggle``                                                     fabric       core         level      one change per 16 fabric cycles
``descriptor_crossing.request_toggle``                              core         fabric       handshake  burst descriptor
``descriptor_crossing.acknowledge_toggle``                          fabric       core         handshake
``descriptor_crossing.held_data``                                   core         fabric       level      held while in flight
``bridge.crossing.write_gray`` ``bridge.crossing.write_binary``     core         fabric       gray       4 bits per transmit path
``bridge.crossing.read_gray`` ``bridge.crossing.read_binary``       fabric       core         gray       4 bits per transmit path
``bridge.crossing.storage``                                         core         fabric       level      written before its pointer
``transmit_window.status_crossing.request_toggle``                  fabric       core         handshake  statistics snapshot
``transmit_window.status_crossing.acknowledge_toggle``              core         fabric       handshake
``transmit_window.status_crossing.held_data``                       fabric       core         level      held while in flight
``transmit_window.clear_crossing.request_toggle``                   core         fabric       handshake  clear command
``transmit_window.clear_crossing.acknowledge_toggle``               fabric       core         handshake
``start_crossing.request_toggle``                                   core         observation  handshake  capture start
``start_crossing.acknowledge_toggle``                               observation  core         handshake
``start_crossing.held_data``                                        core         observation  level      capture delay and window number,
                                                                                                         held
``start_crossing.held_response``                                    observation  core         level      start outcome, held
``observation_window.status_crossing.request_toggle``               observation  core         handshake  alignment snapshot
``observation_window.status_crossing.acknowledge_toggle``           core         observation  handshake
``observation_window.status_crossing.held_data``                    observation  core         level      held while in flight
``control_crossing.request_toggle``                                 core         observation  handshake  realign and clear
``control_crossing.acknowledge_toggle``                             observation  core         handshake
``control_crossing.held_data``                                      core         observation  level      held while in flight
``window_crossing.write_gray`` ``window_crossing.write_binary``     observation  core         gray       7 bits
``window_crossing.read_gray`` ``window_crossing.read_binary``       core         observation  gray       7 bits
``window_crossing.storage``                                         observation  core         level      written before its pointer
``observation_window.crossing_data`` ``window_crossing.read_data``  observation  core         level      FIFO read data
``descriptor_crossing.own.exchange.first_hold``                     core         fabric       handshake  reset exchange of the handshake
``descriptor_crossing.own.exchange.first_seen``                     core         fabric       handshake
``descriptor_crossing.own.exchange.second_hold``                    fabric       core         handshake
``descriptor_crossing.own.exchange.second_seen``                    fabric       core         handshake
``bridge.crossing.own.exchange.first_hold``                         core         fabric       handshake  reset exchange of each transmit FIFO
``bridge.crossing.own.exchange.first_seen``                         core         fabric       handshake
``bridge.crossing.own.exchange.second_hold``                        fabric       core         handshake
``bridge.crossing.own.exchange.second_seen``                        fabric       core         handshake
``transmit_window.status_crossing.own.exchange.first_hold``         fabric       core         handshake  reset exchange of the handshake
``transmit_window.status_crossing.own.exchange.first_seen``         fabric       core         handshake
``transmit_window.status_crossing.own.exchange.second_hold``        core         fabric       handshake
``transmit_window.status_crossing.own.exchange.second_seen``        core         fabric       handshake
``transmit_window.clear_crossing.own.exchange.first_hold``          core         fabric       handshake  reset exchange of the handshake
``transmit_window.clear_crossing.own.exchange.first_seen``          core         fabric       handshake
``transmit_window.clear_crossing.own.exchange.second_hold``         fabric       core         handshake
``transmit_window.clear_crossing.own.exchange.second_seen``         fabric       core         handshake
``start_crossing.own.exchange.first_hold``                          core         observation  handshake  reset exchange of the handshake
``start_crossing.own.exchange.first_seen``                          core         observation  handshake
``start_crossing.own.exchange.second_hold``                         observation  core         handshake
``start_crossing.own.exchange.second_seen``                         observation  core         handshake
``control_crossing.own.exchange.first_hold``                        core         observation  handshake  reset exchange of the handshake
``control_crossing.own.exchange.first_seen``                        core         observation  handshake
``control_crossing.own.exchange.second_hold``                       observation  core         handshake
``control_crossing.own.exchange.second_seen``                       observation  core         handshake
``observation_window.status_crossing.own.exchange.first_hold``      observation  core         handshake  reset exchange of the handshake
``observation_window.status_crossing.own.exchange.first_seen``      observation  core         handshake
``observation_window.status_crossing.own.exchange.second_hold``     core         observation  handshake
``observation_window.status_crossing.own.exchange.second_seen``     core         observation  handshake
``window_crossing.own.exchange.first_hold``                         observation  core         handshake  reset exchange of the observation FIFO
``window_crossing.own.exchange.first_seen``                         observation  core         handshake
``window_crossing.own.exchange.second_hold``                        core         observation  handshake
``window_crossing.own.exchange.second_seen``                        core         observation  handshake
``request_crossing.request_toggle``                                 host         core         handshake  register bus request
``request_crossing.acknowledge_toggle``                             core         host         handshake
``request_crossing.held_data``                                      host         core         level      held while in flight
``response_crossing.request_toggle``                                core         host         handshake  register bus response
``response_crossing.acknowledge_toggle``                            host         core         handshake
``response_crossing.held_data``                                     core         host         level      held while in flight
``entry_fifo.write_gray`` ``entry_fifo.write_binary``               core         memory       gray       trace entries
``entry_fifo.read_gray`` ``entry_fifo.read_binary``                 memory       core         gray
``entry_fifo.storage``                                              core         memory       level      written before its pointer
``trace.exchange.first_hold``                                       core         memory       handshake  reset exchange shared by the entry FIFO and
                                                                                                         the command and status handshakes
``trace.exchange.first_seen``                                       core         memory       handshake
``trace.exchange.second_hold``                                      memory       core         handshake
``trace.exchange.second_seen``                                      memory       core         handshake
``trace.command_crossing.request_toggle``                           core         memory       handshake  trace command
``trace.command_crossing.acknowledge_toggle``                       memory       core         handshake
``trace.command_crossing.held_data``                                core         memory       level      held while in flight
``trace.status_crossing.request_toggle``                            memory       core         handshake  trace status
``trace.status_crossing.acknowledge_toggle``                        core         memory       handshake
``trace.status_crossing.held_data``                                 memory       core         level      held while in flight
``readback_fifo.write_gray`` ``readback_fifo.write_binary``         memory       host         gray       trace readback
``readback_fifo.read_gray`` ``readback_fifo.read_binary``           host         memory       gray
``readback_fifo.storage``                                           memory       host         level      read through the FIFO's multiplexer
``readback_fifo.own.exchange.first_hold``                           memory       host         handshake  reset exchange of the readback FIFO
``readback_fifo.own.exchange.first_seen``                           memory       host         handshake
``readback_fifo.own.exchange.second_hold``                          host         memory       handshake
``readback_fifo.own.exchange.second_seen``                          host         memory       handshake
``bridge.collision_toggle``                                         fabric       core         level      one change per transmit collision,
                                                                                                         to the trace trigger
``memory_collision_count.gray``                                     memory       core         gray       collision count
``monitor.reference_divider.toggle`` ``monitor.reference_toggle``   reference    memory       level      clock monitor
``monitor.fabric_divider.toggle`` ``monitor.fabric_toggle``         fabric       memory       level      clock monitor
``observation_toggle``                                              observation  memory       level      board clock detector
``status_in``                                                       several      core         level      global status, per bit
``converter_pll_locked``                                            PLL          memory       level      lock into the monitor
``core_pll_locked``                                                 PLL          memory       level      lock into the monitor
``monitor.amplifier_allow``                                         memory       fabric       reset      ``monitor.gearbox_sync``, gearbox reset
``resets.observation_lock_level``                                   observation  core         level      observation lock, tracker capture gate
==================================================================  ===========  ===========  =========  ==================================

Each bit passes the two flops of the synchronizer cell (``synchronizer``) on
the destination clock. The ``hold`` and ``seen`` rows carry the reset exchange
of each crossing module, or the one that the trace unit shares among its core
and memory crossings (section "Resets"), and the domain resets themselves
cross as listed in the host bridge's table. The transmit bridges have one row
each for their four instances. Their FIFO read multiplexer is merged into
the logic of the fabric register that takes the word, so its arcs are those
of the ``bridge.crossing.storage`` row. A second name in a row is the name that
synthesis can give the same net, such as the top pointer bit, which is equal
in the binary and the gray code. Synthesis drops the names of some nets
altogether (registers that it merges). Such a row names in its Meaning column
the synchronizer cells that the net reaches, and a reset row that names none
is found at the synchronizers directly inside its own instance.

The latencies below count from the source edge that changes the value to the
first destination cycle that can use it. Each synchronizer takes one to two
destination periods, depending on where the source edge falls.

=====================================  =================================================
Crossing                               Latency
=====================================  =================================================
Unit toggle to unit start              2 to 3 core cycles
Boundary to descriptor arrival         3 to 4 core cycles and 2 to 3 fabric cycles, 10
                                       to 14 fabric cycles after the tick
Transmit sample, FIFO write to buffer  2 to 3 fabric cycles, and 1 more for the write
Read pointer back to the core side     2 to 3 core cycles, and 1 more for the
                                       registered full flag
``capture_start`` to the window        2 to 3 observation cycles, and 1 to start
``capture_start`` to its outcome       2 to 3 observation cycles and 2 more for the
                                       response, then 2 to 3 core cycles and 1 for
                                       the outcome register
Window sample to ``observed_valid``    2 to 3 core cycles, and 1 for the output register
Collision toggle to its change pulse   3 to 4 core cycles, after a hold of up to 2 fabric
                                       cycles (section "Trigger events")
Status snapshot refresh                about 3 cycles of each clock for the round trip
Far reset to a stopped side            2 to 3 cycles of that side
Reset release                          two round trips of the reset exchange after the
                                       later release, 3 to 5 cycles of each side per
                                       trip
=====================================  =================================================

Gray-coded buses must meet two bounds in the routed design. The usual one
is that the destination sees every bit within one destination period. The
stricter one is that the spread of the routed delays across the bus is below
one period of the source clock. If it is not, two successive codes can be in
flight on different bits at once, and the destination can capture a word that
is neither. ``scripts/check_crossings.py`` checks the spread of every
``gray`` and ``handshake`` row against its source period on each routed seed.
The pointers of the transmit bridges are launched at 53.76 MHz (18.6 ns) and
those of the observation window at 122.88 MHz (8.1 ns), which is the tighter
bound. A ``level`` row that carries data (``held_data``, ``storage``) is held
for at least two destination cycles before the toggle or pointer that
announces it arrives, so its delay only has to stay below that.

Resets
~~~~~~

Each domain has its own reset from the reset controller, released after its
clock runs and its PLL is locked. No reset of one domain clears a register of
another clock. A far reset either passes a synchronizer cell as data, or is
caught by the asynchronous reset of one cell and passes a second one as data
where its pulse can be shorter than a period of the receiving clock. The
receiving side then clears its registers synchronously, so every effect of a
far reset is timed in the receiving clock.

Reset sequence
^^^^^^^^^^^^^^

A reset asserted at a time unrelated to its clock can land just before an
edge, and a register that it clears can then hand a partly cleared address,
enable or data word to state that the reset keeps, such as a bank RAM or a
crossing's toggle. No timing check bounds a path through a clear pin, so every
domain reset except the monitor's is asserted in a fixed order by a
``reset_sequence`` instance in the memory clock, and by nothing else.

1. The domain's condition is sampled in the memory clock (two to three
   cycles) and the sequence raises ``request``.
2. The request enters the domain clock through a synchronizer without a
   reset, whose output is the domain's write block (``core_block``,
   ``fabric_block``, ``observation_block``, ``sdram_block``,
   ``host_block``).
3. While its block is high, every register and memory word of the domain that
   the domain reset does not clear keeps its value, and no crossing side of
   the domain accepts or offers a transfer. The block is a plain enable term,
   so its paths are timed in the domain clock. A unit far from the reset
   controller takes the block through one register copy beside it
   (``block_copy``, as the trace unit's memory side and the observation
   window's observation side do), and the sequence waits for a copy of its
   own made the same way.
4. The sequence sees a register copy of the block (one domain cycle, then
   two to three memory cycles) and drops the domain's release, which asserts
   the reset through the domain's reset synchronizer. It keeps the request up
   four more memory cycles, so the clear has settled before the block falls,
   two to three domain cycles after the request.
5. The reset is released once the condition has gone and the block copy is
   seen low, which takes three domain edges after the request drops and
   shows the request synchronizer empty. The first cycle out of reset is
   therefore never blocked, and a reset whose request has dropped is only
   released once its clock has run. A new request then waits for four
   heartbeat edges. The heartbeat's synchronizer can still show two edges
   made before the release, so at least two domain edges follow the release
   before the request, and the domain has taken the release before the
   block, however slow or paused its clock.

The heartbeat is a free-running counter bit in the domain clock whose level
outlasts a memory cycle (bit 0 in the core and host clocks, bit 1 in the
fabric, observation and memory clocks). A reset never asserts without its
block, on a running or a stopped clock. A condition that arrives while its
domain clock is stopped keeps the request up, and the reset asserts after the
restarted clock has taken the block, so a stopped domain stays out of reset,
writing nothing, until its clock runs again, and its far sides see the reset
only then. A stopped clock writes nothing, and the first edges after a
restart make whole writes from the state that the stop left.

A new request waits until the previous block is seen low, so a block taken as
seen always answers the request that is up, and a condition that ends while
its block is taken still asserts its reset once, so every block is followed by
a reset. The core sequence has three levels, the board-level reset of the
sensor lines, the configuration reset and the core reset, which share one
block.

The sequences are reset at power-on only, by a ``power_on`` cell in the
memory clock. Its output is low from power-up until the memory PLL's lock
has passed two synchronizer flip-flops, a flag that keeps it and the output
register, three to four memory cycles, and then high for good. The device loads the cell's flip-flops with their initial values when its
configuration completes. Until then every domain reset is asserted and no
request is raised, and each is first released as above. A later loss of the
memory PLL's lock resets neither the sequences nor any reset directly. It is
a condition of the memory reset, and the monitor's reset, which the loss
asserts directly, clears the clock monitor's port and datapath releases, so
the core, fabric and observation resets follow. Each asserts after its
block. The configuration, board-level and host resets follow only the board
reset pin and the host's requests, so a memory PLL loss keeps the
configuration and the host link. While the memory clock itself is stopped
the sequences stand still, and a condition is taken when it runs again.

==========================  =========================================================
Event                       Delay
==========================  =========================================================
Condition to block          2 to 3 memory cycles, then 2 to 3 domain cycles
Block to reset asserted     one domain cycle, then 3 to 4 memory cycles (about 95 ns
                            from the condition in the core, 180 ns at most)
Block after the assertion   at least 4 memory cycles, then 2 to 3 domain cycles
Stopped clock to reset      the same rows, counted from the restart of the clock
Condition gone to release   3 to 4 memory cycles once the block is seen low,
                            then 2 to 3 domain cycles
Power-on to first release   3 to 4 memory cycles from the memory PLL's lock to the
                            sequences, then as the row above
==========================  =========================================================

A condition shorter than two memory cycles can be missed. The board reset is
assumed to be held for 1 us (section "Board reset timing"), and the internal
requests are levels held until the reset has asserted.

Each side of a crossing module (``async_fifo``, ``toggle_handshake``,
``request_handshake``) is reset by its own domain only, and the two sides run
a reset exchange:

* A side in reset raises its ``hold`` flag at once and keeps its pointer or
  toggles, because the other side may still be reading them.
* The other side sees the flag through a synchronizer, stops within two to
  three of its own cycles, clears its own pointer or toggles and raises its
  ``seen`` flag.
* Once released, the side in reset sees ``seen``, clears its pointer or
  toggles, and drops ``hold`` one cycle later. The other side then drops
  ``seen``.
* Each side restarts one register after the other side's flags have dropped,
  so the cleared pointers and toggles have crossed before either side reads
  them.

A FIFO therefore empties at either reset. A word in flight in a handshake is
dropped, unless its toggle reached the far side before the ``hold`` flag did,
and it is then delivered as usual. No side sees the other's pointer or toggle
jump while it runs, and the flags stay raised until they are acknowledged, so
a reset pulse shorter than the other clock's period is never missed. The
release row of the latency table bounds the restart.

Crossings between the same two domain resets can share one exchange
(``reset_exchange``, with ``SHARED_EXCHANGE`` set on each crossing). The trace
unit's entry FIFO and its command and status handshakes share one, so all
three stop and restart on the same cycles of each clock. Each side of a shared
exchange takes the write block of its domain, as the crossings themselves do.

=====================  =================================================================
Reset                  Effect at the crossings it touches
=====================  =================================================================
Fabric                 Clears the timebase, both ends of the descriptor, bridge and
                       statistics crossings and of the collision toggles, and the
                       scheduler's slot sequence, which the core clears two to three
                       core cycles after the fabric reset asserts. The scheduler waits
                       for the first unit start after release and runs a preparation
                       slot first.
Core                   Clears both ends of every core crossing, and the fabric
                       side of the bridges and of the burst control, so the lanes go
                       to zero and the amplifier enables drop within four fabric
                       cycles.
Observation            Clears the observation port, which realigns from tap 0, and
                       both ends of the capture crossings. An open window ends early,
                       a start whose acknowledgement has not left the observation
                       side has no outcome, and the window number restarts from
                       zero on both sides.
Configuration          Clears the scheduler's registers. The schedule table keeps
                       its contents, and a datapath reset alone restarts the
                       programmed schedule.
=====================  =================================================================

The transmit side is released once. ``transmit_reset_sync`` releases the
fabric reset, and each bridge, the burst control and the transmit registers
load their own register copy of its output, so all of them leave a fabric
reset on the same fabric edge, three to four fabric cycles after its release.
Their crossings take that copy as their fabric-side reset. A core reset
reaches the transmit side as a level through ``transmit_core_sync``, and each
bridge and the burst control load their own copy of it
(``core_running_copy``) and clear their fabric registers synchronously while
it is low. The lanes therefore go to zero and the amplifier enables drop
within four fabric cycles of a core reset, and every unit leaves it on the
same fabric edge. Synthesis would merge copies that share their inputs, so
the copy cell keeps them apart and the pack stage checks the netlist for one
copy per unit (``scripts/check_copies.py``).

No port accepts a transfer while its own logic is in reset. A FIFO's
``write_ready`` and ``read_valid`` and a handshake's ``source_ready`` fall at
once in their own side's reset and within three of their own cycles of the
other side's reset, and they stay low until the reset exchange has ended. A
word accepted in those three cycles is dropped. The register ports answer only
outside their reset.

Reset crossing check
~~~~~~~~~~~~~~~~~~~~

A reset of one domain reaches logic of another clock only through a
synchronizer in that clock, or it also clears that logic. Behavioral
simulation changes every bit of a register in the same step, so no testbench
case shows a register that takes part of an asynchronous clear. We check the
rule on the netlist instead. ``make resets``, a stage of ``make test``,
elaborates the subsystem with the device cells (``proc`` and ``flatten``, so
every asynchronous reset stays a register input of its own) and runs
``scripts/check_resets.py`` on it.

For every register and memory write port, the check takes the registers
with an asynchronous clear in the combinational fan-in of its data, enable
and synchronous reset. It traces each clear back through logic and further
asynchronous clears to the pins and registers whose clocked output can
assert it. Such an event is allowed when it alone forces a clear of the
receiving register, or a reset of the receiving register's own clock domain.
The domain resets of each clock are listed in ``scripts/domain_resets.csv``.
Any other event fails the check, which names the clear, the resets behind it
and every receiving register. The trace follows the value of each net through
inversions, AND and OR gates, so a clear gated by another signal is not taken
to clear the receiver.

* The clocked side of a reset synchronizer, and of a register copy of its
  output, only releases the reset and is not an event.
* A register of the receiver's own clock behind an asynchronous clear still
  counts, because no timing check bounds a path through a clear pin.
* The first flop of a synchronizer cell samples an asynchronous input by
  design and is not checked. Its second flop is.
* A listed crossing exempts nothing. The routed check bounds a ``reset`` row
  only as far as its synchronizers, and what their outputs clear is judged
  here.
* The data arrays of the asynchronous FIFOs are exempt, because the reset
  that clears their pointers empties the FIFO, so no read reaches a word
  written while it is asserted. ``scripts/reset_exemptions.csv`` gives each
  exemption with its reason.

A reset of the receiver's own clock is checked against the state that it
keeps. A register keeps its contents when it can hold them, which covers every
memory write port and every flop with an enable or whose output feeds its own
data. For each such receiver and each reset of its clock that does not clear
it, the check follows the fan-in of its data, enable and address through logic
and through flops that neither hold nor take a clear, since such a flop passes
a partly cleared value on one cycle later. A register cleared asynchronously
by that reset fails the check unless the reset's row in
``scripts/domain_resets.csv`` names a block and the block holds the receiver.
The check holds the block net at its active value and propagates constants
through multiplexers and AND, OR and NOT logic. The receiver is held when
every write enable becomes 0 or every data bit becomes its own output. A block
must be a flip-flop of the reset's own clock with no asynchronous control, or
the check stops as unchecked. That the block is seen before the clear lands
is a property of the reset sequence, which its unit testbench asserts
(``rtl/reset/tests``).

A reset that a sequence asserts names the sequence's clock in the
``sequenced_by`` column of ``scripts/domain_resets.csv``. Every event that can
assert such a reset must then be a clocked output of a register of that
clock. A pin, or a register of another clock, that reaches the reset through
logic and asynchronous clears asserts it around the sequence, with no block,
and fails the check.

Some registers carry a transfer between two kinds of kept state after the
sender has let its record go, such as the bank's history clear on its way to
the tracker and write-back stage C on its way to the bank RAM. If the reset
cleared them, or they ran on under the block, the transfer would be lost.
``scripts/kept_handoffs.csv`` lists each with the domain reset that must keep
it and the reason. The check fails when that reset clears a listed register
or the reset's block does not hold it. The list names the hand-offs found by
reading the units, and the check does not find new ones.

A netlist that cannot be read, a latch or other cell that the check does not
read, a register on a clock without a target, and a domain reset, exemption or
kept hand-off absent from the netlist each stop the check as unchecked.

The check does not cover:

* the order of block and clear, which the reset sequence's testbench asserts,
* logic that reaches an output pin without a register (``amplifier_enable``),
* pins sampled as data, which the crossing tables list,
* the release of a reset, which each synchronizer makes in its own clock,
* the behavioral cells, whose clock gates and divider are latches.
