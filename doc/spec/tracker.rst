Tracker
-------

The tracker learns by indirect learning. For one block of 64 samples of the
observed path it fits a postdistorter of the same form as the actuator, with
the delay-aligned observation y as its input and the actuator output z as its
target. The fit is kept per set as a Gram history with forgetting, and every
few blocks the tracker solves the regularized normal equations and sends the
difference between the solved and the blended coefficients to the bank. When
the blend in use already linearizes the amplifier, the observation equals the
actuator input, the solve returns the blend (up to the small regularization
bias) and the write-back changes nothing.

Every step below is exact. The bit-exact model (``model/src/tracker.cpp``,
class ``Tracker``) implements the same steps, and ``Tracker::estimate_lag``,
``Tracker::basis``, ``Tracker::accumulate``, ``Tracker::merge`` and
``Tracker::solve`` give each intermediate for comparison with the RTL.

Capture window
~~~~~~~~~~~~~~

The tracker captures one block from a slot whose ``slot_observe`` is set, when
it is free to take one. It takes nothing from a slot that started with a late
expansion, from a slot whose ``slot_path_enable`` bit of the observed path is
low, or from a symbol shorter than 80 samples. A block without amplifier output
would teach the fit that the observation is noise and would pull the set toward
zero.

* z[i], i = 0 to 63, is the actuator output of the observed path at symbol
  samples 16 to 79. Every tap of these samples lies inside the symbol, so the
  delay-line clear at the symbol start does not enter the fit.
* y[m], m = 0 to 127, is the observation window. y[0] is the sample with the
  first-sample flag of the capture's own window number, and y[1] to y[127]
  are the unflagged samples after it. The host sets ``capture_delay`` so that
  y[m] is the observed amplifier output for actuator sample 13 + m - l, with
  the loop lag l in 0 to 31. We aim at l near 8 to leave margin on both
  sides.
* The blend of the slot (the 16 ``blend_coefficient`` words of the observed
  path), its nearest set s and its ``blend_generation`` travel with the block.

With the lag l, z[i] pairs with y[i + l + 3], and tap k of sample i uses
y[i + l + 3 - k]. The block uses y[0] to y[97] at most.

The capture sends ``capture_start`` in the core cycle after sample 0 of the
observed path and takes the number of that start from ``capture_number``. It
keeps a start pending until ``capture_ready`` rises again, and it takes no
window sample before its own first-sample flag (section "Capture window" of
the bridges). Samples of any other window on the stream, such as the tail of
a window whose capture was discarded, pass unused. A capture that has been
taken is given up, and counted as a capture given up (tracker window, offset
0x1a), in these cases:

* no sample 0 of the observed path comes before the next boundary;
* sample 0 comes while the previous start is still pending, so no start is
  sent;
* the start meets ``capture_ready`` low and is dropped;
* the start is resolved without the outcome ``opened`` of its own number,
  because it was ignored as an overlap or a reset took it;
* a first-sample flag of another number comes before the window's own flag,
  or any first-sample flag comes after it and before the 128th sample;
* the window is not complete within 32,767 core cycles;
* the capture gate falls while the tracker waits for the symbol or receives
  the window.

The flag rules also give up a window that lost a sample to a full crossing
FIFO, because the bridge flags the next sample it writes. A window is never
delayed or shifted to save a capture, and the tracker never takes a window
that does not begin with its own flag. A capture discarded by a host load of
its set is counted as a discarded block, not as given up, and the tail of its
window passes unused as above.

The capture gate is high while the observation port is locked and the fabric
domain is out of reset, and no slot is taken while it is low. A fabric reset
clears the transmit bridges and the burst control and zeroes the lanes, so a
symbol that the actuator has already handed to the tracker is never played
in full, and its window would hold receiver noise. The core keeps running
through a fabric reset, so the tracker itself gives the capture up and merges
nothing.

The gate must fall before a window that holds a zeroed sample is complete.
The fabric reset is caught at once by the asynchronous reset of
``resets.fabric_catch_sync`` and reaches ``fabric_reset_n_at_core`` through one
more synchronizer cell in the core clock. An observation reset reaches
``observation_locked_at_core`` through the asynchronous reset of its cell, and
that level passes one more cell. The capture control therefore never sees an
edge that is asynchronous to its clock, and it acts on a fabric reset within
three core cycles (55.8 ns). A lane sample zeroed by the
reset reaches ``observed_valid`` no sooner than the loop delay plus the
port's lane history and sample registers (two observation cycles), the
window FIFO write (one) and the window crossing (three core cycles, section
"Clocks, resets and crossings"). That is 80.2 ns plus the loop delay, so the
window sample that carries it arrives after the gate has fallen. A reset that
is released again before the window ends is seen too, so no sticky flag is
needed. ``resets.fabric_catch_sync`` holds its low level until the second
core edge after the release, so the second cell always takes it.

