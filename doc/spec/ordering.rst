Each set in the bank has two copies. A current bit selects the copy that the
interpolator reads, and the other copy, the spare, is the only one that a
writer ever writes. Two writers use the spare: a host load, moved from the
staging buffer in one burst, and a tracker write-back of 16 words. A copy that a
writer has filled becomes pending, and pending copies change places with the
current copy only at the start of an expansion. The tables built from the
current copies swap in at the next boundary if their expansion has finished.

The tracker keeps one history per set. Every read-modify-write of a history
(merge, clear) and every snapshot copy for a solve passes through one merge
pipeline under a scoreboard of the sets in flight.

Set state
~~~~~~~~~

The bank keeps this state for every set of every path. All of it belongs to the
host-programmed configuration, so only the power-on and host resets clear it
and a datapath reset keeps it.

==============  ====  =========================================================
Field           Bits  Meaning
==============  ====  =========================================================
``current``     1     copy read by the interpolator
``owner``       2     writer of the spare copy: none, host or tracker
``written``     16    words of the spare copy written since it was claimed
``pending``     1     the spare copy is complete and waits for the next commit
``generation``  8     raised by one, modulo 256, at every commit of the set
``clear_owed``  1     a host load has committed and its ``history_clear`` has
                      not been sent
==============  ====  =========================================================

After a power-on or host reset ``current`` is 0, ``owner`` is none, ``written``
and ``pending`` are clear and ``generation`` is 0. At most one host burst and
one write-back are open at a time, so the RTL may keep ``written`` per writer
rather than per set.

A writer claims the spare copy with its first word. The claim sets ``owner``,
sets ``written`` to the first word alone and clears ``pending``. Each further
word sets its bit in ``written``. The copy becomes pending in the cycle that
``written`` becomes full, and never on any other condition (in particular not on
the write of word 15).

Host load
~~~~~~~~~

The host writes the 16 words of a set into the staging buffer over the register
bus and then writes the load command with the path and set. The bank moves the
buffer into the spare copy in 16 consecutive core cycles in word order. The
bank holds ``writeback_ready`` low for the whole burst, so no write-back word
lands between two words of a load. A load is never open for longer than its
burst.

The first word of the burst always claims the copy, whatever its state:

* owned by nobody: the copy is claimed.
* owned by the tracker, open or pending: the tracker update is withdrawn and
  ``counter_host_preempt`` increments. If the write-back port is taking a
  write-back of this set, it discards the rest of that write-back. A copy left
  open by a write-back that a datapath reset aborted is counted here too.
* pending for an earlier host load: that load is withdrawn and
  ``counter_pending_withdrawn`` increments.

Bursts do not overlap, so a burst never finds the copy open for the host.

Tracker write-back
~~~~~~~~~~~~~~~~~~

A write-back is 16 words in index order on the ``writeback_*`` port. Each word
carries ``writeback_delta``, the solved minus the blended integer coefficient.
The bank writes ``sat18(c + delta)`` to the spare copy, part by part, where c is
the same word of the current copy read in the same transfer. The current copy
cannot change while the spare is open, so all 16 words are taken against one
current copy.

The bank decides the fate of a write-back at its word 0 and holds that decision
in the write-back port until word 15. It checks in this order and takes the
first case that applies:

#. ``writeback_generation`` differs from the set's ``generation``: the
   write-back is discarded and ``counter_generation_mismatch`` increments.
#. the spare copy is owned by the host: the write-back is discarded and
   ``counter_writeback_dropped`` increments.
#. the spare copy is pending for the tracker: the earlier write-back is
   withdrawn, ``counter_pending_withdrawn`` increments and the copy is claimed.
#. otherwise the copy is claimed, including a copy left open for the tracker by
   an aborted write-back.

A discarded write-back still completes its 16 transfers on the port and writes
nothing. Words 1 to 15 are never checked against the owner again, because after
a pre-emption the copy may already have committed and been claimed anew. A word
0 that arrives while the port is still taking a write-back, or any other word
out of index order, is a tracker fault. The bank then discards the rest of the
write-back and counts it in ``counter_generation_mismatch``, and the testbench
asserts that it never happens.

If a write-back fills ``written`` while an expansion is in progress (from the
cycle of ``expand_request`` to the first cycle in which ``tables_ready`` is
high on every path, both included), ``counter_writeback_deferred``
increments. A host burst that fills ``written`` during an expansion increments
``counter_load_deferred``. Either copy commits at the next ``expand_request``.

Generation
~~~~~~~~~~

