.. ===========================================================================
.. integration.rst : integration notes for the chip team
.. ===========================================================================

===================================
GOETHITE-A2A integration notes
===================================

1. Design
=========

GOETHITE-A2A is the all-to-all dispatch and combine engine of one port
group, built in ASAP7 as one hard block, ``a2a_top``, of 357.696 x
473.856 um. It holds the spine and four copies of the hardened slice
``a2a_slice``, two of them mirrored. The block routes signals on M1 to M7,
carries power on M8 and M9, and has every signal pin on its die edge.
The chip places ``a2a_top`` as it is, and reads the slice's views only to
time or check inside it.

Every figure below is taken from the constraints of this commit or from
the layout of release 1.0 (run 23), unless a section names a later run. A timing figure that rests on the SRAMs'
typical-only views, or on the slice's Liberty views at the top, is an
estimate.

2. Clocks
=========

2.1 Clocks at the boundary
--------------------------

The block takes the two clocks listed below, both on the south edge.

=========== ============== ============= ===================================
Port        Period, func   Period, shift Source
=========== ============== ============= ===================================
``clk``     640 ps         10,000 ps     core clock of the port group
``axi_clk`` 1,280 ps       10,000 ps     ``clk`` divided by two outside the
                                         block
=========== ============== ============= ===================================

``axi_clk`` must be generated from ``clk`` outside the block. At the
block's pins each rising edge of ``axi_clk`` must lie within 25 ps of a
rising edge of ``clk``, early or late. The block times both clocks as one
synchronous family from their ports, with no synchronizer and no exception
between them. Every path between the two clocks carries the 25 ps window
on top of the common uncertainty, in both directions, in the block's own
constraints and in the hand-off SDC (44 ps at setup and 33 ps at hold in
func mode). Both clocks must run while a reset is asserted.

2.2 Clock latency
-----------------

The port budgets of section 4 count from each clock's mean arrival at the
block's own registers, which is the arrival at its pin plus the mean
insertion delay listed below. The chip brings both pins early by the
``clk`` delay, which keeps them in phase as section 2.1 requires, so that
the registers on the other side of the lane and pass-through ports switch
at the block's mean ``clk`` arrival. The AXI4-Lite budgets count from the
mean ``axi_clk`` arrival, which lies the difference in the last row after
the mean ``clk`` arrival (before it where negative). The chip's AXI master
must switch at that arrival, or take the difference off its own setup or
hold margin. The delays are those of release 1.5 (run 34), from its final
report.

=============================== ========= ========= =========
Clock                           SS        TT        FF
=============================== ========= ========= =========
``clk``                         391.6 ps  298.9 ps  249.4 ps
``axi_clk``                     390.6 ps  270.9 ps  201.9 ps
``axi_clk`` less ``clk``        -1.0 ps   -28.0 ps  -47.5 ps
=============================== ========= ========= =========

Every register on a port path lies within 15.1 ps of its clock's mean at
SS, 19.5 ps at TT and 25.2 ps at FF, against 32 ps. The slice's own mean
insertion delay, from its clock pin, is written with its Liberty views
(section 8) and is balanced inside the block.

3. Resets
=========

The block has one reset for each clock domain, both active low.

============= =========== =================================================
Port          Domain      Path into the block
============= =========== =================================================
``rst_n``     ``clk``     ``sync_cell`` of two flops, then a register
                          pipeline to every unit and the four slices
``axi_rst_n`` ``axi_clk`` ``sync_cell`` of two flops, AXI handshake only
============= =========== =================================================

Either reset may be asserted and released on any ``clk`` edge, alone or
together with the other. It must stay low for at least 16 core cycles with
both clocks running. Both inputs are asynchronous to the block. Each is
bounded to 640 ps from its pin to the first synchronizer stage, without
clock latency, and has no hold check.

A reset of one domain alone does the following at the pins (GOETHITE-A2A
interface specification, section 9).

* ``rst_n`` alone: from at most 14 cycles after it falls until up to 16
  cycles after it rises, every ``ig<n>_ready``, ``eg<n>_up`` and
  ``eg<n>_valid`` is low and the AXI ready signals are low. An egress
  packet that is open is cut, and the receiver must discard it when
  ``eg<n>_up`` falls. Rings, the result store, slots, counters and registers
  return to their reset values, and beats in the ingress buffers are lost.
