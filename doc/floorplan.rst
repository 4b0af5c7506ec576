Floorplan
=========

The design is placed by nextpnr's static placer with no placement constraint
and no region. The figures below are those of release 1.2
(``runs/release-1.2.md``, ``make release`` at commit 2b6fef9), committed seed
3, route key ``102986454d6fd4c3``, whose placement picture is
``runs/release-1.2.png``. Each tile of the picture takes the colour of the unit
with most cells in it, with row 0 at the top.

Commit 1e57a99 changes the bridge flags, the observation port's word match and
the trace staging counts (``runs/closure-1.3.md``). Its release run had
routed only seed 2 when it was recorded (``runs/release-1.3.md``, picture
``runs/release-1.3-seed2.png``), so the committed seed of that netlist is not
described here. On seed 2 the tracker, the bank, the trace unit, the
observation units and the bridges lie on the same sides as below, and the
four actuators lie in other places.

Device and pins
---------------

The LFE5U-85F has logic tiles in columns 0 to 126 and rows 0 to 95. The hard
blocks sit in rows across the whole width:

=====================  ==============  ==================================
Block                  Rows            Sites
=====================  ==============  ==================================
``MULT18X18D``         10, 34, 58      52 per row, 16 of them in columns
                                       84 and above
``DP16KD``             22, 46, 70, 82  52 per row
=====================  ==============  ==================================

The pins fix the four edges. The transmit links leave on the right (banks 2 and
3), the observation receiver enters on the left (banks 6 and 7), the SDRAM
sits on the top (banks 0 and 1) and the host FIFO on the bottom (bank 8), as
given in "Board ports" of the subsystem interfaces note.

Placement of the units
----------------------

Columns and rows hold the middle 90% of each unit's cells, as
``scripts/placement_png.py`` prints them for seed 3. The groups below the
eighteenth largest are drawn grey and left out.

=========================================  ======  ========  =======  =======  =====
Unit                                       Cells   Colour    Centre   Columns  Rows
=========================================  ======  ========  =======  =======  =====
Tracker                                    30,313  red       67,54    6-109    26-91
Bank, interpolator, expander               25,733  green     40,58    6-74     18-89
Trace unit with trigger, SDRAM controller  4,956   yellow    59,11    18-83    2-23
Observation bridge                         4,823   blue      27,54    14-39    19-66
Board top level                            3,240   orange    66,32    18-118   2-86
Actuator 0                                 3,063   purple    86,12    67-99    4-24
Actuator 2                                 3,039   cyan      101,56   58-121   44-72
Actuator 3                                 3,031   magenta   91,62    42-118   45-83
Actuator 1                                 3,026   lime      102,32   71-122   24-45
Transmit bridge 1                          1,597   pink      111,19   92-124   13-31
Transmit bridge 2                          1,186   teal      116,31   102-124  11-44
Transmit bridge 3                          1,053   lavender  115,41   92-124   15-61
Transmit bridge 0                          1,050   brown     110,15   96-120   9-23
Sensor bus                                 733     maroon    37,7     29-56    2-14
Slot scheduler                             650     mint      78,13    68-87    6-24
Observation port                           549     olive     22,47    8-36     21-57
Transmit registers                         549     navy      100,17   91-108   11-26
Host bridge                                534     apricot   25,13    16-39    6-18
=========================================  ======  ========  =======  =======  =====

The order follows from the pins and the hard blocks:

- The transmit bridges, the transmit registers, the burst control and the
  transmit port hug the right edge beside the transmit gearboxes. The
  observation port and its bridge sit on the left, the port against the
  observation pins. The bridge has grown to 4,823 cells with its 64-entry
  window crossing and now holds a block of its own at the left edge between
  rows 19 and 66.
- The trace unit, the sensor bus, the global registers, the register bus and
  the host bridge sit under the SDRAM pins at the top. The host's pin
  registers are in the I/O logic at the bottom.
- The four actuators lie right of column 42. Actuator 0 is at the top right
  above actuator 1, and actuators 2 and 3 share rows 44 to 83 beside the
  tracker. Their multipliers and tables reach into the middle of the device.
- The tracker fills the middle and the lower half, and the bank holds the
  left half around the observation bridge, in bands with the tracker.

This is the layout that the requirements describe: the actuators are fed from
the bank on the left and in the centre and drive the bridges on the right, so
their paths cross the filled middle of the device.

Distances on the critical paths
-------------------------------

The worst path of each clock on seed 3, with its start and end tile and the
slack from the seed's timing report:

===========  ============================================  ==================  =======
Clock        Worst path (release 1.2, seed 3)              Span                Slack
===========  ============================================  ==================  =======
Core         bank's write-back accept through the probe    (74,50) to (11,67)  2.99 ns
             group into the bank's staged write and its
             registered counter events
