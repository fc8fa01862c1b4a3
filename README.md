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
database and a merged GDS. **The design is not signed off.**

The RTL was frozen at commit c44a539 (see `doc/plan.rst`, Floorplan, for the
outline that follows from it). One change followed, for a failing test: after
an AXI reset dropped a held `COMMIT`, the next read waited for that commit,
and since commit 45b7dc1 only a `COMMIT` write waits. Later RTL changes need a
reason from a report, a review finding or a failing test.

The tile's whole sign-off runs on its layout of the frozen RTL gave
**SIGNOFF PASS** (26 checks, `runs/signoff_m2.rst`). The top's whole run on
its layout of commit aa411a9 (rebuilt from commit ab510fd) gave **SIGNOFF
FAIL**: 26 checks passed, among them slack (42 of 42, +2.5 ps setup, +9.6 ps
hold), electrical, the constraint audit groups, drc, lvs, ir, routing and the
function groups; `clocks` failed on one leaf of the clock tree whose ten
register clock pins reach 62.0 ps of slew at TT (limit 60 ps); `levels`
failed because the rebuild wrote a tile GDS with new time stamps that no tile
run had judged; `rtl` stays open on its register pairing. The tile's run on
the rebuilt GDS then gave SIGNOFF PASS again, and `levels` alone passed at
the top after it (`runs/signoff_m2.rst`). The layout has 0 DRC
markers after detailed routing and one gcell edge one track over the global
router's reserve. Flat timing, clock, power and mix figures below come from
`make checks` on the tile of c44a539 and the top of aa411a9
(`runs/checks_m2.rst`). Open items stand in `signoff/pending`.

![Routed top level](doc/images/djt_top_routed.png)

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock period | 735 ps | 735 ps in every run | all runs |
| Setup, hold at the tile (sign-off, SS and FF, both modes) | >= 0 | +20.3 ps, +6.9 ps (30 of 30 slack items) | tile sign-off run, `runs/signoff.csv` |
| Setup, hold at the top (sign-off, SS and FF, both modes) | >= 0 | +2.5 ps, +9.6 ps (42 of 42 slack items) | top whole sign-off run, layout of aa411a9, `runs/signoff.csv` |
| Clock slew at register pins (sign-off, TT) | <= 60 ps | tile 23.7 ps; top 62.0 ps on 10 pins of one leaf (open) | whole sign-off runs |
| Setup, hold across the hierarchy (flat, SS and FF) | >= 0 | +15.6 ps, +7.9 ps | `make check-timing`, `runs/checks_m2.rst` |
| Skew across the hierarchy | <= 120 ps | 61.0 ps (SS) | `make check-timing` |
| Insertion delay from the port | <= 650 ps | 624.5 ps (SS) | `make check-timing` |
| Trigger latency | <= 28 cycles | 24 in ordinary traffic, 28 with adjacent crossing ends and lost cones; 29 with 30% of the cones lost next to crossing ends (listed miss) | testbench |
| Throughput | >= 544 cones a crossing | 544 | testbench `workload` |
| Idle power | <= 15% of full load | 8.0% (31.9 of 400.1 mW) | `make check-power`, TT |
| Quarter-load power | <= 40% of full load | 33.9% | `make check-power`, TT |
| Flops behind clock gates | >= 90% | 96.1% | `make check-mix` |
| SLVT share | <= 28% of cells | 8.1% | `make check-mix` |
| Tile utilization | 68% at the floorplan | 75.5% routed | `make check-mix` |
| Coverage | 90% of lines and branches | tile 100% and 98.5%; top 99.5% and 98.2% | whole sign-off runs |
| Mutants | 85% of 30, 70% of 20 in control | tile 26 of 30 and 19 of 20; top 26 of 30 and 15 of 20 | whole sign-off runs |
| Static IR drop | 0.8% tile, 2.2% top | 0.47% tile, 0.77% top | whole sign-off runs |
| Outline | 1.4:1, die area goal 217,689 um2 | die 552.060 x 394.320 um (217,688 um2), tile 82.134 x 153.090 um | floorplan |

Figures come from the commits that carry their run records. The SRAMs have a
typical-only timing and power view, so every figure that includes them is an
estimate.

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
    make handoff        # GDS, LEF, Liberty, netlist, SPEF and SDC of both levels
    make images-routed  # pictures of both routed levels under doc/images
    make signoff        # everything from a clean checkout, the sign-off command and our own checks
    tests/run_bench.sh  # every testbench run

The project needs the installed `signoff` command (the sign-off checks),
Verilator, OpenROAD, KLayout, and the synthesis, layout, simulation and
equivalence tools listed in `tools/README.rst`. `build/` is a scratch folder
and is not committed.
