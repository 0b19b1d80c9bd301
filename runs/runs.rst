Runs
====

Each row is one run of the flow that decided something. Setup figures are in
``func`` at the slow corner (1.08 V, 125 C) with 5% OCV and 0.3 ns
uncertainty; hold at the fast corner. A dash means the stage was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - GR overflow
     - DRC
     - Cell area (um2)
     - Utilization
     - Record
   * - nb8_place
     - fd5378e
     - global placement
     - +1.011
     - 0
     - -
     - 0 (trial)
     - -
     - 471,733
     - 48.9%
     - nb8_place: first placement of the 8-bank trial netlist
   * - nb10_cts
     - 568309f
     - clock tree
     - +0.307
     - 0
     - +0.100
     - -
     - -
     - 557,600 (placed)
     - 52.2%
     - nb10_cts: ten banks through the clock tree
   * - route_nb8
     - 568309f
     - detailed route (eight-bank trial)
     - -0.126 (unextracted)
     - -0.126
     - +0.192
     - 0
     - 0 (router)
     - -
     - -
     - Routing trials
   * - route_nb10
     - 568309f
     - detailed route, unfinished
     - +0.481 (global route)
     - 0
     - +0.277
     - 0
     - 8,872 after iteration 0
     - -
     - -
     - Routing trials
   * - nb10_signoff pass 1
     - e3dcaff
     - filled GDS, sign-off stopped before the decks
     - +0.457 (extracted)
     - 0
     - -0.047 (shift, slow)
     - 0
     - 0 (router)
     - 652,257 (finished)
     - 53.1%
     - nb10_signoff: ten banks to GDS and the full sign-off run
   * - nb10_signoff pass 2
     - fd0240d
     - filled GDS, full sign-off run
     - -0.036 (extracted)
     - -0.036
     - -0.056 (shift, slow)
     - 0
     - 0 (router), 0 (decks)
     - 709,269 (finished)
     - 53.7%
     - nb10_signoff: ten banks to GDS and the full sign-off run
   * - rc_fit
     - fd0240d
     - analysis of pass 2's routed database
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - Wire parasitics against the kit extraction
   * - eco_trial
     - bc9a1a5
     - timing ECO on pass 2's routed database, stopped in detailed routing
     - -0.036 (extracted, before repair)
     - -0.036
     - -0.008 (fast), -0.056 (shift, slow), before repair
     - -
     - -
     - -
     - -
     - Closure of the sign-off misses
   * - closure pass 1
     - cd72dc8
     - filled GDS, sign-off stopped by its netlist readers
     - +0.547 (extracted, before the routed repair)
     - 0
     - -0.110 (shift, slow, before the routed repair); +0.067 after
     - 0
     - 0 (router)
     - -
     - -
     - Closure of the sign-off misses
   * - closure pass 2
     - aed980a
     - filled GDS, full sign-off run (run of record)
     - +0.534 (extracted)
     - 0
     - +0.036 (shift, fast)
     - 0
     - 0 (router), 0 (decks)
     - 592,792 (finished)
     - 52.6%
     - Closure of the sign-off misses
   * - closure pass 3a
     - c5a8c4f
     - filled GDS, partial sign-off (slack, clocks, electrical, antenna and the constraint checks)
     - +0.876 (extracted)
     - 0
     - +0.037 (shift, fast)
     - 0
     - 0 (router)
     - -
     - -
     - Closure of the sign-off misses, section Pass 3
   * - release 1.0
     - 1e321e1 (built), e8f8584 (released)
     - filled GDS, full sign-off run with ``--release``
     - +0.876 (extracted)
     - 0
     - +0.037 (shift, fast)
     - 0
     - 0 (router), 0 (decks)
     - 593,225 (finished)
     - 52.6%
     - Release 1.0
   * - rebuild 1.0
     - bc3479f
     - filled GDS, no sign-off run yet
     - -
     - -
     - -
     - 0
     - 0 (router)
     - -
     - -
     - Release 1.0 rebuilt from an empty folder
   * - ECO 1.1 on the rebuilt base
     - e2f8896
     - ECO GDS; structure, equiv, antenna and frozen checks pass
     - -
     - -
     - -
     - -
     - 0 (router, on routed nets)
     - -
     - -
     - Release 1.1 ECO, section ECO on the finished base
   * - ECO trial
     - 5b401f9
     - release 1.1 netlist change and routing on the rebuild's routed database (before its timing repair)
     - -
     - -
     - -
     - -
     - 0 (router, on routed nets), sign-off routing check passes
     - -
     - -
     - Release 1.1 ECO, section Layout trial
   * - ECO 1.1, branch routing
     - d30f1a0
     - ECO GDS; 177 nets routed in four rounds, 52 base nets as branches; electrical passes 28 of 28
     - +0.876
     - -
     - +0.037 (shift, fast)
     - -
     - 0 (router, on routed nets)
     - 593,225
     - 52.6%
     - Release 1.1 ECO, section Branch routing
   * - rebuild 1.0, release run
     - 250b675
     - make signoff --release on the rebuild: SIGNOFF PASS, 30 checks
     - +0.876
     - 0
     - +0.037 (shift, fast)
     - 0
     - 0 (router), 0 (decks)
     - 593,225
     - 52.6%
     - Release 1.1 ECO, section Sign-off
   * - extra rules on the rebuild
     - 4310c5b
     - drc with the kit's extra rules: 117 filler-space markers, Pad.fR noted in the kit's pads
     - -
     - -
     - -
     - -
     - 117 (extra decks)
     - -
     - -
     - Rebuild of release 1.0, section Extra DRC rules
   * - release 1.1
     - 0c63d36
     - make eco-signoff --release: SIGNOFF PASS ezhou_hist-eco: 31 passed; not applicable: rebuilt, levels, faults
     - +0.876
     - 0
     - +0.037 (shift, fast)
     - 0
     - 0 (router), 0 (decks)
     - 593,225
     - 52.6%
     - Release 1.1 ECO, section Sign-off
   * - releases 1.0 and 1.1, one make
     - 440f84d
     - make signoff --release: SIGNOFF PASS for both configurations, own checks pass
     - +0.876
     - 0
     - +0.037 (shift, fast)
     - 0
     - 0 (router), 0 (decks)
     - 593,225
     - 52.6%
     - Release 1.1 ECO, section Sign-off
   * - 2.0 trial
     - f0ce123
     - finished GDS; sign-off parasitics, slack, electrical, power only
     - +0.458
     - 0
     - +0.044
     - 0
     - 0 (router)
     - 530,469
     - 52.0%
     - Release 2.0, section Trial build
   * - 2.0 changed-net routing
     - 0530dfc to 1008dca
     - antenna stage, 38 nets over the antenna rules; finishing stage not complete at this record
     - -0.989 (routing stage, extracted, before timing repair)
     - -
     - +0.133 (shift, slow, after timing repair)
     - 0
     - 0 (router)
     - -
     - -
     - Release 2.0, section Changed-net routing build
   * - 2.0 first sign-off
     - a6fd210 to bc8c6d2
     - finished GDS; sign-off with --record: FAIL (routing, drc, lvs: one short and two spacings of one held round)
     - +0.437
     - 0
     - +0.044
     - 0
     - 2 (M2.b, M3.b)
     - 526,849
     - 52.0%
     - Release 2.0, section First sign-off of a finished 2.0 build
   * - 2.0 second sign-off
     - cef1444
     - finished GDS; sign-off with --record: FAIL (routing, drc, lvs: the same three markers; cut held wires lost their patches)
     - +0.437
     - 0
     - +0.044
     - 0
     - 2 (M2.b, M3.b)
     - 526,849
     - 52.0%
     - Release 2.0, section First sign-off of a finished 2.0 build
   * - 2.0 third sign-off
     - 03f18e4
     - finished GDS; sign-off with --record: PASS (29 checks); finish check FAIL (one 4-site gap without decap)
     - +0.108
     - 0
     - +0.045
     - 0
     - 0
     - 526,870
     - 52.0%
     - Release 2.0, section First sign-off of a finished 2.0 build
   * - 2.0 release
     - 2add613 (clean checkout, from empty)
     - finished GDS in 5,827 s; make signoff with --release: SIGNOFF PASS (30 checks, record included); own checks pass; extra rules PASS (0 counted, 4,381 s); 15,194 s from empty
     - +0.108
     - 0
     - +0.045
     - 0
     - 0
     - 526,871
     - 52.0%
     - Release 2.0, section Release build and release run
   * - 2.0 at 10 ns
     - 2add613 release build, report at 05e05e8
     - release 2.0's finished database timed with ``clk`` at 10.0 ns (``make period-report``; sign-off's slack check on a copy agrees)
     - -1.003
     - -2.164
     - +0.072 (func, bist)
     - -
     - -
     - 526,871
     - 52.0%
     - Release 2.0 timed at 10 ns
   * - 2.1 first build
     - 70610ba
     - stopped in timing repair; ``spi_miso`` with its new 1.14 ns output delay missed on the routed database (data -0.031 ns, enable -0.007 ns) and repair could not mend the data
     - -0.031 (routed, before repair)
     - -0.031
     - +0.228
     - 0
     - -
     - -
     - -
     - Release 2.1, section Layout
   * - 2.1 release
     - c951bef (built in steps from 70610ba, cde6d42, 2979d3b, 6fb3179)
     - finished GDS; make signoff with --release: SIGNOFF PASS (30 checks, record included); own checks pass; extra rules PASS (0 counted, 5,629 s)
     - +0.079
     - 0
     - +0.025
     - 0
     - 0
     - 526,140
     - 51.9%
     - Release 2.1
   * - 2.2 first build
     - 6013e10
     - stopped in the routing stage's antenna round: two diodes anchored at one box on ``net12785``, refused by the global router (GRT-0080)
     - -
     - -
     - -
     - 0
     - -
     - -
     - -
     - Release 2.2, section Flow fault on the way
   * - 2.2 release
     - 74c59c0 (built in steps from 6dcefd5, 7da0446)
     - finished GDS; make signoff with --release: SIGNOFF PASS (30 checks, record included, own TopMetal2 deck passed); own checks pass; extra rules PASS (0 counted, 5,295 s)
     - +0.084
     - 0
     - +0.024
     - 0
     - 0
     - 526,170
     - 51.9%
     - Release 2.2
