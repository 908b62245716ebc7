.. ===========================================================================
.. 24_margin_and_grid.rst : the west margin, port leaves and the top's grid
.. ===========================================================================

=========================================================
Run 24: the west margin, port leaves and the top's grid
=========================================================

Release 1.0 (run 23) left the top open on routing and LVS shorts in the
west margin beside the channel, on the static drop with the slices' power
counted, on 18 station 1 registers 33.05 ps from the mean at FF, and on
the DRC row that starts with 'tool:'::

    fail drop/VSS: 2.6566 % (at most 1.7), 18.6 mV at clkbuf_leaf_102_clk (2.322, 253.26)
    fail port_skew/func/FF/clk: 0.03305 ns (at most 0.032)
    611 router markers after the ECO's last detailed route, all in x 0.05 to 6.9 um, y 202 to 269 um

Every layout of this run rebuilt the top only, against the slice of the
release (its layout, abstract and views unchanged byte for byte, since
the shared scripts' changes left the slice's results as they were: 79,534
cells, setup +2.2 ps and hold +10.9 ps in the flow). Each was judged at
the final stage, and the ones named below by ``signoff run --only`` into
folders of their own. Layout F is the one that commit 4c3c073 builds.

1. Diagnosis
============

West margin. In run 23 the margin's 6.9 um strip beside the channel held
the 272 launch repeaters in fixed rows, the station 1 registers, the hold
buffers of their input hops (1,602 in the channel's box), the scan taps and
the clock leaves. The hold buffers came from the input hops: the station
registers' clock leaves ended at the tree's mean, while the input ports'
budget counts from that mean and the hop is short, so the fast corner
asked for hold delay on almost every bit.

Drop. With each slice's 149.1 mW on the top's mesh, the worst VSS points
stood in the west margin (18.6 mV in run 23) and at the slices' power
pins (11.4 mV VSS, 10.4 mV VDD). In the margin the current climbs from
18 nm M1 and M2 rails through 166 via stacks to a thin M5 pair (0.12 um)
before it reaches M6 and above; at the slices the current enters at their
M6 pin edges and spreads laterally on M8 and M9 between the bump rows.

2. Layouts
==========

================ ========== ======= ====== ======== ========== ======== ========
Layout           Commit     Setup   Hold   Markers  Port skew  Hold buf Cells
                            (ps)    (ps)   (router) (ps)                (top)
================ ========== ======= ====== ======== ========== ======== ========
Run 23 (release) 23b4bda    +0.2    +4.9   611      33.05 FF   8,299    50,879
A                6d57da3    +1.8    +10.0  38       80.2 SS    9,014    n/a
B                32898f9    -35.2   -17.2  n/a      n/a        n/a      n/a
C                52d86c0    n/a     n/a    3,106    75.6 SS    n/a      n/a
D                9820f65    +1.1    +8.2   0        45.0 FF    n/a      n/a
E                0c54606    -14.6   +10.0  0        25.5 FF    6,307    n/a
exp27            335b2d6    +6.3    +10.2  0        30.0 FF    n/a      48,350
F                4c3c073    +7.0    +9.8   0        24.4 FF    6,855    49,082
================ ========== ======= ====== ======== ========== ======== ========

Setup and hold are the flow's final figures (extracted as sign-off
extracts), markers those of the stage that routed last, and the port skew
the final stage's worst port register against the mean at the corner
named. n/a: not read before the layout was dropped.

* A: capture-only port leaves 15 ps ahead of the mean (all of them), the
  margins' M5 pair at 0.312 um, M8 at an eighth of the bump lattice
  (5.4 um pitch, 1.6 um wide, 1.1 um spacing) and an M9 pair between the
  pads. Hold buffers in the channel's box fell from 1,602 to 841, but the
  leaf moves lifted some leaves onto clock gates' outputs and left port
  registers 80.2 ps from the mean (729 over). Static drop
  (``--only power,ir``): power 654.95 mW, VDD 1.315% (9.21 mV), VSS 1.751%
  (12.3 mV at clkbuf_9_0__f_clk, (2.025, 219.24)) against 1.7%; the
  slices' pins 9.6 mV VSS and 8.2 mV VDD. With the slice's 0.22% and
  0.18% the sums are 1.53% and 1.93%, inside 2% per rail.
* B: the kit's RVT delay cells allowed in the top's hold repair. The
  repair found its rows packed (RSZ-9481) after 5,342 of them and left
  hold at -17.2 ps and setup at -35.2 ps. Dropped.
* C: only station 1's leaves ahead of the mean, each move timed and taken
  back unless its own leaf gained. A lift that helped one leaf slowed its
  neighbours on the same net: 75.6 ps at SS, and the ECO left 3,106
  markers. Dropped.
* D: a move is kept only where no other port leaf of the net ends later
  than before or than the tolerance. 0 markers, 45.0 ps at FF (163 over).
* E: the M9 pairs between the pads start with VSS, which puts a VSS strap
  over the west margin, and the margin pair at 0.12 um. Setup -14.6 ps on
  a scan link from ``u_passthrough_west.data_out[381]`` to
  ``u_passthrough_east.control_out[1]/SI``: the stitch's order sent a
  chain from station 1 in the west margin to station 2 in the east margin,
  350 um.
* exp27: chains visit their clock leaves nearest first after the tree
  (``restitch_leaf_walk``). The cross-die link is gone: +6.3 ps.
* F: as exp27 with the margin pair at 0.216 um, a width in M5's table
  (0.024, 0.12, 0.216, 0.312, 0.408 um). Chain lengths shortened (one
  from 12,310 um to 3,670 um). Chosen.

3. What was seen and not solved
===============================

* The tree's mean arrival moves with every change before the tree (441,
  394.6, 368 and 395 ps at SS over these layouts), and the cause was not
  found; the port budgets count from the mean, so this moves hold buffers
  between hops rather than breaking a budget.
* Lifting leaves onto clock gates' outputs is harmful at the top and is
  kept out by the guard of layout D.
* The static drop of layout F was not judged in this run; the release run
  that follows judges it whole.
