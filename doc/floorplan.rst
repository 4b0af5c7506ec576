Floorplan
=========

The design is placed by nextpnr's static placer. Before placement,
``fpga/multiplier_floorplan.py`` fixes each of the 97 multipliers to a site,
one run of sites for each unit; every other cell is placed freely, with no
region. The figures below are those of the release run of commit da73bed
(``runs/release-1.3.md``), committed seed 3, whose placement picture is
``runs/route-time-1.3.png``. Each tile of the picture takes the colour of the
unit with most cells in it, with row 0 at the top.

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

Multiplier sites
----------------

======================  ===========  ====  =========
Unit                    Multipliers  Row   Columns
======================  ===========  ====  =========
Actuator 0              17           10    82-118
Actuator 1              18           34    82-119
Actuator 2              18           58    82-119
Actuator 3              18           58    40-79
Tracker multiplier      16           34    40-74
Interpolator            8            34    4-18
Sensor bus              1            10    35
Probe group             1            10    69
======================  ===========  ====  =========

Without these sites, the placer put the multipliers of two or three units
into the same row on some seeds. Their sites then interleaved along the
row, so a unit's partial products crossed most of the device, and router1
spent most of its time on those arcs (``runs/route-time-1.3.md``). With the
floorplan no unit spans more than 40 columns, and no row holds more than 42
of its 52 sites.

Placement of the units
----------------------

Columns and rows hold the middle 90% of each unit's cells, as
``scripts/placement_png.py`` prints them for seed 3. The groups below the
eighteenth largest are drawn grey and left out.

=========================================  ======  ========  =======  =======  =====
Unit                                       Cells   Colour    Centre   Columns  Rows
=========================================  ======  ========  =======  =======  =====
Tracker                                    30,468  red       47,47    14-84    12-87
Bank, interpolator, expander               25,187  green     67,54    4-122    16-86
Trace unit with trigger, SDRAM controller  4,957   yellow    66,8     30-91    2-18
Observation bridge                         4,908   blue      47,82    34-61    44-93
Board top level                            3,272   orange    65,36    6-119    3-75
Actuator 3                                 3,116   purple    63,60    44-83    49-69
Actuator 0                                 3,061   cyan      99,12    80-115   6-26
Actuator 1                                 3,015   magenta   97,33    72-115   26-45
Actuator 2                                 2,998   lime      101,58   83-118   52-69
Transmit bridge 2                          1,707   pink      93,42    76-109   35-52
Transmit bridge 0                          1,089   teal      85,23    78-91    13-41
Transmit bridge 1                          1,068   lavender  101,26   80-113   19-40
Transmit bridge 3                          1,042   brown     89,64    79-108   38-77
Sensor bus                                 721     maroon    35,14    28-39    3-31
Slot scheduler                             646     mint      75,44    70-80    19-53
Register bus                               618     olive     42,13    28-64    5-35
Transmit registers                         545     navy      84,38    75-97    31-48
Burst control                              518     apricot   84,48    77-91    45-53
=========================================  ======  ========  =======  =======  =====

The order follows from the multiplier sites and the pins:

- Each actuator lies around its own multipliers: actuator 0 at the top right
  around row 10, actuator 1 around row 34 and actuator 2 around row 58 on the
  right, and actuator 3 in the middle of row 58.
- The transmit bridges, the transmit registers and the burst control sit
  between the actuators, in columns 72 to 113, and no longer against the
  right edge. The bank takes the right edge beside them and the left edge,
  around the tracker.
- The tracker fills the left and the middle, around its multipliers in row
  34. The observation bridge sits below it at the bottom, in rows 44 to 93,
  with the observation port beside it (columns 30 to 56, rows 48 to 83),
  away from the observation pins on the left.
- The trace unit, the sensor bus and the register bus sit under the SDRAM
  pins at the top.

Distances on the critical paths
-------------------------------

The worst path of each clock on seed 3, with its start and end tile and the
slack from the seed's timing report:

===========  ============================================  ==================  =======
Clock        Worst path (da73bed, seed 3)                  Span                Slack
===========  ============================================  ==================  =======
Core         register bus address through the bank's       (49,13) to (20,77)  3.84 ns
             register decode into a counter increment,
             10 LUT levels
Fabric       timebase's next timestamp through 8 LUT       (82,50) to (84,47)  0.95 ns
             levels into the burst control's fired state
Observation  observation port's delay tap move through     (42,75) to (55,49)  1.10 ns
             6 LUT levels into the delay tap count
Memory       trace entry FIFO's pointer crossing through   (75,4) to (74,6)    1.78 ns
             10 LUT levels into the trace full flag
Host         receive flag pin register through 8 LUT       (48,9) to (38,11)   9.17 ns
             levels into the bridge's response
===========  ============================================  ==================  =======

The core path runs from the register bus at the top to the bank's left band
at row 77, 12.57 ns of routing in 14.77 ns. The fabric path stays within four
tiles and is logic-bound, 8 LUT levels with 5.36 ns of routing. The
observation path crosses 26 rows inside the port, which the placer moved
away from its pins next to the observation bridge; it is the closest clock
after the fabric clock, at 1.01 ns on seed 4. The memory path stays beside
the SDRAM pins. The record gives every clock on every seed.

Congestion and routing time
---------------------------

Router1 took 899 s, 1,078 s, 1,307 s and 1,167 s on seeds 1 to 4 of da73bed,
with the multiplier floorplan. Without it, the same netlist (commit 1e57a99)
took 1,180 s on seed 2 and more than 9,700 s on each of the other three. A
route of seed 4 with ``--debug-router`` showed where that time went: 70% of
the wires that router1's searches visited belonged to 2,574 arcs of 40 columns
or more, most of them the tracker's and the actuators' partial products from
multipliers that the placer had spread along a full row 58
(``runs/route-time-1.3.md``). The floorplan keeps each unit's multipliers
within 40 columns, and the wire length after placement falls by 15% to 26%.

The paragraphs below are the earlier analysis. It looked at wire density and
the global networks and did not find the cause.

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
tracker's divide-by-two enable). No flow setting removed the slow seeds. ``make release`` took 2.3 hours for release 1.2, against 3.7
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

No region constrains the logic. The ``--pre-place`` script fixes only the
multipliers, and the logic follows them. A region that kept the bank and the
tracker out of the right third would leave the actuators 48 multiplier sites
for their 71, so they reach into the middle either way; the floorplan gives
actuator 3 the middle of row 58 for that reason. A region for the tracker
would need at least two of the four RAM rows (52 sites each) for its 92 block
RAMs, and the placer spreads them over three on release 1.1's seed 3. No
logic region was tried.
