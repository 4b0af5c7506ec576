Design review
=============

The plan was reviewed before design work against the requirements alone.
The review worked concrete cases through it and reported the faults it could
show. A second reading of the plan against the
requirements added five more cases. Each row gives the failing case, its
severity, the fix now in the specification and the test or run that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The host has written words 0 to 7 of set S into the spare copy when a
       tracker write-back writes all 16 words. The copy commits with mixed
       words, and a lone write of word 15 can commit a stale copy. Nothing is
       counted.
     - critical
     - The spare copy has an owner and a 16-bit written mask and is pending
       only when the mask is full. Host loads are staged and moved in one
       core-clock burst, a host load pre-empts a write-back, and a write-back
       that finds the copy owned by the host is dropped. Each case is counted.
     - Bank message model (``make model``) with its broken variants, and the
       testbench case ``writeback-mid-load``
   * - 2
     - When the converter reference stops, its PLL keeps running off frequency,
       so the fabric toggle keeps toggling and only the lock outputs could
       show the loss, with no bound on their delay.
     - critical
     - The reference pin feeds its own divide-by-eight. The clock monitor
       counts its edges and the fabric toggle's in 0.64 us windows of the
       memory clock, trips on a count outside a narrow band and uses lock loss
       only as a further trip.
     - Testbench case ``clock-loss`` with a PLL model that drifts after its
       reference stops, and the monitor testbench
   * - 3
     - The burst leaves about 5 us after the core boundary, but the switch and
       amplifier enables changed at the core boundary. With a 384-sample slot
       followed by a receive slot, the switch turns with 256 of 336 samples
       still to play.
     - critical
     - These outputs change in the fabric clock at the boundary timestamp plus
       the transmit offset plus each signal's own lead or lag.
     - Testbench case ``slot-outputs``, every slot-timed edge against the
       burst edges in fabric cycles
   * - 4
     - For a 2,048-sample symbol the last sample is written 4,679 fabric cycles
       after the first and read 4,094 cycles after the burst starts. A short
       offset underruns from sample 60 and the buffer overflows 256 entries.
     - major
     - One offset of 672 fabric cycles for every symbol length, which covers
       the 585-cycle minimum plus the first-write latency, and 512-entry
       buffers with occupancy checks.
     - Testbench cases ``longest-symbols``, ``longest-shortest-changes`` and
       ``bridge-occupancy``
   * - 5
     - A merge into S has read entry 0 when a host load clears S. The merge
       writes back forgetting times the old value plus its block, so the clear
       is lost and the next solve replaces the host's set.
     - major
     - The clear is issued through the merge pipeline under the scoreboard.
       Every host load raises the set's generation, and a block, solve or
       write-back of an older generation is discarded and counted.
     - Merge pipeline model (``make model``) and the testbench case
       ``host-load-during-merge``
   * - 6
     - A core reset after a clock loss clears the trace FIFO's write pointer
       while the reader stays at 95, and the register handshake reports a write
       that never happened.
     - major
     - Each side of a crossing is reset by its own domain only and learns of
       the other side's reset through the synchronizer cell. The two sides run
       a reset exchange, so both stay not-ready until both are out of reset
       and have cleared their pointers or toggles, and an access that the host
       bridge issued before it saw the target's reset ends with status 3.
     - Testbench cases ``reset-core``, ``reset-fabric``,
       ``reset-observation``, ``reset-sdram`` and ``reset-host``, each domain
       alone in mid-traffic with an access right after the reset ends
   * - 7
     - A divided clock from a flop on the core clock rises in the same update
       step as core registers, so the behavioral build captures x(n+1) where
       the enable build captures x(n).
     - major
     - The divider is built like the clock gate, so its edges fall in the same
       step as the parent's, and CI compares both builds cycle for cycle.
     - ``make lockstep`` and the cell lockstep test of the unit suites
   * - 8
     - The schedule restarted on whichever core phase the reset released, so
       the burst started half a sample off the frame grid or its latency moved
       by up to 1.7 fabric cycles between relocks.
     - major
     - The fabric side owns the timebase. Every boundary is a unit start at a
       fabric timestamp that is a multiple of 16, and the burst starts a fixed
       672 cycles later.
     - Testbench case ``restart-release-phases`` at all seven release phases
       and three core PLL offsets
   * - 9
     - With back-to-back slots, taps 1 to 3 of a symbol's first samples read
       the previous symbol's tail while the amplifier sees a zero gap, an error
       of about -42 dB at 336-sample symbols.
     - major
     - The tap delay line is cleared at every symbol's first sample in the
       RTL, the model and the tracker's basis.
     - Testbench case ``shortest-slots``
   * - 10
     - The tracker's divide-by-two is an enable on the device and nextpnr has
       no multicycle constraint, so every tracker path is timed at 18.6 ns.
     - major
     - Every tracker stage is pipelined for the full core clock, and the merge
       pipeline depth and scoreboard are sized for the resulting latency.
     - The tracker timed alone out of context (``runs/ooc-tracker.md``, run 7,
       85.0 MHz against 71.7 MHz), and the core clock of the routed full design
       at 61.0 to 64.2 MHz (run 3) and 60.0 to 64.2 MHz (run 4) against
       53.76 MHz (``runs/pnr-full.md``)
   * - 11
     - Dividing the 122.88 MHz input by 16 puts the core PLL's phase detector at
       7.68 MHz.
     - minor
     - Input divide 2, feedback from a secondary output at VCO/7, core output at
       VCO/8, so the VCO runs at 430.08 MHz and the phase detector at 61.44 MHz.
     - PLL settings in the board top level (``fpga/top.sv``), read back from
       every routed seed's netlist by ``scripts/check_pll.py``
       (``runs/pnr-full.md``, run 3)
   * - 12
     - The plan's block RAM column summed to more than its stated share, and the
       tracker needs a solve workspace and a block accumulator.
     - minor
     - The tracker is counted at about 88 blocks and the design at about 147 of
       208.
     - Utilization of the routed full design (``runs/pnr-full.md``, run 3,
       140 of 208 block RAMs)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 13
     - The plan's start rule needs an even fabric timestamp at one fixed
       pattern position. That position recurs every 16 fabric cycles, so its
       parity is fixed for a whole lock, and after about half of all locks it
       is odd and the schedule never starts.
     - critical
     - The fabric side picks the pattern origin, so the boundary timestamp is a
       multiple of 16 whatever state the core PLL's input divider takes.
     - Testbench case ``restart-release-phases``
   * - 14
     - A gray-coded pointer whose bits have 15 ns and 2 ns of routed delay
       passes a check against the 16.7 ns destination period, yet a host edge
       between the two arrivals samples a count of three words when two were
       written.
     - major
     - The delay spread across every gray-coded bus, and the delay of every
       handshake payload, is bounded below one source clock period.
     - Crossing check ``scripts/check_crossings.py`` on the routed full design,
       every row bounded on every routed seed (``runs/pnr-full.md``, runs 3
       and 4)
   * - 15
     - A clock loss after 70 of 152 entries of a merge into a freshly cleared
       history leaves rows 0 to 4 written and the rest zero. A later merge
       makes the matrix indefinite, and the solve writes a wrong set back
       under a valid generation.
     - major
     - A per-set flag outside the datapath reset is set while a merge or clear
       is pending or in progress. After a datapath reset every flagged history
       is cleared before it is used.
     - Merge pipeline model with an aborting reset, the tracker testbench's
       reset in mid-merge, and the testbench case ``history-reset-clear``
   * - 16
     - Writing the solved set over one bank entry spoils a correct blend. With
       neighbours of 10 and 20 blended to the needed 15, the solve writes 15
       over the 10 and the blend moves to 17.5.
     - major
     - The tracker saves the blend used for the captured symbol and the bank
       writes the old value plus the solved minus the blended coefficient, so
       a correct blend gives no change.
     - Model unit tests and the testbench case ``tracker-writeback``
   * - 17
     - A register write is in flight (request toggle 1, acknowledge 0) when the
       converter clock stops. The reset clears both toggles, request equals
       acknowledge, and the host sees a normal status for a write that never
       happened.
     - major
     - The host side keeps an outstanding-access flag that the target's reset
       does not clear. A target reset that arrives while it is set ends the
       access with an error status.
     - Testbench case ``write-during-reset``

