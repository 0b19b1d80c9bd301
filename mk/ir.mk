# Static IR drop at the stated load

IR_DB       ?= $(BUILD_DIR)/6_final.odb
SIGNOFF_DIR ?= build/signoff/$(DESIGN)
IR_POWER    ?= $(SIGNOFF_DIR)/power/instances.tsv
IR_DIR      ?= $(BUILD_DIR)/ir
IR_STAMPS   ?= $(BUILD_DIR)
IR_IMAGE    ?= runs/ir_map_2_0.png
IR_RST      ?= runs/ir_report_2_0.rst
IR_TARGET   ?= ir-report
IR_SOURCE   ?= the final database
IR_TITLE    ?= Static IR drop at the stated load
IR_PYTHON   ?= python3
IR_RAILS    := VDD VSS

# 1.25 times the BIST run's power, against 2% of 1.2 V
IR_SCALE   := 1.25
IR_VOLTAGE := 1.2
IR_LIMIT   := 2.0
IR_REPORT  := $(IR_PYTHON) scripts/ir_report.py --dir $(IR_DIR) --rails $(IR_RAILS) \
  --voltage $(IR_VOLTAGE) --scale $(IR_SCALE) --target $(IR_TARGET) --source '$(IR_SOURCE)' --title '$(IR_TITLE)'

.PHONY: ir-solutions ir-report ir-report-selftest

# Solve each rail, again only when the database, the power table or the script changed
ir-solutions: finish
	@mkdir -p $(IR_DIR)
	@test -f $(IR_POWER) || { echo "ir-solutions: no power table $(IR_POWER); sign-off's power step must run first"; exit 1; }
	@for rail in $(IR_RAILS); do \
	  BUILD_DIR=$(IR_STAMPS) $(STAMP) ir_$$rail $(IR_DIR)/$$rail.report.txt $(IR_DIR)/$$rail.voltage.csv $(IR_DIR)/$$rail.current.csv -- \
	    scripts/ir_report.tcl $(BLOCK_DIR)/setup.tcl $(IR_DB) $(IR_POWER) -- \
	    env IR_NET=$$rail IR_DB=$(IR_DB) IR_POWER=$(IR_POWER) IR_DIR=$(IR_DIR) IR_SCALE=$(IR_SCALE) \
	      IR_VOLTAGE=$(IR_VOLTAGE) $(OPENROAD) scripts/ir_report.tcl || exit 1; \
	done

# Worst drop, supply pad shares and current densities, with the drop map
ir-report: ir-solutions
	$(IR_REPORT) --limit-pct $(IR_LIMIT) --image $(IR_IMAGE) --rst $(IR_RST)

# The report must fail at a limit of 0.1% and without the VSS voltage file
ir-report-selftest: ir-solutions
	@rm -rf $(IR_DIR)/selftest && mkdir -p $(IR_DIR)/selftest/missing
	@for file in $(IR_DIR)/*.*; do ln -s $$(realpath $$file) $(IR_DIR)/selftest/missing/; done
	@rm $(IR_DIR)/selftest/missing/VSS.voltage.csv
	@if $(IR_REPORT) --limit-pct 0.1 --image $(IR_DIR)/selftest/map.png --rst $(IR_DIR)/selftest/report.rst \
	    > $(IR_DIR)/selftest/limit.txt 2>&1; then \
	  echo "ir-report-selftest: FAILED, the report passed a limit of 0.1%"; exit 1; \
	elif grep -q 'FAIL: VDD and VSS over the 0.1% limit' $(IR_DIR)/selftest/limit.txt; then \
	  grep 'FAIL' $(IR_DIR)/selftest/limit.txt; \
	else \
	  tail -n 5 $(IR_DIR)/selftest/limit.txt; \
	  echo "ir-report-selftest: FAILED, the report did not fail on the drop"; exit 1; \
	fi
	@if $(IR_PYTHON) scripts/ir_report.py --dir $(IR_DIR)/selftest/missing --rails $(IR_RAILS) \
	    --voltage $(IR_VOLTAGE) --scale $(IR_SCALE) --limit-pct $(IR_LIMIT) \
	    --image $(IR_DIR)/selftest/map.png --rst $(IR_DIR)/selftest/report.rst \
	    > $(IR_DIR)/selftest/missing.txt 2>&1; then \
	  echo "ir-report-selftest: FAILED, the report passed without the VSS voltage file"; exit 1; \
	elif grep -q 'FAIL: .*VSS.voltage.csv is missing' $(IR_DIR)/selftest/missing.txt; then \
	  grep 'FAIL' $(IR_DIR)/selftest/missing.txt; \
	  echo "ir-report-selftest: passed, the report failed on the drop limit and on the missing file"; \
	else \
	  tail -n 5 $(IR_DIR)/selftest/missing.txt; \
	  echo "ir-report-selftest: FAILED, the report did not name the missing file"; exit 1; \
	fi
