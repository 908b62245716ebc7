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

In x3 the hold repair had sized 28 port buffers to delay cells; put back
to BUFx2, they left the flush timer's configuration inputs 6.9 ps short
of hold at the final stage. From x5 on the repair runs once more after
the swaps, with the delay cells barred.

2. Top
======

(to be completed)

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
