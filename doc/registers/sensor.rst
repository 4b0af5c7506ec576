Sensor bus
~~~~~~~~~~

Window 0x0700. The unit reads two bytes from the temperature sensor every poll
interval and maps the code onto the temperature axis as
``T = clamp(((code - base) x scale) >> 8, 0, 96)``, with the code and base
taken as signed 16-bit numbers and the scale as unsigned. The settings
(offsets 0x00 to 0x03) are cleared only by the configuration reset, so polling
resumes after a datapath reset without host action. The status registers are
cleared by the core reset.

Read
^^^^

The bus runs in fast mode at 373 kHz on the core clock. Every bit takes four
quarter periods of 36 core cycles (670 ns). The master changes at most one line
in a quarter, on the core clock edge that ends it, and never between such
edges. A quarter in which the master releases the clock counts only the core
cycles in which the synchronized clock line reads high. A sensor that stretches
the clock therefore lengthens that quarter, up to the clock-low timeout
below, and every quarter that begins with a clock release is at least two
cycles longer than 36 because of the synchronizer.

A read is a start, 27 bits and a stop. Bits 0 to 7 carry the address and the
read bit, most significant first. Bit 8 is the sensor's acknowledge, bits 9
to 16 are code bits 15:8, bit 17 is the master's acknowledge (data low), bits
18 to 25 are code bits 7:0 and bit 26 is the master's NACK (data released).
The master releases the data line in every bit that the sensor drives. The
data line is sampled at the end of quarter 2, and a high acknowledge of the
address is counted as a NACK in 0x04.

The levels in the tables are the master's own pulls (``sensor_scl_low``,
``sensor_sda_low``). Each row gives the level held during the quarter and the
change made on the edge that ends it.

=====  =======  ========  =========  =====================================
Step   Quarter  Clock     Data       Change at the end of the quarter
=====  =======  ========  =========  =====================================
Start  0        released  released   pull the data low
Start  1        released  low        pull the clock low
Start  2        low       low
Bit    0        low       as before  data to the bit, released to read
Bit    1        low       bit        release the clock
Bit    2        released  bit        sample the data
Bit    3        released  bit        pull the clock low
Stop   0        low       as before  pull the data low
Stop   1        low       low        release the clock
Stop   2        released  low        release the data
Stop   3        released  released
=====  =======  ========  =========  =====================================

The fast-mode minimums are met with one or two quarters, so every figure has
at least 2 core cycles in hand.

=========  =======  ===============  ===========
Figure     Minimum  Fewest quarters  Master time
=========  =======  ===============  ===========
tLOW       1.3 us   2                1.339 us
tHIGH      0.6 us   1                0.670 us
tHD;STA    0.6 us   1                0.670 us
tSU;DAT    100 ns   1                0.670 us
tSU;STO    0.6 us   1                0.670 us
tBUF       1.3 us   2                1.339 us
=========  =======  ===============  ===========

A read has a clock high of two quarters and a low of two, or three after the
start. The single-quarter high only occurs in the reset wind-down below.

Resets at the bus
^^^^^^^^^^^^^^^^^

A reset must never shorten a bus phase, because the sensor would then see a
clock pulse, start or stop outside its timing. The line drivers and the quarter
timer are therefore cleared only by the board reset, and the core reset stops
the read without cutting the phase it is in.

=============  ================================================================
Reset          Effect at the bus lines
=============  ================================================================
Board          Releases both lines at once and clears the quarter timer. It is
               the power-on reset and the only one that can cut a phase short.
Configuration  Comes with a core reset, so the lines wind down as below. The
               settings are cleared and polling stops until the host enables
               it again.
Core           Ends the read, and the lines wind down as below.
=============  ================================================================

The core reset reaches the bus engine through a two-flop synchronizer on the
core clock, so that it acts on a clock edge. The engine can still take its
ordinary steps on the first three core clock edges after the reset is
asserted, and it winds down from the fourth. The quarter timer keeps running
from where the read left it. At each quarter end the first of these rules that
applies changes one line:

1. Clock low and data low: release the data.
2. Clock low for at least two quarters: release the clock.
3. Clock released and data low: pull the clock low.

The wind-down ends when both lines are released, and the engine is idle from
the next cycle. If a stop has already released the data, the wind-down lasts
to the end of stop quarter 3, because that quarter is part of the bus free
time. In effect the bit in progress is finished as a bit with the data
released, and no start or stop is made.

