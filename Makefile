# Ezhou-HIST build

DESIGN    := ezhou_hist
BUILD_DIR ?= build/$(DESIGN)
BLOCK_DIR ?= blocks/$(DESIGN)
NETLIST   ?= $(BUILD_DIR)/1_synth.v
THREADS   ?= 4
SIGNOFF   := signoff/$(DESIGN).toml
SIGNOFF_FLAGS ?=

export DESIGN BUILD_DIR BLOCK_DIR NETLIST THREADS
export TMPDIR := /tmp

# The detailed router's result depends on the thread count, so the stages'
# counts are pinned: 10 up to the antenna stage and 14 for the finishing stage.
# THREADS= on the command line sets the other steps' count and changes no stage.
override BASE_THREADS   := 10
override FINISH_THREADS := 14

STAMP    := flow/stamp.sh
OPENROAD := openroad -no_init -no_splash -exit
KLAYOUT  := klayout

RTL        := rtl/files.f $(sort $(wildcard rtl/*.sv rtl/*.svh))
SDC        := constraints/func.sdc constraints/common.tcl
FLOW_SETUP := flow/common.tcl $(BLOCK_DIR)/setup.tcl $(BLOCK_DIR)/rc.tcl
# Antenna diodes and the routing of changed nets alone, with every other wire held
REROUTE    := flow/diodes.tcl flow/diode_trim.tcl flow/reroute.tcl flow/reroute_round.tcl

# The floorplan reads the synthesized netlist unless another is named
SYNTH_NEEDED := $(if $(filter $(BUILD_DIR)/1_synth.v,$(NETLIST)),synth)

.PHONY: all synth floorplan pdn place cts route timing-eco route-eco finish flow-ci ci \
        check-floorplan check-floorplan-selftest check-finish check-finish-selftest \
        own-checks picture picture-final model bench signoff early clean reroute-selftest

all: finish

# Synthesis
synth:
	@$(STAMP) --threads $(BASE_THREADS) 1_synth $(BUILD_DIR)/1_synth.v -- flow/synth.tcl $(RTL) -- \
	  yosys -c flow/synth.tcl

# Floorplan, pads, macros and scan flops
floorplan: $(SYNTH_NEEDED)
	@$(STAMP) --threads $(BASE_THREADS) 2_floorplan $(BUILD_DIR)/2_floorplan.odb -- \
	  flow/floorplan.tcl $(BLOCK_DIR)/floorplan.tcl $(FLOW_SETUP) $(SDC) $(NETLIST) -- \
	  $(OPENROAD) flow/floorplan.tcl

# Power grid
pdn: floorplan
	@$(STAMP) --threads $(BASE_THREADS) 3_pdn $(BUILD_DIR)/3_pdn.odb -- \
	  flow/pdn.tcl $(FLOW_SETUP) $(SDC) $(BUILD_DIR)/2_floorplan.odb -- \
	  $(OPENROAD) flow/pdn.tcl

# Global placement, repair and legalization
place: pdn
	@$(STAMP) --threads $(BASE_THREADS) 4_place $(BUILD_DIR)/4_place.odb -- \
	  flow/place.tcl flow/scan.tcl flow/ties.tcl $(FLOW_SETUP) $(SDC) $(BUILD_DIR)/3_pdn.odb -- \
	  $(OPENROAD) flow/place.tcl

# Clock tree, then timing repair at one corner and in one mode a session
# A session with several corners mixes the divided clocks' latencies between them.
cts: place
	@$(STAMP) --threads $(BASE_THREADS) 5_cts $(BUILD_DIR)/5_cts.odb -- \
	  flow/cts.tcl flow/cts_repair.tcl flow/spares.tcl $(BLOCK_DIR)/clock.tcl $(FLOW_SETUP) $(SDC) \
	  constraints/bist.sdc constraints/shift.sdc $(BUILD_DIR)/4_place.odb -- \
	  $(SHELL) -c '$(OPENROAD) flow/cts.tcl \
	    && CTS_CORNER=slow CTS_MODE=func CTS_FROM=5_1_cts_tree CTS_TO=5_2_cts_slow $(OPENROAD) flow/cts_repair.tcl \
	    && CTS_CORNER=fast CTS_MODE=func CTS_FROM=5_2_cts_slow CTS_TO=5_3_cts_fast $(OPENROAD) flow/cts_repair.tcl \
	    && CTS_CORNER=fast CTS_MODE=shift CTS_FROM=5_3_cts_fast CTS_TO=5_4_cts_shift_fast $(OPENROAD) flow/cts_repair.tcl \
	    && CTS_CORNER=slow CTS_MODE=shift CTS_FROM=5_4_cts_shift_fast CTS_TO=5_5_cts_shift_slow $(OPENROAD) flow/cts_repair.tcl \
	    && CTS_CORNER=slow CTS_MODE=func CTS_FROM=5_5_cts_shift_slow CTS_TO=5_cts $(OPENROAD) flow/cts_repair.tcl'

# Global route and repair, antennas, decap and detailed route
# The antenna round after the first detailed route is a step of its own, so that a change to it
# starts from the routed database.
route: cts
	@$(STAMP) --threads $(BASE_THREADS) 6_1_detailed_route $(BUILD_DIR)/6_1_detailed_route.odb -- \
	  flow/route.tcl flow/decap.tcl $(FLOW_SETUP) $(SDC) $(BUILD_DIR)/5_cts.odb -- \
	  $(OPENROAD) flow/route.tcl
	@$(STAMP) --threads $(BASE_THREADS) 6_route $(BUILD_DIR)/6_route.odb -- \
	  flow/route_antenna.tcl $(REROUTE) $(FLOW_SETUP) $(SDC) $(BUILD_DIR)/6_1_detailed_route.odb -- \
	  $(OPENROAD) flow/route_antenna.tcl

# Timing repair on the extracted routes, at one corner and in one mode a session
# The last session routes every net that the sessions changed.
timing-eco: route
	@$(STAMP) --threads $(BASE_THREADS) 6_2_timing_eco $(BUILD_DIR)/6_2_timing_eco.odb -- \
	  flow/timing_eco.tcl flow/decap.tcl flow/reroute.tcl flow/reroute_round.tcl $(BLOCK_DIR)/clock.tcl $(FLOW_SETUP) $(SDC) \
	  constraints/bist.sdc constraints/shift.sdc $(BUILD_DIR)/6_route.odb -- \
	  $(SHELL) -c 'ECO_CORNER=slow ECO_MODE=func ECO_FROM=6_route ECO_TO=6_2_1_slow_func $(OPENROAD) flow/timing_eco.tcl \
	    && ECO_CORNER=fast ECO_MODE=func ECO_FROM=6_2_1_slow_func ECO_TO=6_2_2_fast_func $(OPENROAD) flow/timing_eco.tcl \
	    && ECO_CORNER=fast ECO_MODE=shift ECO_FROM=6_2_2_fast_func ECO_TO=6_2_3_fast_shift $(OPENROAD) flow/timing_eco.tcl \
	    && ECO_CORNER=slow ECO_MODE=shift ECO_FROM=6_2_3_fast_shift ECO_TO=6_2_timing_eco ECO_ROUTE=1 $(OPENROAD) flow/timing_eco.tcl'

# Diodes beside the gates that still break the antenna rules, and their nets routed again
route-eco: timing-eco
	@$(STAMP) --threads $(BASE_THREADS) 6_3_antenna_eco $(BUILD_DIR)/6_3_antenna_eco.odb -- \
	  flow/antenna_eco.tcl $(REROUTE) $(FLOW_SETUP) $(SDC) $(BUILD_DIR)/6_2_timing_eco.odb -- \
	  $(OPENROAD) flow/antenna_eco.tcl

# Fill cells, seal ring, GDS and metal fill
finish: route-eco
	@$(STAMP) --threads $(FINISH_THREADS) 6_final $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.gds -- \
	  flow/finish.tcl flow/hold_check.tcl flow/decap.tcl $(REROUTE) flow/timing_eco.tcl flow/gds.py flow/fill.py $(FLOW_SETUP) $(SDC) $(BUILD_DIR)/6_3_antenna_eco.odb -- \
	  $(OPENROAD) flow/finish.tcl

# Finished design against the utilization, spare cell and decap targets
check-finish: finish
	$(OPENROAD) scripts/check_finish.tcl 2>&1 | tee $(BUILD_DIR)/reports/check_finish.txt; \
	  exit $${PIPESTATUS[0]}

# The check must fail on a database with one spare cluster removed
check-finish-selftest: finish
	$(OPENROAD) scripts/break_finish.tcl
	@if CHECK_DB=$(BUILD_DIR)/selftest/6_final_no_cluster.odb $(OPENROAD) scripts/check_finish.tcl \
	    > $(BUILD_DIR)/reports/check_finish_selftest.txt 2>&1; then \
	  echo "check-finish-selftest: FAILED, the check passed a missing cluster"; exit 1; \
	elif grep -q '^FAIL spare_coverage' $(BUILD_DIR)/reports/check_finish_selftest.txt; then \
	  grep '^FAIL' $(BUILD_DIR)/reports/check_finish_selftest.txt; \
	  echo "check-finish-selftest: passed, the check failed on the missing cluster"; \
	else \
	  tail -n 5 $(BUILD_DIR)/reports/check_finish_selftest.txt; \
	  echo "check-finish-selftest: FAILED, the check did not report the coverage"; exit 1; \
	fi

# The checks of the changed-net routing must pass on a routed database and fail on each fault
# that the self-test puts into its copy in memory
reroute-selftest: route
	REROUTE_SELFTEST_DB=$(BUILD_DIR)/6_route.odb $(OPENROAD) flow/reroute_selftest.tcl 2>&1 \
	  | tee $(BUILD_DIR)/reports/reroute_selftest.txt; exit $${PIPESTATUS[0]}

# Placed design against the floorplan and scan targets
check-floorplan: place
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD_DIR)/reports/check_floorplan.txt; \
	  exit $${PIPESTATUS[0]}

# The check must fail on a database with one macro abutting its neighbour and one chain cut
check-floorplan-selftest: place
	$(OPENROAD) scripts/break_floorplan.tcl
	@if CHECK_DB=$(BUILD_DIR)/selftest/4_place_abutted.odb $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(BUILD_DIR)/reports/check_floorplan_selftest.txt 2>&1; then \
	  echo "check-floorplan-selftest: FAILED, the check passed abutted macros and a cut chain"; exit 1; \
	elif grep -q '^FAIL macro_spacing' $(BUILD_DIR)/reports/check_floorplan_selftest.txt \
	    && grep -q '^FAIL scan_chains' $(BUILD_DIR)/reports/check_floorplan_selftest.txt; then \
	  grep -E '^FAIL (macro_spacing|scan_chains)' $(BUILD_DIR)/reports/check_floorplan_selftest.txt; \
	  echo "check-floorplan-selftest: passed, the check failed on the abutted macros and the cut chain"; \
	else \
	  tail -n 5 $(BUILD_DIR)/reports/check_floorplan_selftest.txt; \
	  echo "check-floorplan-selftest: FAILED, the check missed the spacing or the cut chain"; exit 1; \
	fi

flow-ci: place check-floorplan check-floorplan-selftest

# Continuous integration
ci:
	THREADS=$(THREADS) scripts/ci.sh

early: place
	signoff run $(SIGNOFF) --early $(BUILD_DIR)/4_place.odb --out build/signoff/early

# Layout picture of the placed design
picture: place
	$(OPENROAD) scripts/write_def.tcl
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r scripts/picture.py \
	  -rd def=$(BUILD_DIR)/4_place.def -rd image=runs/placed.png

# Layout picture of the finished design
# runs/final.png, runs/final_2_0.png and runs/final_2_1.png are releases 1.0, 2.0 and 2.1, kept
# for their records.
FINAL_PICTURE ?= runs/final_2_2.png
picture-final: finish
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r scripts/picture.py \
	  -rd def=$(BUILD_DIR)/6_final.def -rd image=$(FINAL_PICTURE) -rd width=1400

model:
	model/run_model.sh

bench:
	signoff run $(SIGNOFF) --only lock,design,bench --out build/signoff/bench

# The project's own checks on the finished design
own-checks: finish check-finish check-finish-selftest check-finish-selftest-items reroute-selftest
	scripts/fourstate.sh
	scripts/fourstate.sh --selftest
	scripts/scan_shift.sh $(BUILD_DIR)/6_final.odb
	scripts/check_budgets.sh $(BUILD_DIR)/6_final.odb
	scripts/check_budgets.sh --selftest $(BUILD_DIR)/6_final.odb
	scripts/scan_shift.sh --selftest
	scripts/power_compare.sh
	scripts/power_compare.sh --selftest
	$(MAKE) fill-selftest
	$(MAKE) topmetal2-selftest
	$(MAKE) power-final
	$(MAKE) power-final-selftest

# Every check, then the project's own ones beside the kit's extra DRC rules
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run. Sign-off leaves the extra rules out of
# a release run of a design this large, so their own configuration runs its drc check after the
# main run, never beside it: two sign-off runs side by side need more than the machine's 47 GB.
# The own checks run beside the extra rules. The lines keep to themselves, without $(MAKE) where
# they start sign-off, so that make -n only prints them.
SIGNOFF_STATUS := $(BUILD_DIR)/signoff.status
EXTRA_SIGNOFF  := signoff/$(DESIGN)_extra.toml
EXTRA_OUT      := build/signoff/$(DESIGN)-extra
EXTRA_THREADS  ?= 4
EXTRA_RUNNING  := $(BUILD_DIR)/extra_drc.running
signoff: finish
	signoff run $(SIGNOFF) -j $(THREADS) $(SIGNOFF_FLAGS); echo $$? > $(SIGNOFF_STATUS)
	touch $(EXTRA_RUNNING); { signoff run $(EXTRA_SIGNOFF) -j $(EXTRA_THREADS) --only drc --out $(EXTRA_OUT) || echo 1 > $(SIGNOFF_STATUS); rm -f $(EXTRA_RUNNING); } &
	$(MAKE) own-checks || echo 1 > $(SIGNOFF_STATUS)
	while [ -e $(EXTRA_RUNNING) ]; do sleep 30; done
	@exit $$(test "$$(cat $(SIGNOFF_STATUS))" = 0 && echo 0 || echo 1)

clean:
	rm -rf $(BUILD_DIR)

# Hand-off views, pad map, IR report and timed gate-level runs
include $(wildcard mk/*.mk)

SHELL := /bin/bash
