.. ===========================================================================
.. floorplan.rst : top-level floorplan, pins, power grid and bumps
.. ===========================================================================

==================================
GOETHITE-A2A top-level floorplan
==================================

1. Die
======

The top level ``a2a_top`` places the spine down the centre of the die, with
two slices on each side and a horizontal channel between the slice rows.
``flow/a2a_top/floorplan.tcl`` reads the slice outline from the slice's
abstract LEF, sizes the spine from the synthesized netlist, and builds the
die from the settings in ``flow/a2a_top/config.tcl``. Every figure below is
the one of the run on the RTL and slice abstract of this writing, and moves
with them.

Positions are kept on a grid of 1.728 um in x (32 sites, and a whole number
of M1, M3, M5 and M7 pitches) and 0.192 um in y (four M4 and three M6
pitches). A slice origin on that grid puts every slice pin, which lies on
M4 or M6, on the top's tracks in R0 and in MY. The coarser 8.64 um row grid
would force the channel to 8.64 or 17.28 um, so the slices sit on the track
grid only, and the top's rows stand in the spine alone. The pin stage checks
that every slice pin lies on a top track and fails otherwise.

The die is built up from west to east and from south to north as listed
below.

==================== ============ ============ ==============================
Item                 x (um)       y (um)       Derivation
==================== ============ ============ ==============================
West, east margin    6.912        --           section 4.3
South, north margin  --           13.440       section 4.2
Slice outline        141.696      216.000      slice abstract LEF
Spine                60.480       --           section 3
Channel              --           14.976       section 4.1
Die                  357.696      473.856      sum of the above
==================== ============ ============ ==============================

The core is the die less 1.728 um on the west and east and 1.08 um on the
south and north, so that the power straps stop short of the edge pins.

2. Slices
=========

The slices are placed as listed below. The west slices are R0 and the east
slices MY, so that every slice's pin edge (east in the LEF) faces the spine.
North and south slices of a side share one orientation, so their pin
groups stand at the same height on both sides of the spine. The floorplan
stage fails if any signal pin of the slice is off its east edge.

========== =========== =========== =========== ==============
Instance   Place       x (um)      y (um)      Orientation
========== =========== =========== =========== ==============
u_slice0   south-west  6.912       13.440      R0
u_slice1   north-west  6.912       244.416     R0
u_slice2   south-east  209.088     13.440      MY
u_slice3   north-east  209.088     244.416     MY
========== =========== =========== =========== ==============

The slices are placed with a halo of 0.864 um (x) and 0.54 um (y), which
keeps rows and tap cells clear of their edges.

3. Spine
========

The spine runs the full height of the core between the slice columns,
from x = 148.608 um to 209.088 um. Its width is the larger of two figures.

* Cells. The synthesized top has 5,421 um2 of cells. At a starting
  utilization of 40% over the 471.7 um of the core's height, they need a
  spine of 29 um.
* Routing. The worst horizontal cut lies between the south slices' write
  ports and the die centre. The bits that cross it are listed in the table
  below.

The bits crossing the cut are counted from the data flow.

================================================== ========
Nets                                               Bits
================================================== ========
Ingress beats, south-edge registers to crossbar    688
Crossbar outputs to the two south slices           692
Read data, offers and status of the south slices   400
Configuration to the south slices                  154
Total                                              1,934
================================================== ========

The spine offers 27.8 M3, 20.8 M5 and 15.6 M7 tracks per um of width. After
the router's reserve, the M5 and M7 power straps, and half of M3 for pin
access in the cell rows, about 35 tracks per um remain, so the cut needs
about 56 um. The spine is 35 grid steps (60.480 um) wide. Its cells fill
19.0% of it after synthesis and 25.9% after placement, so routing, not
area, sets its width.

The layout of run 21 (build root exp21) was counted at three horizontal
cuts across the spine, at the middle of the south slices, of the channel
and of the north slices, as described in section 4.1. The cut beside the
south slices is crossed by 1,637 wires of 1,570 nets, fewer than the 1,934
bits counted above. The counts are listed below. M1 carries no routed wire
at the top and is left out.

