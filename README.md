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

The RTL holds a fifth round of mends, in the configuration sequencer alone
(`runs/defects_m8.rst`). A held commit now takes its copy of the settings
when it is written, so settings written after an AXI reset dropped its
response reach the engine only with a later commit, and a commit written
while one is held joins it with the settings written before it. The fourth
round's mends (`runs/defects_m7.rst`) stand. The tile's RTL is unchanged.
The top was laid out again from the files of commit a6ec943 (top GDS
2b5c3fe9...), and the tile's layout, rebuilt from the same tile RTL, gives
the same GDS as before (a3f30859...). The later commits change the RTL only
in a comment, and synthesis of 459f398 gives the same top netlist. The
figures below that name a6ec943 come from these layouts.

**The tile is signed off on its layout.** Its whole run
(`signoff run signoff/djt_tile.toml -j 8 --record`, from 09:41 to 10:27 UTC on
27 December, on the files of commit 459f398)
gave **SIGNOFF PASS** with 27 checks passed: slack 30 of 30 (setup +16.0 ps
at SS, hold +7.4 ps at FF), drc 0, coverage 99.8% of lines and 98.4% of
branches, mutants 26 of 30 and 20 of 20 in control logic, gatesim 24 of 24,
power 36.8 mW, IR drop 0.60%. Its figures equal those of the last two whole
runs on the same layout.

**The top is not signed off on its layout.** In group runs on the layout made
from a6ec943, each with its own `--out`, size (61,822 cells against 90,000
allowed and 60,000 planned), structure, equiv, rtl, crossings, electrical,
parasitics, slack (42 of 42, setup +16.9 ps at SS, hold +1.8 ps at TT and
+4.0 ps at FF), corners, placement, grid, lvs, macros, drc (3 of 3 on 448
windows), routing (6 of 6), power (4 of 4), ir (0.69% against 2.2%) and
levels passed, and so did design, bench (16 of 16), coverage (99.6% of lines,
98.2% of branches), mutants (27 of 30, control 15 of 20) and gatesim (24 of
24) on the bench of commit 934c289. On the bench of commit e4a2a04, which adds
`held_commit_settings` outside the twelve sign-off runs, design, bench,
coverage, mutants and gatesim passed again with the same figures, so every
check that ran on the top passed. On the files of 459f398, design, size,
structure, equiv, rtl and levels (after the tile's whole run) passed again.
The constraint audits (sdc, constrained, exceptions) and clocks have no
verdict on this layout: a whole run of the top needs about eight hours,
because the audits take each mode's 5,322 port bits one at a time, which is
the tool row `djt_top_constraint_audits` in `signoff/pending`. A group run
of the audits alone was tried again on this layout from 08:35: its
functional-mode audit at SS began at 09:21 and took the 5,322 port bits of
its first pass by 10:32, and it was stopped at the landing with neither mode
done.
The constraint coverage of `make check-timing` stands in for them and
passes on these layouts.

**The design is not released.** Three rows stay open in `signoff/pending`.
Each level's global route ends over its capacity with no DRC violation after
detailed routing: the tile's by one track, and the top's by 87 tracks on 86
gcell edges in the centre channel where the configuration sequencer and the
register file sit, which the held commit's copy of the settings adds to.
The top's constraint audits are a tool row (above). Found by reading the RTL
and not run: F is the newest crossing seen plus two, so a jump right after
the start can reach F before the tiles know it, and F's first words in a
tile could then be discarded.

The project's bench (`tests/run_bench.sh`, `BENCH_OPT=-O0`, seed 1) passes all
54 of its runs on commit e4a2a04, the new `held_commit_settings` among
them, which fails on 41ec6fd from crossing 1599; the worst header comes 28
cycles after its crossing's last word. The sign-off bench's twelve runs are
unchanged; they go on, after a core reset, with the checks that catch the
surviving mutants of the draws (`runs/mutants_m6.rst`, `runs/mutants_m7.rst`).
`blind_lanes` and `blind_edge` count every record since the start of a run,
so they fail when run with `+then` behind another test; neither is run that
way.

Two weaknesses of the bench are listed and not settled
(`runs/defects_m8.rst`). The model's per-stream start histories lose
entries in Verilator, so it knows only a range of crossings for every commit
after the first; with them repaired in a scratch copy, `config` finds two
commits, taken two and three cycles into a crossing, that apply one crossing
later than the model's rule, and which side is wrong has not been settled.
The top registers' unit bench (`tests/unit/djt_top_regs_tb.sv`), which
neither CI nor sign-off runs, fails two reads of `NEWEST`, before the mend
and after it alike.

CI (`.ci/run`, which calls `make ci`) passes all 12 of its steps on a fresh
clone of commit e4a2a04 with an empty HOME in 1,553 s, with sign-off runs
sharing the machine: both levels' function checks and mutants (tile 26 of 30
and 20 of 20, top 27 of 30 and 15 of 20), both flows (tile GDS a3f30859...),
equivalence, early sign-off and both refusal tests. The commits after
e4a2a04 change documents, records and a comment in the sequencer.

