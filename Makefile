# Ezhou-HIST build

DESIGN    := ezhou_hist
BUILD_DIR ?= build/$(DESIGN)
BLOCK_DIR ?= blocks/$(DESIGN)
NETLIST   ?= $(BUILD_DIR)/1_synth.v
THREADS   ?= 4
SIGNOFF   := signoff/$(DESIGN).toml

export DESIGN BUILD_DIR BLOCK_DIR NETLIST THREADS
export TMPDIR := /tmp

STAMP    := flow/stamp.sh
OPENROAD := openroad -no_init -no_splash -exit
KLAYOUT  := klayout

RTL        := rtl/files.f $(sort $(wildcard rtl/*.sv rtl/*.svh))
SDC        := constraints/func.sdc constraints/common.tcl
FLOW_SETUP := flow/common.tcl $(BLOCK_DIR)/setup.tcl

# The floorplan reads the synthesized netlist unless another is named
SYNTH_NEEDED := $(if $(filter $(BUILD_DIR)/1_synth.v,$(NETLIST)),synth)

.PHONY: all synth floorplan pdn place cts route finish flow-ci ci \
        check-floorplan check-floorplan-selftest picture model bench signoff early clean

all: finish

# Synthesis
synth:
	@$(STAMP) 1_synth $(BUILD_DIR)/1_synth.v -- flow/synth.tcl $(RTL) -- \
	  yosys -c flow/synth.tcl

# Floorplan, pads, macros and scan flops
floorplan: $(SYNTH_NEEDED)
	@$(STAMP) 2_floorplan $(BUILD_DIR)/2_floorplan.odb -- \
	  flow/floorplan.tcl $(BLOCK_DIR)/floorplan.tcl $(FLOW_SETUP) $(SDC) $(NETLIST) -- \
	  $(OPENROAD) flow/floorplan.tcl

# Power grid
pdn: floorplan
	@$(STAMP) 3_pdn $(BUILD_DIR)/3_pdn.odb -- \
	  flow/pdn.tcl $(FLOW_SETUP) $(SDC) $(BUILD_DIR)/2_floorplan.odb -- \
	  $(OPENROAD) flow/pdn.tcl

# Global placement, repair and legalization
place: pdn
	@$(STAMP) 4_place $(BUILD_DIR)/4_place.odb -- \
	  flow/place.tcl $(FLOW_SETUP) $(SDC) $(BUILD_DIR)/3_pdn.odb -- \
	  $(OPENROAD) flow/place.tcl

# Clock tree
cts: place
	@$(STAMP) 5_cts $(BUILD_DIR)/5_cts.odb -- \
	  flow/cts.tcl $(BLOCK_DIR)/clock.tcl $(FLOW_SETUP) $(SDC) $(BUILD_DIR)/4_place.odb -- \
	  $(OPENROAD) flow/cts.tcl

# Routing
route: cts
	@$(STAMP) 6_route $(BUILD_DIR)/6_route.odb -- \
	  flow/route.tcl $(FLOW_SETUP) $(SDC) $(BUILD_DIR)/5_cts.odb -- \
	  $(OPENROAD) flow/route.tcl

# Fill, seal ring and GDS
finish: route
	@$(STAMP) 6_final $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.gds -- \
	  flow/finish.tcl flow/gds.py $(FLOW_SETUP) $(SDC) $(BUILD_DIR)/6_route.odb -- \
	  $(OPENROAD) flow/finish.tcl

# Placed design against the floorplan and scan targets
check-floorplan: place
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD_DIR)/reports/check_floorplan.txt; \
	  exit $${PIPESTATUS[0]}

# The check must fail on a database with one macro abutting its neighbour
check-floorplan-selftest: place
	$(OPENROAD) scripts/break_floorplan.tcl
	@if CHECK_DB=$(BUILD_DIR)/selftest/4_place_abutted.odb $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(BUILD_DIR)/reports/check_floorplan_selftest.txt 2>&1; then \
	  echo "check-floorplan-selftest: FAILED, the check passed abutted macros"; exit 1; \
	elif grep -q '^FAIL macro_spacing' $(BUILD_DIR)/reports/check_floorplan_selftest.txt; then \
	  grep '^FAIL macro_spacing' $(BUILD_DIR)/reports/check_floorplan_selftest.txt; \
	  echo "check-floorplan-selftest: passed, the check failed on the abutted macros"; \
	else \
	  tail -n 5 $(BUILD_DIR)/reports/check_floorplan_selftest.txt; \
	  echo "check-floorplan-selftest: FAILED, the check did not report the spacing"; exit 1; \
	fi

flow-ci: place check-floorplan check-floorplan-selftest

# Continuous integration
ci: flow-ci
	signoff run $(SIGNOFF) --only lock,design,bench
	signoff run $(SIGNOFF) --early $(BUILD_DIR)/4_place.odb

early: place
	signoff run $(SIGNOFF) --early $(BUILD_DIR)/4_place.odb

# Layout picture of the placed design
picture: place
	$(OPENROAD) scripts/write_def.tcl
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r scripts/picture.py \
	  -rd def=$(BUILD_DIR)/4_place.def -rd image=runs/placed.png

model:
	model/run_model.sh

bench:
	signoff run $(SIGNOFF) --only bench

signoff: finish
	signoff run $(SIGNOFF)

clean:
	rm -rf $(BUILD_DIR)

SHELL := /bin/bash
