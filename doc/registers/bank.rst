Bank registers
~~~~~~~~~~~~~~

Window 0x0200. The host loads a set by writing its 16 words into the staging
buffer and then writing the load command. The bank moves the buffer into the
spare copy of the set in one burst of 16 core cycles, and the copy commits at
the next ``expand_request`` (section "Coefficient bank ordering"). Staging
words and the temperature register belong to the configuration, so only the
power-on and host resets (configuration reset) clear them. The core reset
clears only the access logic. No reset clears the coefficient copies or the
tracker's histories. A set's coefficients and history are undefined until a
host load of the set commits after power-on or a host reset, so every set that
the schedule blends must be loaded first.

=============  =====  ======  =====  ======  ==========================================
Offset         Bits   Access  Reset  Reset   Meaning
                              value  source
=============  =====  ======  =====  ======  ==========================================
0x00 to 0x0f   17:0   RW      0      config  ``STAGING_I``, I part of staging word n
0x10 to 0x1f   17:0   RW      0      config  ``STAGING_Q``, Q part of staging word n
0x20           4:0    RW      0      config  ``LOAD``, set number. A write starts the
                                             load of the staged words
0x20           9:8    RW      0      config  ``LOAD``, path
0x20           31     R       0      config  ``LOAD``, load waiting or bursting
0x21           0      R       0      config  ``STATUS``, load waiting or bursting
0x21           1      R       0      core    ``STATUS``, expansion in progress
0x21           7:4    R       0      core    ``STATUS``, ``tables_ready`` of paths 0 to 3
0x21           8      R       0      core    ``STATUS``, write-back port between words
                                             0 and 15 of a write-back
0x22           6:0    RW      0      config  ``TEMPERATURE``, temperature axis value, 0
                                             to 96 in 1/32 of a grid step. A value
                                             above 96 is taken as 96
0x22           8      RW      1      config  ``TEMPERATURE``, use bits 6:0 in place of
                                             ``expand_temperature``
0x30           15:0   RW      0      config  ``counter_host_preempt``
0x31           15:0   RW      0      config  ``counter_pending_withdrawn``
0x32           15:0   RW      0      config  ``counter_writeback_dropped``
0x33           15:0   RW      0      config  ``counter_generation_mismatch``, write-backs
                                             discarded at word 0 because
                                             ``writeback_generation`` differs from
                                             the set's generation, and write-backs
                                             broken by a word out of order
0x34           15:0   RW      0      config  ``counter_writeback_deferred``
0x35           15:0   RW      0      config  ``counter_load_deferred``
0x36           15:0   RW      0      config  ``counter_late_expansion``, late expansions
                                             of all four actuators
0x80 to 0xff   15:0   R       0      config  ``SET_STATE``, written mask of set
                                             (offset - 0x80), numbered path x 32 + set
0x80 to 0xff   19     R       0      config  ``SET_STATE``, history clear owed
0x80 to 0xff   21:20  R       0      config  ``SET_STATE``, owner: 0 none, 1 host,
                                             2 tracker
0x80 to 0xff   22     R       0      config  ``SET_STATE``, pending
0x80 to 0xff   23     R       0      config  ``SET_STATE``, current copy
0x80 to 0xff   31:24  R       0      config  ``SET_STATE``, generation
=============  =====  ======  =====  ======  ==========================================

Unlisted offsets and bits read as zero and ignore writes. The counters
saturate at 65,535, and a write of any value clears one. Events reach the
counters one core cycle late, so an event in the cycle of the clearing write or
in the cycle before it is kept, and a read returns the events up to two cycles
before the cycle of the read.

``counter_writeback_deferred`` and ``counter_load_deferred`` count the copies
filled during an expansion as the section "Coefficient bank ordering" bounds
it. A host burst whose last word is written in the cycle of ``expand_request``
is counted, and its copy commits at the next ``expand_request``. ``STATUS``
bit 1 is high from the cycle after ``expand_request`` to the first cycle in
which ``tables_ready`` is high on every path.

The interpolator takes ``TEMPERATURE`` in the cycle of ``expand_request``, so
a write taken in that cycle applies from the next expansion. A load that is
waiting or bursting when a core reset comes is completed, because the burst
runs on the configuration reset, and it commits at the first
``expand_request`` after the reset.

``counter_generation_mismatch`` counts in the bank only. The tracker's own
``counter_stale_generation`` (tracker window, 0x17) counts write-backs that the
tracker never sends because their slot is older than the age limit, and no
event is counted in both. A write-back broken by a word out of order is a
tracker fault that the testbench asserts never happens.

A write to the staging buffer or to ``LOAD`` while a load is waiting or
bursting is held until the burst ends, at most 19 core cycles. A read of
``SET_STATE`` waits for the bank's state port and is answered within 13 core
cycles (section "Bank RAM collisions"). Every access is answered within 64
core cycles.

To load a set, the host writes ``STAGING_I`` and ``STAGING_Q`` of all 16 words
(word index 4k + q), then ``LOAD`` with the path and set, and can poll
``STATUS`` bit 0 until the burst is done. The staged words stay in the buffer,
so one buffer can be loaded into several sets in turn.
