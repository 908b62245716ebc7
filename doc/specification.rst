.. ===========================================================================
.. specification.rst : block specification with floorplan and clocking
.. ===========================================================================

===========================
GOETHITE-A2A specification
===========================

1. Design
=========

GOETHITE-A2A is the all-to-all dispatch and combine engine of one port group
of the scale-up switch. It takes 172-bit beats from four 200 Gb/s ingress
lanes, buckets dispatch chunks by destination, accumulates returned expert
outputs into combine slots, and drains packets to four egress lanes. The
datapath runs on one core clock of 1.5625 GHz (640 ps). The block is built
in ASAP7 as a top level, the spine, and one hardened partition, the slice,
which is placed four times. It holds about 270,000 cells and 48 SRAMs as
placed. The cell counts of this section and of section 2 are the plan's
estimates; the counts as built are given beside them in section 8.4.

A beat enters on ingress lane n, passes the lane's input register and
buffer, and is switched by the allocator and the 4x8 crossbar to one of the
eight slice write ports. Dispatch chunks from lane n always go to the
dispatch port of slice n. A return goes to the return port of the slice that
owns its slot. In the slice, a dispatch chunk is written to the ring of its
destination, and closed runs of a ring are offered to the egress scheduler
as packets. A return is multiplied by its gate weight and added to its slot.
A completed slot is rounded to BF16 and offered from the result queue like a
dispatch run. The egress scheduler in the spine matches the slices' offers
to the four egress lanes, and each granted packet is read out of its slice
and carried to the north edge.

The neighbouring port group's 528-bit pass-through bus crosses the block
from west to east through two register stations in the spine. An AXI4-Lite
port on the half-rate clock reaches the register file.

What is seen at the ports and registers is fixed by the GOETHITE-A2A
interface specification, and the pins and timing of the slice by the
GOETHITE-A2A slice boundary.

2. Levels and instances
=======================

The block has two levels. The names below are used as written in the RTL,
the constraints, the flow and the sign-off configurations.

============== ============== ============ =========== ============
Instance       Module         Position     Orientation Cells (est.)
============== ============== ============ =========== ============
(top level)    ``a2a_top``    whole die    R0          38,000
``u_slice0``   ``a2a_slice``  south-west   R0          58,000
``u_slice1``   ``a2a_slice``  north-west   R0          58,000
``u_slice2``   ``a2a_slice``  south-east   MY          58,000
``u_slice3``   ``a2a_slice``  north-east   MY          58,000
============== ============== ============ =========== ============

SRAMs, clock gates and synchronizers are instantiated only through the
wrappers listed below.

================= ==================================================
Wrapper           Contains
================= ==================================================
``sram_bank``     one ``fakeram_256x128`` (ring bank)
``sram_slot``     one ``fakeregfile_128x64`` (combine slot macro)
``clock_gate``    one ICG cell with a test enable
``sync_cell``     two flops in series on the receiving clock
================= ==================================================

3. Clocks and modes
===================

The block has two clocks and two modes, listed below. Both clocks enter at
the south edge.

============= ======== ============ =========================================
Clock         Mode     Period       Source
============= ======== ============ =========================================
``clk``       func     640 ps       core clock
``axi_clk``   func     1,280 ps     ``clk`` divided by two outside the block
``clk``       shift    10,000 ps    scan shift at 100 MHz
``axi_clk``   shift    10,000 ps    scan shift at 100 MHz
============= ======== ============ =========================================

``axi_clk`` is divided outside the block, so the divided clock is what the
AXI ports see at the boundary. At the block's pins each rising edge of
``axi_clk`` must lie within 25 ps of a rising edge of ``clk``. The two
clocks are constrained as one synchronous family. A path between them is
timed to the next capturing edge, one core cycle later, with the 25 ps
window added to the clock uncertainty in both directions, and the crossing
needs neither a synchronizer nor a timing exception. Only the AXI4-Lite
handshake runs on ``axi_clk``. Every register of the register file is in
the ``clk`` domain.

In func mode ``scan_en`` is held at 0 by case analysis. In shift mode it is
held at 1, and both clocks shift at 100 MHz.

4. Resets
=========

