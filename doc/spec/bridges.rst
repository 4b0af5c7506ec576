Each transmit path has its own bridge. The core side writes the actuator's
samples into a small gray-coded register FIFO (``async_fifo``, 8 deep), and
the fabric side moves them into a 512 x 32 ``sram_1r1w`` buffer in the fabric
clock. At the burst time the bridge reads the symbol from the buffer, one
sample every second fabric cycle, and the transmit port serializes the four
paths onto the lanes. ``burst_control`` receives the scheduler's burst
descriptor, times every burst and slot-timed output from it, and drives the
frame. The observation port aligns the receiver's lanes, and the observation
bridge carries capture windows of 128 samples into the core clock, each marked
with the number of the start that opened it.

Burst timing
~~~~~~~~~~~~

We number fabric cycles by the timestamp register value during the cycle. A
descriptor is assigned to the unit tick ``T_b`` at least four cycles before its
arrival, and ``E = T_b + 672`` is the cycle in which the lanes carry the first
nibble of sample 0. Every event is compared with the low 12 bits of the
timestamp, one cycle before the output register takes the new value.

==============================  ==================  ============================
Event                           Compare at           Visible in cycle
==============================  ==================  ============================
``burst_start``                 ``E - 4``            ``E - 3`` (first buffer read)
Buffer read data                                     ``E - 2``
``transmit_sample``                                  ``E - 1`` and ``E``
Lanes, sample k                                      ``E + 2k`` (high nibbles) and
                                                     ``E + 2k + 1`` (low nibbles)
``frame_sample``                ``E - 2``            ``E - 1`` to ``E + 2N - 2``
Frame lane 1111                                      ``E + 2k``
Slot-timed output               ``E + delta - 1``    ``E + delta``
==============================  ==================  ============================

The bridge reads its buffer only in odd cycles and loads ``transmit_sample``
only in even ones, and the port takes the high nibbles when the timestamp is
odd. ``E`` is a multiple of 16, so this grid is the same for every burst. A
read that finds the buffer empty sends zero for that sample and counts an
underrun. A burst of a path that is not enabled sends zeros and reads nothing.

The core side of each bridge takes the slot's path enable at ``slot_boundary``
and applies it from the symbol's ``actuator_first`` sample, because the tail of
the previous symbol can still be arriving after the boundary. Samples of a
disabled path never enter the buffer. The fabric side records the buffer
address of every first sample, and a burst starts reading there, so a symbol
that was cut short never shifts the next one.

Descriptor arrival
~~~~~~~~~~~~~~~~~~

The timebase toggles ``unit_toggle`` at the end of every tick cycle. The
scheduler's synchronizer shows the change after the second core edge, the
third edge registers the boundary and the descriptor, and the fourth toggles
the request, which is 3 to 4 core periods after the change. The fabric side
then needs 2 to 3 fabric periods for the request synchronizer and the data
capture.

* Earliest arrival: 55.8 + 16.3 ns after the change, 10 cycles after the tick.
* Latest arrival: 74.4 + 24.4 ns after the change, 14 cycles after the tick.

We assign the descriptor to the tick at least four cycles back, which accepts
arrivals from 4 to 19 cycles after the tick. The ``TIMING`` register holds the
timestamp modulo 16 at the arrival, so an arrival 16 to 19 cycles after its
tick reads as 0 to 3. That leaves 6 cycles of margin
below and 5 above the derived spread, so no phase of the core clock can move a
boundary into the neighbouring unit. The testbench measures 11 to 13 cycles
over nine core phases (runs/ooc-ports.md, "Testbench figures").

Offset and first write
~~~~~~~~~~~~~~~~~~~~~~

Sample k of a symbol is written into the buffer about ``W + 16k/7`` fabric
cycles after ``T_b`` and read at ``E - 3 + 2k``. The read must come after the
write, including one cycle of crossing jitter, so

::

   W + 16k/7 + 1 < 672 - 3 + 2k      for every k up to 2,047
   W < 668 - 2,047 x 2/7 = 83

The first write ``W`` is made of these parts (core cycles at 16/7 fabric
cycles each):

