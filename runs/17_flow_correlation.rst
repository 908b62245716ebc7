.. ===========================================================================
.. 17_flow_correlation.rst : flow timing against sign-off on run 14's layouts
.. ===========================================================================

==============================================
Run 17: flow timing correlated with sign-off
==============================================

The layouts of run 14 (build root exp10, commit 2da7ea4) were timed again
without any change to them. Sign-off's slack check was run on each level
(``signoff run --only slack -j 4 -D build=...``, 7 minutes at the top and
9 at the slice), and the final stage's timing was repeated in sessions on
each level's ``final.odb``, once as the flow does it and once with the
extraction of commit 2acab8d. The paths were matched by endpoint with
``scripts/compare_timing.py``.

1. Reports
==========

The top's flow report passed every endpoint while sign-off failed six
pass-through input hops::

    flow       u_passthrough_west.data_out[320]$_DFF_P_/D   982.45  959.56   22.89 (MET)
    sign-off   setup/func/SS: -0.015005 ns, pt_in_data[320] to
               u_passthrough_west.data_out[320]$_DFF_P_/D; 6 of 26694 endpoints miss

The flow's worst endpoint (``pt_out_data[341]``, +4.3 ps) is not the one
that fails at sign-off. On this endpoint the two readings are 37.9 ps
apart. Stage by stage they differ as listed below, in ps at SS.

============================== ========== ==========
Stage                          Flow       Sign-off
============================== ========== ==========
Launch reference latency       447.9      456.5
Driving cell at the pin        39.1       16.2
Wire to ``hold18084/A``        41.7       82.8
Slew at ``hold18084/A``        179        272
``hold18084`` (BUFx4)          80.5       95.5
Capture clock latency          389.4      395.5
Slack                          +22.9      -15.0
============================== ========== ==========

Sign-off's timer books the wire on the pin's own line, so the driving cell
and the wire were split with the flow's timer on sign-off's SPEF.

2. Cause
========

The flow and sign-off extract with the same rules file, the same via
resistances (17.2, 11.8, 8.2 and 6.3 ohm a cut) and one set of rules for
every corner, and their derates, driving cell and corners are the same.
They differ in how the wire is cut. The router's extractor splits a wire
into resistors of about 45 ohm, with the capacitance spread along them.
OpenROAD's extractor, which sign-off runs, keeps a straight run as one
resistor and puts its ground and coupling capacitance on the far node.
The net ``pt_in_data[320]`` has nearly the same totals in both (2,874 and
2,876 ohm, 31.1 and 32.5 fF), but sign-off's SPEF holds it in six
resistors, one of them 2,704 ohm with 30.5 fF behind it. Its Elmore delay
is then about R C instead of R C / 2, which doubles the wire delay and
raises the slew at the first cell. Over all 52,690 nets of the top the
total resistance agrees within 2% (median) and sign-off's capacitance is
8% lower (median), so short nets read a little faster at sign-off and only
long single runs read slower.

The router's own timer reading sign-off's SPEF gave -14.7 ps on this
endpoint and a hold slack of +8.79 ps at FF, equal to sign-off's, so the
timer, the constraints and the corners are not the cause. The router's
extractor has no setting that lumps a run in this way: a resistance limit
of 1 Mohm gives one resistor with half the capacitance at each end (still
41 ps), and its four older engine versions cut the wire as before.

3. Fix
======

``flow/common/signoff_rc.tcl`` gives the procedure
``extract_signoff_rc SPEF``. It writes the routed design as DEF, runs
``flow/common/extract_rc.tcl`` in the extractor named by ``EXTRACTOR``
(OpenROAD) with the platform's rules and the via resistances that
``setRC.tcl`` set, and reads the SPEF at every corner. On both levels the
SPEF was identical to sign-off's, line for line but for its date. It takes
about 40 s at the top and 45 s at the slice. ``final.tcl`` and ``eco.tcl``
are to call it in place of their own extraction, and the Makefile and the
tool include are to pass ``EXTRACTOR``. Without it the procedure stops
the stage.

4. Results
==========

