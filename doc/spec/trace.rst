Trace record
~~~~~~~~~~~~

The trace unit records one 32-bit probe group per core clock into the memory,
in blocks of 16 probe words followed by one trailer word, so it writes 17 words
every 16 core cycles. The trailer comes last because it carries the events seen
during its block.

=========  ==========  =========================================================
Word       Bits        Contents
=========  ==========  =========================================================
probe      31:0        the probe group selected by the host, one per core cycle
trailer    31:28       record type, 0xA
trailer    27:20       events seen in the 16 cycles of the block, one bit each,
                       bit 20 + e is event e
trailer    19:0        core cycle count of the block's first word, low bits,
                       counted from the core reset
=========  ==========  =========================================================

The event bits and the eight probe groups are assigned by the subsystem top
level and listed with the global registers.

The core side writes one 65-bit entry per core cycle into a 16-deep gray-coded
FIFO to the memory clock: the probe word, and with the block's last probe word
the trailer and a flag. The memory side writes the probe word and then the
trailer into its staging buffer, so the 17 words of a block cross in 16
entries.

Capture
~~~~~~~

A write of the arm bit starts a capture at memory word 0 when the memory side
is idle. The capture ends at the first of these:

- a host stop, which takes effect at the end of the running block, so the
  memory holds whole blocks;
- the block limit (at most 986,895 blocks, the whole 17-word blocks in 2^24
  words), after which the memory side discards what is still in flight;
- an overflow of the crossing into the memory clock, which ends the capture at
  once and sets the overflow status. The last block is then partial and has no
  trailer.

After the end the memory side pads the last burst with zero words. The status
gives the number of words written, rounded up to a burst of eight. Arming is
refused once the status shows a readback, and an arm written before that
waits for the readback to end. A readback is refused while a capture is armed,
running or ending (section "Trace registers").

Commands and status
~~~~~~~~~~~~~~~~~~~

The core side sends the arm, stop and readback commands one at a time through
a toggle handshake into the memory clock. The memory side sends its status
back through a second handshake, one word about every round trip of three
cycles of each clock. A word can leave the memory side after the core side has
sent a command but before the memory side has acted on it, so both sides keep
a sequence bit:

- the core side flips its bit when the handshake takes a command;
- the memory side flips its bit in the cycle in which it acts on a command,
  also on one that its mode ignores, and sends it in status bit 25;
- the status copy is current from the first word whose bit equals the core
  side's, and never while a command waits for the handshake.

Only a current copy sets the idle bit (0x01 bit 5), refuses a hand arm during
a readback and ends a capture at the block limit. A word sent before the
memory side took the last command still updates the other status bits but
starts, refuses and ends nothing. The limit bit of a capture therefore stays
set until the memory side takes the next arm, and it never ends the capture
that this arm starts, hand-armed or triggered. After a reset of the core or
the memory clock domain both bits restart from zero, and the copy is current
again from the first word sent after the release.

Readback
~~~~~~~~

The host writes the start word and then the word count (both multiples of
eight), and the memory side reads bursts into a 512-word buffer that feeds the
host clock through a gray-coded FIFO. The host bridge then returns exactly that
many words.

Staging buffers
~~~~~~~~~~~~~~~

Each staging buffer is a 512-word one-read one-write SRAM with a registered
read port. The read port addresses the word that the buffer offers next, so
the head is on the read data without a wait. The write buffer writes a pushed
word into the SRAM one memory cycle after the push, and the readback buffer
writes each word in the cycle in which it arrives from the memory.

A word written while the buffer holds no other unread word lands on the
address that the read port would take in that cycle. Each buffer predicts
this from its word count and keeps its read port off that word.

- The write buffer skips the read in that cycle, so its read data keeps the
  word read before. Its next burst starts at least ten memory cycles after the
  word was pushed, by when the read port has read the new head from the SRAM.
- The readback buffer passes the new word to the host crossing in the next
  cycle. Its read port takes the other of its two addresses, the word after
  the head when no word is taken in that cycle and the word being taken when
  one is. The buffer keeps a copy of each word that it writes and offers the
  copy in place of the SRAM data in the cycle after such a write.

Neither buffer therefore reads the word being written, and the words, their
order and every cycle at the memory pins and on the readback stream are the
same as with a read of the new word. The prediction uses the word count rather
than the addresses, so staging pointers that disagree with the count still
meet the written word, and that collision is counted in the global collision
count (0x06).

Ring capture
~~~~~~~~~~~~

A trigger arm (section "Event trigger") starts a capture in ring mode. It runs
like a hand-armed capture from memory word 0, with these differences:

