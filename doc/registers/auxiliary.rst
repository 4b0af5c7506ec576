Auxiliary registers
~~~~~~~~~~~~~~~~~~~

Addresses 0x8000 and up go to the board through the subsystem's auxiliary
port. On the board they reach the symbol source, a 2,048-sample waveform memory
per path (``fpga/symbol_source.sv``) that stands in for the chip's front end.
The waveforms are not reset. The access logic is reset by the board reset and
the core PLL lock.

=================  =====  ======  =====  ======  ======================================
Address            Bits   Access  Reset  Reset   Meaning
                                  value  source
=================  =====  ======  =====  ======  ======================================
0x8000 + 0x800 p   31:0   RW      none   none    ``WAVEFORM``, sample i of path p as
+ i                                              ``{I[15:0], Q[15:0]}``
0xa000             15:0   RW      0      board   ``COLLISIONS``, cycles in which a host
                                                 write and a symbol read met on one
                                                 address. A write clears it
=================  =====  ======  =====  ======  ======================================

Other addresses read as zero and ignore writes. Every access is answered two
core cycles after it is taken. The scheduler reads sample ``source_index`` of
all four paths with ``source_read`` and receives it exactly two core cycles
later. A host write to the sample being read in the same cycle returns the new
sample and counts a collision. A host read of that sample returns the stored
word and is no collision.
