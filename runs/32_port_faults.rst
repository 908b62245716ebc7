.. ===========================================================================
.. 32_port_faults.rst : port faults, their tests and their repairs
.. ===========================================================================

==============================================
Run 32: port faults, their tests and repairs
==============================================

Simulation of ``a2a_top`` at its pins showed seven faults under legal
inputs, and the clock relation given to the chip team did not match the
timing of the clk/axi_clk crossing. Each fault got a phase in the
testbench, written from the specification apart from the repairs, and
each phase was run on the RTL of release 1.3 (commit cac58da) and on the
repaired RTL (commit 2d6c5b5). Both benches were run as the sign-off
command runs them (``signoff run signoff/a2a_top.toml --only
design,bench``), in the default build with ``COMBINE_LANES`` 8.

1. Faults, causes and repairs
=============================

The table lists each fault with its cause and the repair.

===== ============================ ============================================ =================================================
Fault Seen at the pins             Cause                                        Repair
===== ============================ ============================================ =================================================
1     a run of ``THRESHOLD`` + 1   two writes of one ring retired in one        only the first write closes; the second starts
      closes, a 1-beat run follows cycle and the first reached ``THRESHOLD``;   the next run with its own flush stamp
                                   the queue manager closed both                (``queue_manager``)
2     9 credits after a one-cycle  the credit was issued on the registered up,  the pulse on the pin is kept as outstanding while
      low of ``ig<n>_up``, a beat  and the count was cleared while the pulse    the registered up is low (``ingress_lane``)
      lost                         decided before the low reached the sender
3     ``EXPECTED_COUNT`` written   ``SLOTS_IDLE`` fell only after the return's  ``SLOTS_IDLE`` is also low from the cycle after a
      with OKAY, slot completes on decision, so a write in the two cycles       return reaches the combine unit until its
      two returns                  before it was taken                          decision (``a2a_combine``)
4     a beat of a cut packet after the output register was loaded while the     ``eg<n>_valid`` is the output register's valid
      a one-cycle low of ready     registered ready was still high              AND the registered ready (``egress_lane``)
6     a cut on the last two beats  a packet's count ended when its last beat    the count ends in the cycle after the last beat
      not counted                  entered the output register                  is on the pins (``egress_lane``)
7     idle egress lanes for        a frame lasted at least 32 cycles and took   a frame lasts the least whole number of its
      lengths that do not divide   only offers that end within it               longest packet that reaches 32 cycles
      32                                                                        (``egress_scheduler``)
5     returns below one a cycle    a slice offers one one-beat result packet    partial: a result pushed into an empty queue is
      per slice with results on    to a lane every four cycles, and four        offered from the edge that writes it
      one or two lanes             result entries per lane run out              (``result_fifo``); not mended
===== ============================ ============================================ =================================================

The repairs add one AND gate after the ``eg<n>_valid`` register, one
register per egress lane, 13 frame-counter bits in the scheduler and a few
gates behind registers elsewhere. No port changed.

2. Tests before and after
=========================

Each phase ran on both RTL versions. The first failing line on the RTL of
release 1.3 is given.

===== =============================== ============================================================= ========
Fault Run, phase                      Release 1.3 RTL                                               Repaired
===== =============================== ============================================================= ========
1     inorder, closing runs           ``dispatch packet of 1 beats from src 0 dest 23, every run    pass
                                      must hold 4``
2     lane_resets, short sender       ``ingress 0: 9 credits outstanding, the buffer holds 8``;     pass
      resets and ninth credit         ``1 of 33 chunks from lane 0 never left``
3     registers, EXPECTED_COUNT       handshake 5 cycles after the return answered OKAY, then       pass
      beside a return                 ``result of slot 3a7 is c2104214...``
4     lane_resets, egress cuts        ``egress 3: beat in the cycle after ready was low, before     pass
                                      any credit``
6     lane_resets, egress cuts        ``ready low for 1 cycles from cycle 6 of an 8-beat packet:    pass
                                      EGRESS_ABORTS ... reads 00000000, expected 00000001``
7     onebeat, uniform backlogs;      ``idle in 32 of 576 lane-cycles under a uniform backlog of    pass
      inorder, rotating rate          runs of 3``; rotating pattern 3,488 milli-beats per cycle
5     result_lanes (own run)          476 milli-returns per cycle, one lane, ``EXPECTED_COUNT`` 2   fail
===== =============================== ============================================================= ========

On the repaired RTL the twelve runs pass (16 of 16 items) in 20.3 s of
simulation, against 13.6 s before the new phases. The workload run is
unchanged. The first version of the closing phase changed ``THRESHOLD``
while the last step's chunks were still queued in the senders, and failed
on the repaired RTL with a run closed under the earlier ``THRESHOLD``. It
now waits for the senders, and sweeps the gap between its two bursts from
2 to 9 cycles, because the fixed gap of 6 never made two writes of one ring
retire together.

3. Return rate with results on few lanes
========================================

The slowest slice's rate in milli-returns per cycle is given below, for
the release 1.3 RTL from the phase's first version inside the combine run
(Verilator) and for the repaired RTL from ``make result-lanes`` (seed 1). The requirement is 1,000 in each case.

============ ====================== ======================
Lanes used   Release 1.3 RTL        Repaired RTL
============ ====================== ======================
1            480 / 740 / 903        476 / 756 / 960
2            656 / 886 / 973        710 / 946 / 1,000
4            900 / 1,000 / 1,000    936 / 990 / 1,000
============ ====================== ======================

Each cell gives ``EXPECTED_COUNT`` 2, 4 and 8. The one-lane case at 2 is
bound by the offer loop. A slice's offer to a lane is replaced only after
the slice sees its grant, four registers later, so one slice sends at most
one packet every four cycles to one lane, and results to different
destinations cannot share a packet. The other cases are bound by the four
result entries of each lane. A trial copy with 16 entries per lane reached
532 / 988 / 1,000 on one lane and 981 / 1,000 / 1,000 on two, for 2,288
more flops a slice. A cycle model put the mend at a store of 16 entries
shared by the lanes with a cap of 12 for one lane, together with up to
three result offers made ahead of their grants. That design was not built.
The run stays outside the sign-off testbench's twelve and is listed as
``result-lanes``.

4. The clk/axi_clk crossing
===========================

The constraints now add a 25 ps window to every path between the two
clocks, in both directions (44 ps setup, 33 ps hold in func mode). On the
release 1.3 layout the crossing then read as below (final database, own
session).

=============== ============ ============ ============ ============
Corner          clk to axi   clk to axi   axi to clk   axi to clk
                setup        hold         setup        hold
=============== ============ ============ ============ ============
SS              171.3 ps     37.2 ps      89.7 ps      184.4 ps
FF              301.4 ps     67.5 ps      421.5 ps     2.7 ps
=============== ============ ============ ============ ============

Release 1.4's figures are in run 33.

5. Not run
==========

The ``COMBINE_LANES`` 2 build was simulated by the repairs' authors in
their own benches only. In the project's testbench that build fails the
combine and onebeat runs on checks that predate these tests, on the RTL of
release 1.3 as on the repaired RTL. The reference model models neither
credits nor scheduling and was not changed.
