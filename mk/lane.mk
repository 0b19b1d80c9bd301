# Lane selection placement report

LANE_DB     ?= $(BUILD_DIR)/6_final.odb
LANE_REPORT ?= $(BUILD_DIR)/reports/lane_select.txt

.PHONY: lane-report

# Each bank's lane selection against its capture flops, and the wires that cross to the readout
lane-report: finish
	@mkdir -p $(dir $(LANE_REPORT))
	LANE_DB=$(LANE_DB) $(OPENROAD) scripts/lane_report.tcl 2>&1 | tee $(LANE_REPORT); exit $${PIPESTATUS[0]}
