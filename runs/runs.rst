.. ===========================================================================
.. runs.rst : table of layout and sign-off runs
.. ===========================================================================

=================
GOETHITE-A2A runs
=================

Every run that decided something is listed below, with the commit whose
files it ran. Setup slack is at SS with 5% OCV, hold at the worst corner,
WNS in ps and TNS in ns. Overflow counts global-route edges over the
adjusted capacity. Area is the standard-cell area in um2, without macros.
The record of each run is in the file named in the last column.

The RTL is frozen at commit ac6e57b, the last RTL change (port registers
on the slice's threshold, flush timer and destination map inputs, which
run 12 called for). Runs 12 to 31 use that RTL. After the freeze an RTL
change needs a reason from a report, a review or a failing test; the
repairs of run 32 each answer a failing test, and runs 32 and 33 use
them. The shared result store of run 34 answers the failing return-rate
run. Run 35 keeps that RTL and ran on the branch ``area-synthesis``,
which is not merged.

======= ======== ======== =========== ============== ======== ========== ===== ======== ==================
Commit  Level    Stage    WNS         TNS            Hold     Overflow   DRC   Area     Record
======= ======== ======== =========== ============== ======== ========== ===== ======== ==================
4576c2b combine  synth    +2 (est.)   n/a            n/a      n/a        n/a   5,327    01_combine_trial
1b3ff89 slice    synth    n/a         n/a            n/a      n/a        n/a   9,478    02_first_synthesis
a6fddea slice    place    -183        n/a            n/a      n/a        n/a   n/a      03_slice_placement
4576c2b slice    place    -88.3       -77.6          n/a      9          n/a   11,233   03_slice_placement
3289c14 top      place    +10.9       0              n/a      n/a        n/a   6,938    04_top_placement
3289c14 top      grt      -0.5        -0.0005        n/a      17         n/a   6,938    04_top_placement
fc3ff54 slice    place    +9.5        0              n/a      n/a        n/a   12,111   03_slice_placement
fc3ff54 slice    final    -5.9        -0.017         +9.3     47         0     12,890   06_first_route
fc3ff54 top      final    -46.0       -12.6          +2.7     18         0     8,890    06_first_route
d1b93c9 slice    final    -1.1        -0.002         +5.5     n/a        0     13,873   09_first_signoff
d1b93c9 top      final    -23.6       -1.49          +10.4    n/a        0     8,583    09_first_signoff
d1b93c9 slice    signoff  -0.73       -0.005         +7.4     n/a        0     13,873   09_first_signoff
d1b93c9 top      signoff  -32.6       n/a            +10.4    n/a        0     8,583    09_first_signoff
b888336 slice    final    -9.1        -0.129         +12.2    n/a        0     n/a      07_closure
b888336 top      final    -35.6       -1.96          -3.5     n/a        0     n/a      07_closure
e3ff883 slice    final    -14.5       -0.270         +14.6    n/a        0     13,724   08_closure
e3ff883 top      final    -28.0       -3.47          -4.4     n/a        0     8,599    08_closure
e3ff883 slice    signoff  -8.9        n/a            n/a      n/a        n/a   13,724   10_partial_signoff
d1b93c9 flat     STA      -77.7       n/a            -43.7    n/a        n/a   n/a      11_flat_timing
2f9e165 slice    final    -14.5       -0.270         +14.6    n/a        0     13,724   12_clock_latency
2f9e165 top      final    -28.0       -3.47          -4.4     n/a        0     8,599    12_clock_latency
aa5c75b slice    final    +0.5        0              +12.6    n/a        0     13,597   12_clock_latency
aa5c75b slice    signoff  +5.3        0              +12.4    n/a        0     13,597   13_signoff
0514321 top      final    +5.9        0              +10.2    n/a        0     8,195    13_signoff
0514321 flat     STA      +0.5        n/a            +10.2    n/a        n/a   n/a      13_signoff
0514321 top      signoff  -18.6       -0.039         n/a      n/a        n/a   8,195    13_signoff
2da7ea4 slice    final    +1.1        0              +13.2    n/a        0     13,501   14_final_signoff
2da7ea4 slice    signoff  +8.7        0              +12.7    n/a        0     13,501   14_final_signoff
2da7ea4 top      final    +4.3        0              +3.8     n/a        0     8,029    14_final_signoff
2da7ea4 flat     STA      -15.4       n/a            +5.4     n/a        n/a   n/a      14_final_signoff
2da7ea4 top      signoff  -15.0       -0.036         pass     n/a        n/a   8,029    14_final_signoff
2acab8d top      final    -17.0       -0.063         +8.8     n/a        n/a   8,029    17_flow_correlation
a1fa3cb slice    mutants  n/a         n/a            n/a      n/a        n/a   n/a      20_mutant_rings
304f238 slice    equiv    n/a         n/a            n/a      n/a        n/a   n/a      19_slice_equivalence
2da7ea4 both     final    n/a         n/a            n/a      n/a        n/a   n/a      18_cell_count
c8fa146 slice    signoff  n/a         n/a            n/a      n/a        n/a   13,587   15_slice_drop
62f1e07 slice    final    +2.2        0              +10.9    n/a        0     13,078   16_stations_by_pins
62f1e07 top      final    +0.3        0              +4.5     n/a        0     8,049    16_stations_by_pins
62f1e07 flat     STA      -6.7        n/a            +7.4     n/a        n/a   n/a      16_stations_by_pins
62f1e07 slice    signoff  +5.0        0              +11.3    n/a        0     13,078   21_signoff
62f1e07 top      signoff  +0.4        0              +3.9     n/a        11210 8,049    21_signoff
45ef3ec top      final    +1.2        0              +10.0    n/a        0     n/a      21_signoff
62f1e07 top      signoff  n/a         n/a            n/a      n/a        11210 8,049    22_crossings_and_edges
41a17ff top      final    +0.2        0              +4.9     n/a        0     8,370    22_crossings_and_edges
41a17ff top      signoff  +0.6        0              +4.4     n/a        n/a   8,370    22_crossings_and_edges
41a17ff flat     STA      -2.7        n/a            +6.1     n/a        n/a   n/a      22_crossings_and_edges
23b4bda slice    signoff  +5.0        0              +11.3    n/a        0     13,078   23_release
23b4bda top      signoff  +0.6        0              +4.4     n/a        10037 8,370    23_release
23b4bda flat     STA      -2.7        n/a            +6.1     n/a        n/a   n/a      23_release
6d57da3 top      final    +1.8        0              +10.0    n/a        38    n/a      24_margin_and_grid
32898f9 top      final    -35.2       n/a            -17.2    n/a        n/a   n/a      24_margin_and_grid
9820f65 top      final    +1.1        0              +8.2     n/a        0     n/a      24_margin_and_grid
0c54606 top      final    -14.6       n/a            +10.0    n/a        0     n/a      24_margin_and_grid
335b2d6 top      final    +6.3        0              +10.2    n/a        0     n/a      24_margin_and_grid
4c3c073 top      final    +7.0        0              +9.8     n/a        0     n/a      24_margin_and_grid
fb03a59 slice    signoff  +5.0        0              +11.3    n/a        0     13,078   25_release
fb03a59 top      signoff  +9.9        0              +8.7     n/a        10796 8,250    25_release
fb03a59 flat     STA      +5.4        n/a            +7.4     n/a        n/a   n/a      25_release
7790fc6 slice    signoff  n/a         n/a            n/a      n/a        n/a   13,078   26_power_vias_handoff
7790fc6 top      signoff  n/a         n/a            n/a      n/a        n/a   8,250    26_power_vias_handoff
7790fc6 slice    final    +5.2        0              +12.5    n/a        0     13,057   26_power_vias_handoff
7790fc6 top      final    -4.1        -0.010         +10.0    n/a        490   8,219    26_power_vias_handoff
d788b5e slice    signoff  n/a         n/a            n/a      n/a        0     13,078   26_power_vias_handoff
5fd0d35 slice    signoff  +5.0        0              +11.3    n/a        0     13,078   27_release
5fd0d35 top      signoff  +9.9        0              +8.7     n/a        0     8,250    27_release
5fd0d35 flat     STA      +5.4        n/a            +7.4     n/a        n/a   n/a      27_release
2545e77 slice    final    +7.7        0              +9.2     n/a        0     12,716   29_hold_causes
2545e77 top      final    +9.3        0              +4.6     n/a        0     7,884    29_hold_causes
2545e77 slice    signoff  +8.1        0              +9.2     n/a        0     12,716   30_candidate
156d71b slice    final    +8.5        0              +10.8    n/a        0     12,775   31_release
156d71b top      final    +1.5        0              +11.8    n/a        0     8,190    31_release
156d71b slice    signoff  +7.7        0              +10.6    n/a        0     12,775   31_release
156d71b top      signoff  +1.7        0              +11.8    n/a        0     8,190    31_release
156d71b flat     STA      +6.8        n/a            +4.7     n/a        n/a   n/a      31_release
4091f51 top      final    -38.8       -0.108         +1.4     n/a        0     7,832    33_release
4091f51 top      final    +7.9        0              -2.7     n/a        0     7,830    33_release
2d6c5b5 slice    final    +14.2       0              +11.7    n/a        0     12,948   33_release
2d6c5b5 top      final    +6.5        0              +0.5     n/a        0     7,933    33_release
2d6c5b5 slice    signoff  +14.6       0              +11.9    n/a        0     12,948   33_release
2d6c5b5 top      signoff  +7.6        0              +1.8     n/a        0     7,933    33_release
2d6c5b5 flat     STA      +8.8        n/a            -0.7     n/a        n/a   n/a      33_release
f48a009 top      final    +3.4        0              +1.3     n/a        0     7,940    33_release
f48a009 slice    signoff  +14.6       0              +11.9    n/a        0     12,948   33_release
f48a009 top      signoff  +4.9        0              +2.7     n/a        0     7,940    33_release
f48a009 flat     STA      +5.0        n/a            +0.6     n/a        n/a   n/a      33_release
3780f08 slice    final    +2.1        0              +10.6    n/a        0     13,505   34_result_store
3780f08 top      final    -5.5        -0.006         +1.3     n/a        0     8,139    34_result_store
511637b top      final    +2.3        0              +3.7     n/a        8     8,078    34_result_store
b2bb6a1 top      final    +8.8        0              +10.3    n/a        0     8,206    34_result_store
81e3bca top      final    +8.0        0              +12.2    n/a        0     n/a      34_result_store
81e3bca flat     STA      -23.6       n/a            +2.4     n/a        n/a   n/a      34_result_store
f08bdb5 top      final    +7.1        0              +6.8     n/a        0     7,988    34_result_store
f08bdb5 slice    signoff  +13.9       0              +10.1    n/a        0     13,544   34_result_store
f08bdb5 top      signoff  +7.3        0              +5.8     n/a        0     7,988    34_result_store
f08bdb5 flat     STA      +7.1        n/a            +6.6     n/a        n/a   n/a      34_result_store
b943f9d slice    final    -0.3        -0.0003        +12.1    n/a        0     13,334   35_area_synthesis
5e4bbb7 slice    final    +6.6        0              +10.1    n/a        0     13,317   35_area_synthesis
5e4bbb7 top      final    +7.8        0              +5.7     n/a        0     8,117    35_area_synthesis
======= ======== ======== =========== ============== ======== ========== ===== ======== ==================
