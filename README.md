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

![Top level of release 1.5 after routing: four slices around the spine, M3 to M7](doc/layout.png)

The picture is drawn by `scripts/layout_picture.py` from the top's merged
GDS of release 1.5 (run 34, commit f08bdb5): the four slices with their
banks and slot macros toward the outer edges, the spine down the centre,
the pass-through stations in the west and east margins beside their pins,
and the corridors in the channel and the north and south margins.

## Release 1.5

Release 1.5 is commit f08bdb5. Its record is `runs/34_result_store.rst`
(run 34): `make signoff SIGNOFF_FLAGS=--record` run once from a clean
checkout of that commit, with `build/` a plain folder, every level built
to GDS, the sign-off command run whole on each level and the own checks
after them (19 steps passed, none failed, 78 min), then `make handoff`.
Both levels end SIGNOFF PASS (slice 28 checks, top 29) and flat timing
passes at SS and FF in both modes, but **release 1.5 is not signed off**:
the slice starts at 62.6% utilization against the 62% that the
GOETHITE-A2A requirements set (item 6, Floorplan), a miss that its layout
target check counts only because `signoff/pending` lists it. The cause is
the shared result store, which added 535 um2 of cells after the RTL
freeze, while the slice keeps the freeze's outline (141.696 x 216.000 um),
which the locked limits hold through its die area (see Status).

Release 1.5 meets the combine rate with a slice's results on one or two
egress lanes, the last fault that simulation had shown at the pins. The
slice keeps its 16 results in one store shared by the lanes, a lane can be
offered a new result run in every cycle, up to four offers wait for their
grants in each lane, and the spine queues each slice's offers in the same
order. Every slice now accepts one return a cycle at `EXPECTED_COUNT` 2, 4
and 8 with its results on one, two or four lanes (was 476 to 963
milli-returns per cycle), and fills its lane with one-beat results at
`EXPECTED_COUNT` 1. The slice keeps the outline of the RTL freeze. The
top's clock tree drives branches around detours of more than 250 um from a
nearer ancestor, and delays the branch of the top's own registers until
their mean matches the slices'. The checks in the RTL start after eight
cycles of reset.

| Figure (run 33 against run 34) | Release 1.4 | Release 1.5 |
|---|---|---|
| Setup / hold, slice (sign-off) | +14.6 / +11.9 ps | +13.9 / +10.1 ps |
| Setup / hold, top (sign-off) | +4.9 / +2.7 ps | +7.3 / +5.8 ps |
| Flat timing: setup at SS / hold at FF | +5.0 / +0.6 ps | +7.1 / +6.6 ps |
| Port registers from the mean, slice / top | 11.8 / 28.0 ps | 10.8 / 25.2 ps |
| Placed cells, slice / top / design | 77,863 / 46,643 / 358,095 | 82,497 / 46,314 / 376,302 |
| Hold buffers, slice / top | 2,800 / 3,850 | 2,764 / 3,033 |
| Power at the workload, slice / top | 113.3 / 506.5 mW | 114.3 / 510.3 mW |
| Drop VDD / VSS, slice | 0.176% / 0.1807% | 0.227% / 0.248% |
| Drop VDD / VSS, top | 1.114% / 1.1174% | 1.196% / 0.852% |
| Coverage, lines / branches, slice and top | 99.0% / 98.6%, 99.1% / 98.7% | 99.1% / 98.7%, 99.2% / 98.8% |
| Mutants caught (control), slice / top | 29/30 (19/20) / 29/30 (19/20) | 29/30 (19/20) / 29/30 (19/20) |
| Slowest slice, results on one lane, `EXPECTED_COUNT` 2 | 476 milli-returns per cycle | 1,000 |

## Release 1.4

Release 1.4 is commit f48a009 (run 33). It mended six faults seen at the
pins and timed the `clk` to `axi_clk` crossing over a 25 ps window at the
pins (runs 32 and 33); its figures stand in the table above.

## Release 1.3

Release 1.3 is commit 156d71b (run 31). It halved the slice's hold
buffers and lowered the top's VSS drop (runs 28 to 31).

## Release 1.2

