# TopMetal2 space beside a wide line
# The kit's rule table gives 5.0 um as the least TopMetal2 space where at least one of the two
# lines is wider than 5.0 um and the two run side by side for more than 50.0 um, outside
# inductor regions (TM2.bR, a recommended rule). The kit's deck checks it as the space from any
# TopMetal2 to the parts wider than 5.0 um, a two-layer check that gives no marker where both
# lines are wide: two 10 um lines 3 um apart over 200 um pass it. This script checks that space,
# and the space between two wide parts, as the rule table states the rule.
# Sign-off runs it as an own deck: source($input, $top_cell), report(..., $report).

source($input, $top_cell)
report("TopMetal2 space beside a wide line (TM2.bR)", $report)
deep

space = 5.0
wide_width = 5.0
run_length = 50.0

topmetal2 = polygons(134, 0)
inductor = polygons(27, 0)
lines = topmetal2 - inductor

# Parts wider than 5.0 um: what is left after shrinking by half that width and growing back
wide = lines.sized(-(wide_width / 2).um).sized((wide_width / 2).um)

# A line beside a wide part, and two wide parts facing each other
beside_wide = lines.sep(wide, space.um, projection_limits((run_length + 0.001).um, nil))
between_wide = wide.space(space.um, projection_limits((run_length + 0.001).um, nil))
(beside_wide + between_wide).output("TM2.bR",
  "TM2.bR: min. TopMetal2 space #{space} um beside a line wider than #{wide_width} um over a run of more than #{run_length} um")
