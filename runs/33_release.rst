.. ===========================================================================
.. 33_release.rst : release 1.4, the port repairs laid out and signed off
.. ===========================================================================

==============================================
Run 33: release 1.4, one make signoff
==============================================

Release 1.4 takes the repairs of run 32 and the 25 ps clk/axi_clk window
into one new layout of both levels. Before the release run the top was
laid out several times, and the attempts that did not serve are recorded
first.

1. Top layouts before the release
=================================

The first layout of the top with the lane repairs alone (commit 4091f51,
the slice of release 1.3) missed setup by 38.8 ps and held its port
registers only within 51.9 ps of the mean at FF, against 32 ps. The worst
paths were the west station's pass-through inputs:

::

    pt_in_data[273] -> u_passthrough_west.data_out[273]   -38.81 ps at SS
      hold19610 BUFx2, input9621 BUFx4, hold14319 HB3xp67, hold14320 BUFx2, hold20142 BUFx2

The same endpoint kept 40.2 ps of hold at FF. Hold repair had padded the
hop against a clock that the later ECO rounds moved, and the kit's delay
cells take up to 2.9 times their FF delay at SS. The ECO now steps hold
cells on paths short of the setup margin down a ladder of smaller cells
(HB4, HB3, HB2, HB1, BUFx2) while every endpoint that they feed keeps the
hold margin (``flow/common/hold_trim.tcl``, commit 7491738). On that
layout it changed 22 cells in place and took setup from -36.2 to +9.3 ps
with hold unchanged; rerouted, the layout closed setup at +7.9 ps.

The port registers stayed 51.9 ps late at FF. The west station's 17 leaf
buffers hang on one buffer at the die's west edge, fed over a 230 um trunk
on M6 and M7, and the tree's estimate read them 17 to 22 ps late where the
routed and extracted wires read 39 ps at SS and 52 ps at FF. Three
changes to the tree were tried on that layout and taken back:

============================================ ========= ========= ==================
Change                                       Setup     Hold      Port registers, FF
============================================ ========= ========= ==================
none (hold trim only)                        +7.9 ps   -2.7 ps   51.9 ps
repeaters on tree hops over 60 um            not routed: -45.8 / -159.6 ps after the tree
trunks over 60 um at twice width and spacing -75.1 ps  -16.6 ps  74.5 ps
late leaves' parent split in the ECO         -40.2 ps  -22.6 ps  67.3 ps
============================================ ========= ========= ==================

The repeaters (54 on 43 hops) lengthened the tree by 25 ps and left the
station's leaves 53 to 57 ps late even on the estimate. The wide rule
raised the trunks' capacitance and moved the mean later. The split parent
shortened the station's branch but its routed wires took the gain back.
None was kept. With the repaired RTL of the slice and the scheduler, the
top's tree came out differently: its port registers lie within 28.0 ps of
the mean at FF, and no change to the tree was needed.

2. First release run
====================

Commit 2d6c5b5 was cloned afresh and ``make signoff SIGNOFF_FLAGS=--record``
was run in the clone. Both levels ended SIGNOFF PASS (slice setup +14.6 ps,
hold +11.9 ps; top setup +7.6 ps, hold +1.8 ps), and the run ended with 16
steps passed, 2 failed and 1 listed:

::

    FAIL: /work/rel7/constraints/a2a_top/func.sdc: option -from not read for budgets
    FAIL: hold_wns_ps -0.7 (not listed as flat-hold-ff)

The port budget reader did not take ``set_clock_uncertainty`` between two
clocks. It now does (commit c2950e2), and refuses the command with
``-from`` alone. Flat timing read one west-station input
(``pt_in_data[511]``) 0.67 ps short of hold at FF, where the top alone
read +0.5 ps in the flow: the ECO rounds had stopped at any hold above 0.
The top's rounds now go on until hold reaches 5 ps (``eco_hold_target``,
commit 5a817d2). A third round then left setup +3.4 ps and hold +1.3 ps in
the flow, and flat timing +5.0 ps at SS and +0.6 ps at FF. ``make
handoff`` on the first run's layouts wrote 25 views with the manifest
clean, and the hand-off SDC carries the 25 ps window between the clocks.

3. Release run
==============

Commit f48a009 was cloned afresh and ``make signoff SIGNOFF_FLAGS=--record``
was run once in the clone, with ``build/`` a plain folder and an empty
``HOME``. It built both levels to GDS (812 s), ran the sign-off command
whole on each level and then the project's own checks.
The run ended with 18 steps passed, none failed and one listed miss, in
about 75 minutes.

::

    SIGNOFF PASS a2a_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS a2a_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

========================= ================= =================
Figure                    Slice             Top
========================= ================= =================
Setup at SS               +14.6 ps          +4.9 ps
Hold                      +11.9 ps          +2.7 ps
Port registers            11.8 ps           28.0 ps
Power at the workload     113.3 mW          506.5 mW
Drop VDD / VSS            0.176% / 0.1807%  1.114% / 1.1174%
Coverage, lines/branches  99.0% / 98.6%     99.1% / 98.7%
Mutants (control)         29/30 (19/20)     29/30 (19/20)
Placed cells              77,863            46,643
Hold buffers              2,800             3,850 (listed)
========================= ================= =================

The sums of the drop over both levels are 1.29% VDD and 1.30% VSS. Flat
timing across both levels read setup +5.0 ps at SS and hold +0.6 ps at FF
in func mode, with port registers within 18.1 ps of the mean at SS and
30.1 ps at FF; shift mode met. Both equivalence proofs, scan shift (8 and
40 chains), the four-state reset check, the port budgets, the macro-grid
vias, the layout targets and the flow's drop passed. The top's hold
buffers, 3,850 against 3,427, were listed as ``hold-buffers-a2a_top``.
The crossing between the clocks, with the 25 ps window, is met at every
corner; on the first run's layout its tightest paths were axi_clk to clk,
11.3 ps of setup at SS and 31.5 ps of hold at FF.

The slice's mutant draw has a new survivor, number 29: the 1 that a split
close adds to a ring's closed count made 3 (``rtl/queue_manager.sv``,
line 194). The inorder run passes with it, and no test for it was
written.

The top's own cells were 19,100 logic, 12,416 registers, 52 clock gates,
890 clock tree buffers, 8,223 repair buffers, 3,850 hold buffers and 2,112
pass-through repeaters; the slice's 48,351, 18,684, 421, 1,344, 6,263 and
2,800. The slice's registers are those of release 1.3; its logic grew by
1,245 cells with the closing and status repairs and the result queue's
earlier offer.

``make handoff`` followed in the same folder: 25 views, manifest clean,
and every plain timing session read 0 constraint problems. The plain
sessions read the slice at setup 14.3 ps (SS) and hold 11.7 ps (FF), and
the top at 3.4 ps and 1.3 ps, against sign-off's 4.9 ps and 2.7 ps.

4. Not run
==========

The full continuous integration was not rehearsed on a clean clone of the
final commit. Of its steps beyond the release run, the model's tests
(86 passed), ``make result-lanes`` (failed, as listed) and the budget check
were run on a clean clone with an empty ``HOME``, and the early sign-off of
each placed level on the same layouts (both passed). The sign-off bench
step was not run on its own; the release run's whole sign-off runs the
same lock, design, bench, mutant and coverage checks.
