Trace registers
~~~~~~~~~~~~~~~

Window 0x0600. Every register is cleared by the core reset, which the host
reset command and the board reset include. A memory reset holds the status
copy (0x01 bits 0, 1, 3 and 4, and 0x02) at its reset values until the first
copy sent after the release arrives, and one that ends an armed trigger
changes bits 0 and 2 of 0x0a. No other reset clears a register.

=======  ===========  ======  =======  ===============================================
Offset   Field        Access  Reset    Meaning
=======  ===========  ======  =======  ===============================================
0x00     0            W       0        arm, starts a capture when the memory is idle
0x00     1            W       0        stop at the end of the running block
0x00     0            R       0        capture armed or running, the armed
                                       trigger's ring capture included
0x00     6:4          RW      0        probe group, set by every write to 0x00
0x01     0            R       1        memory side busy (capture, drain or readback)
0x01     1            R       0        block limit reached, never in a ring capture
0x01     2            R       0        overflow ended the capture
0x01     3            R       0        readback running
0x01     4            R       0        memory initialized
0x01     5            R       0        idle, a new command is accepted
0x02     25:0         R       0        words written, in bursts of eight. In a
                                       ring capture bits 23:0 give the ring
                                       position and bit 24 is set once the ring
                                       has wrapped
0x03     15:0         R       0        captures ended by an overflow
0x04     23:0         RW      0        readback start word, bits 2:0 ignored
0x05     23:0         W       -        readback word count, bits 2:0 ignored, starts
                                       the readback
0x06     19:0         RW      986895   block limit, 0 and values above 986,895
                                       select the maximum. Sets the ring length
                                       and reads back the limit in force,
                                       986,895 after a write of 0 or of a value
                                       above it
0x08     4:0          RW      0        trigger event number (section "Trigger
                                       events")
0x08     5            RW      0        qualifier enable
0x08     7:6          RW      0        qualifier path
0x08     12:8         RW      0        qualifier set
0x08     31           W       0        arm the trigger, reads 0
0x09     19:0         RW      0        post-trigger blocks N
0x0a     0            R       0        trigger armed
0x0a     1            R       0        trigger fired
0x0a     2            R       1        trigger disarmed by reset
0x0b     19:0         R       0        latched slot of the event's block
0x0c     19:0         R       0        latched core cycle count, bits 19:0
=======  ===========  ======  =======  ===============================================

Bits 0, 1, 3 and 4 of 0x01 and the count of 0x02 are a copy of the memory
side's status, refreshed through a toggle handshake about every round trip of
three cycles of each clock. Bit 5 is high only when the last copy was sent
after the memory side took the last command and shows the memory side idle
and initialized (section "Commands and status").

The write of 0x00 is decoded in this order, and only the first case that
applies acts:

1. Bit 0 set, and no capture armed or running, and no readback seen in a
   current status copy: the capture is armed. It starts when bit 5 of 0x01
   would read 1, so an arm during a drain or before the memory is initialized
   waits.
   The overflow bit is cleared.
2. Bit 1 set and an arm waiting: the arm is withdrawn.
3. Bit 1 set and a capture running: the capture stops at the end of the first
   block whose last word is recorded after the cycle of the write and after
   the memory side has taken the arm.

A write with both bits set therefore arms an idle unit, withdraws a waiting
arm and stops a running capture. A stop that finds the trigger armed also
disarms it. An arm while a capture runs or while the
status copy shows a readback, and a stop while nothing is armed or running,
are ignored. An arm written after a readback command but before the status copy
shows the readback running is held, and the capture starts when the readback
has ended. The probe group applies from the core cycle after the write, also
during a capture. An arm after a capture that ended at the block limit starts
a new capture that runs to its own end. Bit 1 of 0x01 reads 1 until a status
copy sent after the memory side took that arm has arrived.

A write of 0x05 starts the readback only when bit 5 of 0x01 reads 1 and no
capture is armed, running or ending. Otherwise it is ignored. The block limit
and the readback start are taken with the command, so a write of 0x06 during a
hand-armed capture applies to the next one.

A capture ends at once on an overflow of the entry FIFO, which sets bit 2 and
adds one to 0x03. A memory reset during a capture ends it in the same way,
because the entry FIFO refuses entries from three core cycles after a memory
reset asserts until its reset exchange has ended.

A write of 0x08 or 0x09 while 0x00 bit 0 reads 1 is ignored, and so is a
write of 0x06 while a ring capture is armed or running. The trigger's settings
and the ring length therefore stay fixed from the trigger arm to the end of
its capture. A write of 0x08 with bit 31 clear sets bits 12:0 only. A write
with bit 31 set is taken whole, settings and arm, only when 0x01 bit 5 also
reads 1, and is ignored whole otherwise (section "Event trigger"). The host
can tell an ignored arm from 0x0a bit 0.

The trigger status changes at the end of the cycle of its cause:

=========================================  =======  =======  ================
Cause                                      Armed    Fired    Disarmed by
                                                             reset
=========================================  =======  =======  ================
core reset (reset value)                   0        0        1
trigger arm taken                          1        0        0
event fires                                0        1        unchanged
stop write while armed                     0        0        unchanged
memory reset or overflow while armed       0        0        1
=========================================  =======  =======  ================

0x0b and 0x0c hold their values from one firing to the next, so they are
valid only while 0x0a bit 1 reads 1. A memory reset or an overflow after the
firing leaves the fired bit and the latch as they are, but it ends the capture
early and clears the ring position.