Review of the specification
---------------------------

The specification changed the plan in places (the fabric side owns the
timebase, the tracker writes back deltas, the trace unit writes trailers), so
it was reviewed again in the same way, from the requirements and the
specification alone. Rows 18 to 30 come from that review, row 31 from the host
bridge's own testing and row 32 from the fix of row 24.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 18
     - The tracker runs on the divided clock, but several of its inputs arrive
       one per core cycle without a ready (the observation window, the 64
       actuator samples, the blend words, back-to-back history clears). A
       register on the divided clock sees every other one, so the window never
       completes and one of two consecutive clears is lost.
     - critical
     - Everything that arrives from the datapath is captured in core-clock
       logic, and only the register bus and the write-back port run on the
       tracker clock, qualified by the divider phase (section "Tracker
       ports").
     - Tracker testbench, 128 clears in consecutive core cycles
   * - 19
     - A power level above 224 or a temperature axis value above 96 gives
       negative weights. With P = 255 the blend of 65,536 and -131,072 is
       -321,536, which wraps in 18 bits to -59,392 and reaches the tables.
     - major
     - The scheduler and the interpolator clamp the power level to 224 and the
       temperature axis to 96.
     - Bank testbench clamp cases and the board transmit-chain clamp fault
   * - 20
     - A clock loss after word 7 of a host load leaves the spare copy open
       for the host, and every later write-back of that set is dropped until
       the host loads it again.
     - major
     - The host burst runs on the configuration reset, so a datapath reset
       never leaves a host copy half written.
     - Bank testbench datapath reset cases
   * - 21
     - A core reset cleared the sensor settings, so after a clock loss polling
       stopped and every slot blended the coldest sets until the host
       reprogrammed the sensor.
     - major
     - The sensor settings belong to the configuration and only the
       configuration reset clears them.
     - Sensor testbench case ``sensor_core_reset``
   * - 22
     - The regularization's reset value differed between the tracker section
       (20) and the tracker register table (12), a factor of 256 on the
       diagonal.
     - major
     - Both documents and the RTL give 20.
     - Tracker register table and the tracker testbench
   * - 23
     - After a trip the datapath release waited for the observation port to
       realign, which takes 22 to 287 us, although transmission does not need
       the receiver.
     - major
     - The transmit datapath is released once the clocks are back in band.
       Only the tracker's capture waits for the observation lock.
     - Monitor testbench, recovery with a receiver that never locks
   * - 24
     - A fabric reset between the core capture of a symbol and its burst puts
       zero on the lanes, and the tracker merges a block of receiver noise.
     - minor
     - The tracker takes and keeps a capture only while the observation port
       is locked and the fabric domain is out of reset. The fabric level
       passes one more synchronizer cell in the core clock. A fabric reset
       while a capture waits for its symbol or receives its window gives the
       capture up, and it is counted as a capture given up. The gate falls
       within three core cycles, before a zeroed sample can complete a window
       (section "Tracker", "Capture window").
     - Testbench case ``reset-fabric-during-capture`` with its planted fault
       ``keep-aborted-window``
   * - 25
     - Two figures disagreed between sections: the actuator latency (8 and 12
       cycles) and the expander accumulator widths.
     - minor
     - One figure each: the actuator takes 8 core cycles, and each expander
       accumulator is as wide as its derived bound.
     - Document check
   * - 26
     - The trace unit writes 17 words every 16 core cycles, which a one-word
       crossing cannot carry.
     - minor
     - The crossing carries a 65-bit entry, the probe word and, with the
       block's last word, the trailer.
     - Trace testbench case ``sustained_rate``
   * - 27
     - The observation lock reached the monitor and the gearbox reset left the
       memory clock without being listed or synchronized.
     - minor
     - The monitor no longer reads the lock, and the gearbox reset is released
       through a synchronizer in the fabric clock.
     - Monitor testbench, every release on a fabric edge
   * - 28
     - Clearing the run bit leaves the outcome open: either the amplifier
       enables drop while the last burst still plays, or they stay on.
     - minor
     - At the next boundary after the stop an idle descriptor is sent, so every
       slot-timed output goes idle at its own time after the last burst.
     - Board transmit-chain stop case and its planted fault
   * - 29
     - A write-back word taken in cycle c writes the spare copy in c + 1, and a
       host burst starting in c + 1 on the same parity RAM makes two writes on
       its one write port.
     - minor
     - None needed. A burst starts at the earliest three cycles after the last
       write-back word taken, so the two never share a write port.
     - Bank testbench, a load beside every word of a write-back on one RAM
   * - 30
     - The stated bound on a history read (152 tracker cycles) ignores the 128
       owed clears that can run back to back for 19,456 tracker cycles.
     - minor
     - The issue logic leaves one idle tracker cycle between operations and a
       read takes it, so a read waits for at most one operation.
     - Tracker testbench, a history read behind 128 clears
   * - 31
     - The host bridge had no timeout, so a core clock that stops with its
       lock still high hung the bridge until a board reset.
     - minor
     - An access without an answer within 1,024 host cycles ends with the
       timed-out status.
     - Host testbench, core clock stopped with its lock high
   * - 32
     - An observation reset clears ``observation_locked_at_core`` through the
       asynchronous reset of its synchronizer, so the level fell at any point
       of a core cycle and reached the capture state machine without a core
       flop in between.
     - minor
     - The level passes one more synchronizer cell in the core clock before
       the capture gate. The fabric reset is caught by the asynchronous reset
       of one cell and reaches the gate through a second that takes it as data
       (section "Tracker", "Capture window").
     - Testbench cases reset-observation and reset-fabric-during-capture

Interface budgets and long runs
-------------------------------

The timing budgets of the external interfaces, the long runs in Verilator and
new directed cases found the faults below in the built design. They are
recorded here with the same columns. The budgets are in "Clocks, resets and
crossings" and their run records in ``runs/io-registers.md`` and
``runs/host-pins.md``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 33
     - The SDRAM outputs left fabric registers, so the routed placement of run
       4, seed 3 gave -1.79 ns of setup at the part and 0.03 ns of read
       capture setup, and nothing timed either.
     - critical
     - Every SDRAM output, tristate control and data input has its register
       in its I/O cell, and the controller's read latency is 6, derived from
       the round trip.
     - Memory interface budget, ``scripts/check_io_registers.py`` on every
       routed seed, testbench case ``trace-capture`` with the pin registers
   * - 34
     - The host bridge used RXF_N, TXE_N and the data inputs in logic before
       any register. Taken on the rising edge in an I/O register, the inputs
       would miss hold by 2.86 ns against the assumed clock insertion.
     - critical
     - Host outputs leave I/O registers on the rising edge, inputs are taken
       in I/O registers on the falling edge and retimed, and the bridge pairs
       each strobe with the flags it sees two cycles later.
     - Host interface budget, ``scripts/check_host_pins.py`` on every routed
       seed, host testbench with four broken bridges
   * - 35
     - With two write strobes in flight behind the pin registers, TXE_N high
       for one cycle refuses the first byte and takes the second, so the
       answer leaves out of order.
     - major
     - A write strobe waits for the outcome of the one before it, so answers
       leave at one byte per three host cycles.
     - Host testbench, two strobes in flight as a broken variant
   * - 36
     - A core reset released the sensor bus clock 21 core cycles into a low
       phase, below the fast-mode tLOW of 1.3 us.
     - major
     - The line drivers and the quarter timer take only the board reset, and a
       core reset winds the lines down one change per quarter.
     - Trace suite ``sensor_bus_timing`` and ``sensor_reset_sweep``, testbench
       sensor recovery cases with the pin timing monitor
   * - 37
     - A read cut by a core reset can leave the sensor driving the data line
       low, so the next start is not seen.
     - major
     - A poll that finds the data line low sends nine clock pulses and a stop
       before its read, and counts a line still held.
     - Trace suite ``sensor_recovery``, testbench sensor recovery cases
   * - 38
     - After a capture that fills the whole memory the words-written register
       read 0, because the 21-bit burst address wrapped.
     - minor
     - The status word carries a wrap bit beside the burst address.
     - ``make full-length``, trace suite ``full_capture`` and
       ``full-length-trace``
   * - 39
     - A core reset during an observation window let the rest of the window
       cross after the release with no ``capture_start``, and counted the
       samples met in reset as lost to a full FIFO.
     - major
     - A core reset also clears the observation side of the window.
     - Testbench case ``observation-core-reset``
   * - 40
     - The window count of the observation ``CAPTURE`` register wrapped at
       65,536 where the port's other counts saturate.
     - minor
     - It saturates at 65,535.
     - None. 65,536 windows take longer than any testbench run.
   * - 41
     - The host write strobe sat on T3, the configuration write enable, whose
       tile has no I/O logic that the device database can configure. With its
       output register in that I/O logic the routed design met every check,
       but the bitstream did not pack.
     - critical
     - The strobe moves to B20, the last free pin of bank 1, and T3 stays
       unused.
     - ``fpga/check_pins.py``, which fails any registered top or bottom pin
       without configurable I/O logic, with a planted case on T3

Review of the event trigger
---------------------------

The event trigger of the requirements' later change was reviewed in the same
way, from the requirements, the plan's trigger section and the trace unit's
specification and registers as built. The first plan started a capture on the
event. Rows T1 to T5 come from that review, and rows T6 and T7 from writing the
trigger's specification. The named cases are in the top-level testbench, and
the trace unit's bench runs each of them at the unit's ports as well.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - After a capture of N words the host arms the trigger. The capture bit
       reads 0, the idle bit 1 and the word count still N, so software polling
       as before takes the old record for the new one. A readback of the
       whole 16.8 M-word record takes 1.12 s, and an event during it either
       starts its capture up to 1.12 s late or overflows the 16-entry
       crossing within 16 core cycles with nothing captured.
     - critical
     - A trigger arm is taken only when the memory side is idle, and it starts
       the ring capture at once. The armed trigger counts as a running capture
       in every status bit and check, so a readback, a hand arm and a second
       trigger arm are refused, and a stop write disarms it (section "Event
       trigger").
     - Testbench cases ``trigger-armed-refuses-readback`` (an event after the
       refused readback still fires into the ring),
       ``trigger-armed-refuses-arm`` and ``trigger-stop-disarms``
   * - T2
     - Firing in core cycle E set the arm at the end of E, so the first probe
       word came at E + 2 or later. A late expansion is decided about 320
       cycles before its pulse, a failed pivot after the solve has run and a
       RAM collision in E itself, so the record held none of the cycles that
       explain the event, and a start on the 16-cycle block grid moved the
       latency by 0 to 15 cycles.
     - major
     - The trigger completes the capture instead of starting it. The arm
       starts a ring capture of whole blocks, the event's slot and cycle count
       are latched, and a programmed number of blocks later the existing stop
       ends the capture.
     - Testbench cases ``trigger-event-in-record`` (a planted collision at a
       known cycle found at the latched word, with the blocks before it, for
       post-trigger counts of 0, 1 and R - 1), ``trigger-post-count-last-word``
       and ``trigger-event-latency`` (every event number against its latency)
   * - T3
     - The transmit collision counts reach the core as handshake copies about
       every six core cycles and saturate at 255. At 255 the trigger never
       fires, and a ``CLEAR`` write or a fabric reset moves the copy from 255
       to 0 and fires it with no collision. The copy also adds 2 to 9 core
       cycles of varying delay.
     - major
     - Each transmit buffer's collision flag reaches the trigger through its
       own toggle synchronizer, which nothing saturates or clears, with a
       latency of 4 to 6 core cycles. The core end takes the fabric reset
       through its own synchronizers and takes no change until it has seen the
       reset released, so neither edge of a fabric reset is an event.
     - Testbench cases ``trigger-transmit-saturated`` (the count at 255, then
       one more collision fires) and ``trigger-fabric-reset-armed`` (a clear
       and a fabric reset while armed, with no firing)
   * - T4
     - The trace staging buffers collide only on a write, and they are written
       only during a capture, drain, pad or readback, each of which refuses or
       blocks a trigger arm, so the event could never fire.
     - minor
     - The event is not offered, and its count stays in the global window.
       Event numbers 18 to 31 select no event.
     - Testbench case ``trigger-no-event`` (numbers 18 to 31 never fire, and
       the ring capture runs until a stop)
   * - T5
     - The host reset command resets every domain but the host clock's, core
       and memory included, and the memory side then spends 200 us in its
       power-up wait. A trigger kept armed through it could fire into a
       capture that cannot start, and a disarmed-by-reset bit cleared by that
       same reset would read 0.
     - minor
     - The reset command, a core reset and a memory reset disarm the trigger.
       The disarmed-by-reset bit resets to 1, so it reads set after a core
       reset. A reset of the host clock domain alone leaves the trigger armed.
     - Testbench cases ``trigger-reset-command-armed`` (an event during the
       power-up wait and a status read in the first cycle after the reset),
       ``trigger-core-reset-armed``, ``trigger-memory-reset-armed`` and
       ``trigger-host-reset-armed``
   * - T6
     - After a wrap, the zero pad that completes the last burst overwrites up
       to seven words at the head of the oldest block. With a post-trigger
       count one block short of the ring, that block is the event's own.
     - major
     - A ring capture pads with masked words (all four ``sdram_mask`` bits
       high), so a wrapped ring holds R whole blocks. The ring length is the
       block limit rounded down to a multiple of eight, so it ends on a burst
       boundary.
     - Testbench case ``trigger-ring-wrap`` (a ring of 8 blocks wrapped
       several times, ended at each of the eight slot positions modulo 8)
   * - T7
     - A fabric toggle that changes on every flagged collision can change
       twice within one core period (18.6 ns) when collisions come two fabric
       cycles apart. The synchronizer then sees no change and the collision
       is lost.
     - major
     - Each toggle level is held for at least three fabric cycles (24.4 ns),
       and a collision that comes during the hold waits in one bit for the
       next change.
     - Testbench case ``trigger-transmit-collision-burst`` (collisions one and
       two fabric cycles apart, first pulse after arming fires)

Review of the observation windows and the fabric margin
-------------------------------------------------------

The plan's release 1.2 section (window identity, crossing FIFO depth and the
fabric margin fixes) was reviewed by a reader who had no part in it, with the
observation bridge and tracker capture specifications as built. It checked
the FIFO depth, the window number's wrap, the reset of the window crossing and
the crossing latencies without a fault, and showed W1 and W2. Rows W3 to W6
were found while the change was written and tested.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - With the boundary timestamp at 4,096 the first burst read is at 4,765
       (odd) and sample 0 is held in cycles 4,767 and 4,768, sent as high
       then low nibble against the frame at 4,768 + 2k. A timestamp copy that
       reads t - 1, with the offset corrected to 671, moves every read to an
       even cycle, and the converter builds each word from the low nibble of
       one sample and the high nibble of the next. Correcting to 673 splits
       the nibbles the same way and moves the burst 8.14 ns against the
       slot-timed outputs.
     - critical
     - Each bridge's copy, and the transmit port's, is loaded from the
       timebase's next value, so it equals the timestamp in every cycle. The
       offset, the parity rules, the frame and the slot-timed outputs are
       unchanged.
     - Every top-level case compares every output sample with the model on
       all four paths, the transmit chain testbench measures 672 cycles at
       nine core phases and after core and fabric resets, and
       ``full-length`` gives the latency on every burst of the release run
   * - W2
     - Register copies with the same input, clock and reset are merged back
       by synthesis, so four timestamp copies and the per-unit reset copies
       leave the netlist unchanged. The release 1.1 netlist already shows
       the transmit side's reset synchronizers merged into one flip-flop
       driving 1,430 resets.
     - major
     - ``register_copy`` carries keep on its process and on its output, and
       ``scripts/check_copies.py`` fails the pack stage unless the transmit
       reset has one copy per bridge and port group and timestamp bit 0 one
       copy per bridge and in the port.
     - Flow cases in ``tests/cases/flow/copies/`` (the transmit path
       synthesized without either attribute, without the process attribute,
       and a missing or cut-short netlist, each failing)
   * - W3
     - A start that is ignored because a window is open arrives in an
       observation cycle that carries a locked sample. The bridge handles
       the start and skips the counters for that sample, so a window that
       waits its delay opens one sample late, and an open window writes 129
       samples.
     - major
     - An ignored start leaves the window counters alone, so they step on
       every locked sample whatever arrives in the same cycle.
     - Planted fault ``ignored-start-counts`` of ``make -C tb planted-windows`` (the release
       1.1 form), which ``observation-capture`` catches by the window's
       place on the link and its length
   * - W4
     - The first form of the window tag wrote every sample after the first
       with the inverted window number, where the specification gives every
       sample of a window its own number. No capture was paired wrongly,
       because the tracker reads the number only on flagged samples.
     - minor
     - Only the flagged sample that follows a loss inside a window carries
       the inverted number.
     - Testbench case ``observation-window-numbers``
   * - W5
     - Register 0x06 of the global window counted the trace staging
       buffers' read of the word being written at every capture start and
       readback, so it could never flag a fault. A sensor that held the bus
       clock low stalled polling with no count, and the interpolator went on
       blending on the last temperature without any sign.
     - major
     - The staging buffers' reads are kept off the word being written
       (section "Staging buffers" of the trace specification). The sensor
       bus ends a transfer after 25.01 ms of clock held low, counts it in
       0x08 bits 15:0 and sets the stale bit 16 until the next good reading.
     - Testbench cases ``trace-collisions`` (with planted fault
       ``staging-collision``), ``sensor-clock-timeout`` and
       ``sensor-clock-timeout-recovery``, the trace suite's planted
       staging collision and the sensor bench's timeout sweep
   * - W6
     - The core side trusted the status copy after two words had arrived
       since a command left it, and the second could still have been sent
       before the memory side took the command. An arm after a capture that
       reached the block limit was then ended at once by the old limit bit
       with no stop sent, so the memory side stayed in its capture state. A
       hand or trigger arm a few cycles after a readback command could also
       reach the memory side while it was still reading and be lost.
     - major
     - Each command flips a sequence bit on both sides, which the memory side
       returns in its status, and only a copy that carries the core side's
       bit is current (section "Commands and status").
     - Testbench case ``trace-arm-after-limit`` and the trace suite's
       ``stale_copy``

Closure margin after release 1.2
--------------------------------

Release 1.2 missed its own bars on two clocks, and a route of the first fix
showed a third path. Rows M1 to M3 are paths whose cause lies in the RTL's
form rather than in the placement, with the change that removes it. None
changes behavior, and each change has an equivalence proof against its
previous form (``make -C formal equivalence``). Row M4 is the cause of the
slow routes, which lies in the placement of the multipliers.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The bridge compares every read candidate with both write pointers
       ahead of the selects, but logic mapping merges the compares behind the
       burst start and read slot decisions, because it maps for the deepest
       cone of the whole design. Transmit bridge 3 then misses the fabric
       clock by 0.09 ns on seed 1 of release 1.2, eight LUT levels from the
       read decision to the full flag.
     - major
     - The compares (``pointer_match``) and the selects (``kept_select``)
       are read apart from the design and keep their hierarchy through
       mapping. Each flag is six LUT levels from the pointer flip-flops, and
       the write, advance and start decisions three, two and one.
     - ``scripts/check_kept.py`` in the pack stage, with the flow cases in
       ``tests/cases/flow/kept/``; the transmit bridge equivalence proof;
       the release 1.3 routes
   * - M2
     - The observation port's frame history feeds its word match and window
       check, and both feed the alignment sequence in the same cycle. The
       history sits by the input pins, so the path crosses the port with 5.5
       ns of routing and keeps 0.97 and 0.81 ns on seeds 2 and 4 of release
       1.2.
     - minor
     - The match and the check are registered from the history's next value,
       so they hold in the same cycle as before and the sequence starts from
       flip-flops.
     - The observation port equivalence proof; the release 1.3 routes
   * - M3
     - The trace unit's staging push follows the entry FIFO's pointer
       crossing and went into the adders of the staging counts, eight LUT
       levels with the carry chains. A route of commit 47a9078 gave the
       memory clock 0.70 ns on seed 1 on that path.
     - minor
     - The counts are formed on the registers alone, and the push and the
       burst accept only select, two LUT levels from the push.
     - The trace unit equivalence proof, the trace suite; the release 1.3
       routes
   * - M4
     - On some seeds the static placer put the multipliers of actuators 2
       and 3 and the tracker into all 52 sites of row 58, interleaved, so
       each unit spread over the whole width. Their partial products crossed
       40 to 110 columns to the adders, and router1 took more than 9,700 s on
       three seeds of commit 1e57a99. This is a placement cause, not an RTL
       one.
     - minor
     - ``fpga/multiplier_floorplan.py`` fixes each unit's multipliers to a
       run of sites within 40 columns before placement, with at most 42 of
       52 sites taken in any row. Router1 then takes 899 to 1,307 s on every
       seed of the release 1.3 run.
     - ``scripts/check_flow.py`` on every routed seed, with the cases in
       ``tests/cases/flow/settings/floorplan_*``; ``runs/route-time-1.3.md``;
       the release 1.3 routes

Reset exchange
--------------

Release 1.4 resets each side of a crossing by its own domain only and runs a
reset exchange between the sides (section "Resets" of the clocks chapter).
The exchange was reviewed with cycle traces and randomized reset pulses on
the three crossing modules, with and without a metastability model of the
synchronizer cell.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - X1
     - Three reset pulses of 1 ns on the 122.88 MHz side of a handshake to
       the 53.76 MHz side, 12 and 18 ns apart after each ``hold`` falls. The
       second reset takes the far side's ``seen`` of the first exchange as
       its answer, clears its toggle and restarts while the far side still
       runs, and the far side delivers a word that was never sent. The same
       form let an ``async_fifo`` reader take one word twice.
     - major
     - None in this release. Every failing case needs a pulse shorter than a
       cycle at the module's reset input, and every domain reset of the
       subsystem is a synchronizer output at least one cycle long. A
       four-phase exchange, in which a side accepts only a ``seen`` that rose
       after its own release, removes it.
     - Listed in the README's known issues; no test
   * - X2
     - Both sides reset together at clocks 18.6 and 8.14 ns apart. The faster
       side restarted 23 to 25 of its own cycles after the later release,
       above the 16 that the Resets section quoted.
     - minor
     - The figure is removed, and the release row of the latency table, which
       holds, bounds the restart.
     - Crossings testbench (order and refusal only)

Reset sequence
--------------

Every domain reset but the monitor's is asserted only after a write block in
the domain's clock has been seen (section "Reset sequence" of the clocks
chapter), since release 1.5 on the usual path and since release 1.6 on every
path, with the sequences reset at power-on only. The plan was reviewed against the requirements with cycle
timelines, and the sequence's unit testbench (``rtl/reset/tests``) worked
thousands of randomized conditions, clock stops and memory PLL losses through
it. A first place and route of the change was part of the review.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - A glitch on the memory PLL's lock resets the sequences, and the core
       reset asserts within a few nanoseconds while the tracker writes a
       correction into the bank. The clear lands unrelated to the core clock
       with no block, one word can be written at a partly cleared address,
       and the configuration, which the loss keeps, marks the set valid.
     - major
     - A ``power_on`` cell resets the sequences once, until the memory PLL's
       lock is first seen, with every reset asserted until then. A later loss
       is a condition of the memory reset and, through the monitor, of the
       core, fabric and observation resets, each asserted after its block.
     - ``make resets`` (``sequenced_by``, 7 findings on the release 1.5
       RTL); the sequence bench's unblocked-clear rule
   * - S2
     - The core clock restarts at T while its condition is sampled at
       T + 20 ns. The sequence still takes the clock as stopped, asserts the
       reset at once, and the clear lands on a running clock with no block.
     - major
     - No reset asserts before its block is seen, on a stopped clock too. A
       condition on a stopped clock keeps the request up until the restarted
       clock takes the block, so the far sides see the stopped domain's reset
       only after the restart, and a host access in flight to a stopped core
       ends at the answer limit (status 6).
     - The sequence bench's unblocked-clear rule, with restarts inside the
       former window; host bench
   * - S3
     - A release is decided at memory cycle 0, the core clock pauses for 13
       memory cycles, and a new condition raises the request at cycle 8. The
       release and the block reach the core on one edge, so the first cycle
       out of reset is blocked.
     - minor
     - A new request waits for heartbeat edges after a release, four since
       row S7.
     - Bench rule ``release_unblocked``, plant ``no-settle``
   * - S4
     - The memory PLL locks while the board reset pin is held. The
       configuration, board-level and host resets, which the pin held
       directly, release for about 15 memory cycles until the sequence blocks
       and asserts them again.
     - major
     - The memory PLL's lock no longer resets the sequences after power-on,
       and the pin acts on these levels only through their sequences, so the
       case cannot arise.
     - Bench rule ``no_release_in_condition``
   * - S5
     - The block register drives the trace unit's memory side across the
       device: 4.16 ns of routing in one 10 ns memory cycle, and the memory
       clock missed by up to 5.4% on three of four seeds of the first route.
     - major
     - The memory side takes the block through a kept register copy beside
       it, and each sequence waits for a copy of its own made the same way.
     - ``runs/release-1.5.md``
   * - S6
     - The entry FIFO refuses words under the core block, which the trace
       unit counted as an overflow, so an armed trigger was disarmed by the
       overflow rather than by the core reset, and the planted fault that
       drops the trigger's reset value went uncaught.
     - minor
     - A refused entry under the core block is no overflow.
     - Planted fault 11, top-level case ``trigger-core-reset-armed``
   * - S7
     - A host release is decided 1.6 ns after the host clock stops. The two
       heartbeat edges that a new request waited for were both made before
       the release and seen through the heartbeat synchronizer after it, so
       the board reset raised a request at once, and the release and the
       block reached the host on the first edge after the restart.
     - major
     - A new request waits for four seen heartbeat edges, of which at most
       two can precede the release, so at least two domain edges follow it.
       The quiet count, which the wait for the block copy made redundant, is
       removed.
     - Bench rule ``release_unblocked`` (``runs/reset-sequence-1.6.md``)
   * - S8
     - The observation block register drives the observation window's
       crossings across the device: 1.8 to 2.7 ns of routing into a chain of
       nine LUTs, and the observation clock kept 0.04 and 0.77 ns on two
       seeds of the first release 1.6 route.
     - major
     - The observation side takes the block through a kept register copy
       beside it, as the trace unit's memory side does (row S5). The
       release 1.6 route of 98c9f03 keeps the observation clock at 1.54 ns or
       more on every seed.
     - ``runs/release-1.6.md``
   * - S9
     - The host commits loads of all 128 sets and the core reset command lands
       among their 128 history clears. The bank drops ``clear_owed`` at the
       edge that sends a clear, and the two registers that carry it on to the
       tracker took the core reset and ran on under the block. The clear on
       the port when the block rose and the one behind it were lost, and the
       tracker merged and solved those two sets from the statistics held
       before the load (undefined after power-on), writing the solve back into
       the sets just loaded. Release 1.4 and later behave alike.
     - major
     - The send registers take the configuration reset and stand still under
       the block, and the clear takes its generation from the state port's own
       read of the set at the send. The tracker takes a clear only with the
       block low.
     - Top-level cases ``reset-among-history-clears`` (all three fail on
       release 1.6); ``make resets`` holds the moved registers under the block
   * - S10
     - A write-back's last word is decided in stage B, which sets the copy
       pending, and the core block rises on the next edge. Stage C, on the
       core reset, loses the word's RAM write under the block, and the copy
       commits at the next boundary with word 15 from an earlier owner.
     - major
     - Stage C takes the configuration reset and stands still under the
       block, so a word marked written always lands.
     - Bank unit testbench, block and reset swept around words 7 and 15 of
       a write-back (fails on release 1.6 with the block two edges after
       word 15); ``make resets`` holds stage C under the block
   * - S11
     - A merge writes its last history entry in the second core cycle of a
       tracker cycle, and the capture let ``history_dirty`` go in the first.
       The core block rises between the two, the write is held off and the
       core reset clears the write stage. The recovery then skips a history
       whose last entry was never merged. A merge that ends while the set's
       clear request waits for the scan also let the flag go, so a reset
       during the clear queued after it left a half-cleared history unflagged.
     - major
     - The flag is released on the edge that writes the last entry and under
       the same block, and not while the set's clear is requested or being
       queued.
     - Tracker unit testbench, block at each edge around a clear's and a
       merge's last write, and a clear pending behind a merge (both fail on
       release 1.6)
