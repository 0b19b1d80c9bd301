# Timed gate-level runs on the final netlist

GLS_DIR         ?= $(BUILD_DIR)/gls
GLS_ODB         ?= $(BUILD_DIR)/6_final.odb
GLS_NETLIST     ?= $(BUILD_DIR)/6_final.v
GLS_SOURCE_ROOT ?= .
GLS_ENV = GLS_DIR=$(GLS_DIR) GLS_ODB=$(GLS_ODB) GLS_NETLIST=$(GLS_NETLIST) GLS_SOURCE_ROOT=$(GLS_SOURCE_ROOT) \
  GLS_JOBS=$(THREADS)

.PHONY: gls gls-selftest

# BIST, JTAG and readout runs with SDF delays at the slow and fast corners, outside CI
gls: finish
	mkdir -p $(GLS_DIR)
	$(GLS_ENV) scripts/gls/run.sh 2>&1 | tee $(GLS_DIR)/gls.log; exit $${PIPESTATUS[0]}

# The slow corner must fail on a reference run at a 4 ns core clock
gls-selftest: finish
	mkdir -p $(GLS_DIR)
	$(GLS_ENV) scripts/gls/run.sh --selftest 2>&1 | tee $(GLS_DIR)/selftest.log; exit $${PIPESTATUS[0]}
