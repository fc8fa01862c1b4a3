# The project's own checks beside the sign-off command: scan shift, four-state outputs, flat
# timing and clock figures, power ratios, clock gating and Vt mix. Included from the Makefile,
# after tools/tools.mk and the level paths TILE and TOP.

CHECKS_DIR := $(BUILD)/checks
CHECK_CELLS := $(CHECKS_DIR)/cells
VCD_WINDOW := $(CHECKS_DIR)/vcd_window
CC ?= cc

# Routed netlists with their parasitics once both levels have them, else the placed ones
ROUTED := $(and $(wildcard $(TILE)/final.v),$(wildcard $(TILE)/final.spef),$(wildcard $(TOP)/final.v),$(wildcard $(TOP)/final.spef))
CHECK_STAGE ?= $(if $(ROUTED),final,2_place)
CHECK_TILE_NETLIST := $(TILE)/$(CHECK_STAGE).v
CHECK_TOP_NETLIST := $(TOP)/$(CHECK_STAGE).v
CHECK_TILE_DEF := $(TILE)/$(CHECK_STAGE).def
CHECK_TOP_DEF := $(TOP)/$(CHECK_STAGE).def
CHECK_TILE_SPEF := $(if $(filter final,$(CHECK_STAGE)),$(TILE)/final.spef)
CHECK_TOP_SPEF := $(if $(filter final,$(CHECK_STAGE)),$(TOP)/final.spef)
CHECK_OUT := $(CHECKS_DIR)/$(CHECK_STAGE)

CHECK_TOOLS = SIM_RTL="$(SIM_RTL)" SIM_NETLIST="$(SIM_NETLIST)" SIM_DEFINE="$(SIM_DEFINE)" SIM_DUMP="$(SIM_DUMP)" \
              CHECK_PNR="$(CHECK_PNR)" VCD_WINDOW=$(VCD_WINDOW)

# $(call run_check,NAME,COMMAND): the check's output goes to its log and to the terminal
define run_check
mkdir -p $(CHECK_OUT); $(CHECK_TOOLS) $(2) > $(CHECK_OUT)/$(1).log 2>&1; status=$$?; \
cat $(CHECK_OUT)/$(1).log; exit $$status
endef

.PHONY: checks check-scan check-scan-tile check-scan-top check-xstate check-timing check-power check-mix power-reports compare-views \
        test-checks test-check-scan test-check-xstate test-check-timing test-check-power test-check-mix \
        test-power-reports test-compare-views

checks: check-scan check-xstate check-timing check-mix check-power