The worst 20 setup and hold endpoints of each level at sign-off are listed
below, with the flow's slack before and after the fix and sign-off's, in
ps. Setup is at SS and hold at FF. An endpoint that lies beyond the depth
of a report (300 per path group) is marked so.

Slice setup:

============================================================ ========== ========== ==========
Endpoint                                                         Before      After   Sign-off
============================================================ ========== ========== ==========
``u_combine.g_lane[3].u_lane.small_operand_q[5]$_DFF_P_/D``        +5.3       +8.6       +8.7
``u_combine.g_lane[3].u_lane.small_operand_q[1]$_DFF_P_/D``        +6.0       +8.5       +8.9
``u_combine.g_lane[6].u_lane.small_operand_q[14]$_DFF_P_/D``       +5.5       +9.0       +9.4
``u_dispatch_fifo.in_valid_q$_DFF_P_/D``                           +9.6      +12.0       +9.9
``u_offer_select.offer_dest[14]$_DFFE_PP_/D``                      +1.1      +10.2      +10.5
``u_combine.g_lane[4].u_lane.write_data[13]$_DFF_P_/D``            +6.4      +10.4      +10.8
``u_combine.g_lane[6].u_lane.small_operand_q[1]$_DFF_P_/D``        +7.7      +10.6      +11.0
``u_combine.g_lane[7].u_lane.small_operand_q[2]$_DFF_P_/D``        +8.2      +10.8      +11.0
``u_dispatch_fifo.in_data_q[52]$_DFF_P_/D``                       +11.3      +13.2      +11.0
``u_combine.g_lane[6].u_lane.small_operand_q[22]$_DFF_P_/D``       +7.3      +10.7      +11.3
``u_combine.g_lane[2].u_lane.small_operand_q[6]$_DFF_P_/D``        +7.0      +11.4      +11.3
``u_combine.g_lane[3].u_lane.small_operand_q[3]$_DFF_P_/D``        +8.3      +11.2      +11.4
``u_return_fifo.in_data_q[137]$_DFF_P_/D``                        +12.2      +13.6      +11.4
``u_return_fifo.in_data_q[147]$_DFF_P_/D``                        +12.9      +13.7      +11.6
``u_combine.g_lane[2].u_lane.product_low_q[10]$_DFF_P_/D``        +11.2      +11.7      +11.8
``u_combine.g_lane[4].u_lane.write_data[18]$_DFF_P_/D``            +7.2      +11.8      +12.2
``u_combine.g_lane[6].u_lane.small_operand_q[8]$_DFF_P_/D``        +8.3      +11.8      +12.2
``u_combine.g_lane[6].u_lane.write_data[21]$_DFF_P_/D``            +8.3      +12.0      +12.3
``u_combine.g_lane[6].u_lane.sum[21]$_DFF_P_/D``                   +8.4      +12.0      +12.3
``u_combine.g_lane[5].u_lane.small_operand_q[4]$_DFF_P_/D``        +6.7      +12.3      +12.4
============================================================ ========== ========== ==========

Slice hold:

