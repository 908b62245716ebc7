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

![Top level of release 1.3 after routing: four slices around the spine, M3 to M7](doc/layout.png)

The picture is drawn by `scripts/layout_picture.py` from the top's merged
GDS of release 1.3 (run 31, commit 156d71b): the four slices with their
banks and slot macros toward the outer edges, the spine down the centre,
the pass-through stations in the west and east margins beside their pins,
and the corridors in the channel and the north and south margins.

## Release 1.3

Release 1.3 is commit 156d71b. Its record is `runs/31_release.rst` (run
31): `make signoff SIGNOFF_FLAGS=--record` run once from a clean checkout
of that commit, with `build/` a plain folder and the machine to itself,
every level built to GDS, the sign-off command run whole on each level
and the own checks after them (18 steps passed, none failed, one listed miss, 67 min), then `make handoff`. **Both levels end SIGNOFF PASS** (slice 28 checks, top 29), flat timing passes at SS and FF in both modes, and every own check passes but the top's hold-buffer count, which `signoff/pending` lists.

Release 1.3 halves the slice's hold buffers and lowers the top's VSS drop
(runs 28 to 31). Hold repair may take the kit's delay cells, port leaves
are held to their targets at FF as at SS, the chains walk their clock
leaves by branch of the tree, and the slice's hold margin is 10 ps on a
table of the flow's hold slack against sign-off's. Each margin has two M5
pairs, which bring every station cell within 1.62 um of each net's strap.
The V4 enclosures onto the SRAMs' bars are drawn in the power grid stage.
The top's hold buffers stay above half of release 1.2's (listed, see
Status).

Release 1.2 is commit 5fd0d35 (run 27). It is rebuilt by make from its
own commit, in a fresh clone with a plain `build/` folder: `git checkout
5fd0d35 && make gds abstract` gives its layouts, and `make signoff
SIGNOFF_FLAGS=--record` there runs its whole flow; the locked limits have
not changed since.

The table compares run 27 with run 31. Power by class comes from the
sign-off power check's per-instance figures (`scripts/power_classes.py`),
hold buffers by the pins they feed from `scripts/hold_buffers.py`.

| Figure (run 27 against run 31) | Release 1.2 | Release 1.3 |
|---|---|---|
| Placed cells, slice: logic / registers / clock gates / clock tree / repair / hold | 47,075 / 18,684 / 421 / 1,435 / 5,652 / 6,267 = 79,534 | 47,106 / 18,684 / 421 / 1,435 / 5,610 / 2,800 = 76,056 |
| Placed cells, top: the same classes and pass-through repeaters | 18,798 / 12,399 / 52 / 847 / 8,020 / 6,855 and 2,111 = 49,082 | 18,563 / 12,399 / 52 / 863 / 8,104 / 3,949 and 2,111 = 46,041 |
| Placed cells, design | 367,218 | 350,265 |
| Hold buffers, slice: scan SI / SRAM inputs / port inputs (cfg, wr0, wr1) / other | 2,538 / 2,068 / 1,414 / 247 | 697 / 1,050 / 817 / 236 |
| Hold buffers, top: pass-through inputs / ingress inputs / AXI inputs / other D / scan SI / outputs | 2,059 / 2,993 / 161 / 693 / 869 / 78 | 1,154 / 1,699 / 60 / 378 / 369 / 279 |
| Repair buffers, slice: rebuffer / port / load_slew / scan output | 4,905 / 640 / 101 / 6 | 4,863 / 640 / 101 / 6 |
| Repair buffers, top: rebuffer / port / load_slew / max_length / scan output | 4,341 / 2,486 / 1,163 / 28 / 2 | 4,979 / 2,471 / 632 / 19 / 3 |
| Slice power: SRAMs / registers / clock tree / logic / repair / clock gates / hold | 86.0 / 13.5 / 8.8 / 2.2 / 1.9 / 0.3 / 0.4 = 113.1 mW | 86.0 / 13.5 / 8.8 / 2.2 / 2.0 / 0.3 / 0.2 = 112.9 mW |
| Top's own cells: registers / repeaters / repair / clock tree / logic / hold / clock gates | 20.6 / 10.8 / 9.8 / 7.2 / 4.3 / 3.3 / 0.1 = 55.9 mW | 20.9 / 10.5 / 9.7 / 7.5 / 4.3 / 1.2 / 0.1 = 54.3 mW |
| West and east margins | 9.73 mW (3.0 uW/um2), 3.08 mW (0.9 uW/um2) | 8.23 mW (2.5 uW/um2), 3.40 mW (1.0 uW/um2) |
| Top power with four slices | 508.5 mW | 505.9 mW (54.3 + 4 x 112.9) |
| Drop, slice VDD / VSS (0.3% share) | 0.2077% / 0.18% | 0.2086% / 0.1796% |
| Drop, top VDD / VSS (1.7% share) | 1.2576% / 1.6059% | 1.092% / 1.048% |
| Drop, sum VDD / VSS (2% per rail) | 1.47% / 1.79% | 1.30% / 1.23% |
| Setup / hold, slice (sign-off) | +5.0 / +11.3 ps | +7.7 / +10.6 ps |
| Setup / hold, top (sign-off) | +9.9 / +8.7 ps | +1.7 / +11.8 ps |
| Flat timing: setup at SS / hold at FF | +5.4 / +7.4 ps | +6.8 / +4.7 ps |
| DRC, slice / top | pass / pass | pass / pass |
| LVS, slice / top | pass / pass | pass / pass |
| Sign-off verdict, slice / top | PASS / PASS | PASS / PASS |