The generation of a set is raised at every commit, by a host load and by a
write-back alike. ``blend_generation`` carries the generation of the nearest set
as the interpolator read it, and the tracker gives each write-back the
generation of the blend that its delta is taken from. A write-back is therefore
accepted only against the very copy that its blend was made from. Were the
generation raised by host loads alone, a second write-back solved from the same
old tables would add its correction on top of the first one (case
``bank_double_correction``).

The generation is 8 bits and wraps. A set commits at most once per boundary,
and the blend of a captured slot was made before the boundary that started the
slot, so after n further boundaries the set may have committed n + 1 times.
Word 0 of a write-back reaches the bank within one slot of the end of its
solve. When a solve ends, the tracker therefore drops its write-back if 254 or
more boundaries have passed since the captured slot started, and counts it in
its own ``counter_stale_generation`` (tracker window). A stale write-back can then never meet 256
commits, which is the only way it could alias the set's generation
(case ``bank_generation_wrap``).

Commit and expansion
~~~~~~~~~~~~~~~~~~~~

In the cycle of ``expand_request`` every pending spare copy of the bank commits:
``current`` flips, ``owner`` becomes none, ``written`` and ``pending`` clear and
``generation`` is raised. No other event changes a current bit. The
interpolator's first bank read is in the cycle after ``expand_request``, so the
whole expansion reads copies that stay current until the next one.

A copy that is open at ``expand_request`` (a host burst or a write-back in
progress) does not commit, and its writer finishes into the same spare copy.
A write-back that completes during an expansion therefore commits at the next
boundary, and its tables swap in at the boundary after that.

When a host load commits, ``clear_owed`` is set for that set. The bank sends
one ``history_clear`` per cycle for the owed sets in set order, with the new
generation, and clears ``clear_owed`` as each is sent. A sent clear passes
through two registers on its way to the tracker. Like ``clear_owed``, they are
cleared only by the power-on and host resets and stand still while the core
write block is high, so a clear leaves the bank's records only when the
tracker takes it.

Boundary
~~~~~~~~

The actuator swaps active and shadow tables at the first sample of a symbol
only if ``tables_ready`` was high at ``slot_boundary``. Otherwise the previous
tables stay active for one more symbol, ``counter_late_expansion`` increments
and ``expand_request`` abandons the unfinished expansion and starts a new one.
The tracker does not capture a slot that started with a late expansion,
because the tables that ran are not the ones of the latest blend (case
``bank_capture_after_late``).

History merge pipeline
~~~~~~~~~~~~~~~~~~~~~~

The tracker issues the operations on histories from one queue in order, one
entry per tracker cycle, and every operation covers the 152 entries of one set
in address order. The history RAM address is presented in stage 1 and the
entry is written in stage 18, so a read of an entry sees the write of an
operation issued at least 17 cycles earlier.

* A merge of block b with forgetting factor L writes ``add(scale(h, L), b)``
  to every entry h.
* A clear is a merge with a zero block and L = 0.
* A solve copies the 152 entries of the set into its workspace through the same
  stages. Merges of that set can be issued again as soon as the copy has
  left the last stage, while the solve runs on the workspace.

A set is in flight from the issue of its first entry until its last entry
leaves stage 18. The head of the queue is not issued while its set is in
flight, and a solve is not issued while the workspace is busy. There is no
bypass. At the real size an operation issued right behind another one of the
same set reads each entry 152 cycles after the first one read it, which is
later than its write, so the stall only costs up to 17 cycles there. The
scoreboard is what keeps the history exact when an operation is shorter than
the pipeline, as in the models, and if the depth or the issue order changes.

The tracker takes ``history_clear`` in any cycle in which the core write
block is low. A clear shown while the block is high stays on the port and is
taken in the first cycle after the block falls. Taking it sets the set's clear
request bit and discards every block of that set that it is capturing,
accumulating or holding and has not yet queued, counting each in
``counter_block_discarded``. A clear request enters the queue ahead of any
merge of that set that has not yet been queued. A tracker that scans its clear
requests may rely on timing for this, because a new block of the set takes a
capture and an accumulation, far longer than one pass over the requests.
Blocks of the set queued before the clear are merged and then cleared, which
gives the same history as dropping them (cases ``merge_stale_block`` and
``merge_clear_behind_block``).

A clear request also enters the queue ahead of a solve copy of that set that
has not yet been queued. A block merged before the clear and copied after it
is then solved from the cleared history. Its write-back carries the
generation from before the load that raised the clear, so the bank discards it
as stale in either order (testbench case ``host-load-during-merge``).

Datapath reset
~~~~~~~~~~~~~~

