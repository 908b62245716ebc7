.. ===========================================================================
.. 18_cell_count.rst : placed cells by class and the cause of their growth
.. ===========================================================================

=====================================================
Run 18: placed cells by class and the cause of growth
=====================================================

The block specification (section 2) estimates about 270,000 cells and 48
SRAMs as placed, from 58,000 a slice and 38,000 for the top. The final layouts of run 14 (build
root exp10, commit 2da7ea4) hold 299,262 synthesized cells over the four
slices and the top, and 391,204 placed. Nothing was rebuilt for this
record. The checkpoints of every stage were counted by
``scripts/cell_classes.py``, and the hold buffers were traced through the
nets of the final DEF to the pins they serve.

1. Classes
==========

A class is decided by the master and, for a buffer or inverter, by the
name that the flow gives it. The rules are listed below, in the order in
which they apply.

==================== ========================================================
Class                Identified by
==================== ========================================================
macros               ``fakeram_*``, ``fakeregfile_*`` and the slice block
fill and decap       ``FILLER*`` and ``DECAP*`` masters
tap cells            ``TAPCELL*`` masters
clock gates          ``ICG*`` masters
registers            ``SDFH``, ``SDFL``, ``DFF*``, ``DHL`` and ``DLL`` masters
hold buffers         buffers named ``hold<n>`` (hold repair)
clock tree buffers   buffers or inverters that drive a net of ``USE CLOCK``,
                     or named ``clkbuf_*``, ``*_clock``, ``*_delay_<n>``,
                     ``*_tree_root`` (tree, SRAM clock pins, balance delays)
repair buffers       ``input<n>``, ``output<n>`` (port buffers),
                     ``rebuffer<n>``, ``split<n>``, ``wire<n>``,
                     ``load_slew<n>``, ``max_length<n>``, ``max_cap<n>``,
                     ``fanout<n>``, ``clone<n>`` and ``scan_out_<n>_buffer``
logic                every other kit cell, with ties, the buffers that
                     synthesis left and the cells that setup repair rebuilt
                     (``remap<n>``)
==================== ========================================================

A master that fits no class, or a buffer whose name comes from no known
stage, stops the script. It also stops on a DEF that ends before
``END DESIGN``, has no complete ``COMPONENTS`` section or declares another
count than it holds. It was seen to fail on a DEF cut off in its nets, on
one cut off in its components, on an empty DEF and on a DEF in which one
inverter's master was renamed to ``WIDGETx1_ASAP7_75t_R``.

2. Cells as placed
==================

The final DEFs give the counts below. The design column is four slices and
the top.

==================== ========== ========== ===========
Class                Slice      Top        Design
==================== ========== ========== ===========
Logic                47,065     18,874     207,134
Registers            18,684     12,399     87,135
Clock gates          421        52         1,736
Clock tree buffers   1,531      864        6,988
Repair buffers       5,460      8,050      29,890
Hold buffers         12,005     10,301     58,321
Placed (sign-off)    85,166     50,540     391,204
Tap cells            6,052      5,247      29,455
Fill                 274,785    680,579    1,779,719
Macros               12         4 slices   48 SRAMs
==================== ========== ========== ===========

The sign-off command's ``placed_cells`` leaves out fill, decap and tap
cells, and the count shows that it leaves out the macros too. Its figure at
the slice is 85,166, equal to the DEF's 366,015 instances less 274,785
fill, 6,052 tap cells and 12 macros. The top's 50,540 follows in the same
way, and 391,204 is four slices and the top. No decap cells are placed at
either level.

The repair buffers split as follows: at the slice 4,731 ``rebuffer``
(2,962 of them inverters), 640 port buffers, 84 ``load_slew`` and 5 scan
output buffers. At the top there are 5,390 ``rebuffer``, 1,329 port
buffers, 1,251 ``load_slew``, 75 ``max_length`` and 5 scan output buffers.
The clock tree holds 1,519 tree buffers and 12 SRAM clock buffers at the
slice, and 811 tree buffers and 53 delay buffers at the top.

