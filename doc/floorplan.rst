Floorplan
=========

The design is placed by nextpnr's static placer with no placement constraint
and no region. The figures below are those of release 1.1
(``runs/release-1.1.md``, ``make release`` at commit 997b36c), committed seed
3, route key ``64246a115a5c917f``, whose placement picture is
``runs/release-1.1.png``. They were read from the routes of that key made by the
first release 1.1 run (commit fa74058). The RTL, constraints and flow settings
that the key covers are the same at both commits, and the same netlist and seed
give the same route, as release 1.0 showed with configurations identical to
run 8's on three seeds (``runs/pnr-full.md``). Each tile of the picture takes
the colour of the unit with most cells in it, with row 0 at the top.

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
those of the picture (``scripts/placement_png.py`` prints the same table). The
groups below the eighteenth largest are drawn grey and left out.

=========================================  ======  ========  ======  =======  =====
Unit                                       Cells   Colour    Centre  Columns  Rows
=========================================  ======  ========  ======  =======  =====
Tracker                                    30,014  red       65,58   12-119   29-90
Bank, interpolator, expander               25,578  green     48,55   6-86     21-86
Trace unit with trigger, SDRAM controller  4,950   yellow    56,14   16-74    3-26
Board top level                            3,129   blue      66,33   15-116   2-83
Actuator 1                                 3,091   orange    93,18   69-106   9-34
Actuator 0                                 3,068   purple    79,15   59-97    5-33
Actuator 2                                 3,031   cyan      92,40   71-107   27-69
Actuator 3                                 3,027   magenta   89,59   62-104   44-75
Observation bridge                         2,860   lime      45,49   32-56    17-66
Transmit bridge 0                          1,543   pink      113,13  99-124   6-20
Transmit bridge 2                          1,137   teal      112,25  105-119  7-39
Transmit bridge 3                          981     lavender  112,37  101-123  11-51
Transmit bridge 1                          970     brown     118,25  105-124  12-38
Sensor bus                                 671     maroon    35,8    28-48    3-13
Slot scheduler                             644     mint      75,15   70-84    6-27
Host bridge                                639     olive     24,15   11-36    12-19
Burst control                              589     navy      104,5   94-115   3-8
Transmit registers                         556     apricot   107,15  100-115  6-26
=========================================  ======  ========  ======  =======  =====

The order follows from the pins and the hard blocks:

- The transmit bridges, the transmit registers and the burst control hug the
  right edge beside the transmit gearboxes. The observation port and its
  bridge sit left of centre, the port against the observation pins.
- The trace unit, the sensor bus, the global registers and the register bus
  sit under the SDRAM pins at the top. The host bridge lies there too, at the
  top left, away from the host FIFO pins on the bottom edge. Its pin registers
  are in the I/O logic.
- The four actuators need 71 of the 156 multipliers, and only 48 multiplier
  sites lie in columns 84 and above. Actuators 0 and 1 share multiplier row 10
  at the top right (26 sites) and put their other 9 multipliers in row 34.
  Actuator 2 has 18 sites of row 34, and actuator 3 has 18 of row 58 beside
  16 of the tracker's. Their cells reach into the middle of the device, from
  column 59 on actuator 0 and column 62 on actuator 3. Their tables sit in the
  block RAM rows beside them, rows 22 and 46 for actuators 0 and 1, rows 46
  and 70 for actuator 2 and rows 70 and 82 for actuator 3.
- The tracker takes 92 of the 208 block RAMs, 48 in row 46, 25 in row 70 and
  19 in row 82, and none in row 22. Below row 20 the bank and the tracker lie
  in alternating bands. The bank holds the left edge (columns 0 to 27), where
  its 8 block RAMs and 8 multipliers are, and a band from about column 56
  to column 91. The tracker fills about columns 24 to 55 and, below row 40,
  most of the device right of column 92 around actuator 3. Between rows 40
  and 59 it also takes the left edge, which cuts the bank's left band in two.

This is the layout that the requirements describe: the actuators are fed from
the bank on the left and in the centre and drive the bridges on the right, so
their paths cross the filled middle of the device.

Distances on the critical paths
-------------------------------

The worst path of each clock on seed 3, with its start and end tile and the
slack from the seed's timing report:

===========  ============================================  ==================  =======
Clock        Worst path (release 1.1, seed 3)              Span                Slack
===========  ============================================  ==================  =======
Core         register bus address of a state read          (32,14) to (11,60)  2.63 ns
             through the bank's state port arbitration
             and the tracker's discard term into the
             bank's registered counter events
Fabric       reset of the transmit side, from its          (49,9) to (62,48)   0.38 ns
             synchronizer through one inverter into the
             transmit port's output registers
Observation  observation port's frame history through      (4,59) to (3,21)    1.28 ns
             the word match into its locked state
Memory       SDRAM controller state through the write      (75,4) to (53,4)    1.57 ns
             data pull into the trace unit's staging
             count, a 10-bit carry chain
Host         host bridge's write strobe history into its   (34,13) to (25,18)  9.59 ns
             response register
Reference    clock monitor's reference divider, its        (49,4) to (49,7)    6.46 ns
             reset synchronizer into the toggle's reset
===========  ============================================  ==================  =======

The core path crosses 21 columns and 46 rows from end to end, but its nets run
from the register bus at the top left down the bank's left band to row 85 and
back up to row 60. Routing takes 13.23 ns of its 15.97 ns.

The fabric path is a reset net, not logic. Synthesis merges the reset
synchronizers of the transmit side into one flip-flop at (49,9), whose
inverter at (108,23) drives the asynchronous reset of 1,430 flip-flops in the
bridges, the burst control, the transmit port and registers and the amplifier
enables. That is below the 2,000 sinks at which the flow promotes a net to a
global network, so the reset is carried on fabric routing, 6.90 ns of 7.76 ns,
out to column 108 and back to column 62. The observation path loses 2.29 ns on
its first net, from the frame history register at row 59 to the word match at
row 24. The memory path stays beside the SDRAM pins.

On seed 1 the core clock's worst path (2.56 ns) is actuator 2's table read,
from its block RAM at (111,70) through a multiplier at (54,10) to the sample
register at (59,39), and the fabric clock's stays inside transmit bridge 2's
buffer pointers. On seed 4 the core path starts at the scheduler's slot
boundary at (66,11), as on run 8, and the fabric clock keeps only 0.07 ns from
bridge 0's read slot to bridge 1's buffer write enable at the right edge.

Congestion and routing time
---------------------------

Router1 took 2,210 s, 4,227 s and 2,311 s on seeds 1, 3 and 4 in the first
release 1.1 run (commit fa74058). These are wall-clock times on a shared
machine, so a later run of the same route will not repeat them.

The earlier netlists give the history. Router1 took 1,259 s to 1,554 s on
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
