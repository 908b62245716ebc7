.. ===========================================================================
.. 03_slice_placement.rst : first placements of the slice
.. ===========================================================================

===============================
Run 03: slice placement at SS
===============================

The slice was taken through floorplan, power grid, scan swap, global
placement, scan stitching, repair and detailed placement at SS with 5%
OCV and ideal clocks. The outline came out at 138.240 x 207.360 um (80
sites by 24 double rows, aspect 1.50) at 61% starting utilization, with the
macro columns at x = 0, 26.784, 53.568 and 72.144 um and a logic band of
47.5 um along the spine edge.

The first placement missed by 183 ps. Allowing setup repair to swap pins
and rebuild logic, not only to size and buffer, took the same netlist to
-83 ps. The remaining worst paths are long logic with little wire (15 to
21 cell stages and 1 to 13 ps of wire each), so their cause is the RTL:

* the BF16 product stage in the combine lanes,
* the FP32 add stage and its forwarding,
* the flush timer's expiry check,
* the result queue's eligibility,
* ``cfg_expected`` fanning out to the 256 slot entries,
* the dispatch pop fanning out to the 64 rings.

========================= ============ ============ =========== ========
Placement                 WNS (ps)     TNS (ns)     Cells       SLVT
========================= ============ ============ =========== ========
size and buffer only      -183         n/a          n/a         n/a
with logic rebuilding     -83          -74.5        67,803      10.8%
RTL of commit 4576c2b     -88.3        -77.6        67,803      10.8%
========================= ============ ============ =========== ========

Global route of the earlier netlist showed no real overflow: nine gcell
edges over the reduced capacity, all at the pin edge and none at the macro
exits, with 35.6% usage. The RTL fixes for the listed paths follow in the
next slice run.