============== ====== ======= ====== ====== ====== ======
Cut            Layer  Tracks  Power  Free   Wires  Use
============== ====== ======= ====== ====== ====== ======
South slices   M3     1,680   0      1,680  654    38.9%
South slices   M5     1,260   126    1,134  573    50.5%
South slices   M7     945     121    824    410    49.8%
South slices   All    3,885   247    3,638  1,637  45.0%
Channel        M3     1,680   0      1,680  417    24.8%
Channel        M5     1,260   126    1,134  494    43.6%
Channel        M7     945     121    824    500    60.7%
Channel        All    3,885   247    3,638  1,411  38.8%
North slices   M3     1,680   0      1,680  161    9.6%
North slices   M5     1,260   126    1,134  249    22.0%
North slices   M7     945     121    824    243    29.5%
North slices   All    3,885   247    3,638  653    17.9%
============== ====== ======= ====== ====== ====== ======

Cell rows (1,747 rows of 1,120 sites) exist in the spine only. Hard
placement blockages cover everything outside it.

4. Channel and margins
======================

4.1 Channel
-----------

The channel is 78 steps of the y grid (14.976 um), the widest that stays
within 15 um. It has no rows. M2 is closed by a routing obstruction outside
the spine, because M2 has twice the resistance of M4 and, left open, the
router laid the pass-through hops mostly on M2 (section 6.3). The bus
therefore crosses on M4 and M6. The track counts of the channel are listed
below, with six tracks taken by each M6 power strap.

========= ========== ========= ============= =============
Layer     Pitch (um) Tracks    Power straps  After reserve
========= ========== ========= ============= =============
M4        0.048      312       --            234
M6        0.064      234       5 (30 tracks) 153
Total                546                     387
========= ========== ========= ============= =============

The channel carries 272 bits of the pass-through bus, 70% of its usable
tracks.

The routed channel of release 1.3's layout (run 31) is listed below.
``scripts/channel_use.py`` counts it from the routed DEF at a vertical
cut through the middle of the west slices (x = 77.760 um) and one through
the middle of the east slices (x = 279.936 um). A track counts
when a minimum-width wire on it lies between the slices, and a power strap
takes every track whose wire would come within the strap's spacing. A wide
M6 wire needs 0.072 um to its neighbour, so the five M6 straps take 36
tracks, seven or eight each, rather than the 30 above. Every wire that
crosses the cut takes one track, and the use is the wires over the free
tracks. All 388 M2 tracks of the channel lie under the routing obstruction
and carry no wire.

====== ====== ======= ====== ===== ====== ======
Cut    Layer  Tracks  Power  Free  Wires  Use
====== ====== ======= ====== ===== ====== ======
West   M4     312     0      312   131    42.0%
West   M6     234     36     198   145    73.2%
West   Both   546     36     510   276    54.1%
East   M4     312     0      312   127    40.7%
East   M6     234     36     198   150    75.8%
East   Both   546     36     510   277    54.3%
====== ====== ======= ====== ===== ====== ======

Each cut is crossed by 277 or 276 nets, one wire each. Of these, 272 are
the bus's crossings. The router laid just over half of the crossings on
M6, at 73% and 76% of its free tracks, about the 75% that the reserve allows,
while M4 is less than half used. (In run 21's layout 297 and 296 nets
crossed, and M6 stood at 83% and 87%.)

4.2 North and south margins
---------------------------

The margins carry the 256 bits that the channel does not, 128 in each. At
the pin pitch of section 5.2, 128 bits need a window of 12.2 um on the west
and east edges. With 0.6 um to the die edge and to the slice, the margin is
70 steps of the y grid (13.440 um). It has 280 M4 and 210 M6 tracks, less 30
for five M6 straps, or 345 after the reserve, of which the bus uses 37%.

The routed margins of release 1.3's layout (run 31) are listed below,
counted as in section 4.1 at the same two vertical cuts. At these cuts
each margin has five M6 straps.

