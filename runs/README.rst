Runs
====

One row for each run that decided something. Timing is at the slow corner
(1.08 V, 125 C) with the functional SDC, 5% derates and uncertainty, and ideal
clocks before the tree. Skew is the spread of clk's register arrivals at the
slow corner, clock slew misses are sign-off's clock pins over 150 ps at the
typical corner, slew and capacitance misses are pins over their Liberty or SDC
limit, and hold buffers are the cells that hold repair inserted. Overflow is
global-route overflow, DRC the router's violation count. Area is
standard-cell area without the macros.

.. list-table::
   :header-rows: 1

   * - run
     - source
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - clk skew (ns)
     - clock slew misses
     - slew / cap misses
     - hold buffers
     - overflow
     - DRC
     - cell area (um2)
   * - :doc:`first-synthesis`
     - working tree after 1e6b1d1
     - synthesis
     -
     -
     -
     -
     -
     -
     -
     -
     -
     - 831,958
   * - :doc:`first-placement`
     - working tree after 1e6b1d1
     - detailed placement, trial global route
     - -0.599
     - -22.6
     - -0.737
     -
     -
     -
     -
     - 5,032
     - not routed
     - 831,958
   * - :doc:`verdict-study`
     - model at 1cb847d
     - reference model only
     -
     -
     -
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`clock-and-route`
     - f86e52b netlist, e02746f flow
     - clock tree
     - -0.094
     - -2.6
     - +0.031
     -
     -
     -
     -
     -
     -
     - 1,089,921
   * - :doc:`clock-and-route`
     - f86e52b netlist, e02746f flow
     - global route
     - +0.036
     - 0.000
     - +0.032
     -
     -
     -
     -
     - 0
     -
     - 1,097,792
   * - :doc:`clock-and-route`
     - f86e52b netlist, e02746f flow
     - detailed route, extracted
     - -0.939
     -
     - -0.150
     -
     -
     -
     -
     - 0
     - 0
     -
   * - :doc:`final-route`
     - f86e52b netlist, e02746f flow
     - ECO, final database, GDS
     - +0.137
     - 0.000
     - +0.029
     -
     -
     -
     -
     - 0
     - 0
     - 1,098,763
   * - :doc:`first-signoff`
     - f86e52b netlist, e02746f flow
     - sign-off, extracted
     - -0.072
     - -0.21
     - +0.029
     -
     -
     -
     -
     - 0
     - 0
     - 1,098,763
   * - :doc:`second-signoff`
     - 412e6f3 RTL, b73ccec flow
     - global route
     - -0.033
     - -0.04
     - +0.029
     - 1.21
     -
     -
     - not counted
     - 0
     -
     - 1,111,848
   * - :doc:`second-signoff`
     - 412e6f3 RTL, b73ccec flow
     - two ECO rounds, final database
     - -0.043
     - -0.04
     - +0.049
     -
     -
     -
     -
     - 0
     - 0
     - 1,115,401
   * - :doc:`second-signoff`
     - 412e6f3 RTL, b73ccec flow
     - whole sign-off run, extracted
     - -0.043
     - -0.04
     - +0.049
     - 1.26
     - 4
     - 4 / 3
     - 481
     - 0
     - 0
     - 1,115,401
   * - :doc:`mutants-admission`
     - ec93707
     - mutation check
     -
     -
     -
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`operating-range`
     - model at 864abb3 and model/operating_range.py
     - reference model only
     -
     -
     -
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`withdrawn-shape`
     - 864abb3, copies in build/withdrawn
     - macro list, netlist and GDS checks on planted copies
     -
     -
     -
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`views-agreement`
     - 412e6f3 RTL, b73ccec flow, views of the working tree after 864abb3
     - hand-off views
     -
     -
     -
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`closure` run 1
     - 412e6f3 RTL, flow before fc50da8
     - clock tree (global route stopped, EST-0104)
     - -0.115
     - -32.65
     - +0.032
     - 0.42 (estimate)
     -
     -
     - 214
     -
     -
     - 1,116,066
   * - :doc:`closure` run 2
     - 412e6f3 RTL, flow before fc50da8
     - global route
     - -0.168
     - -0.48
     - +0.028
     - 0.68
     -
     -
     - 303
     - 0
     -
     - 1,121,120
   * - :doc:`closure` run 3
     - 412e6f3 RTL, stage scripts by hand
     - global route
     - +0.012
     - 0.000
     - +0.033
     - 0.67
     -
     -
     - 297
     - 0
     -
     - 1,121,372
   * - :doc:`closure` run 4
     - 412e6f3 RTL, fc50da8 flow
     - global route
     - +0.049
     - 0.000
     - +0.032
     - 0.43
     -
     -
     - 216
     - 0
     -
     - 1,120,272
   * - :doc:`closure`, closing run
     - 412e6f3 RTL, fc50da8 flow to route, f12c0a5 ECO
     - two ECO rounds, final database
     - +0.660
     - 0.000
     - +0.052
     - 0.41
     -
     - 29 / 0 (flow's report)
     - 228
     - 0
     - 0
     - 1,121,076
   * - :doc:`closure`, closing run
     - 412e6f3 RTL, sign-off at a57b7a1
     - whole sign-off run, extracted
     - +0.648
     - 0.000
     - +0.054
     - 0.41
     - 0
     - 29 / 0
     - 228
     - 0
     - 0
     - 1,121,080
   * - :doc:`closure`, ECO trial round
     - run 3's routed database, ECO scripts before f12c0a5
     - ECO round 1 only, router stopped (DRT-1231)
     -
     -
     -
     -
     -
     - 71 / 0 before repair
     - 297 to 356
     -
     - 10,291 after one iteration
     - 1,121,372
   * - :doc:`closure`, third ECO round on a copy
     - closing build's ECO database, scripts of 8663f26
     - third ECO round, not signed off
     - +0.660
     - 0.000
     - +0.052
     -
     -
     - 27 / 0 (flow's report)
     - 228
     -
     - 0
     -
   * - :doc:`closure`, drive trials 1 to 3
     - closing build's routed database, drive step before e889711
     - two ECO rounds and final, not signed off
     - +0.680 to +0.682
     - 0.000
     - +0.052 to +0.053
     -
     -
     - trial 1: 0 (one pin at its limit); 2: 1 slew and 3 fanout; 3: 2 fanout (flow's report)
     - 228
     -
     - 0
     -
   * - :doc:`closure`, drive trial 4
     - closing build's routed database, ECO scripts of e889711
     - two ECO rounds and final; ``--only electrical``
     - +0.681
     - 0.000
     - +0.052
     -
     -
     - 0 / 0, fanout 0 (sign-off's electrical, 19 of 19 items)
     - 228
     -
     - 0
     - 1,121,163
   * - :doc:`release-1.0`, first attempt
     - clean checkout of a6eb640
     - whole sign-off run; SIGNOFF FAIL (netlist names beginning with a digit)
     - +0.644
     - 0.000
     - +0.052
     - 0.41
     - 0
     - 0 / 0
     - 228
     - 0
     - 0
     - 1,121,163
   * - :doc:`release-1.0`, release run
     - clean checkout of eacf5a7, 412e6f3 RTL
     - whole sign-off run; SIGNOFF PASS
     - +0.644
     - 0.000
     - +0.052
     - 0.41
     - 0
     - 0 / 0
     - 228
     - 0
     - 0
     - 1,121,163
   * - :doc:`eco-1.1`, trials 1 to 3
     - working tree after 423d5db, release build of 1.0
     - 1.1 patch routed, first or second repair round stopped
     - -5.653, -1.817, -0.455
     - -50.387, -34.242, -6.978
     - +0.052
     -
     -
     - fanout 9 (trials 2 and 3)
     - 228
     -
     - 0
     -
   * - :doc:`eco-1.1`, trial 4 and sign-off
     - e313078, release build of 1.0 with the ECO
     - 1.1 to GDS and views; whole sign-off run of the ECO's configuration, SIGNOFF PASS
     - +0.439
     - 0.000
     - +0.052
     - 0.41
     - 0
     - 0 / 0
     - 228
     -
     - 0
     - 1,128,012
   * - :doc:`release-1.1`, 1.0
     - clean checkout of e2c22af, 412e6f3 RTL
     - whole sign-off run of 1.0; SIGNOFF PASS
     - +0.644
     - 0.000
     - +0.052
     - 0.41
     - 0
     - 0 / 0
     - 228
     - 0
     - 0
     - 1,121,163
   * - :doc:`release-1.1`, 1.1
     - the same build, with the ECO
     - whole sign-off run of the ECO's configuration and ``--release``; SIGNOFF PASS
     - +0.439
     - 0.000
     - +0.052
     - 0.41
     - 0
     - 0 / 0
     - 228
     -
     - 0
     - 1,128,012
   * - :doc:`baseline-1.2`
     - clean clone of 49657da
     - 1.0 and 1.1 to GDS (DEFs equal to the 1.1 release run's), 1.1's power check alone
     - +0.439
     - 0.000
     - +0.052
     - 0.41
     -
     -
     - 228
     -
     - 0
     - 1,128,012
   * - :doc:`baseline-1.2`, rebuild with the derivative's flow changes
     - clean clone of f32d722
     - 1.0 and 1.1 to GDS; both final DEFs byte-identical to the baseline run's
     - +0.439
     - 0.000
     - +0.052
     - 0.41
     -
     -
     - 228
     -
     - 0
     - 1,128,012
   * - :doc:`clock-trials-1.2`, trials 1 to 7
     - scratch copies of the clock stage on 1.0's placement
     - clock tree stage, before repair
     -
     -
     -
     - 0.52 to 0.86
     -
     -
     -
     -
     -
     -
   * - :doc:`derivative-1.2`, first run
     - clean clones of 3bee6bb to 514906e
     - global route; stopped in detailed routing
     - +0.041
     - 0.000
     - +0.033
     - 0.53
     -
     -
     - 152
     - 0
     -
     - 1,047,177
   * - :doc:`derivative-1.2`, second run
     - clean clone of 52512e6, renamed once after routing
     - GDS, views, whole sign-off run: 31 passed, frozen and record failed as set up
     - +0.315
     - 0.000
     - +0.039
     - 0.54
     - 0
     - 0 / 0
     - 192
     - 0
     - 0
     - 1,036,590
   * - :doc:`derivative-1.2`, third run
     - clean clone of 1cb84c7
     - first ECO round; repair_antennas crashed
     -
     -
     -
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`derivative-1.2`, fourth run
     - clean clone of ec0d638 to 2bd78b8
     - GDS and views; drop-in check FAIL (3 items)
     - +0.111
     - 0.000
     - +0.044
     - 0.48
     -
     -
     - 180
     - 0
     - 0
     - 1,036,759
   * - :doc:`release-1.2`
     - clean clone of cba6a0b, fast-forwarded to 4f8b496
     - 1.0 and 1.1 equal to the baseline; 1.2 SIGNOFF PASS (32 passed), drop-in and SRAM lead FAIL
     - +0.111
     - 0.000
     - +0.044
     - 0.48
     - 0
     - 0 / 0
     - 180
     - 0
     - 0
     - 1,036,759
   * - :doc:`derivative-1.2`, trial on branch lp-next
     - clean clone of f41133b (not on main)
     - GDS and views; drop-in FAIL (earliest SRAM pin, 4 items), check-layout FAIL (slow skew 0.645)
     - +0.316 (flow's report)
     - 0.000
     - +0.029 (flow's report)
     - 0.65
     -
     -
     -
     -
     - 0
     -
   * - :doc:`outline`
     - 6e9b323
     - placement; check-floorplan passed, early check PARTIAL with nothing failed
     - +0.253
     - 0.000
     - -0.649
     -
     -
     -
     -
     -
     -
     - 969,987
   * - :doc:`link-repairs-2.0`
     - f149204 (before) and 8577c7a (after)
     - bench only; ``stalled_link`` fails before the repairs and passes after, whole bench 16 of 16
     -
     -
     -
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`build-2.0`
     - empty build folder, layout inputs of c7236a0
     - GDS; first attempt stopped in the ECO route (repair_antennas crash), second passed; own checks passed
     - +0.437 (flow's report)
     - 0.000
     - +0.052 (flow's report)
     - 0.37
     -
     - 0 / 0
     - 240
     - 0
     - 0
     - 1,127,905
   * - :doc:`signoff-2.0`
     - development build, layout inputs of 689ac18, views at 136a9b7; clean clone's DEF equal
     - SIGNOFF PASS (31 passed), every own check passed
     - +0.523
     - 0.000
     - +0.031
     - 0.42
     - 0
     - 0 / 0
     - 240
     - 0
     - 0
     - 1,127,942
