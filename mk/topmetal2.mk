# TopMetal2 wide-line space deck selftest
# Sign-off runs rules/topmetal2.drc as an own deck in its drc check. The selftest runs it on small
# layouts: two 10 um lines 3 um apart over 200 um (the core rings as drawn up to release 2.1) and a
# 2.2 um line 3 um from a 10 um line must each give a marker, and 5 um apart, a 50 um run or two
# lines 5 um wide none. It reads nothing that the flow builds.

TOPMETAL2_SELFTEST ?= build/selftest/topmetal2

.PHONY: topmetal2-selftest

topmetal2-selftest:
	$(KLAYOUT) -zz -r scripts/topmetal2_selftest.py -rd out=$(TOPMETAL2_SELFTEST)