============ ====== ======= ====== ===== ====== ======
Cut          Layer  Tracks  Power  Free  Wires  Use
============ ====== ======= ====== ===== ====== ======
South, west  M4     280     0      280   69     24.6%
South, west  M6     210     36     174   65     37.4%
South, west  Both   490     36     454   134    29.5%
South, east  M4     280     0      280   52     18.6%
South, east  M6     210     36     174   81     46.6%
South, east  Both   490     36     454   133    29.3%
North, west  M4     280     0      280   64     22.9%
North, west  M6     210     36     174   69     39.7%
North, west  Both   490     36     454   133    29.3%
North, east  M4     280     0      280   68     24.3%
North, east  M6     210     36     174   63     36.2%
North, east  Both   490     36     454   131    28.9%
============ ====== ======= ====== ===== ====== ======

Each cut is crossed by 131 to 134 nets, one wire each, of which 128 are
the bus's crossings. As in the channel, M6 takes most of them.

4.3 West and east margins
-------------------------

These margins carry the vertical jogs from the pins into the corridors and
the pass-through stations (section 6). The channel's pin window is 26.1 um
tall, so 58 bits on each side of the channel jog by up to 5.6 um. The
margins' own windows lie inside their corridors and need no jog. A margin
of four x steps (6.912 um) has 192 M3, 144 M5 and 108 M7 tracks. Its cell
rows stand between the core edge (1.728 um) and the slices' halo
(6.048 um), 4.320 um or 80 sites wide, and only inside the station boxes.
Each side has two VDD and two VSS M5 straps for those rows (section 7.1).

The routed margins of release 1.3's layout (run 31) are listed below,
counted as in section 4.1 at horizontal cuts across each margin at the channel's
south and north edges (y = 229.440 and 244.416 um), which the jogs from
the channel's pin window cross. These cuts pass through the channel's station boxes, so their
wires include the stations' own connections. At the middle of the slices
the west margin is crossed by one wire and the east margin by none.

================= ====== ======= ====== ===== ====== ======
Cut               Layer  Tracks  Power  Free  Wires  Use
================= ====== ======= ====== ===== ====== ======
West, south edge  M3     192     0      192   87     45.3%
West, south edge  M5     144     30     114   74     64.9%
West, south edge  M7     108     22     86    47     54.7%
West, south edge  All    444     52     392   208    53.1%
West, north edge  M3     192     0      192   90     46.9%
West, north edge  M5     144     30     114   67     58.8%
West, north edge  M7     108     22     86    47     54.7%
West, north edge  All    444     52     392   204    52.0%
East, south edge  M3     192     0      192   48     25.0%
East, south edge  M5     144     30     114   69     60.5%
East, south edge  M7     108     22     86    58     67.4%
East, south edge  All    444     52     392   175    44.6%
East, north edge  M3     192     0      192   40     20.8%
East, north edge  M5     144     30     114   65     57.0%
East, north edge  M7     108     22     86    62     72.1%
East, north edge  All    444     52     392   167    42.6%
================= ====== ======= ====== ===== ====== ======

