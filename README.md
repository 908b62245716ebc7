# GOETHITE-A2A

GOETHITE-A2A is the all-to-all dispatch and combine engine of one port group
of a scale-up switch, in ASAP7 at 1.5625 GHz (640 ps). It takes beats from
four 200 Gb/s ingress lanes, buckets dispatch chunks into per-destination
rings, multiplies returned expert outputs by their BF16 gate weights and
sums them in FP32 into combine slots, and drains packets to four egress
lanes. The top level `a2a_top` (the spine) holds the ingress lanes, the
allocator and crossbar, the egress scheduler, the AXI4-Lite register file
and two pass-through stations; the hardened slice `a2a_slice` is placed
four times around it, two mirrored, with 12 SRAMs each.

![Top level after routing: four slices around the spine, M3 to M7](doc/layout.png)

The picture is drawn by `scripts/layout_picture.py` from the top's merged
GDS of run 09: the four slices with their banks and slot macros toward the
outer edges, the spine down the centre, and the pass-through corridors in
the channel and the north and south margins.

## Targets and results

Figures come from the sign-off runs 09 (commit d1b93c9) and 10 (the slice
at commit e3ff883), and from the bench at commit f06ce54; `runs/runs.rst`
lists every run. Timing is at SS, 0.63 V, 100 C with 5% OCV and extracted
parasitics; figures that rest on the SRAMs' typical-only views are
estimates.

| Target | Specification | Slice | Top | Status |
|---|---|---|---|---|
| Setup at 640 ps | slack >= 0 at SS | -0.73 ps (run 09), -8.9 ps (run 10) | -32.6 ps (run 09), -28.0 ps in the latest flow | open |
| Flat timing, both levels | same targets | | setup -77.7 ps, hold -43.7 ps at SS (run 11) | open |
| Hold | slack >= 0 at SS and FF | +7.4 ps (run 09) | +10.4 ps (run 09), -4.4 ps in the latest flow (run 10) | open at the top |
| Uncertainty | 19 ps setup, 8 ps hold | in the SDC | in the SDC | met (sdc check) |
| Port budgets | ig 256, eg 320, pt and AXI as specified | slice budgets derived | sdc check passes | met |
| Port registers near mean | within 32 ps (5% of 640) | passes (run 10) | 35.1 ps (run 09) | open at the top |
| SLVT share | at most 35% of cells | 12.7% | 11.4% | met |
| Static IR drop | 0.3% slice, 1.7% top | 0.61% / 0.57% (run 10) | 2.17% / 2.11% at the bumps (run 09 layout) | open |
| Dispatch throughput | at least 4,000 milli-beats per cycle | | 4,000 (all-to-all order) | met |
| Combine throughput | at least 125 x lanes per slice | | 1,000 at 8 lanes | met |
| Write latency | at most 7 cycles, spread 0 | | 7, spread 0 | met |
| Read latency | at most 9 cycles, spread 0 | | 8, spread 0 | met |
| Pass-through latency | exactly 2 cycles | | 2 | met |
| Cells | about 58,000 per slice, 38,000 top | 67,095 synthesized | 31,105 synthesized, 298,460 all levels | recorded |
| DRC, LVS, routing | clean | pass | pass | met |
| Equivalence | netlist equal to RTL | pass | pass | met |
| Coverage, mutants | 90%, 85% / 70% | both pass | both pass (mutants 90% / 95%) | met |

## Status

The design is **not signed off**. Every check of the sign-off command
has been run at both levels; the misses stand in `signoff/pending` with
their figures, and the run records in `runs/` give their causes. What is
closed and what is open at commit f06ce54:

* Closed: the RTL at full size with `COMBINE_LANES` = 8, the bench's
  twelve runs and all ten goals, coverage and mutants at both levels,
  sign-off's equivalence and RTL match, crossings, both levels routed to
  GDS with no router DRC marker and DRC and LVS passing, gate-level
  simulation, power, the grid, the four-state reset check, the scan shift
  through all 40 chains, and the floorplan and scan targets.
* Open: setup at both levels (the slice by 1 to 15 ps, the top by 28 to
  33 ps, worst on one pass-through input hop), hold at the top on the
  latest flow (-4.4 ps), the top's port-register skew against the mean,
  IR drop (slice 0.61% against 0.3%, top 2.17% at its bumps against
  1.7%), the slice's configuration inputs left with no buffer by the ECO,
  flat timing across both levels (the top's port registers sit about
  80 ps ahead of the mean clock arrival over both levels), the slice's own
  equivalence proof in CI (no answer within its budget, while sign-off's
  proof passes), the sign-off record file, and the top's `levels` check,
  which follows the slice. Each stands in `signoff/pending`.
* Known limits of the design: with independent random destinations at
  full load, dispatch reaches about 3,800 milli-beats per cycle (the
  uniform all-to-all order reaches 4,000); see the review table, IR-3.
* RTL freeze has not been declared.

## Building and testing

The test command is `make ci` (CI runs it through `.ci/run`). It runs the
reference model's tests, the sign-off command's lock, design, bench and
mutant checks, the four-state reset check, both levels' layout flows to
final with the layout target checks, the routed figures against
`signoff/pending`, an early sign-off of each placed level, equivalence and
scan shift of each level, and flat timing across both levels, and ends
with a line of passed and failed steps. A miss that `signoff/pending`
lists is counted apart, as listed.

| Command | Effect |
|---|---|
| `make synth`, `make place`, `make grt` | a stage at both levels |
| `make a2a_slice.<stage>` | one stage of one level (floorplan, pdn, scan, gplace, stitch, repair, place, grt, cts, route, final, gds) |
| `make ci` | the CI steps above |
| `signoff run signoff/a2a_top.toml` | the full sign-off of a level |

The build folder `build/` may be a link to a cache folder; every result is
rebuilt from the committed files, and a stage reruns only when the content
of its inputs changes. The sign-off command `signoff` must be installed,
together with the tools listed in [tools/README.rst](tools/README.rst),
which also says which tool runs each step.

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | the block specification, floorplan and clocking |
| [doc/interface.rst](doc/interface.rst) | ports, registers and behaviour at the pins |
| [doc/slice_boundary.rst](doc/slice_boundary.rst) | the slice's ports and edges |
| [doc/floorplan.rst](doc/floorplan.rst) | floorplan note: macros, channels, pins, power grid |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the runs that cover them |
| [doc/verification.rst](doc/verification.rst) | the bench, its runs and figures |
| [flow/README.rst](flow/README.rst) | the layout flow and its stages |
| [runs/](runs/) | the table of runs and a record of each run that decided something |
