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

Both levels are built at full size (`LANES` = 2) from RTL to a routed
database, a merged GDS and the hand-off views. The tile is signed off: its
whole run on the layouts of commit 0c72f3f gave **SIGNOFF PASS**, and so did
its run in a clean `make signoff` of commit 5daa1a5 (the same layout bytes),
with its `--release` run, and again in a clean `make signoff` of commit
fc70665. **The top is not yet signed off.** Its whole run in that clean
sign-off passed 27 checks, every check of the design among them, and failed
only `levels`: the run was started beside the tile's and worked on a copy of
the build folder taken before the tile's report existed. `make signoff` now
starts the top's run after the tile's, and the top's whole run takes about
six hours here (`runs/closure_m3.rst`, "Clean sign-off of commit fc70665"). A rebuild gives the same GDS bytes at both levels.

**The design is not released.** Seven rows stay open in `signoff/pending`,
all of them bench runs beyond the sign-off bench that the join fails under
lost cones and crossing jumps: latency of 29, 31, 34 and 35 cycles against
28, lost pairs, and lost records after a jump of eight crossings. They are
the project's own listed misses. The sign-off command's release bars judge
its own open items, so the tile's `--release` run passed beside them; the
top's release run (about four and a half hours) has not been run.

Five changes of the join were built against these rows, each on a branch
of its own (`runs/closure_m3.rst`, "Open rows and their attempts"). The
nearest, the fourth round of a join on cone tags (866199f), passes every run
of the seven rows at 28 cycles or less and places the tile at 71.7%, but it
loses pairs whose words arrive 24 to 36 cycles apart (`spread_pairs`,
review finding T1) and after a jump of 12 crossings, misses the mutant
scores at both levels, and leaves one gcell edge over at the top's global
route. The interface now bounds how far apart a pair's two words reach the
block (16 cycles), which settles the question behind T1.

The flow was changed for closure (`runs/closure_m3.rst`): trees with SRAM
clocks on branches of their own, OpenROAD's extraction as sign-off's, timing
of each corner in a session of its own after the final stage, an ECO stage
at both levels, synthesis that names register array bits as the register
check does, and outputs that rebuild to the same bytes. On the same top
layout the flow and sign-off now agree within 0.1 ps on setup and hold (+1.4
and +1.5 ps setup, +9.9 ps hold both).

Whole runs on the layouts of commit 0c72f3f (RTL and layout scripts of
3ad9b0d, rebuilt to the same bytes; `runs/closure_m3.rst`): the tile gave
**SIGNOFF PASS** (27 checks, setup +19.2 ps, hold +7.6 ps). The top passed 28
checks, every check of the design among them (slack 42 of 42, clocks with
24.8 ps worst slew, drc, lvs, ir, levels, goals), and its verdict was
SIGNOFF FAIL only because the pending row for the old clock slew failure no
longer had anything under it. The row is gone. A clean `make signoff` of commit
5daa1a5 rebuilt the same bytes, passed the tile, both equivalence proofs and
every project check, and was stopped in the top's constraint audit with 18
checks passed and none failed. The top's whole run takes about five and a
half hours on this machine, best started beside the tile's.

The RTL was frozen at commit c44a539. Changes since: the AXI slave's wait
for a held `COMMIT` (45b7dc1, a failing test), and four register arrays of
the tile front and the lane declared packed (76fc019, no change of logic,
for the register check). A rework of the join for lost cones (e6916b3) passed
`offsets_heavy_loss`, `orphan_burst`, `orphan_burst_long` and
`late_track_loss` at 28 cycles or less and its tile signed off, but it was
taken back (a9967f2): its second review left the track FIFO's refusal of a
leading crossing open, and the mutant on the count of refused track words
then survived at the top (25 of 30 caught, 85% needed), with no passing test
able to reach it. The rework, its reviews and its runs are in
`doc/design_review.rst` and `runs/closure_m3.rst`; the failing runs stay
listed misses in `signoff/pending`.

Flat timing, clock, power and mix figures below come from `make checks` on
the layouts of commit 3ad9b0d (both levels). The layout has no DRC marker
after detailed routing and no global-route overflow.

![Routed top level](doc/images/djt_top_routed.png)

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock period | 735 ps | 735 ps in every run | all runs |
| Setup, hold at the tile (sign-off, SS and FF, both modes) | >= 0 | +19.2 ps, +7.6 ps (30 of 30 slack items) | tile whole run, 0c72f3f, `runs/signoff.csv` |
| Setup, hold at the top (sign-off, SS and FF, both modes) | >= 0 | +15.6 ps, +8.9 ps (42 of 42 slack items) | top whole run, 0c72f3f, `runs/signoff.csv` |
| Clock slew at register pins (TT) | <= 60 ps | tile 22.9 ps, top 24.8 ps (sign-off) | whole runs, 0c72f3f |
| Setup, hold across the hierarchy (flat, SS and FF) | >= 0 | +18.2 ps, +7.5 ps | `make check-timing`, 3ad9b0d |
| Skew across the hierarchy | <= 120 ps | 44.6 ps (SS) | `make check-timing` |
| Insertion delay from the port | <= 650 ps | 581.5 ps (SS) | `make check-timing` |
| Trigger latency | <= 28 cycles | 24 in ordinary traffic, 28 with adjacent crossing ends and 10% lost cones; 29 with 30% lost, 31 and 35 in the orphan runs, 34 in `orphan_follower`, and `crossing_jump` and `late_track_loss` lose records or pairs (listed misses) | testbench |
| Throughput | >= 544 cones a crossing | 544 | testbench `workload` |
| Idle power | <= 15% of full load | 8.6% (34.0 of 396.8 mW) | `make check-power`, TT |
| Quarter-load power | <= 40% of full load | 34.2% (135.8 mW) | `make check-power`, TT |
| Flops behind clock gates | >= 90% | 96.1% | `make check-mix` |
| SLVT share | <= 28% of cells | 7.8% | `make check-mix` |
| Tile utilization | 68% at the floorplan | 75.2% routed | `make check-mix` |
| Coverage | 90% of lines and branches | tile 100% and 98.5%; top 99.5% and 98.2% (0c72f3f) | whole sign-off runs |
| Mutants | 85% of 30, 70% of 20 in control | tile 26 of 30 and 20 of 20; top 26 of 30 and 15 of 20 (0c72f3f) | whole sign-off runs |
| Static IR drop | 0.8% tile, 2.2% top | 0.56% tile, 1.76% top (0c72f3f) | whole sign-off runs |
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
