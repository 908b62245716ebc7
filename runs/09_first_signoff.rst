.. ===========================================================================
.. 09_first_signoff.rst : first whole sign-off of both levels
.. ===========================================================================

=====================================
Run 09: first sign-off of both levels
=====================================

Both levels were built from commit d1b93c9 with ``make ECO=1 a2a_top.gds``
and judged by whole runs of the sign-off command, the slice first (34
minutes) and then the top (63 minutes, of which the top's DRC took 41).
The slice is judged on its own layout, the top on the slices' abstract and
Liberty views, with the slices simulated as RTL.

The checks below passed at both levels: lock, design, bench, size,
placement, grid, macros, routing (0 router markers), parasitics, corners,
constraints, exceptions, SDC, equivalence, RTL match, DRC and LVS (ASAP7
has no LVS deck, so metal and vias were traced to the cell pins), power,
and at the top the ten bench goals. The slice also passed gate simulation
and crossings. The misses are listed in the table with their figures.

========= ============= ============================================= ==================
Level     Check         Figure                                        Cause, next step
========= ============= ============================================= ==================
slice     slack         setup -0.73 ps at SS, 9 endpoints             slot macro mask
slice     clocks        port registers 56.9 ps from the mean at SS    SRAM pins on leaves
                        (limit 32), clock slew 134.6 ps at TT (60)
slice     electrical    scan enable slew 0.617 ns (limit 0.32)        no buffer tree
slice     ir            VDD 0.91%, VSS 1.79% (limit 0.3%)             sparse M5 straps
slice     mutants       24 of 30 caught (85% needed)                  tests added
slice     structure     51 unread tag bits not listed                 listed
slice     coverage      test=lane_resets abort bound                  bench bound fixed
top       slack         setup -32.6 ps, pt_in_data[139] to the west   input hop
                        station; minimum period of the slice view
                        short by 1.1 ps
top       clocks        port registers 35.1 ps from the mean (32)     egress leaves
top       electrical    scan enable slew 0.338 ns (limit 0.32)        no buffer tree
top       ir            VDD 1.92%, VSS 1.93% (limit 1.7%), fed over   bumps not given
                        17 M9 pin shapes
top       gatesim       RTL assertion at time 0 in every run          reset guard added
top       mutants       25 of 30 caught; control draw 95%             tests added
top       structure     AXI response bit 0, address bits [1:0]        listed
top       crossings     shift-mode reset entry matched nothing        entry removed
both      record        no row in runs/signoff.csv                    first recorded run
top       levels        the slice run failed                          follows the slice
========= ============= ============================================= ==================

The slice has 67,095 synthesized and 88,964 placed cells, 13,873 um2 of
cells in a 141.7 x 216.0 um outline (71.6% utilization), and draws
148 mW at the workload. The top has 31,105 synthesized and 56,318 placed
cells of its own, a 357.7 x 473.9 um die, and 298,460 cells over all
levels; it draws 642 mW.

The fixes marked in the table were made after this run. The structure,
crossings and gate-simulation fixes of the top and the coverage and
structure fixes of the slice were confirmed by runs of those checks
alone. The flow changes of runs 07 and 08 (SRAM clock buffers, port
leaves, M5 grid, scan enable tree) were judged on the slice by a partial
run on commit e3ff883 (run 10).