Both resets are synchronous, because no ASAP7 scan flop has an asynchronous
reset. Each reset input passes a ``sync_cell`` clocked by its domain's clock
in the spine. The synchronized core reset then runs down a register
pipeline, with one copy of its last spine stage for each unit group and
stages of equal depth toward the four slices' ``rst_n`` pins. Inside the
slice the pipeline continues through two more stages, which fan out into
copies for the slice's unit groups. The synchronized AXI reset reaches only
the AXI handshake. The handshake also sees the core reset, so that its ready
signals stay low while either domain is in reset.

A reset must last at least the synchronizer depth plus the pipeline depth
plus two cycles, with the clocks running. The minimum is 16 core cycles
(GOETHITE-A2A interface specification, section 2.5). With two synchronizer
flops, the pipeline from the synchronizer to the deepest register, slice
stages included, may therefore have at most 12 stages. What a reset of one
domain alone does at the ports is stated in the GOETHITE-A2A interface
specification, section 9. The pass-through stations have no reset.

5. Units
========

5.1 Spine
---------

The spine holds the units listed below.

==================== ==========================================================
Unit                 Contents and placement
==================== ==========================================================
Ingress lanes        Four lanes, each with an input register at the south edge,
                     an 8-entry buffer shared by five virtual output queues
                     (dispatch and one for the returns to each slice), and its
                     credit logic.
Allocator            Two-iteration separable allocator, a round-robin input
                     stage for each lane and a round-robin output stage for
                     each return port.
Crossbar             4x8, with its output registers at the die center and a
                     credit counter of 8 for each slice write port.
Egress scheduler     Frame-based matching of the slices' offers to the egress
                     lanes, with a queue of four offers for each slice and
                     lane, and per-packet credit reservation. Its grant
                     register sits at the die center.
Egress lanes         Egress mux register, one station and the egress output
                     register at the north edge, for each of four lanes.
Register file        All registers and counters, in the ``clk`` domain.
AXI handshake        The AXI4-Lite registers, on ``axi_clk``, near the south
                     edge.
Pass-through         Station 1 on the west side of the spine and station 2 on
                     the east side.
Reset                The ``sync_cell`` of each reset and the core reset
                     pipeline.
==================== ==========================================================

5.2 Slice
---------

The slice holds the units listed below. Per-ring and per-slot state is kept
in flops, because the banks hold only chunk data and the slot macros hold
nothing but the sums.

==================== ==========================================================
Unit                 Contents
==================== ==========================================================
Write ports          An 8-entry input FIFO for the dispatch port (``wr0``) and
                     one for the return port (``wr1``).
Queue manager        Head, tail and closed count of each of the 64 rings, the
                     flush timer scan, and the offers to the four egress lanes.
Bank access          A short write queue in front of each bank. Reads go first,
                     and a write that finds its bank free passes its queue
                     without a cycle.
Banks                Four ``sram_bank``, with their input and read data
                     registers in the macro channels.
Read mux             Selects bank or result data into the slice output register
                     at the pins.
Combine unit         A 4-bit count and a generation bit for each of 256 slots,
                     ``COMBINE_LANES`` multiply-add lanes with the forwarding
                     that closes the dependent-add loop in two cycles, and the
                     BF16 rounding.
Slot macros          Eight ``sram_slot``.
Result queue         A store of 16 entries shared by the egress lanes, each a
                     rounded result with its slot and destination, with each
                     lane's entries listed in completion order, and a queue
                     of four offers for each lane.
==================== ==========================================================

6. Memories
===========

The block holds 48 SRAMs, twelve in each slice. Both macro types block M1
to M4 and have every pin on one long edge, on M4.

================ ====================== =============== ========= ============
Use              Macro                  Size (um)       Per slice Total
================ ====================== =============== ========= ============
Ring banks       ``fakeram_256x128``    16.72 x 84.00   4         16
Combine slots    ``fakeregfile_128x64`` 8.36 x 33.60    8         32
================ ====================== =============== ========= ============

Entry e (0 to 15) of the ring of destination d (0 to 63) is stored in bank
(e + d) mod 4 at address 4d + e/4, with integer division. Entries 4k to
4k + 3 of a ring share one address in four different banks. Consecutive
entries of one ring, and the same entry of consecutive rings, rotate
through the banks.

