Operating point
~~~~~~~~~~~~~~~

A slot's power level P is programmed in the schedule as 0 to 224, in 1/32 of a
grid step, and the temperature axis value T is 0 to 96 on the same scale. Set
``s = 4p + t`` belongs to power index p (0 to 7) and temperature index t (0 to
3). The four neighbours and their weights are

::

   p0 = min(P >> 5, 6)    fp = P - 32 p0      (0 to 32)
   t0 = min(T >> 5, 2)    ft = T - 32 t0      (0 to 32)

   w00 = (32 - fp)(32 - ft)    set (p0,     t0)
   w01 = (32 - fp) ft          set (p0,     t0 + 1)
   w10 = fp (32 - ft)          set (p0 + 1, t0)
   w11 = fp ft                 set (p0 + 1, t0 + 1)

A power level above 224 is taken as 224 and a temperature axis value above 96
as 96, so the weights never go negative. The weights always sum to 1,024. Each part (I or Q) of a blended coefficient is

::

   c = (w00 c00 + w01 c01 + w10 c10 + w11 c11 + 512) >> 10

with an arithmetic shift. The blend is a convex combination, so it never leaves
the 18-bit range and needs no saturation. The nearest set is the one with the
largest weight, and a tie goes to the first of (p0, t0), (p0, t0 + 1),
(p0 + 1, t0), (p0 + 1, t0 + 1).

The bank is split into four RAMs by the parities of p and t, so the four
neighbours always sit in different RAMs and are read in one cycle. The
interpolator produces one blended coefficient per cycle, path 0 to 3 and word
index 0 to 15 within each path, 64 cycles in all.

Table expander
~~~~~~~~~~~~~~

Each of the 16 tables (four taps of four paths) has its own forward-difference
engine. For one part of tap k, with ``a[q]`` the blended integer coefficients,
the engine evaluates F(u) of the section "Gain-table entry" at u = 0 to 3,

::

   F(u) = a0 2^24 + a1 (2u + 1) 2^16 + a2 (2u + 1)^2 2^8 + a3 (2u + 1)^3

forms the differences D0 = F(0), D1 = F(1) - F(0),
D2 = F(2) - 2 F(1) + F(0) and D3 = F(3) - 3 F(2) + 3 F(1) - F(0), and then
steps ``D0 += D1, D1 += D2, D2 += D3`` once per entry. The constants (2u + 1)^q
are small integers, so the start values need shifts and adds only. Every term
is an integer, so no error accumulates and each entry equals the direct
evaluation exactly.

With ``|a|`` at most 2^17 and (2u + 1) at most 511, the terms are below 2^41, 2^42,
2^43 and 2^44, so ``|F| < 2^45``, and D3 = 48 a3 exactly. Each accumulator is
only as wide as its own bound over the 256 entries, as the section "Gain-table
actuator" derives (46, 40, 32 and 24 bits for D0 to D3), so every value is
exact. Each entry is ``sat18((D0 + 2^23) >> 24)``, written to the
shadow table one entry per cycle, so one expansion takes 256 cycles plus the
blend.

The expander writes no shadow entry earlier than 16 cycles after
``expand_request``, so the previous symbol's last samples have left the
actuator's table read stage before their tables change.

Expansion time
~~~~~~~~~~~~~~

The engines of path p start when that path's last blended coefficient is
available, so the last engine starts about 64 cycles after ``expand_request``
plus the blend latency. With 256 entries per engine the expansion ends within
336 cycles of the boundary, which is the minimum slot of 48 units
(48 x 7 = 336 core cycles). ``tables_ready`` must be high at the next
boundary for every slot of at least 48 units, and the testbench checks this on
back-to-back shortest slots.
