# quail-djt implementation flow

BUILD ?= build
FLOW_DIR := $(BUILD)/flow
export FLOW_DIR

include tools/tools.mk

# OpenROAD itself, for extraction as sign-off does it and for pictures
OPENROAD ?= openroad

FILE_LIST := rtl/files.f
RTL_SOURCES := $(shell sed -e 's|//.*||' $(FILE_LIST) 2>/dev/null | tr -s ' \t' '\n' | grep -v '^+' | grep -v '^$$')
# The ECO procedures, the extraction and the single-corner timing serve their own rules, which
# name them
FLOW_LIB := $(filter-out flow/lib/eco.tcl flow/lib/extract.tcl flow/lib/corner_timing.tcl,$(wildcard flow/lib/*.tcl))

TILE := $(FLOW_DIR)/djt_tile
TOP := $(FLOW_DIR)/djt_top
TILE_VIEWS := $(TILE)/views/djt_tile.lef $(TILE)/views/djt_tile_SS.lib $(TILE)/views/djt_tile_TT.lib $(TILE)/views/djt_tile_FF.lib

# The GDS of a level: the routed DEF with the cells' layouts, and with the layouts of its blocks.
# $(call merge_gds,DEF,GDS[,BLOCK_GDS]) logs its wall time as the stages do.
define merge_gds
(start=$$(date +%s); klayout -zz -r flow/lib/merge_gds.py -rd def_file=$(1) -rd gds_file=$(2) -rd block_gds="$(3)" \
  > $(dir $(2))gds.log 2>&1; status=$$?; \
echo "gds $(notdir $(patsubst %/,%,$(dir $(2)))) $$(( $$(date +%s) - start )) s exit $$status" >> $(FLOW_DIR)/wall_times.log; \
if [ $$status -ne 0 ]; then tail -5 $(dir $(2))gds.log; fi; exit $$status)
endef

# Parasitics of a routed stage by OpenROAD's extraction, as sign-off extracts:
# $(call extract,BLOCK,STAGE,SPEF)
define extract
(start=$$(date +%s); BLOCK=$(1) STAGE=$(2) SPEF_OUT=$(3) $(OPENROAD) -no_init -no_splash -threads $(PNR_THREADS) \
  -exit flow/lib/extract.tcl > $(FLOW_DIR)/$(1)/$(2).extract.log 2>&1; status=$$?; \
echo "extract $(1) $$(( $$(date +%s) - start )) s exit $$status" >> $(FLOW_DIR)/wall_times.log; \
if [ $$status -ne 0 ]; then tail -5 $(FLOW_DIR)/$(1)/$(2).extract.log; fi; exit $$status)
endef

# Timing of the routed level one corner a session, as sign-off times it: $(call corner_timing,BLOCK)
define corner_timing
for corner in SS TT FF; do \
  $(call stage,$(FLOW_DIR)/$(1)/6_final_$$corner.log,flow/lib/corner_timing.tcl,BLOCK=$(1) CORNER=$$corner) \
    || { tail -5 $(FLOW_DIR)/$(1)/6_final_$$corner.log; exit 1; }; \
  cat $(FLOW_DIR)/$(1)/6_final_$$corner.summary.rpt; \
done; \
for corner in SS TT FF; do sed "s/^/$$corner /" $(FLOW_DIR)/$(1)/6_final_$$corner.summary.rpt; done \
  > $(FLOW_DIR)/$(1)/6_final_corners.rpt
endef

# Each run takes up to 8 threads
.NOTPARALLEL:

.PHONY: all tile top synth-tile synth-top floorplan-tile place-tile cts-tile groute-tile droute-tile eco-tile final-tile \
        corners-tile views-tile floorplan-top place-top cts-top groute-top droute-top eco-top final-top corners-top handoff handoff-tile handoff-top \
        check-floorplan check-floorplan-tile check-floorplan-top test-check-floorplan ci-flow ci-flow-tile ci-flow-top ci clean signoff release

all: tile top handoff

tile: final-tile corners-tile views-tile check-floorplan-tile
top: final-top corners-top check-floorplan-top

# Each layout stage runs in a session of its own and adds its wall time to wall_times.log:
# $(call stage,LOG,SCRIPT[,VARIABLES])
define stage
(start=$$(date +%s); $(3) $(PNR) $(1) $(2) > /dev/null; status=$$?; \
echo "$(basename $(notdir $(1))) $(notdir $(patsubst %/,%,$(dir $(1)))) $$(( $$(date +%s) - start )) s exit $$status" >> $(FLOW_DIR)/wall_times.log; \
exit $$status)
endef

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
cts-tile: $(TILE)/3_cts.odb
groute-tile: $(TILE)/4_groute.odb
droute-tile: $(TILE)/5_droute.odb
eco-tile: $(TILE)/5_eco.odb
final-tile: $(TILE)/final.gds
corners-tile: $(TILE)/6_final_corners.rpt
views-tile: $(TILE_VIEWS)

$(TILE)/1_floorplan.odb: $(TILE)/synth/djt_tile.v flow/djt_tile/setup.tcl flow/djt_tile/floorplan.tcl \
                         flow/djt_tile/pdn.tcl constraints/djt_tile_func.sdc $(FLOW_LIB)
	@$(call stage,$(TILE)/1_floorplan.log,flow/djt_tile/floorplan.tcl)

$(TILE)/2_place.odb: $(TILE)/1_floorplan.odb flow/djt_tile/place.tcl
	@$(call stage,$(TILE)/2_place.log,flow/djt_tile/place.tcl)
	cat $(TILE)/2_place.summary.rpt

$(TILE)/3_cts.odb: $(TILE)/2_place.odb flow/djt_tile/clock.tcl
	@$(call stage,$(TILE)/3_cts.log,flow/djt_tile/clock.tcl) || (tail -5 $(TILE)/3_cts.log; exit 1)
	cat $(TILE)/3_cts.summary.rpt

$(TILE)/4_groute.odb: $(TILE)/3_cts.odb flow/djt_tile/route.tcl
	@$(call stage,$(TILE)/4_groute.log,flow/djt_tile/route.tcl,ROUTE_STEP=global) || (tail -5 $(TILE)/4_groute.log; exit 1)
	cat $(TILE)/4_groute.summary.rpt

$(TILE)/5_droute.odb: $(TILE)/4_groute.odb flow/djt_tile/route.tcl
	@$(call stage,$(TILE)/5_droute.log,flow/djt_tile/route.tcl,ROUTE_STEP=detailed) || (tail -5 $(TILE)/5_droute.log; exit 1)
	cat $(TILE)/5_droute.summary.rpt

# ECO on the routed database, judged on sign-off's extraction: what is left of the misses, on
# the touched nets alone
$(TILE)/5_eco.odb: $(TILE)/5_droute.odb flow/djt_tile/eco.tcl flow/lib/eco.tcl flow/lib/extract.tcl
	@$(call extract,djt_tile,5_droute,$(TILE)/5_droute.spef)
	@$(call stage,$(TILE)/5_eco.log,flow/djt_tile/eco.tcl) || (tail -5 $(TILE)/5_eco.log; exit 1)
	grep -v '^  ' $(TILE)/5_eco.changes.rpt

# The final stage and the GDS are one rule, so that no DEF is ever newer than its GDS
$(TILE)/final.def $(TILE)/final.gds $(TILE)/final.spef &: $(TILE)/5_eco.odb flow/djt_tile/final.tcl \
                                                         flow/lib/merge_gds.py flow/lib/extract.tcl
	@$(call stage,$(TILE)/6_final.log,flow/djt_tile/final.tcl) || (tail -5 $(TILE)/6_final.log; exit 1)
	@$(call extract,djt_tile,final,$(TILE)/final.spef)
	@$(call merge_gds,$(TILE)/final.def,$(TILE)/final.gds)

$(TILE)/6_final_corners.rpt: $(TILE)/final.spef flow/lib/corner_timing.tcl
	@$(call corner_timing,djt_tile)

# The top's views of the routed tile, one session a corner
$(TILE_VIEWS) &: $(TILE)/final.spef flow/djt_tile/abstract.tcl
	for corner in SS TT FF; do \
	  CORNER=$$corner $(PNR) $(TILE)/views_$$corner.log flow/djt_tile/abstract.tcl > /dev/null || exit 1; \
	done

# Top layout, against the views of the routed tile
floorplan-top: $(TOP)/1_floorplan.odb
place-top: $(TOP)/2_place.odb
cts-top: $(TOP)/3_cts.odb
groute-top: $(TOP)/4_groute.odb
droute-top: $(TOP)/5_droute.odb
eco-top: $(TOP)/5_eco.odb
final-top: $(TOP)/final.gds
corners-top: $(TOP)/6_final_corners.rpt

$(TOP)/1_floorplan.odb: $(TOP)/synth/djt_top.v $(TILE_VIEWS) flow/djt_top/setup.tcl flow/djt_top/floorplan.tcl \
                        flow/djt_top/pdn.tcl constraints/djt_top_func.sdc $(FLOW_LIB)
	@$(call stage,$(TOP)/1_floorplan.log,flow/djt_top/floorplan.tcl)

$(TOP)/2_place.odb: $(TOP)/1_floorplan.odb flow/djt_top/place.tcl
	@$(call stage,$(TOP)/2_place.log,flow/djt_top/place.tcl)
	cat $(TOP)/2_place.summary.rpt

$(TOP)/3_cts.odb: $(TOP)/2_place.odb flow/djt_top/clock.tcl
	@$(call stage,$(TOP)/3_cts.log,flow/djt_top/clock.tcl) || (tail -5 $(TOP)/3_cts.log; exit 1)
	cat $(TOP)/3_cts.summary.rpt

$(TOP)/4_groute.odb: $(TOP)/3_cts.odb flow/djt_top/route.tcl
	@$(call stage,$(TOP)/4_groute.log,flow/djt_top/route.tcl,ROUTE_STEP=global) || (tail -5 $(TOP)/4_groute.log; exit 1)
	cat $(TOP)/4_groute.summary.rpt

$(TOP)/5_droute.odb: $(TOP)/4_groute.odb flow/djt_top/route.tcl
	@$(call stage,$(TOP)/5_droute.log,flow/djt_top/route.tcl,ROUTE_STEP=detailed) || (tail -5 $(TOP)/5_droute.log; exit 1)
	cat $(TOP)/5_droute.summary.rpt

# ECO on the routed database, judged on sign-off's extraction: what is left of the misses, on
# the touched nets alone
$(TOP)/5_eco.odb: $(TOP)/5_droute.odb flow/djt_top/eco.tcl flow/lib/eco.tcl flow/lib/extract.tcl
	@$(call extract,djt_top,5_droute,$(TOP)/5_droute.spef)
	@$(call stage,$(TOP)/5_eco.log,flow/djt_top/eco.tcl) || (tail -5 $(TOP)/5_eco.log; exit 1)
	grep -v '^  ' $(TOP)/5_eco.changes.rpt

$(TOP)/final.def $(TOP)/final.gds $(TOP)/final.spef &: $(TOP)/5_eco.odb flow/djt_top/final.tcl \
                                                      flow/lib/merge_gds.py flow/lib/extract.tcl $(TILE)/final.gds
	@$(call stage,$(TOP)/6_final.log,flow/djt_top/final.tcl) || (tail -5 $(TOP)/6_final.log; exit 1)
	@$(call extract,djt_top,final,$(TOP)/final.spef)
	@$(call merge_gds,$(TOP)/final.def,$(TOP)/final.gds,$(TILE)/final.gds)

$(TOP)/6_final_corners.rpt: $(TOP)/final.spef flow/lib/corner_timing.tcl
	@$(call corner_timing,djt_top)

# The top's own views for integration, one session a corner
TOP_VIEWS := $(TOP)/views/djt_top.lef $(TOP)/views/djt_top_SS.lib $(TOP)/views/djt_top_TT.lib $(TOP)/views/djt_top_FF.lib

$(TOP_VIEWS) &: $(TOP)/final.spef flow/djt_top/abstract.tcl
	for corner in SS TT FF; do \
	  CORNER=$$corner $(PNR) $(TOP)/views_$$corner.log flow/djt_top/abstract.tcl > /dev/null || exit 1; \
	done

# Hand-off views of both levels under handoff/, from the final databases, with a manifest of
# sizes and checksums. Each file is named after its level. ASAP7 has one set of extraction
# rules, so the SPEF of each corner is a copy of the one extraction of the level.
HANDOFF := $(FLOW_DIR)/handoff
HANDOFF_CORNERS := SS TT FF

# $(call handoff_level,BLOCK)
define handoff_level
rm -rf $(HANDOFF)/$(1)
mkdir -p $(HANDOFF)/$(1)
cp $(FLOW_DIR)/$(1)/final.gds $(HANDOFF)/$(1)/$(1).gds
cp $(FLOW_DIR)/$(1)/final.v $(HANDOFF)/$(1)/$(1).v
cp $(FLOW_DIR)/$(1)/final_pg.v $(HANDOFF)/$(1)/$(1)_pg.v
cp $(FLOW_DIR)/$(1)/views/$(1).lef $(HANDOFF)/$(1)/$(1).lef
for corner in $(HANDOFF_CORNERS); do \
  cp $(FLOW_DIR)/$(1)/views/$(1)_$$corner.lib $(HANDOFF)/$(1)/$(1)_$$corner.lib || exit 1; \
  cp $(FLOW_DIR)/$(1)/final.spef $(HANDOFF)/$(1)/$(1)_$$corner.spef || exit 1; \
done
cp constraints/$(1)_func.sdc constraints/$(1)_scan_shift.sdc $(HANDOFF)/$(1)/
python3 scripts/handoff_manifest.py $(HANDOFF) $(1)
endef

.PHONY: views-top
views-top: $(TOP_VIEWS)

handoff-tile: $(TILE)/final.gds $(TILE)/final.spef $(TILE_VIEWS)
	$(call handoff_level,djt_tile)

handoff-top: $(TOP)/final.gds $(TOP)/final.spef $(TOP_VIEWS)
	$(call handoff_level,djt_top)

handoff: handoff-tile handoff-top
	python3 scripts/handoff_manifest.py --manifest $(HANDOFF)/MANIFEST.tsv $(HANDOFF) djt_tile djt_top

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
	fi
	grep -q 'check_floorplan djt_tile: FAIL (6)' $(FLOW_DIR)/tests/check_floorplan_bad_tile.log \
	  || (echo "check_floorplan did not refuse the bad tile on its six counts"; exit 1)
	echo "check_floorplan refused the bad tile on its six counts, as it must"

# The flow as CI runs it: both levels through detailed routing and the ECO, with the wall time
# of each stage; CI runs the two levels' parts in turn, with the tile's checks between them
ci-flow: ci-flow-tile ci-flow-top

ci-flow-tile:
	rm -f $(FLOW_DIR)/wall_times.log
	$(MAKE) eco-tile views-tile check-floorplan-tile

ci-flow-top:
	$(MAKE) eco-top check-floorplan-top
	cat $(FLOW_DIR)/wall_times.log

# Layout picture of the placed top for the README, drawn by OpenROAD from the DEF
image-top: $(TOP)/2_place.def
	IMAGE_LEVEL=djt_top IMAGE_DEF=$(TOP)/2_place.def IMAGE_TILE_LEF=$(TILE)/views/djt_tile.lef \
	  IMAGE_PNG=doc/images/djt_top_placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit scripts/layout_image.tcl > $(TOP)/image.log 2>&1

# Pictures of the routed levels, wires included
images-routed: $(TILE)/final.def $(TOP)/final.def
	IMAGE_LEVEL=djt_tile IMAGE_DEF=$(TILE)/final.def IMAGE_METAL=1 \
	  IMAGE_PNG=doc/images/djt_tile_routed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit scripts/layout_image.tcl > $(TILE)/image.log 2>&1
	IMAGE_LEVEL=djt_top IMAGE_DEF=$(TOP)/final.def IMAGE_TILE_LEF=$(TILE)/views/djt_tile.lef IMAGE_METAL=1 \
	  IMAGE_PNG=doc/images/djt_top_routed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit scripts/layout_image.tcl > $(TOP)/image_routed.log 2>&1

# Equivalence of each level's last netlist with the RTL, and the project's own checks
include equiv.mk
include checks.mk

# Sign-off of both levels from a clean build: the sign-off command at each level, the tile first.
# The top's run must start after the tile's has ended, since a run works on a copy of the build
# folder taken at its start, and its levels check reads the tile's report from that copy.
# Equivalence and the project's own checks run beside the top's sign-off, as they only read the
# build. Every part runs; the target fails if any failed. SIGNOFF_TILE_JOBS and SIGNOFF_TOP_JOBS
# pin the cores of each run; SIGNOFF_FLAGS defaults to --record, so that each whole run adds its
# figures to runs/signoff.csv.
# The project's own checks run by name, not as $(MAKE), so that make -n only prints this rule
SIGNOFF_TILE_JOBS ?= 8
SIGNOFF_TOP_JOBS ?= 8
SIGNOFF_FLAGS ?= --record
signoff: tile top handoff
	status=0; start=$$(date +%s); \
	signoff run signoff/djt_tile.toml -j $(SIGNOFF_TILE_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	echo "signoff djt_tile: wall $$(( $$(date +%s) - start )) s"; \
	top_start=$$(date +%s); \
	( signoff run signoff/djt_top.toml -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_FLAGS); \
	  rc=$$?; echo "signoff djt_top: wall $$(( $$(date +%s) - top_start )) s"; exit $$rc ) & top_pid=$$!; \
	make -k BUILD=$(BUILD) equiv checks || status=1; \
	wait $$top_pid || status=1; \
	echo "make signoff: wall $$(( $$(date +%s) - start )) s from the first sign-off run, status $$status"; \
	exit $$status

# The release bars at both levels, after make signoff in the same build folder: each run writes
# into a folder of its own, so that the whole runs' reports, which the top's levels check reads,
# stay in place. Both start together, since the tile's whole-run report is already there when
# the top's run copies the build folder; the target fails if either fails.
SIGNOFF_RELEASE_OUT ?= $(BUILD)/signoff-release
release: tile top handoff
	status=0; start=$$(date +%s); \
	( signoff run signoff/djt_top.toml -j $(SIGNOFF_TOP_JOBS) --release --out $(SIGNOFF_RELEASE_OUT)/djt_top; \
	  rc=$$?; echo "release djt_top: wall $$(( $$(date +%s) - start )) s"; exit $$rc ) & top_pid=$$!; \
	signoff run signoff/djt_tile.toml -j $(SIGNOFF_TILE_JOBS) --release --out $(SIGNOFF_RELEASE_OUT)/djt_tile || status=1; \
	echo "release djt_tile: wall $$(( $$(date +%s) - start )) s"; \
	wait $$top_pid || status=1; \
	echo "make release: wall $$(( $$(date +%s) - start )) s, status $$status"; \
	exit $$status

# What CI runs on every landing
ci:
	scripts/ci.sh

clean:
	rm -rf $(FLOW_DIR)
