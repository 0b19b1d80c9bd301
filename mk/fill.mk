# Fill spacing selftest

FILL_INPUT    ?= $(BUILD_DIR)/6_final_unfilled.gds
FILL_SELFTEST ?= $(BUILD_DIR)/selftest/fill

.PHONY: fill-selftest

# The fill must stop when Metal3's later passes come within 0.2 um of its earlier ones
# It reads the finishing stage's unfilled layout, and writes nothing that the flow reads.
fill-selftest:
	@test -f $(FILL_INPUT) || { echo "fill-selftest: no unfilled layout $(FILL_INPUT); the finishing stage must run first"; exit 1; }
	@mkdir -p $(FILL_SELFTEST) && rm -f $(FILL_SELFTEST)/fault.gds
	@echo "fill-selftest: filling $(FILL_INPUT) with the fault on Metal3"
	@if $(KLAYOUT) -zz -r flow/fill.py -rd input=$(FILL_INPUT) -rd output=$(FILL_SELFTEST)/fault.gds \
	    -rd top=$(DESIGN) -rd fault=Metal3 > $(FILL_SELFTEST)/fault.txt 2>&1; then \
	  echo "fill-selftest: FAILED, the fill passed with Metal3's passes 0.2 um apart"; exit 1; \
	elif grep -q '^fill: FAIL Metal3 has [0-9]* pairs under 0.42 um$$' $(FILL_SELFTEST)/fault.txt \
	    && test ! -e $(FILL_SELFTEST)/fault.gds; then \
	  grep '^fill: Metal3 \|^fill: FAIL' $(FILL_SELFTEST)/fault.txt; \
	  echo "fill-selftest: passed, the fill stopped on Metal3's close pairs and wrote no layout"; \
	else \
	  tail -n 5 $(FILL_SELFTEST)/fault.txt; \
	  echo "fill-selftest: FAILED, the fill did not stop on Metal3's spacing alone"; exit 1; \
	fi
