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
file and reads only the combine vectors in ``tests/cases/``.

The bench is made of the parts listed below.

================================ ============================================
File                             Contents
================================ ============================================
``tb/a2a_tb.sv``                 clocks, resets, design, test programs
``tb/a2a_tb_pkg.sv``             scoreboard, slot tracker, register mirror
``tb/a2a_ingress_sender.sv``     credit-based sender of one ingress lane
``tb/a2a_egress_receiver.sv``    receiver, credit issue and packet checks
``tb/a2a_axi_master.sv``         AXI4-Lite master and handshake checks
``tb/a2a_passthrough_checker.sv`` random pass-through data and delay check
``model/a2a_model.py``           reference model of the combine arithmetic
``model/make_vectors.py``        writes the combine vectors
``tests/test_model.py``          unit tests of the model
================================ ============================================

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
cycle c from cycle c + 1 on, restarts from zero while ``ready`` or its own
``up`` is low, never holds more than 8 credits and, unless told to stall,
sends a beat in every cycle in which it has a credit. It checks that the
first credit comes at most 4 cycles after ``up`` and ``ready`` are both
high.

Each egress receiver has a buffer of 64 entries (8 in the backpressure
run), frees one entry a cycle and issues one credit a cycle for every free
entry not yet credited, while ``eg<n>_up`` and its own ``ready`` are high.
It forgets its credits when ``eg<n>_up`` falls or when it is reset. A beat
that arrives with no credit outstanding fails the run (credits
overdrawn). The receiver also checks the framing of every packet: ``sop``
on the first beat only, ``eop`` on the last, ``valid`` in consecutive
cycles, ``dest``, ``src`` and ``kind`` constant, no more beats than
``THRESHOLD``, ``slot`` 0 on dispatch beats, ``src`` equal to the slot's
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
clock-gate cell. The bench marks its pure BF16 helper functions with the
simulator's ``no_inline_task`` comment, because inlining them into every
test program made the C++ build take over ten minutes.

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
the range, flushed subnormal inputs and results, exact cancellation, signed
zeros, infinities and NaN. A wrong value fails these tests: with the
rounding to BF16 changed to round half up, one test fails, and with the sign
of an exact cancellation changed, two fail.

``model/make_vectors.py`` writes ``tests/cases/combine_ops.hex`` (490
returns in six groups, with expected counts of 1, 2, 3, 4 and 8) and
``tests/cases/combine_results.hex`` (189 results). The groups cover
normal values, eight-return sums with wide exponents, special values at an
expected count of 1, one slot hit back to back, fully random bit patterns
with each slot used twice, overflow to infinity, opposite infinities, tiny
cancellations, reuse of a slot, surplus returns, stale generations and
returns while combining is off (28 stale returns in all).

3. Runs
=======

The bench has twelve runs, selected by ``+test=NAME``. Every run ends with
``BENCH PASS`` or with ``BENCH FAIL`` and a reason. A watchdog ends a run
that passes 60,000 cycles.

============== ==============================================================
Run            What it checks
============== ==============================================================
workload       Uniform random destinations on all four lanes with a random
               ``DEST_MAP``, senders and receivers answering at once. The
               rate over 3,000 cycles after 1,000 cycles of warm-up must be
               4,000 milli-beats per cycle. This run is the power workload.
inorder        Destinations 0 to 63 in turn on every lane, at 4,000
               milli-beats per cycle. Then, right after a core reset,
               ``THRESHOLD`` 1 with destinations 0, 1, 2 ... on lane 0 at one
               chunk a cycle and then on all lanes, so that every chunk is
               read just after its write.
combine        The model's vectors, bit-exact. Then the return rates of each
               slice at eight returns a slot: all slots different, two slots
               alternating and one slot back to back. Then returns from every
               lane spread over every slice, reporting the rate per slice.
latency        Write and read latency at every bank of every slice, and the
               pass-through delay over random data, across a core reset and
               an AXI reset.
