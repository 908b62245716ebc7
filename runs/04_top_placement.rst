.. ===========================================================================
.. 04_top_placement.rst : first placements of the top level
.. ===========================================================================

=============================
Run 04: top placement at SS
=============================

The top was floorplanned with the slice's placed abstract (138.240 x
207.360 um) and placed at SS with 5% OCV and ideal clocks. The die is
350.784 x 456.576 um, with a 60.48 um spine, a 14.976 um channel, west and
east margins of 6.912 um and north and south margins of 13.44 um.

Three causes were found and fixed in the floorplan and constraints:

* The router put the pass-through hops mostly on M2, which has twice the
  resistance of M4. One net ran about 136 um on M2 and missed by 154 ps.
  M2 is now closed outside the spine, and more bits run in the north and
  south margins, which grew from about 8 to 13.44 um.
* ``scan_out`` with a 320 ps functional budget missed by 270 ps, from the
  slice's clock-to-scan-out and the wire across the die. Functional mode
  now leaves the scan ports a 32 ps budget, and shift mode times them.
* The scan swap re-created every flop outside its fence, so 125 flops of
  the west station and 78 of the east one landed on the wrong side of the
  spine's centre line. The swap now keeps each flop in its group; a run
  with that change had every station flop in its own half.

============================== ========== ========== =================
Run                            WNS (ps)   TNS (ns)   Overflow (edges)
============================== ========== ========== =================
placement, M2 open             -154       n/a        n/a
placement, M2 closed           +10.9      0          n/a
global route                   -0.5       -0.0005    17, all in spine
global route, fences kept      -13.6      -0.050     39, spine ends
============================== ========== ========== =================

No overflow was seen in the channel or the margins. The remaining global
route miss is one pass-through output hop (``pt_out_data[369]``), where the
port buffer in the spine drives about 145 um of wire alone. The overflow
at the spine's north and south ends lies where the ingress and egress pins
meet the pass-through corridors.