========================================================================= ========== ========== ==========
Endpoint                                                                      Before      After   Sign-off
========================================================================= ========== ========== ==========
``u_dispatch_fifo.in_data_q[2]$_DFF_P_/D``                                     +13.2      +13.2      +12.7
``u_result_queue.g_lane[0].u_fifo.g_entry[3].data_value[109]$_DFF_P_/SI``      +15.1      +13.7      +13.7
``g_bank[2].u_write_queue.g_entry[2].value[76]$_DFF_P_/SI``                    +15.0      +13.8      +13.9
``u_dispatch_fifo.g_entry[5].value[90]$_DFF_P_/SI``                            +15.5      +14.0      +14.0
``g_bank[3].u_write_queue.g_entry[3].value[64]$_DFF_P_/SI``                    +15.3      +14.1      +14.1
``u_result_queue.g_lane[1].u_fifo.g_entry[1].data_value[20]$_DFF_P_/SI``       +15.0      +14.1      +14.1
``u_result_queue.g_lane[2].u_fifo.g_entry[3].data_value[126]$_DFF_P_/SI``      +15.7      +14.2      +14.1
``u_result_queue.g_lane[2].u_fifo.g_entry[3].data_value[63]$_DFF_P_/SI``       +15.7      +14.2      +14.2
``u_result_queue.g_lane[1].u_fifo.g_entry[1].data_value[78]$_DFF_P_/SI``       +15.7      +14.3      +14.3
``u_combine.u_slot_state.g_entry[135].entry_q[0]$_DFF_P_/SI``                  +15.1      +14.3      +14.3
``u_dispatch_fifo.g_entry[0].value[63]$_DFF_P_/SI``                            +15.2      +14.3      +14.3
``u_queue_manager.after_length[54][1]$_DFF_P_/SI``                             +15.4      +14.5      +14.4
``u_combine.u_slot_state.g_entry[97].entry_q[3]$_DFF_P_/SI``                   +15.1      +14.5      +14.5
``u_return_fifo.in_data_q[45]$_DFF_P_/D``                                      +14.9      +15.0      +14.5
``u_combine.g_lane[6].u_lane.near_augend_first_q[20]$_DFF_P_/SI``              +15.3      +14.5      +14.5
``u_result_queue.g_lane[2].u_fifo.g_entry[0].data_value[81]$_DFF_P_/SI``      beyond      +14.6      +14.5
``u_return_fifo.in_data_q[82]$_DFF_P_/D``                                      +15.1      +15.0      +14.5
``u_flush_timer.g_stamp[17].value[9]$_DFF_P_/SI``                              +15.0      +14.6      +14.5
``u_queue_manager.issue_index[3]$_DFF_P_/SI``                                  +15.0      +14.5      +14.5
``u_return_fifo.g_entry[2].value[169]$_DFF_P_/SI``                            beyond      +14.6      +14.6
========================================================================= ========== ========== ==========

Top setup:

=============================================== ========== ========== ==========
Endpoint                                            Before      After   Sign-off
=============================================== ========== ========== ==========
``u_passthrough_west.data_out[320]$_DFF_P_/D``       +22.9      -14.7      -15.0
``u_passthrough_west.data_out[299]$_DFF_P_/D``       +12.9       -7.8       -8.1
``u_passthrough_west.data_out[230]$_DFF_P_/D``       +16.9       -4.2       -4.5
``u_passthrough_west.data_out[311]$_DFF_P_/D``        +4.5       -4.0       -4.3
``u_passthrough_west.data_out[426]$_DFF_P_/D``        +8.4       -3.7       -3.8
``u_passthrough_west.data_out[306]$_DFF_P_/D``       +14.3       -0.3       -0.5
``u_passthrough_west.data_out[132]$_DFF_P_/D``       +22.7       +1.2       +1.2
``u_passthrough_west.data_out[305]$_DFF_P_/D``       +11.4       +2.8       +2.5
``u_passthrough_west.data_out[237]$_DFF_P_/D``       +18.9       +3.2       +2.8
``u_passthrough_west.data_out[298]$_DFF_P_/D``       +22.7       +3.4       +3.1
``u_passthrough_west.data_out[180]$_DFF_P_/D``       +21.4       +3.6       +3.1
``u_passthrough_west.data_out[296]$_DFF_P_/D``       +27.2       +4.1       +3.8
``u_passthrough_west.data_out[364]$_DFF_P_/D``       +23.5       +5.2       +5.2
``u_passthrough_west.data_out[297]$_DFF_P_/D``       +10.6       +6.2       +6.2
``u_passthrough_west.data_out[141]$_DFF_P_/D``       +21.0       +6.8       +6.5
``pt_out_data[341]``                                  +4.3      -17.0       +7.8
``u_passthrough_west.control_out[3]$_DFF_P_/D``      +23.3       +8.6       +8.4
``u_passthrough_west.data_out[147]$_DFF_P_/D``       +29.2       +9.7       +9.7
``u_passthrough_west.data_out[420]$_DFF_P_/D``        +9.0      +10.2      +10.1
``u_passthrough_west.data_out[157]$_DFF_P_/D``       +26.6      +11.2      +10.8
=============================================== ========== ========== ==========

Top hold:

=============================================== ========== ========== ==========
Endpoint                                            Before      After   Sign-off
=============================================== ========== ========== ==========
``u_passthrough_east.data_out[91]$_DFF_P_/SI``        +9.9       +8.8       +8.8
``u_passthrough_east.data_out[438]$_DFF_P_/SI``      +10.1       +9.3       +9.3
``u_passthrough_east.data_out[2]$_DFF_P_/SI``        +10.4       +9.9       +9.9
``u_passthrough_east.data_out[80]$_DFF_P_/SI``       +11.2      +10.2      +10.2
``u_passthrough_east.data_out[67]$_DFF_P_/SI``       +11.4      +10.5      +10.5
``u_passthrough_east.data_out[22]$_DFF_P_/SI``       +11.1      +10.5      +10.5
``u_passthrough_east.data_out[3]$_DFF_P_/SI``        +11.2      +10.5      +10.5
``u_passthrough_east.data_out[85]$_DFF_P_/SI``       +10.9      +10.8      +10.8
``u_passthrough_east.data_out[458]$_DFF_P_/SI``      +11.9      +11.1      +11.1
``u_passthrough_east.data_out[509]$_DFF_P_/SI``      +11.5      +11.2      +11.2
``u_passthrough_east.data_out[417]$_DFF_P_/SI``      +11.8      +11.2      +11.2
``u_passthrough_east.data_out[502]$_DFF_P_/SI``      +11.8      +11.2      +11.2
``u_passthrough_east.data_out[431]$_DFF_P_/SI``      +12.5      +11.4      +11.4
``u_passthrough_east.data_out[485]$_DFF_P_/SI``      +12.2      +11.5      +11.5
``u_passthrough_east.data_out[426]$_DFF_P_/SI``      +12.2      +11.6      +11.6
``u_passthrough_east.data_out[195]$_DFF_P_/SI``      +11.9      +11.6      +11.6
``u_passthrough_east.data_out[419]$_DFF_P_/SI``      +12.8      +11.6      +11.7
``u_passthrough_east.data_out[163]$_DFF_P_/SI``      +12.4      +11.7      +11.7
``u_passthrough_east.data_out[495]$_DFF_P_/SI``      +12.6      +12.0      +12.0
``u_passthrough_east.data_out[53]$_DFF_P_/SI``       +12.7      +12.1      +12.1
=============================================== ========== ========== ==========

With the fix the worst slack reads -17.0 ps at the top (sign-off -15.0)
and +8.5 ps at the slice (sign-off +8.7), and hold +8.8 and +13.2 ps
(sign-off +8.8 and +12.7). The pass-through input hops agree within
0.4 ps and the top's hold paths exactly. The top's TNS reads -0.063 ns
over 9 endpoints against sign-off's -0.036 ns over 6.

5. Remaining differences
========================

Paths whose port delay counts from the mean clock arrival still differ
where a different register is chosen as the reference. With three corners
loaded, the SDC helper picks the register whose worst distance from the
mean over all corners is least, while sign-off loads one corner and picks
the nearest at that corner (``g_ingress[3]`` at SS, against
``g_ingress[0]`` in the flow). The common clock path of an output port
register and that reference, and so its pessimism credit, changes with
the choice. The top's pass-through outputs read 17 to 25 ps worse in the
flow (``pt_out_data[341]`` -17.0 ps against +7.8 ps), the slice's
``rd_data[66]`` 25.6 ps worse, and three slice input registers 2.2 ps
better. A session that loads SS alone still chose a third register
(``g_ingress[2]``), whose mean differs from sign-off's by a fraction of a
ps, and left the output gap at 17.4 ps. This was not fixed: within a
session of three corners the reference cannot follow one corner, and the
flow errs on the safe side on every such output here. A few of the top's
scheduler paths read 3 to 5 ps worse in the flow for the same kind of
reason (credit on the common clock path), which was not traced further.

6. Not checked
==============

No stage was rerun with the change, so the ECO's repair on the new
extraction, its run time over several rounds and the slices' abstract
views (whose stage still extracts with the router) are untried. Only the
functional mode was compared. The shift mode and TT were not.
