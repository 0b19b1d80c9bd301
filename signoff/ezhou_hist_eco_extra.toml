# Ezhou-HIST release 1.1 with the kit's extra DRC rules
# A configuration of its own name, so that its folder under build/signoff is its own. Run its drc
# check alone, for example: signoff run signoff/ezhou_hist_eco_extra.toml --only drc --out build/signoff/eco_extra_drc

name = "ezhou_hist-eco-extra"
include = ["signoff/ezhou_hist.limits.toml", "signoff/ezhou_hist.common.toml"]
design = "eco/design.json"

# The extra rules ran for 86 minutes on release 1.0's GDS
patience = 6

[files]
synth = "build/eco/1_synth.v"
odb = "build/eco/7_eco.odb"
gds = "build/eco/7_eco.gds"

[decks]
extra_rules = true