===========================================  ======================================
Reset acts while                             Lines that follow
===========================================  ======================================
both released (idle, start quarter 0, the    no change
high half of a bit whose data is released,
stop quarter 3)
clock low, data released                     clock released once it has been low
                                             for two quarters
clock low, data low                          data released at the next quarter
                                             end, clock at the quarter end after
                                             that
clock released, data low (start quarter 1,   clock pulled low at the next quarter
the high half of a zero from the master,     end, data and then clock released at
stop quarter 2)                              the two quarter ends after it
===========================================  ======================================

Without stretching, the wind-down is over at most three quarters after the
engine takes the reset (2.1 us with the synchronizer's cycles). While the core clock is stopped, as it can be
when its PLL has lost lock, the lines keep their levels, so the clock can stay
low until the core clock runs again. That is legal in fast mode.

No poll starts while the engine is held in reset or while the wind-down runs.
The engine is idle three core cycles after the core reset is released, or at
the end of the wind-down if that comes later, and its first poll comes a full
poll interval after that. A start follows a stop by at least two quarters and
three core cycles (1.395 us) at any poll interval, with or without a core
reset. The register port answers from the first cycle after
the core reset ends.

Bus recovery
^^^^^^^^^^^^

A read cut by a reset can leave the sensor in the middle of a byte or of its
acknowledge, holding the data line low. The wind-down leaves it so, and the
next poll finds it.

When a poll is due, the engine looks at the synchronized data line. If it
reads high, the read starts. If it reads low, a recovery starts in its place.
It gives nine clock pulses with the data released, so that the sensor shifts
out the rest of its byte and then sees a NACK, and ends with a stop, which
resets the sensor's bus state.

========  =======  ========  ========  ===============================
Step      Quarter  Clock     Data      Change at the end of the quarter
========  =======  ========  ========  ===============================
Entry     0        released  released  pull the clock low
Pulse     0        low       released
Pulse     1        low       released  release the clock
Pulse     2        released  released
Pulse     3        released  released  pull the clock low
Stop      0        low       released  pull the data low
Stop      1        low       low       release the clock
Stop      2        released  low       release the data
Stop      3        released  released  sample the data
========  =======  ========  ========  ===============================

The pulse is repeated nine times. Its quarters are those of a read bit, so it
waits for a stretched clock in the same way. Without stretching, a recovery
takes 41 quarters (1,476 core cycles, 27.5 us) plus at least two cycles for
each of its ten clock releases.

The data line sampled at the end of the stop decides what follows.

- High: the bus is free. The read is due at once, as a poll, so its start
  follows the stop by two quarters and three core cycles (1.395 us), and the
  read runs as in any poll.
- Low: the sensor still holds the line and no stop was seen. The poll ends
  there, without a start, and both lines stay released. The next poll, one
  interval later, checks the line again and recovers again if it is low.

A recovery runs to its end, together with the read that follows it, even if
the host clears the poll enable in the meantime. A core reset during a recovery
winds the lines down as during a read.

The host sees a recovery only in register 0x07, bit 8 of 0x06 and, when it
leaves the data line low, the stale bit (0x08 bit 16). A recovery
is not counted as a NACK in 0x04, and it leaves the last code, the read count,
the axis value and the valid bit as they were. While the sensor holds the
line, the scheduler therefore keeps the last temperature read.

=================  ==========================================================
Register           Effect of a recovery
=================  ==========================================================
0x07 bits 15:0     plus one when a recovery starts
0x07 bits 31:16    plus one when a recovery ends with the data line low
0x06 bit 8         set when a recovery ends with the data line low, cleared
                   when the next start goes out
=================  ==========================================================

Clock-low timeout
^^^^^^^^^^^^^^^^^

The engine waits for the clock line in every quarter in which it has released
the clock: start quarters 0 and 1, bit and pulse quarters 2 and 3, stop
quarters 2 and 3, the recovery's entry, and a wind-down step that holds the
data low with the clock released or finishes stop quarter 3. The stall timer
counts the core cycles in which the engine waits so and the synchronized
clock line reads low. It is cleared in every other cycle of a transfer, so it
measures one unbroken stretch. Once it has counted the clock-low timeout
(section "Sensor bus timing" of the specification) in a row, the engine times
out at the end of the next core cycle:

- The transfer ends, whether a read, a recovery or a wind-down. No code is
  stored, and the read count, the NACK count, the last code, the axis value
  and the valid bit keep their values.
- Both lines are released at the end of that cycle. The clock is already
  released, and the data line is released while the sensor holds the clock
  low, so no start or stop is made.
- 0x08 bits 15:0 count the timeout and 0x08 bit 16 is set.
- The engine is idle from the next cycle, and the next poll comes a full poll
  interval later. It checks the data line as every poll does, so it recovers
  the bus if the line reads low and otherwise sends the read's start, which
  also resets the sensor's bus state.

A clock that is still held stalls that poll in its first quarter, so a sensor
that never lets go adds one timeout every poll interval plus timeout. The
engine acts on the timer alone, and a clock that the sensor lets go in the
cycle of the timeout does not stop it. A stretch that ends before the timeout
only lengthens its quarter.

The timer is held at zero while the engine takes a core reset (section "Resets
at the bus"), so a wind-down that waits on a held clock times out a full
timeout after the engine leaves the reset. A timeout on one of the core clock
edges at which the engine still runs after a core reset is asserted releases
the lines in the same way, but it is neither counted nor marked, because the
status registers are already in reset.

Stale temperature
^^^^^^^^^^^^^^^^^

0x08 bit 16 marks a temperature that the last poll did not refresh. It is set
by each of these, at the end of the cycle in which it is counted (also once
that counter has stopped at 0xFFFF):

- a clock-low timeout (0x08 bits 15:0), in a poll or in a wind-down,
- a read whose address is not acknowledged (0x04),
- a recovery that leaves the data line low (0x07 bits 31:16).

It is cleared at the end of the cycle in which a read stores its code (0x05
bits 31:16 count it) and by the core reset, and it is set again by the next
poll that fails. The bit only informs the host. While it is set, the axis
value is still worked out from the last code read, and the scheduler takes it
at every boundary, so the interpolator goes on blending at the last
temperature read. The host decides whether to select its own value with bank
register 0x22 bit 8. A read in progress does not clear the bit, and clearing
the poll enable leaves it as it is.

Registers
^^^^^^^^^

The counters stop at 0xFFFF. The axis value is worked out every cycle from
the last code and the settings, so a write of 0x02 or 0x03 changes it one
cycle later, without a new read. A core reset clears the last code, so until
the first read after it the scheduler takes the axis value of code 0, which is
0 for a base of 0 or above, unless bank register 0x22 bit 8 selects the
host's value.

Where a host access meets the engine, the outcome is this:

* The poll interval is compared with the running count, so a new interval
  below the count already reached starts a poll at once.
* The bus address is taken when a poll starts and applies to the next read.
* Clearing the poll enable stops the count and lets a read or recovery in
  progress finish. The code it reads is stored in 0x05, but 0x06 bit 7 stays
  clear. Setting the enable again resumes the count where it stopped.
* The write that clears 0x04 acts in its own cycle and in the next, because
  the select is still high in the cycle of ``bus_ready``. A NACK counted in
  either cycle is lost with it.
* Clearing the poll enable does not end a stalled transfer. The transfer ends
  at its timeout, which is counted, or when the sensor lets the clock go.
* 0x08 is read only. A write of 0x04 leaves it as it is, and a read in the
  cycle of a timeout returns the count and stale bit from before it.

=======  ===========  ======  =======  =============================================
Offset   Field        Access  Reset    Meaning
=======  ===========  ======  =======  =============================================
0x00     0            RW      0        poll enable
0x00     14:8         RW      0x48     sensor bus address
0x01     15:0         RW      5250     poll interval in units of 1,024 core cycles
0x02     15:0         RW      0        code at axis value 0
0x03     15:0         RW      256      axis steps per code, 8 fraction bits
0x04     15:0         R       0        transactions ended by a NACK, cleared by a
                                       write
0x05     15:0         R       0        last code read
0x05     31:16        R       0        reads completed
0x06     6:0          R       0        temperature axis value
0x06     7            R       0        a code has been read since the poll enable
0x06     8            R       0        the last recovery left the data line low,
                                       and no start has gone out since
0x07     15:0         R       0        bus recoveries started
0x07     31:16        R       0        bus recoveries that left the data line low
0x08     15:0         R       0        clock-low timeouts
0x08     16           R       0        temperature stale, no code stored since a
                                       timeout, NACK or failed recovery
=======  ===========  ======  =======  =============================================
