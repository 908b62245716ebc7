.. ===========================================================================
.. 07_closure.rst : SRAM clock buffers and port register leaves
.. ===========================================================================

===================================================
Run 07: SRAM clock buffers and port register leaves
===================================================

Both levels were run again from synthesis with ``ECO=1`` on the RTL of
commit d1b93c9. The run before the change reproduced the figures of run 06
exactly. Setup is at SS and hold at FF, on extracted wires, and the port
register offset is the worst distance of a register on a port path from
the mean clock arrival.

1. Slice
========

Every late port register of the slice sat on three leaves of the tree
(``clknet_leaf_156``, ``131`` and ``134``), and those were the leaves to
which the SRAM clock pins had been joined. ``clknet_leaf_156`` alone drove
two banks and a slot macro, 100 fF of pins on up to 52 um of wire.

.. code-block:: text

   +60.0  u_dispatch_fifo.in_data_q[95]  clknet_leaf_156_clk
   139.1 ps slew at TT, u_dispatch_fifo.in_data_q[58]/CLK (BUFx12f, 25 loads)
   latency at SS: 301.6 ps (registers) to 471.5 ps (g_bank[2] clk)

The SRAM clock pins now get a buffer of their own, fed from the net above
the nearest register leaf. After the tree, every leaf with port registers
and every SRAM buffer is compared with the mean arrival at SS. An early
leaf gets a delay buffer ahead of its driver. A late one gets the largest
tree buffer, and then its driver moves one level up the tree. In this run
eleven SRAM buffers were moved up and four were delayed. Two register
leaves got a larger driver.

The remaining misses (-9.1 ps) are inputs into ``u_dispatch_fifo.in_data_q``
and ``u_return_fifo.in_data_q``. Those registers are placed 40 to 90 um
from their pins, toward the banks. The port buffer then drives 13 fF, and
the hold buffers that the input's zero minimum delay calls for are added
on top of the long wire. A run with the SRAM buffers alone (no leaf
checks, repair margin 0) ended at -1.3 ps, with the same paths near zero.

2. Top
======

At the top, the port registers were within 15 ps of the mean at SS after
the tree (estimated wires), but up to 40 ps from it on extracted wires.
The ECO stage then found hold misses of up to 40.9 ps (TNS -6.4 ns) and
added 8,806 hold buffers, which cost setup on the egress outputs.

.. code-block:: text

   cts  estimate   setup +6.7 ps   hold +1.6 ps   port leaves all within 15 ps
   eco  extracted  setup -24.1 ps  hold -40.9 ps, TNS -6,446 ps
   final           28 of 30 worst paths: g_egress[*].u_lane.output_beat to eg*_data

The tree from the top's clock port to its 12,251 registers is balanced
against the slices' insertion delay, so it is about 590 ps long. Its
routed delay differs from the estimate by tens of ps, which the leaf check
at the tree stage cannot see. The 10% derate that the top's constraints
give the slice instance, and the 5% on every cell, also act on that whole
length, without credit for reconvergence on the input side.

The top's hold margin was lowered to 8 ps for this run. Final hold then
ended at -3.5 ps, so 11.5 ps was lost between the ECO and the final
timing, and the margin was put back to 15 ps.

3. Figures
==========

The table compares the run on the earlier flow with this run.

========================= ================ ================ ================ ================
Quantity                  Slice before     Slice after      Top before       Top after
========================= ================ ================ ================ ================
Setup WNS / TNS at SS     -1.1 / -2.0      -9.1 / -128.5    -23.6 / -1,489   -35.6 / -1,963
Hold WNS at FF            +5.5             +12.2            +10.4            -3.5
Port offset SS / TT / FF  60.1 / 40.1 /    14.6 / 11.8 /    39.2 / 32.1 /    40.0 / 34.1 /
                          30.8             10.7             28.9             29.8
Registers beyond 30 ps    18 / 6 / 5       0 / 0 / 0        176 / 15 / 0     795 / 188 / 0
Clock pin slew at TT      139.1            39.2             not measured     not measured
Clock latency at SS       301.6 to 471.5   301.9 to 406.6   259.4 to 642.7   264.0 to 599.4
Hold buffers              15,732           13,128           16,377           14,886
Cells                     88,964           86,290           56,318           55,118
Router DRC, unrouted      0, 0             0, 0             0, 0             0, 0
========================= ================ ================ ================ ================

Times are in ps. The slice's latency is taken after repair at the tree
stage, where its latest sink was a bank before and a register after. The
top's is taken as the tree was built and includes the slices' clock pins,
which the tree drives early by the slices' insertion delay.

4. Open items
=============

- The slice's port input registers (``wr0_*``, ``wr1_*``) must be placed
  near their pins. No placement change was run.
- The top's port leaves must be checked again on extracted wires, in the
  ECO stage before its hold repair. This was not written.
- The slice's clock gates are still clocked about 220 ps ahead of their
  registers (``u_result_queue.g_lane[*].u_fifo.g_entry[*].u_gate``), which
  no failing path showed in this run.
- Clock-pin slew at TT was measured for the slice only. The top with a
  15 ps hold margin and the new flow was not run. Sign-off was not run.
