Observation registers
~~~~~~~~~~~~~~~~~~~~~

Window 0x0500. The alignment status is kept in the observation clock and
copied into the core clock through a toggle handshake whenever the previous
copy has been taken. Counters saturate, and an observation reset clears them.
While the status crossing restarts after an observation reset, the core copy
reads zero, the values of the restarted port, until the first copy sent after
the reset arrives. After a core reset the window answers status 2 until that
first copy has arrived.

=============  =====  ======  =====  =================  ==========================================
Offset         Bits   Access  Reset  Reset              Meaning
                              value  source
=============  =====  ======  =====  =================  ==========================================
0x00           0      W       0      core               ``CONTROL``, writing 1 restarts the
                                                        alignment from tap 0
0x00           1      W       0      core               ``CONTROL``, writing 1 clears the counters
                                                        and the missed-start flag
0x01           0      R       0      core, observation  ``STATUS``, locked
0x01           1      R       0      core, observation  ``STATUS``, bit alignment done
0x01           3:2    R       0      core, observation  ``STATUS``, word offset in bits
0x01           14:8   R       0      core, observation  ``STATUS``, delay tap of every lane
0x01           22:16  R       0      core, observation  ``STATUS``, width of the eye found, in
                                                        taps
0x02           15:0   R       0      core, observation  ``ERRORS``, frame words with a wrong
                                                        pattern while locked
0x02           23:16  R       0      core, observation  ``ERRORS``, lock losses
0x03           15:0   R       0      core, observation  ``CAPTURE``, windows completed
0x03           23:16  R       0      core, observation  ``CAPTURE``, starts ignored because a
                                                        window was open
0x03           31:24  R       0      core, observation  ``CAPTURE``, window samples lost to a full
                                                        crossing FIFO, each of which flags the next
                                                        sample so that the tracker gives its window
                                                        up
0x04           0      R       0      core               ``MISSED``, a ``capture_start`` found the
                                                        start handshake busy (in or just after a
                                                        reset) and was dropped
=============  =====  ======  =====  =================  ==========================================

A write to 0x00 is answered at once, and its command waits until the control
crossing takes it, so the bus never stalls on a stopped observation clock. A
command written while an earlier one still waits is merged with it, so a
realign and a clear written one after the other can arrive together. The copy
refreshes and lags as in the transmit window: a read returns port values at
most nine core cycles old, and the copy shows a clear at most 13 core cycles
after the write.

The clear acts at two places. ``MISSED`` is cleared at the end of the cycle of
the write, and a missed start in that same cycle is lost with it. The port's
counters are cleared in the observation cycle in which the command arrives,
and an event counted in that cycle is lost with them. Realignment starts in
that same cycle.
The alignment sequence and its constants are in the section "Observation
alignment".
