====
Runs
====

One row for each run that decided something. Timing is at the slow corner with
5% OCV and 28 ps of setup uncertainty. The placement rows were read by ``make
report-LEVEL`` on the placed database with ideal clocks, so they are estimates.
The rows of the first full pass come from the flow's logs after the clock tree
and from ``signoff run`` on the routed database (setup at SS, hold at the worst
of SS, TT and FF). Figures that involve the memories rest on their
typical-only view and are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth K=2
     - slice, estimator
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 4,629 / 4,471
     - first_synthesis
   * - synth K=1
     - all
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 2,613 / 3,180 / 1,308
     - first_synthesis
   * - place 1
     - ``xtc_slice``
     - detailed placement
     - +0.6
     - 0
     - not reached
     - not reached
     - not reached
     - 3,262
     - first_placement
   * - place 1
     - ``xtc_estimator``
     - detailed placement
     - -108.6
     - -4,844
     - not reached
     - not reached
     - not reached
     - 5,293
     - first_placement
   * - place 1
     - ``xtc_top``
     - detailed placement
     - -102.2
     - -518
     - not reached
     - not reached
     - not reached
     - 
     - first_placement
   * - place 2
     - ``xtc_slice``
     - detailed placement
     - +8.0
     - 0
     - not reached
     - not reached
     - not reached
     - 3,282
     - first_placement
   * - place 2
     - ``xtc_estimator``
     - detailed placement
     - -49.5
     - -796
     - not reached
     - not reached
     - not reached
     - 5,282
     - first_placement
   * - place 3
     - ``xtc_estimator``
     - detailed placement
     - +77.7
     - 0
     - not reached
     - not reached
     - not reached
     - 5,487
     - first_placement
   * - place 3
     - ``xtc_top``
     - detailed placement
     - -4.7
     - -4.7
     - not reached
     - not reached
     - not reached
     - 37,503
     - first_placement
   * - place 4
     - ``xtc_top``
     - detailed placement
     - +20.2
     - 0
     - not reached
     - not reached
     - not reached
     - 37,626
     - first_placement
   * - full pass, trial tree
     - ``xtc_slice``
     - clock tree
     - -4.0
     - -10
     - 6.7% hold buffers
     - not reached
     - not reached
     - 
     - first_full_pass
   * - full pass B
     - ``xtc_slice``
     - clock tree
     - +3.6
     - 0
     - 4,228 buffers, +9.2% area
     - not reached
     - not reached
     - 
     - first_full_pass
   * - full pass C
     - ``xtc_estimator``
     - clock tree
     - -121
     - -7,429
     - -142 left
     - not reached
     - not reached
     - 
     - first_full_pass
   * - full pass D
     - ``xtc_slice``
     - GDS, sign-off
     - +12.1
     - 0
     - +13.4
     - 0
     - 0
     - 2,925
     - first_full_pass
   * - full pass D, 15 ps margin
     - ``xtc_estimator``
     - global route
     - 
     - 
     - -78 (667 endpoints)
     - 0
     - stopped
     - 
     - first_full_pass
   * - full pass D, 60 ps margin
     - ``xtc_estimator``
     - clock tree
     - 
     - 
     - 6,171 buffers, +14.7% area
     - stopped
     - stopped
     - 
     - first_full_pass
   * - full pass D, 30 ps margin
     - ``xtc_estimator``
     - global route
     - 
     - 
     - 5,440 buffers, +7.1% area
     - 180 (GRT-0116)
     - stopped
     - 
     - first_full_pass
   * - full pass D, tracks
     - ``xtc_estimator``
     - GDS, sign-off
     - -3.5
     - -3.5
     - -61.5 at FF (246 endpoints)
     - 0
     - 0
     - see ``runs/signoff.csv``
     - first_full_pass
   * - full pass D
     - ``xtc_top``
     - global route
     - 
     - 
     - 5,076 buffers after the tree
     - 40 (GRT-0116)
     - not reached
     - 
     - first_full_pass
   * - third pass, scratch copy
     - ``xtc_top``
     - GDS, sign-off
     - -42.3
     - 
     - -8.1
     - 0
     - 894 markers in sampled windows
     - 2,329.9 (own cells)
     - third_pass
   * - third pass, clean rebuild
     - ``xtc_estimator``
     - GDS after the ECO stage, sign-off
     - 
     - 
     - -7.9 at FF (1 endpoint)
     - 0
     - 1 short
     - 
     - third_pass
   * - fourth pass, rebuild 2
     - ``xtc_estimator``
     - GDS after the ECO stage, sign-off
     - 
     - 
     - -5.2 at FF (1 endpoint)
     - 0
     - 0
     - 
     - fourth_pass
   * - fourth pass, rebuild 3
     - ``xtc_estimator``
     - GDS after the ECO stage, sign-off
     - -27.0 (output port)
     - -27.0
     - +15.3
     - 0
     - 0
     - 3,988.1
     - fourth_pass
   * - fourth pass, first top run
     - ``xtc_top``
     - GDS after the ECO stage, sign-off groups
     - -60.9
     - -60.9
     - -22.0 at SS (1 endpoint)
     - 0
     - not run
     - 
     - fourth_pass
   * - fifth pass, slice with 0.408 um straps and three-column memory vias
     - ``xtc_slice``
     - GDS, sign-off (SIGNOFF PASS)
     - +21.2
     - 0
     - +10.1
     - 0
     - 0 (36 of 70 windows, and 36 others)
     - 2,850.8
     - fifth_pass
   * - fifth pass, estimator with the patch stage
     - ``xtc_estimator``
     - GDS after ECO and patch, sign-off (SIGNOFF PASS)
     - +43.4
     - 0
     - +15.5
     - 0
     - 0
     - 3,987.2
     - fifth_pass
   * - fifth pass, top
     - ``xtc_top``
     - GDS after ECO and patch, sign-off (SIGNOFF FAIL)
     - -55.0 (8 scan outputs)
     - 
     - -1.86 at FF (1 endpoint)
     - 0
     - 646 (M4.W.3, inside the slices)
     - 2,372.7
     - fifth_pass
   * - sixth pass, top with the clock stage
     - ``xtc_top``
     - GDS after ECO, patch and clock stage, sign-off (SIGNOFF PASS)
     - +18.0
     - 0
     - +6.2 at FF
     - 0
     - 0 (109 of 544 windows)
     - 2,390.1
     - sixth_pass
   * - clean run, slice
     - ``xtc_slice``
     - GDS from an empty build folder, sign-off and release (SIGNOFF PASS)
     - +21.2
     - 0
     - +10.1 at FF
     - 0
     - 0 (3 draws of 36 of 70 windows)
     - 2,850.8
     - clean_run
   * - clean run, estimator
     - ``xtc_estimator``
     - GDS after ECO and patch, sign-off and release (SIGNOFF PASS)
     - +36.4
     - 0
     - +16.9 at FF
     - 0
     - 0 (3 draws of 36 of 112 windows)
     - 3,987.2
     - clean_run
   * - clean run, top
     - ``xtc_top``
     - GDS after ECO, patch and clock stage, sign-off and release (SIGNOFF PASS)
     - +13.0
     - 0
     - +7.7 at FF
     - 0
     - 0 (3 draws of 109 of 544 windows)
     - 2,354.9
     - clean_run
   * - rebuild of 1.0, slice
     - ``xtc_slice``
     - GDS from an empty folder, sign-off (SIGNOFF PASS)
     - +21.2
     - 0
     - +10.1
     - 0
     - 0 (1 draw of 36 of 70 windows)
     - 2,850.8
     - release_1_1
   * - rebuild of 1.0, estimator
     - ``xtc_estimator``
     - GDS from an empty folder, sign-off (SIGNOFF PASS)
     - +36.4
     - 0
     - +16.9
     - 0
     - 0 (1 draw of 36 of 112 windows)
     - 3,987.2
     - release_1_1
   * - release run, top of 1.0
     - ``xtc_top``
     - rebuilt GDS, sign-off and release (SIGNOFF PASS)
     - +13.0
     - 0
     - +7.7 at FF
     - 0
     - 0 (1 draw of 109 of 544 windows)
     - 2,354.9
     - release_1_1
   * - release 1.1, ECO top
     - ``xtc_top_eco1``
     - ECO on release 1.0's routed top (118 cells added, 12 removed, 267 nets
       rerouted), sign-off and release (SIGNOFF PASS)
     - +12.2
     - 0
     - +7.2 at FF
     - 0
     - 0 (3 draws of 109 of 544 windows)
     - 2,363.6
     - release_1_1
   * - release 1.2 build
     - ``xtc_slice``, ``xtc_estimator``
     - GDS from an empty folder, sign-off (SIGNOFF PASS)
     - +21.2 / +36.4
     - 0
     - +10.1 / +16.9
     - 0
     - 0 (1 draw each)
     - 2,850.8 / 3,987.2
     - release_1_2
   * - release 1.2 build
     - ``xtc_top``
     - GDS from an empty folder, sign-off (SIGNOFF FAIL on setup at SS)
     - -3.9
     - -6.8
     - +11.7 at FF
     - 0
     - 0 (1 draw of 109 of 544 windows)
     - 2,364.9
     - release_1_2
   * - release 1.2 fix stage
     - ``xtc_top``
     - hold buffer swapped, scan output buffered, 4 nets routed, sign-off
       (SIGNOFF PASS)
     - +18.9
     - 0
     - +11.7 at FF
     - 0
     - 0 (1 draw of 109 of 544 windows)
     - 2,365.0
     - release_1_2

The layout picture ``layout_top_placed.png`` was made by ``make picture`` from
the placed top of the trial netlist (``flow/common/picture.tcl`` and
``flow/common/picture.py``). ``make picture`` now draws ``layout_top.png`` from
the routed top.
