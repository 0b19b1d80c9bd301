# Cell kinds, clock tree figures and the finish check's damaged copies

CELLS_DB      ?= $(BUILD_DIR)/6_final.odb
CELLS_STAGES  ?= $(foreach stage,4_place 5_1_cts_tree 5_2_cts_slow 5_3_cts_fast 5_4_cts_shift_fast \
  5_5_cts_shift_slow 5_cts 6_1_global_route 6_1_detailed_route 6_route 6_2_1_slow_func 6_2_2_fast_func 6_2_3_fast_shift \
  6_2_timing_eco 6_3_antenna_eco,$(BUILD_DIR)/$(stage).odb)
CELLS_SIGNOFF ?= build/signoff/$(DESIGN)/report.json
CELLS_REPORT  ?= $(BUILD_DIR)/reports/cell_kinds.txt

DIODES_DB     ?= $(BUILD_DIR)/6_final.odb
DIODES_REPORT ?= $(BUILD_DIR)/reports/diode_causes.txt
FANOUT_DB     ?= $(BUILD_DIR)/6_final.odb
FANOUT_REPORT ?= $(BUILD_DIR)/reports/fanout_causes.txt

CLOCK_DB      ?= $(BUILD_DIR)/6_final.odb
CLOCK_CORNER  ?= slow
CLOCK_SPEF    ?= build/signoff/$(DESIGN)/parasitics/slow_1p08V_125C.spef
CLOCK_REPORT  ?= $(BUILD_DIR)/reports/clock_tree_$(CLOCK_CORNER).txt

FINISH_DB       ?= $(BUILD_DIR)/6_final.odb
FINISH_SELFTEST ?= $(BUILD_DIR)/selftest
FINISH_ITEMS    := spare_coverage unloaded tie_fanout tie_rail tie_count

.PHONY: cell-kinds clock-tree-report check-finish-selftest-items diode-causes fanout-causes

# Standard cells by kind, with the stage that added each tool cell and sign-off's cell area
# CELLS_SIGNOFF= leaves the area comparison out, CELLS_STAGES= the stages.
cell-kinds: finish
	@mkdir -p $(dir $(CELLS_REPORT))
	CELLS_DB=$(CELLS_DB) CELLS_STAGES='$(CELLS_STAGES)' $(if $(CELLS_SIGNOFF),SIGNOFF_REPORT=$(CELLS_SIGNOFF)) \
	  $(OPENROAD) scripts/cell_counts.tcl 2>&1 | tee $(CELLS_REPORT); exit $${PIPESTATUS[0]}

# Antenna diodes with the gate pins that break the rules without each, and those that no gate needs
# It fails on a database whose nets break the rules with every diode on.
diode-causes: finish
	@mkdir -p $(dir $(DIODES_REPORT))
	DIODES_DB=$(DIODES_DB) $(OPENROAD) scripts/diode_causes.tcl 2>&1 | grep -v '^\[INFO ANT-000' \
	  | tee $(DIODES_REPORT); exit $${PIPESTATUS[0]}

# Fanout buffers whose driver would stay within the fanout limit if each alone were taken out
# FANOUT_DB= names another database; one without fanout buffers stops it with FLW 402.
fanout-causes: finish
	@mkdir -p $(dir $(FANOUT_REPORT))
	FANOUT_DB=$(FANOUT_DB) $(OPENROAD) scripts/fanout_causes.tcl 2>&1 | tee $(FANOUT_REPORT); exit $${PIPESTATUS[0]}

# Insertion delay, skew, SRAM clock lead and early output registers at one corner
# The parasitics are those of a sign-off run, which must have reached its parasitics step.
clock-tree-report: finish
	@test -f $(CLOCK_SPEF) || { echo "clock-tree-report: no parasitics $(CLOCK_SPEF); sign-off's parasitics step must run first"; exit 1; }
	@mkdir -p $(dir $(CLOCK_REPORT))
	CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_CORNER=$(CLOCK_CORNER) \
	  $(OPENROAD) scripts/clock_tree_report.tcl 2>&1 | tee $(CLOCK_REPORT); exit $${PIPESTATUS[0]}

# Every item of the finish check must fail on a copy of the database with its own damage
# The copies and what each item must print come from scripts/break_finish.tcl.
check-finish-selftest-items: finish
	@rm -f $(FINISH_SELFTEST)/expected.txt
	BREAK_DB=$(FINISH_DB) BREAK_DIR=$(FINISH_SELFTEST) $(OPENROAD) scripts/break_finish.tcl
	@for item in $(FINISH_ITEMS); do \
	  grep -q "	$$item	" $(FINISH_SELFTEST)/expected.txt || \
	    { echo "check-finish-selftest-items: FAILED, no damaged copy for $$item"; exit 1; }; \
	done
	@status=0; \
	while IFS=$$'\t' read -r copy item text; do \
	  log=$${copy%.odb}.txt; \
	  echo "check-finish-selftest-items: checking $$copy"; \
	  if CHECK_DB=$$copy $(OPENROAD) scripts/check_finish.tcl > $$log 2>&1; then \
	    echo "check-finish-selftest-items: FAILED, the check passed $$copy"; status=1; \
	  elif grep -q "^FAIL $$item:" $$log && grep -qF -- "$$text" $$log; then \
	    grep "^FAIL $$item:" $$log | cut -c1-160; \
	  else \
	    tail -n 5 $$log; \
	    echo "check-finish-selftest-items: FAILED, $$item did not fail with '$$text' on $$copy"; status=1; \
	  fi; \
	done < $(FINISH_SELFTEST)/expected.txt; \
	if [ $$status = 0 ]; then \
	  echo "check-finish-selftest-items: passed, each item failed on its own damaged copy"; \
	fi; \
	exit $$status
