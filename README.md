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

![Top level of release 1.4 after routing: four slices around the spine, M3 to M7](doc/layout.png)

The picture is drawn by `scripts/layout_picture.py` from the top's merged
GDS of release 1.4 (run 33, commit f48a009): the four slices with their
banks and slot macros toward the outer edges, the spine down the centre,
the pass-through stations in the west and east margins beside their pins,
and the corridors in the channel and the north and south margins.

## Release 1.4

Release 1.4 is commit f48a009. Its record is `runs/33_release.rst` (run
33): `make signoff SIGNOFF_FLAGS=--record` run once from a clean checkout
of that commit, with `build/` a plain folder, every level built to GDS,
the sign-off command run whole on each level and the own checks after
them (18 steps passed, none failed, one listed miss, 75 min), then `make handoff`. **Both levels end SIGNOFF PASS**
(slice 28 checks, top 29), flat timing passes at SS and FF in both modes,
and every own check passes but the top's hold-buffer count, which
`signoff/pending` lists.

Release 1.4 mends six faults that simulation showed at the pins, each
with a testbench phase that fails on release 1.3's RTL and passes now
(run 32): a run of `THRESHOLD` + 1 when two writes of one ring retire
together, nine credits after a one-cycle low of `ig<n>_up`,
`EXPECTED_COUNT` taken with OKAY while a return was being decided, a beat
of a cut packet after a one-cycle low of `eg<n>_ready`, a cut on a
packet's last two beats left out of `EGRESS_ABORTS`, and idle egress lanes
for packet lengths that do not divide 32. The return rate with a slice's
results on one or two lanes is not mended (listed, see Status). `axi_clk`
must now reach its pin within 25 ps of `clk`, and every path between the
two clocks is timed over that window (integration notes, section 2.1).
The ECO steps hold cells down to smaller delay cells where a path misses
setup and its hold allows, and the top's ECO rounds go on until its hold
reaches 5 ps.

| Figure (run 31 against run 33) | Release 1.3 | Release 1.4 |
|---|---|---|
| Setup / hold, slice (sign-off) | +7.7 / +10.6 ps | +14.6 / +11.9 ps |
| Setup / hold, top (sign-off) | +1.7 / +11.8 ps | +4.9 / +2.7 ps |
| Flat timing: setup at SS / hold at FF | +6.8 / +4.7 ps | +5.0 / +0.6 ps |
| Port registers from the mean, slice / top | 9.6 / 26.4 ps | 11.8 / 28.0 ps |
| Placed cells, slice / top / design | 76,056 / 46,041 / 350,265 | 77,863 / 46,643 / 358,095 |
| Hold buffers, slice / top | 2,800 / 3,949 | 2,800 / 3,850 |
| Power at the workload, slice / top | 112.9 / 505.9 mW | 113.3 / 506.5 mW |
| Drop VDD / VSS, slice | 0.2086% / 0.1796% | 0.176% / 0.1807% |
| Drop VDD / VSS, top | 1.092% / 1.048% | 1.114% / 1.1174% |
| Coverage, lines / branches, slice and top | 99.0% / 98.6%, 99.1% / 98.6% | 99.0% / 98.6%, 99.1% / 98.7% |
| Mutants caught (control), slice / top | 30/30 (19/20) / 29/30 (19/20) | 29/30 (19/20) / 29/30 (19/20) |

## Release 1.3

Release 1.3 is commit 156d71b (run 31). It halved the slice's hold
buffers and lowered the top's VSS drop (runs 28 to 31); its figures stand
in the table above.

## Release 1.2

Release 1.2 is commit 5fd0d35 (run 27): both levels signed off, with each
SRAM's power counted once at its Liberty figure, the V4 enclosures drawn
legal in the final stage and stand-alone hand-off SDC. Release 1.1 is
commit fb03a59 (run 25) and release 1.0 commit 23b4bda (run 23); their
slice limits still add `macro_mw` as committed there, so the sign-off
command's lock check is expected to fail on those commits (this was not
run).

## Targets and results

Every figure below comes from run 33 on commit f48a009, unless another
run is named. Timing is at SS, 0.63 V, 100 C with 5% OCV and extracted
parasitics. Figures that rest on the SRAMs' typical-only views, or on the
slice's Liberty views at the top, are estimates; so is all power and drop,
which rests on the SRAMs' Liberty power.

