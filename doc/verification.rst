.. ===========================================================================
.. verification.rst : top-level testbench runs, figures and limits
.. ===========================================================================

=====================================
GOETHITE-A2A top-level verification
=====================================

1. Testbench
============

The self-checking testbench ``a2a_tb`` drives ``a2a_top`` at its pins only.
It was written from the GOETHITE-A2A interface specification and the
architecture plan, without reference to the RTL. It instantiates the design
once, as ``dut``, with no parameter override, and uses no DPI. It writes no
file and reads only the combine vectors in ``tests/cases/``. A second
testbench, ``a2a_xcheck_tb``, runs in the four-state simulator alone and
checks that no control output is unknown after reset (section 5).

The testbenches are made of the parts listed below.

================================== ==========================================
File                               Contents
================================== ==========================================
``tb/a2a_tb.sv``                   clocks, resets, design, test programs
``tb/a2a_tb_pkg.sv``               scoreboard, slot tracker, register mirror
``tb/a2a_ingress_sender.sv``       credit-based sender of one ingress lane
``tb/a2a_egress_receiver.sv``      receiver, credit issue and packet checks
``tb/a2a_axi_master.sv``           AXI4-Lite master and handshake checks
``tb/a2a_passthrough_checker.sv``  random pass-through data and delay check
``tb/a2a_xcheck_tb.sv``            four-state check of control outputs
``model/a2a_model.py``             reference model of the combine arithmetic
``model/make_vectors.py``          writes the combine vectors
``tests/test_model.py``            unit tests of the model
================================== ==========================================

1.1 Clocks and sampling
-----------------------

``clk`` has the period given by ``+period_ns`` (0.64 ns by default) and
``axi_clk`` toggles on every rising edge of ``clk``, so its rising edges
fall on rising ``clk`` edges. Every bench process samples the design and
drives new inputs on the falling edge of ``clk``. Inputs therefore never
change near a sampling edge, which keeps gate-level runs with buffered
clocks free of races. A beat driven in the second half of cycle n is
sampled at rising edge n + 1 and is said to be on the pins in cycle n, as in
the specification.

Both resets are held low for 20 cycles at start. The bench judges no output
until 16 cycles into that reset. From cycle 14 of every core reset on, it
requires ``ig<n>_ready``, ``eg<n>_up``, ``eg<n>_valid`` and the AXI ready
signals to be low, because a reset must be held 16 cycles to act. Once both
resets are high, every lane and AXI control output must be known (0 or 1),
which the four-state simulator checks.

1.2 Lane models
---------------

Each ingress sender keeps a queue of beats. It counts a credit pulse seen in
cycle c from cycle c + 1 on, whenever its own ``up`` is high in cycle c,
also in the first cycle after ``up`` was low. It forgets its credits in the
cycle in which ``up`` falls, restarts from zero while ``ready`` or ``up`` is
low, never sends without a credit and, unless told to stall, sends a beat in
every cycle in which it has a credit. It fails when it holds more than 8
credits, and checks that the first credit comes at most 4 cycles after
``up`` and ``ready`` are both high. A test can hold ``up`` low for a set
number of cycles from a chosen cycle.

Each egress receiver has a buffer of 64 entries (8 in the backpressure
run), frees one entry a cycle and issues one credit a cycle for every free
entry not yet credited, while ``eg<n>_up`` and its own ``ready`` are high.
It forgets its credits when ``eg<n>_up`` falls or when it is reset, which a
test can do for a set number of cycles from a chosen cycle. A beat that
arrives with no credit outstanding, or in the cycle after ``ready`` was
low, fails the run. The receiver also checks the framing of every packet: ``sop``
on the first beat only, ``eop`` on the last, ``valid`` in consecutive
cycles, ``dest``, ``src`` and ``kind`` constant, no more beats than
``THRESHOLD`` (exactly ``THRESHOLD`` on dispatch packets where a test asks
for it), ``slot`` 0 on dispatch beats, ``src`` equal to the slot's
slice on result beats, and the lane that ``DEST_MAP`` gives for ``dest``.

1.3 Scoreboard
--------------

The scoreboard holds one queue for every (ingress lane, destination) stream
and one for every slot. A dispatch chunk is queued when the sender drives
it, with unique data. An egress dispatch beat must equal the head of the
queue of its ``src`` and ``dest``, so each chunk leaves exactly once and in
order within its stream. The order between streams and between slices is
not checked, because the specification leaves it free.

A slot tracker follows the count and generation of all 1,024 slots, the
expected count and ``COMBINE_ENABLE``. A return with the wrong generation,
or sent while combining is off, is counted as stale. A completion queues the
expected result under its slot, with the destination of the completing
return. Results are matched by slot, in any order between slots. Most runs
send data elements that are integers from -15 to 15 and weights of 1, -1 or
2, so that every product and sum is exact in FP32 and BF16 and the result
does not depend on the order of arrival. The combine run uses the model's
vectors instead, with all returns of a slot on one lane.

After each run, or phase, the bench waits until every required beat has
left and then reads the counters, which must equal the bench's counts of
dropped beats, overrun beats, stale returns, completed slots and aborted
packets, and ``STATUS``, which must show whether a slot is open.

