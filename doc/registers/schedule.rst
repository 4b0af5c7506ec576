Scheduler registers
~~~~~~~~~~~~~~~~~~~

Window 0x0100. The schedule is a table of up to 64 entries, two words each,
held in a generic SRAM that no reset clears. The control registers belong to
the configuration, so a datapath reset after a relock restarts the programmed
schedule without host action. Table reads take one more core cycle than
register reads.

After ``RUN`` is set, after power-on and after every datapath reset, the
scheduler fetches entries 0 and 1, waits for a unit start and runs a
preparation slot of 48 units with no path enabled, in which the tables of
entry 0 are expanded. After a stop, that unit start comes at least 26 units
after the boundary that ended the schedule. Entry 0 transmits from the
following boundary, and the entries follow in order, wrapping after ``LENGTH``
entries. Clearing ``RUN`` lets the slot in progress finish. At the boundary
that ends it the scheduler sends an idle burst descriptor (no burst, no path,
every amplifier off, the switch in receive) and no ``slot_boundary``, so each
slot-timed output goes idle at ``T_b + 672`` plus its own delta, after the
last burst has been played (section "Start and stop").

=============  =====  ======  =====  ======  ==========================================
Offset         Bits   Access  Reset  Reset   Meaning
                              value  source
=============  =====  ======  =====  ======  ==========================================
0x00           0      RW      0      config  ``RUN``, run the schedule
0x01           0      R       0      run     ``STATUS``, running
0x01           1      R       0      run     ``STATUS``, past the preparation slot
0x01           13:8   R       0      run     ``STATUS``, entry of the running slot
0x01           16     R       0      config  ``STATUS``, an entry broke the rules
                                             below and ran idle. Any write to 0x01
                                             clears bits 18:16
0x01           17     R       0      config  ``STATUS``, a boundary found the
                                             descriptor crossing busy
0x01           18     R       0      config  ``STATUS``, a host write and an entry
                                             fetch met on one table word
0x02           6:0    RW      1      config  ``LENGTH``, entries in the schedule, 1 to
                                             64. 0 acts as 1 and values above 64
                                             act as 64
0x03           9:0    RW      0      config  ``AMPLIFIER_DELTA``, signed lead (negative)
                                             or lag of the amplifier enables in fabric
                                             cycles, read back sign-extended
0x04           9:0    RW      0      config  ``SWITCH_DELTA``, the same for the
                                             transmit/receive switch
0x05           9:0    RW      0      config  ``SELECT_DELTA``, the same for the
                                             observation path select
0x06           31:0   R       0      run     ``SLOT_COUNT``, slots started since
                                             the last core or fabric reset,
                                             preparation slots excluded
0x80 + 2e      11:0   RW      none   none    ``ENTRY_TIMING``, slot length L in units
0x80 + 2e      27:16  RW      none   none    ``ENTRY_TIMING``, symbol length N in
                                             samples
0x81 + 2e      7:0    RW      none   none    ``ENTRY_CONTROL``, power level, 0 to 224.
                                             Above 224 acts as 224
0x81 + 2e      11:8   RW      none   none    ``ENTRY_CONTROL``, path enables
0x81 + 2e      12     RW      none   none    ``ENTRY_CONTROL``, observe
0x81 + 2e      14:13  RW      none   none    ``ENTRY_CONTROL``, observed path
0x81 + 2e      16     RW      none   none    ``ENTRY_CONTROL``, transmit (switch high)
=============  =====  ======  =====  ======  ==========================================

An entry must have L of at least 48, N from 1 to 2,048 and N at most 7 L.
Otherwise it runs as an idle slot of L units (at least 48) with no path, no
observation and the switch in receive, and ``STATUS`` bit 16 is set. A path
transmits only when its enable and the transmit bit are both set. A slot in
which no path transmits reads no symbol, plays no burst and leaves the frame
lane low. An entry is fetched two slots before it runs, so a table write takes
effect within two slots. Each table word keeps bits 27:0 as written and reads
bits 31:28 as zero. Bits outside the fields have no effect.

The interpolation weights are only valid on the grid (power 0 to 224,
temperature 0 to 96). A stored power level above 224 is read as 224 when the
entry is fetched, and the sensor temperature is limited to 96 where it is
taken at the boundary, so ``expand_power`` and ``expand_temperature`` never
leave the grid. The stored word and its read-back keep the value written. The
deltas must only change while the schedule is stopped (``STATUS`` bit 0 reads
0).

The reset source run is the core reset or the fabric reset, either of which
restarts the slot sequence. ``SLOT_COUNT`` is not cleared when ``RUN`` is
cleared and set again.

Where a host access meets the sequence in one cycle, the outcome is this:

* A boundary uses ``RUN`` as it stood before the cycle, so a write that
  clears ``RUN`` in the cycle of a boundary lets that boundary start its slot,
  and the slot ends with the next boundary.
* A new ``LENGTH`` applies from the next entry fetch. The entry that follows
  one at or beyond the new length is entry 0.
* An entry fetch reads the entry's two words in consecutive cycles. A host
  write to one of them in the fetch's cycle is returned to the fetch and sets
  ``STATUS`` bit 18. A write that lands between the two reads gives a fetched
  entry with one old and one new word, each whole. A host read meeting a fetch
  is no collision.
* A write to 0x01 clears bits 18:16 at the end of its cycle, and a flag raised
  in that same cycle is lost with them.
