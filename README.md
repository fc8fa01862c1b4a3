# quail-djt

quail-djt is the delayed-jet trigger engine of a Level-1 calorimeter-tracker
correlator ASIC. It takes up to 16 jet cones a cycle with a matched-track word
for each, finds every cone's energy-weighted median time and late-energy
fraction, matches the cone against four programmable threshold sets, and sends
the eight leading candidates of each bunch crossing on a fixed-latency 64-bit
trigger stream. The candidates of the last 512 crossings are kept in SRAM and
read out on a Level-1 accept. It is built in ASAP7 for 1.36 GHz (735 ps) at
SS, 0.63 V, 100 C, as eight hardened tiles (`djt_tile`), eight
`fakeram7_256x256` SRAMs and a top level (`djt_top`).

![Floorplan of the top level](doc/images/djt_top_placed.png)

## Status

The RTL holds a second round of mends made together (`runs/defects_m5.rst`):
the join compares the next track word with the cone on its way down the lane
in both merge steps, so a pair is no longer lost when its cone closes the
crossing and a word without a partner beside a lane's last cone no longer
delays the close; the close steps through a jump at one crossing a cycle from
two cycles after the front sees it, the first step right after the crossing
before the jump when nothing else is read, waiting or counted, and the merger
keeps a run of empty results as one queue entry with a count, so every record
after a jump comes in order with its own candidates, no cone is refused, and
a full crossing that follows a jump of up to 13 at once keeps the 28-cycle
limit; and each lane chooses the qualifier settings cone by cone from the
cone's own crossing, so every cone of C and later uses the new settings. Both
levels were laid out again from the files of commit 5c9659d (tile GDS
32308ada..., top GDS 0a9a6c9f...), and the figures below that name that
commit come from these layouts.

**The tile is signed off on its layout.** Its whole run (`signoff run
signoff/djt_tile.toml -j 7 --record`, 3 h 06 min) on the layout made from
commit 5c9659d ends in **SIGNOFF PASS** with 27 checks passed: setup +34.1 ps
at SS, hold +7.5 ps at FF, mutants 26 of 30 and 17 of 20 in control, coverage
100% of lines and 99.0% of branches (`runs/defects_m5.rst`).

**The top is not signed off on its layout.** Its whole run (`signoff run
signoff/djt_top.toml -j 14 --record`, started at 20:41 UTC on 25 December on
the layout made from 5c9659d, after the tile's whole run had written its
report) passed lock, size, structure, design, equiv, rtl, grid, placement,
bench, coverage, lvs, macros, gatesim, crossings, mutants (26 of 30 and 14 of
20 in control), drc (3 of 3, on the 448 windows that the deck drew),
parasitics, electrical, slack and corners, and was stopped unfinished in the
audit of the scan shift mode (`runs/defects_m5.rst`). The constraint audits
(`sdc`, `constrained`, `exceptions`) take each mode's 5,322 port bits one at a
time on one core, about 2 h 45 min a mode and one mode after the other, and
start about 2 h 20 min into the run, so the top's whole run needs about
eight hours, more than a working session gives. That is listed as a tool row
in `signoff/pending` (`djt_top_constraint_audits`). The constraint coverage
that `make check-timing` now checks in both modes (every endpoint
constrained, every register clocked, every input but the two resets with a
delay, no loop) stands in for the audits and passes on these layouts.
`clocks`, `power`, `ir`, `routing` and `levels` have no verdict from the
whole run; `power` (397.6 mW), `ir` (1.78%), `routing` (6 of 6) and `levels`
passed on the same layout in separate groups, and `clocks` has not been
judged on it.

**The design is not released.** Seven rows stay open in `signoff/pending`.
`orphan_burst_long` and `orphan_follower` give two headers each at 32 cycles
(limit 28) when every lane loses its last 16 cones with the cone streams 16
cycles late. Three runs added with the tests for the surviving mutants fail
on the present RTL (`runs/mutants_m5.rst`): after jumps that are multiples of
4, `MISSING_LAST_SOUTH` counts two crossings too many (`queue_runs_aligned`);
a second commit that reaches a tile while it still steps through a jump
gives a crossing before C the new threshold sets (`jump_commit_behind`); and
with the south tiles waiting 1,000 cycles in a split leap of 600 crossings,
the north tiles' run of empty results outgrows the merger queue's count
(`split_leap_long`). The top's global route leaves one gcell edge one track
over its capacity (24 of 23) and two at capacity, with no DRC violation after
detailed routing, and the top's constraint audits are the tool row above.
The project's bench (`tests/run_bench.sh`, seed 1) passes 37 of its 42 runs
on commit d9c9ee4, the twelve runs of the sign-off bench among them; the five
misses are the five bench rows. `make check-timing`, `make check-mix`, `make
check-power`, `make check-scan` and `make check-xstate` pass on these
layouts.

Seven of the mutants that survived the sign-off benches are now caught by
runs of the project's bench (tile 4, 90, 102 and 106, top 6, 92 and 96), and
the other ten are shown to change no port or, for bit 19 of a counter, to
need 2.6 million cycles (`runs/mutants_m5.rst`). The new runs are not yet
part of the sign-off bench, whose twelve runs are unchanged, so the sign-off
mutant figures in the table still come from the old twelve. The interface
bounds how far apart a pair's two words reach the block (16 cycles), though
some runs of the sign-off bench still place pairs up to 26 cycles apart and
pass. Two observations are not settled: a readout during leaps of 1,000
crossings returned candidates where the model expected an empty response,
and `offsets` fails in the event simulator with unknown bits in a trigger
beat while it passes in Verilator (`runs/signoff_m4.rst`).

