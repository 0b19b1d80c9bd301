# Ezhou-HIST with the kit's extra DRC rules
# A configuration of its own name, so that its folder under build/signoff is its own. Run its drc
# check alone, after the main run, as make signoff does:
# signoff run signoff/ezhou_hist_extra.toml --only drc --out build/signoff/ezhou_hist-extra

name = "ezhou_hist-extra"
include = ["signoff/ezhou_hist.limits.toml", "signoff/ezhou_hist.common.toml"]
design = "design.json"

# The extra rules ran for 86 minutes on release 1.0's GDS
patience = 6

[files]
synth = "build/ezhou_hist/1_synth.v"
odb = "build/ezhou_hist/6_final.odb"
gds = "build/ezhou_hist/6_final.gds"

[decks]
extra_rules = true
