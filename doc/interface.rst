Predistortion subsystem interfaces
==================================

This note gives what is seen at the board pins, at the subsystem's ports, at
the boundaries between units and in the register map. Formats and rules are in
the predistortion subsystem specification.

Board ports
-----------

.. include:: interface/board.rst

Subsystem ports
---------------

``dpd_subsystem`` (``rtl/dpd_subsystem.sv``) is the chip's subsystem. The board
top level (``fpga/top.sv``) adds the PLLs, edge clocks, gearboxes, I/O buffers,
delay elements and the symbol source.

Clocks and resets
~~~~~~~~~~~~~~~~~

=========================  =====  ================================================
Port                       Dir    Meaning
=========================  =====  ================================================
``core_clock``             in     53.76 MHz core clock
``fabric_clock``           in     122.88 MHz transmit fabric clock
``observation_clock``      in     122.88 MHz observation fabric clock
``sdram_clock``            in     100 MHz memory clock
``host_clock``             in     60 MHz clock from the USB FIFO
``reference_clock``        in     converter reference, 122.88 MHz, for the clock
                                  monitor only
``external_reset_n``       in     board reset, asynchronous, active low
``converter_pll_locked``   in     lock of the converter PLL (edge and fabric clock)
``core_pll_locked``        in     lock of the core PLL
``sdram_pll_locked``       in     lock of the memory PLL
``observation_clock_ok``   in     observation edge clock running (from the board's
                                  clock detector)
=========================  =====  ================================================

Converter lanes
~~~~~~~~~~~~~~~

All lane buses carry four bits per lane per fabric cycle, bit 3 first on the
wire.

===========================  =====  ====  =========================================
Port                         Dir    Bits  Meaning
===========================  =====  ====  =========================================
``tx_data_bits``             out    64    ``[path*16 + lane*4 +: 4]``, fabric clock
``tx_clock_bits``            out    4     clock lane, fabric clock
``tx_frame_bits``            out    4     frame lane, fabric clock
``tx_gearbox_reset``         out    1     asynchronous reset of every transmit
                                          gearbox, high drives zero on every lane
``obs_data_bits``            in     16    ``[lane*4 +: 4]``, observation clock
``obs_frame_bits``           in     4     observation frame lane
``obs_delay_load``           out    1     return every lane delay to its default
``obs_delay_move``           out    5     one delay step per pulse, lanes 0 to 3 and
                                          frame (bit 4)
``obs_delay_direction``      out    1     0 increases the delay
===========================  =====  ====  =========================================

Amplifier control and sensor bus
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============================  =====  ====  =====================================
Port                            Dir    Bits  Meaning
==============================  =====  ====  =====================================
``amplifier_enable``            out    4     one per path, fabric clock
``transmit_receive_switch``     out    1     high in transmit, fabric clock
``observation_path_select``     out    2     observed path, fabric clock
``sensor_scl_low``              out    1     pull the sensor clock low
``sensor_sda_low``              out    1     pull the sensor data low
``sensor_scl``, ``sensor_sda``  in     1     sensor bus levels
==============================  =====  ====  =====================================

Host FIFO
~~~~~~~~~

=====================  =====  ====  ==========================================
Port                   Dir    Bits  Meaning
=====================  =====  ====  ==========================================
``host_data_in``       in     8     FIFO data bus, host clock
``host_data_out``      out    8
``host_data_drive``    out    1     drive the data bus
``host_rxf_n``         in     1     low when the FIFO holds a byte for us
``host_txe_n``         in     1     low when the FIFO accepts a byte
``host_rd_n``          out    1     read strobe
``host_wr_n``          out    1     write strobe
``host_oe_n``          out    1     FIFO drives the data bus
=====================  =====  ====  ==========================================

