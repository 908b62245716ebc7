.. ===========================================================================
.. 26_power_vias_handoff.rst : SRAM power, macro-grid vias, flow drop, SDC
.. ===========================================================================

===========================================================================
Run 26: SRAM power counted once, macro-grid vias, the flow's drop, hand-off
===========================================================================

The runs below were made on commits after fb03a59 (release 1.1), on a
machine with no earlier build. Build root ``base`` is a rebuild of the
release 1.1 flow inputs at eight threads, judged with commit 7790fc6's
limits; its layouts equal release 1.1's (79,534 and 49,082 placed cells,
setup +2.2 ps and +7.0 ps in the final stage, 0 router markers). Roots
``b2`` and ``b3`` ran 7790fc6 with the V4 arrays redrawn in the power grid
stage, a change that was never committed (section 2.2); root ``b4`` ran
the flow inputs of commit d788b5e. Sign-off runs were partial
(``--only``), each with its own ``--out``.

1. SRAM power counted once
==========================

The slice's locked limits no longer add ``power.macro_mw`` to the SRAMs,
so each SRAM draws the power of its Liberty view at the workload, once.
On the ``base`` layouts:

::

    a2a_slice --only power,ir
    PASS  power  113.1 mW on the run test=workload, mode func, corner TT
    PASS  ir     drop/VDD 0.20771 % (at most 0.3), 1.45 mV at u_combine_g_macro_7_u_sram_u_macro_clock9730
                 drop/VSS 0.18 % (at most 0.3), 1.26 mV at u_combine_g_macro_4_u_sram_u_macro_clock9727

The slice's power by class, from the check's ``power/instances.tsv``
(``scripts/power_classes.py``; release 1.1 is the same layout with 36 mW
added to the SRAMs, 4 mW a bank and 2.5 mW a slot macro):

==================== ======== ============== ==============
Class                Cells    Release 1.1    Run 26
==================== ======== ============== ==============
SRAMs                12       122.0 mW       86.0 mW
Registers            18,684   13.5 mW        13.5 mW
Clock tree buffers   1,435    8.8 mW         8.8 mW
Logic                47,075   2.2 mW         2.2 mW
Repair buffers       5,652    1.9 mW         1.9 mW
Hold buffers         6,267    0.4 mW         0.4 mW
Clock gates          421      0.3 mW         0.3 mW
Total                         149.1 mW       113.1 mW
==================== ======== ============== ==============

Each bank draws 4.40 to 4.43 mW and each slot macro 8.54 mW at the
workload, 86.0 mW a slice, against the specification's 4 and 2.5 mW
(36 mW a slice).

