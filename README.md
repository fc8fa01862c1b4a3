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
database, a merged GDS and the hand-off views. **The design is not signed
off**: the tile is, the top is not yet.

The flow was changed for closure (`runs/closure_m3.rst`): trees with SRAM
clocks on branches of their own, OpenROAD's extraction as sign-off's, timing
of each corner in a session of its own after the final stage, an ECO stage
at both levels, synthesis that names register array bits as the register
check does, and outputs that rebuild to the same bytes. On the same top
layout the flow and sign-off now agree within 0.1 ps on setup and hold (+1.4
and +1.5 ps setup, +9.9 ps hold both).

The tile's whole sign-off run on its layout of commit e6916b3 (the reworked
join, with the flow of 244e5fa) gave **SIGNOFF PASS** (27 checks, setup +17.9
ps, hold +3.6 ps, register check with nothing listed, `runs/signoff.csv`), as
did the run on the layout of 3ad9b0d before the rework. The top's whole run
has not been repeated on the new flow. On its layout of e6916b3, `--only
rtl,slack` passed (6 of 6, and 42 of 42 with setup +9.8 ps and hold +9.5 ps,
where the flow read +10.3 and +9.5 ps). The previous whole run of the top
(layout of aa411a9) failed on clock slew and on `levels`, and both causes are
fixed in the flow, but sign-off's clocks check has not yet run on a new top
layout. Next: the top's whole run on the layout of e6916b3, then
`make signoff` from a clean checkout.

The RTL was frozen at commit c44a539. Changes since, each for a report, a
review finding or a failing test: the AXI slave's wait for a held `COMMIT`
(45b7dc1, a failing test); four register arrays of the tile front and the
lane declared packed (76fc019, no change of logic, for the register check);
and a rework of the join for lost cones (e6916b3, for the failing runs
`offsets_heavy_loss`, `orphan_burst` and `orphan_burst_long`): a run of three
or more orphans at a crossing's close goes in one cycle, a look-ahead drops
track words against the nearest kept cone up to 8 stages out, the FIFOs carry
whole crossing IDs through a run table, and a cone that meets a full cone
FIFO evicts the oldest. Those runs, `late_track_loss` and `offsets_heavy_loss`
with seeds 4 and 11 now pass at 28 cycles or less. Two reviews of the change
(`doc/design_review.rst`) left open findings, listed in `signoff/pending`
with the runs `crossing_jump` and `orphan_follower` that still fail.

Flat timing, clock, power and mix figures below come from `make checks` on
the layouts of commit e6916b3 (both levels). The layout has no DRC marker
after detailed routing; global routing of the top ends three gcell edges one
track over the router's reserve (`signoff/pending`).

![Routed top level](doc/images/djt_top_routed.png)

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock period | 735 ps | 735 ps in every run | all runs |
| Setup, hold at the tile (sign-off, SS and FF, both modes) | >= 0 | +17.9 ps, +3.6 ps (30 of 30 slack items) | tile whole run, e6916b3, `runs/signoff.csv` |
| Setup, hold at the top (sign-off, SS and FF, both modes) | >= 0 | +9.8 ps, +9.5 ps (42 of 42 slack items) | `--only rtl,slack`, e6916b3, `runs/closure_m3.rst` |
| Clock slew at register pins (TT) | <= 60 ps | tile 23.7 ps (sign-off); top 25.3 ps (flow, not yet judged by sign-off) | tile whole run; `runs/closure_m3.rst` |
| Setup, hold across the hierarchy (flat, SS and FF) | >= 0 | +11.4 ps, +6.0 ps | `make check-timing`, e6916b3 |
| Skew across the hierarchy | <= 120 ps | 50.1 ps (SS) | `make check-timing` |
| Insertion delay from the port | <= 650 ps | 608.0 ps (SS) | `make check-timing` |
| Trigger latency | <= 28 cycles | 24 in ordinary traffic, 28 with adjacent crossing ends and lost cones (`offsets_loss`, `offsets_heavy_loss`, `orphan_burst`, `orphan_burst_long`, seeds 1 to 4 and 11); 32 in two headers of `orphan_follower`, and `crossing_jump` loses records (listed misses) | testbench, join of e6916b3 |
| Throughput | >= 544 cones a crossing | 544 | testbench `workload` |
| Idle power | <= 15% of full load | 8.3% (33.3 of 400.8 mW) | `make check-power`, TT, e6916b3; reports of 3ad9b0d in `runs/closure_m3.rst` |
| Quarter-load power | <= 40% of full load | 34.0% (136.4 mW) | `make check-power`, TT |
| Flops behind clock gates | >= 90% | 95.3% | `make check-mix` |
| SLVT share | <= 28% of cells | 11.9% | `make check-mix` |
| Tile utilization | 68% at the floorplan | 69.3% placed, 73.9% routed | `make check-mix` |
| Coverage | 90% of lines and branches | tile 98.4% and 96.6% (e6916b3); top 99.5% and 98.2% (aa411a9) | whole sign-off runs |
| Mutants | 85% of 30, 70% of 20 in control | tile 27 of 30 and 20 of 20 (e6916b3); top 26 of 30 and 15 of 20 (aa411a9) | whole sign-off runs |
| Static IR drop | 0.8% tile, 2.2% top | 0.54% tile (e6916b3), 0.77% top (aa411a9) | whole sign-off runs |
| Outline | 1.4:1, die area goal 217,689 um2, tile 12,574 um2 | die 552.060 x 394.320 um (217,688 um2), tile 82.134 x 153.630 um (12,574 um2) | floorplan |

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
    make images-routed  # pictures of both routed levels under doc/images
    make signoff        # everything from a clean checkout, the sign-off command and our own checks
    tests/run_bench.sh  # every testbench run

The project needs the installed `signoff` command (the sign-off checks),
Verilator, OpenROAD, KLayout, and the synthesis, layout, simulation and
equivalence tools listed in `tools/README.rst`. `build/` is a scratch folder
and is not committed.