These ports meet the FIFO through one register per pin and direction, which the
board puts in the I/O logic and the testbench in ``host_pin_registers``. An
output reaches its pin one host cycle after the port, and an input reaches the
port one cycle after the pin, so a strobe and the flag of the FIFO edge that
sampled it are two cycles apart at the ports. The bridge counts a byte from
that pair (section "USB FIFO" of "Host bridge and register bus"). The chip
must keep the same register stage at its pads, or the bridge counts bytes that
never moved.

Memory
~~~~~~

=====================  =====  ====  ==========================================
Port                   Dir    Bits  Meaning
=====================  =====  ====  ==========================================
``sdram_cke``          out    1     memory clock, all outputs registered
``sdram_command``      out    4     ``{cs_n, ras_n, cas_n, we_n}``
``sdram_bank``         out    2
``sdram_address``      out    13
``sdram_mask``         out    4     high masks the word, only for the pad
                                    words of a ring capture
``sdram_dq_out``       out    32
``sdram_dq_drive``     out    1
``sdram_dq_in``        in     32
=====================  =====  ====  ==========================================

The parameter ``SDRAM_READ_LATENCY`` (default 4) is the number of memory clock
edges from the one that registers READ on ``sdram_command`` to the one that
registers the first word from ``sdram_dq_in`` inside the subsystem. The default
holds when these ports are the pins. The board passes 6, because it registers
every memory pin once more in its I/O cell.

Symbol source and auxiliary registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the chip the front end pushes samples. On the board a waveform memory per
path stands in for it. Both are read the same way, in the core clock.

==========================  =====  ====  =======================================
Port                        Dir    Bits  Meaning
==========================  =====  ====  =======================================
``source_read``             out    1     read sample ``source_index`` of every path
``source_index``            out    11
``source_sample``           in     128   ``[path*32 +: 32]``, exactly two core
                                         cycles after ``source_read``
``aux_select``              out    1     register access to address 0x8000 and up,
                                         held up to the cycle of ``aux_ready``
                                         and low in the cycle after it
``aux_write``               out    1
``aux_address``             out    15    word address below 0x8000
``aux_write_data``          out    32
``aux_read_data``           in     32    valid with ``aux_ready``
``aux_ready``               in     1     one-cycle pulse ends the access
==========================  =====  ====  =======================================

Unit boundaries
---------------

These are the signals between the units inside the subsystem. All are in the
core clock unless stated. The top-level testbench observes them by these names
inside ``dpd_subsystem``, together with the fabric ``timestamp`` and
``unit_tick`` and the six domain resets, so the names are part of the
interface.

Register bus
~~~~~~~~~~~~

Every unit has one slave port on a 256-word window of the register map. An
access is held until the unit answers.

=====================  ====  ===================================================
Signal                 Bits  Meaning
=====================  ====  ===================================================
``bus_select``         1     access to this unit, held up to the cycle of
                             ``bus_ready`` and low in the cycle after it
``bus_write``          1     write when high, read when low
``bus_address``        8     word within the window
``bus_write_data``     32
``bus_read_data``      32    valid with ``bus_ready``
``bus_ready``          1     one-cycle pulse ends the access
=====================  ====  ===================================================

A unit answers within 64 core cycles. The tracker's port runs on the divided
clock and carries its phase (section "Tracker ports"). A unit acts on an
access only in cycles with ``bus_ready`` low, because ``bus_select`` is still
high in the cycle of ``bus_ready``.

The decoder starts one access at a time, so two host accesses never meet in a
unit. A host access can still meet the unit's own logic on one register,
counter or memory word. The register pages below give the outcome of every
such meeting, and where they give none the order is free: a read returns the
value as it stands in the cycle in which the unit takes the access, and a
write takes effect at the end of that cycle. Windows 0x0400 to 0x0600 answer
from core-clock logic, so an access that the decoder has passed to one of them
is answered even if that window's domain enters reset before the answer. A
transmit clear, an observation command or a trace command taken just before
the reset waits in the core clock until the domain has left it. A trigger arm
is the exception, because a memory reset disarms the trigger and withdraws
its ring capture (section "Trace trigger outcomes").