# The kit's cell models are for RVT, so each Vt gets a run-time copy under its own suffix. The
# clock gate comes from tb/cells, and the SLVT flops are never used.
$(CHECK_CELLS)/.done: $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/*.v)
	rm -rf $(CHECK_CELLS)
	mkdir -p $(CHECK_CELLS)
	models=$(FLOW_HOME)/platforms/asap7/verilog/stdcell; \
	for vt in L SL; do \
	  for group in AO INVBUF OA SIMPLE; do \
	    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_'$$vt'/g' $$models/asap7sc7p5t_$${group}_RVT_TT_*.v > $(CHECK_CELLS)/$${group}_$$vt.v || exit 1; \
	  done; \
	done; \
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$models/asap7sc7p5t_SEQ_RVT_TT_*.v \
	  | awk '/^module ICGx1_ASAP7_75t_L /{skip = 1} !skip {print} skip && /^endmodule/ {skip = 0}' > $(CHECK_CELLS)/SEQ_L.v; \
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$models/empty.v > $(CHECK_CELLS)/EMPTY_L.v
	touch $@

$(VCD_WINDOW): scripts/vcd_window.c
	mkdir -p $(CHECKS_DIR)
	$(CC) -O2 -Wall -o $@ $<

# Scan shift through every chain
check-scan: check-scan-tile check-scan-top

check-scan-tile: $(CHECK_CELLS)/.done
	@$(call run_check,scan_tile,scripts/check_scan.sh djt_tile $(CHECK_OUT)/scan $(CHECK_CELLS) $(CHECK_TILE_NETLIST))

check-scan-top: $(CHECK_CELLS)/.done
	@$(call run_check,scan_top,scripts/check_scan.sh djt_top $(CHECK_OUT)/scan $(CHECK_CELLS) $(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST))

# Four-state RTL, no unknown control output after reset
check-xstate:
	@$(call run_check,xstate,scripts/check_xstate.sh $(CHECKS_DIR)/xstate $(FILE_LIST))

# Flat timing in both modes, skew and insertion delay
check-timing:
	@$(call run_check,timing,scripts/check_timing.sh $(CHECK_OUT)/timing $(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST) \
	  $(CHECK_TOP_SPEF) $(CHECK_TILE_SPEF))

# Power at idle, quarter and full load from the bench's activity
check-power: $(CHECK_CELLS)/.done $(VCD_WINDOW)
	@$(call run_check,power,scripts/check_power.sh $(CHECK_OUT)/power $(CHECK_CELLS) $(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST) \
	  $(CHECK_TOP_SPEF) $(CHECK_TILE_SPEF))

# Power reports at full load, quarter load and idle, on the routed netlists with their parasitics
POWER_DIR := $(BUILD)/power

power-reports: $(CHECK_CELLS)/.done $(VCD_WINDOW)
	@mkdir -p $(POWER_DIR); $(CHECK_TOOLS) scripts/power_reports.sh $(POWER_DIR) $(CHECK_CELLS) $(TILE)/final.v \
	  $(TOP)/final.v $(TOP)/final.spef $(TILE)/final.spef > $(POWER_DIR)/power_reports.log 2>&1; status=$$?; \
	cat $(POWER_DIR)/power_reports.log; exit $$status

# The tile's Liberty at SS against flat timing, through the worst tile pins of the routed top
compare-views:
	@$(call run_check,compare_views,scripts/compare_views.sh $(CHECK_OUT)/compare_views $(TILE)/views/djt_tile_SS.lib \
	  $(TILE)/final.v $(TOP)/final.v $(TOP)/final.spef $(TILE)/final.spef)

# Clock gating, SLVT share and tile utilization
check-mix:
	@$(call run_check,mix,scripts/check_mix.sh $(CHECK_OUT)/mix $(CHECK_TILE_DEF) $(CHECK_TOP_DEF) $(TILE)/views/djt_tile.lef)

# Each check must refuse its bad input in tests/cases, on the line that names the fault.
# $(call expect_refusal,LOG,VERDICT,LINE,CASE) passes only when the log ends in VERDICT: FAIL
# and holds LINE.
CASES_DIR := $(CHECKS_DIR)/cases

define expect_refusal
if ! grep -q '^$(2): FAIL' $(1); then echo "$(4): no '$(2): FAIL' in $(1)"; exit 1; fi; \
if ! grep -q '$(3)' $(1); then echo "$(4): no line '$(3)' in $(1)"; exit 1; fi; \
echo "$(4): refused, as it must"
endef

test-checks: test-check-scan test-check-xstate test-check-timing test-check-power test-check-mix test-power-reports test-compare-views

# A tile chain cut by an SI tied low, and one with an inverter put into a link
test-check-scan: $(CHECK_CELLS)/.done
	mkdir -p $(CASES_DIR)
	awk -f tests/cases/scan_broken_chain.awk $(CHECK_TILE_NETLIST) > $(CASES_DIR)/scan_broken_chain.v
	awk -f tests/cases/scan_extra_inversion.awk $(CHECK_TILE_NETLIST) > $(CASES_DIR)/scan_extra_inversion.v
	-$(CHECK_TOOLS) scripts/check_scan.sh djt_tile $(CASES_DIR)/scan_broken $(CHECK_CELLS) \
	  $(CASES_DIR)/scan_broken_chain.v > $(CASES_DIR)/scan_broken_chain.log 2>&1
	-$(CHECK_TOOLS) scripts/check_scan.sh djt_tile $(CASES_DIR)/scan_inversion $(CHECK_CELLS) \
	  $(CASES_DIR)/scan_extra_inversion.v > $(CASES_DIR)/scan_extra_inversion.log 2>&1
	@$(call expect_refusal,$(CASES_DIR)/scan_broken_chain.log,check_scan djt_tile,the chain is broken,scan broken chain)
	@$(call expect_refusal,$(CASES_DIR)/scan_extra_inversion.log,check_scan djt_tile,odd number of extra inversions,scan extra inversion)

# The AXI slave with its write response valid left out of reset
test-check-xstate:
	mkdir -p $(CASES_DIR)/rtl
	sed -f tests/cases/xstate_unreset_bvalid.sed rtl/top/djt_axi_slave.sv > $(CASES_DIR)/rtl/djt_axi_slave.sv
	sed 's|^rtl/top/djt_axi_slave.sv|$(CASES_DIR)/rtl/djt_axi_slave.sv|' $(FILE_LIST) > $(CASES_DIR)/xstate_files.f
	-$(CHECK_TOOLS) scripts/check_xstate.sh $(CASES_DIR)/xstate $(CASES_DIR)/xstate_files.f reset_axi \
	  > $(CASES_DIR)/xstate.log 2>&1
	@$(call expect_refusal,$(CASES_DIR)/xstate.log,check_xstate,s_axi_bvalid unknown in,xstate unreset output)

# A tile with a long buffer chain in one flop's clock and another in a second flop's data, timed
# against functional constraints that leave the track words without an input delay
test-check-timing:
	mkdir -p $(CASES_DIR)/sdc
	awk -f tests/cases/timing_detours.awk $(CHECK_TILE_NETLIST) > $(CASES_DIR)/timing_detours.v
	sed -f tests/cases/sdc_no_track_delay.sed constraints/djt_top_func.sdc > $(CASES_DIR)/sdc/djt_top_func.sdc
	cp constraints/djt_top_scan_shift.sdc $(CASES_DIR)/sdc/djt_top_scan_shift.sdc
	-CHECK_SDC_DIR=$(CASES_DIR)/sdc $(CHECK_TOOLS) scripts/check_timing.sh $(CASES_DIR)/timing $(CASES_DIR)/timing_detours.v \
	  $(CHECK_TOP_NETLIST) $(CHECK_TOP_SPEF) $(CHECK_TILE_SPEF) > $(CASES_DIR)/timing.log 2>&1
	@$(call expect_refusal,$(CASES_DIR)/timing.log,check_timing,^miss: setup slack -[0-9.]* ps in func at SS,timing data detour)
	@$(call expect_refusal,$(CASES_DIR)/timing.log,check_timing,^miss: skew,timing clock detour)
	@$(call expect_refusal,$(CASES_DIR)/timing.log,check_timing,^miss: [0-9]* input ports missing set_input_delay in func beyond,timing input without delay)

# The fast corner's view in place of the slow one
test-compare-views:
	mkdir -p $(CASES_DIR)
	-$(CHECK_TOOLS) scripts/compare_views.sh $(CASES_DIR)/compare_views $(TILE)/views/djt_tile_FF.lib \
	  $(TILE)/final.v $(TOP)/final.v $(TOP)/final.spef $(TILE)/final.spef > $(CASES_DIR)/compare_views.log 2>&1
	@$(call expect_refusal,$(CASES_DIR)/compare_views.log,compare_views,^miss: u_tile.* max slack,views fast corner)

# An activity dump that holds none of the design's pins
test-check-power:
	mkdir -p $(CASES_DIR)/power
	-CHECK_RUN=idle CHECK_VCD=tests/cases/power_no_activity.vcd CHECK_OUT=$(CASES_DIR)/power \
	  CHECK_TOP_NETLIST=$(CHECK_TOP_NETLIST) CHECK_TILE_NETLIST=$(CHECK_TILE_NETLIST) \
	  CHECK_TOP_SPEF=$(CHECK_TOP_SPEF) CHECK_TILE_SPEF=$(CHECK_TILE_SPEF) \
	  $(CHECK_PNR) $(CASES_DIR)/power.log scripts/check_power.tcl > /dev/null 2>&1
	@$(call expect_refusal,$(CASES_DIR)/power.log,check_power idle,of the pins have the run.s activity,power without activity)

# A report must refuse a dump that holds none of the design's pins and a tile without its SPEF,
# and write no report for either. The parasitics are checked before the dump is read, so the
# second case can take the same small dump.
POWER_CASES := $(CASES_DIR)/power_reports
POWER_CASE = POWER_WINDOW_NS="147 995" POWER_TOP_NETLIST=$(TOP)/final.v POWER_TILE_NETLIST=$(TILE)/final.v \
             POWER_TOP_SPEF=$(TOP)/final.spef $(CHECK_PNR)

test-power-reports:
	mkdir -p $(POWER_CASES)
	-POWER_RUN=no_activity POWER_OUT=$(POWER_CASES) POWER_VCD=tests/cases/power_no_activity.vcd \
	  POWER_TILE_SPEF=$(TILE)/final.spef $(POWER_CASE) $(POWER_CASES)/no_activity.log scripts/power_report.tcl > /dev/null 2>&1
	-POWER_RUN=no_spef POWER_OUT=$(POWER_CASES) POWER_VCD=tests/cases/power_no_activity.vcd \
	  POWER_TILE_SPEF=$(POWER_CASES)/djt_tile_missing.spef $(POWER_CASE) $(POWER_CASES)/no_spef.log \
	  scripts/power_report.tcl > /dev/null 2>&1
	@$(call expect_refusal,$(POWER_CASES)/no_activity.log,power_report no_activity,of the pins have the run.s activity,power report without activity)
	@$(call expect_refusal,$(POWER_CASES)/no_spef.log,power_report no_spef,no parasitics in .*djt_tile_missing.spef,power report without the tile SPEF)
	@for run in no_activity no_spef; do \
	  if [ -e $(POWER_CASES)/power_$$run.rpt ]; then echo "power report $$run: a report was written"; exit 1; fi; \
	done; echo "power reports: no report written for either bad input"

# A tile with every logic cell swapped to SLVT
test-check-mix:
	mkdir -p $(CASES_DIR)
	sed -f tests/cases/mix_all_slvt.sed $(CHECK_TILE_DEF) > $(CASES_DIR)/mix_all_slvt.def
	-$(CHECK_TOOLS) scripts/check_mix.sh $(CASES_DIR)/mix $(CASES_DIR)/mix_all_slvt.def $(CHECK_TOP_DEF) \
	  $(TILE)/views/djt_tile.lef > $(CASES_DIR)/mix.log 2>&1
	@$(call expect_refusal,$(CASES_DIR)/mix.log,check_mix,of cells are SLVT,mix all SLVT)
