.. ===========================================================================
.. 35_area_synthesis.rst : the slice's starting utilization, tried by synthesis for area
.. ===========================================================================

=======================================================================
Run 35: the slice's starting utilization, tried by synthesis for area
=======================================================================

Release 1.5 (run 34) starts the slice at 62.6% utilization, cells and
macros over the core, against the 62% that the requirements set
(section 6). The outline stays at the RTL freeze's 141.696 x 216.000 um,
which the locked limits hold through the slice's die area, and the shared
result store of run 34 added 535 um2 of cells. This run tried to meet 62%
in that outline with the same RTL. It did not reach a layout of both
levels that closes, so release 1.5 stays as it is and is not signed off.
The changes tried are on the branch ``area-synthesis`` (commits b943f9d
and 5e4bbb7), which is not merged. Every layout below ran at eight
threads unless stated, from a build of this machine.

1. Synthesis
============

The slice was synthesized four ways from the same RTL and constraints
(under two minutes each at four threads). The core is 30,529.8 um2 and the macros take
7,865.1 um2, so 62% leaves 11,063.4 um2 for the cells.

============================== =========== ============ ==================
Synthesis of the slice         Cell area   Starting     Estimated miss
                               (um2)       utilization  of the clock
============================== =========== ============ ==================
Default (release 1.5)          11,232.2    62.6%        39 ps
Area goal                      11,153.1    62.3%        31 ps
High effort                    11,161.4    62.3%        76 ps
High effort, area goal         11,042.1    61.9%        91 ps
Highest effort, area goal      11,061.7    62.0%        86 ps
============================== =========== ============ ==================

Only the high effort with the area goal leaves a margin (21 um2). The
layout target check read ``starting utilization 0.619 ... 16 passed, 0
failed, 0 listed`` on its floorplan. The estimated misses come from the
synthesis tool's own estimate before repair; release 1.5's netlist also
missed by that estimate and closed after layout.

2. Slice layouts
================

=== =============================================== ========= ======== ============ =========
Row Slice layout on the netlist built for area      Setup     Hold     Port regs    Slews
=== =============================================== ========= ======== ============ =========
A   Release 1.5's flow, four ECO rounds             -0.3 ps   +12.1 ps 12.1 ps      3
B   Six ECO rounds                                  +0.8 ps   +9.9 ps  12.1 ps      0
C   B, with scan outputs at the registered share    -1.4 ps   +10.3 ps 14.7 ps      0
D   C, with configuration registers at their pins   +6.6 ps   +10.1 ps 8.5 ps       0
=== =============================================== ========= ======== ============ =========

The ECO rounds did not settle in A to C. In A and B the extracted setup
read -22, -46, -5, -34 and -0.3 ps before rounds 1 to 5: the large misses
were write inputs (``wr0_data[k]`` to ``u_dispatch_fifo.in_data_q[k]``)
behind the hold buffers of the round before, and one configuration input.
In C they read -10, -47, -3, -14, -31 and -1.4 ps, and from round 2 on
every large miss was a configuration input, ``cfg_dest_map[k]`` to its
port register ``dest_map_port[k]``, through a pair of single-size
inverters. Placed freely, those registers stood up to 113 um from their
pins (pins at y = 63 to 77 um, registers at y = 188 um), and each round's
rerouting moved another of these paths by 30 to 45 ps. In D the ``cfg_*``
inputs join ``port_register_inputs``, so that their registers sit in the
east band with the write inputs'. After one round the ECO read +5.9 ps and
stopped, and the final stage read +6.6 ps. Four rounds therefore give the
same layout, and commit 5e4bbb7 keeps four.

3. Top layouts
==============

===================================================== ===== ========= ========= ===== ================
Top layout                                            Slice Setup     Hold      DRC   Port registers
===================================================== ===== ========= ========= ===== ================
Release 1.5's top flow, six threads (information)    A     -83.7 ps  -20.6 ps  9,289 111.1 ps
Release 1.5's top flow                                B     -25.4 ps  +4.0 ps   0     26.7 ps
Release 1.5's top flow                                C     ECO failed: routing congestion in round 2
Release 1.5's top flow                                D     +7.8 ps   +5.7 ps   0     38.3 ps (56 beyond 30)
The same, with parents of late leaves enlarged        D     -50.3 ps  -21.9 ps  0     67.4 ps
===================================================== ===== ========= ========= ===== ================

* On slice B the top missed setup on eight scan chain outputs,
  up to -25.4 ps. Each slice's chains 0 and 1 end in its bottom bands and
  run about 140 um to the scan pins, behind a weak driver, because the
  slice times its scan outputs at the static share of 320 ps while the
  top keeps only 32 ps outside its own scan ports and needs some 300 ps to
  cross the spine. The slice's clock-to-output at ``scan_out[0]`` read
  456 ps with a 175 ps slew at no load. Timing the slice's scan outputs at
  the registered share (256 ps inside) removed these misses.
* On slice D the top met setup and hold, but registers of the west
  station stayed up to 38 ps late against the top's mean at every corner,
  56 of them beyond 30 ps. Their five leaves (``clknet_leaf_125_clk`` to ``_132_clk``) hang
  on one ``BUFx4`` parent (``clkbuf_9_18__f_clk``) at the end of a 146 um
  wire from the spine. The ECO's leaf pass had already given each leaf the
  largest tree buffer and, as it may not lift leaves, kept them late.
* A rule that enlarged such a parent in the ECO, where every load of it
  was a late leaf at the largest buffer, took three parents and left the
  top far worse (last row). It was dropped.

4. Outcome
==========

No layout of both levels on the netlist built for area closed in this
run, and a release run (about 80 minutes) and the continuous integration
could not follow a closing layout within the time left. Release 1.5 stays
as recorded in run 34, with the slice's starting utilization of 62.6%
listed, and is not signed off. A further try would start from commit
5e4bbb7 and mend the west station's late leaves in the tree stage, where
lifts are allowed and timed.

5. Continuous integration
=========================

The continuous integration was run on a clean checkout of commit b1f232e
(release 1.5's design and flow, with this record) on a new machine, with
an empty home folder: 22 steps passed and none failed in 68 minutes. It
rebuilt both levels, and its layout target check printed the listed miss:

::

    LISTED: starting utilization 0.626 lies in 0.55 to 0.62 (open as start-utilization-a2a_slice in signoff/pending)
    22 passed, 0 failed