Lag search
~~~~~~~~~~

For every lag l from 0 to 31 the tracker forms, exactly in integers,

::

   C(l) = sum over i of conj(z[i]) * y[i + l + 3]
   Re C = sum zI yI + zQ yQ      Im C = sum zI yQ - zQ yI

The magnitude of C is at most 64 x 2^31 = 2^37. The measure is ``M(l) = mul(c, conj(c))``
with ``c = from_integer(Re C, Im C)``, whose imaginary part is zero. Lag 0 is
taken first, and a later lag replaces the best so far only if its M is strictly
larger (larger e, or equal e and larger mr). A tie therefore keeps the lower
lag. M never overflows or underflows, because its exponent stays between 128
and 202.

Basis terms
~~~~~~~~~~~

For sample i, tap k and order q, with v = y[i + l + 3 - k] and u its table
index ``min(255, (vI^2 + vQ^2) >> 23)``, each part of the basis term is

::

   phi[i][4k + q] = (4 v (2u + 1)^q + 2^(9q - 1)) >> 9q     for q = 1, 2, 3
   phi[i][4k]     = 4 v

with an arithmetic shift, so each part is rounded half up. Because
(2u + 1) < 512, every part lies in [-131072, 131068] and fits in 18 bits signed.
The factor 4 keeps two fraction bits for the higher orders, and it is the
reason the solved value converts with ``to_coefficient`` unchanged: a solved w
has the coefficient value 4 w.

Block sums
~~~~~~~~~~

The Gram entry of row r and column c (r <= c, word indices 4k + q) and the
cross term of row r are

::

   G(r, c) = sum over i of conj(phi[i][r]) * phi[i][c]
   b(r)    = sum over i of conj(phi[i][r]) * z[i]

with ``conj(a) * b`` formed as ``(aI bI + aQ bQ) + j (aI bQ - aQ bI)``. The
accumulators are 43 bits signed per part. That holds the largest diagonal entry,
64 x 2 x 2^34 = 2^41, which a full-scale negative observation reaches, and the
cross terms, which are at most 2^39. The 152 history entries have the addresses

=================  ====================================================
Address            Entry
=================  ====================================================
0 to 135           G(r, c) at ``16 r - r (r - 1) / 2 + (c - r)``, row-major
                   upper triangle, so G(0, 0) is 0, G(0, 15) is 15 and
                   G(1, 1) is 16
136 to 151         b(r) at 136 + r
=================  ====================================================

Merge
~~~~~

The block goes to the history of set s of the observed path. Each entry, in
address order, becomes

::

   h = add(scale(h, L), from_integer(B))

where B is the block sum of that address and L is the forgetting register. The
scoreboard and clear rules of the merge pipeline are in the section "Coefficient
bank ordering".

Solve
~~~~~

Each set counts the blocks merged into it since its last solve or clear. The
merge that brings the count to the solve interval S queues a solve of the set
and resets the count. The write-back of that solve is taken against the blend
of the same block and carries its generation. The solve copies the 152 entries
into its workspace and then runs these steps on the copy. The names below refer
to workspace entries, so ``A(r, c)`` is the Gram address of row r and column c
and ``g(r)`` is address 136 + r.

1. Regularization. With R the regularization register, every diagonal entry
   becomes

   ::

      A(r, r) = add(A(r, r), normalize(1, 0, 158 + R))           r = 0 to 15

   This solves ``(H + 2^R I) w = h``. The weakly excited directions, mostly the
   third order, are pulled toward zero. Without that pull they follow the
   noise of the fit, and a third-order coefficient came within 11 % of its
   18-bit limit in the drift run of ``runs/model-convergence.md``.

2. Factorization ``A = U^H D U`` with U unit upper triangular. U(j, m)
   overwrites A(j, m) and the reciprocal of the pivot overwrites A(j, j):

   ::

      for j = 0 to 15
        for k = 0 to j - 1
          t(k) = mul(d(k), conj(A(k, j)))
        for m = j to 15
          w(m) = A(j, m)
          for k = 0 to j - 1
            w(m) = sub(w(m), mul(t(k), A(k, m)))
        d(j) = normalize(Re w(j), 0, e of w(j))
        A(j, j) = recip(d(j))
        for m = j + 1 to 15
          A(j, m) = mul(w(m), A(j, j))

   d and t are 16-entry registers outside the workspace. The imaginary part of
   w(j) is dropped. A pivot d(j) that is zero or negative makes ``recip``
   return its saturated maximum and increments ``counter_solve_error``.

