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

# One layout session a stage: $(PNR) LOG SCRIPT, with FLOW_DIR and the stage's variables in the environment
PNR = PNR_THREADS=$(PNR_THREADS) $(LAYPNR) -no_init -no_splash -threads $(PNR_THREADS) -exit -log