* ``axi_rst_n`` alone: from at most 4 ``axi_clk`` cycles after it falls
  until up to 8 ``axi_clk`` cycles after it rises, the AXI ready and valid
  outputs are low. Data streams, results, registers and counters carry on.

The pass-through bus has no reset and is never gated, so neither reset
changes what it carries. No port accepts a transfer while the logic behind
it is in reset.

4. Port budgets
===============

4.1 Top level
-------------

Each budget below is the delay outside the block, counted from the mean
clock arrival of section 2.2, and the time that it leaves inside the block
before the port register's setup or clock-to-output delay, after 19 ps of
setup uncertainty. Every minimum delay is 0. The inputs are assumed to be
driven by the cell named and the outputs to drive the load named.

=============== ============ ========== ========== ===================== =====
Ports           Clock        Outside    Inside     Driver                Load
=============== ============ ========== ========== ===================== =====
``ig<n>_*``     ``clk``      256 ps     365 ps     ``BUFx4_ASAP7_75t_R`` 5 fF
``eg<n>_*``     ``clk``      320 ps     301 ps     ``BUFx4_ASAP7_75t_R`` 5 fF
``pt_*``        ``clk``      288 ps     333 ps     ``BUFx4_ASAP7_75t_R`` 5 fF
``s_axi_*``     ``axi_clk``  640 ps     621 ps     ``BUFx4_ASAP7_75t_R`` 5 fF
``scan_*``      shift        2,500 ps   7,481 ps   ``BUFx4_ASAP7_75t_R`` 5 fF
=============== ============ ========== ========== ===================== =====

In shift mode the functional ports keep their functional budgets. In
functional mode the scan ports carry no information and are held to a
token 32 ps outside the block, so that every endpoint stays timed. The
resets are bounded as section 3 says. ``make budget-check`` fails when
this table, the specification's (section 10.2) or the layout flow's
slice table (section 4.2) disagrees with the port budget SDC written from
the constraints.

4.2 Slice
---------

The slice's ports face the spine only, and their budgets are derived in
the GOETHITE-A2A layout flow, section 4. The chip never drives them, and
they are handed over as an SDC of their own (section 8) for timing the
slice alone.

5. Pins
=======

5.1 Edges
---------

The signal pins are grouped by edge as listed below, the south and north
groups from west to east. The exact positions are those of the pin shapes
in the top's GDS.

======== ============================================ ====== =========
Edge     Groups                                       Pins   Layers
======== ============================================ ====== =========
South    ``ig0``, ``ig1``, control, ``ig2``, ``ig3``  895    M5, M7
North    ``eg0``, ``eg1``, ``eg2``, ``eg3``           612    M5, M7
West     ``pt_in_data``, ``pt_in_ctrl``               528    M4
East     ``pt_out_data``, ``pt_out_ctrl``             528    M4
======== ============================================ ====== =========

The control group holds the clocks, the resets, ``scan_en``,
``scan_in``, ``scan_out`` and ``s_axi_*``. The south and north groups lie
within the spine's width and 24 um beyond each side of it. Lanes 0 and 1 lie
west of the control group because they feed the west slices.

5.2 Pass-through bus
--------------------

Bit i of ``pt_out_*`` leaves the east edge at exactly the height of bit i
of ``pt_in_*`` on the west edge, so the neighbouring blocks abut without a
jog. The pins lie on M4, 0.096 um apart, in the three windows listed
below.

========= ======================================= ====== ====================
Corridor  Bits                                    Count  y (um)
========= ======================================= ====== ====================
South     ``data[127:0]``                         128    0.636 to 12.828
Channel   ``data[383:128]``, ``ctrl[15:0]``       272    223.932 to 249.948
North     ``data[511:384]``                       128    461.052 to 473.244
========= ======================================= ====== ====================

A word on ``pt_in_*`` in cycle c appears on ``pt_out_*`` in cycle c + 2,
exactly, because the bus is registered twice inside the block.

6. Power
========

