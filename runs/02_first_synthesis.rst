.. ===========================================================================
.. 02_first_synthesis.rst : cell counts and the combine lane count
.. ===========================================================================

======================================
Run 02: first synthesis and lane count
======================================

The first synthesis of the whole slice at SS, with ``COMBINE_LANES`` = 8,
gave 60,363 cells. The combine unit synthesized alone at each supported
lane count gives the difference that a lower count would make.

=============== ================ ====================== ==================
COMBINE_LANES   Combine unit     Slice (estimated)      From 58,000
=============== ================ ====================== ==================
8               21,801           60,363 (synthesized)   +2,363
4               13,348           51,910                 -6,090
2               8,839            47,401                 -10,599
=============== ================ ====================== ==================

``COMBINE_LANES`` stays at 8, the planned value, because it comes nearest
to 58,000 cells and is the only count that meets the one-return-per-cycle
throughput of the requirements. The lane count must divide the eight
elements of a beat, so 2, 4 and 8 are the values that the RTL supports.

The spine synthesized with the slice as a black box gave 28,087 cells
against the planned 38,000. Nothing was added to reach a size.

Later changes moved the slice to about 62,000 cells (run 03) as registers
were duplicated for timing.