A clock loss resets the datapath at any cycle, and a merge or clear that was in
the pipeline leaves some entries of its set updated and others not. Each set
therefore has a ``history_dirty`` flag that, like the clear request bits, only
the power-on and host resets clear. It is set by ``history_clear`` and when a
merge of the set enters the queue. It is cleared when a merge or clear of the
set writes its last entry and no other merge or clear of that set is queued or
in the pipeline (case ``merge_dirty_flag_early``), nor its clear requested or
being queued, since the flag must cover that clear too. It is cleared on the
core edge that writes the last entry and under the same block, so a block
that rises in the middle of the tracker cycle cannot let it go with the entry
unwritten.

After a datapath reset the tracker first issues a clear for every set whose
``history_dirty`` flag is set, in set order, and queues nothing else until
these clears are issued. Each such clear increments
``counter_history_recovered``. Blocks, solves and write-backs in flight are
lost. The bank's ``clear_owed`` bits survive the reset too, so a host load that
committed just before it still clears its history. So does a clear that the
bank has sent and the tracker has not yet taken, which waits in the bank's two
send registers and is taken after the reset. Every set whose load committed
before the reset is therefore owed, on its way or requested, and its history
is cleared before it is used, whatever core cycle the reset lands in
(testbench cases ``reset-among-history-clears``). A recovery clear does not
take the place of a clear request that is still set, which is issued
afterwards as usual.

The bank's write-back port is handled the same way. Stage B marks a word
written in the set's state, and stage C writes it into the spare copy a cycle
later. Stage C is cleared only by the power-on and host resets and stands
still under the block, so a word that stage B has marked written always lands,
and a copy that a reset leaves pending is complete.

Collision outcomes
~~~~~~~~~~~~~~~~~~

===========================================  ================================  ===============================
Collision                                    Outcome                           Counter
===========================================  ================================  ===============================
host load finds the spare owned by the       tracker update withdrawn, rest    ``counter_host_preempt``
tracker                                      of the write-back discarded
host load finds the spare pending for an     earlier load withdrawn            ``counter_pending_withdrawn``
earlier host load
write-back finds the spare pending for an    earlier write-back withdrawn      ``counter_pending_withdrawn``
earlier write-back
write-back finds the spare owned by the      write-back discarded              ``counter_writeback_dropped``
host
write-back generation differs from the       write-back discarded              ``counter_generation_mismatch``
set's, or a word out of order
solve ends 254 boundaries or more after its  write-back not sent               ``counter_stale_generation``
slot started (counted by the tracker)
write-back completes during an expansion     commits at the next               ``counter_writeback_deferred``
                                             ``expand_request``
host load completes during an expansion      commits at the next               ``counter_load_deferred``
                                             ``expand_request``
expansion not finished at the boundary       previous tables stay active for   ``counter_late_expansion``
                                             one symbol
``history_clear`` while a block of the set   block discarded                   ``counter_block_discarded``
is held
history flagged at a datapath reset          history cleared before use        ``counter_history_recovered``
===========================================  ================================  ===============================

Every counter is 16 bits and saturates. A scoreboard stall is no collision and
is not counted.

Model checking
~~~~~~~~~~~~~~

Two Murphi models in ``formal/`` check these rules at the smallest size at
which requests collide. ``make -C formal model`` runs both with rumur and fails
if rumur is missing, if a model reports an error, leaves a cover point unhit
or does not finish within 300 s. The figures below are from that command,
recorded in ``runs/murphi-bank_protocol.md`` and
``runs/murphi-merge_pipeline.md``.

=========================  ===================================================  ==========  ========
Model                      Size                                                 States      Result
=========================  ===================================================  ==========  ========
``bank_protocol.m``        one set, 2 words, generation modulo 4, age limit 2,  121,104     no error
                           host burst, write-back, expander, boundary, tracker
                           reset
``merge_pipeline.m``       depth 18, 2 sets of 3 entries, queue of 2, requests  9,537,228   no error
                           from one sequencer as in the tracker, clears,
                           datapath reset
``merge_pipeline.m``       depth 6, the same tables, any request at any time    9,681,705   no error
=========================  ===================================================  ==========  ========

The bank model checks that the tables that swap in come from one committed
update that is still current, that the current copy does not change during an
expansion, that every lost update is counted exactly once and a host load is
removed only by a later host load, that a delta is only added to the copy it
was solved against, and that a captured symbol ran on the tables of the
tracker's blend. Two liveness properties require that every write-back
finishes and every pending copy commits. The pipeline model checks every
history write and every snapshot against a sequential reference that applies
the operations in issue order, that no block is merged on the wrong side of a
clear, that a history left corrupt by a reset is flagged and never used, and
that every stall waits on an operation that drains.

