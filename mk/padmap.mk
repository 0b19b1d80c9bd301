# Pad map

PAD_MAP_DB  ?= $(BUILD_DIR)/6_final.odb
PAD_MAP_OUT ?= doc/pad_map.rst

.PHONY: pad-map pad-map-selftest

# Pad table of the final database, checked against the pad edges and the supply rule
pad-map: finish
	$(OPENROAD) -python scripts/pad_map.py $(PAD_MAP_DB) $(PAD_MAP_OUT)

# The map must fail on copies with the clk pad moved south and the west VSS pad moved east
pad-map-selftest: finish
	$(OPENROAD) -python scripts/pad_map.py --selftest $(PAD_MAP_DB)