Fabric       fabric reset synchronizer through one         (43,6) to (121,47)  1.35 ns
             inverter into the reset of the transmit
             port's output registers
Observation  observation port's delay tap count through    (31,20) to (32,20)  1.29 ns
             its carry chain into the tap move enable
Memory       trace entry FIFO's pointer crossing through   (56,5) to (56,2)    1.14 ns
             the staging push into the two staging
             count adders
Host         host bridge's receive flag history into the   (38,12) to (25,15)  8.78 ns
             write strobe's state
===========  ============================================  ==================  =======

The core path runs from the bank's right band at column 74 to the left edge
and down to row 80 and back, 13.24 ns of routing in 15.62 ns. The fabric path
is a reset net again, but no longer the transmit side's: the release 1.2
netlist gives each bridge and port group its own copy of the transmit reset
(``runs/margin-1.2.md``), and the fabric clock's worst is the whole domain's
reset into the transmit port, 5.92 ns of routing from the reset block at the
top left to the right edge. The observation path stays inside the port, and
the memory path beside the SDRAM pins.

The other seeds differ. On seed 1 the fabric clock fails by 0.09 ns inside
transmit bridge 3, from its burst read decision through six LUT levels into
the registered full flag, over rows 19 to 42. On seed 2 the observation
clock keeps 0.97 ns. The record gives every clock on every seed.

Congestion and routing time
---------------------------

Router1 took 1,359 s, 5,524 s, 4,540 s and 6,596 s on seeds 1 to 4 of
release 1.2. In release 1.1 it took 2,152 s to 3,888 s on three seeds and
11,741 s on seed 2, on every run. These are wall-clock times on a shared
machine, so a later run of the same route will not repeat them exactly.

Router1 prints the arcs that it routes per thousand iterations and the time
of each batch, but no count of overused wires. A slow seed does about as much
work as a fast one and spends longer on each arc: release 1.1's seed 2 took
3,480 s to go from 100,000 to 50,000 arcs left, where seed 1 took 545 s.
Release 1.2's seed 1 had no batch slower than 12.1 s, while seeds 2 to 4
passed 20 s per batch from 151,000 to 197,000 iterations on and peaked at 63
to 80 s. Counted over the routed wires, the densest 5% of tiles of release
1.1's seed 2 lie in columns 42 to 83 below row 32, where an actuator spreads
between the tracker, the bank, multiplier row 58 and RAM rows 70 and 82. A
fast seed of the margin netlist has its densest tiles in the same region, so
the final wire density does not tell a slow placement from a fast one
(``runs/margin-1.2.md``). A lower promotion threshold in
``scripts/promote_globals.py`` cannot help, because all eight global networks
that reach the fabric are in use (six clocks, the core reset and the
tracker's divide-by-two enable). We found no flow setting that removes the
slow seeds. ``make release`` took 2.3 hours for release 1.2, against 3.7
hours for release 1.1.

The earlier runs give the history. Router1 took 2,210 s, 4,227 s and 2,311 s
on seeds 1, 3 and 4 in the first release 1.1 run (commit fa74058).

Router1 took 1,259 s to 1,554 s on
seeds 2 to 4 of run 8 (commit f9da311). On run 5 (commit 720c70b) it took
2,169 s, 6,238 s and 5,224 s on seeds 1, 3 and 4, and seed 2 was still
routing after 12,400 s. Router2 on the same placement as run 5's seed 3
(``--router2-heatmap``) stopped improving after 11 iterations with about
13,400 overused wires, and we stopped it after 14. Its congestion map of
iteration 11 puts run 5's overuse here:

===============================  ========
Region (columns, rows)           Overuse
===============================  ========
84 and above, 32 to 63           40%
42 to 83, 64 and above           17%
84 and above, 64 and above       17%
42 to 83, 32 to 63               16%
Everything else                  10%
===============================  ========

By the unit that owns most cells of each tile, 39% of run 5's overuse lies in
the bank, 25% in the actuators and 24% in the tracker. Its hot spot is where
the actuators' multiplier rows run into the bank and the tracker.

We use no region constraint (nextpnr's ``--pre-place``). A region that keeps
the bank and the tracker out of the right third would leave the actuators 48
multiplier sites for their 71, so they must reach into the middle whatever the
regions. A region for the tracker would need at least two of the four RAM rows
(52 sites each) for its 92 block RAMs, and the placer spreads them over three
on release 1.1's seed 3. Neither region frees the crossing where run 5's
congestion lay, so no before-and-after routing time was measured.
