# Ezhou-HIST release 1.1 sign-off configuration

name = "ezhou_hist-eco"
include = ["signoff/ezhou_hist.limits.toml", "signoff/ezhou_hist.common.toml"]
design = "eco/design.json"

# The die is 16 mm2, and its decks and extraction run for about an hour
patience = 3

[files]
synth = "build/eco/1_synth.v"
odb = "build/eco/7_eco.odb"
gds = "build/eco/7_eco.gds"

# Layout decks
# As for release 1.0, the kit's extra rules are left out of the release run.
[decks]
extra_rules = false

# Metal-only change on release 1.0
# Every cell keeps its place, fill and front-end layers included, and the grid's top metals with
# their vias stay as released. The spare cells that the change connects were placed by release 1.0.
[frozen]
start = "build/ezhou_hist/6_final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopMetal1", "TopMetal2", "TopVia1", "TopVia2"]
reason = "release 1.1 is a metal-only change on release 1.0's spare cells"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
