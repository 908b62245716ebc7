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
GDS of run 16 (build root exp21): the four slices with their banks and
slot macros toward the outer edges, the spine down the centre, the
pass-through stations in the west and east margins beside their pins, and
the corridors in the channel and the north and south margins.

## Targets and results

Figures come from run 21: whole sign-off runs of both levels on the
layouts of run 16, built from commit 62f1e07 with the slice's timing views
from commit 45ef3ec, and the flow's reports and the flat timing script on
the same layouts; `runs/runs.rst` lists every run. Timing is at SS,
0.63 V, 100 C with 5% OCV and extracted parasitics; figures that rest on
the SRAMs' typical-only views are estimates.

| Target | Specification | Slice | Top | Status |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level | PASS, 28 checks (run 21) | FAIL: drc and levels fail, electrical and ir open; 25 checks pass (run 21) | open at the top |
| Setup at 640 ps | slack >= 0 at SS | +5.0 ps (sign-off) | +0.4 ps (sign-off); +0.3 ps in the flow's report | met |
| Hold | slack >= 0 at SS and FF | +11.3 ps (sign-off) | +3.9 ps (sign-off); +4.5 ps in the flow's report | met |
| Flat timing, both levels | same targets | | setup -6.7 ps at SS on a pass-through input hop, hold +7.4 ps at FF; shift mode met | setup open |
| Slew | at most 0.32 ns at SS | passes | 0.363 ns at 5 west crossings of the pass-through bus | open at the top |
| Uncertainty | 19 ps setup, 8 ps hold | in the SDC | in the SDC | met (sdc check) |
| Port budgets | ig 256, eg 320, pt and AXI as specified | slice budgets derived | sdc check passes | met (also `make budget-check`) |
| Port registers near mean | within 30 ps | 9.5 ps (sign-off) | 30.0 ps (sign-off, passes); 29.9 ps at FF in the flow's report | met, with no room at the top |
| SLVT share | at most 35% of cells | 14% | 14% | met |
| Static IR drop | 2% per rail over both levels; 0.3% slice, 1.7% top | 0.22% / 0.18% | 1.54% / 1.91% at the bumps | VSS open at the top (sum 1.76% / 2.09%) |
| Dispatch throughput | at least 4,000 milli-beats per cycle | | 4,000 (all-to-all order) | met |
| Combine throughput | at least 125 x lanes per slice | | 1,000 at 8 lanes | met |
| Write latency | at most 7 cycles, spread 0 | | 7, spread 0 | met |
| Read latency | at most 9 cycles, spread 0 | | 8, spread 0 | met |
| Pass-through latency | exactly 2 cycles | | 2 | met |
| Cells | about 270,000 placed and 48 SRAMs | 79,534 placed | 47,610 placed; 365,746 over all levels (391,204 in run 14), 48 SRAMs | recorded (run 16, run 18) |
| DRC, LVS, routing | clean | pass | LVS and routing pass; DRC fails on 11,210 M4.W.3 markers, all on the M4 enclosures of the slices' V4 arrays onto the SRAMs, which the top judges without the SRAMs' pins | DRC open at the top |
| Equivalence | netlist equal to RTL | pass (sign-off and own proof, run 19) | pass (sign-off and own proof) | met |
| Coverage, mutants | 90% lines and branches; mutant draws | 99.0% / 98.6%; mutants pass | 99.1% / 98.6%; mutants pass (90%, control 95%) | met |

## Status

The design is **not signed off**. The slice's whole run of the sign-off
command ends SIGNOFF PASS. The top's whole run ends SIGNOFF FAIL: its DRC
and levels checks fail, and its electrical and IR checks are open, while
its slack, hold, LVS, clocks, equivalence, bench and the rest pass. Every miss stands
in `signoff/pending` with its figure, and the run records in `runs/` give
the causes. What is closed and what is open at the layouts of commit
62f1e07 with the slice's views of commit 45ef3ec (run 21):

* Closed: the slice, with SIGNOFF PASS on every check (run 21); the top's
  sign-off setup and hold, now that each pass-through station stands by
  its pins (LR-01, run 16); the flow's timing against sign-off on long
  wires, since the ECO, final and abstract stages extract as sign-off does
  (LR-02, run 17); the slice's drop (run 15); the slice's own equivalence
  proof in CI (run 19); the two one-ring mutant survivors of the queue
  manager (run 20); and the growth of the cell count, cut from 391,204 to
  365,746 placed cells by reordering the scan chains by clock leaf (runs
  16 and 18).
* Open: slews of up to 0.363 ns at SS against 0.32 ns at the far ends of
  five west crossings of the pass-through bus, whose nets run the height
  of the channel's station box before they cross; the top's VSS drop,
  1.91% against 1.7% at the spine's south-west corner on its bottom row
  (VDD 1.54%), which with the slice's share gives 2.09% against 2% per
  rail; flat setup across both levels, -6.7 ps at SS on a pass-through
  input hop whose hold buffers for the fast corner take its time at SS;
  and the flow's own drop of the slice, whose macro model reads higher
  than sign-off's. The top's DRC fails on
  11,210 M4.W.3 markers, every one on the M4 enclosure (0.216 x 0.096 um)
  of a V4 array that joins the slices' 0.216 um macro straps to an SRAM's
  supply bar: the slice's own run draws the SRAMs' LEF pins and merges
  the enclosures into them, while the top's run takes the SRAMs inside
  the slice as empty, so the row starts with 'tool:', and
  `make macro-vias-check` stands in: it finds all 14,736 enclosures of a
  slice inside its SRAMs' M4 supply bars. The 0.12 um straps of run 14
  made no such via. The top's levels check reads 'no run of its own has judged
  this GDS' although the slice's passing run judged the same file; its
  cause was not found. A rebuild at the last commit lays the top out
  against the slice's new views and clocks 42 of station 1's north
  registers 42.2 ps from the mean in flat timing (run 21).
* Weaknesses found: the control mutant 109 (a combine lane's clock-gate
  enable stuck at 1) survives, since it changes only power. With
  independent random destinations at full load, dispatch reaches 3,805
  milli-beats per cycle (the uniform all-to-all order reaches 4,000); see
  the review table, IR-3.
* RTL freeze is declared at commit ac6e57b, the last RTL change (port
  registers on the slice's configuration inputs, which run 12 called
  for). The floorplan note gives the outline that 62% starting
  utilization gives for the slice (141.696 x 216.000 um) and the top's die
  (357.696 x 473.856 um), and the layouts keep both outlines.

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
| `make handoff` | every hand-off view in one folder with a manifest (`make budget-check` and `make abstract-check` run its checks alone) |
| `make ci` | the CI steps above |
| `make signoff` | every level to GDS, the sign-off command on each level, then the own checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `signoff run signoff/a2a_top.toml` | the full sign-off of one level |

The hand-off views of a level stand in `build/<level>/` after `make gds
abstract`: `final.gds`, `final.v`, `final.spef`, `final.def`, the
constraints in `constraints/<level>/`, and for the slice
`abstract/a2a_slice.lef` and `abstract/a2a_slice_{ss,tt,ff}.lib`. The
slice's port budgets are derived in the GOETHITE-A2A specification, section 10.2.

The sign-off runs of run 21 judged a build root other than `build/`
(`signoff run ... -D build=FOLDER`, with `-D slice_run=FOLDER` naming the
slice's run for the top), built by `make BUILD=FOLDER` from commit
62f1e07. The build folder `build/` may be a link to a cache folder; every result is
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
| [doc/floorplan.rst](doc/floorplan.rst) | floorplan note: macros, channels, pins, stations and hop budgets, power grid, bump lattice, outline at RTL freeze |
| [doc/integration.rst](doc/integration.rst) | integration notes for the chip team: clocks, resets, port budgets, pins, supply, scan, hand-off views |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the runs that cover them |
| [doc/verification.rst](doc/verification.rst) | the bench, its runs and figures |
| [flow/README.rst](flow/README.rst) | the layout flow and its stages |
| [runs/](runs/) | the table of runs and a record of each run that decided something |
