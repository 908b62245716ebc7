.. ===========================================================================
.. 16_stations_by_pins.rst : stations by their pins, bump lattice, scan order
.. ===========================================================================

=======================================================================
Run 16: pass-through stations by their pins, bump lattice and scan order
=======================================================================

Run 14 left the top open on its pass-through port hops (sign-off setup
-15.0 ps and a 0.324 ns slew on an input hop, flat setup -15.4 ps on an
output hop) and on its drop at the spine's ends, beyond the outermost bump
rows. Run 18 found that hold buffers on scan links between clock leaves
made most of the growth from 299,262 cells to 391,204. This run moves the
stations to the margins beside their pins (the floorplan note, section 6),
spreads the bump lattice over the whole die (section 8) and reorders the
scan chains by leaf. Build roots exp15 to exp21 were built from the
commits of each step; the last of them is the one judged in run 21.

1. Steps
========

Each step was judged at placement or global route of the top, on the
slice of the same root, and the table below gives the worst setup slack
of the flow's own reports.

====== ================================================ ========= =========
Root   Change                                           Placed    Routed
====== ================================================ ========= =========
exp15  stations in the margins, one fence for all boxes -637.2    -919.8
exp15  a fence per corridor, spine repeaters            -506.2    -987.8
exp16  fences released after the first placement        -43.7     -38.2
exp16  scan taps beside station 1's registers           -2.5      -11.3
====== ================================================ ========= =========

* With one fence region for the three boxes of a station, the placer put
  registers in any box, so ``data_out[53]`` of the south corridor stood in
  the channel's box and its hop ran back and forth across the die.
* The legalizer keeps every cell that joins no group out of a fence, so
  the port buffers that the repair stage adds were moved from beside their
  pins to the spine (``output8882`` from x = 355.6 to 206.6 um). The
  fences now serve the first global placement alone.
* Timing-driven global placement buffered the crossings itself and
  removed the spine repeaters, so the repeaters and their nets are kept
  from the stage after the floorplan on. The scan swap and the stitch lift
  a kept net's keep while they reconnect a register.
* The stitch chained a station 1 register straight to a station 2
  register across the die, on the kept crossing (76.6 fF). Each scan input
  that follows a station 1 register now hangs on a buffer beside it.

2. Routed runs
==============

exp16 routed the top with 5,718 hold buffers from the tree stage, and its
ECO on the extracted wires (run 17) added 6,154 more and ended its
detailed route with 2,759 to 2,894 markers that did not fall, so the run
was stopped. Most of the added buffers sat on scan links between
registers of different clock leaves (run 18). The tree stage now reorders
each chain by leaf, keeping its registers and its last register, which
the stitch put beside the scan_out pin::

    chain 0  clock clk  flops  2335  leaves  193  links across leaves  1535 ->   192

exp17 then routed with 4,056 hold buffers at the tree stage and an ECO
that started at -18.9 ps and -5.7 ps hold. It left three misses:

* setup -11.8 ps on the input hop into ``data_out[304]``, where seven hold
  buffers took 235 ps at SS. The input leaves had been aimed 12 ps ahead
  of the mean, which cost that much setup, and the fast corner still put
  the station 35.6 ps from the mean, beyond the 30 ps window. The aim was
  taken out.
* a slew of 342 ps at the west repeaters, where station 1's register
  drove the whole west crossing. A ``BUFx12f`` launch repeater beside the
  register now drives it.
* in exp18, judging the port leaves at FF as well as SS delayed leaves
  that also clock the scheduler, and the top's tree stage read -82.1 ps
  on ``u_scheduler.lane_remaining[9]``. That change was taken back.

In exp20 the leaf order ended chains away from their scan_out pins, and
the top read -34.5 ps from ``u_slice3`` to ``scan_out[32]``. The last leaf
is now walked back from the chain's old last register.

3. Figures
==========

The flow's own final figures of exp21 are listed below against run 14.
Slack is at SS on the extracted wires, hold at the worst corner.

=============================== ============ ============ ============ ============
Figure                          Slice, 14    Slice, 21    Top, 14      Top, 21
=============================== ============ ============ ============ ============
Setup (ps)                      +1.1         +2.2         +4.3         +0.3
Hold (ps)                       +13.2        +10.9        +3.8         +4.5
Cells (placed, as sign-off)     85,166       79,534       50,540       47,610
Hold buffers                    12,005       6,267        10,301       5,729
Router markers                  0            0            0            0
=============================== ============ ============ ============ ============

Run 14's flow read its wires with the router's own extraction, and run 21
with sign-off's (run 17), so the setup figures are not alike: the top's
+4.3 ps read -15.0 ps at sign-off.

Over the design (four slices and the top) the count that sign-off takes
as placed falls from 391,204 to 365,746, and the hold buffers from 58,321
to 30,797. The top holds 2,112 pass-through repeaters and scan taps
(``scripts/cell_classes.py``, which now counts them as a class of their
own). The flat timing script on exp21 gives the figures below.

====== ======= ============ ========= =====================
Corner Mode    Setup (ps)   Hold (ps) Port registers (ps)
====== ======= ============ ========= =====================
SS     func    -6.7         +30.1     -19.7
FF     func    +142.1       +7.4      -27.3
SS     shift   +578.2       +30.1     -19.7
FF     shift   +609.3       +10.7     -27.3
====== ======= ============ ========= =====================

The flat setup miss is an input hop, ``pt_in_data[312]`` into station 1,
where the hold buffers that the fast corner asks for take the hop's time
at SS. The top's final report also lists five slews of 327 to 363 ps at
SS, against 320 ps, at the inputs of west spine repeaters whose crossing
nets run the length of the channel's box before they cross. Both stay
open in ``signoff/pending``.

4. Not done
===========

* The input hop's hold at FF still takes several hold buffers a bit,
  because its register is clocked at the end of a long branch and the
  reference register near the mean is timed with the early derate. An
  aim of the input leaves 12 ps ahead of the mean (exp17) and judging
  leaves at FF as well (exp18) were tried and taken out again, as above.
* The box and strip positions of each bit are left to the placer, so a
  crossing can run up to the height of the channel's box in the margin
  and again in the spine. Ordering the bits of a corridor along both
  boxes, or a wider or upper-layer rule on the crossings, was not tried.