3. Growth by stage
==================

The sign-off figure at each checkpoint is listed below. The floorplan
stage adds only tap cells, so its figure is that of the synthesized
netlist (67,035 and 31,174 cells in the synthesis report, with the macros
and slices).

=========== ========== ========== =============================================
Stage       Slice      Top        Cells added or removed
=========== ========== ========== =============================================
synthesis   67,023     31,170
gplace      71,567     37,405     ``rebuffer`` by timing-driven placement
                                  (+5,195 and +6,235), synthesis buffers and
                                  inverters removed (-651 at the slice)
repair      71,653     39,472     port buffers, ``load_slew``, ``max_length``;
                                  some ``rebuffer`` removed
cts         83,213     42,057     hold buffers (+10,051 and +2,321), tree
                                  (+1,531 and +830)
route       83,213     42,057
eco         85,166     50,540     hold buffers (+1,947 and +7,980),
                                  ``load_slew`` (+6 and +442), delay buffers
final       85,166     50,540     fill only
=========== ========== ========== =============================================

Over the design the cells grew by 91,942 from synthesis to placement. Hold
buffers make 58,321 of them (63%), repair buffers 29,890 (33%) and the
clock tree 6,988 (8%), while logic fell by 3,257.

4. Where the hold buffers sit
=============================

Each tree of hold buffers was followed from its first buffer, through any
further hold buffers and plain buffers, to the pins it feeds. A buffer
shared by several pins is split evenly between their groups. The groups
are listed below.

================================== ======== ========= ======== ========= ===========
Pins fed                           Slice    Endpoints Top      Endpoints At the cts
                                                                         stage (s/t)
================================== ======== ========= ======== ========= ===========
Scan input ``SI`` of a register    8,888    7,554     6,502    5,747     7,259/1,047
SRAM inputs                        1,680    1,290                        1,551/0
Port input registers, ``wr*``      740      293                          729/0
Port input registers, ``cfg*``     438      149                          421/0
Port input registers, ``ig*``                         1,556    603       0/783
Port input registers, ``pt_in*``                      1,079    432       0/0
Port input registers, ``s_axi*``                      178      56        0/132
Other register ``D`` pins          229      241       911      428       85/359
Output ports ``eg*``                                  74       74        0/0
Other logic inputs and ports       30       83        1        1         11/0
================================== ======== ========= ======== ========= ===========

Three quarters of the slice's hold buffers and two thirds of the top's sit
on scan shift paths, where the ``QN`` of one chain register drives the
``SI`` of the next with no logic between them. The layout flow's
description (section 3.2) expected about 8,500 hold buffers on the SRAM
inputs of a slice. They hold 1,680.

5. Cause
========

The stitch stage orders each chain after global placement by location,
before the tree exists, and the tree builder then clusters at most 20
registers under a leaf buffer. Consecutive registers of a chain therefore
often hang on different leaves. The counts below come from the final DEFs.

===================== ========= =============== ============
Chain link            Links     Links with a    Hold buffers
                                hold buffer
===================== ========= =============== ============
Slice, same leaf      7,265     385             385
Slice, other leaf     11,411    7,167           8,546
Top, same leaf        5,038     64              64
Top, other leaf       7,353     5,680           6,479
===================== ========= =============== ============

A link between two leaves has no common clock path below the point where
the leaves part, so the 5% early and late derates act on the rest of the
tree and the reconvergence credit removes only the common part. The
``SI`` path of such a link is the register's clock-to-output alone, about
38 ps at FF. The slice's hold report after the tree shows a link of this
kind that repair left exactly at its margin::

    u_combine.g_lane[7].u_lane.history_q[9]$_DFF_P_/QN  ->  operand_clear_q$_DFF_P_/SI
    launch clock 143.82, capture clock 170.71, uncertainty 8.00,
    reconvergence -17.94, hold time 6.16, slack 14.88 ps (margin 15)

