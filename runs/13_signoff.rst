.. ===========================================================================
.. 13_signoff.rst : whole sign-off of both levels after the clock work
.. ===========================================================================

==========================================
Run 13: sign-off of both levels, recorded
==========================================

The slice was built from the files of commit aa5c75b (build root exp6,
the same layout as run 12's exp4) and the top from commit 0514321 (build
root exp8, whose slice is the same layout again). Each level was judged
by one whole run of the sign-off command with ``--record``, the slice
first (30 minutes) and then the top. A first attempt at the slice's run
was stopped by the machine's memory limit while a CI rehearsal and two
layout runs shared it, and was repeated alone.

1. Slice
========

The slice's run gave SIGNOFF FAIL with 24 checks passed. Slack and
electrical now pass, and they failed only because their rows still stood
in ``signoff/pending`` (``nothing fails under the pending row``), as did
record, whose 23 figures were written to ``runs/signoff.csv``. The one
open check is the drop::

    fail drop/VDD: 0.36043 % (at most 0.3), 2.52 mV at u_combine.g_macro[2].u_sram.u_macro
    fail drop/VSS: 0.33786 % (at most 0.3), 2.36 mV at u_combine.g_macro[2].u_sram.u_macro

================== ======================== ============================
Figure             Run 10                   Run 13
================== ======================== ============================
setup at SS        -8.9 ps, 49 endpoints    +5.3 ps
hold               passes                   +12.4 ps
ports without      8 (cfg_flush_timer)      none
a buffer
drop VDD / VSS     0.61% / 0.57%            0.36% / 0.34%
power              148.2 mW                 148.7 mW
================== ======================== ============================

The mutant check passed, and named two survivors in the queue manager:
the stamp load of the flush timer (``unclosed[d] == 0`` stuck at 1) and
the length of the offer after a grant (``closed_after > threshold`` stuck
at 1). A check of the flush window on all 64 rings was added to the
bankconflict run. A copy of the RTL with the stamp load stuck at 1 on
every ring fails the bench; a copy with it stuck on ring 17 alone still
passes, so the first survivor is not shown to be caught, and the second
has no test yet. Both stay listed as weaknesses.

2. Top
======

The top's own final report gave +5.9 ps setup, +10.2 ps hold and port
registers within 13.8 ps of the mean, and flat timing across both levels
gave +0.5 ps setup at SS, +10.2 ps hold at FF and port registers within
15.3 ps of the mean over both levels. The run was stopped after its
drop check, once the LVS fault was known, to free the machine for the
rebuild of run 14; its DRC, clocks and SDC checks were not reached.

The top's run passed lock, design, bench, coverage, crossings,
equivalence, RTL match, parasitics, corners, placement, grid, gate
simulation, power, macros and routing. It missed in four places:

* slack: setup -18.6 ps at SS on ``pt_in_data[408]`` into the west
  station, 4 of 26,694 endpoints, -38.8 ps in all. The flow's own report
  gave +5.9 ps. The hop from the west pin to the station crosses the
  slice's width with no cell, driven by the port's assumed BUFx4, and the
  station side carries the hold buffers that the 0 ps minimum budget
  calls for. The sign-off extraction gives that unbuffered wire more
  delay than the flow's.
* electrical: one pin over the slew limit, ``hold19076/A`` at 0.3275 ns
  (0.32), the first cell after the same hop.
* lvs: ``a2a_slice is not drawn as in its library``. The slice's
  outermost rails lay on its south and north edges, and their via stacks
  to M5 stood 23 nm outside the outline that the abstract gives. That was
  taken for the cause. Run 14 shows the refusal again with the slice
  inside its outline: the top's LVS takes a slice of one's own from a
  slice run whose DRC and LVS passed on the same GDS file, and here the
  slice's run had judged another build root's GDS (exp6, where the top
  used exp8's).
* ir: VDD 1.74% and VSS 2.08% against 1.7%, worst at
  ``clkbuf_leaf_172_clk`` (199.2, 2.2) on VSS, at the spine's south end,
  and at (207.8, 228.7) on VDD. The spine's M5 straps stood 5.4 um apart.

3. Fixes
========

* The slice's rows stop one row short of its south and north edges, so
  the outermost rails and their vias lie inside the outline.
* The top's M8 and M9 straps are 2.0 um wide, the most that M8 allows,
  in place of 1.6 um.
* Spine M5 straps 2.7 um apart were tried too (build root exp10). The
  routed top then missed setup by 2.2 ps in the flow's report and flat
  timing by 20.5 ps at SS, on a pass-through output hop, so the spine
  keeps its straps 5.4 um apart.

The pass-through input hop is left as it is: the channel and the margins
hold no cell rows (review finding DR-11), and an input buffer at the pin
would need a strip of rows along the west edge.
