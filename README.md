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

![Placed top level](doc/images/djt_top_placed.png)

## Status

The RTL is complete at full size (`LANES` = 2, eight tiles, eight SRAMs) and
both levels are synthesized and placed on the designed floorplan. No clock
tree, routing or GDS exists yet, so nothing is signed off. The figures below
come from the commit named in each row; `runs/` has the records.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock period | 735 ps | 735 ps in every run | all |
| Tile placed setup WNS, slow corner | >= -37 ps (milestone) | see `runs/runs.rst` | `runs/flow_m1.rst` |
| Top placed setup WNS, slow corner | >= -37 ps (milestone) | see `runs/runs.rst` | `runs/flow_m1.rst` |
| Trigger latency | <= 28 cycles | see `runs/runs.rst` | testbench |
| Throughput | 544 cones a crossing | see `runs/runs.rst` | testbench `workload` |
| SLVT share | <= 28% of cells | see `runs/runs.rst` | placement |
| Clock gating | >= 90% of flops | see `runs/runs.rst` | synthesis |
| Skew, insertion delay | 120 ps, 650 ps | not measured (no tree yet) | |
| Idle and quarter-load power | 15%, 40% of full load | not measured (no routed netlist yet) | |
| IR drop | 0.8% tile, 2.2% top | not measured | |

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | `plan.rst` (the design plan), `interface.rst` (ports and registers, the specification), `design_review.rst` |
| `rtl/` | SystemVerilog, one module per file; `rtl/files.f` gives the compile order |
| `model/` | reference model used by the testbench |
| `tb/` | top-level self-checking testbench; `tb/cells/` holds our own simulation models of the SRAM and the clock gate |
| `tests/` | unit benches (`tests/unit/`), inputs for our own checks (`tests/cases/`), `run_bench.sh` |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts by level, and a small shared library |
| `scripts/` | the floorplan and scan check |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `runs/` | run table and run records |
| `tools/` | everything that names our synthesis, layout, simulation and equivalence tools, with their versions |

## Use

    make ci             # what CI runs: bench and design checks, the flow through placement, early sign-off
    make tile top       # synthesis and placement of both levels
    tests/run_bench.sh  # every testbench run in Verilator

The project needs the installed `signoff` command (sign-off checks), Verilator,
OpenROAD, and the synthesis, layout, simulation and equivalence tools listed
in `tools/README.rst`. `build/` is a scratch folder and is not committed.
