Floorplan
=========

The design is placed by nextpnr's static placer with no placement constraint
and no region. The figures below come from run 5 of ``runs/pnr-full.md``
(``make full`` at commit 720c70b), committed seed 3, whose placement picture is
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
Tracker                          30,185  red       50,66   10-101   18-91
Bank, interpolator, expander     25,444  green     58,42   6-103    19-66
Trace unit and SDRAM controller  4,302   yellow    59,13   34-73    3-27
Board top level                  3,909   blue      64,31   24-119   2-80
Actuator 3                       3,087   orange    98,61   62-119   32-73
Actuator 0                       3,047   purple    93,12   73-108   5-24
Actuator 2                       3,013   cyan      105,49  68-120   35-57
Actuator 1                       2,994   magenta   103,34  83-118   25-42
Observation bridge               2,772   lime      40,52   28-60    27-66
Transmit bridge 2                1,582   pink      116,31  105-124  11-53
Slot scheduler                   942     teal      86,12   79-95    6-21
Transmit bridge 0                924     lavender  116,14  111-124  8-21
Transmit bridge 1                912     brown     118,28  111-124  16-39
Transmit bridge 3                900     maroon    119,54  111-124  14-69
Burst control                    590     olive     114,7   108-121  4-11
Sensor bus                       561     navy      41,11   29-57    6-18
===============================  ======  ========  ======  =======  =====

The order follows from the pins and the hard blocks:

- The transmit bridges and the burst control hug the right edge beside the
  transmit gearboxes, and the observation port and bridge sit left of centre,
  drawn towards the observation gearboxes.
- The trace unit, the sensor bus, the global registers and the register bus
  sit under the SDRAM pins at the top.
- The four actuators need 71 of the 156 multipliers. Only 48 multiplier sites
  lie in columns 84 and above, so every actuator spreads along one multiplier
  row into the middle of the device, from column 62 on actuator 3 and from
  column 68 on actuator 2. Their tables sit in the block RAM rows 22, 46 and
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
Clock         Worst path (run 5, seed 3)                  Span                  Slack
============  ==========================================  ====================  =======
Core          tracker clock divider phase through the     (97,12) to (56,38),   3.00 ns
              bank's state port arbitration into the      then to (11,59)
              registered counter events
Fabric        bridge 3's read address through its read    (122,59) to (121,45)  0.22 ns
              enable to the enable of its SRAM bypass     to (93,67)
              registers
Observation   word alignment history through the window   (19,63) to (43,61)    0.75 ns
              start into the lock state
Memory        SDRAM command state through the trace       within the top rows   1.54 ns
              unit's write request
============  ==========================================  ====================  =======

The core path crosses 41 columns from the tracker's divider, placed beside the
scheduler at the top right, to the bank's state port and 45 more to the bank's
counters. The fabric path stays inside bridge 3 until its last net, which runs
28 columns left to the bypass registers of the bridge's SRAM wrapper. On seeds
1 and 4 the same path stays at the right edge and the fabric clock passes with
0.51 and 0.71 ns.

Congestion and routing time
---------------------------

Router1 took 2,169 s, 6,238 s and 5,224 s on seeds 1, 3 and 4 of run 5, and
seed 2 was still routing after 6,300 s. Router2 on the same placement as seed
3 (``--router2-heatmap``) stopped improving after 11 iterations with about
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
