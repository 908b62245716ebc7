.. ===========================================================================
.. 06_first_route.rst : first clock trees and routes of both levels
.. ===========================================================================

==================================
Run 06: first route of both levels
==================================

Both levels were taken through clock tree, global and detailed routing,
an ECO round on the routed database, final checks and the GDS merge, on
the RTL of commit fc3ff54. Setup is at SS with 5% OCV and extracted
parasitics, hold at the worst corner.

The slice's SRAM clock pins were taken off the tree builder and joined to
the nearest leaf of the register tree, so the macros share the flops'
latency (353 to 385 ps at SS). At the top, ``axi_clk`` first reached its
registers about 100 ps after its pin while ``clk`` needed about 600 ps to
reach the slices' view latency; a chain of buffers at the ``axi_clk`` pin
now brings the two mean arrivals within 10 ps, which took the top's
post-tree setup from -165.6 ps to +2.7 ps on the earlier RTL.

========= ========== ============== ========== ======== ========= ===========
Level     Stage      WNS / TNS      Hold       DRC      Antenna   Cells
========= ========== ============== ========== ======== ========= ===========
slice     place      +9.5 / 0       n/a        n/a      n/a       70,899
slice     cts        -5.0 / -0.009  +4.7       n/a      n/a       n/a
slice     route      -10.7 / -0.165 -9.9       0        0         n/a
slice     final      -5.9 / -0.017  +9.3       0        0         83,992
top       place      +16.3 / 0      n/a        n/a      n/a       n/a
top       cts        -67.6 / -9.9   -35.7      n/a      n/a       n/a
top       route      -70.2 / -11.0  -39.4      0        0         n/a
top       final      -46.0 / -12.6  +2.7       0        0         60,247
========= ========== ============== ========== ======== ========= ===========

Times are in ps and TNS in ns. The ECO round added 2,157 hold buffers in
the slice and cleared hold at both levels.

The top's remaining setup misses are spine outputs into the north slices
(``cfg_dest_map``, ``wr1_data`` and the scan inputs of ``u_slice1`` and
``u_slice3``), about 40 ps short: the long wires from the spine centre
meet the slice's view latency. The clock gates in the slice sit about
250 ps ahead of their registers, which costs enable paths into the return
register's gate. Port registers lie up to 57 ps from the mean arrival at
SS in the slice (41 ps at the top), against 30 ps. Hold repair at the top
added 8,790 buffers, whose cause was not found. Sign-off, DRC, LVS and IR
were not run on this pass.
