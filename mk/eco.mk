# Release 1.1 sources

ECO_SRC     := build/eco/src
ECO_PATCHES := $(wildcard eco/rtl.patch eco/tb.patch eco/tests.patch)

.PHONY: eco-src eco-lint

# Copy the frozen RTL, bench and test cases, then apply the patches
# The copy is redone every time, since it takes a second. A patch must apply exactly: a reject, fuzz
# or offset stops the build, because the frozen sources must be the ones it was written against.
eco-src: eco/design.json
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb $(ECO_SRC)/
	cp -r tests/cases tests/fourstate $(ECO_SRC)/tests/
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

# Release 1.1 layout on release 1.0's database
# The ECO's stages keep their own build folder and a thread count of their own, pinned as the
# base stages' are.
ECO_BUILD   := build/eco
override ECO_THREADS := 8
ECO_STAMP   := BUILD_DIR=$(ECO_BUILD) $(STAMP) --threads $(ECO_THREADS)
ECO_SETUP   := $(FLOW_SETUP) $(SDC)

.PHONY: eco-synth eco-netlist eco-route eco

# Synthesis of the patched RTL, the netlist that equivalence compares the ECO with
# Its numbered registers take the base synthesis's numbers, which the ECO's netlist keeps.
eco-synth: eco-src synth
	@$(ECO_STAMP) 1_synth $(ECO_BUILD)/1_synth.v -- flow/synth.tcl eco/align_names.py $(RTL) eco/rtl.patch \
	  $(BUILD_DIR)/1_synth.v -- \
	  $(SHELL) -c 'BUILD_DIR=$(ECO_BUILD)/synth RTL_LIST=$(ECO_BUILD)/src/files.f yosys -c flow/synth.tcl \
	    && python3 eco/align_names.py $(BUILD_DIR)/1_synth.v $(ECO_BUILD)/synth/1_synth.v $(ECO_BUILD)/1_synth.v'

# The change on the spare cells
eco-netlist: check-base
	@$(ECO_STAMP) 7_1_eco_netlist $(ECO_BUILD)/7_1_eco_netlist.odb $(ECO_BUILD)/7_1_eco_nets.txt \
	  $(ECO_BUILD)/7_1_eco_branches.txt -- \
	  eco/eco.tcl eco/netlist.tcl $(ECO_SETUP) $(BUILD_DIR)/6_final.odb -- \
	  env ECO_BASE=$(BUILD_DIR)/6_final.odb $(OPENROAD) eco/eco.tcl

# The touched nets routed with every other wire held
eco-route: eco-netlist
	@$(ECO_STAMP) 7_2_eco_route $(ECO_BUILD)/7_2_eco_route.odb -- \
	  eco/route.sh eco/route.tcl eco/route_layers.tcl eco/route_guides.tcl eco/route_scratch.tcl \
	  eco/route_splice.tcl $(ECO_SETUP) \
	  $(ECO_BUILD)/7_1_eco_netlist.odb $(ECO_BUILD)/7_1_eco_nets.txt $(ECO_BUILD)/7_1_eco_branches.txt -- \
	  eco/route.sh

# Antenna check, GDS and fill on the changed layers
eco: eco-route eco-synth
	@$(ECO_STAMP) 7_eco $(ECO_BUILD)/7_eco.odb $(ECO_BUILD)/7_eco.gds -- \
	  eco/finish.tcl eco/fill_layers.py flow/gds.py flow/fill.py $(ECO_SETUP) \
	  $(ECO_BUILD)/7_2_eco_route.odb $(BUILD_DIR)/6_final.gds -- \
	  env ECO_BASE_GDS=$(BUILD_DIR)/6_final.gds $(OPENROAD) eco/finish.tcl

# Release 1.1 sign-off and the project's own checks on the ECO database
ECO_SIGNOFF       := signoff/ezhou_hist_eco.toml
ECO_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)

.PHONY: eco-own-checks eco-signoff

eco-own-checks: eco
	CHECK_DB=$(ECO_BUILD)/7_eco.odb $(OPENROAD) scripts/check_finish.tcl 2>&1 | \
	  tee $(ECO_BUILD)/reports/check_finish.txt; exit $${PIPESTATUS[0]}
	FOURSTATE_ROOT=$(ECO_BUILD)/src FOURSTATE_DIR=$(ECO_BUILD)/fourstate scripts/fourstate.sh
	SCAN_DIR=$(ECO_BUILD)/scan scripts/scan_shift.sh $(ECO_BUILD)/7_eco.odb

eco-signoff: eco eco-synth
	signoff run $(ECO_SIGNOFF) -j $(THREADS) $(ECO_SIGNOFF_FLAGS); status=$$?; \
	  $(MAKE) eco-own-checks || status=1; exit $$status

# Worst setup and hold through the new cells, at the setup and hold corners
# The parasitics are those of the ECO's sign-off run, which must have reached its parasitics step.
ECO_SIGNOFF_DIR ?= build/signoff/ezhou_hist-eco
.PHONY: eco-paths
eco-paths: eco
	@for corner in slow fast; do \
	  spef=$(ECO_SIGNOFF_DIR)/parasitics/$$(if [ $$corner = slow ]; then echo slow_1p08V_125C; else echo fast_1p32V_m40C; fi).spef; \
	  test -f $$spef || { echo "eco-paths: no parasitics $$spef; sign-off's parasitics step must run first"; exit 1; }; \
	  BUILD_DIR=$(ECO_BUILD) ECO_CORNER=$$corner ECO_DB=$(ECO_BUILD)/7_eco.odb ECO_SPEF=$$spef \
	    ECO_SPARES=$(ECO_BUILD)/reports/7_1_eco_spares.txt \
	    $(OPENROAD) eco/paths.tcl > $(ECO_BUILD)/reports/7_eco_paths_$$corner.txt 2>&1 \
	    || { tail -n 5 $(ECO_BUILD)/reports/7_eco_paths_$$corner.txt; exit 1; }; \
	  grep '^eco_paths:' $(ECO_BUILD)/reports/7_eco_paths_$$corner.txt; \
	done

# Picture of the nets that the ECO routes and the spare cells it uses, on the die
.PHONY: eco-picture
eco-picture: eco
	QT_QPA_PLATFORM=offscreen klayout -zz -r eco/picture.py -rd def=$(ECO_BUILD)/7_eco.def \
	  -rd nets=$(ECO_BUILD)/7_2_eco_routed_nets.txt -rd spares=$(ECO_BUILD)/reports/7_1_eco_spares.txt \
	  -rd image=runs/eco_1_1.png -rd width=1400