## Release 1.2

Release 1.2 is commit 5fd0d35 (run 27): both levels signed off, with each
SRAM's power counted once at its Liberty figure, the V4 enclosures drawn
legal in the final stage and stand-alone hand-off SDC. Release 1.1 is
commit fb03a59 (run 25) and release 1.0 commit 23b4bda (run 23); their
slice limits still add `macro_mw` as committed there, so the sign-off
command's lock check is expected to fail on those commits (this was not
run).

## Targets and results

Every figure below comes from run 31 on commit 156d71b, unless another
run is named. Timing is at SS, 0.63 V, 100 C with 5% OCV and extracted
parasitics. Figures that rest on the SRAMs' typical-only views, or on the
slice's Liberty views at the top, are estimates; so is all power and drop,
which rests on the SRAMs' Liberty power.

| Target | Specification | Slice | Top | Status |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level | PASS, 28 checks | PASS, 29 checks | met |
| Setup at 640 ps | slack >= 0 at SS | +7.7 ps | +1.7 ps | met |
| Hold | slack >= 0 at SS and FF | +10.6 ps | +11.8 ps | met |
| Flat timing, both levels | same targets | | setup +6.8 ps at SS, hold +4.7 ps at FF; port registers within 22.9 ps of the mean; shift mode met | met |
| Slew | at most 0.32 ns at SS | passes | passes | met |
| Uncertainty | 19 ps setup, 8 ps hold | in the SDC | in the SDC | met (sdc check) |
| Port budgets | ig 256, eg 320, pt 288, AXI 640 ps | slice budgets derived | sdc check passes | met (also `make budget-check`) |
| Port registers near the mean | within 32 ps | 9.6 ps | 26.4 ps at sign-off | met |
| SLVT share | at most 35% of cells | 15.6% | 15.4% | met (final stage's report) |
| Static IR drop | 2% per rail over both levels; 0.3% slice, 1.7% top | 0.2086% / 0.1796% | 1.092% / 1.048% | met; sums 1.30% / 1.23%; the top within release 1.3's 1.5% |
| Hold buffers (release 1.3's target) | at most half of release 1.2's: 3,133 a slice, 3,427 at the top | 2,800 | 3,949 | slice met; top open (listed) |
| Power at the workload | recorded | 112.9 mW | 505.9 mW (54.3 + 4 x 112.9) | recorded |
| Dispatch throughput | at least 4,000 milli-beats per cycle, for `THRESHOLD` up to 8 | | 4,000 (all-to-all order, `THRESHOLD` 8) | met |
| Combine throughput | at least 125 x lanes per slice | | 1,000 at 8 lanes | met |
| Write latency | at most 7 cycles to the farthest bank, spread 0 | | 7, spread 0, over all 16 banks | met |
| Read latency | at most 9 cycles, spread 0 | | 8, spread 0 | met |
| Pass-through latency | exactly 2 cycles | | 2 | met |
| Cells | about 270,000 placed and 48 SRAMs (estimate) | 76,056 placed (67,023 synthesized) | 46,041 placed; 350,265 over all levels, 48 SRAMs | recorded; the specification, section 8.4, gives the cause |
| DRC, LVS, routing | clean | pass | pass | met |
| Equivalence | netlist equal to RTL | pass (sign-off and own proof) | pass (sign-off and own proof) | met |
| Coverage, mutants | 90% lines and branches; mutant draws | 99.0% / 98.6%; 100% (control 95%) | 99.1% / 98.6%; 96.7% (control 95%) | met |

## Status

Both levels are **signed off**: the whole run of the sign-off command ends
SIGNOFF PASS at the slice and at the top (run 31), and flat timing across
both levels passes at SS and FF in both modes. Release 1.3's figures come
from commit 156d71b; later commits change only records, documents, the
layout picture and `runs/signoff.csv`.

Open, in `signoff/pending`:

* `hold-buffers-a2a_top`: the top holds 3,949 hold buffers against at most
  3,427, half of release 1.2's 6,855 (the slice's 2,800 meet its 3,133).
  Builds that clocked station 1 ahead of the mean reached 2,681 to 2,980
  but missed flat setup at SS by 2 to 5 ps on the pass-through inputs,
  whose delay cells take up to 2.9 times their FF delay at SS; taller
  station boxes moved the port registers 50 ps from the mean. Three
  different approaches are recorded in run 29.

Noted, not open: the flow's own drop analysis joins no SRAM's supply pins
to the grid, so it reports the SRAMs' nodes apart and leaves their current
out of the grid; it reads 0.280% / 0.253% at the slice where sign-off reads
0.2086% / 0.1796% (run 31, cause in run 29). The hand-off SDC takes one
reference register for all three corners, so port paths read a few ps
apart from sign-off in a plain session (integration notes, section 9.1).
Weaknesses: the control mutant 109 of the slice and the top's survivors 3
and 94 change nothing at the ports; with independent random destinations
at full load and the reset `THRESHOLD` and `FLUSH_TIMER`, dispatch stays
below 4,000 and reaches at least 3,750 milli-beats per cycle over 48,000
cycles after 3,000 of warm-up on every seed (see the review table, IR-3).
The top's output ports took 279 hold buffers against 78 in release 1.2;
the cause was not traced.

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
