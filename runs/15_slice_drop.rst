.. ===========================================================================
.. 15_slice_drop.rst : static drop of the slice at its slot macros
.. ===========================================================================

======================================
Run 15: static drop at the slot macros
======================================

Run 14's whole sign-off of the slice was open on its static drop alone::

    fail drop/VDD: 0.36043 % (at most 0.3), 2.52 mV at u_combine.g_macro[2].u_sram.u_macro
    fail drop/VSS: 0.33786 % (at most 0.3), 2.36 mV at u_combine.g_macro[2].u_sram.u_macro

1. Diagnosis
============

The eight slot macros (``fakeregfile_128x64``, 8.36 x 33.6 um) draw
11.0 mW each in the sign-off power analysis, about 15.8 mA at 0.7 V, and
the twelve worst points of the map are the macros themselves. The
sign-off analysis feeds the slice at its M6 pin straps (5.4 um apart for
each net), so the drop at a macro is the path from an M6 strap down to the
macro's M4 supply bars: the V5 arrays at the M6 crossings, the M5 straps of
the macro grid (0.12 um, 1.35 um apart) between two M6 crossings, and the
V4 vias onto the 44 M4 bars of each net. An estimate over that network
gives about 0.9 mV in the V5 arrays, 1.1 mV along the M5 straps and
0.7 mV in the V4 vias, together about the 2.5 mV that sign-off reads. The
logic beside the macros drops less than 2.0 mV.

2. Fix
======

The macro grid's M5 straps are 0.216 um wide instead of 0.12 um, at the
same 1.35 um pitch. That lowers the resistance of each strap by 44%, and
each crossing with an M6 strap or an M4 bar takes more cuts. Run 12 had
tried 0.312 um straps at that pitch, which closed too much of M5 over the
macros for the router, so the next valid width was taken.

3. Result
=========

Build root exp15 was built from the commit of this change, and judged by
``signoff run --only power,ir`` into a folder of its own.

================ ======================== ========================
Figure           Run 14 (0.12 um straps)  Run 15 (0.216 um straps)
================ ======================== ========================
Drop VDD         0.36%, 2.52 mV           0.22%, 1.57 mV
Drop VSS         0.34%, 2.36 mV           0.18%, 1.23 mV
Worst VDD point  slot macro 2             slot macro 2
Slice power      148.3 mW                 149.4 mW
Router markers   0                        0
================ ======================== ========================

Both rails are now within the slice's 0.3% share, and the
``a2a_slice:ir`` row leaves ``signoff/pending``. The slice's own flow
analysis, which runs in the router with the specification's macro powers,
still reads 0.56% VDD at a pair of clock root buffers, and stays open as
``flow-ir-a2a_slice``. Its model of a macro differs from sign-off's: with
the macros' sign-off powers alone it reads 4.3 mV where sign-off reads
2.5 mV with every cell drawing power, so the flow's figure is not a
prediction of sign-off's.
