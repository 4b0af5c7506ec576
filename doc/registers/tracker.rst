Tracker registers
~~~~~~~~~~~~~~~~~

Window 0x0300. The port runs on the tracker's half-rate clock, and an access
is answered within three tracker cycles. The settings belong to the
host-programmed configuration, so only the power-on and host resets clear
them. The core reset clears the status, the counters and the history read
registers. Every counter is 16 bits, saturates, and is cleared by a write to
its register whatever the data.

=======  ===========  ======  ======  ==============  ==================================================
Offset   Field        Access  Reset   Cleared by      Meaning
=======  ===========  ======  ======  ==============  ==================================================
0x00     0            RW      0       configuration   enable, the tracker takes a block when it is free
0x01     16:0         RW      63488   configuration   forgetting factor L, history scaled by L / 2^16
                                                      per merged block. A write above 65,536 stores
                                                      65,536
0x02     5:0          RW      20      configuration   regularization R, 2^R on the diagonal
0x03     3:0          RW      4       configuration   solve interval S, blocks merged into a set
                                                      between its solves. 0 acts as 1
0x04     11:0         RW      0       configuration   ``capture_delay`` sent with ``capture_start``
0x05     3:0          R       0       core            sequencer state, 1 is waiting for an observed slot
0x05     4            R       0       core            capture armed, from the arming of a capture
                                                      until its block is queued for the merge or
                                                      the capture is given up
0x05     5            R       0       core            lag search, basis or block sums running
0x05     6            R       0       core            solve running
0x05     7            R       1       core            history recovery after a reset running
0x05     8            R       0       core            history read complete
0x06     6:0          R       0       core            last merged block, path x 32 + set, shown once its
                                                      last entry is written
0x06     14:7         R       0       core            its blend generation
0x06     19:15        R       0       core            its loop lag
0x10     15:0         R       0       core            blocks merged, counted when the last entry is
                                                      written. A merge cut by a datapath reset is not
                                                      counted
0x11     15:0         R       0       core            solves started
0x12     15:0         R       0       core            write-backs sent
0x13     15:0         R       0       core            ``counter_solve_dropped``, solves without
                                                      write-back after a bad pivot or saturation
0x14     15:0         R       0       core            ``counter_solve_error``, pivots not positive
0x15     15:0         R       0       core            ``counter_hfp_overflow``
0x16     15:0         R       0       core            ``counter_hfp_underflow``
0x17     15:0         R       0       core            ``counter_stale_generation``, write-backs dropped
                                                      when 254 or more boundaries have passed since
                                                      the captured slot started
0x18     15:0         R       0       core            ``counter_block_discarded``
0x19     15:0         R       0       core            ``counter_history_recovered``
0x1a     15:0         R       0       core            captures given up (no symbol sample 0 before
                                                      the next boundary, the start not sent, dropped,
                                                      ignored or taken by a reset, a first-sample
                                                      flag of another window, the window not
                                                      complete within 32,767 core cycles, the
                                                      observation lock lost or the fabric domain
                                                      reset)
0x1b     15:0         R       0       core            SRAM collisions inside the tracker
0x20     7:0          RW      0       core            history read, entry address (0 to 151)
0x20     14:8         RW      0       core            history read, path x 32 + set. A write starts
                                                      the read
0x21     31:0         R       0       core            entry bits 31:0 (sign and magnitude of the
                                                      imaginary part)
0x22     31:0         R       0       core            entry bits 63:32 (sign and magnitude of the
                                                      real part)
0x23     7:0          R       0       core            entry exponent
0x23     31           R       0       core            the read is complete
=======  ===========  ======  ======  ==============  ==================================================

Reads of other offsets return zero and writes to them are ignored.

A clearing write takes effect at the end of the tracker cycle in which the
port samples it, and an event counted in that same tracker cycle is lost with
it. The settings act from the tracker cycle after the write. A merge reads L
for each entry and a solve copy reads R for each diagonal entry, so a write of
0x01 or 0x02 while one of them runs splits that operation between the old and
the new value. Such writes should be made with the enable clear and status
bits 5 and 6 low. Clearing the enable stops only the arming of new captures. A
capture that is already armed, and the block, solve and write-back that follow
from it, run to their end. ``capture_delay`` is taken with each
``capture_start``, so a new value applies to the next capture.

