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
two cycles after the front sees it, and the merger keeps a run of empty
results as one queue entry with a count, so every record after a jump comes in
order with its own candidates and no cone is refused; and each lane chooses
the qualifier settings cone by cone from the cone's own crossing, so every
cone of C and later uses the new settings. Both levels were laid out again
from the files of commit b25b048 (tile GDS 3f5d0a31..., top GDS cc2b4b66...),
and the figures below that name that commit come from these layouts.

**Neither level is signed off on these layouts.** No whole sign-off run was
made on them. Their checks ran in groups instead (`runs/defects_m5.rst`). At
the tile, logic (size, structure, crossings, equiv, rtl), slack (30 of 30,
setup +17.0 ps at SS, hold +7.2 ps at FF), electrical, parasitics, corners,
the constraint audits (`sdc`, `constrained`, `exceptions`), `clocks` (slew
24.0 ps at TT), placement, grid, lvs and routing passed. At the top, logic (size, structure,
equiv, rtl, crossings), slack (42 of 42, setup +27.2 ps at SS, hold +7.0 ps
at FF), electrical, parasitics and corners passed. The function checks (bench,
coverage, gatesim, mutants), `drc`, `power` and `ir` at both levels, and the
top's constraint audits and `clocks`, had not ended after 60 to 80 minutes, the
function checks still building the bench, and were stopped, so they have no
verdict on these layouts. The top's layout checks were stopped after a few
minutes when the machine ran short of memory. The project's bench (`tests/run_bench.sh`, seed 1)
passes 30 of its 32 runs on b25b048, the twelve runs of the sign-off bench
among them, and `make check-timing` and `make check-mix` pass on these
layouts.

**The design is not released.** Four rows stay open in `signoff/pending`:
`orphan_burst_long` and `orphan_follower` give two headers each at 32
cycles (limit 28) when every lane loses its last 16 cones with the cone
streams 16 cycles late; a full crossing that follows a crossing reached by a
jump of 13 at once gets its header at 29 cycles by the plan's count, which no
run covers; and the top's global route leaves one gcell edge one track over
its capacity and three at capacity, with no DRC violation after detailed
routing. The interface bounds how far apart a pair's two words reach the
block (16 cycles), though some runs of the sign-off bench still place pairs
up to 26 cycles apart and pass. Two observations are not settled: a readout
during leaps of 1,000 crossings returned candidates where the model expected
an empty response, and `offsets` fails in the event simulator with unknown
bits in a trigger beat while it passes in Verilator (`runs/signoff_m4.rst`).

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
| Setup, hold at the tile (sign-off, SS and FF, both modes) | >= 0 | +17.0 ps, +7.2 ps (30 of 30 slack items) | tile slack check, b25b048 layout |
| Setup, hold at the top (sign-off, SS and FF, both modes) | >= 0 | +27.2 ps, +7.0 ps (42 of 42 slack items) | top slack check, b25b048 layout |
| Clock slew at register pins (TT) | <= 60 ps | tile 24.0 ps (tile `clocks` check, b25b048 layout); top 25.1 ps in the flow's own report (b25b048), where the sign-off's `clocks` check has no verdict, and in an earlier run it read higher than the flow | sign-off, flow |
| Setup, hold across the hierarchy (flat, SS and FF) | >= 0 | +13.6 ps, +7.0 ps | `make check-timing`, b25b048 layouts |
| Skew across the hierarchy | <= 120 ps | 42.9 ps (SS) | `make check-timing`, b25b048 |
| Insertion delay from the port | <= 650 ps | 551.7 ps (SS) | `make check-timing`, b25b048 |
| Trigger latency | <= 28 cycles | 24 in ordinary traffic and at full load with lost words, 25 after a jump, 28 with adjacent crossing ends; 32 in two crossings each of `orphan_burst_long` and `orphan_follower` (listed misses) | `tests/run_bench.sh`, seed 1, b25b048 |
| Throughput | >= 544 cones a crossing | 544 | testbench `workload` |
| Idle power | <= 15% of full load | 8.5% (33.5 of 395.1 mW) | `make check-power`, TT, 2af53df layouts (not run on b25b048) |
| Quarter-load power | <= 40% of full load | 34.3% (135.5 mW) | `make check-power`, TT, 2af53df layouts |
| Flops behind clock gates | >= 90% | 95.6% | `make check-mix`, b25b048 layouts |
| SLVT share | <= 28% of cells | 7.5% | `make check-mix`, b25b048 |
| Tile utilization | 68% at the floorplan | 72.1% placed, 77.1% routed | floorplan check and final report, b25b048 |
| Coverage | 90% of lines and branches | tile 100% and 99.0%; top 99.5% and 98.1% | tile whole run and top function group, d217b0b (no verdict on b25b048) |
| Mutants | 85% of 30, 70% of 20 in control | tile 26 of 30 and 20 of 20; top 26 of 30 and 14 of 20 | tile whole run and top function group, d217b0b (no verdict on b25b048) |
| Static IR drop | 0.8% tile, 2.2% top | 0.53% tile (tile whole run, 02c6474 layout); no figure on b25b048 | sign-off |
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
