Trace registers
~~~~~~~~~~~~~~~

Window 0x0600. Every register is cleared by the core reset.

=======  ===========  ======  =======  ===============================================
Offset   Field        Access  Reset    Meaning
=======  ===========  ======  =======  ===============================================
0x00     0            W       0        arm, starts a capture when the memory is idle
0x00     1            W       0        stop at the end of the running block
0x00     0            R       0        capture running
0x00     6:4          RW      0        probe group
0x01     0            R       1        memory side busy (capture, drain or readback)
0x01     1            R       0        block limit reached
0x01     2            R       0        overflow ended the capture
0x01     3            R       0        readback running
0x01     4            R       0        memory initialized
0x01     5            R       0        idle, a new command is accepted
0x02     25:0         R       0        words written, in bursts of eight
0x03     15:0         R       0        core cycles lost to overflow
0x04     23:0         RW      0        readback start word, bits 2:0 ignored
0x05     23:0         W       -        readback word count, starts the readback
0x06     19:0         RW      986895   block limit, 0 selects the maximum
=======  ===========  ======  =======  ===============================================
