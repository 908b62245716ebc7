.. ===========================================================================
.. 29_hold_causes.rst : hold buffers at their causes, the flow's drop
.. ===========================================================================

===================================================
Run 29: hold buffers at their causes, the flow's drop
===================================================

Each layout of this run was built from the checkout named in its row,
slice and top in one build root, and read with ``scripts/hold_buffers.py``
and the final stage's report. Sign-off was run on single checks of some
of them (``signoff run --only``, each in a folder of its own). Release
1.2's figures are run 28's.

1. Slice
========

The builds below each add to the one before.

======= ================================================= ======== ======= ======= ==========
Build   Change                                            Hold     Setup   Hold    Slew
                                                          buffers  (ps)    (ps)    misses
======= ================================================= ======== ======= ======= ==========
1.2     release 1.2 (run 28)                              6,267    +2.2    +10.9   0
x1      hold repair may take HB1xp67 to HB4xp67; SRAM     4,145    +5.9    +11.3   2
        clocks 30 ps ahead of the mean; V4 enclosures
        drawn in the grid stage
x2      hold margin 15 to 10 ps                           3,026    +13.2   +9.4    0
x3      port leaves held at FF as at SS; a buffer that    3,181    +14.5   -6.9    0
        hold repair resized to a delay cell goes back
        to BUFx2
x5      the repair mends after those swaps (commit        3,172    +10.5   +10.2   1
        76e9580)
x6      chains walk their leaves by branch of the tree;   2,361    +11.5   +9.3    0
        resized buffers go back to their own cell
x7      the ECO takes another round while a slew misses   2,361    +11.5   +9.3    0
======= ================================================= ======== ======= ======= ==========

Figures are the final stage's. Sign-off on x5's slice (``--only
slack,clocks,electrical,power,ir``) read setup +10.9 ps, hold +10.2 ps,
port registers within 12.5 ps of the mean, 112.8 mW and a drop of
0.2753% VDD and 0.1886% VSS; its electrical check failed on one pin::

    fail slew/func/SS: 1 pins over; worst u_flush_timer.g_stamp[0].u_gate.u_icg/SE 0.3324 ns (at most 0.32)

That net is the scan enable's tree, which the ECO buffers with the
enable free. The ECO stopped once setup and hold were met, while its last
routing had left the slew over, and the flow counts slew with the enable
held by the mode. The ECO now counts slew with the enable free and takes
another round while a pin misses; in x7 round 1 read 103 misses, round 2
none.

Hold buffers of x7 by the pins they feed, against release 1.2::

    pins fed                      1.2      x7
    scan SI                     2,538     629
    SRAM inputs                 2,068     604
    port input registers cfg      576     371
    port input registers wr1      489     187
    port input registers wr0      349     152
    other register D              228     400
    other                          19      18

    scan links                   1.2 links/buffers   x7 links/buffers
    same leaf                    16,819 / 863         16,819 / 173
    other leaf                    1,857 / 1,674        1,857 / 452

The delay cells give about twice a BUFx2's delay at FF for its area, so
every port input and SRAM input needs fewer of them. The SRAMs clocked
30 ps early need less delay on their inputs; their write paths had 46 ps
of setup slack or more. With the margin at 10 ps, 690 of the 863 links on
one leaf need no buffer. Walking the leaves by branch makes most links
between leaves join two leaves of one branch buffer: 383 of the 1,857
took a buffer, against 1,282.

The SRAMs' early clocks were taken back after run 30, where three SRAM
clock buffers lifted onto one leaf buffer broke the slice's drop at
sign-off; the release slice clocks the SRAMs at the mean (run 31).

In x3 the hold repair had sized 28 port buffers to delay cells; put back
to BUFx2, they left the flush timer's configuration inputs 6.9 ps short
of hold at the final stage. From x5 on the repair runs once more after
the swaps, with the delay cells barred.

2. Top
======

The top's builds took the slice of the row's time: x1's slice for x1,
x7's for x5 to x24, and the final slice (build x25, 2,017 hold buffers,
setup +7.7 ps, hold +9.2 ps) with the top synthesized again on its views
from x26 on. Port offsets are the final stage's worst distance of a port
register from the mean at SS, TT and FF (sign-off allows 32 ps, the flow
reports against 30 ps). Flat timing was run where the top's own figures
passed.