- The ring holds R whole blocks. R is the block limit (0x06) rounded down to
  a multiple of eight, or 8 for a limit below eight. R blocks are 17R words,
  a whole number of bursts, so the ring ends on a block and a burst boundary
  at once. The largest ring is 986,888 blocks (16,777,096 words, 0.29 s).
- Block i of the capture, counted from 0 at the arm, is written to slot
  i mod R, which occupies words 17(i mod R) to 17(i mod R) + 16. The block
  limit does not end the capture, and the limit bit never sets.
- After the end the memory side completes the last burst with masked words
  (all four ``sdram_mask`` bits high), so the words after the last block keep
  what they held. A ring that has wrapped therefore holds R whole blocks.
- The words-written register gives the ring position P in bits 23:0, the
  word after the last burst written (a multiple of eight below 17R), and bit
  24 is set once the ring has wrapped.

The host reads P once the capture has ended and 0x01 bit 5 reads 1. With
F = floor(P / 17), the record is slots 0 to F - 1 if the ring has not
wrapped. After a wrap it is all R slots, oldest first from slot F to R - 1 and
then from 0 to F - 1. Readback starts and counts are multiples of eight, so
the host reads from word 8 x floor(17F / 8) to the ring end and then from word
0, and drops the words before word 17F. A ring capture that an overflow ends
has a partial last block without a trailer, and this rule does not find its
oldest block, so such a record is treated as lost.

The memory side must keep ring mode until it is idle again, because a core
reset also ends a ring capture and its pad must be masked as well.

Event trigger
~~~~~~~~~~~~~

The trigger (``trace_trigger``, instance ``trigger`` of ``trace_unit``) lets
the host set up a ring capture that a chosen event completes. The record then
holds what led to the event as well as what followed it, and the host does not
have to race the event.

Arming. A write of 0x08 with bit 31 set arms the trigger with the event number
and qualifier of that same write and the post-trigger count already in 0x09.
It is taken only if, in the cycle w in which the unit takes the write, 0x00
bit 0 reads 0 and 0x01 bit 5 reads 1. Otherwise the whole write is ignored.
An accepted arm sets the armed bit, clears the fired and disarmed-by-reset
bits, and starts a ring capture whose first probe word is that of cycle w + 2.
From the cycle after the write the armed trigger counts as a running capture
in every status bit and every check. 0x00 bit 0 reads 1, 0x01 bit 5 reads 0,
the words-written count restarts from 0 once the memory side has taken the
arm, and a hand arm, a readback and a second trigger arm are refused (section
"Trace registers").

Firing. The selected and qualified event pulse is taken by one register in
the trigger, and the latch follows in the next core cycle. The trigger fires
in the first core cycle x (the latch cycle) in which it is armed, that
register holds a pulse and the probe word of cycle x enters the record. A
latch cycle before w + 2, or one in which an overflow refuses the word, does
not fire. At the end of cycle x the trigger clears armed, sets fired and
latches:

===========  =====  ==========================================================
Register     Bits   Contents
===========  =====  ==========================================================
0x0b         19:0   slot S of the block that holds the probe word of cycle x,
                    0 to R - 1
0x0c         19:0   bits 19:0 of the core cycle count of cycle x, the count
                    that the trailers carry (counted from the core reset)
===========  =====  ==========================================================

The trigger fires at most once per arming. Later events leave the latch as it
is, and it keeps its value until the next firing or a core reset.

Post-trigger blocks. With N in 0x09 (0 to 1,048,575), the capture's last
block is the one N blocks after the event's block, in slot (S + N) mod R. The
core side issues the existing stop, so the capture ends with that block's
trailer. With N = 0 the event's block is the last one, also when x is its last
probe word. With N = R - 1 the ring starts with the event's block. A larger N
overwrites the event's block.

Disarming. The trigger stays armed until it fires or one of these ends the
arming:

- A stop write (0x00 bit 1). The trigger is disarmed at the end of the write's
  cycle, and the ring capture ends at the end of the first block whose last
  word is recorded after that cycle, as a hand stop does. A stop written after
  firing ends the capture at the earlier of that block and the post-trigger
  end.
- A memory reset seen in the core clock, or an overflow of the entry FIFO.
  The ring capture ends at once, or is withdrawn if the memory reset comes
  before it has started, and the disarmed-by-reset bit is set. An overflow
  counts here because a memory reset reaches the core side through the entry
  FIFO and through the far-reset synchronizer, and either can arrive a cycle
  first.
- A core reset, which includes the host reset command, a clock monitor trip
  and the board reset. Every trace register returns to its reset value, in
  which the disarmed-by-reset bit is set.

A reset of the fabric, observation or host clock domain alone leaves the
trigger and its capture as they are. The outcome of every meeting of these
requests, events and resets is tabled in the interface specification
(section "Trace trigger outcomes").

