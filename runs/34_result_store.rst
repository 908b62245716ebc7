.. ===========================================================================
.. 34_result_store.rst : shared result store and queued result offers
.. ===========================================================================

=====================================================
Run 34: shared result store and queued result offers
=====================================================

With a slice's results all on one or two egress lanes, the slowest slice
accepted 476 to 963 milli-returns per cycle at ``EXPECTED_COUNT`` 2 to 8
(run 32), where the requirements ask for one return a cycle. Run 32 found
two causes: a slice offered a lane one packet at a time and saw its grant
four registers later, so one slice sent at most one result packet every
four cycles to one lane, and every return held one of the four result
entries of its lane from its acceptance until its result's grant.

1. Design
=========

The change replaces both limits and keeps the pins and the read latency.

* The slice keeps its 16 results in one store shared by the lanes
  (``result_queue``). Each lane lists its entries in completion order,
  with a flag for a result of the same destination as the one before, and
  an entry returns to the free list when its beat is read.
* A lane shows its next result run in every cycle. Both the run shown and
  the one behind it are registered, and a take switches to the second.
* ``offer_select`` keeps up to ``OFFER_DEPTH`` (4) offers per lane in
  order. A ring's run is offered only into an empty queue, and result runs
  queue behind results only while no ring of the lane can be offered.
* The spine's ``egress_scheduler`` takes each toggle of an offer tag as a
  new offer, straight from the pins, and queues each pair's lengths four
  deep. A grant pops the oldest. The loop from an offer to its grant is
  four cycles, as before.
* The combine unit holds one credit count for the whole store. A granted
  result run returns its credits a cycle after the slice registers the
  grant, because a return taken with such a credit writes its result seven
  edges later, after the run's last beat (read six edges after the grant
  register) has freed its entry. The store asserts that every push finds
  a free entry.

The slice synthesizes to 72,582 cells (68,382 in release 1.4), and its
synthesized cell area rose from 10,697 to 11,232 um2.

2. Rates
========

The slowest slice's rate in milli-returns per cycle is given below, from
``make result-lanes`` (seed 1). Each cell gives ``EXPECTED_COUNT`` 2, 4
and 8.

============ ====================== ======================
Lanes used   Release 1.4 (run 32)   This change
============ ====================== ======================
1            476 / 756 / 960        1,000 / 1,000 / 1,000
2            710 / 946 / 1,000      1,000 / 1,000 / 1,000
4            936 / 990 / 1,000      1,000 / 1,000 / 1,000
============ ====================== ======================

The onebeat run prints, without a bound, what one slice takes with every
result on one lane at ``EXPECTED_COUNT`` 1. Release 1.4's RTL took and
sent 75 in 300 cycles on each lane, and this change 300. The twelve runs
of the sign-off testbench pass, and their dispatch, latency and workload
figures are unchanged (4,000, 4,000 and 3,755 milli-beats per cycle,
write latency 7, read latency 8).

3. Review and tests
===================

A review of the changed sections of the specification, the interface
specification and the slice boundary, by a reviewer who had only the
requirements, the original plan and those sections, gave RO-1 to RO-5
(design review table). None needed a change of the design. The
documents now state when a granted packet's entries count as free, the
edges of the offer loop, and that the return rate holds while no egress
lane is asked for more than one beat a cycle.

Written apart from the RTL, a new phase at the end of the onebeat run
queues result runs of mixed lengths in every slice's store while the
receivers hold their credits, and checks each packet's length,
destination and source slice and the completion order once they return
them. It failed on a copy whose spine gave every queued offer the newest
offer's length and on one whose store wrote the same-destination flags
under the inverted condition. The sign-off mutant check of the top then
caught 29 of 30 drawn faults but 17 of 20 in control logic (85%, release
1.4: 95%). Two of its survivors sat on slice and lane pairs that the
phase did not use: a queued length of slice 2 and lane 3 written from the
pins in every cycle, and slice 3's same-destination flags of a lane other
than lane 3. The phase now runs in four rotations, slice n sending to
egress lane (n + r) mod 4, so that every pair holds queued runs. The
onebeat run grew from 8,575 to 9,023 cycles, and the mutant check catches
29 of 30 and 19 of 20 again. Its survivors 3 and 97 are the two equivalent
faults of the verification plan, section 6.1.

4. Layouts
==========

The first layout of both levels kept the slice's rule of a 62% starting
utilization, which with the larger cell area gave a slice 1.728 um wider
(143.424 um). The top's floorplan then placed wider slices, and its clock
tree came out one level shallower (mean arrival 372 ps at SS, 423 ps in
release 1.4) with the stations' leaves on long hops from the spine. Three
top layouts were made on it:

=================================================== ========= ========= ======= ==========================
Top layout on the wider slices                      Setup     Hold      DRC     Port registers from mean
=================================================== ========= ========= ======= ==========================
flow of release 1.4                                 -5.5 ps   +1.3 ps   0       50.7 ps at FF
tree buffers driven around detours over 250 um      +2.3 ps   +3.7 ps   8       49.0 ps at FF
stations on branches of their own, delayed to mean  +0.5 ps   -7.8 ps   2,918   82.3 ps at FF
=================================================== ========= ========= ======= ==========================

The branches' long unbuffered trunks read on estimated wires near the
mean and reached the heads with slews up to 649 ps once routed. A bound
on the tree builder's skew (30 ps) gave -53.6 ps of setup and 113.6 ps at
SS on the same placement. Neither was kept.

