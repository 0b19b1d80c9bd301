# Release 1.1 sources

ECO_SRC     := build/eco/src
ECO_PATCHES := $(wildcard eco/rtl.patch eco/tb.patch)

.PHONY: eco-src eco-lint

# Copy the frozen RTL, bench and test cases, then apply the patches
# The copy is redone every time, since it takes a second. A patch must apply exactly: a reject, fuzz
# or offset stops the build, because the frozen sources must be the ones it was written against.
eco-src: eco/design.json
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	@for patch_file in $(ECO_PATCHES); do \
	  echo "eco-src: applying $$patch_file"; \
	  if ! patch -d $(ECO_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch \
	      -i $(CURDIR)/$$patch_file > $(ECO_SRC)/$$(basename $$patch_file).log 2>&1 \
	    || grep -Eq 'offset|fuzz|FAILED|rejects' $(ECO_SRC)/$$(basename $$patch_file).log; then \
	    cat $(ECO_SRC)/$$(basename $$patch_file).log; \
	    echo "eco-src: FAILED, $$patch_file does not apply cleanly"; exit 1; \
	  fi; \
	  grep '^patching file' $(ECO_SRC)/$$(basename $$patch_file).log; \
	done
	sed 's#^rtl/#$(ECO_SRC)/rtl/#' rtl/files.f > $(ECO_SRC)/files.f
	@echo "eco-src: $(ECO_SRC) holds the patched sources, $(ECO_SRC)/files.f lists the RTL"

# Point the sources and the bench of the design description at the copy
eco/design.json: design.json eco/design_json.py
	python3 eco/design_json.py

# Read the patched RTL as synthesis does, with the kit's cells, pads and SRAM as black boxes
eco-lint: eco-src
	yosys -q -l $(ECO_SRC)/lint.log -p " \
	  read_liberty -lib $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
	  read_liberty -lib $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib; \
	  read_liberty -lib $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_typ_1p20V_25C.lib; \
	  read_slang -D SYNTHESIS --ignore-assertions --top $(DESIGN) $$(cat $(ECO_SRC)/files.f | tr '\n' ' '); \
	  hierarchy -check -top $(DESIGN)"
	@echo "eco-lint: the patched RTL reads without errors"