The two M5 pairs of each margin (section 7.1) take 30 of its 144 M5
tracks, where one pair took 16. The west margin's M5 is then the fullest,
at 59% to 65% of its free tracks, and the east margin's M7, at 67% to
72%. (In run 21's layout M7 stood at 69% to 74% at every edge.)

5. Pins
=======

5.1 South and north edges
-------------------------

The south and north pins are placed by the pin placer on M5 and M7, at
least two tracks apart. Each group is held to a span of the edge in
proportion to its pin count. The spans cover the spine and 24 um beyond
each side, so that the 895 south pins use about 45% of the slots. Lanes 0
and 1 feed the west slices and lie west of the control group, lanes 2 and
3 east of it. The groups are listed below, from west to east.

========= ====== ======= ======================
Group     Pins   Edge    x (um)
========= ====== ======= ======================
ig0       176    south   121.15 to 142.48
ig1       176    south   142.48 to 163.82
control   191    south   163.82 to 186.97
ig2       176    south   186.97 to 208.30
ig3       176    south   208.30 to 229.63
eg0       153    north   121.15 to 148.27
eg1       153    north   148.27 to 175.39
eg2       153    north   175.39 to 202.51
eg3       153    north   202.51 to 229.63
========= ====== ======= ======================

The control group holds ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``,
``scan_en``, ``scan_in``, ``scan_out`` and ``s_axi_*``.

5.2 West and east edges
-----------------------

``pt_in_*`` pins lie on the west edge and ``pt_out_*`` on the east edge, on
M4 at every other track (0.096 um apart) and 0.192 um long. Bit i of
``pt_out_*`` leaves at exactly the height of bit i of ``pt_in_*``. Each
corridor's bits are centred on the corridor, as listed below.

========= ====================================== ====== ======================
Corridor  Bits                                   Count  y (um)
========= ====================================== ====== ======================
South     ``data[127:0]``                        128    0.64 to 12.83
Channel   ``data[383:128]``, ``ctrl[15:0]``      272    223.93 to 249.95
North     ``data[511:384]``                      128    461.05 to 473.24
========= ====================================== ====== ======================

6. Pass-through stations
========================

6.1 Hop budgets
---------------

The bus is registered twice, in station 1 (``u_passthrough_west``) and
station 2 (``u_passthrough_east``), so it crosses the block in three hops.
Each hop's budget follows from the 640 ps period, the 19 ps setup
uncertainty and the 288 ps that the port budgets give to the neighbour
outside each port (GOETHITE-A2A specification, section 10.2). The budgets
are listed below, before the register's setup time (about 20 to 40 ps
for ``SDFHx1`` at SS with a sharp edge) or clock-to-output delay (about
60 ps).

========= ==================================== ============ =============
Hop       From, to                             Budget (ps)  Length (um)
========= ==================================== ============ =============
Input     ``pt_in_*`` pin, station 1 register  333          at most 65
Middle    station 1, station 2                 621          350 to 440
Output    station 2 register, ``pt_out_*`` pin 333          at most 65
========= ==================================== ============ =============

With the stations at the spine's edges, each port hop was about 145 um of
wire inside 333 ps, on the drive of the budget's ``BUFx4`` at the input,
and the middle hop was 53 um inside 621 ps. Sign-off then read -15.0 ps on
an input hop, and flat timing -15.4 ps on an output hop (run 14). The
stations therefore stand by their own pins, and the long run lies in the
middle hop, which has the whole cycle. A 145 um crossing of a slice takes
about 80 ps of wire behind a strong driver at SS on the extracted wires
(run 17), so two crossings, the spine and the jogs fit the middle hop. Its
worst setup slack at SS was 100 to 120 ps behind the launch repeater's
``BUFx12f`` and 60 to 80 ps behind a ``BUFx6f`` (run 29).

6.2 Station boxes
-----------------

Each station is fenced into one box per corridor, in the west margin for
station 1 and the east margin for station 2. A box is 4.320 um wide,
centred on its corridor's pin window, and as tall as its bits need at 40%
density, so that the placer's own target of 55% leaves room for clock,
hold and scan buffers. Each bit takes its register (``SDFHx1``), its launch
repeater (station 1 only), its port buffer (``BUFx2``) and the inverter
(``INVx1``) that the register's inverted output needs. The registers of a
corridor are fenced into that corridor's box, by bit number, and so are
the inverters and buffers between each register and its pin. The launch
repeaters stand at fixed places in the box rows nearest the corridor's
centre (section 6.3). The channel has no rows.

A bit's four cells take 0.744 um2 (``SDFHx1`` 0.365, ``BUFx12f`` 0.262,
``BUFx2`` 0.073 and ``INVx1`` 0.044 um2, the launch repeater's slot being
sized for the largest repeater), so a box of n bits needs
n x 0.744 / 0.40 / 4.320 um of height, rounded up to whole 0.270 um rows:
434 rows for the channel's 272 bits and 204 rows for the 128 bits of the
south and north corridors. Station 2's boxes take the same sizes, so that
both margins keep the same rows and grid. The boxes are listed below.

