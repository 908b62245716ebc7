.. ===========================================================================
.. 22_crossings_and_edges.rst : fixed crossing rows and edge straps at the top
.. ===========================================================================

===================================================
Run 22: fixed crossing rows and edge straps at the top
===================================================

Run 21 left the top open on slew, static drop and DRC, and the levels
check failed::

    fail slew/func/SS: 5 pins over; worst pt_in_data_261_repeater_west392/A 0.3634 ns (at most 0.32)
    fail drop/VSS: 1.9089 % (at most 1.7), 13.4 mV at input7943 (148.851, 1.62)
    fail rule/M4.W.3: 11210 of 'M4 vertical width may not be an even integer multiple of its minimum width'
    fail a2a_slice: no run of its own has judged this GDS

Every layout of this run was built with the slice of commit c368681
(build root exp24) and judged by ``signoff run --only`` into folders of
its own. Layout G is the one that commit 41a17ff builds.

1. Crossing slews
=================

The worst net ran from its launch repeater at (4.97, 276.48) in the
channel's station box down 32 um to the channel, 145 um across the west
slice and 28 um down the spine's edge to its west repeater at
(149.58, 200.88), about 220 um in all. The placer had put each launch
repeater beside its register anywhere in the 117 um tall box, and each
west repeater anywhere in the strip of the same height beside the spine.

The grid stage now places the three repeaters of each bit FIRM in one row,
in the rows of the station box nearest the corridor's centre, two to a
row in each box and in the order of the pins (``flow/a2a_top/repeaters.tcl``).
No crossing then climbs more than about 18 um on either side of its
corridor. The repeater fences are gone, and the station fences stay.

2. Static drop
==============

The drop map of run 21 put every point over 11.9 mV on the bottom 10 um
of the die, at the spine's south-west corner and in the west margin. At
that corner the nearest VSS straps were 5.4 um away on M5 (inside the
spine's west edge), 7.4 um up on M6 and 15.5 um up on M8, while the bump
of that lattice column is VDD. The M6 and M8 patterns, which put VDD on
the die's centre line, started with VDD at the core's edge and so left out
the VSS strap that fits below it. The patterns now start with the first
strap of either net that fits inside the core, and the spine has one more
M5 strap of the far net at each edge (VSS 1.08 um inside the west edge,
VDD 2.16 um inside the east edge).

With the repeaters in fixed rows, the worst points moved to the west
margin beside the channel, where the launch repeaters, the port buffers
and the input hops' hold buffers now stand together and draw their
current along the rails to the margin's one M5 pair (VDD at the launch
repeaters 2.7 um from its strap, VSS at the port buffers 3.0 um from its
strap). A second M5 pair in every margin box (layout B) took so many
tracks there that the ECO's detailed routing still had 16,349 violations
in its eighth iteration, and the run was stopped. The single pair stays.

3. DRC and levels
=================

The top's DRC was run again on the layout of run 21 with the SRAMs' LEF
named in the top's configuration too (folder sig23_top_drc). It gave the
same 11,210 M4.W.3 markers, so the top's run does not draw the pins of
SRAMs inside a hardened block. No strap width escapes the rule: it reads
every vertical edge of an M4 shape less than 0.481 um wide, and M5 is at
most 0.48 um wide. The row stays open with 'tool:'.

The levels check was run alone in a scratch copy of the project with
``build/`` as a folder of its own and the slice's passing run of run 21
under ``build/signoff/a2a_slice``, and still failed. A run of the slice's
LVS in that copy listed ``build/a2a_slice/final.gds`` among its inputs in
``report.json``, while run 21's slice run, which judged a build root
outside the project, lists no layout file. The check therefore finds the
slice's GDS only when the slice's run read it from inside the project,
and the link from ``build/`` to a cache folder hides it. A release run in
a clean checkout with ``build/`` inside it is expected to pass, and the
``a2a_top:levels`` row leaves ``signoff/pending``.

4. Timing
=========