The slice's outline is now kept at 141.696 x 216.000 um, the outline of
the RTL freeze (62.4% starting utilization). On it the slice closes at
+4.9 ps of setup and +10.1 ps of hold in the flow, and the top's tree has
its eighth level again. The top was laid out with and without the detour
rule, both with six threads:

=========================== ========= ========= ===== ============== ==============
Top layout, kept outline    Setup     Hold      DRC   Port registers Hold buffers
=========================== ========= ========= ===== ============== ==============
flow of release 1.4         +10.8 ps  +9.5 ps   0     24.6 ps        3,684
with the detour rule        +8.8 ps   +10.3 ps  0     21.7 ps        3,562
=========================== ========= ========= ===== ============== ==============

The detour rule drove three branches from a nearer ancestor (detours of
295 to 304 um) and stays. The slice's layout target check holds the
starting utilization to 62%, and 62.6% is listed in ``signoff/pending`` as
``start-utilization-a2a_slice``, with the reason above.

5. First release run
====================

The first run of ``make signoff --record`` from a clean checkout (commit
81e3bca) ended with four failed steps:

* The slice's sign-off did not start (``SIGNOFF ERROR``): a sign-off run
  left over from a stopped attempt had written into its folder.
* The top's gate-level check failed every run from its third random start
  at the result store's check that no pop meets an empty lane. From a
  random start one copy of the slice's reset was low for a single cycle,
  the store took it for its reset while the read path kept a random pop.
  The checks in the RTL now start once the reset has been low for eight
  cycles in a row, and the top's gate-level check passes 24 of 24
  (commit 25492f4). Synthesis drops the count with the assertions.
* The slice's layout targets: the starting utilization above.
* Flat timing across both levels:

::

    flat timing at ss in func: setup -23.6 ps, hold 29.3 ps, port registers -41.3 ps from the mean
    pt_in_data[410] -> u_passthrough_west.data_out[410]      -23.56 ps
    mean_arrival_clk  387.9 ps over 89452 registers

The slices' registers arrived at 388.7 to 396.1 ps at SS, the top's at
360.2 ps. The slices' clock pins are reached over wires of up to 294 um
from the trunk and cannot come earlier, and the top's tree had no reason
to wait for them, so the mean over both levels, which the slices' 76,960
registers set, lay 28 ps after the top's and the top's port registers
early against it. The tree stage now delays the branch that leads to the
top's registers alone until the top's mean is within 8 ps of the latest
slice, before the clock families are balanced (commit f08bdb5). On that
release's placement one delay cell took the top's mean from 354.9 to
389.9 ps, and the layout read:

=============================== ========================= =========================
Figure                          First release run         With the register delay
=============================== ========================= =========================
Top setup / hold (flow)         +8.0 / +12.2 ps           +7.1 / +6.8 ps
Top port registers (flow, FF)   24.3 ps                   25.2 ps
Flat setup at SS                -23.6 ps                  +7.1 ps
Flat hold at FF                 +2.4 ps                   +6.6 ps
Flat port registers, SS / FF    41.3 / 36.4 ps            18.8 / 27.1 ps
Top hold buffers                2,867                     3,033
=============================== ========================= =========================

6. Release run
==============

``make signoff SIGNOFF_FLAGS=--record`` was run once from a clean
checkout of commit f08bdb5, with ``build/`` a plain folder and an empty
home folder. It took 78 minutes and ended with 19 steps passed, none
failed and no listed step. The slice's layout target check printed its one
listed target:

::

    LISTED: starting utilization 0.626 lies in 0.55 to 0.62 (open as start-utilization-a2a_slice in signoff/pending)
    SIGNOFF PASS a2a_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS a2a_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    flat timing at ss in func: setup 7.1 ps, hold 28.6 ps, port registers -18.8 ps from the mean
    flat timing at ff in func: setup 144.5 ps, hold 6.6 ps, port registers -27.1 ps from the mean
    19 passed, 0 failed

The sign-off figures are listed below against release 1.4 (run 33).

========================= ================= =================
Figure                    Slice             Top
========================= ================= =================
Setup / hold              +13.9 / +10.1 ps  +7.3 / +5.8 ps
Port registers            10.8 ps           25.2 ps
Power at the workload     114.3 mW          510.3 mW
Drop VDD / VSS (own)      0.227% / 0.248%   1.196% / 0.852%
Placed cells              82,497            46,314
Hold buffers              2,764             3,033
Coverage                  99.1% / 98.7%     99.2% / 98.8%
Mutants (control)         29/30 (19/20)     29/30 (19/20)
========================= ================= =================

Release 1.4 read setup and hold +14.6 / +11.9 ps at the slice and
+4.9 / +2.7 ps at the top, with 2,800 and 3,850 hold buffers. The top's
3,033 hold buffers meet the target of 3,427 that had been listed since
run 29, and ``hold-buffers-a2a_top`` left ``signoff/pending``. ``make
handoff`` then wrote 25 views with 0 constraint problems, and its plain
sessions read the slice at 13.9 ps of setup and 10.0 ps of hold, and the
top at 7.3 ps and 6.8 ps. The mean clock arrivals of the top are 391.6,
298.9 and 249.4 ps for ``clk`` and 390.6, 270.9 and 201.9 ps for
``axi_clk`` at SS, TT and FF.

The continuous integration was rehearsed once on a clean checkout of the
records commit (5595131) with an empty home folder: 22 steps passed and
none failed in 35 minutes, ``make result-lanes`` among them. Not run: the
``COMBINE_LANES`` 2 build.