========= ============= =========== ============ ============
Corridor  Station       x (um)      y (um)       Size (um)
========= ============= =========== ============ ============
South     1             1.728       1.080        4.32 x 55.08
Channel   1             1.728       178.470      4.32 x 117.18
North     1             1.728       417.690      4.32 x 55.08
South     2             351.648     1.080        4.32 x 55.08
Channel   2             351.648     178.470      4.32 x 117.18
North     2             351.648     417.690      4.32 x 55.08
========= ============= =========== ============ ============

Boxes at 25% density (88.29 um and 187.38 um tall) were tried to spread
the cells' current over more of the margins. The top's tree then clocked
the ingress registers up to 50 ps after the mean, where 30 ps is allowed,
and the channel's end bits lengthened the middle hop by about 70 um
(run 29), so the boxes stay at 40%.

6.3 Spine repeaters
-------------------

No cell can stand over a slice or in the channel, so each crossing of a
slice is one wire. The middle hop of every bit has three ``BUFx12f``
repeaters, inserted at the floorplan. The launch repeater stands in
station 1's box and drives the west crossing. The west repeater stands at
the spine's west edge and drives the spine, where the inverter that
restores the polarity of the register's inverted output stands, and the
east repeater at the spine's east edge drives the east crossing into
station 2. Station 2's inverter stands in its box ahead of the port buffer.

The three repeaters of a bit are placed by the grid stage in one row, FIRM,
so that neither placer moves them. A corridor's bits take the rows of its
station box nearest the corridor's centre, two repeaters to a row in each
box, in the order of their pins, so that no crossing climbs more than
about 18 um on either side of its corridor and no two crossings of a
corridor cross each other. The rows used are listed below. When the
placer chose the places (run 21), a launch repeater followed its register
anywhere in the box and its west repeater landed anywhere in the strip
beside the spine, so that some crossings ran 220 um with a slew of up to
0.363 ns at the west repeater. With fixed rows the worst slew of the
level is 0.259 ns, at a station 2 register (run 22).

The table below lists the rows of the repeaters.

========= ====== ======================
Corridor  Bits   Rows, y (um)
========= ====== ======================
South     128    1.080 to 18.090
Channel   272    218.700 to 255.150
North     128    455.490 to 472.500
========= ====== ======================

The repeaters and their nets are kept from the flow's repair, which would
otherwise drop buffers over the slices that the legalizer then moves to
the nearest rows. A scan input that follows a station 1 register hangs on
a buffer beside it, so that no scan wire loads a crossing. The station
fences serve the first global placement and are then taken down, because
the legalizer keeps every cell outside a group out of a fence and would
move the port, clock and hold buffers to the spine. The pass-through
latency stays exactly two cycles, since the repeaters are buffers.

6.4 Routing layer of the hops
-----------------------------

With M2 open, global routing laid one output hop (``pt_out_ctrl[5]``) on
about 136 um of M2, 42 um of M3 and 90 um of M4 to M7. Its wire took 284 ps and
the path missed by 154 ps. M2 is therefore closed outside the spine and the
station boxes, so the crossings run on M4 and M6.

7. Power grid
=============

``flow/a2a_top/pdn.tcl`` builds the grid as listed below. The rails stand
in the spine and the station boxes, and so do the M5 straps, two pairs on
each side for the boxes, an eighth of the box width in from either end and
a quarter of it apart (section 7.1). M6 straps cross
the die wherever no slice is, M7 straps cross the whole core, and M8 and
M9 form the mesh. VDD lies on the die's centre lines on M6, M7 and M8, and
the M6 and M8 patterns run out to the first strap of either net that fits
inside the core, so the rows at the south and north edges have both nets
as near as the rows inside. The spine's M5 pattern leaves VSS 5.4 um
inside its west edge and VDD 3.8 um inside its east edge, so one more
strap of that net stands 1.08 um and 2.16 um inside those edges. The slice's M6 straps are
its supply pins and run across its whole width, so the top's M7 straps
meet them in R0 and MY alike, with a via array at every crossing.

