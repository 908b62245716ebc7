.. ===========================================================================
.. 01_combine_trial.rst : trial synthesis of the combine loop
.. ===========================================================================

====================================
Run 01: combine loop trial synthesis
====================================

The plan requires the two-cycle dependent-add loop to close at the slow
corner before the rest of the slice is written (design review DR-10). The
combine unit was synthesized alone at SS (RVT, LVT and SLVT cells, the slot
macro's Liberty last, macro delays derated by 10%), with a 640 ps clock and
19 ps of uncertainty, and registers kept.

The first cut missed. The operand mux, four near-path subtractions with a
late sign select and a single-cycle multiply left the second add stage
48 ps short and the FIFO pop 51 ps short. The fixes were: the subtract
inversion moved to the first add stage, the exponent range checks computed
a cycle early, the product split over two cycles, both operand orders
subtracted with the exponent select after the subtraction, the sticky bit
formed beside the shifter, and the operand selects registered a cycle ahead
in every lane.

The table gives the loop's worst slack by synthesis's own layout estimate.

======================================== ==============
Revision                                 Loop slack
======================================== ==============
first cut                                -48 ps
inversion moved, multiply split          -26 ps
both orders subtracted, selects early    +2 ps (met)
======================================== ==============

The final unit has 21,801 cells (4,368 registers, 298 clock gates) at
640 ps, of which one lane is 2,157 cells and the slot state 2,713. SLVT is
26% of the unit's cells. A quick placement of the unit alone (ideal clocks,
placement parasitics) left the first add stage at +12.4 ps, the second at
+2.7 ps and the unit at -4.9 ps, so the loop stands near zero slack after
placement and needs the slice-level timing work of run 03. The arithmetic
was checked bit for bit on 600,000 random vectors against a reference
written from the interface specification, section 7.3.
