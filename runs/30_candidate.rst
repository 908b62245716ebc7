.. ===========================================================================
.. 30_candidate.rst : a release candidate whose slice missed its drop
.. ===========================================================================

==================================================
Run 30: a release candidate whose slice missed its drop
==================================================

Commit 2545e77 was cloned afresh and ``make signoff`` was run in it with
``build/`` a plain folder. The first invocation built both levels to GDS
(806 s) and was stopped nine minutes into the slice's sign-off, because
it ran without ``SIGNOFF_FLAGS=--record``: the record check would have
compared the run with release 1.2's figures in ``runs/signoff.csv``. The
second invocation, in the same folder, found the layouts current and ran
the slice's sign-off whole. It failed on one item::

    FAIL  ir           1 of 2 items passed, 1039 s
            fail drop/VDD: 0.33457 % (at most 0.3), 2.34 mV at clkbuf_leaf_13_clk (25.11, 171.72)
    SIGNOFF FAIL a2a_slice (not signed off): 27 passed; failed: ir

Every other check passed: setup +8.1 ps, hold +9.2 ps, port registers
within 13.9 ps of the mean, 112.8 mW, VSS 0.1777%. The run was stopped
during the top's sign-off, since the slice had to change.

The slice and the top's synthesis equalled builds x25 and x37 of run 29
byte for byte, and the top's final DEF equalled x37's.

1. Cause
========

``clkbuf_leaf_13_clk`` (BUFx12f, SLVT) drives six clock gates, two leaf
buffers and the clock buffers of three SRAMs (banks 1 and 3 and slot
macro 2), which the port-leaf balance had lifted onto its net to clock
them 30 ps ahead of the mean (``macro_clock_offset``). Their wires run
some 45 um from the buffer to the macros, so the buffer switches far
more capacitance than a leaf does, at twice the clock rate. The flow's
own analysis had named the same buffer as the slice's worst VDD node
(0.374%, build x7 of run 29), and sign-off on build x5, whose lifts fell
elsewhere, had read 0.2753%.

2. Fix
======

The SRAMs are clocked at the mean again (``macro_clock_offset`` 0),
which makes no lift. Built so (build x38, not signed off), the slice holds
2,800 hold buffers, 1,050 of them on the SRAMs' inputs where the early
clocks had needed 224, with setup +8.5 ps and hold +10.8 ps in the final
stage. The release record is run 31.

3. Not checked
==============

The top's sign-off of this candidate did not finish. Build x38's drop
was not judged before the release run started.
