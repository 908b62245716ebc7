.. ===========================================================================
.. 28_buffer_causes.rst : where release 1.2's hold and repair buffers sit
.. ===========================================================================

==========================================================
Run 28: where release 1.2's hold and repair buffers sit
==========================================================

Nothing was rebuilt for this record. The final DEFs read are those of a
build of the release 1.2 flow whose placed cells by class equal run 27's
(79,534 at the slice and 49,082 at the top, with 6,267 and 6,855 hold
buffers). ``scripts/hold_buffers.py`` (added with this run) follows each
hold buffer through further hold buffers, plain buffers and inverters to
the pins at the end and splits its count evenly between them; it traces
each scan input back to the register that launches it and each setup
repair buffer back to the cell that drives its tree. It stops on a DEF
that ends early, on a section whose count is wrong and on a macro without
a LEF. The flow's hold slack was compared with sign-off's on the same
slice layout (``signoff run --only slack``, its ``sta.tsv`` per endpoint).

1. Hold buffers by the pins they feed
=====================================

Slice (6,267)::

    pins fed                                       buffers  endpoints
    scan SI                                           2538       2147
    SRAM inputs                                       2068       1485
    port input registers cfg                           576        149
    port input registers wr1                           489        159
    port input registers wr0                           349        134
    other register D                                   228        222
    other logic inputs                                  11         24
    port input registers rd                              4          2
    port input registers rst                             4          1

Top (6,855)::

    pins fed                                       buffers  endpoints
    port input registers pt_in                        2059        528
    scan SI                                            869        715
    port input registers ig1                           780        169
    port input registers ig0                           751        166
    port input registers ig2                           736        169
    port input registers ig3                           726        168
    other register D                                   693        409
    port input registers s_axi                         161         56
    output ports eg0 to eg3                             78         77
    other logic inputs                                   2         14
    west margin, all                                  2059   (all pt_in)
    east margin, all                                     6   (all scan SI)

Scan links::

    level  link        links   buffered  buffers
    slice  same leaf   16,819     863       863
    slice  other leaf   1,857   1,282     1,674
    top    same leaf   11,498     168       168
    top    other leaf     893     543       696

Every hold buffer was a ``BUFx2_ASAP7_75t_R`` or ``BUFx4_ASAP7_75t_R``
(4,532 and 2,323 at the top): the platform's ``*xp*`` pattern bars the
kit's delay cells HB1xp67 to HB4xp67 from every step.

2. What the paths show
======================

* Port inputs (top): the worst hold path at FF of ``pt_in_data[114]``
  takes three hold buffers and the port buffer, 61 ps in all, for 11.8 ps
  of slack. Its capture register's clock arrives at 294.2 ps (late,
  derated) against the reference register's 251.3 ps (early, derated);
  with the derates taken off, the station register is 15.6 ps after the
  reference at FF, where the leaf balancing of release 1.2 looked at SS
  only, and 27 ps go to the 5% derates on the two latencies. The
  ingress registers (``ig0_data[116]``) show the same. At SS the same
  inputs' setup slack is 9.6 ps and 28.9 ps, with up to eight buffers on
  one input, so the window cannot take more buffers.
* Port inputs (slice): ``wr1_data[75]`` takes its port buffer and two
  BUFx4 hold buffers; its register is 17 ps after the reference at FF.
* SRAM inputs: the macros need 50 ps of hold. Their write paths had 46 ps
  of setup slack or more at SS (all 1,704 inputs), and the read paths
  200 ps or more.
* Scan links on one leaf: the links that took a buffer launch from SLVT
  registers (clock to QN 24 to 30 ps at FF); without the buffer they had
  12 to 13 ps, under the slice's hold margin of 15 ps.

3. The flow's hold slack against sign-off's
===========================================

Same slice layout, func mode, FF, every endpoint within 40 ps in the flow
(20,969 endpoints matched)::

    group              ends    sign-off less flow, ps    flow < 10  sign-off < 10
                               mean    min     max
    from input ports    444    3.46    3.33    7.20         2           0
    scan SI           17297   -0.00   -0.15    3.45         0           0
    SRAM inputs         945    0.00   -0.11    0.16         0           0
    other              2283    2.16   -0.18   13.65         0           0
    worst: flow 7.87 ps, sign-off 11.32 ps

The flow reads internal endpoints within 0.18 ps of sign-off, and input
ports 3.3 ps worse, because with three corners loaded it takes one
reference register for all corners where sign-off takes one a corner. The
slice's hold margin of 15 ps was set before the flow extracted as
sign-off does (run 17). A margin of 10 ps still covers what the last ECO
round's routing took from it in run 27 (15 to 10.9 ps) and the 4 ps by
which flat timing read the slice's hold below the slice alone (run 27:
+11.3 ps alone, +7.4 ps flat). The top's margin stays at 10 ps.

4. Repair buffers by kind
=========================

=================== ========= =======
Kind                Slice     Top
=================== ========= =======
``rebuffer``        4,905     4,341
port buffers        640       2,486
``load_slew``       101       1,163
``max_length``      0         28
scan output         6         2
=================== ========= =======

The ``rebuffer`` cells by the cell that drives their tree and the pins
they serve::

    slice                      1 pin    2 to 8    over 8     all
    register                     298       635      1554    2487
    logic                        176       490       826    1492
    port scan (scan_en)           25        23       872     920
    port cfg                       2         4         0       6
    top
    register                    1283      1122       141    2546
    port scan (scan_en)           85         7       546     638
    slice output                 195       359         5     559
    logic                         16       304       235     555
    port ig0 to ig3               43         0         0      43

At the slice most are fan-out trees: 920 on ``scan_en`` to 18,684 scan
enables, 269 on the reset pipeline's registers (56 pins each on average),
and the queue manager's and offer selection's registers and decode logic
(16 to 19 pins each). At the top 1,301 serve one pin each behind the
crossbar's output registers: they repeat the long wires from the spine to
the slices' write ports. The 559 behind slice outputs repeat the read
and status wires back into the spine.

5. Not checked
==============

No stage was rerun for this record. The flow-against-sign-off table covers
the slice in func mode at FF; the top's hold margin was not compared in
the same way.