Slot macro m holds FP32 sum m of every slot. Row r holds slot 2r in bits
[31:0] and slot 2r + 1 in bits [63:32], and the write mask selects the half.
In the project's model of the slot macro, a read of a row in the cycle in
which that row is written returns the row's old contents. The combine unit
does not depend on that value for the half being written, because that sum
is forwarded.

Both macros are simulated with models written by the project. The shipped
model of the slot macro has the wrong ports, and the shipped bank model
merges the write data into the old row with a bitwise OR.

Both macros have a typical timing view only (0.7 V, 25 C). Their views give
218 ps from clock to read data and 50 ps of setup and hold on every input.
Sign-off derates them by 10%, to 240 ps and 55 ps. Every timing figure in
this document that rests on these views is an estimate.

7. Latency
==========

The write path has 7 stages and the read path 8 after the grant, against
bounds of 7 and 9 cycles. The event cycles seen at the ports are in the
GOETHITE-A2A interface specification, section 5.4. The registers behind
them are listed below, with the edge that loads them and their place.

===== ============================================== ===============================================
Edge  Write path                                     Read path
===== ============================================== ===============================================
0     beat at the ingress pins                       grant register, die center
1     ingress input register, south edge             slice grant register, slice pins
2     lane buffer head, allocation request           bank input register (ring head), macro channel
3     crossbar output register, die center           macro samples the read address
4     slice write-port register, slice pins          read data register, macro channel
5     ring tail read and bank selected, slice band   slice output register, slice pins
6     bank input register, macro channel             egress mux register, die center
7     macro samples the write                        station, spine north half
8                                                    egress output register, north edge
===== ============================================== ===============================================

Every bank of every slice has the same number of stages, including the
nearest, so the spread of both latencies is zero. The write path has no
spare cycle. The pass-through bus is loaded into station 1 at edge 1 and
station 2 at edge 2, and station 2 drives ``pt_out_*``.

8. Throughput and sizing
========================

8.1 Rates
---------

The sustained rates of the data paths are listed below.

=================== ============================== ===========================================
Path                Rate                           Held by
=================== ============================== ===========================================
Ingress             1 beat a cycle on each lane    8-entry buffer covers the credit round trip
Dispatch            1 write a cycle into slice n   lane n alone feeds that dispatch port
Banks               4 accesses a cycle per slice   full-rate dispatch uses 1 write and 1 read
Combine             ``COMBINE_LANES`` / 8 returns  two-cycle dependent-add loop, shared
                    a cycle per slice              result store, four result offers per lane
Egress              1 beat a cycle on each lane    frames granted back to back
=================== ============================== ===========================================

With uniform destinations the whole block dispatches four beats a cycle
when ``THRESHOLD`` is at most 8, ``FLUSH_TIMER`` is at least
64 x ``THRESHOLD`` cycles and ``DEST_MAP`` gives each egress lane 16
destinations. The reset values meet these conditions. The banks then run at
half their access rate, and the write queues absorb the collisions between
a write and a read on one bank. The rates of the table hold with egress
receivers of 64 entries that return each credit at once.

A ring holds 16 chunks. In all-to-all order every ring of a slice reaches
``THRESHOLD`` within the same 64 chunks, and a slice sends one packet at a
time. Above ``THRESHOLD`` 8 a ring therefore cannot hold a closed run and
the next, and dispatch falls below four beats a cycle whatever the
scheduler does.

8.2 Bench figures
-----------------

The top-level testbench prints the FIGURE lines below, and the locked
limits hold them as goals.

==================================== ==================================================== =====================
FIGURE name                          Measured                                             Bound
==================================== ==================================================== =====================
``dispatch_milli_beats_per_cycle``   1000 x dispatch beats accepted per cycle, all        at least 4000
                                     lanes, steady state, uniform destinations,
                                     under the conditions of section 8.1
``combine_lanes``                    ``COMBINE_LANES`` as built                           2 to 8
``combine_milli_beats_per_cycle``    1000 x returns accepted per cycle per slice,         at least 125 x lanes
                                     lowest slice, lower of two streams (all slots
                                     different, and two slots alternating)