Scheduler to bank, actuators and tracker
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========================  ====  ==============================================
Signal                      Bits  Meaning
==========================  ====  ==============================================
``slot_boundary``           1     first core cycle of a slot, one cycle
``slot_symbol_length``      12    N of the slot that starts, 1 to 2,048
``slot_path_enable``        4     paths that transmit in this slot
``slot_observe``            1     the tracker may capture this slot's symbol
``slot_observe_path``       2     path observed in this slot
``expand_request``          1     one cycle after ``slot_boundary``, start the
                                  expansion for the next slot
``expand_power``            8     next slot's power level, 0 to 224 in 1/32 of a
                                  grid step
``expand_temperature``      7     temperature axis, 0 to 96 in 1/32 of a step
``symbol_valid``            1     a sample of the running symbol enters the
                                  actuators (two cycles after ``source_read``)
``symbol_first``            1     with ``symbol_valid``, the symbol's sample 0
``symbol_index``            11    with ``symbol_valid``, the sample's index
==========================  ====  ==============================================

Expander to actuator (one set per path)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========================  ====  ==============================================
Signal                      Bits  Meaning
==========================  ====  ==============================================
``table_write``             4     one per tap, write the shadow table
``table_index``             32    ``[tap*8 +: 8]``
``table_entry``             144   ``[tap*36 +: 36]``
``tables_ready``            1     level per path (4 bits at the bank), the
                                  shadow tables of the latest expansion are
                                  complete. Cleared by ``expand_request``
==========================  ====  ==============================================

The actuator swaps active and shadow at the symbol's first sample if
``tables_ready`` was high at ``slot_boundary``. Otherwise it keeps the active
tables and pulses ``late_expansion``. The tracker takes ``tables_ready`` of the
observed path at ``slot_boundary`` and captures nothing from a slot that
started with a late expansion. It also takes ``observation_locked``, a
core-clock level from the reset control, and captures nothing while the
observation port is not locked or the fabric domain is in reset (section
"Tracker ports"). The first slot
after a start has no path enabled and no symbol, and its boundary counts no
late expansion.

Actuator outputs
~~~~~~~~~~~~~~~~

==========================  ====  ==============================================
Signal                      Bits  Meaning
==========================  ====  ==============================================
``actuator_sample``         32    per path, predistorted sample
``actuator_valid``          1     per path
``actuator_first``          1     per path, sample 0 of a symbol
==========================  ====  ==============================================

Interpolator to tracker
~~~~~~~~~~~~~~~~~~~~~~~

==========================  ====  ==============================================
Signal                      Bits  Meaning
==========================  ====  ==============================================
``blend_valid``             1     a blended coefficient of the next slot
``blend_path``              2
``blend_index``             4     word index 4k + q
``blend_coefficient``       36
``blend_nearest_set``       5     with ``blend_valid``, the set of largest
                                  weight (ties go to the lower power index, then
                                  to the lower temperature index)
``blend_generation``        8     generation of that set at its commit
==========================  ====  ==============================================

Bank and tracker
~~~~~~~~~~~~~~~~

==============================  ====  ==========================================
Signal                          Bits  Meaning
==============================  ====  ==========================================
``history_clear``               1     a host load of set (path, set) committed,
                                      taken in a cycle with ``core_block`` low
``history_clear_path``          2
``history_clear_set``           5
``history_clear_generation``    8     the set's new generation
``writeback_valid``             1     one word of a write-back, 16 in index order
``writeback_path``              2
``writeback_set``               5
``writeback_index``             4
``writeback_delta``             40    ``{dI[19:0], dQ[19:0]}``, solved minus
                                      blended integer coefficient
``writeback_generation``        8     generation of the blend that the delta is
                                      taken from
``writeback_ready``             1     the bank takes a word in this cycle
==============================  ====  ==========================================

The bank adds each delta to the word of the set's current copy and writes the
saturated sum into the spare copy, under the ordering rules.

