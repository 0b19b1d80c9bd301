# Timing of a finished database at another core period

PERIOD_NS   ?= 10.0
PERIOD_DB   ?= build/signoff/$(DESIGN)/layout/final.odb
PERIOD_SPEF ?= build/signoff/$(DESIGN)/parasitics
PERIOD_WORK ?= $(BUILD_DIR)/period_$(PERIOD_NS)
PERIOD_RUNS := func_slow func_fast bist_slow bist_fast

.PHONY: period-report

# Setup at the slow corner and hold at the fast one, in func and bist, on copies of the database
# and of sign-off's parasitics, so that no stage of the build runs again
period-report: $(addprefix $(PERIOD_WORK)/,$(addsuffix .txt,$(PERIOD_RUNS))) $(PERIOD_WORK)/tree_slow.txt

$(PERIOD_WORK)/final.odb: $(PERIOD_DB)
	@mkdir -p $(PERIOD_WORK)
	cp $(PERIOD_DB) $@
	cp $(PERIOD_SPEF)/slow_1p08V_125C.spef $(PERIOD_WORK)/slow.spef
	cp $(PERIOD_SPEF)/fast_1p32V_m40C.spef $(PERIOD_WORK)/fast.spef
	cd $(PERIOD_WORK) && sha256sum final.odb slow.spef fast.spef > inputs.sha256

$(PERIOD_WORK)/%.txt: $(PERIOD_WORK)/final.odb FORCE
	PERIOD_NS=$(PERIOD_NS) PERIOD_MODE=$(word 1,$(subst _, ,$*)) PERIOD_CORNER=$(word 2,$(subst _, ,$*)) \
	  PERIOD_DB=$(PERIOD_WORK)/final.odb PERIOD_SPEF=$(PERIOD_WORK)/$(word 2,$(subst _, ,$*)).spef \
	  PERIOD_WORK=$(PERIOD_WORK)/$* $(OPENROAD) scripts/period_report.tcl > $@.log 2>&1 \
	  || { tail -n 5 $@.log; exit 1; }
	@sed -n '/^period_report: /,$$p' $@.log | grep -v '^\[INFO' > $@
	@grep -E '^(setup|hold): ' $@

# SRAM clock leads against their earliest driving registers
# Clock insertion does not depend on the period, so the committed constraints serve.
$(PERIOD_WORK)/tree_slow.txt: $(PERIOD_WORK)/final.odb FORCE
	CLOCK_DB=$(PERIOD_WORK)/final.odb CLOCK_SPEF=$(PERIOD_WORK)/slow.spef CLOCK_CORNER=slow \
	  $(OPENROAD) scripts/clock_tree_report.tcl > $@.log 2>&1 || { tail -n 5 $@.log; exit 1; }
	@grep -v '^\[INFO' $@.log > $@
	@grep 'SRAM clocks outside' $@

FORCE:
