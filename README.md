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

![Top level of release 1.1 after routing: four slices around the spine, M3 to M7](doc/layout.png)

The picture is drawn by `scripts/layout_picture.py` from the top's merged
GDS of release 1.1 (run 25, commit fb03a59): the four slices with their
banks and slot macros toward the outer edges, the spine down the centre,
the pass-through stations in the west and east margins beside their pins,
and the corridors in the channel and the north and south margins.

## Release 1.1

Release 1.1 is commit fb03a59. Its record is `runs/25_release.rst` (run
25): `make signoff` run once from a clean checkout of that commit on a
machine with no earlier build, with every level built to GDS, the sign-off
command run whole on each level and the own checks after them (15 steps
passed, none failed). The slice is signed off (SIGNOFF PASS). The top is
not: its whole run ends SIGNOFF OPEN with 27 checks passed and two open,
the static drop on VSS and the DRC row that starts with 'tool:'. Release
1.0 (commit 23b4bda, run 23) is superseded; later commits change only
records, documents, the layout picture and `signoff/pending`.

## Targets and results

Every figure below comes from run 25 on commit fb03a59, unless another
run is named. Timing is at SS, 0.63 V, 100 C with 5% OCV and extracted
parasitics. Figures that rest on the SRAMs' typical-only views, or on the
slice's Liberty views at the top, are estimates.

| Target | Specification | Slice | Top | Status |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level | PASS, 28 checks | OPEN: ir and drc open; 27 checks pass | open at the top |
| Setup at 640 ps | slack >= 0 at SS | +5.0 ps | +9.9 ps | met |
| Hold | slack >= 0 at SS and FF | +11.3 ps | +8.7 ps | met |
| Flat timing, both levels | same targets | | setup +5.4 ps at SS, hold +7.4 ps at FF; shift mode met | met |
| Slew | at most 0.32 ns at SS | passes | passes | met |
| Uncertainty | 19 ps setup, 8 ps hold | in the SDC | in the SDC | met (sdc check) |
| Port budgets | ig 256, eg 320, pt 288, AXI 640 ps | slice budgets derived | sdc check passes | met (also `make budget-check`) |
| Port registers near the mean | within 32 ps | 9.5 ps | passes at sign-off; flat timing 24.8 ps at SS, 19.3 ps at FF | met |
| SLVT share | at most 35% of cells | 14.2% | 16.8% | met |
| Static IR drop | 2% per rail over both levels; 0.3% slice, 1.7% top | 0.22% / 0.18% | 1.27% / 1.78%, with the slices' power | sums 1.49% / 1.96% within 2%; top's VSS share open |
| Dispatch throughput | at least 4,000 milli-beats per cycle | | 4,000 (all-to-all order) | met |
| Combine throughput | at least 125 x lanes per slice | | 1,000 at 8 lanes | met |
| Write latency | at most 7 cycles to the farthest bank, spread 0 | | 7, spread 0, over all 16 banks | met |
| Read latency | at most 9 cycles, spread 0 | | 8, spread 0 | met |
| Pass-through latency | exactly 2 cycles | | 2 | met |
| Cells | about 270,000 placed and 48 SRAMs | 79,534 placed | 49,082 placed; 367,218 over all levels, 48 SRAMs | recorded |
| DRC, LVS, routing | clean | pass | routing and LVS pass; DRC only M4.W.3 on the slices' V4 enclosures (10,796, 'tool:') | DRC open at the top |
| Equivalence | netlist equal to RTL | pass (sign-off and own proof) | pass (sign-off and own proof) | met |
| Coverage, mutants | 90% lines and branches; mutant draws | 99.0% / 98.6%; 100% (control 95%) | 99.1% / 98.6%; mutants pass (96.7%, control 95%, in run 23) | met |

## Status

The design is **not signed off**. The slice's whole run of the sign-off
command ends SIGNOFF PASS. The top's whole run ends SIGNOFF OPEN, with
setup, hold, slew, clocks, routing, LVS, levels, equivalence, bench,
coverage, mutants and the rest passing. Flat timing across both levels
passes at SS and FF in both modes. Each open item stands in
`signoff/pending` with its figure, and the run records in `runs/` give
the causes:

* Static drop at the top (`a2a_top:ir`): VSS 1.78% against the top's
  1.7% share, at a clock buffer in the west margin's station box; VDD
  1.27% passes. With the slice's 0.18% and 0.22% the sums are 1.96% VSS
  and 1.49% VDD, inside 2% per rail. The bump lattice, edge straps, margin
  M5 pairs, a denser M8 and M9 pairs between the pads were tried (runs 16,
  22 and 24).
* DRC at the top (`a2a_top:drc`): 10,796 M4.W.3 markers in the run's
  windows, all on the M4 enclosures of the V4 arrays that join the slices'
  macro straps to the SRAMs' supply bars; no other judged rule fails. The
  top's run takes the SRAMs inside the slice as empty, so each enclosure
  stands alone, while the slice's own run merges them into the SRAMs' bars
  and passes. The row starts with 'tool:', and `make macro-vias-check`
  stands in.
* The flow's own drop analysis of the slice (`flow-ir-a2a_slice`) reads
  higher than sign-off's because of its macro model.

Closed since release 1.0 (runs 24 and 25): routing and LVS in the west
margin (the ECO now routes without a marker), the port registers' skew at
FF, and flat setup at SS. Weaknesses: the control mutant 109 of the slice
and the top's survivors 3 and 94 change nothing at the ports; with
independent random destinations at full load, dispatch reaches 3,805
milli-beats per cycle (see the review table, IR-3).

RTL freeze is declared at commit ac6e57b. The floorplan note gives the
outline that 62% starting utilization gives for the slice
(141.696 x 216.000 um) and the top's die (357.696 x 473.856 um), and the
layouts keep both outlines.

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
| `make channel-use` | routing tracks against use at the top's cuts, from the routed layout |
| `make ci` | the CI steps above |
| `make signoff` | every level to GDS, the sign-off command on each level, then the own checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `signoff run signoff/a2a_top.toml` | the full sign-off of one level |

The hand-off views of a level stand in `build/<level>/` after `make gds
abstract`: `final.gds`, `final.v`, `final.spef`, `final.def`, the
constraints in `constraints/<level>/`, and for the slice
`abstract/a2a_slice.lef` and `abstract/a2a_slice_{ss,tt,ff}.lib`. The
slice's port budgets are derived in the GOETHITE-A2A specification, section 10.2.

Closure runs judge build roots other than `build/` (`signoff run ...
-D build=FOLDER`, with `-D slice_run=FOLDER` naming the slice's run for
the top), built by `make BUILD=FOLDER`. The top's levels check and its
count of the slices' power find the slice's run only when that run read
its GDS from inside the project, so `build/` must be a plain folder for a
release run. Every result is rebuilt from the committed files, and a stage
reruns only when the content of its inputs changes. The sign-off command
`signoff` must be installed, together with the tools listed in
[tools/README.rst](tools/README.rst), which also says which tool runs each
step.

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
