.. ===========================================================================
.. 19_slice_equivalence.rst : the slice's own equivalence proof concludes
.. ===========================================================================

=============================================
Run 19: the slice's own equivalence proof
=============================================

The final netlist of run 14's slice (build root exp10, commit 2da7ea4) was
proved against the slice's RTL with the CI target, run as
``make BUILD=<folder> a2a_slice.equiv`` on a folder that links that
netlist and the synthesis netlist it was built from. The netlist holds
18,684 scan flops and 421 clock gates. Neither the layout nor the synthesis
script was changed. The checker's own lines are kept in
``tools/equiv_run19.txt``.

1. Reports
==========

With the target as it stood, the checker found no relation between the
registers and gave no answer after 221 s (the CI runs took 245 to 287 s
for the step). Naming the reset and holding it for 16 cycles had used up
1,765 s and 1,723 s in run 14. Pairing registers one to one by name left
37,922 of the 38,340 registers of both sides without a partner, because
the reference names its register cells by number and not by the RTL's
names. The target printed::

    equiv: a2a_slice exit 2

The search with free registers reported only 130 reference bits without a
partner. They are 13 tag bits of the return path (bits 152 to 163 and 170
of the beat) that the combine unit never reads, held in the port register,
the eight FIFO entries and the return register. Synthesis removes them because nothing reads them, and
the proof's claim, that every power-up of the netlist acts as one of the
RTL, needs no partner for them.

2. Cause and fix
================

The search has to pair about 19,000 registers of the final netlist with
the RTL's through logic that synthesis restructured, and it does not get
there unaided. Synthesis can write its inner stages, from the design as
read to the mapped netlist, with the fate and polarity of each register,
as a guide for the checker. The flow's synthesis script does not ask for
them, so the target now runs synthesis a second time with the same script
and sources, with only the stages added (``tools/equiv_stages.tcl``), and
passes the stages to the checker as hints. Hints are never believed, so
they cannot make a wrong netlist pass. The second run took 18 s and gave
a netlist identical byte for byte to the layout's synthesis netlist, so
its stages belong to that netlist. The target says so in its output::

    equiv: stages from a run that repeats .../a2a_slice/synth/netlist.v
    equiv: a2a_slice exit 0

The checker reported that the stages' register list served, and
accepted the proof's certificate in 14.9 s at 4 threads with a peak of
1.7 GB. The claim holds scan_en at 0, compares the 12 macros at their pins
and leaves the scan outputs off both sides, as before.

The top's stages hold the slice as a module that they do not define, so
the checker reads none of them. The top's proof stays without hints.

While the budget was being set, a wall budget of 480 s or 600 s gave the
top no answer after 396 s and 457 s, where a budget of 3,600 s proved the
same top in 8.5 s. The budget therefore stays at 3,600 s, and an outer
time-out of 600 s bounds the step. A run stopped by it fails with its own
line (``equiv: <level> has no answer after 600 s``), which was seen with a
time-out of 5 s on the top.

3. Results
==========

The table below lists each proof of this run on the exp10 netlists, with
the wall time of the whole step (reference, stages and proof).

============================== ======== =============== ================
Case                           Hints    Result          Step time
============================== ======== =============== ================
Slice, target before, 300 s    none     no answer       221 s
Slice, reset held 16 cycles    none     no answer       1,765 s (run 14)
Slice, registers paired        none     no answer       118 s (proof)
Slice, target after            stages   equivalent      31 s
Slice, one gate changed        stages   not equivalent  85 s
Slice, two flop inputs swapped stages   not equivalent  115 s
Top, target after              none     equivalent      9 s
============================== ======== =============== ================

For the failing case a copy of the final netlist had one cell
(``_093042_``) changed from a two-input AND to a two-input OR. The target
failed with a difference on bit 41 of the write data of slot macro 0 and
printed ``equiv: a2a_slice exit 1``. A second copy had the data inputs of
the flops ``dest_map_port[0]`` and ``dest_map_port[1]`` swapped, a fault
that could pass if the stages' register names were trusted. It failed with
a difference on ``rd_offer_tag[1]``.

The item ``equiv-a2a_slice`` is removed from signoff/pending, so CI now
counts a miss of this step as a failure.

4. Not checked
==============

The proof was run on the exp10 layout only, not on a layout built by CI.
Scan mode is outside the claim (scan_en is held at 0) and is covered by
the scan shift simulation. Glitches and clock-domain crossings are not
checked by this proof. A unit-by-unit proof of the slice was not needed
and was not built.