The block has one supply, VDD, and its ground, VSS, at 0.7 V nominal and
0.63 V at the slow corner. Its supply pins are the M9 straps, which the
chip's bumps feed directly. The bumps stand on a chessboard lattice of
21.6 um centred on the die (GOETHITE-A2A top-level floorplan, section 8),
so each rail's bumps are 43.2 um apart along a row or column.

The static IR budget of 2% a rail is shared between the levels, because a
cell in a slice sees the top's drop at the slice's pins plus the drop
inside the slice. The split is listed below.

============= ========= ================================================
Level         IR share  Fed from
============= ========= ================================================
``a2a_top``   1.7%      the bumps, on the M9 straps
``a2a_slice`` 0.3%      its M6 supply pins, crossed by the top's M7 straps
Total         2.0%      per rail, at every cell
============= ========= ================================================

The drop rests on each SRAM's power as its Liberty view gives it at the
workload's activity, counted once: 4.43 mW for each ``fakeram_256x128``
and 8.54 mW for each ``fakeregfile_128x64``, 86.0 mW a slice and 344 mW
for the block. That is above the specification's estimates of 4 mW and
2.5 mW (36 mW a slice), and it is itself an estimate: the kit's memories
are models with typical views only. The logic is counted at the activity
of the testbench's workload run on the routed netlist.

7. Egress receivers
===================

The block reserves credits for a whole packet when it grants it, and
grants a packet only when the lane holds as many credits as the packet has
beats. A packet can be up to ``THRESHOLD`` beats long, so ``THRESHOLD``
must never exceed the buffer depth of the smallest egress receiver, or a
ring whose packet is longer than that receiver's credits is never drained.
The reset value of ``THRESHOLD`` is 8. The block's rates (GOETHITE-A2A
specification, section 8.1) hold with egress receivers of 64 entries that
return each credit at once.

8. Scan
=======

The block has 40 scan chains, shifted at 100 MHz on both clocks with
``scan_en`` high. ``scan_en`` is held low in functional mode. Their
assignment and the lengths of run 23 are listed below.

================ ============= =========== ===========================
Chains           Registers     Clock       Length
================ ============= =========== ===========================
0 to 6           spine         ``clk``     1,750 or 1,751
7                spine         ``axi_clk`` 148
8s to 8s + 7     slice s       ``clk``     2,335 or 2,336
================ ============= =========== ===========================

Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. Every scan flop has
an inverting output, so a chain of odd length passes its data inverted.
No chain mixes ``clk`` and ``axi_clk`` registers.
The order of every chain is handed over with the views.

9. Hand-off views
=================

``make handoff`` gathers the views below into ``build/handoff/`` from the
build root named by ``HANDOFF_FROM`` (the build folder by default, which
make first brings up to date), and writes ``MANIFEST.tsv`` with each
view's size, SHA-256, source, the stamp of the build that made it and the
commit. It fails when a view's inputs, as recorded in the build's stamps,
differ from that commit.

=============================== ===========================================
View                            How it is made
=============================== ===========================================
``gds/a2a_top.gds``             top's final DEF streamed and merged with
                                the cells' and the slice's GDS
``gds/a2a_slice.gds``           slice's final DEF streamed with the cells'
                                GDS; the kit's memories have no layout and
                                stay empty cells
``lef/a2a_slice.lef``           abstract of the slice's final database,
                                with its occupied layers blocked
``lib/a2a_slice_<c>.lib``       timing model at corner c (ss, tt, ff), each
                                in a session that loads that corner alone,
                                on extracted wires, from the functional
                                constraints without their input drivers
``lib/a2a_slice_<c>.insertion`` slice's mean clock insertion delay at
                                corner c, in ps
``netlist/<level>.v``           final netlist of each level
``spef/<level>.spef``           extraction of each level's final database
``sdc/<level>.<mode>.sdc``      stand-alone constraints of each level by
                                mode, written from the level's final
                                database (see below)
``budgets/<level>.<mode>.sdc``  port budgets of each level by mode, written
                                from those constraints
``scan/<level>.chains``         chain order of each level, as stitched
``checks/abstract.rpt``         the abstract placed in R0 and MY at the
                                slices' positions: every signal pin on a
                                top-level track, every M6 supply pin met by
                                the top's M7 straps