``write_latency_cycles``             largest write latency over the 16 banks              at most 7
``write_latency_spread_cycles``      largest minus smallest of those                      0
``read_latency_cycles``              largest read latency over the 16 banks               at most 9
``read_latency_spread_cycles``       largest minus smallest of those                      0
``passthrough_latency_cycles``       pass-through latency                                 exactly 2
==================================== ==================================================== =====================

8.3 Combine lanes
-----------------

``COMBINE_LANES`` in the RTL package sets the multiply-add lanes of each
slice. The requirements allow 2 to 8. The RTL splits the eight elements of a
beat evenly over the lanes, so it supports the divisors of 8 in that range:
2, 4 and 8. A beat then takes 8 / ``COMBINE_LANES`` cycles, and at 2 lanes a
slice accepts a quarter of a return a cycle. The planned value is 8. The
value is set at trial synthesis and recorded in the run records.

8.4 Size as built
-----------------

The plan estimated 58,000 cells a slice, 38,000 at the top and about
270,000 over the design as placed. At ``COMBINE_LANES`` 8 the layouts of
release 1.5 hold the counts below, in sign-off's count of placed cells
(every cell but fill, decap, taps and macros), by the classes of
``scripts/cell_classes.py``. Synthesized is the netlist before layout; the
top's pass-through repeaters are placed with the floorplan.

==================== ============ ============ =========== ============
Class                Slice        Top          Design      Estimate
==================== ============ ============ =========== ============
Synthesized          72,582       32,197       322,525
Logic                52,117       19,496       227,964
Registers            19,228       12,640       89,552
Clock gates          421          52           1,736
Clock tree buffers   1,401        896          6,500
Repair buffers       6,566        8,085        34,349
Hold buffers         2,764        3,033        14,089
Pass-through         0            2,112        2,112
repeaters
Placed               82,497       46,314       376,302     270,000
                                                           (58,000 a
                                                           slice, 38,000
                                                           top)
==================== ============ ============ =========== ============

The design is 39% above the estimate. The slice's synthesized netlist is
already 25% above its 58,000, with 19,228 registers (all of them scan
flops after layout), of which the shared result store and the queued
offers of release 1.5 added about 4,200 cells. Layout adds 9,900 cells a
slice and 14,100 at the top, 53,800 over the design: repair and port
buffers 34,300, hold buffers 14,100 and the clock trees 6,500. The hold
buffers fell from 58,321 (run 14) to 31,923 (release 1.2) with the chains
ordered by clock leaf, and to about 15,000 (release 1.3) with the hold
repair's delay cells, port leaves held at FF as at SS, chains walked by
branch of the tree and a hold margin of 10 ps (runs 28 to 31). The top's
32,197 synthesized cells are below its 38,000, and its pass-through
repeaters add 2,112. The function was neither padded nor cut.

9. Floorplan
============

9.1 Die
-------

The spine runs down the center of the die, with two slices on each side and
a horizontal channel between the slice rows. The west slices are placed R0
and the east slices MY, which turns the pin edge of each toward the spine.
North and south slices have the same orientation. With the pins centered on
the height of the spine-facing edge, the crossbar at the die center is
equally far from all four pin groups. The first cut is listed below.

============================ =============
Item                         First cut
============================ =============
Slice outline                135 x 200 um
Channel between slice rows   15 um
Spine width                  60 um
West and east margins        10 um each
North and south margins      8 um each
Die                          350 x 430 um
============================ =============

The channel is at most 15 um wide, as the requirements allow. The spine is
not capped, and its width follows from the top's synthesized area. The die
is rederived once the slice outline and the spine width are known, and the
result is recorded in the run records.

9.2 Slice outline
-----------------

The slice outline follows from the synthesized cell area, the macros and
their channels. Utilization is the area of the standard cells and macros
over the outline, so the outline area A is

    A = (A_cells + A_macros) / 0.62

where A_macros = 4 x 1,404.5 + 8 x 280.9 = 7,865 um². The width is
sqrt(A / 1.5), rounded up to a multiple of 1.728 um, and the height is 1.5
times the width, rounded up to a multiple of 8.64 um. Either grows where
the macro columns of section 9.3 and a logic band of at least 40 um do not
fit. The first cut holds about 8,900 um² of standard cells at 62%. A_cells
is taken from the first synthesis of the slice, and the outline is recorded
in the run records.

