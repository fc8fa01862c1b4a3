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

The RTL holds four mends made together (`runs/defects_m3.rst`): the join
drops a word without a partner as soon as its partner can no longer come,
each tile paces its results at one a record and the merger keeps three
results a tile, so that skipped crossings give one record each, a commit's
settings reach every tile before C, and the AXI slave takes both resets from
`axi_aclk` registers and answers a request that reaches the registers in a
core reset with OKAY and data 0. Since then each entry of the merger queue
is a register of its own (the sign-off's RTL reader had kept the array of
entries as a memory), and the top was laid out again with one more setup repair at its
global route (`runs/signoff_m4.rst`). The tile's layout is that of commit
02c6474 (GDS 89d9578b...), the top's that of commit 2af53df (GDS
8fbd49bd...), and the figures below that name these commits come from them.

**The tile is signed off.** Its whole run on the files of commit d217b0b
(RTL and bench) and the tile layout of 02c6474 ended in **SIGNOFF PASS**,
27 checks passed (setup +19.6 ps, hold +7.4 ps, mutants 26 of 30 and 20 of
20, bench 15 of 15, gatesim 24 of 24).

**The top is not signed off.** Its whole run takes about six hours on this
machine and was not run on this layout. Its checks ran in groups instead
(`runs/signoff_m4.rst`): logic (rtl, equiv, size, structure, crossings),
slack (42 of 42, setup and hold as in the table), electrical, parasitics,
corners, placement, grid, macros, power, ir, lvs, bench (16 of 16),
coverage, gatesim (24 of 24), mutants (26 of 30 and 14 of 20), lock and
levels all passed. Its constraint audits (`sdc`, `constrained`, `exceptions`)
and `clocks` had not ended after 3 h 40 min, nor its `routing` and `drc`
checks after 45 min (14 of 448 DRC windows), and were stopped unfinished,
so they have no verdict on this layout. The same constraint audits passed in
the top's early run on this layout's placement. `make equiv` proves both levels' netlists equal to the
RTL, and the project's own checks (`make checks`) pass on these layouts.
Neither level has had a release run on these layouts.

**The design is not released.** Four rows stay open in `signoff/pending`:
`orphan_burst_long` and `orphan_follower` give two headers each at 32
cycles (limit 28) when every lane loses its last 16 cones with the cone
streams 16 cycles late; `commit_jump` qualifies the first cones of a
crossing reached by a jump past C with the old settings (delayed-jet count
240 against 223); and the top's global route leaves three gcell edges at
their capacity, none over, with no DRC violation after detailed routing.
The interface bounds how far apart a pair's two words reach the block (16
cycles), though some runs of the sign-off bench still place pairs up to 26
cycles apart and pass. Two observations are not settled: a readout during
leaps of 1,000 crossings returned candidates where the model expected an
empty response, and `offsets` fails in the event simulator with unknown bits
in a trigger beat while it passes in Verilator (`runs/signoff_m4.rst`).

Earlier whole runs, all on the RTL before the mends: the tile gave
**SIGNOFF PASS** on the layouts of commits 0c72f3f, 5daa1a5 and fc70665,
with a `--release` run on 5daa1a5's. The top's whole run of fc70665 passed 27
checks and failed only `levels`, since it had started before the tile's
report existed, and its whole run on 0c72f3f passed 28 checks
(`runs/closure_m3.rst`). The flow's closure changes, the join attempts that
did not land and their reviews are recorded in `runs/closure_m3.rst` and
`doc/design_review.rst`.

![Routed top level](doc/images/djt_top_routed.png)

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock period | 735 ps | 735 ps in every run | all runs |
| Setup, hold at the tile (sign-off, SS and FF, both modes) | >= 0 | +19.6 ps, +7.4 ps (30 of 30 slack items) | tile whole run, d217b0b files, 02c6474 layout |
| Setup, hold at the top (sign-off, SS and FF, both modes) | >= 0 | +18.4 ps, +9.6 ps (42 of 42 slack items) | top timing group, 2af53df layout |
| Clock slew at register pins (TT) | <= 60 ps | tile 24.3 ps (tile whole run, 02c6474 layout); top 24.8 ps (whole run, 0c72f3f) | sign-off |
| Setup, hold across the hierarchy (flat, SS and FF) | >= 0 | +17.4 ps, +7.4 ps | `make check-timing`, 2af53df layouts |
| Skew across the hierarchy | <= 120 ps | 38.1 ps (SS) | `make check-timing` |
| Insertion delay from the port | <= 650 ps | 548.4 ps (SS) | `make check-timing` |
| Trigger latency | <= 28 cycles | 24 in ordinary traffic and at full load with lost words, 28 with adjacent crossing ends; 32 in two crossings each of `orphan_burst_long` and `orphan_follower` (listed misses) | `tests/run_bench.sh`, seed 1, 02c6474 |
| Throughput | >= 544 cones a crossing | 544 | testbench `workload` |
| Idle power | <= 15% of full load | 8.5% (33.5 of 395.1 mW) | `make check-power`, TT, 2af53df layouts |
| Quarter-load power | <= 40% of full load | 34.3% (135.5 mW) | `make check-power`, TT |
| Flops behind clock gates | >= 90% | 95.9% | `make check-mix`, 2af53df layouts |
| SLVT share | <= 28% of cells | 7.6% | `make check-mix` |
| Tile utilization | 68% at the floorplan | 70.8% placed, 76.0% routed | floorplan check and final report, 02c6474 |
| Coverage | 90% of lines and branches | tile 100% and 99.0%; top 99.5% and 98.1% | tile whole run and top function group, d217b0b |
| Mutants | 85% of 30, 70% of 20 in control | tile 26 of 30 and 20 of 20; top 26 of 30 and 14 of 20 | tile whole run and top function group, d217b0b |
| Static IR drop | 0.8% tile, 2.2% top | 0.53% tile (tile whole run); the top passed its ir check on the 2af53df layout, but its run was killed before it wrote the figure | sign-off |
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
