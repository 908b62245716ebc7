.. ===========================================================================
.. 14_final_signoff.rst : sign-off of the layouts after run 13's fixes
.. ===========================================================================

==================================================
Run 14: sign-off of both levels after run 13's fixes
==================================================

Both levels were built from commit 2da7ea4 in build root exp10 (the
slice's rows one row short of its edges, the top's M8 and M9 mesh at
2.0 um) and judged by whole runs of the sign-off command with
``--record``, the slice first (29 minutes) and then the top.

1. Flow figures
===============

The flow's own final reports and the flat timing script gave the figures
below. Slack is at SS, hold at the worst of SS and FF.

=============================== =========== =========== ===================
Figure                          Slice       Top         Flat, both levels
=============================== =========== =========== ===================
Setup                           +1.1 ps     +4.3 ps     -15.4 ps at SS
Hold                            +13.2 ps    +3.8 ps     +29.4 SS, +5.4 FF
Port registers from the mean    15.4 ps     14.8 ps     18.6 ps (limit 32)
Router markers                  0           0
Cell area (um2)                 13,501      8,029
SLVT share                      14%         14%
=============================== =========== =========== ===================

Flat timing misses on a pass-through output. The east station drives
``pt_out_data[341]`` through six repeaters in the spine and then 145 um of
wire across the east slices with no cell, and the station's register is
clocked 21 ps after the reference register of the mean::

    u_passthrough_east.data_out[341]$_DFF_P_/CLK        453.75
    load_slew17402/Y (BUFx16f_ASAP7_75t_SL)             691.93
    pt_out_data[341] (out)                              752.20
    data required time                                  736.81   slack -15.4 ps

Shift mode passes at both corners with more than 490 ps of setup slack.

2. Slice sign-off
=================

SIGNOFF OPEN with 26 checks passed and the drop open, as in run 13:
setup +8.7 ps and hold +12.7 ps at sign-off, 148.3 mW, and a drop of
0.36% (VDD) and 0.34% (VSS) at the slot macro ``u_combine.g_macro[2]``
against the slice's share of 0.3%. The rows at the edges did not move
the drop.

3. Top sign-off
===============

The top's run (with ``-j 4``, after a first attempt that the machine's
memory limit stopped while a CI rehearsal ran beside it) passed lock, size,
structure, design, crossings, RTL match, parasitics, corners, placement,
coverage, grid, power, bench, equivalence, macros, routing, gate
simulation, clocks, constraints, exceptions and SDC; clocks failed only on
its own pending row, which now goes. The run was stopped in its DRC check,
106 of 346 windows in, for lack of time, so DRC, the mutant draw, levels
and record were not judged on this layout, and the top has no row in
``runs/signoff.csv``. It missed in four places:

* slack: setup -15.0 ps at SS from ``pt_in_data[320]`` into the west
  station, 6 of 26,694 endpoints, -36.2 ps in all; hold passes. The flow's
  own report gave +4.3 ps. The hop from the west pin to the station
  crosses the slice with no cell, driven by the port's assumed BUFx4, and
  the sign-off extraction gives that wire more delay than the flow's.
* electrical: ``input8530/A`` at 0.324 ns against 0.32 ns, the first cell
  after such a hop.
* ir: VDD 1.90% and VSS 2.01% against 1.7%, at (207.9, 459.3) and
  (149.4, 1.6), at the spine's north and south ends, beyond the outermost
  bump rows. The wider mesh did not lower the drop there.
* lvs: ``a2a_slice is not drawn as in its library``. The top's LVS takes
  a slice of one's own from a slice run whose DRC and LVS passed on the
  same GDS file. The slice's run of this record judged that file, but an
  early sign-off of the slice, started while it ran, emptied its folder,
  and the top found no such run. The slice cell in the top's GDS has the
  same shapes as the slice's own GDS, layer by layer and in each of its
  251 child cells, so this is a fault of the run, not of the layout.

4. Left alone
=============

The pass-through hops need a cell near the west and east pins, where the
channel and the margins hold no rows (review finding DR-11). The top's
drop is worst beyond the outermost bump rows, where a row of bumps or
straps along the die's north and south edges would serve. Neither was
tried in this run.
