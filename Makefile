# quail-djt implementation flow

BUILD ?= build
FLOW_DIR := $(BUILD)/flow
export FLOW_DIR

include tools/tools.mk

FILE_LIST := rtl/files.f
RTL_SOURCES := $(shell sed -e 's|//.*||' $(FILE_LIST) 2>/dev/null | tr -s ' \t' '\n' | grep -v '^+' | grep -v '^$$')
FLOW_LIB := $(wildcard flow/lib/*.tcl)

TILE := $(FLOW_DIR)/djt_tile
TOP := $(FLOW_DIR)/djt_top
TILE_VIEWS := $(TILE)/views/djt_tile.lef $(TILE)/views/djt_tile_SS.lib $(TILE)/views/djt_tile_TT.lib $(TILE)/views/djt_tile_FF.lib

# Each run takes up to 8 threads
.NOTPARALLEL:

.PHONY: all tile top synth-tile synth-top floorplan-tile place-tile views-tile floorplan-top place-top \
        check-floorplan check-floorplan-tile check-floorplan-top test-check-floorplan clean

all: tile top

tile: place-tile views-tile check-floorplan-tile
top: place-top check-floorplan-top

# Synthesis: the tile alone, then the top with the tile as a black box
synth-tile: $(TILE)/synth/djt_tile.v
synth-top: $(TOP)/synth/djt_top.v

$(TILE)/synth/djt_tile.v: $(FILE_LIST) $(RTL_SOURCES) tools/synth.tcl constraints/djt_tile_func.sdc
	mkdir -p $(TILE)/synth
	$(SYNTH) djt_tile $(FILE_LIST) constraints/djt_tile_func.sdc $(TILE)/synth > $(TILE)/synth/synth.log 2>&1 \
	  || (tail -20 $(TILE)/synth/synth.log; exit 1)
	cat $(TILE)/synth/summary.txt

$(TOP)/synth/djt_top.v: $(FILE_LIST) $(RTL_SOURCES) tools/synth.tcl constraints/djt_top_func.sdc
	mkdir -p $(TOP)/synth
	$(SYNTH) djt_top $(FILE_LIST) constraints/djt_top_func.sdc $(TOP)/synth djt_tile > $(TOP)/synth/synth.log 2>&1 \
	  || (tail -20 $(TOP)/synth/synth.log; exit 1)
	cat $(TOP)/synth/summary.txt

# Tile layout
floorplan-tile: $(TILE)/1_floorplan.odb
place-tile: $(TILE)/2_place.odb
views-tile: $(TILE_VIEWS)

$(TILE)/1_floorplan.odb: $(TILE)/synth/djt_tile.v flow/djt_tile/setup.tcl flow/djt_tile/floorplan.tcl \
                         flow/djt_tile/pdn.tcl constraints/djt_tile_func.sdc $(FLOW_LIB)
	$(PNR) $(TILE)/1_floorplan.log flow/djt_tile/floorplan.tcl > /dev/null

$(TILE)/2_place.odb: $(TILE)/1_floorplan.odb flow/djt_tile/place.tcl
	$(PNR) $(TILE)/2_place.log flow/djt_tile/place.tcl > /dev/null
	cat $(TILE)/2_place.summary.rpt

# The top's views of the placed tile, one session a corner
$(TILE_VIEWS) &: $(TILE)/2_place.odb flow/djt_tile/abstract.tcl
	for corner in SS TT FF; do \
	  CORNER=$$corner ABSTRACT_STAGE=2_place $(PNR) $(TILE)/views_$$corner.log flow/djt_tile/abstract.tcl > /dev/null || exit 1; \
	done

# Top layout
floorplan-top: $(TOP)/1_floorplan.odb
place-top: $(TOP)/2_place.odb

$(TOP)/1_floorplan.odb: $(TOP)/synth/djt_top.v $(TILE_VIEWS) flow/djt_top/setup.tcl flow/djt_top/floorplan.tcl \
                        flow/djt_top/pdn.tcl constraints/djt_top_func.sdc $(FLOW_LIB)
	$(PNR) $(TOP)/1_floorplan.log flow/djt_top/floorplan.tcl > /dev/null

$(TOP)/2_place.odb: $(TOP)/1_floorplan.odb flow/djt_top/place.tcl
	$(PNR) $(TOP)/2_place.log flow/djt_top/place.tcl > /dev/null
	cat $(TOP)/2_place.summary.rpt

# Floorplan and scan targets, on the placed DEF
check-floorplan: check-floorplan-tile check-floorplan-top

check-floorplan-tile: $(TILE)/2_place.odb
	CHECK_LEVEL=djt_tile CHECK_DEF=$(TILE)/2_place.def $(PNR) $(TILE)/check_floorplan.log scripts/check_floorplan.tcl

check-floorplan-top: $(TOP)/2_place.odb
	CHECK_LEVEL=djt_top CHECK_DEF=$(TOP)/2_place.def CHECK_TILE_LEF=$(TILE)/views/djt_tile.lef \
	  $(PNR) $(TOP)/check_floorplan.log scripts/check_floorplan.tcl

# The check must refuse a tile with pins on the wrong edge, an unswapped flop and a low utilization
test-check-floorplan:
	mkdir -p $(FLOW_DIR)/tests
	if CHECK_LEVEL=djt_tile CHECK_DEF=tests/cases/check_floorplan_bad_tile.def \
	   $(PNR) $(FLOW_DIR)/tests/check_floorplan_bad_tile.log scripts/check_floorplan.tcl; then \
	  echo "check_floorplan passed a bad tile"; exit 1; \
	else \
	  echo "check_floorplan refused the bad tile, as it must"; \
	fi

clean:
	rm -rf $(FLOW_DIR)