The nominal skew of these links is small. The mean of early and late
clock arrival at FF on the final extraction was read for all 18,676 links
of the slice in a scratch session of the router. The capture register is
0.1 ps later than the launch register (median) on links that took one
buffer, and 6.2 ps on links that took two or more. A link on one leaf
keeps about 24 ps of slack (38 ps less 8 ps of uncertainty and 6 ps of
hold time). A link between leaves loses the derates' share of its
divergent clock path, 9 ps in the path above and more where the leaves
part higher in the tree, which takes it below the hold margin (15 ps at
the slice, 10 at the top). The top's tree is longer, because its
registers are balanced to the slices' insertion delay (up to 457 ps at
SS), so more of it diverges. On the extracted wires the ECO found hold at -26.5 ps
and -2,064.5 ps in all, where the tree stage's estimate had left +9.5 ps,
and added 5,455 of the top's scan link buffers.

The port input registers take 2.5 to 3 buffers an input. Their minimum
input delay is 0 from the mean clock arrival, and the registers are
clocked after the mean at FF. The ECO's worst hold path at the top shows
this on the pass-through input::

    pt_in_data[10] -> u_passthrough_west.data_out[10]$_DFF_P_/D
    mean arrival 266.22, capture clock 300.82, uncertainty 8.00,
    hold time 1.11, arrival 285.05, slack -24.87 ps

The SRAM inputs take 1.3 buffers an input for the macros' 50 ps hold time,
and the ``rebuffer`` cells come from timing-driven global placement, whose
netlist the synthesis report gives 2,663.7 ps of negative slack by ideal
clocks and fan-out wires.

6. Proposals
============

No flow file was changed. The proposals below address the causes, and
leave the targets, the OCV derates and the hold margins as they are.

The chains are stitched again once the tree exists, in the ``cts`` stage
ahead of hold repair. Each chain keeps its registers and its ends, takes
them leaf by leaf in the order of the snake, and steps where it can to a
sibling leaf under the same branch buffer. Links between leaves then fall
from 11,411 to about the slice's 1,172 leaves, and from 7,353 to about the
top's 708. At the rates seen in section 5 (0.75 and 0.88 buffers on a link
between leaves, 0.05 and 0.01 on one leaf) that saves about 7,100 buffers a
slice and 5,800 at the top. The chain order file and the scan shift
simulation must then be renewed.

Each SRAM is clocked from a point of the tree one level ahead of its input
registers' leaf, 10 to 15 ps earlier. The read path, 240 ps derated from
the macro to a register, gains that time, and the write path into the
macro loses it and must keep its setup slack.

The port register leaves are checked against the mean at FF as well as at
SS, so that no port register is clocked after the mean at either corner.
The west station was 34.6 ps late at FF. Its input hop also misses setup
by 15 ps at sign-off, so its capture clock cannot move earlier on its own.

The slice's inputs get a minimum input delay from the spine's fastest
launch (its register and repeaters at FF, less the skew between the
levels), once the budget section of the specification states it. Flat
timing across both levels then confirms hold at the pins.

The expected effects are listed below, as cells over the design.

=============================== =============== =================================
Proposal                        Fewer cells     Measured
=============================== =============== =================================
Chains stitched by clock leaf   about 34,000    rates from the final DEFs
SRAM clock one level earlier    up to 6,700     no
Port leaves at the mean at FF   part of 7,500   no
Minimum delay at slice inputs   about 4,700     no
=============================== =============== =================================

With the first proposal alone the design would hold about 357,000 placed
cells. The ``rebuffer`` cells of placement (5,195 a slice and 6,235 at the
top) were not traced to their paths. A netlist that meets timing before
placement would need fewer of them, but that was not tried.

7. Not checked
==============

No flow stage was rerun with any proposal, so the expected effects are
estimates from the counts above. Clock arrival on the chain links was read
at the slice only; the top's figures rest on the DEF's connectivity and the
ECO's reports. Hold buffers were attributed through their nets, not
through timing paths, so a buffer that serves a path in both its groups
is split between them evenly.