====== ====== ======= ================= ==================================
Layer  Dir    Width   Pitch, each net   Extent
====== ====== ======= ================= ==================================
M1, M2 H      0.018   0.54              spine and station box rows
M5     V      0.120   5.40              spine, 11 straps a net and 1 more
                                        at the edge for the far net
M5     V      0.216   2.16              west and east margins, 2 a net
M6     H      0.288   5.40              die less the slices
M7     V      0.544   10.368            core, 33 straps a net
M8     H      1.600   5.40              core, VDD and VSS 2.7 um apart
M9     V      2.000   21.60             core, VDD and VSS 7.2 um apart,
                                        under the pads
M9     V      1.200   21.60             core, one pair between the pads
                                        of two columns, VSS first
====== ====== ======= ================= ==================================

M8 runs at an eighth of the bump lattice, so that the slices' current,
which enters the top's mesh at their M6 pin edges, spreads laterally on
more M8 than at the earlier 10.8 um pitch. The M9 pair between the pads
splits the gap between two columns' pads in three equal spaces; starting
it with VSS puts a VSS strap over the west margin, where the station 1
rows read the level's worst VSS drop (run 24). The margins' M5 pair is
0.216 um, a width in M5's width table (0.024, 0.12, 0.216, 0.312 and
0.408 um). Layout F of run 24 took 0.216 um and routed without a router
marker; the drop was not compared between the widths.

The via arrays from M6 to M7 use a cut pitch of 0.078 um and those from M8
to M9 a cut pitch of 0.114 um, which keep the vias within the deck's
spacing rules. M9 is the level's supply pin layer. The placement stage
checks that every shape of VDD and VSS is connected.

7.1 Margin delivery
-------------------

The station boxes draw the top's densest current. Release 1.2's west
margin drew 9.73 mW on 3,275 um2 (3.0 uW/um2 against 0.3 uW/um2 over the
rest of the top), 4.56 mW of it in the launch repeaters and scan taps,
2.28 mW in the registers and 1.55 mW in 2,059 hold buffers (run 28).
With the hold buffers at their causes the margin draws 8.42 mW, of which
the hold buffers take 0.38 mW (run 29, build x11). The box's rails carry
each cell's current along the row to its net's M5 strap, and with one
pair a quarter of the row from either end the far cells stood 3.2 um
from their strap. With the top's cells alone (the slices at 0 W) the
worst row of the channel's box read 7.8 mV VSS at its west end and 3.9 mV
beside the strap, so half of the drop lay in the rails.

Two pairs at a quarter of the row's pitch (2.16 um), an eighth of the row
in from either end, bring every cell within 1.62 um of each net's strap.
The rail's drop under a row of evenly drawn current grows with the square
of that distance, so the rails' share falls to about a quarter, and the
M5 straps, M6 crossings every 5.4 um and the margin's M7 pair carry the
same current as before. The two pairs take 30 of the margin's 144 M5
tracks, where one pair took 16, and the routed cuts of section 4.3 use 57%
to 65% of the 114 that remain (run 31).

8. Bump map
===========

The static IR budget is 0.3% inside the slice and 1.7% at the top, 2% per
rail for the sum. The top is fed from a square bump lattice of 21.6 um
whose sites alternate VDD and VSS like a chessboard, so each rail's bumps
are 43.2 um apart along a row or column (the rail pitch) and 30.5 um apart
on the diagonal. Each pad (16 um) lies over one M9 strap of its own rail,
3.6 um west of its column for VDD and 3.6 um east for VSS.

The lattice is uniform over the whole die. It has as many columns and rows
as fit with every pad inside the die, and is centred, so its outermost
bumps stand the same distance from opposite edges, which is less than half
the rail pitch (21.6 um). The lattice of this die is listed below.

======== ====== ========================= ===============================
Axis     Count  Centres (um)              Outermost bump to the die edge
======== ====== ========================= ===============================
Columns  16     16.848 + 21.6 k           16.848 um, west and east
Rows     22     10.128 + 21.6 k           10.128 um, south and north
======== ====== ========================= ===============================

