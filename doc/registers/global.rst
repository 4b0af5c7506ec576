Global registers
~~~~~~~~~~~~~~~~

Window 0x0000, in ``rtl/host/global_registers.sv``. The control bits and the
counters are cleared only by the configuration reset (board reset and the host
reset command), so they survive a relock. The memory collision count lives in
the memory clock and is cleared by the memory reset. The counters saturate at
0xffff. Addresses not listed read zero and ignore writes.

=========  =====  ======  ===========  =============  =========================================
Offset     Bits   Access  Reset        Cleared by     Meaning
=========  =====  ======  ===========  =============  =========================================
0x00       31:0   R       0x44504434   none           identification
0x01       31:0   R       0x00010000   none           version 1.0
0x02       0      W       0            configuration  clear every counter of this window
                                                      except 0x06, reads 0
0x02       1      RW      0            configuration  hold the fabric domain in reset
0x02       2      RW      0            configuration  hold the observation domain in reset
0x02       3      RW      0            configuration  hold the memory domain in reset
0x03       0      R       0            configuration  converter PLL locked
0x03       1      R       0            configuration  core PLL locked
0x03       2      R       0            configuration  memory PLL locked
0x03       3      R       0            configuration  observation clock running
0x03       4      R       1            configuration  clock monitor tripped, from the trip
                                                      until five window ends in band
0x03       5      R       0            configuration  monitor has released the port resets
0x03       8      R       0            none           fabric domain in reset
0x03       9      R       0            none           observation domain in reset
0x03       10     R       0            none           memory domain in reset
0x04       15:0   R       0            configuration  clock monitor trips after power-on,
                                                      each rise of 0x03 bit 4, so a loss
                                                      while bit 4 is still set is not
                                                      counted again
0x05       15:0   R       0            configuration  core datapath reset releases, 1 after
                                                      power-on
0x06       15:0   R       0            memory         cycles with a trace memory collision
0x10+p     15:0   R       0            configuration  table RAM collisions of actuator p
                                                      (p = 0 to 3), every RAM counted
0x14       15:0   R       0            configuration  coefficient bank RAM collisions
0x20+p     15:0   R       0            configuration  late expansions of path p (p = 0 to 3)
=========  =====  ======  ===========  =============  =========================================

The status bits 5:0 pass through the synchronizer cell into the core clock.
Bits 10:8 come from the reset controller's far resets in the core clock. Bits 0
to 2, 4 and 5 of 0x03 leave their normal values only while the core reset is
held, when every access answers status 2, so a host learns of a clock problem
from 0x04 and 0x05.

The counters are incremented at the end of the cycle that counts them. A
table or bank RAM flag is registered once before it is counted, so a
collision in cycle c is counted at the end of cycle c + 1, and a cycle in
which several RAMs of one group flag adds one for each of them. A late
expansion is counted at the end of the cycle of its pulse. The clearing write
of 0x02 bit 0 takes effect at the end of the cycle after the write, and its
count of zero holds for that cycle:

* a collision in the cycle of the write or earlier is cleared, and one in the
  cycle after the write is kept;
* a late expansion, a clock monitor trip or a core reset release counted in
  the cycle after the write is cleared with it.

0x06 counts the memory-clock cycles in which either trace staging buffer
flagged a collision, a read and a write of the same word in one cycle. Each
buffer's flag is compared on registered addresses and registered again, so a
collision in memory cycle m is counted at the end of cycle m + 3 and reaches
the core clock through the gray code one to two core cycles later. The
buffers keep their read ports off the word being written (section "Staging
buffers" of the trace specification), so the count stays at zero through
every capture, drain, pad and readback. A count shows staging pointers that
disagree with the buffer's word count, and every cycle of such a collision is
counted.

Trace probes and events
~~~~~~~~~~~~~~~~~~~~~~~

The subsystem top level assigns the trace unit's eight probe groups and eight
event bits (section "Trace record").

=====  ===========================================================================
Group  Probe word
=====  ===========================================================================
0-3    ``actuator_sample`` of path 0 to 3
4      ``observed_sample`` from the observation bridge
5      ``source_sample`` of path 0
6      bit 31 ``slot_boundary``, 30 ``expand_request``, 29 ``symbol_valid``,
       28 ``symbol_first``, 27:24 ``tables_ready``, 23:20 ``slot_path_enable``,
       19:16 ``actuator_valid``, 15 ``observed_valid``, 14 ``capture_start``,
       13 history clear taken, 12 write-back word taken, 10:0 ``symbol_index``
7      bits 30:29 ``writeback_path``, 28:24 ``writeback_set``, 23:20
       ``writeback_index``, 19:0 the I part of ``writeback_delta``
=====  ===========================================================================

=====  ===========================================================================
Event  Seen in the block when
=====  ===========================================================================
0      any path pulsed ``late_expansion``
1      any actuator table RAM flagged a collision
2      any coefficient bank RAM flagged a collision
3      a ``history_clear`` was taken by the tracker
4      a write-back word was taken by the bank
5      ``slot_boundary``
6      ``capture_start``
7      ``expand_request``
=====  ===========================================================================