====== ========================================== ======== ============ ================= =============
Build  Top's change (cumulative where not noted)  Hold     Setup / hold Port offsets      Flat setup SS,
                                                  buffers  (ps)         SS / TT / FF (ps) ports (ps)
====== ========================================== ======== ============ ================= =============
1.2    release 1.2                                6,855    +7.0 / +9.8  20.3 / 18.1 / 24.4 +5.4, 24.8
x1     hold repair may take delay cells           4,119    +1.3 / +9.4  21.7 / 29.5 / 33.9 --
x5     25% boxes, BUFx6f launch, ingress          4,010    -13.1 / -15.7 41.6 / 50.6 / 58.3 --
       captured early, leaves at SS and FF
x7     ingress at the mean, chains by branch      3,483    +1.7 / +11.1 43.7 / 49.3 / 53.0 --
x9     x7 with 40% boxes and BUFx12f              --       +5.5 / +6.8  30.8 / 31.3 / 32.2 --
x10    x7 with moves kept where lateness falls    3,524    +0.7 / +7.9  41.4 / 46.3 / 49.5 --
x11    x10 with 40% boxes and BUFx12f             2,913    +3.7 / +10.2 29.4 / 21.4 / 23.0 -5.1, -36.7
x14    x11 with two M5 pairs a margin             2,980    +0.9 / +6.7  28.0 / 24.6 / 30.3 -5.2, -31.9
x19    x14 with station 1 at the mean             3,199    +4.9 / +6.5  16.6 / 26.8 / 32.5 +4.7, -15.4
x24    x14, early leaves delayed only when early  2,681    +3.7 / +10.2 31.6 / 14.8 / 23.9 -2.3, -33.7
       at every corner, one leaf pass a round
       on extracted wires
x28    x24 on the final slice, setup margin 10    3,992    +11.3 / +1.8 38.8 / 20.9 / 27.1 +5.5, -44.2
x30    x24 on the final slice, leaves at SS only  4,255    +1.0 / +1.0  14.2 / 20.2 / 24.6 -3.9, -19.4
x33    x30 with setup margin 10, station 1 20 ps  4,149    +10.3 / +11.6 16.0 / 21.3 / 27.3 -0.6, -25.5
       ahead
x34    x33 without delay cells at the top         --       global route overflowed in the west margin
x35    x33 with HB1xp67 and HB2xp67 only          5,328    +7.3 / +3.3  16.0 / 21.9 / 28.1 -6.9, -29.0
x37    x24 on the final slice, station 1 at the   4,121    +9.3 / +4.6  15.1 / 20.8 / 23.9 +3.1, -18.9
       mean, setup margin 10, three ECO rounds
====== ========================================== ======== ============ ================= =============

Every build repeated exactly: x11 built again at 8 threads (x13) gave
the same final DEF as at 7. Small changes moved the top's tree and repair
far, though. Builds not in the table (x12, x15 to x17, x21 to x23, x26,
x27, x29, x31, x32, x36) ended with 3,199 to 6,618 hold buffers or with
setup or port offsets broken; in x17 the ECO's second leaf pass read the
nets of its own new delay buffers as unextracted, so they looked early
and were delayed again, and station leaves ended 55 to 72 ps late. The
ECO now takes one leaf pass a round.

The causes, as the paths show them:

* With leaves balanced at SS alone, port registers stood up to 33.9 ps
  from the mean at FF (x1). Balanced at both corners, leaves early at one
  corner and late at the other were delayed and ended 32.5 ps late at FF
  (x19); a delay now goes only to a leaf early at every corner.
* The 25% station boxes moved the top's tree, which then clocked the
  slices 14 to 23 ps and the ingress registers up to 50 ps after the mean
  (x7, x10). The boxes stay at 40%.