The two grid steps are the least common multiples of the pitches in each
direction, listed below. With them the mirrored and repeated copies stay on
the placement grid and the routing tracks, and each height step holds an
even number of rows (32), which keeps the rails in order in every copy. The
slice origins are placed on the same grid.

================== ============ ====================== ====================
Grid               Pitch (um)   Per 1.728 um (width)   Per 8.64 um (height)
================== ============ ====================== ====================
Site               0.054        32
M1, M3             0.036        48
M5                 0.048        36
M7                 0.064        27
Cell row           0.270                               32
M4                 0.048                               180
M6                 0.064                               135
================== ============ ====================== ====================

9.3 Macro placement
-------------------

In the slice's frame the spine-facing edge is east. The banks lie toward
the outer edge and the slot macros between them and the logic. Each macro
is placed MY, so that its pin edge faces the spine-facing edge. Each pin
edge faces a channel of at least 8 um that leads to the logic, and
macros in a column stand at least 10 um apart. The floorplan uses 10 um
channels, and spreads the macros of a column evenly over the height, with
a gap of at least 10 um at each end too. The channels hold the
registers at the macro pins and the hold buffers that the 55 ps derated
hold time calls for (about five per input). Only M6 crosses a macro
horizontally, so the nets of an outer macro leave through the 10 um gaps
between the macros of the inner columns.

The macro columns are listed below from the outer edge. Column positions
are rounded up to 0.432 um (8 sites), and the height includes the end gaps.

====== ================== ========== ============ ========== ===========
Column Macros             Width (um) Channel (um) Starts at  Height (um)
====== ================== ========== ============ ========== ===========
1      two banks          16.72      10           0 um       198.0
2      two banks          16.72      10           26.784 um  198.0
3      four slot macros   8.36       10           53.568 um  184.4
4      four slot macros   8.36       10           72.144 um  184.4
====== ================== ========== ============ ========== ===========

The macro area ends at 90.72 um, and the bank columns set a lower bound of
198 um on the slice height. At the first cut the band along the
spine-facing edge is about 44 um wide and holds no macro. It holds the
write ports, the queue manager, the combine lanes, the read mux and the
port registers.

9.4 Slice pins
--------------

The slice has 697 pins, all on the spine-facing edge and centered on its
height, on M4 and M6. At one M4 and one M6 pin every 0.192 um they take
about 67 um of the edge, plus short gaps between the pin groups. The top's
pins are placed on the two highest signal layers that run across each edge.
They are counted below at every second track of both layers, or about 18
pins per um.

========= ================================================ ====== =========
Edge      Ports                                            Pins   Span
========= ================================================ ====== =========
South     ``ig<n>_*``, ``s_axi_*``, ``scan_*``, clocks,    895    49 um
          resets (M5, M7)
North     ``eg<n>_*`` (M5, M7)                             612    34 um
West      ``pt_in_*`` (M4, M6)                             528    spread
East      ``pt_out_*`` (M4, M6)                            528    spread
========= ================================================ ====== =========

The south and north groups fit within the spine's width. The pass-through
pins lie at the same offsets on both edges and are spread toward the
corridors of section 9.5.

9.5 Channel and corridors
-------------------------

Horizontal top-level signals can cross only between the slices, because M6
is the highest horizontal signal layer of the slice. The channel has no cell
rows, so all of its M2 is free. The track counts of a 15 um channel follow
from the pitches of the ASAP7 technology LEF and the platform's track grid.

======== ============================================ ======== ==========
Layer    Pitch                                        Tracks   After 25%
======== ============================================ ======== ==========
M2       7 tracks per 0.270 um row (0.036 um, with    389      292
         0.045 um first and last pitch)
M4       0.048 um                                     312      234
M6       0.064 um                                     234      175
Total                                                 935      701
======== ============================================ ======== ==========