Two observations from earlier rounds are not settled: a readout during leaps
of 1,000 crossings returned candidates where the model expected an empty
response, and `offsets` fails in the event simulator with unknown bits in a
trigger beat while it passes in Verilator (`runs/signoff_m4.rst`). Some runs
of the project's bench (`all_skip`, `split_leap`, `queue_runs`,
`queue_runs_aligned`, `jump_commit_behind`) jump further than the interface
now allows and still pass; `split_leap_long` fails there and runs only when
named. `split_leap` has the south edge leap before the north edge: with
the north edge first, its leap closes crossings unseen whose south markers
were still to come, which the framing rules no longer allow, and the model
reports that stimulus (`runs/defects_m7.rst`).

Earlier whole runs were made on the RTL before these mends. The tile gave
**SIGNOFF PASS** on the layouts of commits bb9c0c0 (the same tile layout as
now, on the bench of d51022e), 526af4c (the same layout, bench of a3842a4),
5c9659d, 02c6474 (with the RTL of d217b0b), 0c72f3f, 5daa1a5 and fc70665,
with a `--release` run on 5daa1a5's. The top's whole run on 5c9659d's layout
passed 20 checks, drc among them, before it was stopped in the constraint
audits, and its whole run of 0c72f3f passed 28 checks
(`runs/defects_m5.rst`, `runs/closure_m3.rst`).

![Routed top level](doc/images/djt_top_routed.png)

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock period | 735 ps | 735 ps in every run | all runs |
| Setup, hold at the tile (sign-off, SS and FF, both modes) | >= 0 | +16.0 ps, +7.4 ps (30 of 30 slack items) | tile whole run, a6ec943 layout, files of 459f398 |
| Setup, hold at the top (sign-off, every corner, both modes) | >= 0 | +16.9 ps (SS), +1.8 ps (TT; +4.0 ps at FF) (42 of 42 slack items) | top slack group, a6ec943 layout |
| Clock slew at register pins (TT) | <= 60 ps | tile 24.6 ps (sign-off `clocks`), top 25.7 ps in the flow's own report; the top's `clocks` check has no verdict | tile whole run and flow, a6ec943 layouts |
| Setup, hold across the hierarchy (flat, SS and FF) | >= 0 | +15.2 ps (SS), +6.3 ps (FF; +3.2 ps at SS) | `make check-timing`, a6ec943 layouts |
| Skew across the hierarchy | <= 120 ps | 43.0 ps (SS) | `make check-timing`, a6ec943 |
| Insertion delay from the port | <= 650 ps | 597.2 ps (SS) | `make check-timing`, a6ec943 |
| Trigger latency | <= 28 cycles | 24 in ordinary traffic, at full load with lost words and after a jump of up to 9; 28 with adjacent crossing ends, behind the record before it and after a jump of 13 | `tests/run_bench.sh`, seed 1, e4a2a04 |
| Throughput | >= 544 cones a crossing | 544 | testbench `workload` |
| Idle power | <= 15% of full load | 8.8% (35.3 of 400.3 mW) | `make check-power`, TT, a6ec943 layouts |
| Quarter-load power | <= 40% of full load | 34.5% (137.9 mW) | `make check-power`, TT, a6ec943 layouts |
| Flops behind clock gates | >= 90% | 94.9% | `make check-mix`, a6ec943 layouts |
| SLVT share | <= 28% of cells | 8.6% | `make check-mix`, a6ec943 |
| Tile utilization | 68% at the floorplan | 72.7% placed, 78.0% routed | floorplan check and final report, a6ec943 (the same tile layout as 526af4c) |
| Coverage | 90% of lines and branches | tile 99.8% and 98.4%; top 99.6% and 98.2% | tile whole run and top function group, a6ec943 RTL, bench of e4a2a04 |
| Mutants | 85% of 30, 70% of 20 in control | tile 26 of 30 and 20 of 20; top 27 of 30 and 15 of 20 | tile whole run and top function group, a6ec943 RTL, bench of e4a2a04 |
| Static IR drop | 0.8% tile, 2.2% top | 0.60% tile, 0.69% top | tile whole run and top layout group, a6ec943 layouts |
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
