# Workload power of the final netlist

POWER_FINAL_NETLIST     ?= $(BUILD_DIR)/6_final.v
POWER_FINAL_ODB         ?= $(BUILD_DIR)/6_final.odb
POWER_FINAL_SPEF        ?= build/signoff/$(DESIGN)/parasitics/typ_1p20V_25C.spef
POWER_FINAL_SOURCE_ROOT ?= .
POWER_FINAL_DIR         ?= build/power_final
# Release 1.1's workload power without macros and pads (Release 1.1 workload power baseline).
# Release 2.0 must stay at 85% of it or below, so measure release 1.1 itself with an empty value.
POWER_FINAL_REFERENCE_MW ?= 19.410
POWER_FINAL_ENV = POWER_FINAL_NETLIST=$(POWER_FINAL_NETLIST) POWER_FINAL_ODB=$(POWER_FINAL_ODB) \
  POWER_FINAL_SPEF=$(POWER_FINAL_SPEF) POWER_FINAL_SOURCE_ROOT=$(POWER_FINAL_SOURCE_ROOT) \
  POWER_FINAL_DIR=$(POWER_FINAL_DIR) POWER_FINAL_REFERENCE_MW=$(POWER_FINAL_REFERENCE_MW)

.PHONY: power-final power-final-selftest

# Power by group of the workload window, on the final netlist with sign-off's typical parasitics
# Neither target builds the design, so that the baseline can be taken from another build's files.
power-final:
	mkdir -p $(POWER_FINAL_DIR)
	$(POWER_FINAL_ENV) scripts/power_final.sh 2>&1 | tee $(POWER_FINAL_DIR)/power_final.log; exit $${PIPESTATUS[0]}

# A swapped netlist, a wrong scope and truncated parasitics must each fail
power-final-selftest:
	mkdir -p $(POWER_FINAL_DIR)
	$(POWER_FINAL_ENV) scripts/power_final.sh --selftest 2>&1 | tee $(POWER_FINAL_DIR)/selftest.log; exit $${PIPESTATUS[0]}
