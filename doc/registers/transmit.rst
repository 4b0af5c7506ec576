Transmit registers
~~~~~~~~~~~~~~~~~~

Window 0x0400. The statistics are kept in the fabric clock and copied into the
core clock through a toggle handshake whenever the previous copy has been
taken, which is every three to five core cycles, and a read returns the latest
copy. Each copy reaches the core at most four core cycles after it is taken,
so a read returns fabric counts that are at most nine core cycles old. The
drop counts are kept in the core clock. Counters saturate.

=============  =====  ======  =====  ============  ==========================================
Offset         Bits   Access  Reset  Reset         Meaning
                              value  source
=============  =====  ======  =====  ============  ==========================================
0x00 + p       9:0    R       0      core, fabric  ``OCCUPANCY``, samples in the buffer of
                                                   path p
0x00 + p       25:16  R       0      core, fabric  ``OCCUPANCY``, peak since the last clear
0x04 + p       15:0   R       0      core, fabric  ``ERRORS``, underruns of path p (samples
                                                   sent as zero, and bursts with no symbol)
0x04 + p       31:16  R       0      core, fabric  ``ERRORS``, overflows of path p (samples
                                                   dropped at a full buffer)
0x08           0      W       0      core          ``CLEAR``, writing 1 clears the peaks and
                                                   every counter of this window
0x09           3:0    R       0      core, fabric  ``TIMING``, timestamp modulo 16 at the
                                                   last descriptor arrival
0x09           15:8   R       0      fabric        ``TIMING``, descriptors that arrived with
                                                   events of the one before still pending
0x09           23:16  R       0      fabric        ``TIMING``, fabric cycles with a buffer
                                                   collision on any path
0x0a           8p+7:  R       0      core          ``DROPS``, samples of path p that found
               8p                                  the crossing FIFO full or restarting
                                                   after a reset
=============  =====  ======  =====  ============  ==========================================

A core reset clears the core copy, and the window answers status 2 until the
first copy sent after the release arrives. While the status crossing restarts
after a fabric reset, the copy reads zero, the values of the restarted fabric
side, until the first copy sent after the reset arrives. The fabric sides of the bridges and of the burst control take the
core reset too, so the fields with both sources restart from zero. The
descriptor overrun and collision counts of ``TIMING`` bits 15:8 and 23:16 take
only the fabric reset and come back unchanged with the first copy after a
core reset. ``DROPS`` takes only the core reset, and it counts the samples that
meet the crossing from three core cycles after a fabric reset asserts until the
crossing's reset exchange has ended.

``CLEAR`` clears ``DROPS`` at the end of the cycle of the write, together with
a drop counted in that cycle. The fabric counts are cleared when the command
has crossed, and the copy shows them cleared at most 13 core cycles after the
write. A fabric event is lost with the clear when it is counted in the fabric
cycle of the clear. Underruns and overflows are counted one fabric cycle after
they occur, so one in the cycle before the clear is lost. A buffer collision in
fabric cycle c raises its flag in cycle c + 2, because the flag is compared on
registered addresses and registered again, and it is counted in that cycle. A
collision one cycle before the clear is therefore kept, and one two cycles
before it is lost.

``TIMING`` bits 3:0 hold the timestamp modulo 16 at the arrival. A descriptor
is accepted from 4 to 19 cycles after its tick, so an arrival 16 to 19 cycles
after the tick reads as 0 to 3. The derived arrival is 10 to 14 cycles after
the tick and the same after every relock of one board, so a value outside 10
to 14 points to a clock problem. In normal operation every underrun,
overflow, overrun, collision and drop counter stays at zero, and the peak
occupancy stays below 300.