3. Forward substitution ``U^H x = g``:

   ::

      for r = 0 to 15
        for k = 0 to r - 1
          g(r) = sub(g(r), mul(conj(A(k, r)), g(k)))

4. Back substitution ``U w = D^-1 x``:

   ::

      for r = 15 down to 0
        g(r) = mul(g(r), A(r, r))
        for m = r + 1 to 15
          g(r) = sub(g(r), mul(A(r, m), g(m)))

5. Conversion. The solved coefficient of word r is
   ``to_coefficient(g(r), r mod 4)``.

Truncation makes ``add`` and ``sub`` depend on their order, so every running
sum above must take its terms in ascending k (or m in step 4). Different sums
are independent, and the hardware may interleave them in any order (for
example k outer and m inner in step 2) without changing a bit.

A solve in which any pivot was not positive, or any ``normalize`` overflowed,
sends no write-back. The solve still runs to its end.

Write-back
~~~~~~~~~~

After a solve the tracker sends 16 words in index order on the ``writeback_*``
port, with the path and set of the block and the generation of its blend. With
a(r) the blend's integer coefficient of word r, each word carries, part by
part,

::

   delta(r) = solved(r) - a(r)

which lies in [-262143, 262143] and fits in the 20-bit fields. The bank adds
it to the set's current copy. At an operating point on the grid the blend is
the set itself, and the set becomes the solved value. Between grid points only
the nearest set moves, so the blend closes the gap by the nearest set's weight
at each solve.

Settings
~~~~~~~~

=========================  ======  ========  ===================================
Setting                    Bits    Reset     Meaning
=========================  ======  ========  ===================================
Forgetting L               17      63,488    history factor L / 2^16 per merged
                                             block (0.96875, a memory of about
                                             32 blocks). 0 to 65,536
Regularization R           6       20        delta = 2^R in block-sum units,
                                             0 to 63
Solve interval S           4       4         blocks merged into a set between
                                             its solves, 1 to 15
=========================  ======  ========  ===================================

The convergence figures in ``runs/model-convergence.md`` use the reset values.

Counters
~~~~~~~~

Each counter is 16 bits, saturates, and is cleared by a write of its register.

==========================  ====================================================
Counter                     Increments once for every
==========================  ====================================================
``counter_hfp_overflow``    ``normalize`` in a merge or solve that saturates
``counter_hfp_underflow``   ``normalize`` in a merge or solve that flushes a
                            nonzero value to zero
``counter_solve_error``     pivot that is zero or negative
``counter_solve_dropped``   solve that sends no write-back
==========================  ====================================================

Throughput
~~~~~~~~~~

The tracker runs at half the core clock, and its 16 multipliers issue one
complex product of 31-bit mantissas per tracker cycle. The integer products of
the lag search, basis and block sums use the same multipliers, one per cycle.
The counts below assume an HFP product latency of 4 tracker cycles, a sum
latency of 3, a reciprocal latency of 34 (restoring division, one quotient bit
per tracker cycle) and a merge pipeline depth of 8. In the solve every product
is issued in order, and a product that feeds a running sum waits until that sum
can take it. ``tracker_cycles()`` in the model derives the same figures.

====================================  ===============  ============
Step                                  Tracker cycles   Core cycles
====================================  ===============  ============
Lag search (32 x 64 + 32 products)    2,084            4,168
Basis (67 samples x 4 products)       268              536
Block sums (152 x 64 products)        9,728            19,456
Merge (152 entries)                   160              320
**Block**                             **12,240**       **24,480**
Copy to the workspace                 160              320
Regularization and factorization      1,531            3,062
Substitutions                         723              1,446
Write-back (16 words)                 18               36
**Solve**                             **2,432**        **4,864**
====================================  ===============  ============

The RTL's pipeline is deeper than these assumptions. Its own testbench
measures 25,182 core cycles per block (468 us) and 10,492 per solve (195 us),
and the convergence figures are given at both cadences. A block takes 455 us
at 53.76 MHz and a solve 90 us by the table. With S = 4 one solve of a
set follows every four blocks, so a set is solved every 102,784 core cycles
(1.91 ms) when the tracker observes one operating point. The capture of the
next block waits for the first observed slot that starts after the tracker is
free, which the convergence runs include.