Observation bridge and tracker
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========================  ====  ==============================================
Signal                      Bits  Meaning
==========================  ====  ==============================================
``capture_start``           1     core clock, start an observation window
``capture_delay``           12    observation samples from the start's arrival
                                  to the window's first sample
``capture_ready``           1     the start handshake can take a start,
                                  and the core side has seen the
                                  observation domain out of reset
``capture_number``          2     window number that a start in this cycle
                                  carries
``capture_outcome_valid``   1     one cycle, the acknowledgement of a start,
                                  in the cycle where ``capture_ready`` rises
``capture_opened``          1     with ``capture_outcome_valid``, the start
                                  opened a window, else it was ignored
``capture_outcome_number``  2     with ``capture_outcome_valid``, the start's
                                  number
``observed_sample``         32    core clock, window samples in order
``observed_valid``          1
``observed_first``          1     with ``observed_valid``, first-sample flag
``observed_number``         2     with ``observed_valid``, window number
==========================  ====  ==============================================

The tracker sends no ``capture_start`` while the previous start is
unanswered. Where a start meets the capture window or its crossing, the
outcome is this:

============================  ==================================================
Start meets                   Outcome
============================  ==================================================
no window                     opened, a window of 128 samples follows after
                              ``capture_delay`` samples, its first sample flagged
                              with the start's number
an open or waiting window     ignored, the open window is unchanged, an overlap
                              is counted and the tracker gives the capture up
a busy handshake              dropped (``capture_ready`` low, which is also
                              the case while a start waits for its outcome,
                              so the tracker meets it only during a reset of
                              either side and the reset exchange after it),
                              ``MISSED`` is set, no outcome
                              returns and the tracker gives the capture up
a reset in flight             no outcome (a core or observation reset before the
                              acknowledgement, including a start in the two to
                              three core cycles before the core side has seen
                              an observation reset), ``capture_ready`` rises
                              without ``capture_outcome_valid``, the window
                              number restarts from zero on both sides and the
                              tracker gives the capture up
a full crossing FIFO          the window's sample is dropped and counted, the
                              next sample written is flagged and the tracker
                              gives the capture up
============================  ==================================================

Event sources and trace unit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trace unit's trigger takes these pulses (section "Trigger events"). Each
is high for one core cycle per counted event, except the fabric-clock
toggles, which change once per event.

===========================  ====  =============================================
Signal                       Bits  Meaning
===========================  ====  =============================================
``tracker_events``           8     tracker output, events 0 to 7 in order, each
                                   the counter's term in a core cycle with
                                   ``phase`` high, registered once
``bank_events``              6     bank output, ``counter_event[c]`` not zero
                                   for c = 0 to 5, events 8 to 13
``trigger_events``           14    ``{bank_events, tracker_events}``
``trigger_late_expansion``   4     ``late_expansion`` of paths 0 to 3, event 14
``trigger_table_collision``  4     per path, any of its four bits of
                                   ``collision_registered``, event 15
``trigger_bank_collision``   1     any of ``collision_registered[19:16]``,
                                   event 16
``collision_toggle``         4     fabric clock, one per transmit bridge,
                                   event 17
``trigger_set``              7     ``{writeback_path, writeback_set}``, the
                                   qualifier bus
``fabric_reset_n``           1     fabric reset, caught and taken into the
                                   core clock, which holds the core end of the
                                   collision toggles at zero
===========================  ====  =============================================

Register map
------------

Addresses are 32-bit word addresses on the 16-bit host address.

=============  ============  ===================================================
Window         Unit          Contents
=============  ============  ===================================================
0x0000         global        identification, control, status, counters
0x0100         scheduler     schedule table, start and stop, lead and lag
0x0200         bank          staging buffer, load command, generations
0x0300         tracker       control, forgetting, regularization, status
0x0400         transmit      bridge status and occupancy
0x0500         observation   alignment control and status
0x0600         trace         arming, trigger, readback
0x0700         sensor        sensor bus and temperature map
0x8000         auxiliary     board blocks (symbol source)
=============  ============  ===================================================

