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

The RTL holds a third round of mends made together (`runs/defects_m6.rst`).
Track words without a cone that wait behind a lane's last pair are counted
and skipped in one cycle, so they no longer delay the close. A merger queue
entry holds one result with the empty results before it, so runs of empty
results between results take no entry of their own. A commit applies from
the newest started crossing plus 14, so no jump can start C before the new
settings reach the tiles. Marker flags are kept by crossing modulo 16 and
taken as the close steps on, so no crossing shares its slot across a jump.
The interface now bounds a jump to 12 skipped crossings. Both levels were
laid out again from the files of commit 526af4c (tile GDS a3f30859..., top GDS
c9cb1fed...), and the figures below that name that commit come from these
layouts.

**The tile is signed off on its new layout.** Its whole run
(`signoff run signoff/djt_tile.toml -j 8 --record`, from 14:21 to 15:38 UTC on
26 December, on the layout made from 526af4c with the bench of commit
a3842a4) gave **SIGNOFF PASS** with 27 checks passed: slack 30 of 30 (setup
+16.0 ps at SS, hold +7.4 ps at FF), drc 0, coverage 99.8% of lines and
98.4% of branches, mutants 26 of 30 and 20 of 20 in control logic, gatesim
24 of 24, power 36.8 mW, IR drop 0.60% (`runs/defects_m6.rst`). The twelve
sign-off runs took 39.8 s together in that run, on a loaded machine, against
the 40 s that `design.json` declares for them.

**The top is not signed off on its layout, though every check that ended
passed.** In group runs on the layout
made from 526af4c, size, structure, equiv, rtl, crossings, electrical,
parasitics, slack (42 of 42, setup +9.3 ps at SS, hold +9.4 ps at FF),
corners, design, grid, placement, lvs, macros, bench (16 of 16), coverage
(99.5% of lines, 98.1% of branches), mutants (27 of 30, control 15 of 20)
and gatesim (24 of 24) passed and none failed, the function checks on the
bench of commit a3842a4.
On the same layout, routing (6 of 6), power (4 of 4), ir (1.78% against
2.2%), levels and drc (3 of 3, on 448 windows) passed as well. Only the
constraint audits (sdc, constrained, exceptions) and clocks have no verdict
on this layout. A whole run of the top needs about eight hours, because the
constraint audits take each mode's 5,322 port bits one at a time; that is
the tool row `djt_top_constraint_audits` in `signoff/pending`, and the
constraint coverage of `make check-timing` stands in for it and passes on
these layouts.

**The design is not released.** Five rows stay open in `signoff/pending`.
`blind_edge` overflows a south tile's merger queue when the north edge and
the track stream skip four or more crossings that the south edge frames with
its markers; the queue would need up to nine more entries a tile, which the
top's cell budget does not allow. `lagging_commit_behind` puts the sets of
the first of two commits on the crossing before C when the held second
commit reaches tile 0 while it still steps through three jumps of 13 in a
row (`runs/mutants_m6.rst`). Each level's global route ends with one gcell
edge one track over its capacity, with no DRC violation after detailed
routing, and the top's constraint audits are a tool row (above). Found by
reading the RTL and not run: F, like C before the last round, is the newest
crossing seen plus two, so a jump right after the start can reach F before
the tiles know it, and F's first words in a tile could then be discarded.
The project's bench (`tests/run_bench.sh`, `BENCH_OPT=-O0`, seed 1) passes 49
of its 51 runs on commit a3842a4, the twelve runs of the sign-off bench among
them; the misses are `blind_edge` and `lagging_commit_behind`. The sign-off
bench's twelve runs go on, after a core reset, with the checks that catch
the surviving mutants of the last draws (`runs/mutants_m6.rst`).

CI (`.ci/run`, which calls `make ci`) passes all 12 of its steps on a fresh
clone of commit a3842a4 in 2,517 s, with the machine shared with sign-off
runs. The bench now builds in about six minutes where it took over an hour,
which had made CI run past its time limit (`runs/bench_build_m6.rst`).

Two observations from earlier rounds are not settled: a readout during leaps
of 1,000 crossings returned candidates where the model expected an empty
response, and `offsets` fails in the event simulator with unknown bits in a
trigger beat while it passes in Verilator (`runs/signoff_m4.rst`). Some runs
of the project's bench (`all_skip`, `split_leap`, `queue_runs`,
`queue_runs_aligned`, `jump_commit_behind`) jump further than the interface
now allows and still pass; `split_leap_long` fails there and runs only when
named.

Earlier whole runs were made on the RTL before these mends. The tile gave
**SIGNOFF PASS** on the layouts of commits 5c9659d, 02c6474 (with the RTL of
d217b0b), 0c72f3f, 5daa1a5 and fc70665, with a `--release` run on 5daa1a5's.
The top's whole run on 5c9659d's layout passed 20 checks, drc among them,
before it was stopped in the constraint audits, and its whole run of 0c72f3f
passed 28 checks (`runs/defects_m5.rst`, `runs/closure_m3.rst`).

![Routed top level](doc/images/djt_top_routed.png)

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock period | 735 ps | 735 ps in every run | all runs |
| Setup, hold at the tile (sign-off, SS and FF, both modes) | >= 0 | +16.0 ps, +7.4 ps (30 of 30 slack items) | tile whole run, 526af4c layout |
| Setup, hold at the top (sign-off, SS and FF, both modes) | >= 0 | +9.3 ps, +9.4 ps (42 of 42 slack items) | top slack group, 526af4c layout |
| Clock slew at register pins (TT) | <= 60 ps | tile 24.6 ps (sign-off `clocks`), top 24.6 ps in the flow's own report; the top's `clocks` check has no verdict | tile whole run and flow, 526af4c layouts |
| Setup, hold across the hierarchy (flat, SS and FF) | >= 0 | +3.4 ps, +7.5 ps | `make check-timing`, 526af4c layouts |
| Skew across the hierarchy | <= 120 ps | 60.3 ps (SS) | `make check-timing`, 526af4c |
| Insertion delay from the port | <= 650 ps | 620.7 ps (SS) | `make check-timing`, 526af4c |
| Trigger latency | <= 28 cycles | 24 in ordinary traffic, at full load with lost words and after a jump of up to 9; 28 with adjacent crossing ends, behind the record before it and after a jump of 13; `blind_edge` stops at the merger queue's overflow (listed miss) | `tests/run_bench.sh`, seed 1, a3842a4 |
| Throughput | >= 544 cones a crossing | 544 | testbench `workload` |
| Idle power | <= 15% of full load | 8.6% (34.6 of 399.5 mW) | `make check-power`, TT, 526af4c layouts |
| Quarter-load power | <= 40% of full load | 34.3% (136.9 mW) | `make check-power`, TT, 526af4c layouts |
| Flops behind clock gates | >= 90% | 95.0% | `make check-mix`, 526af4c layouts |
| SLVT share | <= 28% of cells | 8.0% | `make check-mix`, 526af4c |
| Tile utilization | 68% at the floorplan | 72.7% placed, 78.0% routed | floorplan check and final report, 526af4c |
| Coverage | 90% of lines and branches | tile 99.8% and 98.4%; top 99.5% and 98.1% | tile whole run and top function group, 526af4c RTL, bench of a3842a4 |
| Mutants | 85% of 30, 70% of 20 in control | tile 26 of 30 and 20 of 20; top 27 of 30 and 15 of 20 | tile whole run and top function group, 526af4c RTL, bench of a3842a4 |
| Static IR drop | 0.8% tile, 2.2% top | 0.60% tile, 1.78% top | tile whole run and top layout group, 526af4c layouts |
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
    tests/run_bench.sh  # the testbench runs (split_leap_long, outside the interface, only when named)

The project needs the installed `signoff` command (the sign-off checks),
Verilator, OpenROAD, KLayout, and the synthesis, layout, simulation and
equivalence tools listed in `tools/README.rst`. `build/` is a scratch folder
and is not committed.