=======================================  =============  ===============
Step                                     Core cycles    Fabric cycles
=======================================  =============  ===============
Tick to ``slot_boundary``                at most 4      9.1
``source_read`` to ``symbol_valid``      2              4.6
Actuator (``symbol_valid`` to valid)     A
Crossing FIFO write                      1              2.3
Pointer synchronizer, read register and                 5
buffer write
=======================================  =============  ===============

With ``W = (7 + A) x 16/7 + 5`` the bound of 83 holds for an actuator latency
A of at most 26 core cycles, and the specification's 64 cycles for A of at
most 18. ``gain_actuator`` has A = 8 (``symbol_valid`` to ``actuator_valid``),
which gives W of at most 39 cycles. The transmit testbench delays its tagged
samples by the same 8 cycles and checks on every cycle that a real
``gain_actuator`` on path 0 raises ``actuator_valid`` and ``actuator_first``
together with the bridge's write gate. Its largest W is 34 or 35 cycles,
depending on the core phase (``make -C fpga all``, runs/ooc-ports.md,
"Testbench figures").

Buffer depths
~~~~~~~~~~~~~

* Bridge buffer: reading starts ``672 - W`` cycles after the first write, while
  samples arrive at 7/16 per cycle, so the buffer holds at most
  ``(672 - W) x 7/16`` samples, 294 for W = 0. With back-to-back slots of
  ``N = 7 L`` the next symbol's writes replace the reads of the current one at
  the same rate, so the figure holds across slots. The testbench peaks at 281
  of 512.
* The gray FIFOs register their full flag against the read pointer of the
  cycle before, so a read is seen at the write side one write cycle later than
  the pointer synchronizer alone would allow. The flag can stay set for one
  write cycle after a read has made room, and never clears early.
* Transmit crossing FIFO: the fabric side drains one sample per fabric cycle,
  2.3 times the core's write rate. A sample written in one core cycle is seen
  read by the full flag three or four core cycles later, so at most five
  samples are in flight. We use 8 entries, and a full FIFO drops the sample and
  counts it in ``core_dropped``.
* Observation crossing FIFO: a window of 128 samples arrives at 61.44 Msps and
  leaves at one sample per core cycle (53.76 Msps), so ``128 x (1 - 53.76/61.44)
  = 16`` samples are left when the last one is written. The write pointer
  reaches the core after up to 3 core cycles (3.4 samples) and the read pointer
  reaches the full flag in up to 4 observation cycles (2 samples), so one
  window needs 22 entries.

  At most one window is open, because a start that arrives while one is open
  is ignored. A new window can still open as the previous one closes, when a
  capture given up after a host load is followed at once by a start with a
  shorter ``capture_delay``. The FIFO then holds the 22 entries left of the
  previous window while the new one builds up its own 22, so it must hold 44.
  We use 64, the next power of two for the gray-coded pointers, and each entry
  holds the sample, the first-sample flag and the window number (35 bits). A
  window is never delayed to make room, because its samples must stay paired
  with the actuator samples that ``capture_delay`` aligns them to. A full FIFO
  still drops the sample and counts it (section "Capture window").

  With one window at a time the testbench peaks at 19 on all five lane
  phases, and with 16 entries it overflows 12 times (``make -C fpga
  observation-tb`` and the planted fault in ``fpga/Makefile``, at commit
  b24533b with the registered full flag and again at 1cbc333 with 64
  entries). Two windows back to back lose no sample at 1cbc333 (top-level
  case ``observation-back-to-back``, 256 samples delivered, none counted
  lost).

Slot-timed outputs
~~~~~~~~~~~~~~~~~~

The amplifier enables, the transmit/receive switch and the observation path
select take their slot's state at ``E + delta``. Each delta is a 10-bit signed
register in the scheduler window (-512 to 511 fabric cycles) and travels in
the descriptor. Every event therefore fires between 160 and 1,183 cycles after
``T_b``, later than the arrival and within the 12-bit compare range. A lagged
event can still be pending when the next descriptor arrives, so
``burst_control`` holds two descriptors, the newer one winning if both fire in
one cycle. A descriptor that arrives while the older one still has events
pending drops them and counts an overrun. The scheduler spaces its descriptors
so that this never happens in operation. A slot lasts at least 768 cycles, and
a restart after a stop waits until the slot before the stop has no event left
(section "Start and stop"). The second descriptor after any other therefore
arrives later than that descriptor's last event.