The router keeps 25% of every layer in reserve, which leaves about 700
tracks. About 400 bits of the pass-through bus run in the channel, on M4
and M6, which give about 410 tracks after the reserve. M2 stays free for
local detours. The other 128 bits run in the north and south margins, 64 in
each. An 8 um margin has 166 M4 and 125 M6 tracks, or about 218 after the
reserve. The west and east margins carry the vertical jogs from the pins
into these corridors. A 10 um margin has 277 M3, 208 M5 and 156 M7 tracks,
or about 480 after the reserve.

9.6 Pass-through hop
--------------------

Each station is about 170 um from its edge pins, and the hop between the
stations crosses the spine. An input hop has 640 - 288 - 19 = 333 ps for
the wire and the station flop's setup, and an output hop has 333 ps for the
flop's clock-to-output delay, its driver and the wire. At the slow corner
the RVT scan flop (``SDFHx1_ASAP7_75t_R``) takes about 97 ps from clock to
output into 3 fF and needs about 36 ps of setup. With the platform's layer
values, a 170 um wire has a distributed RC delay (0.38 RC) of about 42 ps
on M4 (3.45 kOhm, 32.2 fF) and 23 ps on M6 (2.02 kOhm, 29.9 fF). More than
150 ps then remains on either hop for a buffer at the flop, the buffer at
the port and the 5% derate, and the channel needs no repeaters.

9.7 Write-path distances
------------------------

The 172-bit slice ports must reach the far bank of the far slice within the
write bound. The hops of the write path at the first cut are listed below.

============ ==================================== ========================
Edges        From, to                             Distance
============ ==================================== ========================
1 to 3       south edge to die center, two hops   215 um
3 to 4       die center to slice pins             140 um
4 to 6       slice pins to far bank, two hops     205 um
6 to 7       bank input register to macro pin     within the macro channel
============ ==================================== ========================

A cycle leaves 640 - 19 = 621 ps, or about 488 ps for logic and wire after
the flop's delay and setup. A 205 um wire has an RC delay of about 61 ps on M4
(34 ps on M6), and a 140 um wire about 29 ps. Distance is therefore not
what limits the write path. The limits are the tracks through the gaps
between the macros and the logic of edge 5. The read path uses the same
wires in the other direction, with the bank's 240 ps derated read delay
falling on the hop from edge 3 to edge 4 inside the macro channel.

10. Timing
==========

10.1 Targets
------------

The targets of the requirements are listed below. They apply to each level
and to flat timing across both levels with extracted parasitics.

=============================== ==============================================
Item                            Target
=============================== ==============================================
Setup                           SS, 0.63 V, 100 C, with 5% OCV
Hold                            SS and FF
Clock uncertainty               19 ps setup, 8 ps hold
Ingress delay                   256 ps in and out
Egress delay                    320 ps in and out
Pass-through delay              288 ps in and out
AXI delay                       640 ps in and out, on the 1,280 ps period
SLVT cells                      at most 35% of the cells of each level
Static IR drop                  at most 2% on each rail
=============================== ==============================================

10.2 Port budgets
-----------------

A port's delay counts from the mean clock arrival at the block's own
registers, because the chip's clock tree delivers the neighbour's clock with
the same latency. The insertion delay of the block's tree therefore takes
nothing from a port budget. What does is the skew of the registers on port
paths against that mean, which is held within 30 ps, the figure that the
sign-off clocks check allows on ASAP7 (5% of the period or 30 ps).

The time that each budget leaves inside the top is listed below, before the
port register's setup or clock-to-output delay. Inputs are driven by a
``BUFx4_ASAP7_75t_R``, and outputs are loaded with 5 fF.

=============== ============ ========== ========== ==================================
Ports           Clock        Outside    Inside     Registers at the port
=============== ============ ========== ========== ==================================
``ig<n>_*``     ``clk``      256 ps     365 ps     ingress input and credit
                                                   registers, south edge
``eg<n>_*``     ``clk``      320 ps     301 ps     egress output register and
                                                   credit input register, north edge
``pt_*``        ``clk``      288 ps     333 ps     stations 1 and 2, spine
``s_axi_*``     ``axi_clk``  640 ps     621 ps     AXI handshake, south edge
``scan_*``      shift        2,500 ps   7,481 ps   first and last flop of each chain
=============== ============ ========== ========== ==================================