The south-west bump is VDD, and a bump is VDD when its column and row
numbers, counted from 0 at the south-west, add up to an even number, which
gives 176 bumps of each rail. For the IR analysis each bump is modelled as
five feed points on its strap, at 0, 3.5 and 7 um above and below the
bump's centre, as listed below.

====== ========================= ==========================================
Rail   Feed point x              Feed point y
====== ========================= ==========================================
VDD    column - 3.6 um           row + {-7.0, -3.5, 0, 3.5, 7.0} um
VSS    column + 3.6 um           row + {-7.0, -3.5, 0, 3.5, 7.0} um
====== ========================= ==========================================

``flow/a2a_top/bumps.tcl`` holds the lattice as a small table and, sourced
in a session on the placed database, expands it into ``bump_sources`` (a
dict of rail to ``{M9 x y}`` points, 1,760 in all) and writes
``reports/bumps.tsv``. Once the grid exists it fails if any feed point
misses an M9 strap of its rail. The sign-off configuration takes the same
points from ``signoff/a2a_top_bumps.toml``, which ``scripts/bump_sources.py``
generates from that report.

9. Macros inside the slice
==========================

The slice's macro placement is given in GOETHITE-A2A layout flow, section
3.2. The banks lie toward the slice's outer edge and the slot macros
between them and the logic, in four columns of MY macros whose pins face
the spine. The columns stand at x = 0, 26.784, 53.568 and 72.144 um of the
slice, each with a channel of about 10 um on its pin side, and a band of
47.5 um along the spine edge holds the logic. In the die, the banks of the
west slices therefore lie along the west margin and those of the east
slices along the east margin, farthest from the spine.

10. Results
===========

The layouts of release 1.3 (commit 156d71b), judged in run 31, gave the
figures below. Figures that rest on the slice's views or the SRAMs'
typical-only views are estimates.

=============================== ==========================================
Item                            Value
=============================== ==========================================
Die                             357.696 x 473.856 um (0.1695 mm2), as at
                                RTL freeze
Placed cells, top               46,041 (8,190 um2)
Placed cells, design            350,265 with four slices, 48 SRAMs
Sign-off setup, hold (top)      +1.7 ps, +11.8 ps
Power at the workload           505.9 mW, of which the slices 451.6 mW
Static drop at the bumps        1.092% VDD, 1.048% VSS, with the slices'
                                power (1.7% share)
Router markers, top             0 (flow), routing check passes (sign-off)
DRC, top                        passes (sign-off)
=============================== ==========================================

The worst VSS drop stands at a clock leaf buffer in the west margin's
channel box (7.34 mV at ``clkbuf_leaf_41_clk``, (2.025, 231.12)), against
11.2 mV in release 1.2. The west margin draws 8.23 mW on 3,275 um2
(2.5 uW/um2, 3.0 in release 1.2). The channel use of section 4 was read
on release 1.3's layout by ``scripts/channel_use.py`` (run 31).

The results of run 04, before the stations moved to the margins, are kept
in its record.

11. Outline at RTL freeze
=========================

The RTL was frozen at commit ac6e57b. At that commit the slice's first
synthesis gives 10,574 um2 of standard cells, which with the 7,865 um2 of
macros at 62% starting utilization and an aspect of 1.5 ask for about
29,740 um2. The macro columns and the logic band (GOETHITE-A2A specification,
section 9.3) fit in that area, so the outline is set by the
utilization alone, rounded up to the grid steps. Later RTL changes keep
this outline. With the shared result store the slice synthesizes to
11,232 um2 of cells, 62.4% of the outline with the macros, where 62% would
ask for one width step more.

=============================== ==========================================
Item                            Value
=============================== ==========================================
Slice outline                   141.696 x 216.000 um (30,606 um2)
Slice starting utilization      60.2% (cells and macros over the outline)
Top-level die                   357.696 x 473.856 um (0.1695 mm2)
Spine                           60.480 um wide, x = 148.608 to 209.088 um
Channel                         14.976 um
=============================== ==========================================