The first layout (A) met every slew and missed setup by 2.2 ps at one
input hop, ``pt_in_data[208]``, where the flow's final report read
-2.5 ps. Its ECO had estimated +5.2 ps before its last routing, whose
incremental global route left an overflow of 633 near the margin, and it
had no round left to see the result.

Two settings were tried on the same placement. Layout E repaired with
10 ps of setup margin over four ECO rounds. Each round buffered the long
scan link from a north station 1 register to an egress lane's register
for slew again and routed it anew, until 14 buffers stood on it and the
flow's final report read -32.5 ps there. Layout F took the same margin
over two rounds and ended at -10.1 ps setup and -7.1 ps hold, with the
margin's overflow at 1,529 after its last incremental route. Both were
dropped.

The top keeps the margin and rounds of layout A, and its ECO stage now
ends with closing swaps on the routed database (layout G). It extracts
once more, and each capture register still short at SS takes the faster
threshold flavor of its own cell (``SDFHx1_ASAP7_75t_L`` to ``_SL``),
which has the same footprint and pins, so no wire changes. A swap that
leaves its own input or the level short of hold is taken back. On layout
G it swapped the register of ``pt_in_data[208]`` alone::

    eco: u_passthrough_west.data_out[208]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_SL, setup -2.5 -> 1.7 ps

A margin of 8 ps, which swapped 32 registers, left flat setup at SS 0.4 ps
worse, so the margin stays at zero.

Sign-off then passed setup and hold at the top, and the clocks check
failed on the port registers at FF::

    setup/func/SS 0.000555 ns (at least 0), pt_in_data[344] to u_passthrough_west.data_out[344]$_DFF_P_/D
    fail port_skew/func/FF/clk: 0.03305 ns (at most 0.032), u_passthrough_west.data_out[185]$_DFF_P_/CLK at 0.3362, mean 0.3031; 18 of 2384 port registers over

The 18 registers are station 1 registers in the channel's box. Their
leaves are late at every corner (23.3 ps at SS, 29.3 ps at TT), already
driven by the tree's largest buffer, and the ECO, which keeps the tree as
built, leaves them as they are. Run 21 read 30.0 ps there. Taking those leaves to
``BUFx16f`` and ``BUFx24`` drivers in the ECO (layout H, built from layout
G's routed database and not kept) made the flow's worst port register
41.6 ps from the mean at FF and its setup -27.1 ps. The item is open as
``a2a_top:clocks``.

The tree of layout A reached the slices' clock pins 55 ps later than run
21's and its registers' mean arrival at SS was 444.2 ps against 396.6 ps.
The cause was not found.

5. Results
==========

The table below compares the top's figures. Layout G was judged by
``--only slack,electrical,clocks`` and ``--only power,ir``, and by the flat
timing script.

====================== ====================== ====================== ======================
Figure                 Run 21                 Layout A               Layout G
====================== ====================== ====================== ======================
Setup, sign-off SS     +0.4 ps                -2.2 ps                +0.6 ps
Hold, sign-off FF      +3.9 ps                +4.4 ps                +4.4 ps
Worst slew, SS         0.363 ns, 5 over       0.259 ns, 0 over       0.259 ns, 0 over
Port registers, FF     30.0 ps                not judged             33.05 ps, 18 over
Drop VDD               1.54%                  1.65%                  1.65%
Drop VSS               1.91%                  1.75%                  1.75%
Flat setup, SS         -6.7 ps                -5.5 ps                -2.7 ps
Flat hold, FF          +7.4 ps                +6.1 ps                +6.1 ps
Port registers, flat   19.7 ps                20.3 ps SS, 31.2 FF    20.3 ps SS, 31.2 FF
Placed cells (flow)    47,610                 50,879                 50,879
====================== ====================== ====================== ======================

The drop of layouts A and G is within the 2% per rail of the requirements
with the slice's share (1.65% + 0.22% VDD, 1.75% + 0.18% VSS) but VSS
misses the top's 1.7% share. The bump lattice of run 16, the edge straps of this
run and the second margin pair are the three attempts at it. The drop
stays open as ``a2a_top:ir`` with both figures and their sum.