Every slice port is registered at the pins (GOETHITE-A2A slice boundary,
section 1), so the long wire of each spine-to-slice hop belongs to the top.
The slice's budgets are set in its constraints accordingly and are
confirmed by flat timing.

11. Clock tree
==============

The top's ``clk`` tree runs from the south-edge pin up the spine, to the
four slices' clock pins and the spine's registers. Each slice's tree starts
at its clock pin. Each slice's clock pin is clocked so that its registers,
at the pin's arrival plus the slice's mean insertion delay, see the same
mean arrival as the spine's registers. The four slices share one view and
have equal insertion delays. A slice's clock pin is reached no sooner than
its wire from the spine's trunk allows, and the slices hold most of the
design's registers. Where their registers come later than the spine's, the
branch that leads to the spine's registers alone is delayed until the two
means agree, and the earlier slices' pins are delayed to the same mean. The
tree buffers are SLVT at both levels.
Port budgets count from the mean arrival, and a path that counts from it
carries 5% OCV on most of the latency, so the latency is kept low (about
400 ps at SS over both levels).

The SRAM clock pins hang on the register tree of their slice, not on a
separate macro tree, each behind a clock buffer of its own that is
balanced to the mean arrival. The skew between a macro and the registers
at its pins then stays small, and the macros' 50 ps of hold on every input
is met by delay cells on those inputs.

The ``axi_clk`` tree runs from its south-edge pin to the AXI handshake
registers only. Its mean arrival is balanced with that of ``clk`` at SS,
because the two clocks are timed as one family. At TT and FF it arrives
earlier, by the amounts that the GOETHITE-A2A integration notes list in
section 2.2, and the crossing and the AXI ports are timed at each corner
with those arrivals. Clock-pin slew at every register must
stay within 60 ps at the typical corner.

12. Scan and clock gating
=========================

Every flop is scanned. The slice has 8 chains and the top 8 of its own, so
the top has 40 chains. Their assignment to ports is given in the
GOETHITE-A2A interface specification, section 2.5. Chains never mix
``clk`` and ``axi_clk`` flops. Each level's chains are stitched by location
after its global placement. Chain lengths are recorded in the run
records after insertion.

Every register group with an enable is gated by a ``clock_gate``, whose
test enable is tied to ``scan_en``. A gate's functional enable includes the
synchronized reset, so gated registers see the reset. The reset pipeline,
the synchronizers and the pass-through stations are never gated.

13. Power
=========

M8 and M9 carry power at the top. M7 straps join them to the slices' M6
power pins and to the spine's rails. The slice grid uses M1 and M2 rails
and M5 and M6 straps, with macro grids over the SRAMs' M4 power pins, and
ends on M6. Its strap pattern is symmetric about the vertical center line
of the slice and meets the top's M7 straps alike in both orientations.

The static IR budget of 2% per rail is split between the levels, because a
cell in a slice sees the top's drop at the slice's pins plus the drop
inside the slice. The split is listed below.

========== ========= ===================================================
Level      IR share  Fed from
========== ========= ===================================================
a2a_slice  0.3%      its M6 power pins
a2a_top    1.7%      the bumps, on the M9 straps
========== ========= ===================================================

Each rail's bumps stand on a square grid of 50 um, and the VSS grid is
offset from the VDD grid by 25 um in both directions. Each bump lies on an
M9 strap of its rail, and is modelled as feed points spread over its
pad footprint on that strap.

The planned SRAM power is listed below. The static drop rests instead
on each SRAM's power as its Liberty view gives it at the activity of the
testbench's workload run (test=workload), counted once and with nothing
added, which is at or above the plan for each macro. Both are estimates:
the kit's memories are models with a typical view only. The power of the
logic is taken from the same workload run on the routed netlist.

=================== =========== =========== ========== ============ ==========
Macro               Planned     Planned     Planned    Liberty at   Liberty,
                    per macro   per slice   block      the workload block
=================== =========== =========== ========== ============ ==========
fakeram_256x128     4.0 mW      16 mW       64 mW      4.43 mW      70.9 mW
fakeregfile_128x64  2.5 mW      20 mW       80 mW      8.54 mW      273.1 mW
Total                           36 mW       144 mW     86.0 mW a    344.0 mW
                                                       slice
=================== =========== =========== ========== ============ ==========