Finding the event. Let T be the timestamp in the trailer of slot S (word
17S + 16). The probe word of the latch cycle is word 17S + j, with
j = (C - T) mod 2^20 for C read from 0x0c, and j lies from 0 to 15. The
source pulse of the event is L probe words earlier, L being its latency in the
event table, in the block before when j < L.

Trigger events
~~~~~~~~~~~~~~

The trigger takes the same one-cycle pulse that increments the event's counter,
never the counter itself. The latency L runs from the core cycle of the source
pulse to the latch cycle. A tracker pulse passes one register in the tracker
(``tracker_events``) before the trigger, and the RAM collision flags and the
bank's counter events are registers already.

===  ========================  ===============================================  ======  =======  =========
No.  Event                     Source pulse                                     Clock   L        Qualifier
===  ========================  ===============================================  ======  =======  =========
0    write-back sent, the      ``tracker``: ``writeback_sent`` in a core cycle  core    2        set
     solve finished            with ``phase`` high, counter 0x12
1    solve dropped             ``tracker``: ``solve_dropped``, counter 0x13     core    2        set
2    pivot not positive        ``tracker``: ``solve_error``, counter 0x14       core    2        set
3    history overflow          ``tracker``: ``merge_overflow`` or               core    2        none
                               ``solve_overflow`` not zero, counter 0x15
4    history underflow         ``tracker``: ``merge_underflow`` or              core    2        none
                               ``solve_underflow`` not zero, counter 0x16
5    stale write-back          ``tracker``: ``writeback_stale``, counter 0x17   core    2        set
6    block discarded           ``tracker``: ``block_discarded``, counter 0x18   core    2        set
7    history recovered         ``tracker``: ``history_recovered``, counter      core    2        none
                               0x19
8    host pre-emption          ``coefficient_bank``: ``counter_event[0]`` not   core    1        none
                               zero, ``counter_host_preempt``
9    pending copy withdrawn    ``coefficient_bank``: ``counter_event[1]``,      core    1        none
                               ``counter_pending_withdrawn``
10   write-back dropped        ``coefficient_bank``: ``counter_event[2]``,      core    1        set
                               ``counter_writeback_dropped``
11   generation mismatch       ``coefficient_bank``: ``counter_event[3]``,      core    1        set
                               ``counter_generation_mismatch``
12   write-back deferred       ``coefficient_bank``: ``counter_event[4]``,      core    1        set
                               ``counter_writeback_deferred``
13   load deferred             ``coefficient_bank``: ``counter_event[5]``,      core    1        none
                               ``counter_load_deferred``
14   late expansion            ``gain_actuator`` of path p:                     core    1        path
                               ``late_expansion``, global 0x20 + p
15   table RAM collision       ``dpd_subsystem``: any of                        core    1        path
                               ``collision_registered[4p+3:4p]``, global
                               0x10 + p
16   bank RAM collision        ``dpd_subsystem``: any of                        core    1        none
                               ``collision_registered[19:16]``, global 0x14
17   transmit buffer           ``transmit_bridge`` of path p:                   fabric  3 to 5   path
     collision                 ``buffer_collision``, transmit 0x09 bits 23:16
===  ========================  ===============================================  ======  =======  =========

The tracker's counter terms change only at tracker clock edges, so the pulse is
the term in the core cycle with ``phase`` high, the cycle whose end the counter
counts. A RAM collision in cycle c raises its registered flag in c + 1, which
is the source pulse, and a transmit buffer collision in fabric cycle f raises
its flag in f + 2. Event numbers 18 to 31 select no event. A trigger armed with
one of them never fires, and its ring capture runs until a stop.

With the qualifier enable (0x08 bit 5) clear, every pulse of the selected event
fires, on any path. With it set:

- a ``set`` event fires only when ``{writeback_path, writeback_set}`` equals
  0x08 bits 7:6 and 12:8 in the cycle in which its pulse reaches the trigger.
  This bus is the tracker's ``block_set``, the set of the block, solve or
  write-back that the event concerns. It changes only when the tracker takes
  its next capture, at least two core cycles after the pulse of any of these
  events, so it still holds the event's set when the pulse arrives;
- a ``path`` event fires only for the path in bits 7:6, and the set bits are
  not used;
- for the other events the qualifier has no effect.

The qualifier is offered only where the set is on this one shared bus,
because carrying a set from every source would need a register and a compare
per source, and the budget below has no room for them. The merge pipeline's
overflow, underflow and recovery events and the bank's load events carry
their set elsewhere.