``checks/sta.rpt``              worst setup and hold slack of one plain
                                timing session (OpenSTA, no project script)
                                for each level, mode and corner, on the
                                views of this folder alone; each session
                                also passes ``check_setup`` (no unclocked
                                register, loop or clock fault, and in
                                functional mode no unconstrained
                                endpoint; shift mode times the scan paths
                                alone and its count is reported); the logs
                                stand in ``build/handoff_logs/``
=============================== ===========================================

The abstract holds in both orientations. In run 23 (release 1.0) the
abstract check placed it in R0 and MY without a fault, and the top's LVS
traced the merged GDS, with ``u_slice2`` and ``u_slice3`` in MY, to every
pin of the slices with no open. That run's LVS shorts and router markers
lie in the top's west margin, away from the slices.

The kit has one set of extraction rules, so the one SPEF of each level
serves the SS, TT and FF corners alike. The top is handed over by its GDS,
netlist and constraints, with no LEF abstract of its own.

The project's constraint files (``constraints/<level>/<mode>.sdc``) are
the source of every constraint. They measure each port budget from the
register nearest the mean clock arrival, which a helper of the sign-off
installation finds on the layout at hand, so they cannot be read without
that installation. The hand-off's ``sdc/<level>.<mode>.sdc`` are written
from them: ``flow/common/handoff_sdc.tcl`` reads the level's final
database with its extraction at SS, TT and FF, reads the mode's
constraints on the extracted design as the final stage does, marks the
clocks propagated, and writes the result out again with ``write_sdc``.
Every reference register is then named (``-reference_pin``), every loop
and variable is resolved, and nothing is sourced; the script fails if a
line of the written file is not a plain constraint command. The reference
is the register whose arrival lies nearest the mean over the three corners
together, where sign-off, which loads one corner at a time, may choose
another register at each corner; the budgets are the same. Driving cells
are written without a library and library cells as ``*/<cell>``, so the
file reads with any one corner loaded. The budget SDCs
(``budgets/<level>.<mode>.sdc``) name only the clock and its budget and
serve a level above that balances its own clock to the slice.

9.1 Timing figures of the hand-off views
----------------------------------------

A chip team that loads the hand-off views in its own timer reads the
figures of ``checks/sta.rpt``, not sign-off's. The two agree on every path
between registers, and differ on the paths that start or end at a port,
by the distance of the two reference registers from each other:

* The hand-off SDC names one reference register for all three corners,
  the one whose arrival lies nearest the mean over SS, TT and FF together.
  Sign-off loads one corner at a time and takes the register nearest that
  corner's mean. A port's budget then counts from a clock arrival a few ps
  apart. In release 1.2 (run 27) the slice's worst setup at SS read
  3.1 ps in the plain session against 5.0 ps at sign-off, and the top's
  worst hold at FF 9.9 ps against 8.7 ps. In release 1.3 (run 31) the
  slice reads setup 8.6 ps at SS and hold 10.8 ps at FF against sign-off's
  7.7 ps and 10.6 ps, and the top reads 1.7 ps and 11.8 ps, equal to
  sign-off's. In release 1.4 (run 33) the slice reads 14.3 ps and 11.7 ps
  against sign-off's 14.6 ps and 11.9 ps, and the top 3.4 ps and 1.3 ps
  against 4.9 ps and 2.7 ps. In release 1.5 (run 34) the slice reads
  13.9 ps and 10.0 ps against 13.9 ps and 10.1 ps, and the top 7.3 ps and
  6.8 ps against 7.3 ps and 5.8 ps.
* The top's session reads the slices through their Liberty views, as
  sign-off does, so the slices' internal paths do not appear in it; flat
  timing (``make flat-check``) covers them.

The budgets themselves are the same in both. A chip team that times the
block against its own clock tree should take sign-off's figures, which
count from each corner's own mean, and allow the few ps of the plain
session's port paths as the spread of one reference over three corners.

10. Open items
==============

Both levels of release 1.5 end SIGNOFF PASS (run 34). One target of the
project's own layout checks is missed, the slice's starting utilization of
62.6% against 62%, listed with its cause in ``signoff/pending`` and in the
README's status section, so release 1.5 is not signed off. The run
records give the runs behind it (runs 34 and 35).