The deltas must only change while the schedule is stopped (``STATUS`` bit 0
reads 0), because a change between two slots can reorder their events.

Start and stop
~~~~~~~~~~~~~~

The first boundary after a start, after every datapath reset and after every
fabric reset opens the preparation slot. It pulses ``slot_boundary`` with
``slot_path_enable`` at zero and ``slot_symbol_length`` at 1, and no symbol is
read, so ``symbol_valid`` stays low for the whole slot. Its descriptor is the
idle descriptor (no burst path, every amplifier off, the switch in receive and
path 0 selected). Only ``expand_request`` does real work in that slot. Because
no symbol follows, the actuator sees no first sample and cannot report a late
expansion, and no counter of the scheduler, the bridges or ``burst_control``
counts the slot: it raises no underrun, overrun or entry error and is left out
of ``SLOT_COUNT``.

When ``RUN`` is cleared, the slot in progress runs to its end. At the next
boundary (``T_b``) the scheduler sends the idle descriptor and pulses no
``slot_boundary``, so no symbol is read and no expansion is requested. Each
slot-timed output therefore keeps the last slot's state until
``T_b + 672 + delta`` of its own delta and then goes idle. The last burst
started at ``T_b - 16 L + 672`` and lasts at most 14 L fabric cycles, so it
has ended before any output with a delta above -2 L changes, which covers
every delta for slots of 256 units or more and -96 for the shortest slot. The
testbench stops the schedule once per core phase, checks each output's edge at
its own delta, checks that no burst is playing when the amplifiers drop and
that every output stays idle until the restart.

A restart after a stop opens its preparation slot at the first unit start
after the entry fetch that lies at least 26 units (416 cycles) after ``T_b``.
The slot before the stop began at least 768 cycles before ``T_b``, so its last
event comes at most 672 + 511 - 768 = 415 cycles after ``T_b``, before the
preparation slot's descriptor arrives. An earlier descriptor would push that
slot's descriptor out of ``burst_control`` and lose its lagged changes. A
reset clears ``burst_control`` too, so after a reset the first unit start is
taken.

Descriptor format
~~~~~~~~~~~~~~~~~

=========  ===================  ================================================
Bits       Field                Meaning
=========  ===================  ================================================
11:0       symbol length        N, 1 to 2,048
15:12      burst paths          paths that play a burst
19:16      amplifier states     amplifier enables of the slot, the paths
                                that transmit (enable and transmit bit both
                                set)
20         switch state         high in transmit
22:21      select state         observed path, the entry's observed-path field
                                in every slot of the entry, whether or not
                                observe is set and whether or not the entry
                                runs idle, and path 0 in the preparation slot
                                and after a stop
32:23      amplifier delta      signed, fabric cycles
42:33      switch delta         signed, fabric cycles
52:43      select delta         signed, fabric cycles
=========  ===================  ================================================

Observation alignment
~~~~~~~~~~~~~~~~~~~~~

The observation port works in the observation clock on four bits per lane and
cycle, bit 3 first. All five delays (four data lanes and the frame) are stepped
together, so the data lanes are assumed to match the frame lane within a part
of the eye on the board.

1. Load: the delays return to their default and the scan starts at tap 0.
2. Scan: after 16 cycles of settling, the frame lane is watched for 256 cycles.
   A tap is good if every eight consecutive frame bits are a rotation of
   1111 0000. The scan steps up until it has seen a bad tap, then a run of at
   least 8 good taps, then a bad tap or the last tap (127).
3. Return: the delays step back to the centre of the good run, one step every
   16 cycles.
4. Word alignment: the port looks for the cycle in which 1111 0000 sits in its
   12-bit frame history at one of four bit offsets, and takes every second
   cycle from there as a word cycle. Each lane's byte is taken at the same
   offset.