| Target | Specification | Slice | Top | Status |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level | PASS, 28 checks | PASS, 29 checks | met |
| Setup at 640 ps | slack >= 0 at SS | +14.6 ps | +4.9 ps | met |
| Hold | slack >= 0 at SS and FF | +11.9 ps | +2.7 ps | met |
| Flat timing, both levels | same targets | | setup +5.0 ps at SS, hold +0.6 ps at FF; port registers within 30.1 ps of the mean; shift mode met | met |
| Slew | at most 0.32 ns at SS | passes | passes | met |
| Uncertainty | 19 ps setup, 8 ps hold; 25 ps more between `clk` and `axi_clk` | in the SDC | in the SDC | met (sdc check) |
| Port budgets | ig 256, eg 320, pt 288, AXI 640 ps | slice budgets derived | sdc check passes | met (also `make budget-check`) |
| Port registers near the mean | within 32 ps | 11.8 ps | 28.0 ps at sign-off | met |
| SLVT share | at most 35% of cells | 16.5% | 13.0% | met (final stage's report) |
| Static IR drop | 2% per rail over both levels; 0.3% slice, 1.7% top | 0.176% / 0.1807% | 1.114% / 1.1174% | met; sums 1.29% / 1.30% |
| Hold buffers (release 1.3's target) | at most half of release 1.2's: 3,133 a slice, 3,427 at the top | 2,800 | 3,850 | slice met; top open (listed) |
| Power at the workload | recorded | 113.3 mW | 506.5 mW | recorded |
| Dispatch throughput | at least 4,000 milli-beats per cycle, for `THRESHOLD` up to 8 | | 4,000 (all-to-all order, `THRESHOLD` 8) | met |
| Combine throughput | at least 125 x lanes per slice; one return a cycle per slice to different slots | | 1,000 at 8 lanes with results on every lane; 476 to 963 with a slice's results on one or two lanes (run 32) | met with results spread; open (listed) on one or two lanes |
| Write latency | at most 7 cycles to the farthest bank, spread 0 | | 7, spread 0, over all 16 banks | met |
| Read latency | at most 9 cycles, spread 0 | | 8, spread 0 | met |
| Pass-through latency | exactly 2 cycles | | 2 | met |
| Cells | about 270,000 placed and 48 SRAMs (estimate) | 77,863 placed (68,370 synthesized) | 46,643 placed; 358,095 over all levels, 48 SRAMs | recorded; the specification, section 8.4, gives the cause |
| DRC, LVS, routing | clean | pass | pass | met |
| Equivalence | netlist equal to RTL | pass (sign-off and own proof) | pass (sign-off and own proof) | met |
| Coverage, mutants | 90% lines and branches; mutant draws | 99.0% / 98.6%; 96.7% (control 95%) | 99.1% / 98.7%; 96.7% (control 95%) | met |

## Status

Both levels are **signed off**: the whole run of the sign-off command ends
SIGNOFF PASS at the slice and at the top (run 33), and flat timing across
both levels passes at SS and FF in both modes. Release 1.4's figures come
from commit f48a009; later commits change only records, documents, the
layout picture and `runs/signoff.csv`.

Open, in `signoff/pending`:

* `result-lanes`: with a slice's results all on one or two egress lanes,
  the slowest slice accepts 476 to 963 milli-returns per cycle at
  `EXPECTED_COUNT` 2 and 4 (`make result-lanes`, run 32) against one
  return a cycle. A slice offers a lane one one-beat result packet every
  four cycles, and each lane has four result entries. The mend needs a
  shared result store and result offers made ahead of their grants; it
  was not built. The run stands outside the sign-off testbench's twelve.
* `hold-buffers-a2a_top`: the top holds 3,850 hold buffers against at most
  3,427, half of release 1.2's 6,855 (the slice's 2,800 meet its 3,133).
  Three approaches are recorded in run 29.

Noted, not open: the flow's own drop analysis joins no SRAM's supply pins
to the grid, so it reports the SRAMs' nodes apart and leaves their current
out of the grid (cause in run 29). The hand-off SDC takes one reference
register for all three corners, so port paths read a few ps apart from
sign-off in a plain session (integration notes, section 9.1). The top's
hold at FF is thin: +2.7 ps at sign-off and +0.6 ps in flat timing.
Weaknesses: the slice's mutant 29 (a split close's closed count of 3 for
1) survives and has no test; the control mutant 110 of the slice and the
top's survivors 3 and 95 change nothing at the ports. In the
`COMBINE_LANES` 2 build the testbench's combine and onebeat runs fail on
checks written for eight lanes. With independent random destinations at
full load and the reset `THRESHOLD` and `FLUSH_TIMER`, dispatch stays
below 4,000 and reaches at least 3,750 milli-beats per cycle over 48,000
cycles after 3,000 of warm-up on every seed (see the review table, IR-3).
The top's clock tree is sensitive to small changes of the netlist: with
the lane repairs alone its station leaves stood 52 ps from the mean at FF,
and three changes to the tree that were tried did not help (run 33).

The RTL was frozen at commit ac6e57b. The repairs of run 32 change it
after the freeze, each for a failing test. The floorplan note gives the
outline that 62% starting utilization gives for the slice
(141.696 x 216.000 um) and the top's die (357.696 x 473.856 um), and the
layouts keep both outlines.

## Building and testing

The test command is `make ci` (CI runs it through `.ci/run`). It runs the
reference model's tests, the sign-off command's lock, design, bench,
mutant and coverage checks, the four-state reset check, the return-rate
run with results on few lanes (a listed miss), both levels'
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
| `make result-lanes` | the testbench's return-rate run with results on one, two or four lanes, outside the sign-off's twelve (a listed miss) |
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
