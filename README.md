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
GDS of run 14: the four slices with their banks and slot macros toward the
outer edges, the spine down the centre, and the pass-through corridors in
the channel and the north and south margins.

## Targets and results

Figures come from run 14 (commit 2da7ea4): the slice's and the top's
whole sign-off runs, each level's flow report and the flat timing script;
`runs/runs.rst` lists every run. Timing is at SS, 0.63 V, 100 C with 5%
OCV and extracted parasitics; figures that rest on the SRAMs'
typical-only views are estimates.

| Target | Specification | Slice | Top | Status |
|---|---|---|---|---|
| Setup at 640 ps | slack >= 0 at SS | +8.7 ps (sign-off) | -15.0 ps (sign-off); +4.3 ps in the flow's report | open at the top |
| Hold | slack >= 0 at SS and FF | +12.7 ps (sign-off) | passes at sign-off; +3.8 ps in the flow's report | met |
| Flat timing, both levels | same targets | | setup -15.4 ps at SS, hold +5.4 ps at FF; shift mode met | setup open |
| Uncertainty | 19 ps setup, 8 ps hold | in the SDC | in the SDC | met (sdc check) |
| Port budgets | ig 256, eg 320, pt and AXI as specified | slice budgets derived | sdc check passes | met |
| Port registers near mean | within 32 ps (5% of 640) | passes (clocks check) | passes (clocks check); 14.8 ps in the flow's report | met |
| SLVT share | at most 35% of cells | 14% | 14% | met |
| Static IR drop | 0.3% slice, 1.7% top | 0.36% / 0.34% | 1.90% / 2.01% at the bumps | open |
| Dispatch throughput | at least 4,000 milli-beats per cycle | | 4,000 (all-to-all order) | met |
| Combine throughput | at least 125 x lanes per slice | | 1,000 at 8 lanes | met |
| Write latency | at most 7 cycles, spread 0 | | 7, spread 0 | met |
| Read latency | at most 9 cycles, spread 0 | | 8, spread 0 | met |
| Pass-through latency | exactly 2 cycles | | 2 | met |
| Cells | about 58,000 per slice, 38,000 top | 67,023 synthesized | 31,170 synthesized; 299,262 synthesized over all levels, 391,204 after layout, 48 SRAMs | recorded |
| DRC, LVS, routing | clean | pass | routing passes; LVS refused the slice cell (a fault of the run, see run 14); DRC not finished in run 14 (passed in run 09) | open at the top |
| Equivalence | netlist equal to RTL | pass (sign-off); own proof gives no answer | pass (sign-off and own proof) | open in CI for the slice |
| Coverage, mutants | 90% lines and branches; mutant draws | both pass | both pass (run 13; coverage in run 14) | met |

## Status

The design is **not signed off**. Both levels have been built to GDS and
judged by whole runs of the sign-off command; the slice's run ends SIGNOFF
OPEN with only its static drop open, and the top's run was stopped in its
DRC check, with slack, electrical, drop and LVS open. Every miss stands in
`signoff/pending` with its figure, and the run records in `runs/` give the
causes. What is closed and what is open at commit 2da7ea4:

* Closed: the RTL at full size with `COMBINE_LANES` = 8, the bench's
  twelve runs and all goals, coverage (now in CI) and mutants at both
  levels, equivalence and RTL match at sign-off, crossings, setup and hold
  at the slice and in each level's flow report, port registers against
  the mean at each level, DRC, LVS and routing at the slice, power, the
  grid, the four-state reset check, the scan shift through all 40 chains,
  and the floorplan and scan targets.
* Open: setup at the top's sign-off (-15.0 ps on a pass-through input
  hop, which crosses the west slices with no cell) and the slew after
  such a hop; the top's LVS, which found no slice run on the same GDS (a
  fault of the run, see run 14); the static drop at both levels (slice
  0.36% against 0.3%, top 1.90% and 2.01% against 1.7% at its bumps);
  flat setup across
  both levels (-15.4 ps at SS on a pass-through output hop, which crosses
  the east slices with no cell); the slice's own equivalence proof in CI,
  which gives no answer while sign-off's proof passes; and the top's
  `levels` check, which follows the slice's open drop.
* Weaknesses found: the mutant check names two survivors in the queue
  manager whose one-ring forms pass the bench (GOETHITE-A2A top-level
  verification, section 6). With independent random
  destinations at full load, dispatch reaches about 3,800 milli-beats per
  cycle (the uniform all-to-all order reaches 4,000); see the review
  table, IR-3.
* RTL freeze is declared at commit ac6e57b, the last RTL change (port
  registers on the slice's configuration inputs, which run 12 called
  for). The floorplan note gives the outline that 62% starting
  utilization gives for the slice (141.696 x 216.000 um) and the top's die
  (357.696 x 473.856 um). After the freeze an RTL change needs a reason
  from a report, a review or a failing test.

## Building and testing

The test command is `make ci` (CI runs it through `.ci/run`). It runs the
reference model's tests, the sign-off command's lock, design, bench,
mutant and coverage checks, the four-state reset check, both levels'
layout flows through detailed routing and the ECO to the final stage with
the layout target checks, the routed figures against `signoff/pending`, an
early sign-off of each placed level, equivalence and scan shift of each
level, and flat timing across both levels in both modes at SS and FF, and
ends with a line of passed and failed steps. A miss that `signoff/pending`
lists is counted apart, as listed.

| Command | Effect |
|---|---|
| `make synth`, `make place`, `make grt`, `make gds` | a stage at both levels |
| `make a2a_slice.<stage>` | one stage of one level (floorplan, pdn, scan, gplace, stitch, repair, place, grt, cts, route, eco, final, gds) |
| `make abstract` | the slice's LEF abstract and its SS, TT and FF Liberty views |
| `make ci` | the CI steps above |
| `make signoff` | every level to GDS, the sign-off command on each level, then the own checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `signoff run signoff/a2a_top.toml` | the full sign-off of one level |

The hand-off views of a level stand in `build/<level>/` after `make gds
abstract`: `final.gds`, `final.v`, `final.spef`, `final.def`, the
constraints in `constraints/<level>/`, and for the slice
`abstract/a2a_slice.lef` and `abstract/a2a_slice_{ss,tt,ff}.lib`. The
slice's port budgets are derived in the GOETHITE-A2A specification, section 10.2.

The sign-off runs of run 14 judged a build root other than `build/`
(`signoff run ... -D build=FOLDER`), built by `make BUILD=FOLDER` from
commit 2da7ea4. The build folder `build/` may be a link to a cache folder; every result is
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
| [doc/floorplan.rst](doc/floorplan.rst) | floorplan note: macros, channels, pins, power grid, outline at RTL freeze |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the runs that cover them |
| [doc/verification.rst](doc/verification.rst) | the bench, its runs and figures |
| [flow/README.rst](flow/README.rst) | the layout flow and its stages |
| [runs/](runs/) | the table of runs and a record of each run that decided something |