5. Lock: after 64 consecutive good frame words the port is locked and delivers
   one sample per word cycle. Four consecutive bad frame words drop the lock,
   count a loss and restart at step 1.

The testbench's lane model samples each bit at ``PHASE + tap x 25 ps`` into
the 2,035 ps bit and takes either neighbour within 200 ps of an edge. It locks
at the eye centre for five phases (runs/ooc-ports.md).

Capture window
~~~~~~~~~~~~~~

``capture_start`` crosses with ``capture_delay`` and a 2-bit window number
through a request handshake (``request_handshake``), a toggle handshake whose
acknowledgement carries a response word back. The core side raises the
number with every start that the handshake takes, and ``capture_number``
shows the number that a start in the current cycle carries. The observation
side counts ``capture_delay`` locked samples and writes the next 128 into the
crossing FIFO, every one with the window number and the first of them with
the first-sample flag. The core side delivers them in order as
``observed_sample`` with ``observed_valid``, ``observed_first`` and
``observed_number``, one per core cycle at most.

The acknowledgement returns the outcome of the start with its number. It is
decided in the observation cycle in which the start arrives:

================================  ==========  ===================================
Window state at the arrival       Outcome     Effect
================================  ==========  ===================================
none open or waiting              opened      the delay is counted from the next
                                              locked sample
one open or waiting its delay     ignored     the open window runs on unchanged,
                                              and ``CAPTURE`` counts an overlap
================================  ==========  ===================================

An ignored start leaves the window counters alone, so it neither shifts nor
lengthens the open window, even when it arrives with a sample.

On the core side ``capture_ready`` is high while the handshake can take a
start and the core side has seen the observation domain out of reset, and the core sends no start while it is low. ``capture_outcome_valid``
is high for one core cycle, in the cycle where ``capture_ready`` rises again,
with ``capture_opened`` and ``capture_outcome_number``. A start that still
meets ``capture_ready`` low, which happens only during a reset of either side
and until the start handshake's reset exchange after it has ended (section
"Resets" of the clocks chapter), is dropped, sets ``MISSED`` and
has no outcome. A ``capture_ready`` that rises without
``capture_outcome_valid`` means that a reset took the start in flight, and
that start has no outcome either. The
outcome is held in a register of the observation clock that is loaded
together with the acknowledgement toggle, so it is stable for the whole
synchronizer delay before the core side takes it.

Two bits of window number are enough, because the number only has to tell a
start's own window from one that was already open when it arrived. Only one
start is in flight, because the core sends none before the acknowledgement of
the last. A start opens a window only once the previous window has closed, so
the first sample of every earlier window was written at least 128 samples
before, and with less than 64 entries in the FIFO it has reached the core
before the new start is sent. After a start that opens a window, the first
flag that the core sees is therefore that window's own, unless it marks a
damaged window (below). After an ignored start, the flag of the open window
can still reach the core before the outcome, and it carries the same number
when four starts have met one long delay. The outcome gives the capture up in
either case, and it always arrives long before a 128th sample could.

A full FIFO drops the sample and counts it in ``CAPTURE``. The next sample
written after a drop carries the first-sample flag, with the inverted window
number if it belongs to the same window, or with its own number if it is the
first sample of the next window. The damaged window thus always shows a
second flag before its 128th sample, unless its last samples were lost and
no window follows. Such a window ends short, like one cut by a reset.

An observation reset ends an open window early, so the core receives fewer
than 128 samples of it. The tracker gives up a capture whose window shows a
flag of another number before its 128th sample or does not complete
(section "Tracker").

Resets
~~~~~~

Both ends of every crossing follow the rules in "Clocks, resets and
crossings". In addition a core reset clears the fabric side of the bridges and
of ``burst_control``, so no burst of a symbol lost in the reset is played after
it, and the observation side of the capture window, so no sample of a window
cut by the reset reaches the core after it and none is counted as a window
overflow. An observation or core reset also clears both ends of the start
handshake through its reset exchange and restarts the window number from zero
on both sides. Each side takes the other's reset through a synchronizer in its
own clock and clears its number synchronously. A fabric reset also restarts the scheduler, because the unit phase
is lost with the timebase.