Earlier whole runs were made on the RTL before these mends. The tile gave
**SIGNOFF PASS** on the layouts of commits 02c6474 (with the RTL of d217b0b),
0c72f3f, 5daa1a5 and fc70665, with a `--release` run on 5daa1a5's. The top's
whole run of fc70665 passed 27 checks and failed only `levels`, since it had
started before the tile's report existed, and its whole run on 0c72f3f passed
28 checks (`runs/closure_m3.rst`, `runs/signoff_m4.rst`).

![Routed top level](doc/images/djt_top_routed.png)

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock period | 735 ps | 735 ps in every run | all runs |
| Setup, hold at the tile (sign-off, SS and FF, both modes) | >= 0 | +34.1 ps, +7.5 ps (30 of 30 slack items) | tile whole run, 5c9659d layout |
| Setup, hold at the top (sign-off, SS and FF, both modes) | >= 0 | +22.2 ps, +9.7 ps (42 of 42 slack items) | top slack group; the unfinished whole run passes the same 42 items, 5c9659d layout |
| Clock slew at register pins (TT) | <= 60 ps | tile 24.1 ps (tile whole run, 5c9659d layout); top 24.7 ps in the flow's own report (5c9659d), where the sign-off's `clocks` check has no verdict, and in an earlier run it read higher than the flow | sign-off, flow |
| Setup, hold across the hierarchy (flat, SS and FF) | >= 0 | +21.3 ps, +7.5 ps | `make check-timing`, 5c9659d layouts |
| Skew across the hierarchy | <= 120 ps | 42.1 ps (SS) | `make check-timing`, 5c9659d |
| Insertion delay from the port | <= 650 ps | 602.4 ps (SS) | `make check-timing`, 5c9659d |
| Trigger latency | <= 28 cycles | 24 in ordinary traffic, at full load with lost words and after a jump of up to 9; 28 with adjacent crossing ends and after a jump of 13; 32 in two crossings each of `orphan_burst_long` and `orphan_follower` (listed misses) | `tests/run_bench.sh`, seed 1, 9e89943 |
| Throughput | >= 544 cones a crossing | 544 | testbench `workload` |
| Idle power | <= 15% of full load | 8.5% (34.0 of 402.0 mW) | `make check-power`, TT, 5c9659d layouts |
| Quarter-load power | <= 40% of full load | 34.3% (137.9 mW) | `make check-power`, TT, 5c9659d layouts |
| Flops behind clock gates | >= 90% | 95.6% | `make check-mix`, 5c9659d layouts |
| SLVT share | <= 28% of cells | 8.3% | `make check-mix`, 5c9659d |
| Tile utilization | 68% at the floorplan | 72.2% placed, 76.9% routed | floorplan check and final report, 5c9659d |
| Coverage | 90% of lines and branches | tile 100% and 99.0%; top 99.7% and 98.3% | tile whole run and top function group, 5c9659d |
| Mutants | 85% of 30, 70% of 20 in control | tile 26 of 30 and 17 of 20; top 26 of 30 and 14 of 20, the same survivors in the top's group and unfinished whole run | tile whole run, top runs, 5c9659d |
| Static IR drop | 0.8% tile, 2.2% top | 0.51% tile, 1.78% top | tile whole run and top `ir` check, 5c9659d layouts |
| Outline | 1.4:1, die area goal 217,689 um2, tile 12,574 um2 | die 552.060 x 394.320 um (217,688 um2), tile 82.134 x 153.090 um (12,574 um2) | floorplan |

Figures come from the commits that carry their run records. The SRAMs have a
typical-only timing and power view, so every figure that includes them is an
estimate. Integration notes are in `doc/integration.rst`.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | `plan.rst` (the design plan, with floorplan and clocking), `interface.rst` (ports and registers: the specification), `design_review.rst` |
| `rtl/` | SystemVerilog, one module per file; `rtl/files.f` gives the compile order |
| `model/` | reference model used by the testbench |
| `tb/` | top-level self-checking testbench; `tb/cells/` holds our own simulation models of the SRAM and the clock gate |
| `tests/` | unit benches (`tests/unit/`), bad inputs for our own checks (`tests/cases/`), `run_bench.sh` |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts by level and stage, and a small shared library |
| `scripts/` | the project's own checks (floorplan, scan, four-state, flat timing, power, gating and Vt mix), the CI script and the layout picture |
| `signoff/` | sign-off configurations, the specification's locked limits and the open items (`pending`) |
| `runs/` | run table and run records |
| `tools/` | everything that names our synthesis, layout, simulation and equivalence tools, with their versions and the step each one runs |

## Use

    make ci             # what CI runs: function checks with coverage and mutants, the flow through routing,
                        # equivalence, early sign-off, and the floorplan check's refusal test
    make tile top       # both levels from RTL to GDS
    make handoff        # GDS, LEF, Liberty, netlists, SPEF and SDC of both levels, with a manifest
    make power-reports  # power at idle, quarter and full load from the bench's runs on the routed netlists
    make checks         # the project's own checks: flat timing, scan, four-state, power ratios, gating and Vt mix
    make compare-views  # the tile's Liberty at SS against flat timing through its worst pins
    make images-routed  # pictures of both routed levels under doc/images
    make signoff        # everything from a clean checkout: both levels' sign-off runs, equivalence and our own checks
    make release        # after make signoff: the sign-off command's release bars at both levels
    tests/run_bench.sh  # every testbench run

The project needs the installed `signoff` command (the sign-off checks),
Verilator, OpenROAD, KLayout, and the synthesis, layout, simulation and
equivalence tools listed in `tools/README.rst`. `build/` is a scratch folder
and is not committed.
