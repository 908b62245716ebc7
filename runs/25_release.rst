.. ===========================================================================
.. 25_release.rst : release 1.1, make signoff from a clean checkout
.. ===========================================================================

=======================================================
Run 25: release 1.1, make signoff from a clean checkout
=======================================================

Release 1.1 is commit fb03a59. It was cloned into a folder of its own on a
machine with no earlier build, with ``build/`` as a plain folder inside it,
and ``make signoff SIGNOFF_FLAGS=--record`` was run there once, with an
environment holding only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME``,
``PYTHON_EXE``, ``TMPDIR``, ``TERM`` and an empty ``HOME`` folder. The
layout flow ran with eight threads. A CI rehearsal of commit a5b0b45 (the
same flow inputs) ran beside the layouts and the slice's sign-off. The
top's layout is run 24's layout F: the final stage gives the same figures
(49,082 cells, setup +7.0 ps, hold +9.8 ps, 0 router markers, port
registers 24.4 ps from the mean at FF). The whole run took about 2 h 50 min.

1. Steps
========

=================================== ======== ========
Step                                Result   Time (s)
=================================== ======== ========
Layouts to GDS, both levels         pass     1,993
``a2a_slice`` sign-off              PASS     2,833
``a2a_top`` sign-off                OPEN     4,953
``a2a_slice`` layout targets        pass     20
``a2a_slice`` routed figures        pass     0
``a2a_slice`` equivalence           pass     74
``a2a_slice`` scan shift            pass     3
``a2a_top`` layout targets          pass     11
``a2a_top`` routed figures          pass     1
``a2a_top`` equivalence             pass     26
``a2a_top`` scan shift              pass     7
Four-state reset check              pass     2
Port budgets against the documents  pass     4
Macro-grid vias on the SRAM bars    pass     16
Flat timing across both levels      pass     105
=================================== ======== ========

The script ended with 15 passed and 0 failed. The top's step counts as
passed because its two misses are listed in ``signoff/pending``; the top
is not signed off.

2. Sign-off of the slice
========================

::

    SIGNOFF PASS a2a_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures are those of run 23 (setup +5.0 ps, hold +11.3 ps, 79,534
placed cells, drop 0.22% VDD and 0.18% VSS).

3. Sign-off of the top
======================

::

    SIGNOFF OPEN a2a_top (not signed off): 27 passed; open: ir, drc; not applicable: frozen, antenna, rebuilt, faults, record

Setup +9.9 ps at SS, hold +8.7 ps at FF, power 652.5 mW. Slack,
electrical, clocks, routing and LVS pass, which run 23 failed or left open.
The two open checks:

=========== ======= =======================================================
Check       Result  Lines of the report
=========== ======= =======================================================
ir          open    drop/VDD 1.2669 % (8.87 mV at
                    pt_in_data_0_repeater_west34, (149.202, 1.35)), pass;
                    drop/VSS 1.7849 % (at most 1.7), 12.5 mV at
                    clkbuf_9_7__f_clk (2.322, 221.4)
drc         open    rule/M4.W.3: 10,796 markers in 346 of 1,728 windows,
                    the 'tool:' row; no other judged rule fails
=========== ======= =======================================================

The worst VSS point is a clock buffer of the tree's ninth level in the
west margin's station box, 2.3 um from the die's west edge. With the
slice's own 0.18% the VSS sum is 1.96%, and the VDD sum 1.49%, inside the
requirement's 2% per rail; the top misses the plan's 1.7% share on VSS.

4. Own checks
=============

Every own check passed. Flat timing across both levels, which ran without
a listed miss for the first time:

====== ====== ========== ========= ==================================
Corner Mode   Setup (ps) Hold (ps) Port registers from the mean (ps)
====== ====== ========== ========= ==================================
SS     func   +5.4       +23.7     -24.8
FF     func   +151.4     +7.4      19.3
SS     shift  +541.6     +23.7     -24.8
FF     shift  +592.3     +8.8      -19.8
====== ====== ========== ========= ==================================

After the run the ``flat-setup-ss`` row was taken out of
``signoff/pending``, and the ``a2a_top:ir`` and ``a2a_top:drc`` rows were
given this run's figures.

5. What went unchecked
======================

The top's DRC ran on 346 of its 1,728 windows, as the sign-off command
draws them. The SRAMs have no layout of their own, so the DRC and LVS
treat them as black boxes with their LEF pins (slice) or as empty cells
(top). ``make handoff`` was not run after this run.
