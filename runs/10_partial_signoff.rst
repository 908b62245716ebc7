.. ===========================================================================
.. 10_partial_signoff.rst : slice checks on the changed back end
.. ===========================================================================

=====================================
Run 10: slice timing, power and drop
=====================================

The flow changes of runs 07 and 08 (a clock buffer for each SRAM, port
leaves pulled to the mean, the denser M5 grid, the scan enable tree and
the band for the write-port registers) were built at commit e3ff883 into
a separate build root and judged on the slice by the sign-off command's
parasitics, slack, clocks, electrical, power and drop checks alone. The
layout reproduced the flow run of record 08 exactly.

============================ ======================== =====================
Check                        Run 09                   Run 10
============================ ======================== =====================
setup at SS                  -0.73 ps, 9 endpoints    -8.9 ps, 49 endpoints
scan enable slew             0.617 ns, 115 pins       within limits
ports without a buffer       none                     8 (cfg_flush_timer)
static drop VDD / VSS        0.91% / 1.79%            0.61% / 0.57%
power                        148.2 mW                 passes
clocks                       fails, 56.9 ps skew      passes
============================ ======================== =====================

The drop now peaks at the slot macro ``u_combine.g_macro[2]``, whose own
grid still has the old sparse straps, so the macro grids are the next
step. The worst setup path runs from ``cfg_threshold[4]`` to the queue
manager over a net that the ECO left long. The ECO also removed the input
buffers of eight ``cfg_flush_timer`` pins, which the electrical check
requires. The clocks check passed: every port register now lies within
the bound of the mean, and the clock-pin slew at TT is within 60 ps.
