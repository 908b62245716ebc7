.. ===========================================================================
.. 11_flat_timing.rst : timing across both levels, flat
.. ===========================================================================

=============================
Run 11: flat timing, run 09
=============================

The requirements ask that flat timing with extracted parasitics across
both levels meets the same targets as each level alone. The final
netlists of run 09 were linked into one design, the slice's parasitics
were read once for each of its four places, and the top's functional
constraints were timed at SS and FF, each corner in a session of its own
(about 20 s each).

======= ============ ============ ==========================================
Corner  Setup WNS    Hold WNS     Worst path
======= ============ ============ ==========================================
SS      -77.7 ps     -43.7 ps     ``g_egress[3]`` output register to
                                  ``eg3_data[25]`` (setup); ``pt_in_data``
                                  into the west station (hold)
FF      +118.5 ps    -16.2 ps     ``pt_in_data[337]`` into the west station
======= ============ ============ ==========================================

The port budgets count from the mean clock arrival at the registers. At
the top alone that mean is taken over the spine's registers, which the
top's tree balances to each other. Flat, the mean also takes in the
slices' registers, which the tree reaches later, so the top's port
registers lie about 80 ps ahead of it: outputs lose that much setup and
inputs that much hold. Each level passes its own port budgets, so this is
a fault of the split between the levels, which the second review's case
on insertion delay (SR-6) foresaw in another form. The fix is to clock the
top's port registers at the mean over both levels, or to give the slices'
registers a shorter insertion delay; neither has been run. The misses are
listed in ``signoff/pending``.
