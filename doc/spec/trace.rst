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
trailer    27:20       events seen in the 16 cycles of the block, one bit each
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

Readback
~~~~~~~~

The host writes the start word and then the word count (both multiples of
eight), and the memory side reads bursts into a 512-word buffer that feeds the
host clock through a gray-coded FIFO. The host bridge then returns exactly that
many words.

Memory controller
~~~~~~~~~~~~~~~~~

The controller runs the two x16 parts as one 32-bit rank at 100 MHz with burst
length 8, CAS latency 3 and one open row per bank. Word address bits 8:0 are the
column, 10:9 the bank and 23:11 the row. Consecutive bursts to the open row
follow each other without a gap. The timing parameters below are assumed
figures for a 100 MHz part, rounded up to whole cycles.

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