The top's partial run (``--only power,ir``) took each slice at 0 mW: its
note reads "the power of a2a_slice is only what Liberty and
power.macro_mw state", since the slice's run beside it was partial too.
It gave 55.9 mW, VDD 1.2287% and VSS 1.0431%, which leaves the slices'
current out. To read the drop with the slices at their new power before
the release, a scratch copy of the top's configuration with
``[power] macro_mw.a2a_slice = 113.13`` (not committed; the whole runs of
the release take the slice's own figure) was run the same way:

::

    PASS  power  508.45 mW (macro_power_mw 452.52)
    PASS  ir     drop/VDD 1.2576 % (at most 1.7), 8.8 mV at pt_in_data_0_repeater_west34 (149.202, 1.35)
                 drop/VSS 1.6059 % (at most 1.7), 11.2 mV at clkbuf_9_7__f_clk (2.322, 221.4)

================ =============== =============== ================
Figure           Release 1.1     Run 26          Change
================ =============== =============== ================
Slice power      149.1 mW        113.1 mW        -36.0 mW
Slice drop VDD   0.22%           0.2077%
Slice drop VSS   0.18%           0.18%
Top power        652.5 mW        508.4 mW        -144.0 mW
Top drop VDD     1.2669%         1.2576%
Top drop VSS     1.7849%         1.6059%         passes 1.7%
Sum VDD          1.49%           1.47%           within 2%
Sum VSS          1.96%           1.79%           within 2%
================ =============== =============== ================

The top's VSS drop now passes its 1.7% share at the same node, so the
``a2a_top:ir`` row leaves ``signoff/pending`` (the check reads a stale row
as a failure). The west margin's station box still draws far more
current per area than the rest of the top, from the check's
``instances.tsv`` (box 0 to 4.32 um by the die's height):

==================== ======== ==========
West margin box      Cells    Power
==================== ======== ==========
Repeaters            630      2.30 mW
Registers            426      1.83 mW
Hold buffers         1,546    1.17 mW
Clock tree buffers   38       0.68 mW
Repair buffers       555      0.60 mW
Density                       3.2 uW/um2, against 0.3 uW/um2 for the top's
                              cells over the rest of the die
==================== ======== ==========

Section 2 of the job (lowering the box's density) was for a drop that
still missed, and was not started.

2. Macro-grid vias
==================

2.1 The rule on a test layout
-----------------------------

Rule M4.W.3 of the kit's deck reads the vertical edges of every M4 shape
under 0.481 um long and flags those 48, 96, ... 480 nm long. A small GDS
with one V4 array (two 0.216 x 0.024 um cuts, an M5 strap 0.216 um wide)
in six variants, run through the kit's deck with KLayout, gave:

======================================== =================================
M4 enclosure                             Markers
======================================== =================================
0.216 x 0.096 um alone (as generated)    M4.W.3, 2 edges
0.216 x 0.120 um alone                   none
0.216 x 0.120 um on a 0.096 um bar       M4.AUX.3 (M4 may not bend), 4
0.504 x 0.096 um alone                   none
0.504 x 0.096 um inside a 0.096 um bar   none
0.216 x 0.096 um inside a 0.096 um bar   none
======================================== =================================

A taller enclosure bends the merged M4 where the SRAM's pins are drawn
(the slice's own DRC draws them), and would in a real SRAM; a longer one
stays inside the bar. The arrays are drawn 0.504 um long (0.144 um on
either side of the strap, six 24 nm steps) with the same two cuts.

2.2 Redrawn in the power grid stage (root b2 and b3)
----------------------------------------------------

Drawn right after the grid was generated, every one of the slice's
14,736 arrays took the new enclosure, ``make macro-vias-check`` found all
of them inside the SRAMs' bars, and the slice's DRC passed::

    a2a_slice --only drc (root b2)
    PASS  drc
        note: the deck ran on 66 of the die's 330 windows; --seed draws others

But the later stages no longer repeated release 1.1's results: the slice
came out with 79,243 placed cells, setup +5.2 ps and hold +12.5 ps in the
final stage (the same at four and at eight threads), and the top, laid
out again on the new slice views, ended its ECO with 490 router markers
and setup -4.1 ps (root b3, 50,216 cells). That top was not judged
further.

2.3 Redrawn in the final stage (root b4)
----------------------------------------

The redraw moved to the start of the final stage, on the routed
database (``flow/common/macro_vias.tcl``, ``macro_via_m4_extension`` in the
slice's settings). No signal wire runs on the SRAMs' bars, so nothing
else changes: root b4's slice placement and routing are byte for byte
those of ``base``.

3. The flow's own drop
======================

The ir step (``make <level>.ir``) now simulates the workload on the final
netlist, gives each pin its net's activity, and takes every cell and SRAM
at its Liberty power, as sign-off does. On the ``base`` layouts:

================== ============= ============= ============= =============
Level              Flow power    Flow drop     Sign-off      Sign-off
                                 VDD / VSS     power         drop VDD / VSS
================== ============= ============= ============= =============
Slice (before)     activity 0.2  0.56% / 0.30% 149.1 mW      0.22% / 0.18%
Slice              113.0 mW      0.284% /      113.1 mW      0.208% /
                                 0.327%                      0.180%
Top                508.8 mW      1.313% /      508.4 mW      1.258% /
                                 1.301%        (scratch)     1.606%
================== ============= ============= ============= =============

The powers now agree within 0.2%. The drops do not. At the slice the
flow's worst VSS node is at the slot macros 2 and 6 (2.29 mV, against
0.93 mV in sign-off's map at the same node), and at the top the flow reads
the west margin's clock buffer at 1.30% where sign-off reads 1.61%. Three
causes were tried and ruled out on the slice: sources at points every
2 um along the M6 pins against PSM's whole top layer (``-source_type
FULL``) gave the same 0.284% / 0.327%; the kit's sheet and via
resistances set by hand in ohms gave the same; and each SRAM's power set
by hand to sign-off's figure gave the same. The cause was not found. The
flow's slice VSS figure misses the 0.3% share by 0.027%, where sign-off
passes, and stays listed as ``flow-ir-a2a_slice``.

Root b4 was laid out from commit d788b5e's flow inputs. Its slice has the
same 79,534 cells, setup +2.2 ps and hold +10.9 ps in the final stage as
``base``; the final stage redrew 14,736 arrays; the slice's abstract and
its three Liberty views are byte for byte those of ``base``, so the top
was laid out again to the same netlist (49,082 cells, setup +7.0 ps, hold
+9.8 ps, 0 router markers). ``make macro-vias-check`` on b4 found all
14,736 enclosures inside the SRAMs' bars. The slice's checks on b4's GDS::

    a2a_slice --only drc,routing,grid,lvs,macros (root b4)
    PASS  grid         7 of 7 items passed
    PASS  macros       11 of 11 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed (66 of the die's 330 windows)
    PASS  routing      6 of 6 items passed

The top's DRC on b4 was started and stopped unfinished, to give the
release run the machine; the release run judges it (run 27).

4. Hand-off constraints
=======================

``make handoff`` on root b4 wrote the four stand-alone SDC files and ran
the twelve plain timing sessions (``checks/sta.rpt``)::

    handoff_sta: a2a_top func ss setup 9.9 ps hold 23.7 ps, 0 unconstrained endpoints, 0 constraint problems
    handoff_sta: a2a_top func ff setup 157.5 ps hold 9.9 ps, 0 unconstrained endpoints, 0 constraint problems
    handoff_sta: a2a_top shift ff setup 592.3 ps hold 11.9 ps, 12883 unconstrained endpoints, 0 constraint problems
    handoff_sta: a2a_slice func ss setup 3.1 ps hold 39.3 ps, 0 unconstrained endpoints, 0 constraint problems
    handoff_sta: a2a_slice func ff setup 91.7 ps hold 11.0 ps, 0 unconstrained endpoints, 0 constraint problems
    handoff_sta: a2a_slice shift ff setup 9605.2 ps hold 16.7 ps, 21052 unconstrained endpoints, 0 constraint problems

The top's setup at SS equals sign-off's (+9.9 ps, run 25); the slice's
reads 3.1 ps where sign-off reads +5.0 ps, because the hand-off file
takes one reference register for all three corners and sign-off chooses
one at each corner. Hold at FF reads 9.9 ps at the top (sign-off 8.7 ps)
and 11.0 ps at the slice (sign-off 11.3 ps).

Three faults were found on the way and mended before the run above: the
first script put a brace into a replacement string (the session stopped
with STA-0341); the check of the written file read a command continued
over several lines as a bad line; and shift mode leaves the functional
endpoints unconstrained by design, so the session now fails on
unconstrained endpoints in functional mode only and reports their count
in shift mode.

5. Own checks seen to fail
==========================

============================== ============================================ ==========
Check                          Bad input                                    Result
============================== ============================================ ==========
``check_plain_sdc``            a file that sources the helper; one with a   fails on
(``plain_sdc.tcl``)            ``$variable``; one with only a comment       each
``handoff_sta.tcl``            the slice's SDC without its output delays    fails, 183
                                                                            endpoints
``check_final.py --ir``        a report without the VSS figure; a top       fails on
                               report with 1.9% on VDD; no report           each
``saif_pins.py``               a scope the file lacks; the slice's SAIF     fails on
                               read against the top's netlist (21.4% of     each
                               the pins)
============================== ============================================ ==========