.. include:: registers/global.rst
.. include:: registers/schedule.rst
.. include:: registers/bank.rst
.. include:: registers/tracker.rst
.. include:: registers/transmit.rst
.. include:: registers/observation.rst
.. include:: registers/trace.rst
.. include:: registers/sensor.rst
.. include:: registers/auxiliary.rst

Trace trigger outcomes
----------------------

The decoder starts one host access at a time, so two host requests never reach
the trace unit in the same cycle and only their order matters. An event or a
reset can meet a request in one cycle. Below, w is the core cycle in which the
unit takes a write and x is an event's latch cycle (section "Event trigger").
A request that is ignored has no effect at all, and an event fires as if the
request had not been made.

Each request against the state of the trace unit:

.. list-table::
   :header-rows: 1
   :widths: 22 20 22 20 16

   * - Request
     - Trigger armed
     - Fired, its capture runs
     - Capture ended, memory side still busy
     - Idle
   * - trigger arm (0x08 bit 31)
     - ignored
     - ignored
     - ignored
     - taken
   * - hand arm (0x00 bit 0)
     - ignored
     - ignored
     - held until idle
     - taken
   * - stop (0x00 bit 1)
     - disarms, and the capture ends with the stop's block
     - the capture ends with the earlier of the stop's block and the
       post-trigger end
     - ignored
     - ignored
   * - readback (0x05)
     - ignored
     - ignored
     - ignored
     - taken
   * - 0x08 without the arm bit, 0x09
     - ignored
     - ignored
     - taken
     - taken
   * - block limit (0x06)
     - ignored
     - ignored
     - taken
     - taken

The stop's block is the first whose last word is recorded after cycle w.
Events meet the requests as follows:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Meeting
     - Outcome
   * - trigger arm taken in w, event with x = w or x = w + 1
     - no firing, and the trigger stays armed
   * - trigger arm taken in w, event with x >= w + 2
     - fires
   * - stop in w, event with x < w
     - fired at x, and the capture ends as the first table gives
   * - stop in w, event with x = w
     - fires, because the stop disarms at the end of w, and the capture ends
       as above
   * - stop in w, event with x > w, in the block that the stop ends or later
     - no firing. The event's word and trailer bit are still recorded if x
       falls in that block
   * - hand arm or readback in w, event at any time while armed
     - the request is ignored, and the event fires
   * - readback taken, then a trigger arm
     - the arm is ignored, because 0x01 bit 5 reads 0 from the cycle after the
       readback write until the readback has ended and a status copy sent
       after the memory side took the readback shows it idle
   * - capture ended at the block limit, then a trigger arm
     - taken once 0x01 bit 5 reads 1, and the ring capture runs until the
       trigger or a stop ends it. The limit bit of the last capture never
       ends it
   * - trigger arm taken, then a readback
     - the readback is ignored
   * - hand arm taken (waiting or running), then a trigger arm
     - the trigger arm is ignored
   * - trigger arm taken, then a hand arm
     - the hand arm is ignored
   * - another pulse of the selected event after the firing
     - ignored, and the latch keeps the first
   * - several selected pulses in one cycle (several paths, or several flags
       of one group)
     - one firing
   * - post-trigger end and the stop's end in the same block
     - the capture ends with that block
   * - overflow in x
     - no firing. The trigger is disarmed with the disarmed-by-reset bit set

A reset of each domain while the trigger is armed, after it has fired, and at
the first access once the reset has ended:

.. list-table::
   :header-rows: 1
   :widths: 16 30 22 32

   * - Reset
     - Trigger armed
     - After firing
     - First access after the reset
   * - core (core reset command, clock monitor trip, core PLL unlocked)
     - Every trace register returns to its reset value, and 0x0a reads 0x4.
       The memory side drains, pads with masked words and goes idle. The ring
       stays in memory and ends with a partial block
     - the same, and the latch is lost
     - 0x0a reads 0x4. A trigger arm and a readback are ignored until a
       status copy shows the memory side idle and 0x01 bit 5 reads 1, and a
       hand arm waits for it
   * - memory (global control bit 3, memory PLL unlocked)
     - Accesses answer status 2. The trigger is disarmed with bit 2 set, and
       a ring capture that has not started is withdrawn. The capture ends as
       on an overflow (0x01 bit 2, 0x03 plus 1), the ring position is cleared
       and the record is lost
     - fired and the latch are kept. The capture ends the same way and the
       record is lost
     - 0x0a bit 0 reads 0 and bit 2 reads 1. 0x01 bits 4 and 5 read 0
       through the 200 us power-up wait, so a trigger arm is ignored
   * - fabric
     - none, and neither edge of the reset is an event
     - none
     - the window never refuses for a fabric reset, and a read shows the
       trigger unchanged
   * - observation
     - none
     - none
     - as for the fabric
   * - host alone
     - none. The capture runs on and the trigger can fire. A frame in flight
       is lost by the bridge's own rules
     - none
     - a read shows the trigger as it stands
   * - host reset command (every domain but the host)
     - as core and memory together. An event during the 200 us power-up wait
       does nothing
     - the latch, the record and its position are lost
     - 0x0a reads 0x4, and a trigger arm is ignored until 0x01 bit 5 reads 1

The board reset is the host reset command with the host domain as well. Only a
testbench can reset the host domain alone, because the board reset is its
only source. A transmit collision flagged in the first cycles after a fabric
reset reaches the trigger at the latest when the core end of its toggle has
seen the release, three to four core cycles after the later of the two
releases.

Sensor timeout outcomes
-----------------------

The sensor bus's clock-low timeout (section "Clock-low timeout" of the sensor
registers) can meet the engine in any transfer, a reset or a host access. The
timeout cycle is the core cycle after the stall timer has counted the whole
timeout, and the engine acts at its end.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Timeout meets
     - Outcome
   * - read, in the start, a bit or the stop
     - the read ends without storing its code, both lines are released, and
       0x08 counts the timeout and sets the stale bit. Bits already shifted in
       are dropped, and the read count, the last code and 0x04 are unchanged
   * - recovery, in its entry, a pulse or its stop
     - the recovery ends without a read. 0x07 bits 15:0 have counted it only
       if its entry quarter ended, bits 31:16 and 0x06 bit 8 are unchanged,
       and 0x08 counts the timeout and sets the stale bit
   * - wind-down after a core reset, data held low with the clock released
       or stop quarter 3 running
     - the master's data pull, if any, is released and the engine is idle.
       The timer started only when the engine left the reset, so the timeout
       is counted and marked
   * - the sensor letting the clock go in the timeout cycle
     - the timeout still acts
   * - a quarter end in the timeout cycle
     - the timeout decides the lines and the phase, so both lines are
       released and the engine is idle. A count that the quarter end makes
       in that cycle (0x07) is still made
   * - core reset asserted, on an edge at which the engine still runs
     - the lines are released and the engine winds down from there, which
       finds both released. Nothing is counted, because the status registers
       are in reset
   * - core reset held
     - no timeout, because the timer stays at zero, and 0x08 reads 0 once the
       reset ends
   * - configuration reset
     - as the core reset, and polling stays off until the host enables it
   * - board reset
     - the lines are released once the core's write block has been taken,
       within 180 ns, and the timer is cleared, so no timeout follows
   * - read of 0x08 in the timeout cycle
     - returns the count and stale bit from before the timeout
   * - write of 0x00 clearing the poll enable during a stall
     - the transfer goes on to its timeout or to the sensor's release. The
       valid bit is cleared, and the stale bit is set by the timeout
   * - write of 0x01 during a stall
     - the new interval applies from the next idle cycle, as for any
       transfer
   * - write of 0x04 in the timeout cycle
     - clears 0x04 only. 0x08 is read only and ignores writes
