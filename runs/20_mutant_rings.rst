.. ===========================================================================
.. 20_mutant_rings.rst : one-ring survivors of the queue manager
.. ===========================================================================

======================================================
Run 20: one-ring mutant survivors in the queue manager
======================================================

The slice's sign-off mutant check, in run 14's sign-off of the slice, left
three survivors in control logic, 17 of 20 caught. Two were in the queue
manager, each in the logic of a single ring::

    104,control,survived,,"rtl/queue_manager.sv:222: 'unclosed[d] == 5'd0' stuck at 1
        in '(unclosed[d] == 5'd0) && (hit0 || hit1)', in the logic of u_flush_timer.stamp_load"
    108,control,survived,,"rtl/queue_manager.sv:295: 'closed_after > threshold' stuck at 1,
        in the logic of u_queue_manager.after_length"

In the mutated netlist the first drives the stamp clock gate of ring 36 and
the second loads ``after_length`` of ring 19. The RTL was not changed.

1. Cause
========

Mutant 104 reloads a ring's flush stamp on every write, so the ring closes
by the timer of its newest chunk instead of its oldest. The check on every
ring of slice 0 written twice should see that, but it counted arrivals from
its own start. The two later chunks of ring 30 from the check before it
arrived in its first cycles, so the count of 128 was reached while the
faulty ring still held its two chunks. The next step then turned the timer
off, and the chunks left only at the ``THRESHOLD`` 1 that follows. A debug
print added to the testbench of a copy with the fault on ring 17 showed
them leaving after the check had passed::

    bankconflict: rings written twice leave their oldest chunk within 268 cycles
    DEBUG cycle 8841 lane 1 dest 17 sent 7770 latency 1071

Mutant 108 gives the packet that follows a grant the length ``THRESHOLD``
whatever is closed. The length is built again from the closed count one
cycle later, so the fault shows only when the ring's remainder is offered
in the cycle right after the grant. That needs the ring to be the only one
of its lane in the slice that holds chunks, a case that the bench made for
ring 5 alone.

2. Fix
======

The bankconflict run gained two checks on all 256 rings and one repair,
described in the GOETHITE-A2A top-level verification, section 4.4:

* a steady trickle, one chunk every 192 cycles on every ring under a timer
  of 256 and ``THRESHOLD`` 16, with the largest delay of a chunk bounded by
  256 + 64 + 128 cycles once every chunk has left,
* 16 rounds in which each slice holds 4 + k closed chunks in one ring of
  each egress lane and the lanes get exactly the credits of those beats,
  after which every ring must leave as packets of 4 and k beats,
* the rings written twice wait until the scoreboard holds no chunk, not
  for a count of arrivals.

The run grew from 8,987 to 12,745 cycles and from 1.35 to 2.0 s. All
twelve runs together take 10.8 s, against 10.1 s before and the limit of
40 s.

3. Fault copies
===============

Each fault was put on one ring of ``rtl/queue_manager.sv`` in a copy of the
checkout outside the repository (``|| (d == R)`` added to the condition of
the stamp load or of ``after_length``), so that all four slices carry it.
Each copy ran the twelve runs through ``make signoff-bench`` with the bench
check alone (``BENCH_CHECKS="bench -j 1"``), in 98 to 111 s with the
build. The old bench was run on the same faults in a copy whose queue
manager takes the faulty ring from a plusarg.

The results are listed below.

================== ============= ============ ==============================================================
Copy               Old bench     New bench    First failure with the new bench
================== ============= ============ ==============================================================
unmodified         12 pass       12 pass      none (bankconflict: trickle 359, written twice 272)
stamp, ring 0      12 pass       11 pass      cycle 8172: a ring written twice closed 397 cycles ...
stamp, ring 17     12 pass       11 pass      cycle 8189: a ring written twice closed 397 cycles ...
stamp, ring 63     12 pass       11 pass      cycle 8235: a ring written twice closed 397 cycles ...
length, ring 0     12 pass       11 pass      cycle 9251: egress 0: unexpected dispatch beat src 3 dest 0
length, ring 17    12 pass       11 pass      cycle 9940: egress 1: unexpected dispatch beat src 0 dest 17
length, ring 63    12 pass       11 pass      cycle 11846: egress 3: unexpected dispatch beat src 2 dest 63
================== ============= ============ ==============================================================

Only bankconflict fails in each faulty copy. The bench stops at its first
error, so the same builds were run again with ``+max_errors=50`` to see the
trickle on its own. It closed the faulty ring 881 (ring 0), 895 (ring 17)
and 885 cycles (ring 63) after its oldest chunk, against the bound of 448.
With the kept length the round of the faulty ring ends with chunks that
the credits could not carry out, because the long packet spent them on
entries past the ring's tail.

The plusarg copy then ran bankconflict with each fault on each of the 64
rings in turn, two at a time, in 2 minutes 40 seconds for each fault. Every
one of the 128 runs failed. The stamp fault failed both the trickle and the
rings written twice on every ring, and ring 30 also the ring written three
times. The kept length failed the rounds of the packet after a grant on 63
rings. On ring 5 the older short-run check failed first, and the rounds
failed as well when the run was let go on.

The packet-length check itself was seen to fail on the unmodified design
when each lane was given 16 credits more than a round's beats. The next
round's full packets then left before logging began::

    BENCH FAIL cycle 9407: ring 4 of slice 0 left in packets of '{'h2} beats, expected 4 then 2

4. Sign-off mutant check
========================

The slice's mutant check was run once more after commit a1fa3cb, with
``-j 4`` on run 14's build root. It drew the same mutants, and its figures
are listed below.

============================== ================== ====================
Figure                         Before (run 14)    After (a1fa3cb)
============================== ================== ====================
All mutants caught             30 of 30           30 of 30
Control mutants caught         17 of 20           19 of 20
Mutant 104 (stamp, ring 36)    survived           caught, bankconflict
Mutant 108 (length, ring 19)   survived           caught, bankconflict
Time                           730 s, whole run   223 s
============================== ================== ====================

The remaining survivor is 109, the clock-gate enable of a combine lane's
product register stuck at 1, which this run did not address.

5. Not run
==========

The top's mutant draw, gate-level simulation and coverage were not run on
the new bench. CI runs the first and the last through ``make
signoff-bench``. The trickle bound rests on a queueing allowance of 128
cycles that the specification does not give, and the design's own figure
of 349 to 359 cycles was measured over six seeds only.