* The pass-through inputs have the narrowest window. Their hold buffers
  are delay cells whose delay at SS is up to 2.9 times that at FF on these
  hops (``hold18204``, HB4xp67: 115.9 ps at SS in x33), and flat timing
  counts the inputs from the mean over both levels, a few ps after the
  top's own. With station 1 clocked 15 or 20 ps ahead of the mean, flat
  setup at SS missed by 0.6 to 5.2 ps (x11, x14, x24, x30, x33) and station
  1 stood up to 44 ps from the flat mean. With station 1 at the mean and a
  setup margin of 10 ps, x37 closes every figure, with 1,440 hold buffers
  more than x24, and the top's count stays above half of release 1.2's
  (listed as ``hold-buffers-a2a_top``).
* Without the delay cells at the top the west margin's hold buffers
  overflowed global routing beside the two M5 pairs (x34).

The drop was read by sign-off's power and ir checks alone (``--only
power,ir``), with each slice at 112.8 mW (x5's slice, the same flow):

============================================ ============= =============
Build                                        VDD           VSS
============================================ ============= =============
1.2 (run 27)                                 1.2576%       1.6059%
x11, one M5 pair a margin                    1.2403%       1.6321%
x11, the slices at 0 W                       1.1773%       1.1107%
x14, two M5 pairs a margin                   1.0936%       1.2189%
============================================ ============= =============

With the slices at 0 W the worst VSS row of the channel's station 1 box
read 7.8 mV at its west end (``clkbuf_leaf_220_clk``, x = 2.322 um) and
3.9 mV at x = 5.454 um beside the VSS strap, so half of the drop lay in
the rails (floorplan note, section 7.1). The hold buffers' own power in
the west margin fell from 1.55 to 0.38 mW (x11), yet x11's VSS drop read
1.6321% against release 1.2's 1.6059%; the share of the other cells and
of the slices was not separated.

Launch repeaters: the middle hop's worst setup slack at SS was 100 to
120 ps behind BUFx12f (x11) and 60 to 80 ps behind BUFx6f (x12). The
smaller cell was not kept: its drop gain was not measured, and the hop's
wire sets most of the repeater's current.

3. The flow's drop at the SRAMs
===============================

The flow's own analysis of the slice read 0.327% VSS at slot macros 2
and 6 (2.29 mV at ``u_combine.g_macro[2].u_sram.u_macro`` VSS, M1,
(57.748, 133.2)), where sign-off read 0.18% with its worst node at a
standard cell. The node that the flow names is on M1 at the macro's
centre (the macro spans 53.568 to 61.928 um by 116.64 to 150.24 um), while
the SRAM's supply pins are M4 bars. The analysis was
run again on the same layout (root b4 of run 26) with every SRAM's power
set to 0 (``set_pdnsim_inst_power``):

=============================== =========== ============== ===============
Node                            As built    SRAMs at 0 W   Sign-off (run 26)
=============================== =========== ============== ===============
Slot macro 2, VSS               2.29 mV     0 mV           0.93 mV (map)
``..._macro_clock9727``, VSS    1.771 mV    1.771 mV       1.26 mV (worst)
Largest change at a cell        --          0.000 mV       --
Worst VDD                       0.284%      0.284%         0.208%
Worst VSS, SRAM nodes left out  0.253%      0.253%         0.18%
=============================== =========== ============== ===============

No other node of either net moved by 1 uV. The flow's analysis joins no
SRAM's supply pins to the grid: each SRAM's current lands on one M1 node
of its own and never reaches the grid, so the SRAM's node reads that
current through its own connection and the cells around it see none of
it. Sign-off takes the SRAMs' current at their M4 supply pins. This was
the cause of the flow's VSS miss. The same test at the top, with the four
slices set to 0 W, moved other nodes by up to 1.1 mV (VSS 1.301% to
1.188%), so a hardened block's current does reach the top's grid, at one
node of its own.

The ir step now takes the worst drop over every instance but the SRAMs
and reports the SRAMs' nodes apart (``macro_nodes_apart``); the check
fails on a report without that line. With the SRAMs' nodes apart the
flow reads the same standard cell as sign-off's worst VSS node, 40%
above sign-off's figure there, and leaves the SRAMs' own current out of
the grid, so it stays an estimate of the cells' share. The row
``flow-ir-a2a_slice`` leaves ``signoff/pending``.
