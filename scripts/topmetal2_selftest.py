# Self-test of the TopMetal2 wide-line space deck (rules/topmetal2.drc)
# Runs the deck, as sign-off runs an own deck, on small layouts of two TopMetal2 lines 200 um
# long, and holds each report to the markers expected. The first case is the core rings as they
# were drawn up to release 2.1: two 10 um lines 3 um apart, which the kit's own deck passes.
# Run: klayout -zz -r scripts/topmetal2_selftest.py -rd out=FOLDER
import os
import subprocess
import sys

import pya

deck = os.path.join(os.getcwd(), "rules", "topmetal2.drc")
# The deck resolves a relative report path against the layout's folder, so paths are absolute
out = os.path.abspath(globals().get("out", "build/selftest/topmetal2"))
os.makedirs(out, exist_ok=True)

# name, first line (x0, width), second line (x0, width), run length, TM2.bR markers expected
CASES = [
    ("wide_beside_wide_3um", (0.0, 10.0), (13.0, 10.0), 200.0, 1),
    ("narrow_beside_wide_3um", (0.0, 10.0), (13.0, 2.2), 200.0, 1),
    ("wide_beside_wide_5um", (0.0, 10.0), (15.0, 10.0), 200.0, 0),
    ("wide_beside_wide_3um_short_run", (0.0, 10.0), (13.0, 10.0), 50.0, 0),
    ("narrow_beside_narrow_3um", (0.0, 5.0), (8.0, 5.0), 200.0, 0),
]

failed = 0
for name, first, second, run, expected in CASES:
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ezhou_hist")
    layer = layout.layer(134, 0)
    for x0, width in (first, second):
        top.shapes(layer).insert(pya.DBox(x0, 0.0, x0 + width, run))
    gds = os.path.join(out, f"{name}.gds")
    report = os.path.join(out, f"{name}.lyrdb")
    layout.write(gds)
    if os.path.exists(report):
        os.remove(report)
    result = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"input={gds}",
                             "-rd", "top_cell=ezhou_hist", "-rd", f"report={report}"],
                            capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(report):
        print(f"topmetal2-selftest: {name}: the deck did not run (status {result.returncode})")
        print(result.stderr[-2000:])
        failed += 1
        continue
    database = pya.ReportDatabase("")
    database.load(report)
    # A category's path splits at dots, so it is found by its name
    categories = [category for category in database.each_category() if category.name() == "TM2.bR"]
    if len(categories) != 1:
        print(f"topmetal2-selftest: {name}: the report has no TM2.bR category")
        failed += 1
        continue
    markers = categories[0].num_items()
    verdict = "as expected" if markers == expected else f"FAILED, {expected} expected"
    if markers != expected:
        failed += 1
    print(f"topmetal2-selftest: {name}: {markers} TM2.bR marker(s), {verdict}")

if failed:
    print(f"topmetal2-selftest: FAILED, {failed} of {len(CASES)} cases")
    sys.exit(1)
print(f"topmetal2-selftest: passed, {len(CASES)} of {len(CASES)} cases")