onebeat        A uniform backlog of one-beat dispatch packets must keep every
               egress lane busy in every cycle. One-beat results (expected
               count 1) must leave as fast as the slices take returns.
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
               16-beat packet, counted in ``EGRESS_ABORTS``, with no beat of
               the cut packet afterwards and later traffic intact.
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
               and counters cleared by a write.
bankconflict   Every write and read of every slice on bank 0 with
               ``THRESHOLD`` 1, with no data lost. A full ring with its egress
               lane starved, past which returns of the same lane still pass.
               The flush timer window at three settings, and a timer of 0
               that never closes a run.
============== ==============================================================

Each reset case also checks an access in the first cycle after the reset ends:
an AXI read or write, and beats from senders that still hold a backlog.

4. Figures
==========

The bench prints the figures below. Each comes from the design's behaviour
at the pins.

=================================== ========= ================================
FIGURE                              Run       Measurement
=================================== ========= ================================
dispatch_milli_beats_per_cycle      workload  ingress beats in 3,000 cycles
combine_lanes                       combine   from the slowest slice's rate
combine_milli_beats_per_cycle       combine   lowest slice, lowest stream
write_latency_cycles                latency   largest over 16 banks
write_latency_spread_cycles         latency   largest minus smallest
read_latency_cycles                 latency   largest over 16 banks
read_latency_spread_cycles          latency   largest minus smallest
passthrough_latency_cycles          latency   delay of pt_out behind pt_in
cycles                              every run cycles simulated
=================================== ========= ================================

4.1 Throughput
--------------

Dispatch throughput is the number of beats accepted on the four ingress
pins in a window of 3,000 cycles, after 1,000 cycles of warm-up, times 1,000
and divided by the window. A scheduler that lost 2% would read 3,920.
``THRESHOLD`` and ``FLUSH_TIMER`` keep their reset values (8 and 1,024
cycles). A ring then receives a chunk about every 64 cycles, so every run
closes at ``THRESHOLD`` before its timer expires. At the end of a run the
bench sets ``FLUSH_TIMER`` to 64 cycles to drain the rings.

The combine rates are measured in windows of 1,000 cycles after 300 cycles
of warm-up, with each lane sending returns to its own slice only and an
expected count of 8. The bench counts the returns that each ingress lane
accepts. In the stream of all different slots, a lane rotates over eight
slots that start 0 to 7 returns apart, so that exactly one slot completes
every eight returns and the result queue is never the limit. The second
stream alternates between two slots.

A return takes 8 / ``COMBINE_LANES`` cycles, so the slowest slice's rate r
in the stream of all different slots gives ``combine_lanes`` as 8r, rounded
to the nearest integer. Only lane counts that divide 8 give a rate that
identifies them exactly. ``combine_milli_beats_per_cycle`` is the lowest
rate over the four slices and the two streams. The run fails if it is more
than 5 below 125 times the lane count, and if back-to-back returns to one
slot are not accepted at 1,000 L / (8 + L) milli-returns per cycle within
10, that is one cycle later than otherwise.

4.2 Latency
-----------

After reset, entry 0 of ring d lies in bank d mod 4, and dispatch chunks
from lane n go to slice n. Sending the first chunk of ring b from lane n
therefore writes bank b of slice n, and the bench covers all 16 banks with
destinations 0 to 3 (read latency) and 4 to 7 (write latency) on lanes 0 to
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
specification's figures E is 19.

The pass-through delay is the number of cycles by which ``pt_out_data`` and
``pt_out_ctrl`` follow random values on ``pt_in_data`` and ``pt_in_ctrl``.
It is checked in every cycle of every run, across both resets in the latency
run, and must be exactly 2.

5. Limits
=========

The bench has the following known limits.

* Order between lanes, between slices and between results and dispatch
  packets is not checked, because the specification leaves it free. The
  round-robin order of the allocator and the rotating order of the
  scheduler are not checked either.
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
* The same-slot rate check assumes a lane count that divides 8.
* The checks were seen to fail on bad input: the workload and onebeat runs
  on the design's own behaviour, the registers run on a changed reset value,
  the result checks on a design that sent a result with a wrong destination,
  and the combine run with one result bit flipped in a copy of the vectors.