Each rule that a model depends on has a broken variant, which ``make model``
runs and requires to fail. Its counterexample is kept in
``tests/cases/ordering`` as a trace with a directed testbench case.

=====================================  =====================================================  =========================================================
Case                                   Broken rule                                            Failure
=====================================  =====================================================  =========================================================
``bank_last_word_pending``             no owner or mask, pending on the last word written     tables built from a partly written set
``bank_double_correction``             only host loads raise the generation                   delta applied to a copy it was not solved against
``bank_commit_during_expansion``       a pending copy commits at once                         tables built from a superseded set
``bank_swap_unfinished``               tables swap whether or not the expansion finished      tables built from a partly written set
``bank_writeback_takes_host_load``     a write-back withdraws a pending host load             a write-back removed a host load
``bank_capture_after_late``            the tracker captures a slot that started late          the captured symbol ran on tables of another blend
``bank_generation_wrap``               no age limit                                           delta applied to a copy it was not solved against
``bank_age_limit_late``                age limit at 255 instead of 254                        delta applied to a copy it was not solved against
``merge_no_scoreboard``                no scoreboard for merges and clears                    history differs from the sequential reference
``merge_clear_bypass``                 clear written straight into the history RAM            an idle history equals the sequential reference
``merge_solve_copy_unguarded``         no scoreboard for the solve copy                       the solve snapshot differs from the sequential reference
``merge_reset_no_recovery``            no clear of flagged histories after a reset            a corrupt history was used
``merge_dirty_flag_early``             ``history_dirty`` clears at the end of every clear     a corrupt history is flagged
``merge_stale_block``                  ``history_clear`` keeps the block being captured       a block merged on the wrong side of a clear
``merge_clear_behind_block``           a clear request may queue behind a newer block         a block merged on the wrong side of a clear
``merge_copy_keeps_set``               the end of a copy does not release its set             every stall waits on an operation that drains
=====================================  =====================================================  =========================================================

The models leave out the following, and the testbench covers it:

* Data. The bank model tags each word with the update that wrote it, and the
  pipeline model counts merges since the last clear modulo 2. Neither models
  the coefficient or history values, the forgetting factor or the
  shared-exponent arithmetic.
* Sizes. One set in the bank model, so no two sets compete for the write port
  or the one ``history_clear`` per cycle. 3 history entries instead of 152 and a
  queue of 2 instead of 4 in the pipeline model. The short operations make
  every read meet earlier writes, which the real size never does.
* Timing. The bank model has no cycles. A host burst and a write-back advance
  one word per step, and the bounds that the rules rely on are assumed: word 0
  of a solved write-back reaches the bank within one slot, and a host load
  commits at most once per boundary.
* Progress in the pipeline model is checked as an invariant (every stall
  waits on an operation that drains) and not as a liveness property, because
  the liveness proof at depth 18 did not finish within the time limit. The
  depth-18 run takes its blocks and solves from one sequencer as the tracker
  does. The depth-6 run lets any request arrive in any cycle.
* The datapath reset of the bank, expander and actuator. The bank model resets
  only the tracker and the write-back port.

Findings and decisions
~~~~~~~~~~~~~~~~~~~~~~

* The generation is raised at every commit and not only by host loads, so a
  delta is always added to the copy its blend came from. This is the rule for
  a write-back as old value plus (solved minus blended).
* The age limit is 254 boundaries, checked when the solve ends. A limit of 255
  lets a write-back meet 256 commits of its set (case ``bank_age_limit_late``).
* A writer's first word withdraws any pending state of the spare copy: it
  clears ``pending`` and ``written``, and the withdrawn update is counted once,
  in ``counter_host_preempt`` when the host removes a tracker update and in
  ``counter_pending_withdrawn`` when a writer replaces its own earlier update.
  The tracker's first word never withdraws a host load.
* A host burst that is open at ``expand_request`` is not committed there. It
  finishes during the expansion, is counted in ``counter_load_deferred`` and
  commits at the next boundary.
* The write-back port decides at word 0 and keeps the decision, so the tail of
  a pre-empted write-back can never land in a copy that has meanwhile committed
  and been claimed anew.
* A write-back of a set that was loaded after its slot was captured is dropped
  if it reaches the bank before the load commits, and discarded as stale after
  it. If the load comes while the write-back is on the port, the host
  pre-empts it.
* A recovery clear after a datapath reset does not take the place of a clear
  request that is still set, and ``history_dirty`` stays set while any merge or
  clear of the set is queued (case ``merge_dirty_flag_early``).