Transmit collisions reach the trigger without the counter copy of the
transmit window, which saturates at 255, restarts at a ``CLEAR`` or a fabric
reset and arrives with 2 to 9 core cycles of varying delay. Each transmit
bridge keeps ``collision_toggle`` in the fabric clock, reset with the bridge's
fabric side. It changes at the end of a fabric cycle in which
``buffer_collision`` is high, or a collision is waiting, unless it changed at
the end of either of the two cycles before. A collision that finds it held
waits in one bit for the next change. Each level therefore lasts at least
three fabric cycles (24.4 ns), longer than a core period (18.6 ns), and the
core sees every change. In the trigger the toggle passes the synchronizer
cell and one more register, and a change against the previous value is a
pulse of one core cycle. The core end catches a fabric reset in
``trigger.collision_catch_sync`` and takes it into the core clock through
``trigger.collision_reset_sync``, one register ahead of the toggle, so it sees
the reset no later than the toggle's return to 0. It takes no change while the
reset is seen and restarts its previous value from 0, so neither edge of a
fabric reset is an event. A collision in the first fabric cycles after a
fabric reset is latched at most five core cycles after the later of the
toggle's change and the core end's release, which follows the fabric release
by three to four core cycles.

The latency of event 17 counts from the core cycle that holds the fabric edge
ending the flag's cycle, which is also the toggle's edge. The synchronizer
output changes two or three core cycles after that cycle, the extra register
one cycle later, the trigger's register takes the pulse in the cycle of that
change, and the latch follows, which gives 4 to 5 cycles. A toggle held by a collision in the two fabric
cycles before moves by up to two fabric cycles (16.3 ns), which gives up to
one more core cycle.

The trace memory's own collision is not offered. The staging buffers never
read the word being written in normal operation, so the flag only shows a
fault of their pointers, and its count stays in the global window (0x06).

Trigger size
~~~~~~~~~~~~

The trigger with every cell that it adds in the trace unit, the tracker, the
bank and the transmit bridges must stay under a tenth of the trace unit's own
logic, measured alone before the change, and it adds no block RAM. The trace
unit alone gave 2,437 LUT4s (nextpnr's total, carry halves included) and 2,308
flip-flops (``make -C rtl/trace/tests ooc`` at commit 12bdd66), so the limits
are 243 LUTs and 230 flip-flops. The state that this section asks for comes to
about 182 flip-flops:

================================================  ==========
Part                                              Flip-flops
================================================  ==========
Settings, 0x08 bits 12:0 and 0x09                 33
Armed, fired, disarmed by reset, the hit          4
Latched slot and cycle count                      40
Slot counter and post-trigger count               40
Collision toggles, fabric side (4 per path)       16
Their core ends and the reset synchronizers       20
Tracker event register                            8
Memory side, ring length, ring mode and pad mask  21
Total                                             182
================================================  ==========

The LUTs are the tighter limit. The two 20-bit counters with their compares,
the five new read registers and the memory side's ring wrap take most of them,
and we expect about 200. The slot counter is not needed after firing, so it
can count the post-trigger blocks and save 20 flip-flops and a counter.

Memory controller
~~~~~~~~~~~~~~~~~

The controller runs the two x16 parts as one 32-bit rank at 100 MHz with burst
length 8, CAS latency 3 and one open row per bank. Word address bits 8:0 are the
column, 10:9 the bank and 23:11 the row. Consecutive bursts to the open row
follow each other without a gap. The mask pins are low except for the masked
pad words of a ring capture, where all four are high. The timing parameters
below are assumed figures for a 100 MHz part, rounded up to whole cycles.

===================  =======  ==========
Parameter            Cycles   Assumed
===================  =======  ==========
Power-up wait        20,000   200 us
tRP                  2        20 ns
tRCD                 2        20 ns
tRFC                 7        70 ns
tWR                  2        20 ns
tMRD                 2        20 ns
Refresh interval     750      7.5 us
===================  =======  ==========

The read latency (``READ_LATENCY``, set through the subsystem's
``SDRAM_READ_LATENCY``) follows from the memory interface budget in "Clocks,
resets and crossings".

Capture rate and depth
~~~~~~~~~~~~~~~~~~~~~~

A probe word every core cycle is 53.76 M x 4 = 215 MB/s, and the trailer adds
1/16, so the unit writes 228.5 MB/s. The memory is 32 bits wide at 100 MHz,
400 MB/s at the pins. With the 70% efficiency of the requirements it gives
280 MB/s, which leaves 51 MB/s of margin. Sequential writes do better: a row
of 512 words costs about 9 cycles of precharge and activate and a refresh
about 20 cycles every 750, so the controller reaches about 95%. The 64 MB of
memory holds 64 x 2^20 / 228.5 MB/s = 0.29 s of capture.
