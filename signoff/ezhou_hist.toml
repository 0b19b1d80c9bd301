# Ezhou-HIST sign-off configuration

include = ["signoff/ezhou_hist.limits.toml", "signoff/ezhou_hist.common.toml"]
design = "design.json"

# The die is 16 mm2, and its decks and extraction run for about an hour
patience = 3

[files]
synth = "build/ezhou_hist/1_synth.v"
odb = "build/ezhou_hist/6_final.odb"
gds = "build/ezhou_hist/6_final.gds"

# Layout decks
# The kit's extra rules are left out, as sign-off does at a release for designs of over 10,000
# cells. On a placed trial GDS of this die two of their six parts ran for over two and a half
# hours each, single-threaded, while every main deck ended within an hour.
# The own deck checks the kit's recommended TopMetal2 space beside a wide line (TM2.bR) as its rule
# table states it, which includes two wide lines facing each other; its items are
# own/topmetal2/RULE, and make topmetal2-selftest holds it to small layouts.
[decks]
extra_rules = false
own = ["rules/topmetal2.drc"]
