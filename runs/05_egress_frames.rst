.. ===========================================================================
.. 05_egress_frames.rst : egress frame fill and full runs first
.. ===========================================================================

====================================
Run 05: egress throughput by frames
====================================

Sustained dispatch with random uniform destinations reached only 3,097
milli-beats per cycle at ``THRESHOLD`` 8 and ``FLUSH_TIMER`` 256, against
the required 4,000. Frames lasted as long as their longest packet while
packets were of unequal length, so lanes idled at the end of each frame.

Three changes followed: a free lane and slice take another offer within
the frame if it ends by the frame's end, frames last at least 32 cycles,
and a slice offers runs that have reached ``THRESHOLD`` before shorter ones.
The table gives accepted and egress milli-beats per cycle over 4,000 cycles
after a 2,000-cycle warm-up, random destinations, one seed.

========== ============ ============= =============
THRESHOLD  FLUSH_TIMER  Before        After
========== ============ ============= =============
1          256          3960 / 3927   3960 / 3927
4          256          3678 / 3667   3971 / 3925
8          256          3097 / 3059   3484 / 3560
8          0            3847 / 3855   3807 / 3820
16         256          2716 / 2671   3500 / 3531
16         0            2625 / 2593   2601 / 2484
========== ============ ============= =============

With random destinations at 100% offered load the rings behave as a
critically loaded queue: a ring fills before most rings hold a full run,
and the dispatch port then waits for a full ring 15 to 30% of the time.
With the uniform all-to-all pattern, in which each lane visits every
destination once per 64 chunks, the bench measures 4,000. The random case
stays recorded here as a known limit; the flush timer's reset value was
raised to 1,024 cycles so that runs close on the threshold under load.
Latencies were unchanged (grant at w + 4, credit to grant in two cycles,
beats at G + 8).
