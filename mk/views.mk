# Hand-off views

VIEWS_DB    ?= $(BUILD_DIR)/6_final.odb
VIEWS_GDS   ?= $(BUILD_DIR)/6_final.gds
VIEWS_DIR   ?= $(BUILD_DIR)/views
VIEWS_WORK  ?= $(BUILD_DIR)/views_work
SIGNOFF_DIR ?= build/signoff/$(DESIGN)
export VIEWS_DB VIEWS_GDS VIEWS_DIR VIEWS_WORK SIGNOFF_DIR

VIEWS_LOGS := $(VIEWS_WORK)/logs
VIEWS_CORNERS := slow typ fast
VIEWS_MODES := func shift bist

.PHONY: views check-views check-views-selftest

# GDS, abstract, netlists, parasitics, timing models and constraints of the finished design
# Each timing model is written in a session with its own corner alone, after the parasitics.
views: finish
	@mkdir -p $(VIEWS_DIR) $(VIEWS_LOGS)
	cp $(VIEWS_GDS) $(VIEWS_DIR)/$(DESIGN).gds
	$(OPENROAD) scripts/views/abstract.tcl 2>&1 | tee $(VIEWS_LOGS)/abstract.log; \
	  exit $${PIPESTATUS[0]}
	$(OPENROAD) scripts/views/extract.tcl 2>&1 | tee $(VIEWS_LOGS)/extract.log; \
	  exit $${PIPESTATUS[0]}
	@for mode in $(VIEWS_MODES); do \
	  echo "views: constraints of $$mode"; \
	  VIEWS_MODE=$$mode $(OPENROAD) scripts/views/mode_sdc.tcl > $(VIEWS_LOGS)/sdc_$$mode.log 2>&1 \
	    || { tail -n 5 $(VIEWS_LOGS)/sdc_$$mode.log; exit 1; }; \
	  tail -n 1 $(VIEWS_LOGS)/sdc_$$mode.log; \
	done
	@for corner in $(VIEWS_CORNERS); do \
	  echo "views: timing model at $$corner"; \
	  VIEWS_CORNER=$$corner $(OPENROAD) scripts/views/liberty.tcl > $(VIEWS_LOGS)/liberty_$$corner.log 2>&1 \
	    || { tail -n 5 $(VIEWS_LOGS)/liberty_$$corner.log; exit 1; }; \
	  grep -E '^(Found|liberty:)' $(VIEWS_LOGS)/liberty_$$corner.log; \
	done
	@ls -l $(VIEWS_DIR)

# Views read back against the kit's cells and sign-off's figures
check-views: views
	scripts/views/check_views.sh 2>&1 | tee $(VIEWS_LOGS)/check_views.txt; \
	  exit $${PIPESTATUS[0]}

# The check must fail on damaged views: a pin, a model port, a net's parasitics and the shift
# constraints removed, the typical model at the slow conditions, the core clock tightened and
# the forwarded clock's arc from clk delayed
check-views-selftest: views
	scripts/views/break_views.sh $(VIEWS_DIR) $(VIEWS_WORK)/selftest/views
	@report=$(VIEWS_WORK)/selftest/check_views.txt; \
	if VIEWS_DIR=$(VIEWS_WORK)/selftest/views VIEWS_WORK=$(VIEWS_WORK)/selftest \
	    scripts/views/check_views.sh > $$report 2>&1; then \
	  echo "check-views-selftest: FAILED, the check passed the damaged views"; exit 1; \
	elif grep -q '^FAIL lef/pins' $$report && grep -q '^FAIL liberty/fast_1p32V_m40C' $$report \
	    && grep -q '^FAIL annotation/func/slow_1p08V_125C' $$report \
	    && grep -q '^FAIL liberty/typ_1p20V_25C' $$report \
	    && grep -q '^FAIL setup/func/slow_1p08V_125C' $$report \
	    && grep -q '^FAIL readout/fast_1p32V_m40C' $$report \
	    && grep -q '^FAIL file/$(DESIGN)_shift.sdc' $$report; then \
	  grep '^FAIL' $$report; \
	  echo "check-views-selftest: passed, the check failed on every damaged view"; \
	else \
	  grep '^FAIL' $$report; tail -n 3 $$report; \
	  echo "check-views-selftest: FAILED, the check missed a damaged view"; exit 1; \
	fi
