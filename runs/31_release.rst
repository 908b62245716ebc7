.. ===========================================================================
.. 31_release.rst : release 1.3, make signoff from a clean checkout
.. ===========================================================================

============================================
Run 31: release 1.3, one make signoff
============================================

Commit 156d71b was cloned afresh and ``make signoff SIGNOFF_FLAGS=--record``
was run once in the clone, with ``build/`` a plain folder and nothing else
running on the machine, in an empty ``HOME``. It built both levels to GDS
(872 s), ran the sign-off command whole on the slice and then on the top,
and then the project's own checks. The run ended with 18 steps passed, none failed and one listed miss, in 67 minutes. ``make handoff`` followed in
the same folder. The commit differs from run 30's candidate only in the
slice's ``macro_clock_offset`` (0, was -30).

1. Sign-off
===========

::

    SIGNOFF PASS a2a_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS a2a_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

========================= =============== ===============
Figure                    Slice           Top
========================= =============== ===============
Setup at SS               +7.7 ps         +1.7 ps
Hold                      +10.6 ps        +11.8 ps
Port registers            9.6 ps          26.4 ps
Power at the workload     112.9 mW        505.9 mW
Drop VDD                  0.2086%         1.092%
Drop VSS                  0.1796%         1.048%
Coverage, lines/branches  99.0% / 98.6%   99.1% / 98.6%
Mutants (control)         30/30 (19/20)   29/30 (19/20)
========================= =============== ===============

The slice's worst VDD node is ``u_combine_g_macro_7_u_sram_u_macro_clock9730``
(1.46 mV) and its worst VSS node ``u_combine_g_macro_4_u_sram_u_macro_clock9727``
(1.26 mV). The top's worst VDD node is ``pt_in_data_4_repeater_west922`` (7.64 mV) and its worst VSS node ``clkbuf_leaf_41_clk`` (7.34 mV) in the west margin's channel box. The sums over both levels are 1.30% VDD and 1.23% VSS.

2. Own checks
=============

Every own check passed: layout targets, routed figures, the flow's power and drop (slice 0.280% / 0.253%, top 1.146% / 1.035%), equivalence, scan shift, the four-state reset check, the port budgets, the macro-grid vias and flat timing (setup +6.8 ps at SS, hold +4.7 ps at FF, port registers within 22.9 ps of the mean; shift mode met). The slice's hold buffers passed ``make a2a_slice.hold-check`` (2,800 of at most 3,133); the top's 3,949 against 3,427 were listed as ``hold-buffers-a2a_top``. ``make handoff`` wrote 25 views, manifest clean, and every plain timing session read 0 constraint problems.

3. Against release 1.2
======================

Placed cells by class (``scripts/cell_classes.py``):

==================== ========== ========== ========== ==========
Class                Slice 1.2  Slice 1.3  Top 1.2    Top 1.3
==================== ========== ========== ========== ==========
Logic                47,075     47,106     18,798     18,563
Registers            18,684     18,684     12,399     12,399
Clock gates          421        421        52         52
Clock tree buffers   1,435      1,435      847        863
Repair buffers       5,652      5,610      8,020      8,104
Hold buffers         6,267      2,800      6,855      3,949
Pass-through         0          0          2,111      2,111
repeaters
Placed               79,534     76,056     49,082     46,041
==================== ========== ========== ========== ==========

Over the design 367,218 placed cells became 350,265, and 31,923 hold
buffers 15,149.

Hold buffers by the pins they feed (``scripts/hold_buffers.py``):

=================================== ========== ==========
Pins fed                            1.2        1.3
=================================== ========== ==========
Slice: scan SI                      2,538      697
Slice: SRAM inputs                  2,068      1,050
Slice: port inputs cfg, wr0, wr1    1,414      817
Slice: other register D and logic   247        236
Top: pass-through inputs            2,059      1,154
Top: ingress inputs                 2,993      1,699
Top: AXI inputs                     161        60
Top: other register D               693        378
Top: scan SI                        869        369
Top: output ports                   78         279
=================================== ========== ==========

The slice's scan links on one leaf took 206 buffers (863 in 1.2) and those
between leaves 488 (1,674). The top's output ports took 279 buffers
against 78; the cause was not traced.

Repair buffers by kind:

=================== ========== ========== ========== ==========
Kind                Slice 1.2  Slice 1.3  Top 1.2    Top 1.3
=================== ========== ========== ========== ==========
``rebuffer``        4,905      4,863      4,341      4,979
port buffers        640        640        2,486      2,471
``load_slew``       101        101        1,163      632
``max_length``      0          0          28         19
scan output         6          6          2          3
=================== ========== ========== ========== ==========

Each group over 500 has its cause in the design's wiring, not in a
missed timing target:

* ``rebuffer``, slice (4,863): fan-out trees. 902 sit on the scan enable,
  whose net reaches 18,684 scan flops, and most of the rest behind
  registers and decode logic with 9 to 56 loads (the queue manager's
  ring registers, the reset pipeline, the offer selection). Timing-driven
  placement builds them for the fan-out; 508 serve a single pin.
* ``rebuffer``, top (4,979): 1,400 serve a single pin behind a register.
  In run 28 most such cells stood behind the crossbar's output registers,
  on the 140 um wires from the die centre to the slices' write pins
  (specification, section 9.7), which the top's share of those hops needs
  repeated. 775 repeat the read and status wires back from the slices,
  and 748 stand on the scan enable and scan inputs.
* Port buffers, top (2,471): one at each switching port, 1,252 inputs and
  1,219 outputs, as the sign-off command asks of every digital port.
* ``load_slew``, top (632, 1,163 in 1.2): slew repair's buffers on long
  nets; they were not traced by net.

Power by class at the workload (``scripts/power_classes.py``, in mW):

======================== ========== ========== ========== ==========
Class                    Slice 1.2  Slice 1.3  Top 1.2    Top 1.3
======================== ========== ========== ========== ==========
SRAMs                    86.0       86.0       --         --
Registers                13.5       13.5       20.6       20.9
Clock tree buffers       8.8        8.8        7.2        7.5
Logic                    2.2        2.2        4.3        4.3
Repair buffers           1.9        2.0        9.8        9.7
Clock gates              0.3        0.3        0.1        0.1
Hold buffers             0.4        0.2        3.3        1.2
Pass-through repeaters   --         --         10.8       10.5
Total                    113.1      112.9      55.9       54.3
West margin (3,275 um2)  --         --         9.73       8.23
East margin (3,275 um2)  --         --         3.08       3.40
======================== ========== ========== ========== ==========

The west margin's density fell from 3.0 to 2.5 uW/um2, its hold buffers
from 1.55 to 0.51 mW.

The drop (sign-off): slice 0.2077% / 0.18% in 1.2, 0.2086% / 0.1796% in 1.3; top 1.2576% / 1.6059% in 1.2, 1.092% / 1.048% in 1.3, within the 1.5% target.

4. Not checked
==============

CI was not rehearsed on a clean clone of the final commit before landing; the release run covered every CI step but the model tests, the bench checks alone and the early sign-off. The top's output-port hold buffers were not traced.