Around a core reset, every beat sent before the reset has acted may or may
not leave. Once the ports show the reset, every expectation is cleared, so
that any older chunk or result leaving afterwards fails as unexpected. When
a receiver is reset, chunks and results of its lane that are pending may be
cut, and the number cut must lie between 1 and 16 times
``EGRESS_ABORTS``.

1.4 Build
---------

The file list is ``rtl/a2a_pkg.sv``, the other RTL files, ``models/*.sv``
(the two SRAM models), the kit's sequential cell models
(``asap7sc7p5t_SEQ_RVT_TT_220101.v`` in the platform's ``verilog/stdcell``,
for the clock-gate cell) and the bench files in the order of the table
above. The simulator builds it as is, with no model of our own for the
clock-gate cell. The four-state reset check uses the same list with
``tb/a2a_xcheck_tb.sv`` in place of the bench files. The bench marks its
pure BF16 helper functions with the simulator's ``no_inline_task`` comment,
because inlining them into every test program made the C++ build take over
ten minutes.

2. Reference model
==================

``model/a2a_model.py`` implements the arithmetic of section 7.3 of the
specification with exact rational arithmetic: the BF16 product exact in
FP32, the FP32 sum rounded to nearest even with results below the normal
range flushed to zero of their sign, and the rounding of a sum to BF16. It
also holds the slot count, generation and ``COMBINE_ENABLE`` rules, the
``EXPECTED_COUNT`` write rule, the bank mapping (bank (e + d) mod 4 at
address 4d + e/4) and the expected order of every (lane, destination)
stream.

``tests/test_model.py`` checks the model against values worked by hand from
the IEEE 754 rules, among them ties to even, overflow on a tie at the top of
the range, a tie that carries into the exponent, sticky bits beyond the
guard bit, products at the top of the exponent range, flushed subnormal
inputs and results, exact cancellation, signed zeros, infinities and NaN. A
wrong value fails these tests: with the rounding to BF16 changed to round
half up, one test fails, and with the sign of an exact cancellation
changed, two fail.

``model/make_vectors.py`` writes ``tests/cases/combine_ops.hex`` (602
returns in seven groups, with expected counts of 1, 2, 3, 4 and 8) and
``tests/cases/combine_results.hex`` (217 results). The groups cover
normal values, eight-return sums with wide exponents, special values at an
expected count of 1, one slot hit back to back, fully random bit patterns
with each slot used twice, overflow to infinity, opposite infinities, tiny
cancellations, reuse of a slot, surplus returns, stale generations and
returns while combining is off (28 stale returns in all). The last group
gives every slice one slot of each corner below, with the corner in all
eight elements at different exponents and signs, so that every
multiply-add lane of every slice sees it.

========================== ================================================
Corner                     Returns (data, weight 1.0 unless stated)
========================== ================================================
Rounding carry             1.9921875, then 2^-8 and 2^-16 times that, which
                           sum to 2 - 2^-23. Adding 2^-24 is an odd tie
                           that rounds up to 2.
Tie, sum larger            1, 2^-24, -1 and 0. The tie stays 1 and the
                           cancellation leaves +0.
Sticky bit, sum larger     1, 2^-24 x (1 + 2^-7), -1 and 0. The sum rounds
                           up and the cancellation leaves 2^-23.
Product larger             Both cases above with the first two returns
                           swapped.
Product overflow           Weight 1.5 x 2^64, exponent sums of 381 and 382
                           and a significand product of 2 or more. Zeros
                           follow.
Largest finite product     The same weight with sums of 380 and 381 that
                           stay in range.
========================== ================================================

3. Runs
=======

The bench has twelve runs, selected by ``+test=NAME``. Every run ends with
``BENCH PASS`` or with ``BENCH FAIL`` and a reason. A watchdog ends a run
that passes 60,000 cycles.

============== ==============================================================
Run            What it checks
============== ==============================================================
workload       The uniform all-to-all pattern on all four lanes with a
               random balanced ``DEST_MAP``, senders and receivers answering
               at once. The rate over 3,000 cycles after 1,000 cycles of
               warm-up must be 4,000 milli-beats per cycle. Independent
               random destinations follow, measured for information. This
               run is the power workload.
inorder        Destinations 0 to 63 in turn on every lane, at 4,000
               milli-beats per cycle. Then, right after a core reset,
               ``THRESHOLD`` 1 with destinations 0, 1, 2 ... on lane 0 at one
               chunk a cycle and then on all lanes, so that every chunk is
               read just after its write. The all-lane pass is made four
               times, with destination d on egress lane (d + k) mod 4 in
               pass k, so every ring of every slice leaves on every lane
               from a head in entries 0 to 7. Then runs that must close at
               exactly ``THRESHOLD`` with the timer off, and the rotating
               pattern at ``THRESHOLD`` 7 (section 4.5).
combine        The model's vectors, bit-exact. Then the return rates of each
               slice at eight returns a slot: all slots different, two slots
               alternating and one slot back to back. Then returns from every
               lane spread over every slice, reporting the rate per slice.
               Then a lane that must pass its own returns to a busy slice
               with its dispatch chunks (section 4.1).
latency        Write and read latency at every bank of every slice, the write
               at four phases and beside a read of every other bank of its
               slice, and the pass-through delay over random data, across a
               core reset and an AXI reset.
onebeat        A uniform backlog of one-beat dispatch packets, and then a
               backlog of one-beat results (expected count 1) spread over
               all four lanes, must each keep every egress lane busy in
               every cycle. One slice's results all on one lane are
               measured for information. Then uniform backlogs of runs of
               3, 5, 6 and 7 chunks (section 4.5). Last, queued result
               runs of mixed lengths from every slice to every egress
               lane, which must leave as packets of the specified lengths
               in completion order (section 4.3).
backpressure   Egress receivers of 8 entries with ``THRESHOLD`` 8 that free
               an entry in 35% of cycles, senders that stall 20% of cycles,
               and a quarter of the beats returns. Everything must arrive.
core_reset     A core reset of 16 cycles and one of 200 cycles, each in the
               middle of a packet and with returns waiting in every sender.
               ``CONTROL`` reads 0 in the first access after the reset, every
               return is dropped and counted until software sets
               ``COMBINE_ENABLE``, results are then correct and nothing sent
               before the reset leaves.
axi_reset      An AXI reset in mid-traffic with a write accepted just before
               it. The write is performed and its response lost, the
               registers keep their values, data and results carry on, and
               the first access after the reset completes.
lane_resets    A reset of ingress sender 1 alone, after which the lane must
               get its first credit within 4 cycles and send as fast as the
               other lanes. A reset of egress receiver 2 in the middle of a
               16-beat packet, with no beat of the cut packet afterwards
               and later traffic intact. ``EGRESS_ABORTS`` must count the
               open packet and at most the 8 that can be granted behind it.
               Then short lows of ``ig<n>_up`` and ``eg<n>_ready``
               (section 4.6).
malformed      Type 10 beats on all four lanes in one cycle, once sampled on
               an ``axi_clk`` rising edge and once between, then five cycles
               of them. ``DROPPED_BEATS`` must read exactly 28. Then dropped
               beats mixed with traffic, and overrun beats sent in the first
               cycle of ``up`` before any credit, on all lanes at once and
               on single lanes.
registers      Reset values, saturation of ``THRESHOLD`` and
               ``EXPECTED_COUNT``, unused bits, byte strobes, read-only
               registers, SLVERR and data 0 at unmapped addresses, a write
               and a read presented together, a late ``rready``,
               ``EXPECTED_COUNT`` refused with SLVERR while a slot is open,
               counters cleared by a write, and ``EXPECTED_COUNT`` written
               while a return is on its way (section 4.6).
bankconflict   The flush timer window just after reset. Every write and read
               of every slice on bank 0 with ``THRESHOLD`` 1, with no data
               lost. A full ring with its egress lane starved, past which
               returns of the same lane still pass. Behind a packet that
               waits for credits, a short run closed by the timer, and four
               results of one destination after which returns to that lane
               are still taken. Three rings of one lane with full runs,
               which must take turns. The flush timer window at three
               settings, on a ring written three times, on every ring of
               slice 0 written twice and on all 256 rings under a steady
               trickle, no close before a timer of 300 on all 256 rings at
               once, the packet that follows a grant on all 256 rings, and
               a timer of 0 that never closes a run (section 4.4).
============== ==============================================================

Each reset case also checks an access in the first cycle after the reset ends:
an AXI read or write, and beats from senders that still hold a backlog.

4. Figures
==========

The bench prints the figures below. Each comes from the design's behaviour
at the pins, except ``combine_lanes``, which is the value as built.

====================================== ========= ===============================
FIGURE                                 Run       Measurement
====================================== ========= ===============================
dispatch_milli_beats_per_cycle         workload  ingress beats in 3,000 cycles,
                                                 all-to-all pattern
dispatch_random_milli_beats_per_cycle  workload  the same with random
                                                 destinations, no bound
combine_lanes                          combine   ``a2a_pkg::COMBINE_LANES``
combine_milli_beats_per_cycle          combine   lowest slice, lowest stream
write_latency_cycles                   latency   largest over 16 banks
write_latency_spread_cycles            latency   largest minus smallest
read_latency_cycles                    latency   largest over 16 banks
read_latency_spread_cycles             latency   largest minus smallest
passthrough_latency_cycles             latency   delay of pt_out behind pt_in
cycles                                 every run cycles simulated
====================================== ========= ===============================

4.1 Throughput
--------------

Dispatch throughput is measured with the uniform all-to-all pattern. Every
ingress lane sends each of the 64 destinations exactly once in every run of
64 chunks, in a new random order for each run and for each lane.
``DEST_MAP`` is random and balanced, with exactly 16 destinations on every
egress lane. An egress lane carries at most one beat a cycle, so a map that
gave a lane more than 16 destinations would hold the rate below 4,000
whatever the design did. ``THRESHOLD`` and ``FLUSH_TIMER`` keep their reset
values (8 and 1,024 cycles). A ring then receives a chunk every 64 cycles and
closes at ``THRESHOLD`` before its timer expires. The figure is the number of
beats accepted on the four ingress pins in a window of 3,000 cycles, after
1,000 cycles of warm-up, times 1,000 and divided by the window. A scheduler
that lost 2% would read 3,920.

Note that this pattern loads every slice and every egress lane to exactly one
beat a cycle. Because all rings start together, the rings of a slice reach
``THRESHOLD`` within the same 64 cycles, and a slice closes 16 packets for
each lane about every 512 cycles. A ring has room for the next eight chunks
for only about 64 cycles longer than the lane needs to send such a burst. An
egress lane that idles while packets wait therefore soon fills a ring and
stops an ingress lane.

In the same run the bench then draws each chunk's destination independently
and uniformly, with the same map, and after another 1,000 cycles of warm-up
prints the rate over 3,000 cycles as
``dispatch_random_milli_beats_per_cycle``. This figure has no bound. Each
egress lane is then a critically loaded queue, with random arrivals at
exactly its capacity, whose backlog drifts without limit, while the rings
are finite. Rings fill and stop ingress lanes from time to time, and the
rate falls below 4,000 even with an ideal scheduler. The specified figure
is the all-to-all one. At the end of the run the bench sets ``FLUSH_TIMER``
to 64 cycles to drain the rings.

The combine rates are measured in windows of 1,000 cycles after 300 cycles
of warm-up, with each lane sending returns to its own slice only and an
expected count of 8. The bench counts the returns that each ingress lane
accepts. In the stream of all different slots, a lane rotates over eight
slots that start 0 to 7 returns apart, so that exactly one slot completes
every eight returns and the result queue is never the limit. The second
stream alternates between two slots.

``combine_lanes`` is ``a2a_pkg::COMBINE_LANES``, read from the design's
package, which is part of the design's file list. It must lie between 2 and
8. ``combine_milli_beats_per_cycle`` is the lowest rate over the four slices
and the two streams, and must be at least 125 times the lane count.
Back-to-back returns to one slot must be accepted at 1,000 L / (8 + L)
milli-returns per cycle within 10, that is one cycle later than otherwise.

The combine run ends with an oversubscribed return port. Lanes 1 to 3 send
only returns to slice 1, each lane over eight slots of its own. Lane 0 sends
one return to slice 1 in every eight beats and dispatch chunks to
destinations in turn otherwise. A return of lane 0 then often loses the
output stage of slice 1's port to another lane, and the allocator's second
iteration must move one of the lane's dispatch chunks in that cycle instead.
Lane 0 must therefore take a beat in every cycle of a window of 1,000
cycles after 300 cycles of warm-up. The other lanes are not bounded. The
design reads 1,000 on lane 0 and 285 to 289 on each of the others over seven
seeds.

4.2 Latency
-----------

After reset, entry 0 of ring d lies in bank d mod 4, and dispatch chunks
from lane n go to slice n. Sending the first chunk of ring b from lane n
therefore writes bank b of slice n, and the bench covers all 16 banks with
destinations 0 to 3 (read latency) and 4 to 19 (write latency) on lanes 0 to
3. ``THRESHOLD`` is 1 and each chunk travels alone.

Read latency comes first. The egress receivers issue no credit, so each
chunk is written, closed and offered and then waits. The bench then issues
one credit pulse in cycle c. The specification grants a packet that waits
only for credits at edge c + 2, so the read latency is the cycle of the
first egress beat minus c minus 2. The specification states 8.

Write latency follows, with credits available. The end-to-end time E is the
cycle of the egress beat minus the cycle of the ingress beat. The
specification's timeline places the write in cycle 7, the close one cycle
later and the grant three cycles after that, so the write latency is E
minus 4 minus the read latency measured for the same bank. With the
specification's figures E is 19. Every bank is written in four rounds, on
fresh rings of destinations 4 to 19, and the pause after each chunk grows
by one cycle from round to round. The write then meets the idle slice in
every phase of a four-cycle pattern, and all 64 write latencies must be
equal.

A read and a write of different banks do not contend, so both latencies
must also hold when they meet in one cycle. For every slice and every
ordered pair of different banks, a one-beat packet whose chunk lies in the
read bank waits for a credit, and a chunk for the write bank follows on the
same ingress lane. The packet's credit is released one, two or three cycles
after the chunk is queued, and in the second of these trials the bank read
falls in the cycle in which the write is arbitrated. ``DEST_MAP`` gives
destination d the egress lane (d / 4) mod 4 during this check, so that the
two packets leave on different lanes. The chunk's end-to-end time must equal
the lone value of its bank from the write latency measurement, and the
packet's read latency must equal that of its bank. The run checks 144 such
pairs.

The pass-through delay is the number of cycles by which ``pt_out_data`` and
``pt_out_ctrl`` follow random values on ``pt_in_data`` and ``pt_in_ctrl``.
It is checked in every cycle of every run, across both resets in the latency
run, and must be exactly 2.

4.3 One-beat packets
--------------------

The onebeat run sets ``THRESHOLD`` to 1. The receivers hold their credits
until a backlog has built up and then return one credit a cycle, and the
bench counts the beats of every egress lane over 150 cycles. The dispatch
backlog holds 48 chunks for each slice and egress lane. The result backlog
comes from returns at an ``EXPECTED_COUNT`` of 1, each lane to its own
slice, whose results rotate over the four egress lanes, so that every slice
offers results to every lane. The receivers pass through a short reset
before the result backlog, which makes the design forget their credits. In
both parts every lane must carry a beat in every cycle of the window.

The run then sends every result of slice n to egress lane n and prints the
returns taken and the results sent in 300 cycles, without a bound.

The run ends with results queued in runs for one egress lane. Each slice
keeps its results for a lane in completion order and offers the oldest of
them that have one destination as a packet of at most ``THRESHOLD`` and at
most 4 beats. ``EXPECTED_COUNT`` and ``COMBINE_ENABLE`` are 1, and every
return goes to a slot of its own. While the receivers hold their credits,
ingress lane n sends 16 returns to slice n, all to destinations that
``DEST_MAP`` gives to egress lane (n + r) mod 4 in rotation r, which fills
the slice's store. Each egress lane therefore takes results from one slice
at a time. The returns form runs of one destination, and neighbouring runs
always have different destinations. The runs for egress lanes 0 and 2
alternate between two destinations and those for lanes 1 and 3 rotate over
three.

The first four runs hold one result each. They take the four result
offers that can wait for a grant, because a slice offers a result as soon
as it is queued. The longer runs that follow are therefore complete in the
store before they are offered, and their packets do not depend on the
timing of the returns. Once the receivers return their credits, a run of k
results must leave as packets of min(``THRESHOLD``, 4) beats followed by a
shorter remainder. The packets of each lane must come in the order of the
runs, with the run's destination, and the beats must carry the slots in the
order in which they completed. The scoreboard checks each result's data and
destination as in every run, and the receivers check framing and credits.

Each of the four rotations has two cases, one at ``THRESHOLD`` 2 and one
at 3 or more. Every pair of a slice and an egress lane therefore sees runs
that leave as packets of more than one length at both settings, with at
least two offers waiting. Egress lane n takes the runs after the four
single results from the list below, starting at its entry n and going
round. The cases run in the order of the table, which also shows the
expected packets on egress lane 0.

======== ========= ====================== ===========================
Rotation THRESHOLD Runs after the singles Packets on egress 0 (beats)
======== ========= ====================== ===========================
0        4         3 1 2 4 2              1 1 1 1 3 1 2 4 2
0        2         3 1 2 4 2              1 1 1 1 2 1 1 2 2 2 2
1        3         2 4 1 3 2              1 1 1 1 2 3 1 1 3 2
1        2         3 1 2 4 2              1 1 1 1 2 1 1 2 2 2 2
2        8         5 1 2 4                1 1 1 1 4 1 1 2 4
2        2         3 1 2 4 2              1 1 1 1 2 1 1 2 2 2 2
3        3         2 4 1 3 2              1 1 1 1 2 3 1 1 3 2
3        2         3 1 2 4 2              1 1 1 1 2 1 1 2 2 2 2
======== ========= ====================== ===========================

The bench prints the packet lengths of every lane for each case. The check
was seen to fail on two copies of the design, while every earlier part of
the run passed on both. In one, every queued offer of the egress scheduler
took the length of the newest offer. Packets of 5 and 6 beats then left at
``THRESHOLD`` 4 and results were lost. In the other, the result queue
inverted the write condition of the flag that marks a result with the same
destination as the one before. The runs then left as packets of 4 beats at
``THRESHOLD`` 4 (1 1 1 1 4 4 4 on every lane), with results under the
wrong destination.

While slice n sent to egress lane n alone, the top's sign-off mutant check
left two faults alive on pairs that the phase never used. One loads the
length of slice 2's offer at queue position 1 of egress lane 3 in every
cycle (``rtl/egress_scheduler.sv``, line 109), and the other inverts the
write condition of slice 3's same-destination flag for a lane other than
lane 3 (``rtl/result_queue.sv``, line 96). The onebeat run catches both
with the rotations. The check then reads 96.7% of its draw and 95% of its
control draw (was 85%), and its only survivors are the two equivalent
faults of section 6.1. The rotations add 448 cycles to the run, which now
takes 9,023.

4.4 Flush timer and run length
------------------------------

The interface specification measures the flush timer from the oldest chunk
of a run that is not yet closed (section 5.3). The bankconflict run checks
this on every ring of every slice with a steady trickle. ``FLUSH_TIMER`` is
256 and ``THRESHOLD`` 16, and each ingress lane sends one chunk every 3
cycles to destinations in turn, for 4 rounds of 64, lane n starting at
destination 16 n. Every ring then gets a chunk every 192 cycles, so each
run closes by its timer after one or two chunks and never at the threshold.
The delay of a chunk is its end-to-end time minus that of a lone chunk at
``THRESHOLD`` 1, plus one, as in the other timer checks. Once every chunk
has left, the largest delay must not exceed 256 + 64 + 128 cycles. The 128
cycles allow for the egress queue of the packets that close in the same
scan round. The design reads 349 to 359 over six seeds. A ring that took
its stamp from its newest chunk would stay open as long as the trickle
lasts, and its oldest chunk would leave about 880 cycles after its write.

The length of the packet that follows a grant is checked in 16 rounds with
``THRESHOLD`` 4 and ``FLUSH_TIMER`` 32, while the egress receivers hold
their credits. In round r every slice receives 4 + k chunks for each of
destinations 4r to 4r + 3, one destination on each egress lane, with
k = 1 + (r mod 3). Four chunks close at the threshold and k close by the
timer. Each egress lane then gets exactly the credits of the round's beats,
4 x (4 + k). The ring is the only one of its lane in the slice that holds
chunks, so the slice builds its next offer on that lane from the ring's
remainder right after the grant. Each ring must leave as a packet of 4
beats followed by one of exactly k beats. A packet that kept the length of
the one before would carry entries past the ring's tail, which the
scoreboard also reports as unexpected beats.

4.5 Run length and lane use
---------------------------

With ``FLUSH_TIMER`` 0 every dispatch packet must hold exactly
``THRESHOLD`` chunks, and the inorder run fails a packet of any other
length. At ``THRESHOLD`` 4, 8 and 12, lane 0 sends ``THRESHOLD`` chunks to
one ring, then idles six cycles and sends twice as many, on ring 21 and on
rings whose next entry lies in each of the four banks. Then, at every
``THRESHOLD`` from 2 to 15, every lane sends two runs to each of eight
destinations in a random order. Every chunk must leave with the timer off.

In the rotating pattern lane n sends destination (k + n) mod 64 in cycle k
at ``THRESHOLD`` 7. Every ring closes a run of 7 every 448 cycles, all of
them in the same 64 cycles, and each egress lane then has exactly one beat
a cycle to send until the next such burst. The rings absorb a shortfall at
egress for about 2,000 cycles before they stop the ingress lanes, so the
ingress beats are counted over 1,000 cycles after 3,000 cycles of warm-up.
The rate must be 4,000 milli-beats per cycle. The beats sent at egress in
the window are printed with it.

After its one-beat backlogs the onebeat run has uniform backlogs at
``THRESHOLD`` 3, 5, 6 and 7, lengths that do not divide a frame of 32
cycles. Receivers of 32 entries
hold their credits while every lane sends two runs to each of the 64
destinations in a random order, so that every ring of every slice holds two
closed runs. Once the receivers return their credits, every egress lane
must carry a beat in every cycle of a window of 48 x ``THRESHOLD`` cycles,
which the backlog covers.

The run ``result_lanes``, a thirteenth run outside the twelve of the
sign-off testbench, has each lane send returns to 16 slots of its own
slice at random, never one slot twice in a row, at ``EXPECTED_COUNT`` 2, 4
and 8. Each return's destination is drawn from those that ``DEST_MAP``
sends to the lane's own egress lane, to it and the next one, or to all
four. Receivers have 16 entries and return every credit at once. Every
slice must accept at least 125 x ``COMBINE_LANES`` milli-returns per cycle
over 300 cycles after 150 cycles of warm-up, that is one return a cycle
with eight lanes and 250 with two. ``make result-lanes`` runs it in the
simulator, and the continuous integration runs it as a step of its own.

4.6 Short resets and the expected count
---------------------------------------

The lane_resets run ends with short lows of ``up`` and ``ready``, checked
by the lane models of section 1.2 and by ``OVERRUN_BEATS`` and
``EGRESS_ABORTS``. The phases are listed below.

======================== ===================================================
Phase                    Drive and judgement
======================== ===================================================
Short sender resets      Each sender sends 16 dropped beats at full rate, so
                         that a credit returns in every cycle. ``ig<n>_up``
                         is low for one cycle, from 3 cycles before the last
                         beat to 3 cycles after it, and for two and three
                         cycles from one before to one after. The sender
                         must never hold more than 8 credits.
Ninth credit             Behind an egress lane that holds its credits, one
                         ring and its slice are filled (24 chunks) while the
                         sender keeps its 8 credits. ``ig<n>_up`` is then
                         low for one cycle, 0 to 7 cycles after the last of
                         these chunks, with 9 more chunks to send. Every
                         chunk must leave and ``OVERRUN_BEATS`` stays 0.
Egress cuts              An 8-beat packet waits for the 8 credits of its
                         receiver, and its first beat comes 17 cycles after
                         the first credit (measured first). ``eg<n>_ready``
                         is low for one cycle in each cycle from the one
                         before the first beat to the last beat, for two and
                         three cycles from three places, and for 2 to 6
                         cycles from the seventh and the last beat. No beat
                         of the cut packet may follow, no beat may come
                         without a credit, and ``EGRESS_ABORTS`` must read 1
                         after each cut.
======================== ===================================================

The registers run ends with ``EXPECTED_COUNT`` written to 1 from 2 and from
3 while the first return to an idle slot is on its way on lane 0. The
return leaves from 6 cycles before to 12 cycles after the write is
presented, so that the write's handshake falls from 6 cycles before to 12
cycles after the return's cycle, 4 and 5 among them. The bench then holds
to the one order that the response names. Answered OKAY, the slot must
complete on that return alone with its value, and a second return of the
old generation is stale. Answered SLVERR, the slot completes on the returns
that the old count needs, with their sum.

5. Four-state reset check
=========================

``tb/a2a_xcheck_tb.sv`` (module ``a2a_xcheck_tb``) runs in the four-state
simulator through the make target ``xcheck``. It drives every input of
``a2a_top`` to a known value from time 0, holds ``rst_n`` and ``axi_rst_n``
low for 16 core cycles, the specified minimum, and releases both together.
From the first cycle after the release to the end of the run it checks at
every falling edge of ``clk`` that each control output below is 0 or 1.

The control outputs checked are listed below.

========== ==================================================================
Interface  Outputs
========== ==================================================================
Ingress    ``ig<n>_ready``, ``ig<n>_credit``
Egress     ``eg<n>_up``, ``eg<n>_valid``, ``eg<n>_sop``, ``eg<n>_eop``
AXI4-Lite  ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``,
           ``s_axi_arready``, ``s_axi_rvalid``, ``s_axi_bresp``,
           ``s_axi_rresp``
========== ==================================================================

The data outputs (``eg<n>_data`` and the other egress fields,
``s_axi_rdata`` and ``pt_out_*``) and ``scan_out`` are not checked.

The run lasts about 1,250 cycles. The senders raise ``ig<n>_up`` and the
receivers ``eg<n>_ready`` at the release, and 200 cycles pass without
traffic. Writes of ``THRESHOLD``,
``EXPECTED_COUNT`` and ``CONTROL``, a read of ``ID`` and a write to an
unmapped address follow, and then 300 cycles of random beats of every type
on all four lanes. A core reset of 16 cycles comes in mid-traffic, an AXI
reset of 16 cycles alone 100 cycles later, and then more accesses and
traffic. The senders keep to their credits and the receivers return a credit
for every beat. The first unknown output ends the run with ``BENCH FAIL``,
its name and its cycle. Otherwise the run ends with ``BENCH PASS`` when
beats have left the engine and every AXI access was answered.

The check was seen to fail on a copy of the design with the reset of
``s_axi_bvalid`` removed, in the first cycle after the release. Note that
the simulator takes the else branch of an ``if`` whose condition is
unknown. A register that is loaded with a constant outside reset can
therefore become known without its own reset, and this check does not find
such a missing reset. The main testbench's checks during reset do, when the
register drives a port.

6. Limits
=========

The bench has the following known limits.

* Order between lanes, between slices and between results and dispatch
  packets is not checked, because the specification leaves it free. The
  round-robin order of the allocator and the rotating order of the
  scheduler are not checked either. A slice's round robin among full runs
  is checked in one case, three rings of one lane in one slice.
* ``THRESHOLD``, ``FLUSH_TIMER`` and ``DEST_MAP`` are changed only while no
  packet of the affected kind is pending, so a change in mid-traffic is not
  exercised.
* The rule that events of the cycle in which a counter is cleared count
  after the clear, and the rule that a read returns the value of the cycle
  in which it is performed, are not checked to the cycle.
* A transaction accepted just before an AXI reset is checked to be
  performed, but a write performed twice cannot be told from one performed
  once with the registers of this map.
* The in-reset checks start 14 cycles into a core reset, so a design that
  keeps a port open for up to 13 cycles after ``rst_n`` falls passes.
* The bench cannot see the bank that a chunk is written to. The latency
  figures rest on the bank mapping of the specification.
* Integer-valued traffic checks results exactly but exercises little of the
  rounding logic. Rounding, special values and subnormals are covered only
  by the model's vectors in the combine run.
* The dispatch rate under bank collisions (the bank 0 pattern) is printed
  but not bounded, because the specification bounds only the all-to-all
  rate and the write latency without contention.
* A lane's rate is not bounded while several lanes send returns to one
  slice, because no figure is specified for it, except for the lane whose
  dispatch chunks must pass its returns (section 4.1). With 20% returns to
  slice 1, 30% dropped beats and the rest dispatch chunks on every lane, the
  lanes reached between 991 and 1,000 milli-beats per cycle over six random
  sequences, so an exact bound would fail on the design itself.
* At fewer than eight lanes the same-slot rate check applies the rule of
  one extra cycle as written. A copy of the design built with four lanes
  takes such returns at 500 milli-returns per cycle, where the check
  expects 333, because a return there already takes two cycles.
* The trickle check allows 128 cycles of egress queueing beyond the timer
  window, which the specification does not bound. A stamp that is late by
  less than that is caught only by the rings written twice, with their
  allowance of 64 cycles, and only in slice 0.
* The packet after a grant is checked at ``THRESHOLD`` 4 with remainders
  of 1 to 3, each ring with one remainder, and only where the ring is the
  only one of its lane that holds chunks.
* The sign-off mutant draw of the slice leaves one survivor in control
  logic, the clock-gate enable of a combine lane's product register stuck
  at 1, with 19 of 20 caught. The operand register reads the product
  register only at the edge after its load, so the extra loads change
  power only.
* Each run follows one random sequence, and the two simulators draw
  different ones. The all-to-all workload figure depends on the sequence.
* The checks were seen to fail on bad input: the workload run with an
  unbalanced random ``DEST_MAP`` (3,096 milli-beats per cycle), the onebeat
  run on the design's own behaviour, the registers run on a changed reset
  value, the result checks on a design that sent a result with a wrong
  destination, the combine run with one result bit flipped in a copy of the
  vectors, the combine bound with one sender stalling 3% of cycles (966 at
  eight lanes), the four-state reset check as stated in section 5, and
  copies of the design with single faults in the slice (an exponent bit
  after a rounding carry, an inverted sticky bit, a product overflow bound
  moved up by two, a flush deadline that never wraps, a lost result credit,
  a bank read with no beat, a round-robin pointer that moves while its lane
  waits, a flush stamp reloaded on every write, a run length kept at
  ``THRESHOLD`` after a grant, a ring head bit stuck at 1 in one slice's
  offers to one lane, and bit 8 of one ring's flush stamp inverted). The
  stamp reload and the kept run length on one ring alone fail the
  bankconflict run on each of the 64 rings in turn, the stamp in both the
  trickle and the rings written twice, and the run length in the packet
  after a grant. The packet lengths after a grant were also seen to differ
  on the design itself when each lane got 16 credits more than a round's
  beats, so that full runs left before logging began.
* The top's sign-off mutant check leaves two survivors that no test can
  kill, because neither changes the ports under any legal traffic
  (section 6.1). They are a dispatch FIFO's ``store`` stuck at 1 in the key
  taken with the head (``rtl/write_port_fifo.sv``, line 151) and a queue
  manager's reset clear of ``offer_lane`` removed
  (``rtl/queue_manager.sv``, line 267).
* The slice's sign-off mutant draws of releases 1.4 and 1.5 leave a
  survivor in the closing of two writes of one ring in one cycle: the 1
  that such a close adds to the ring's closed count made 3
  (``rtl/queue_manager.sv``, line 194). The inorder run passes with it. No
  test for it was written.

6.1 Mutant survivors
--------------------

The top's sign-off mutant check of run 21 passed at 90% of its draw
(control 95%) and named four survivors. Each was written by hand into a copy
of the RTL and armed in the named instance alone. Every bench run was made
on each copy in both simulators, in the sign-off's with the random start
state of its mutant runs. Before the checks of sections 4.1 and 4.2 were
added, every run passed on all four copies. The results with the present
bench are listed below.

=========================================== ==================================
Fault in the copy                           Result
=========================================== ==================================
``beat_bank[1]`` stuck at 1 in bank 3's     latency fails in its second trial:
read of ``u_slice0.u_read_path``            slice 0's write to bank 3 beside a
(``rtl/read_path.sv``, line 144)            read of bank 1 takes 20 cycles end
                                            to end, 19 alone
``behind_request[1]`` stuck at 1 at         combine fails: lane 0 takes 805
position 0 of ``u_allocator``               to 813 milli-beats per cycle
``.g_second_input[0]``                      beside the busy return port
(``rtl/round_robin_arbiter.sv``, line 27)
``store`` stuck at 1 in ``key_if_take`` of  every run passes
``u_slice0.u_dispatch_fifo``
(``rtl/write_port_fifo.sv``, line 151)
reset clear of ``offer_lane`` removed in    every run passes
``u_slice1.u_queue_manager``
(``rtl/queue_manager.sv``, line 267)
=========================================== ==================================

The first fault reads bank 3 whenever bank 1 is read, which delays a write
to bank 3 in that cycle by one cycle. The second stops lane 0 from moving a
dispatch chunk in the second iteration whenever its input priority is off
the dispatch queue, so the lane idles in every cycle in which its return
loses the output stage.

The sign-off's bench, coverage and mutant checks were then run on the RTL
of run 21 with the present bench. The mutant check catches 29 of the 30
drawn (96.7%, was 90%) and 19 of 20 in control logic, and names only the
two equivalent faults below as survivors. Line and branch coverage stay at
99.1% and 98.6%. The twelve runs take 12.6 s together in the sign-off's
simulator against 13.0 s in run 21, with the latency run at 1.8 s (was
1.0 s) and the combine run at 1.9 s (was 1.8 s).

In release 1.2's whole runs (run 27) the slice's mutant check caught 30
of 30 (control 19 of 20, survivor 109, the clock-gate enable above) and
the top's 29 of 30 (96.7%; control 19 of 20), with survivors 3 and 94,
the two equivalent faults below. Coverage was 99.0% of lines and 98.6%
of branches at the slice and 99.1% and 98.6% at the top.
Release 1.3's whole runs (run 31) gave the same figures at both levels.
In release 1.4's whole runs (run 33) the slice's check caught 29 of 30
(survivor 29, above; control 19 of 20, survivor 110, the clock-gate
enable) and the top's 29 of 30 (control 19 of 20, survivors 3 and 95, the
two equivalent faults below). Coverage was 99.0% of lines and 98.6% of
branches at the slice and 99.1% and 98.7% at the top, and the twelve runs
took 20.3 s. In release 1.5's whole runs (run 34) the slice's check caught
29 of 30 (survivor 28, the closing above; control 19 of 20, survivor 108,
the clock-gate enable) and the top's 29 of 30 (control 19 of 20,
survivors 3 and 97, the two equivalent faults below). Coverage was 99.1%
of lines and 98.7% of branches at the slice and 99.2% and 98.8% at the
top.

The two faults that survive are equivalent. The dispatch FIFO's fault
changes the head key register only when the last stored entry is taken with
no arrival behind it. The FIFO is then empty, its key output comes from the
input register, and the key register is loaded again from the first arrival
that is stored, so the wrong value never reaches ``head_key``. An induction
proof of the FIFO with the design's and the fault's key registers side by
side found no difference at ``head_key``, under the rule that a full FIFO
takes no arrival. That proof was run on a copy outside the repository and is
not kept with it, so it cannot be repeated from this checkout.

The queue manager reads a ring's ``offer_lane`` only for a grant of the
ring's offer and for the length of the offer that follows it. Both are used
only while the ring is offered, and ``offered``, which reset clears, is set
at the edge that loads ``offer_lane``. The earliest grant of an offer
reaches the queue manager two edges after that, when the length has been
computed from the new lane, so a lane kept from before a reset is never
used.
