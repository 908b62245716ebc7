.. ===========================================================================
.. 12_clock_latency.rst : clock latency, slice balance and macro straps
.. ===========================================================================

=====================================================
Run 12: clock latency, slice balance and macro straps
=====================================================

The build of commit 2f9e165 on a new machine reproduced run 08 exactly
(slice -14.5 ps, top -28.0 ps setup and -4.4 ps hold after the ECO). Six
trials followed in build roots of their own, each on the files of the
commit named in the table. The slice's run used the layout flow to the
final stage, the top's used the slice abstract of the same root, and flat
timing linked both final netlists with their extracted parasitics.

1. Causes
=========

The slice's worst path ran from ``cfg_threshold[4]`` through the clamp
logic ahead of the queue manager's register, and the next from
``cfg_dest_map[6]`` through three gates::

    cfg_threshold[4] (in)                              691.83
    _085138_/Y (AND2x2_ASAP7_75t_SL)                   853.87
    u_queue_manager.threshold[2]$_SDFF_PP0_/D          914.53   slack -14.49

The three configuration inputs were given port registers (commits 360587f
and ac6e57b), so that each reaches a flop directly.

At the top, every register sat at 588 ps of insertion delay at SS, the
slice's tree plus the top's run to the slice pins. Paths that count from
the mean arrival carried 5% OCV on most of that. An input path into the
west pass-through station lost 81 ps between the launch reference and
the capturing clock::

    clock network delay (propagated)  629.76   launch, mean reference (late)
    clock network delay (propagated)  548.67   capture, station register (early)

The tree builder also balanced the slices' clock pins to the view's
``max_clock_tree_path``, the latest register in a slice, so the slices'
registers sat on average 46 ps ahead of the top's (224 ps to the pin plus
343 ps of mean insertion, against the top's 613 ps). Paths into the
slices' configuration pins missed by up to 17.8 ps for that reason.

After routing, port registers at the north edge and in the west station
arrived 30 to 48 ps ahead of the mean, though the tree stage had them
within 15 ps. The tree stage estimates clock wires as M5, and the router
takes the long ones to the upper layers, so far leaves become faster
than estimated.

2. Fixes
========

* SLVT tree buffers at both levels.
* The abstract stage writes the slice's mean insertion delay at each
  corner, and the top's tree stage delays each slice clock pin until the
  slice's mean meets the top's (``cts_block_clocks.rpt``).
* The ECO balances the port leaves again on the extracted wires, by
  delay buffers and driver sizes only, before its timing repair, and hold
  repair keeps the setup margin.
* Scan chains end next to their ``scan_out`` pin.
* The macro grid's M5 straps over the SRAMs stand 1.35 um apart instead
  of 2.7 um.

3. Figures
==========

Slack is at SS from the flow's own final report, hold at the worst of SS
and FF, the drop from the flow's own analysis at an activity of 0.2.

============== ======================================== ========= ======== ======= ===============
Root           Change                                   Level     Setup    Hold    Other
============== ======================================== ========= ======== ======= ===============
rebuild        commit 2f9e165                           slice     -14.5    +14.6   drop 0.51%
rebuild        commit 2f9e165                           top       -28.0    -4.4    ports 47.8 ps
exp1           threshold and timer registers, slice     slice     -1.8     +11.8
               balance, ECO port leaves (R tree)        top       -29.9    +14.4   ports 13.1 ps
exp2           + destination map register, SLVT tree,   slice     -1.9     +12.0   drop 0.60%
               chain ends                               top       +4.4     +14.6   ports 15.5 ps
exp3           + 0.312 um macro straps at 1.35 um,      slice     failed           52 markers
               hold repair keeps setup margin
exp5           0.12 um macro straps at 2.7 um           slice     -6.0     +8.2    drop 0.60%
exp4           0.12 um macro straps at 1.35 um          slice     +0.5     +12.6   drop 0.39%
============== ======================================== ========= ======== ======= ===============

Flat timing of exp2 across both levels, in functional mode:

====== =========== =========== ==================== ============
Corner Setup       Hold        Port registers       Mean (ps)
====== =========== =========== ==================== ============
SS     +3.8 ps     +23.4 ps    13.9 ps (limit 32)   419.3
FF     +145.5 ps   +10.0 ps    17.2 ps (limit 32)   281.1
====== =========== =========== ==================== ============

Before the changes, flat timing gave -43.0 ps setup and -13.6 ps hold at
SS, with the top's east station 57.5 ps from the mean over both levels.

4. Notes
========

In exp3 the wider macro straps closed too much of M5 over the macros.
The routed slack fell to -69.4 ps before the ECO, which then changed
9,644 cells, and its detailed route ended with 52 markers at the pin edge
and the extraction refused the shorts. In one trial of exp1's flat run
the functional scan budget was widened to 320 ps by mistake (a larger
output delay leaves less time inside), which gave -302.8 ps on scan
inputs; the constraint was restored. The commit of exp4's files is
aa5c75b, and the layouts of run 13 are built from it.
