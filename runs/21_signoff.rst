.. ===========================================================================
.. 21_signoff.rst : whole sign-off of both levels on run 16's layouts
.. ===========================================================================

=================================================
Run 21: whole sign-off of both levels after run 16
=================================================

Both levels were built in build root exp21 from commit 62f1e07 (the
stations by their pins, the uniform bump lattice and the scan chains by
leaf), and the slice's timing views were then written anew from commit
45ef3ec, which extracts them as sign-off does, on the same slice layout.
The top was laid out against the earlier views of that layout. Each level
was judged by one whole run of the sign-off command with ``--record``,
each into a folder of its own, the slice first, with the top's ``slice_run``
set to the slice's folder. Two earlier whole runs of the slice were
stopped and are not used. The first judged exp20's slice, whose layout was
replaced while it ran. The second judged this layout but had read
``signoff/pending`` while it still listed the slice's drop, so its ir check
failed on the stale row (nothing failed under it) after both drops had
passed.

1. Slice
========

The slice's run ended ``SIGNOFF PASS a2a_slice: 28 passed``. Its figures
are listed below against run 14.

=============================== ============ ============
Figure                          Run 14       Run 21
=============================== ============ ============
Verdict                         OPEN (ir)    PASS
Setup at SS (ps)                +8.7         +5.0
Hold at FF (ps)                 +12.7        +11.3
Static drop VDD                 0.36%        0.22%
Power (mW)                      148.3        149.1
Placed cells                    85,166       79,534
Router markers, DRC             0, 0         0, 0
Port register skew (ps)         n/a          9.5
Mutants, control mutants        pass         100%, 95%
Lines, branches                 pass         99.0%, 98.6%
=============================== ============ ============

The control mutant that survives is 109, a clock-gate enable of a combine
lane stuck at 1 (``rtl/combine_lane.sv``, line 38), which the bench does
not see because the gate only saves power there.

2. Top
======

The top's run ended ``SIGNOFF FAIL a2a_top (not signed off): 25 passed;
failed: drc, levels; open: ir, electrical``. Its figures are listed below
against run 14, whose run was stopped in its DRC check.

=============================== ==================== ====================
Figure                          Run 14               Run 21
=============================== ==================== ====================
Setup at SS (ps)                -15.0                +0.4
Hold at FF (ps)                 pass                 +3.9
Slew at SS                      0.324 ns, 1 pin      0.363 ns, 5 pins
Static drop VDD, VSS            1.90%, 2.01%         1.54%, 1.91%
LVS                             slice refused        pass
DRC (346 of 1,728 windows)      not finished         11,210 M4.W.3
Port register skew (ps)         n/a                  30.0 (passes)
Placed cells                    50,540               47,610
Power (mW, top alone)           n/a                  58.5
Mutants, control mutants        pass                 90%, 95%
=============================== ==================== ====================

The lines below are from the run's log::

    FAIL  drc  3 of 4 items passed
      fail rule/M4.W.3: 11210 of 'M4 vertical width may not be an even
      integer multiple of its minimum width' at (8.97, 264.58) in a2a_top
    FAIL  levels  0 of 1 items passed
      fail a2a_slice: no run of its own has judged this GDS
    OPEN  ir  fail drop/VSS: 1.9089 % (at most 1.7), 13.4 mV at input7943 (148.851, 1.62)
    OPEN  electrical  fail slew/func/SS: 5 pins over; worst
      pt_in_data_261_repeater_west392/A 0.3634 ns (at most 0.32)

3. Diagnosis of the misses
==========================

* DRC. All 11,210 markers lie on the M4 enclosures (0.216 x 0.096 um) of
  the generated V4 arrays that join the slice's macro straps to the SRAMs'
  M4 supply bars; a script over the merged GDS placed every marker on one
  of the 58,944 such enclosures (a scratch script, not kept). Run 15
  widened those straps to 0.216 um,
  for which the grid generator draws this via, where the 0.12 um straps
  of run 14 drew none. The slice's own run draws the SRAMs' LEF pins (the
  SRAMs have no layout), merges each enclosure into its bar, and passes;
  the top's run takes the SRAMs inside the slice as empty, so each
  enclosure stands alone. The row in ``signoff/pending`` therefore starts
  with 'tool:'. ``make macro-vias-check`` (``scripts/check_macro_vias.py``)
  stands in: it places each SRAM's M4 supply bars from its LEF at its
  placement in the slice's DEF and finds all 14,736 enclosures of the
  slice inside them. It was seen to fail on a LEF copy with the VDD bars
  moved up by 0.048 um (2,112 pieces outside). The way round that needs no
  argument about the tool is a strap of 0.12 um at a pitch that keeps the
  slice's drop within 0.3%.
* levels. The check finds no run of the slice on this GDS, although the
  slice's whole run judged the same ``final.gds`` file and passed. A run
  of levels alone, with the slice's run also placed under the build root's
  ``signoff`` folder and under the checkout's, read the same. The cause was
  not found.
* IR. The worst VSS point is the south-west corner of the spine on its
  bottom row, where the ingress port buffers stand. The lattice's lowest
  row is 10.1 um above the edge, but the nearest VSS bump of that row
  stands 23 um east of the spine's west edge. The split of this drop
  into its lateral and vertical parts was not made.
* Electrical. The five slews are at the far ends of west crossings whose
  nets run along the channel's 89.6 um station box before they cross.

4. Rebuild at the last commit
=============================

A rebuild from the commit that writes the slice's views anew (exp22) lays
the top out against those views. Its flow reads +1.2 ps setup and
+10.0 ps hold, and every CI step passes on it but flat timing, which
clocks 42 registers of station 1's north box up to 42.2 ps from the mean
at SS (limit 32 ps; 31.7 ps at FF), where the layout of this run gives
19.7 ps. That miss is listed as ``flat-ports-ss``. The whole runs above
judged exp21, not exp22.
