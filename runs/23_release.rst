.. ===========================================================================
.. 23_release.rst : release 1.0, make signoff from a clean checkout
.. ===========================================================================

=================================================
Run 23: release 1.0, make signoff from a clean checkout
=================================================

Release 1.0 is commit 23b4bda. It was cloned into a folder of its own with
``build/`` as a plain folder inside it, and ``make signoff
SIGNOFF_FLAGS=--record`` was run there once, with an environment holding
only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME``, ``PYTHON_EXE`` and an empty
``HOME`` folder. The layout flow ran with eight threads. The ECO stage of
run 22's layout H ran beside it in its first 15 minutes, and a CI
rehearsal of commit 7f29877 beside the top's sign-off and the own checks.
Both levels' layouts are those of run 22's layout G: the top's final DEF
and the slice's abstract and Liberty views are the same files, byte for
byte. The whole run took 96 minutes.

1. Steps
========

The table below lists each step of ``scripts/signoff.sh`` with its result
and run time.

=================================== ======== ========
Step                                Result   Time (s)
=================================== ======== ========
Layouts to GDS, both levels         pass     2,367
``a2a_slice`` sign-off              PASS     1,223
``a2a_top`` sign-off                FAIL     2,055
``a2a_slice`` layout targets        pass     8
``a2a_slice`` routed figures        pass     0
``a2a_slice`` equivalence           pass     34
``a2a_slice`` scan shift            pass     1
``a2a_top`` layout targets          pass     7
``a2a_top`` routed figures          pass     0
``a2a_top`` equivalence             pass     12
``a2a_top`` scan shift              pass     3
Four-state reset check              pass     1
Port budgets against the documents  pass     2
Macro-grid vias on the SRAM bars    pass     5
Flat timing across both levels      pass     54
=================================== ======== ========

The script ended with 14 passed and 1 failed. The top's routed-figure
step passed wrongly, as section 3.1 says. The flat timing step passed
with its setup miss listed as ``flat-setup-ss``.

2. Sign-off of the slice
========================

The slice's whole run ended SIGNOFF PASS with 28 checks passed (frozen,
antenna, rebuilt, levels, faults and record not applicable)::

    SIGNOFF PASS a2a_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +5.0 ps at SS and hold +11.3 ps at FF, 79,534 placed cells, static
drop 0.22% VDD and 0.18% VSS, the mutant draw at 100% (control 95%).

3. Sign-off of the top
======================

The top's whole run ended SIGNOFF FAIL with 24 checks passed, among them
slack (setup +0.6 ps at SS, hold +4.4 ps at FF), electrical (worst slew
0.259 ns), levels, equivalence, bench, coverage and mutants (96.7%,
control 95%)::

    SIGNOFF FAIL a2a_top (not signed off): 24 passed; failed: routing, lvs; open: ir, drc, clocks; not applicable: frozen, antenna, rebuilt, faults, record

The checks that did not pass:

=========== ======= =======================================================
Check       Result  Lines of the report
=========== ======= =======================================================
routing     fail    4 of 37 items; Lef58CutSpacingTable/V3 21, V4 18,
                    V5 14, V6 16, Lef58EolKeepOut/M5 168, M3 134, and
                    150 shorts, all in the west margin
lvs         fail    53 shorts, pt_in_ctrl[6] to
                    pt_in_data_334_launch_west_input553 and 52 more
ir          open    drop/VDD 1.8219 %, drop/VSS 2.6566 % (at most 1.7),
                    18.6 mV at clkbuf_leaf_102_clk (2.322, 253.26)
drc         open    3 of 12 items; M4.W.3 9,871 (tool); M5.S.2 96, M4.S.2
                    16, V6 16, V5 14, V4 11, M7 10 and more in the west
                    margin
clocks      open    port_skew/func/FF/clk 0.03305 ns (at most 0.032),
                    18 of 2,384 port registers over
=========== ======= =======================================================

The ``a2a_top:clocks`` and ``a2a_top:ir`` rows were in
``signoff/pending`` before the run, as was ``a2a_top:drc`` for the
M4.W.3 markers alone. Routing and LVS had no row.

3.1 West margin
---------------

The ECO's last detailed route of the top stopped after six iterations with
611 markers (630 to 622 in its last 16 passes), and the final stage counted
only the route stage's report and read 0, so the flow's routed-figure
check passed it. The sign-off router check finds 734 markers, 150 of them
shorts, and the LVS trace 53 shorts between signal nets, every one inside
x 0.05 to 6.9 um and y 202 to 269 um. That is the west margin beside the
channel, where run 22 put the launch repeaters of the channel's 272 bits
in fixed rows, and where the station 1 registers, the hold buffers of
their input hops, their scan taps and their clock leaves now stand
together. Run 21, whose repeaters stood wherever the placer put them in
the box, routed clean there. The final stage now counts the markers of the
stage that routed last (commit 7f29877), and the miss is listed as
``flow-drc-a2a_top``.

3.2 Static drop
---------------

This is the first top run that counted the slices' own power, 149.1 mW
each, in the top's drop: the earlier runs judged a slice run on a build
root outside the project, whose GDS the top's run could not match, and
gave each slice 0 W. With the slices' current on the top's mesh the drop
is VDD 1.82% and VSS 2.66%, and with the slice's own 0.22% and 0.18% the
sums are 2.04% and 2.84% against 2% per rail. The drop figures of runs
14 to 22 for the top are therefore too low.

3.3 Levels
----------

The levels check passed for the first time::

    PASS  levels       1 of 1 items passed, 0 s

The slice's run, under ``build/signoff/a2a_slice``, read its GDS from
inside the project, so its report lists that GDS among its inputs, as run
22 found. The same match gave each slice its own run's power (149.1 mW) in
the top's power and drop, which section 3.2 describes. The
``a2a_top:levels`` row had been taken out before the run.

4. Own checks
=============

Every own check passed: the layout targets, routed figures, equivalence
(eqcheck proofs of both levels) and scan shift of each level, the
four-state reset check, the port budgets against the specification, the
macro-grid vias on the SRAM bars, and flat timing at SS and FF in both
modes (SS setup -2.7 ps, listed; FF hold +6.1 ps; port registers 20.3 ps
from the mean at SS and 31.2 ps at FF). ``make handoff`` then wrote its
24 views with their manifest, and its abstract check passed.

5. Exit criteria
================

The requirements' exit criteria are listed below with their outcome in
this run.

=================================== ===================================
Exit criterion                      Outcome in run 23
=================================== ===================================
Sign-off of the slice               SIGNOFF PASS
Sign-off of the top                 SIGNOFF FAIL (routing, lvs; ir,
                                    drc, clocks open)
Flat timing                         setup -2.7 ps at SS, open; hold and
                                    shift mode met
Write and read bounds at the        write 7 cycles, read 8 cycles,
farthest bank, in simulation        spread 0 over all 16 banks of every
                                    slice (bench latency run)
Pass-through latency of exactly 2   2 cycles (bench)
Hand-off views at the planned lane  24 views at 8 combine lanes
count
=================================== ===================================

6. What went unchecked
======================

The top's DRC ran on 346 of its 1,728 windows, as the sign-off command
draws them. The hand-off views were built by ``make handoff`` after the
run, from the same build folder. The SRAMs have no layout of their own, so
the DRC and LVS treat them as black boxes with their LEF pins (slice) or
as empty cells (top).
