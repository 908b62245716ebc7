.. ===========================================================================
.. 27_release.rst : release 1.2, make signoff from a clean checkout
.. ===========================================================================

=======================================================
Run 27: release 1.2, make signoff from a clean checkout
=======================================================

Release 1.2 is commit 5fd0d35. It was cloned into a folder of its own on
a machine with no earlier build of it, with ``build/`` as a plain folder
inside it, and ``make signoff SIGNOFF_FLAGS=--record`` was run there once,
with an environment holding only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME``,
``PYTHON_EXE``, ``TMPDIR``, ``TERM`` and an empty ``HOME`` folder, and
nothing else running on the machine. The layout flow ran with eight
threads. The whole run took 70 min. ``make handoff`` followed in the same
folder and environment (2 min 42 s).

The layouts are release 1.1's: the slice's and the top's final stages
give the same cells and figures (79,534 and 49,082 cells, setup +2.2 ps
and +7.0 ps, hold +10.9 ps and +9.8 ps, 0 router markers), and the top's
netlist is byte for byte run 25's. What changed is the slice's 14,736 V4
arrays, now drawn with 0.504 um M4 enclosures in the final stage, and the
SRAMs' power, counted once (run 26).

1. Steps
========

============================================ ======== ========
Step                                         Result   Time (s)
============================================ ======== ========
Layouts to GDS, both levels                  pass     950
``a2a_slice`` sign-off                       PASS     1,050
``a2a_top`` sign-off                         PASS     1,937
``a2a_slice`` layout targets                 pass     8
``a2a_slice`` routed figures                 pass     0
``a2a_slice`` power and drop at the workload pass     66
``a2a_slice`` equivalence                    pass     35
``a2a_slice`` scan shift                     pass     1
``a2a_top`` layout targets                   pass     5
``a2a_top`` routed figures                   pass     0
``a2a_top`` power and drop at the workload   pass     91
``a2a_top`` equivalence                      pass     9
``a2a_top`` scan shift                       pass     2
Four-state reset check                       pass     0
Port budgets against the documents           pass     2
Macro-grid vias on the SRAM bars             pass     5
Flat timing across both levels               pass     45
============================================ ======== ========

The script ended with 17 passed and 0 failed. The slice's flow drop step
passes because its VSS miss is listed (``flow-ir-a2a_slice``, below).

2. Sign-off
===========

::

    SIGNOFF PASS a2a_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS a2a_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both levels are signed off. The figures that changed since release 1.1:

::

    a2a_slice  power  113.1 mW on the run test=workload, mode func, corner TT
    a2a_slice  ir     drop/VDD 0.20771 % (at most 0.3), 1.45 mV at u_combine_g_macro_7_u_sram_u_macro_clock9730 (82.566, 198.18)
                      drop/VSS 0.18 % (at most 0.3), 1.26 mV at u_combine_g_macro_4_u_sram_u_macro_clock9727 (82.998, 49.41)
    a2a_top    power  508.5 mW on the run test=workload, mode func, corner TT (slices 452.5 mW)
    a2a_top    ir     drop/VDD 1.2576 % (at most 1.7), 8.8 mV at pt_in_data_0_repeater_west34 (149.202, 1.35)
                      drop/VSS 1.6059 % (at most 1.7), 11.2 mV at clkbuf_9_7__f_clk (2.322, 221.4)
    a2a_top    drc    PASS 3 of 3 items; the deck ran on 346 of the die's 1728 windows
    a2a_slice  drc    PASS 3 of 3 items; the deck ran on 66 of the die's 330 windows

The top's DRC ran on the same 346 windows as in run 25, where only
M4.W.3 had failed (10,796 markers on the V4 enclosures); none fails now.
The sums of the two levels' drops are 1.47% on VDD and 1.79% on VSS,
against 2% per rail.

Mutants: the slice caught 30 of 30 (control 19 of 20, survivor 109), the
top 29 of 30 (96.7%; control 19 of 20, survivors 3 and 94). Coverage:
the slice 99.0% of lines and 98.6% of branches, the top 99.1% and 98.6%.

3. Own checks
=============

The flow's own drop (``reports/ir.rpt``):

========= ========== ================ ================ ==================
Level     Power      VDD              VSS              Sign-off VDD / VSS
========= ========== ================ ================ ==================
Slice     113.0 mW   0.284%           0.327% (listed)  0.208% / 0.180%
Top       508.8 mW   1.313%           1.301%           1.258% / 1.606%
========= ========== ================ ================ ==================

Flat timing across both levels (``make flat-check``):

====== ====== ============ ============ =====================
Corner Mode   Setup (ps)   Hold (ps)    Port registers (ps)
====== ====== ============ ============ =====================
SS     func   +5.4         +23.7        24.8 (limit 32)
FF     func   +151.4       +7.4         19.3 (limit 32)
SS     shift  +541.6       +23.7
FF     shift  +592.3       +8.8
====== ====== ============ ============ =====================

4. Hand-off
===========

``make handoff``: 25 views from ``build`` at 5fd0d35, 87 inputs checked,
the manifest with no stale view. Its plain timing sessions
(``checks/sta.rpt``):

::

    handoff_sta: a2a_top func ss setup 9.9 ps hold 23.7 ps, 0 unconstrained endpoints, 0 constraint problems
    handoff_sta: a2a_top func tt setup 117.0 ps hold 16.4 ps, 0 unconstrained endpoints, 0 constraint problems
    handoff_sta: a2a_top func ff setup 157.5 ps hold 9.9 ps, 0 unconstrained endpoints, 0 constraint problems
    handoff_sta: a2a_top shift ss setup 541.5 ps hold 23.7 ps, 12883 unconstrained endpoints, 0 constraint problems
    handoff_sta: a2a_top shift tt setup 575.1 ps hold 16.4 ps, 12883 unconstrained endpoints, 0 constraint problems
    handoff_sta: a2a_top shift ff setup 592.3 ps hold 11.9 ps, 12883 unconstrained endpoints, 0 constraint problems
    handoff_sta: a2a_slice func ss setup 3.1 ps hold 39.3 ps, 0 unconstrained endpoints, 0 constraint problems
    handoff_sta: a2a_slice func tt setup 69.4 ps hold 25.6 ps, 0 unconstrained endpoints, 0 constraint problems
    handoff_sta: a2a_slice func ff setup 91.7 ps hold 11.0 ps, 0 unconstrained endpoints, 0 constraint problems
    handoff_sta: a2a_slice shift ss setup 9365.5 ps hold 39.3 ps, 21052 unconstrained endpoints, 0 constraint problems
    handoff_sta: a2a_slice shift tt setup 9522.0 ps hold 25.6 ps, 21052 unconstrained endpoints, 0 constraint problems
    handoff_sta: a2a_slice shift ff setup 9605.2 ps hold 16.7 ps, 21052 unconstrained endpoints, 0 constraint problems

``make channel-use`` on the release's top gave the tables of the
floorplan note, section 4; the README's picture was drawn again from the
top's merged GDS.

5. Release 1.1 against release 1.2
==================================

The README's section "Release 1.2" holds the table.