Release 1.2 is commit 5fd0d35 (run 27): both levels signed off, with each
SRAM's power counted once at its Liberty figure, the V4 enclosures drawn
legal in the final stage and stand-alone hand-off SDC. Release 1.1 is
commit fb03a59 (run 25) and release 1.0 commit 23b4bda (run 23); their
slice limits still add `macro_mw` as committed there, so the sign-off
command's lock check is expected to fail on those commits (this was not
run).

## Targets and results

Every figure below comes from run 34 on commit f08bdb5, unless another
run is named. Timing is at SS, 0.63 V, 100 C with 5% OCV and extracted
parasitics. Figures that rest on the SRAMs' typical-only views, or on the
slice's Liberty views at the top, are estimates; so is all power and drop,
which rests on the SRAMs' Liberty power.

| Target | Specification | Slice | Top | Status |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level | PASS, 28 checks | PASS, 29 checks | met |
| Setup at 640 ps | slack >= 0 at SS | +13.9 ps | +7.3 ps | met |
| Hold | slack >= 0 at SS and FF | +10.1 ps | +5.8 ps | met |
| Flat timing, both levels | same targets | | setup +7.1 ps at SS, hold +6.6 ps at FF; port registers within 27.2 ps of the mean; shift mode met | met |
| Slew | at most 0.32 ns at SS | passes | passes | met |
| Uncertainty | 19 ps setup, 8 ps hold; 25 ps more between `clk` and `axi_clk` | in the SDC | in the SDC | met (sdc check) |
| Port budgets | ig 256, eg 320, pt 288, AXI 640 ps | slice budgets derived | sdc check passes | met (also `make budget-check`) |
| Port registers near the mean | within 32 ps | 10.8 ps | 25.2 ps at sign-off | met |
| Starting utilization | 62%, slice about 1.5 tall to 1 wide | 62.6% over the outline of the RTL freeze (141.696 x 216.000 um) | | **missed** (listed); release 1.5 is not signed off |
| SLVT share | at most 35% of cells | 17.2% | 13.3% | met (final stage's report) |
| Static IR drop | 2% per rail over both levels; 0.3% slice, 1.7% top | 0.227% / 0.248% | 1.196% / 0.852% | met; sums 1.42% / 1.10% |
| Hold buffers (release 1.3's target) | at most half of release 1.2's: 3,133 a slice, 3,427 at the top | 2,764 | 3,033 | met |
| Power at the workload | recorded | 114.3 mW | 510.3 mW | recorded |
| Dispatch throughput | at least 4,000 milli-beats per cycle, for `THRESHOLD` up to 8 | | 4,000 (all-to-all order, `THRESHOLD` 8) | met |
| Combine throughput | at least 125 x lanes per slice; one return a cycle per slice to different slots | | 1,000 at 8 lanes, with a slice's results on one, two or four lanes at `EXPECTED_COUNT` 2, 4 and 8 (`make result-lanes`) | met |
| Write latency | at most 7 cycles to the farthest bank, spread 0 | | 7, spread 0, over all 16 banks | met |
| Read latency | at most 9 cycles, spread 0 | | 8, spread 0 | met |
| Pass-through latency | exactly 2 cycles | | 2 | met |
| Cells | about 270,000 placed and 48 SRAMs (estimate) | 82,497 placed (72,582 synthesized) | 46,314 placed; 376,302 over all levels, 48 SRAMs | recorded; the specification, section 8.4, gives the cause |
| DRC, LVS, routing | clean | pass | pass | met |
| Equivalence | netlist equal to RTL | pass (sign-off and own proof) | pass (sign-off and own proof) | met |
| Coverage, mutants | 90% lines and branches; mutant draws | 99.1% / 98.7%; 96.7% (control 95%) | 99.2% / 98.8%; 96.7% (control 95%) | met |

## Status

The design is **not signed off**. The whole run of the sign-off command
ends SIGNOFF PASS at the slice and at the top (run 34), and flat timing
across both levels passes at SS and FF in both modes, but one target of
the project's layout checks is missed and listed: the slice's starting
utilization of 62.6% against 62%. Release 1.5's figures come from commit
f08bdb5; later commits change only records, documents, the layout picture
and `runs/signoff.csv`.

Open, in `signoff/pending`:

* `start-utilization-a2a_slice`: the slice starts at 62.6% utilization
  (cells and macros over the core) against the 62% that its layout target
  check holds. The outline stays at 141.696 x 216.000 um, the one that the
  first synthesis settled (60.2% then), and the shared result store added
  535 um2 of cells. At 62% the slice is one width step wider, and on the
  wider slices the top's tree clocked the stations' registers up to 49 ps
  from the mean (run 34). Synthesis of the slice at high effort for area
  gives 11,042 um2 of cells, 61.9%; with its configuration registers kept
  at their pins and its scan outputs timed at the registered share, that
  slice closes (+6.6 ps setup in the flow), but the top on it met setup
  and hold with 56 west station registers up to 38.3 ps from the mean
  against 30 ps (run 35, branch `area-synthesis`, not merged).

Noted, not open: the flow's own drop analysis joins no SRAM's supply pins
to the grid, so it reports the SRAMs' nodes apart and leaves their current
out of the grid (cause in run 29). The hand-off SDC takes one reference
register for all three corners, so port paths read a few ps apart from
sign-off in a plain session (integration notes, section 9.1).
Weaknesses: the slice's mutant 28 (a split close's closed count of 3 for
1) survives and has no test; the control mutant 108 of the slice and the
top's survivors 3 and 97 change nothing at the ports. In the
`COMBINE_LANES` 2 build the testbench's combine and onebeat runs fail on
checks written for eight lanes. With independent random destinations at
full load and the reset `THRESHOLD` and `FLUSH_TIMER`, dispatch stays
below 4,000 and reaches at least 3,750 milli-beats per cycle over 48,000
cycles after 3,000 of warm-up on every seed (see the review table, IR-3).
The top's clock tree is sensitive to small changes of the floorplan and
netlist: on slices one width step wider it came out a level shallower and
clocked the stations 40 to 49 ps after the mean, and two changes to the
tree tried there did not help (run 34).

The RTL was frozen at commit ac6e57b. The repairs of runs 32 and 34
change it after the freeze, each for a failing test. The floorplan note
gives the outline that 62% starting utilization gave for the slice at the
freeze (141.696 x 216.000 um) and the top's die (357.696 x 473.856 um),
and the layouts keep both outlines.

## Building and testing

The test command is `make ci` (CI runs it through `.ci/run`). It runs the
reference model's tests, the sign-off command's lock, design, bench,
mutant and coverage checks, the four-state reset check, the return-rate
run with results on few lanes, both levels'
layout flows through detailed routing and the ECO to the final stage with
the layout target checks, the routed figures against `signoff/pending`, the
flow's own power and static drop at the workload (`make <level>.ir-check`),
an early sign-off of each placed level, equivalence and scan shift of each
level, and flat timing across both levels in both modes at SS and FF, and
ends with a line of passed and failed steps. A miss that `signoff/pending`
lists is counted apart, as listed.

| Command | Effect |
|---|---|
| `make synth`, `make place`, `make grt`, `make gds` | a stage at both levels |
| `make a2a_slice.<stage>` | one stage of one level (floorplan, pdn, scan, gplace, stitch, repair, place, grt, cts, route, eco, final, gds) |
| `make abstract` | the slice's LEF abstract and its SS, TT and FF Liberty views |
| `make handoff` | every hand-off view in one folder with a manifest, with stand-alone SDC of each level and mode written from the final database and every view loaded once in a plain timing session (`make budget-check` and `make abstract-check` run two of its checks alone) |
| `make a2a_slice.ir`, `make a2a_top.ir` | the flow's own power and static drop at the workload (`<level>.ir-check` holds them to the level's share) |
| `make channel-use` | routing tracks against use at the top's cuts, from the routed layout |
| `make result-lanes` | the testbench's return-rate run with results on one, two or four lanes, outside the sign-off's twelve |
| `make ci` | the CI steps above |
| `make signoff` | every level to GDS, the sign-off command on each level, then the own checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `signoff run signoff/a2a_top.toml` | the full sign-off of one level |

The hand-off views of a level stand in `build/<level>/` after `make gds
abstract`: `final.gds`, `final.v`, `final.spef`, `final.def`, and for the
slice `abstract/a2a_slice.lef` and `abstract/a2a_slice_{ss,tt,ff}.lib`.
`make handoff` gathers them into `build/handoff/` with stand-alone SDC; the
project's own constraints in `constraints/<level>/` source the sign-off
command's helper (the integration notes, section 9). The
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