A history read takes the history RAM in a tracker cycle in which the merge
pipeline issues no entry. The issue logic starts an operation only in a cycle
after the last entry of the previous one, and the read is served in that
cycle. A read therefore waits for the rest of at most one operation, 152
tracker cycles, and its complete bit (0x23 bit 31) follows within five tracker
cycles. This holds when the 128 owed clears of a reset or of a series of host
loads run back to back (128 x 153 tracker cycles), because each of them leaves
the same gap. Software should still poll the complete bit rather than count on
the bound. The tracker testbench reads an entry while 128 clears issue and
requires the complete bit within 2 x (152 + 8) + 16 core cycles.

A write of 0x20 clears the complete bit and replaces a read that is still
waiting. A read that the history RAM has already served still delivers its
entry, which then shows as complete until the new read delivers its own. The
host should therefore wait for the complete bit before it writes 0x20 again.

Tracker ports
~~~~~~~~~~~~~

The tracker runs on the core clock divided by two. The divider's ``phase`` is
high in the core cycle that ends a tracker cycle. Everything that arrives from
the datapath is captured in core-clock logic, so a one-cycle pulse or a word
shown for one core cycle is never lost. Only the register bus and the
write-back port run on the tracker clock.

======================  ==========  ==============================================================
Inputs                  Captured    Use
======================  ==========  ==============================================================
``slot_*``              core clock  at ``slot_boundary``, the slot is taken for a capture
                                    if it is observed, the observed path is enabled and the
                                    symbol has at least 80 samples
``tables_ready``        core clock  of the observed path, low at ``slot_boundary`` means a
                                    late expansion, and the slot is not taken
``observation_locked``  core clock  capture gate, ``observation_locked_at_core`` and
                                    ``fabric_reset_n_at_core`` from the reset control, each
                                    synchronized once more. No slot is taken while it is low, and
                                    a capture that is waiting for its symbol or receiving its
                                    window is given up when it falls
``actuator_*``          core clock  symbol samples 16 to 79 of the observed path
``capture_ready``       core clock  no ``capture_start`` is sent while the previous start is
                                    pending, and a start that meets it low gives the capture up
``capture_outcome*``    core clock  resolves the pending start, and anything but ``opened`` with
                                    the start's own number gives the capture up
``observed_*``          core clock  the 128 samples from the first-sample flag of the start's own
                                    window number
``blend_*``             core clock  every word of the next slot's blend, one per cycle
``history_clear*``      core clock  clear request and ``history_dirty`` flag of the set, and
                                    the discard of a block of that set
``bus_*``               tracker     sampled at the end of every tracker cycle and held by
                                    the bus until ``bus_ready``
``writeback_ready``     phase high  taken only in the core cycle in which
                                    ``writeback_valid`` is high
======================  ==========  ==============================================================

The outputs on the tracker clock are qualified by the phase:

* ``bus_ready`` is high for exactly one core cycle, the one with ``phase``
  high, and ``bus_read_data`` is valid in it. An access is answered within
  three tracker cycles.
* ``writeback_valid`` is high only in core cycles with ``phase`` high. The bank
  takes the word if ``writeback_ready`` is high in that same cycle. Otherwise
  the word is shown again two core cycles later. A word is therefore never
  taken twice, and ``writeback_ready`` in a cycle with ``phase`` low has no
  effect.
* ``capture_start`` is a core-clock pulse of one cycle, and ``capture_delay``
  is the setting at offset 0x04. The capture takes its window number from
  ``capture_number`` in the same cycle.

The bank may send ``history_clear`` in any core cycle, including two or more
consecutive ones. It keeps a clear on the port while the core write block is
high, and the tracker takes a clear only in a cycle with the block low. Each
clear taken sets the clear request of its set in core-clock logic, and a pulse that meets the tracker's own release of the request in the
same cycle wins, so every clear is taken. The tracker testbench sends clears of
all 128 sets in consecutive core cycles and requires every history to be
cleared and no request to be left over.
