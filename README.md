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

![Top level of release 1.2 after routing: four slices around the spine, M3 to M7](doc/layout.png)

The picture is drawn by `scripts/layout_picture.py` from the top's merged
GDS of release 1.2 (run 27, commit 5fd0d35): the four slices with their
banks and slot macros toward the outer edges, the spine down the centre,
the pass-through stations in the west and east margins beside their pins,
and the corridors in the channel and the north and south margins.

## Release 1.2

Release 1.2 is commit 5fd0d35. Its record is `runs/27_release.rst` (run
27): `make signoff` run once from a clean checkout of that commit, with
`build/` a plain folder and the machine to itself, every level built to
GDS, the sign-off command run whole on each level and the own checks
after them (17 steps passed, none failed, 70 min), then `make handoff`.
**Both levels end SIGNOFF PASS** (slice 28 checks, top 29), flat timing
passes at SS and FF in both modes, and every own check passes; one
figure of the flow's own analysis is a listed miss (see Status).

Release 1.2 keeps release 1.1's layouts and changes three things (run 26):
each SRAM's power is counted once, at its Liberty figure at the workload,
where the slice's former limits had added 4 and 2.5 mW a macro on top of
it; the slice's V4 arrays onto the SRAMs' supply bars are drawn in the
final stage with 0.504 um M4 enclosures that are legal without the
SRAMs' pin shapes, which clears the top's DRC; and the hand-off carries
stand-alone SDC, loaded once in a plain timing session for each level,
mode and corner. The flow now analyses power and drop at the workload
itself (`make <level>.ir`).

Release 1.1 is commit fb03a59 (run 25); release 1.0 is commit 23b4bda
(run 23). Either is rebuilt by make from its own commit, in a fresh clone
with a plain `build/` folder: `git checkout fb03a59 && make gds abstract`
gives release 1.1's layouts, and `make signoff` there runs its whole
flow. Its slice limits still add `macro_mw`, as committed there; the
sign-off command compares them with the locked limits, which changed after
release 1.1, so its lock check is expected to fail on that commit (this
was not run).

| Figure (run 25 against run 27) | Release 1.1 | Release 1.2 |
|---|---|---|
| Slice power at the workload | 149.1 mW | 113.1 mW |
| of which SRAMs / registers / clock tree / logic / repair / hold / clock gates | 122.0 / 13.5 / 8.8 / 2.2 / 1.9 / 0.4 / 0.3 mW | 86.0 / 13.5 / 8.8 / 2.2 / 1.9 / 0.4 / 0.3 mW |
| Top power (cells of the top, and 4 slices) | 652.5 mW (55.9 + 596.5) | 508.5 mW (55.9 + 452.5) |
| Top's own cells: registers / repeaters / repair / clock tree / logic / hold / clock gates | 20.6 / 10.8 / 9.8 / 7.2 / 4.3 / 3.3 / 0.1 mW | the same |
| Drop, slice VDD / VSS (0.3% share) | 0.22% / 0.18% | 0.2077% / 0.18% |
| Drop, top VDD / VSS (1.7% share) | 1.2669% / 1.7849% (VSS open) | 1.2576% / 1.6059% |
| Drop, sum VDD / VSS (2% per rail) | 1.49% / 1.96% | 1.47% / 1.79% |
| Placed cells, slice: logic / registers / clock gates / clock tree / repair / hold | 47,075 / 18,684 / 421 / 1,435 / 5,652 / 6,267 = 79,534 | the same |
| Placed cells, top: the same classes and pass-through repeaters | 18,798 / 12,399 / 52 / 847 / 8,020 / 6,855 and 2,111 = 49,082 | the same |
| Placed cells, design | 367,218 | 367,218 |
| Setup / hold, slice (sign-off) | +5.0 / +11.3 ps | +5.0 / +11.3 ps |
| Setup / hold, top (sign-off) | +9.9 / +8.7 ps | +9.9 / +8.7 ps |
| Flat timing: setup at SS / hold at FF | +5.4 / +7.4 ps | +5.4 / +7.4 ps |
| DRC, slice / top | pass / 10,796 M4.W.3 markers (open, 'tool:') | pass / pass |
| LVS, slice / top | pass / pass | pass / pass |
| Sign-off verdict, slice / top | PASS / OPEN (ir, drc) | PASS / PASS |

Power by class comes from the sign-off power check's per-instance figures
(`scripts/power_classes.py`); release 1.1's SRAM line is the same Liberty
power with the 36 mW a slice that its limits added.

## Targets and results

