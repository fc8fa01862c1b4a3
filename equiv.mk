# Equivalence of each level's last netlist with the RTL, scan held off

EQUIV_DIR := $(BUILD)/equiv

# The routed netlist where there is one, else the placed one
last_netlist = $(firstword $(wildcard $(FLOW_DIR)/$(1)/final.v) $(FLOW_DIR)/$(1)/2_place.v)
EQUIV_TILE_NETLIST ?= $(call last_netlist,djt_tile)
EQUIV_TOP_NETLIST ?= $(call last_netlist,djt_top)

.PHONY: equiv equiv-tile equiv-top test-equiv

equiv: equiv-tile equiv-top

equiv-tile:
	$(EQUIV) --level djt_tile --netlist $(EQUIV_TILE_NETLIST) --synth $(FLOW_DIR)/djt_tile/synth/djt_tile.v \
	  --stages $(FLOW_DIR)/djt_tile/synth/stages \
	  --out $(EQUIV_DIR)/djt_tile --clock clk --reset rst_n --reset-cycles 4

# The tile and the SRAMs are boxes, compared at their pins. Ten reset cycles cover the two of the
# synchronizers and the six of the reset pipeline out to the tiles.
equiv-top:
	$(EQUIV) --level djt_top --netlist $(EQUIV_TOP_NETLIST) --synth $(FLOW_DIR)/djt_top/synth/djt_top.v \
	  --stages $(FLOW_DIR)/djt_top/synth/stages \
	  --out $(EQUIV_DIR)/djt_top --clock clk --clock axi_aclk --reset rst_n --reset axi_aresetn \
	  --reset-cycles 10 --box djt_tile

# One gate of the routed tile turned into its complement must be refused as a difference
EQUIV_BAD_TILE := $(EQUIV_DIR)/tests/djt_tile_flipped_gate.v

test-equiv:
	mkdir -p $(EQUIV_DIR)/tests
	sed -f tests/cases/equiv_flipped_gate.sed $(EQUIV_TILE_NETLIST) > $(EQUIV_BAD_TILE)
	test "$$(diff $(EQUIV_TILE_NETLIST) $(EQUIV_BAD_TILE) | grep -c '^>')" -eq 1 \
	  || (echo "the case did not change exactly one line of the tile's netlist"; exit 1)
	if $(EQUIV) --level djt_tile --netlist $(EQUIV_BAD_TILE) --synth $(FLOW_DIR)/djt_tile/synth/djt_tile.v \
	     --stages $(FLOW_DIR)/djt_tile/synth/stages \
	     --out $(EQUIV_DIR)/tests/djt_tile_flipped_gate --clock clk --reset rst_n --reset-cycles 4 \
	     > $(EQUIV_DIR)/tests/djt_tile_flipped_gate.log 2>&1; then \
	  echo "the equivalence check passed a tile with a flipped gate"; exit 1; \
	fi
	grep -q "$(EQUIV_DIFFERS_LINE)" $(EQUIV_DIR)/tests/djt_tile_flipped_gate/synth_layout/$(EQUIV_REPORT) \
	  || (tail -5 $(EQUIV_DIR)/tests/djt_tile_flipped_gate.log; \
	      echo "the equivalence check failed on the flipped gate, but not by finding the difference"; exit 1)
	echo "the equivalence check refused the tile with a flipped gate, as it must"
