# Tool commands and their flags, for the Makefile

GATESYN ?= gatesyn
LAYPNR  ?= laypnr
POPPY   ?= poppy
EQCHECK ?= eqcheck

# Every run takes at most 8 threads, and the Makefile runs one at a time
SYNTH_THREADS ?= 8
PNR_THREADS   ?= 8

# Synthesis of one level: $(SYNTH) TOP FILE_LIST SDC OUT_DIR [BLACK_BOX ...]
SYNTH = SYNTH_THREADS=$(SYNTH_THREADS) $(GATESYN) tools/synth.tcl

# Settings of the layout tool's own, which a stage sources by name where it has one
export FLOW_HOOKS := tools/hooks

# One layout session a stage: $(PNR) LOG SCRIPT, with FLOW_DIR and the stage's variables in the environment
PNR = PNR_THREADS=$(PNR_THREADS) $(LAYPNR) -no_init -no_splash -threads $(PNR_THREADS) -exit -log

# The project's own checks, at most 4 threads each. The simulator runs four-state, and a netlist
# without timing: $(SIM_RTL) TOP FILES... and $(SIM_NETLIST) TOP FILES..., with $(SIM_DEFINE) NAME
# for a macro and $(SIM_DUMP) FILE to dump every signal. $(CHECK_PNR) LOG SCRIPT runs an OpenROAD
# script.
CHECK_THREADS ?= 4
SIM_RTL = $(POPPY) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --top
SIM_NETLIST = $(POPPY) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) -nospecify --top
SIM_DEFINE = -D
SIM_DUMP = -vcd
CHECK_PNR = PNR_THREADS=$(CHECK_THREADS) $(LAYPNR) -no_init -no_splash -threads $(CHECK_THREADS) -exit -log

# Equivalence of a level's netlist with the RTL, by tools/equiv.sh: $(EQUIV) --level TOP --netlist FILE
# --synth FILE --stages DIR --out DIR --clock NAME... --reset NAME... --reset-cycles N [--box MODULE...].
# EQUIV_WALL_S bounds each of its two proofs, and EQUIV_DIFFERS_LINE is the tool's line for a difference.
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 600
EQUIV = EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) tools/equiv.sh
EQUIV_DIFFERS_LINE = Verdict: NOT-EQUIVALENT (exit 1)
# EQUIV_REPORT is the file, in each proof's folder, where the tool writes its verdict.
EQUIV_REPORT = eqcheck.out
