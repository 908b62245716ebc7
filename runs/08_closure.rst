.. ===========================================================================
.. 08_closure.rst : slice grid, scan enable tree and port registers
.. ===========================================================================

====================================================
Run 08: slice grid, scan enable tree, port registers
====================================================

The slice was run again from its floorplan with ``ECO=1`` in
``build/closure2``. The run on the flow before the change reproduced the
slice figures of run 07 exactly. Setup is at SS and hold at FF, on
extracted wires. The IR figures come from OpenROAD's static analysis at
TT, fed at the M6 pin shapes, with the cells at a switching activity of
0.2 (clocks at their own rate) and 4 mW for each bank and 2.5 mW for each
slot macro. On the final database of run 07 that analysis gave 13.0 mV
(VDD) and 12.6 mV (VSS), against 6.3 mV and 12.6 mV at sign-off.

1. Power grid
=============

The drop of run 07 had a floor of 2 to 3 mV over the whole logic band and
peaks of 10 to 13 mV in the macro channels. The floor came from the path
between the rails and the M6 straps. A rail met an M5 strap of its net
only every 5.4 um, through a stack of two or three cuts on each of V2, V3
and V4, and each M5 and M6 crossing had two V5 cuts. The peaks lay where a
channel held a single M5 strap of one net, so that rails near the macro
edges were fed from one side only. In the channel between the slot macro
columns that was VSS, which is why VSS read about twice VDD.

.. code-block:: text

   VSS  0.0126  63.9 198.2  u_combine_g_macro_3_u_sram_u_macro_clock7798
   VDD  0.0130  25.1 176.3  clkbuf_0__019619_

The grid was rebuilt on the placed database of run 07 and analysed with
the same settings. The table lists the worst drop of each variant.

============================================ ========== ==========
M5 straps (width, pitch)                     VDD (mV)   VSS (mV)
============================================ ========== ==========
0.120 um, 5.40 um (run 07)                   6.5        10.5
0.120 um, 2.16 um                            3.1        2.5
0.216 um, 2.16 um                            2.3        2.0
0.312 um, 2.16 um                            2.1        1.9
0.312 um, 2.16 um, M6 at 2.70 um             2.1        1.8
0.408 um, 2.16 um                            1.9        1.8
0.312 um, 1.728 um                           1.8        1.7
============================================ ========== ==========

Once the straps are dense, the remaining peaks are single strong clock
buffers (47 uW for an SRAM's clock buffer) that sit between two straps of
their net, where the drop is mostly along the 0.018 um rail. A denser M6
helped little. The slice now has M5 straps of 0.312 um at a pitch of
1.728 um, with VDD on the centre lines (VDD at W/2 + 1.728 k, VSS at
W/2 + 0.864 + 1.728 k). M6 is unchanged (0.288 um at 5.4 um, VDD on the
centre lines), and the power grid stage found both layers symmetric. The
V5 arrays are given a cut pitch of 0.058 um, and the generator keeps its
long cuts 34 nm apart (the deck asks for 33). The macro grids were left at
M5 straps of 0.120 um and 2.7 um.

In the full run the drop was 3.6 mV (VDD) and 2.4 mV (VSS), above the
trial. The VDD peak is a pair of clock tree root buffers at the end of a
rail beside bank 1 (x 25.1, y 129.3), and the VSS peak is at the slot
macros' own pins, whose grids kept the sparse straps of run 07. The trial
had used the core's straps over the macros too.

2. Scan enable
==============

``repair_design -case_ports`` had built a tree for ``scan_en`` at the
repair stage, but the nets grew with the later placement and the tree was
never looked at again, because the case analysis leaves those nets without
slew. On the final database of run 07 the worst pin read 660 ps.

.. code-block:: text

   u_flush_timer.g_stamp[53].u_gate.u_icg/SE   320.00  659.87  -339.87
   rebuffer747/Y                               320.00  628.66  -308.66

The ``repair``, ``cts`` and ``eco`` stages now lift the case analysis on
the enable while ``repair_design`` runs, and read the constraints again
after it. The final stage reports slew with the enable free at SS, TT and
FF, and found no violation. The same scripts run at the top.

3. Port registers
=================

The global placement stage now puts the 293 registers whose D pin is on a
``wr0_*`` or ``wr1_*`` net into an inclusive region, 10 um deep along the
east edge and as tall as the two pin groups. The worst of those inputs
went from -9.1 ps to -6.4 ps. The slice's worst path is now a
configuration input (``cfg_threshold[4]`` to
``u_queue_manager.threshold[2]``, -14.5 ps), whose last net carries
26.7 fF with a slew of 155 ps after the ECO.

The wider straps and their via stacks took a third of the M3 capacity. At
the route stage M3 was at 79% with 4,244 tracks of overflow at global
route (26 in run 07), and the router still ended with no marker.

4. Figures
==========

The table compares run 07 with this run.

============================== ================ ================
Quantity                       Slice, run 07    Slice, run 08
============================== ================ ================
Setup WNS / TNS at SS (ps)     -9.1 / -128.5    -14.5 / -270.0
Worst ``wr*`` input (ps)       -9.1             -6.4
Hold WNS at FF (ps)            +12.2            +14.6
Scan enable slew misses        115 (sign-off)   0 (SS, TT, FF)
IR drop VDD / VSS              1.86% / 1.80%    0.51% / 0.34%
Port register offset (ps)      14.6             13.4
Cells                          86,290           87,371
Router markers, unrouted nets  0, 0             0, 0
============================== ================ ================

5. Open items
=============

- The slice's drop (0.51% and 0.34%) still misses its share of 0.3%. The
  macro grids should take the core's M5 straps, and clock buffers at the
  end of a rail beside a macro need a strap of their net within reach.
- Setup was not met at the slice (-14.5 ps). The ``wr*`` inputs improved,
  but the ECO left long nets on configuration inputs and on
  ``u_offer_select.head_after``.
- The ECO stage does not yet check the port leaves on extracted wires
  before its hold repair. This was not written.
- The top was started on the new slice but had not finished when this
  record was written, so it has no figures here. Sign-off was not run, and
  the IR and slew figures come from the flow's own analysis only.