Every figure below comes from run 27 on commit 5fd0d35, unless another
run is named. Timing is at SS, 0.63 V, 100 C with 5% OCV and extracted
parasitics. Figures that rest on the SRAMs' typical-only views, or on the
slice's Liberty views at the top, are estimates; so is all power and drop,
which rests on the SRAMs' Liberty power.

| Target | Specification | Slice | Top | Status |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level | PASS, 28 checks | PASS, 29 checks | met |
| Setup at 640 ps | slack >= 0 at SS | +5.0 ps | +9.9 ps | met |
| Hold | slack >= 0 at SS and FF | +11.3 ps | +8.7 ps | met |
| Flat timing, both levels | same targets | | setup +5.4 ps at SS, hold +7.4 ps at FF; shift mode met | met |
| Slew | at most 0.32 ns at SS | passes | passes | met |
| Uncertainty | 19 ps setup, 8 ps hold | in the SDC | in the SDC | met (sdc check) |
| Port budgets | ig 256, eg 320, pt 288, AXI 640 ps | slice budgets derived | sdc check passes | met (also `make budget-check`) |
| Port registers near the mean | within 32 ps | 9.5 ps | passes at sign-off; flat timing 24.8 ps at SS, 19.3 ps at FF | met |
| SLVT share | at most 35% of cells | 14.2% | 16.8% | met |
| Static IR drop | 2% per rail over both levels; 0.3% slice, 1.7% top | 0.2077% / 0.18% | 1.2576% / 1.6059%, with the slices' power | met; sums 1.47% / 1.79% |
| Power at the workload | recorded | 113.1 mW | 508.5 mW with four slices | recorded |
| Dispatch throughput | at least 4,000 milli-beats per cycle | | 4,000 (all-to-all order) | met |
| Combine throughput | at least 125 x lanes per slice | | 1,000 at 8 lanes | met |
| Write latency | at most 7 cycles to the farthest bank, spread 0 | | 7, spread 0, over all 16 banks | met |
| Read latency | at most 9 cycles, spread 0 | | 8, spread 0 | met |
| Pass-through latency | exactly 2 cycles | | 2 | met |
| Cells | about 270,000 placed and 48 SRAMs (estimate) | 79,534 placed (67,023 synthesized) | 49,082 placed; 367,218 over all levels, 48 SRAMs | recorded; the specification, section 8.4, gives the cause |
| DRC, LVS, routing | clean | pass | pass | met |
| Equivalence | netlist equal to RTL | pass (sign-off and own proof) | pass (sign-off and own proof) | met |
| Coverage, mutants | 90% lines and branches; mutant draws | 99.0% / 98.6%; 100% (control 95%) | 99.1% / 98.6%; 96.7% (control 95%) | met |

## Status

Both levels are **signed off**: the whole run of the sign-off command ends
SIGNOFF PASS at the slice and at the top (run 27), and flat timing across
both levels passes at SS and FF in both modes. Release 1.2's figures come
from commit 5fd0d35; later commits change only records, documents, the
layout picture and `runs/signoff.csv`.

Open, in `signoff/pending`:

* `flow-ir-a2a_slice`: the flow's own drop analysis of the slice, which
  now reads the workload's activity and the same SRAM power as sign-off
  (113.0 mW against 113.1 mW), reads 0.284% VDD and 0.327% VSS against
  the 0.3% share, where sign-off reads 0.208% and 0.18%. Its worst VSS
  node sits at two slot macros; the cause of the difference was not found
  (run 26). At the top the flow reads 1.313% / 1.301% against sign-off's
  1.258% / 1.606%.

Noted, not open: the top's VSS drop passes its 1.7% share by 0.09%, at a
clock buffer in the west margin's station box, whose cells draw ten times
the top's average power density (run 26); it was not lowered further. The
hand-off SDC takes one reference register for all three corners, so the
slice's setup in its plain session reads 3.1 ps where sign-off, choosing
one at each corner, reads +5.0 ps (run 27). Weaknesses: the control
mutant 109 of the slice and the top's survivors 3 and 94 change nothing
at the ports; with independent random destinations at full load, dispatch
reaches 3,805 milli-beats per cycle (see the review table, IR-3).

RTL freeze is declared at commit ac6e57b. The floorplan note gives the
outline that 62% starting utilization gives for the slice
(141.696 x 216.000 um) and the top's die (357.696 x 473.856 um), and the
layouts keep both outlines.

## Building and testing

The test command is `make ci` (CI runs it through `.ci/run`). It runs the
reference model's tests, the sign-off command's lock, design, bench,
mutant and coverage checks, the four-state reset check, both levels'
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
