Floorplan
=========

The design is placed by nextpnr's static placer with no placement constraint
and no region. The figures below come from run 8 of ``runs/pnr-full.md``
(``make full`` at commit f9da311), committed seed 3, whose placement picture is
``runs/pnr-full.png``. Each tile of the picture takes the colour of the unit
with most cells in it, with row 0 at the top.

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

Columns and rows hold the middle 90% of each unit's cells. The colours are
those of the picture (``scripts/placement_png.py`` prints the same table).

===============================  ======  ========  ======  =======  =====
Unit                             Cells   Colour    Centre  Columns  Rows
===============================  ======  ========  ======  =======  =====
Tracker                          30,047  red       54,66   8-105    31-91
Bank, interpolator, expander     25,304  green     54,46   6-99     14-83
Trace unit and SDRAM controller  4,593   yellow    55,18   36-64    3-36
Board top level                  3,215   blue      66,34   21-118   3-89
Actuator 0                       3,166   orange    92,12   56-112   6-23
Actuator 3                       3,077   purple    98,59   50-118   33-71
Actuator 2                       3,010   cyan      104,48  72-121   35-60
Actuator 1                       3,008   magenta   100,32  79-116   21-40
Observation bridge               2,762   lime      34,42   23-52    24-53
Transmit bridge 0                1,633   pink      114,16  103-124  6-29
Transmit bridge 1                965     teal      116,25  106-124  11-37
Transmit bridge 3                959     lavender  116,41  106-124  14-62
Transmit bridge 2                933     brown     118,38  107-124  14-55
Sensor bus                       677     maroon    42,7    33-60    2-15
Transmit registers               675     mint      109,18  101-119  5-32
Burst control                    616     olive     96,4    68-114   3-7
Slot scheduler                   610     navy      69,10   61-83    6-28
===============================  ======  ========  ======  =======  =====

The order follows from the pins and the hard blocks:

- The transmit bridges and the burst control hug the right edge beside the
  transmit gearboxes, and the observation port and bridge sit left of centre,
  drawn towards the observation gearboxes.
- The trace unit, the sensor bus, the global registers and the register bus
  sit under the SDRAM pins at the top.
- The four actuators need 71 of the 156 multipliers. Only 48 multiplier sites
  lie in columns 84 and above, so every actuator spreads along one multiplier
  row into the middle of the device, from column 50 on actuator 3 and from
  column 72 on actuator 2. Their tables sit in the block RAM rows 22, 46 and
  70 beside them.
- The tracker takes 92 of the 208 block RAMs, in all four RAM rows, and fills
  the lower half. The bank lies between the tracker and the actuators, across
  the middle rows.

This is the layout that the requirements describe: the actuators are fed from
the bank on the left and drive the bridges on the right, so their paths cross
the filled middle of the device.

Distances on the critical paths
-------------------------------

============  ==========================================  ====================  =======
Clock         Worst path (run 8, seed 3)                  Span                  Slack
============  ==========================================  ====================  =======
Core          scheduler's slot boundary through the       (68,9) to (9,74)      3.27 ns
              bank's load arbitration into its
              registered counter events
Fabric        burst control's arrival times into its      (99,5) to (113,3)     0.22 ns
              fired state, nine LUT levels
Observation   word alignment history through the window   (23,49) to (32,40)    1.18 ns
              start into lane 0's delay load
Memory        SDRAM controller state through the trace    (55,2) to (48,2)      1.85 ns
              unit's burst request
============  ==========================================  ====================  =======

The core path crosses 59 columns and 65 rows, from the scheduler at the top
to the bank's counters at the lower left, and 13.14 ns of its 15.33 ns is
routing. On seed 2 the same clock's worst path starts at the tracker's clock
divider, placed at (115,9), and reaches the bank's counters at (8,69), with
1.06 ns to spare. The fabric path stays inside the burst control at the top
right, and the memory path beside the SDRAM pins.

Congestion and routing time
---------------------------

Router1 took 1,259 s to 1,554 s on seeds 2 to 4 of run 8. On run 5 it took
2,169 s, 6,238 s and 5,224 s on seeds 1, 3 and 4, and seed 2 was still
routing after 12,400 s. Router2 on the same placement as run 5's seed 3
(``--router2-heatmap``) stopped improving after 11 iterations with about
13,400 overused wires, and we stopped it after 14. Its congestion map of
iteration 11 puts the overuse here:

===============================  ========
Region (columns, rows)           Overuse
===============================  ========
84 and above, 32 to 63           40%
42 to 83, 64 and above           17%
84 and above, 64 and above       17%
42 to 83, 32 to 63               16%
Everything else                  10%
===============================  ========

By the unit that owns most cells of each tile, 39% of the overuse lies in the
bank, 25% in the actuators and 24% in the tracker. The hot spot is where the
actuators' multiplier rows run into the bank and the tracker.

We use no region constraint (nextpnr's ``--pre-place``). A region that keeps
the bank and the tracker out of the right third would leave the actuators 48
multiplier sites for their 71, so they must reach into the middle whatever the
regions, and a region for the tracker would have to span all four RAM rows for
its 92 block RAMs. Both would lengthen the nets of the critical paths above
without freeing the crossing where the congestion lies, so no before-and-after
routing time was measured.
