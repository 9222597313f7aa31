Runs
====

One row per run that decided something. Slack is in ps at the slow corner
(setup) and the fast corner (hold), both with scan flops, clock gates, 5% derates
and the locked uncertainty. Areas are standard cells plus macros, in um2.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cells
     - Area
     - Record
   * - first synthesis, LANES 4
     - 0923953
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 78,008
     - 14,584
     - first_synthesis.rst
   * - synthesis, LANES 4, one stream per ejection lane
     - 6069271
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 70,639
     - 13,771
     - first_synthesis.rst
   * - synthesis, LANES 2 (count only)
     - 6069271
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 62,783
     - 12,859
     - first_synthesis.rst
   * - trial placement
     - 33616c4
     - global and detailed placement with repair
     - +48.2
     - 0
     - -12.3
     - not routed
     - not routed
     - 75,053 + 5,987 taps
     - 16,349
     - trial_placement.rst
   * - first clock tree
     - 46b39da
     - clock trees, setup and hold repair
     - +5.1
     - 0
     - -98.9
     - not routed
     - not routed
     - 93,178 with taps
     - n/a
     - clock_tree.rst
   * - placement with stitched scan chains (clean-checkout CI run)
     - c285e91
     - global and detailed placement with repair
     - +44.6
     - 0
     - -9.8
     - not routed
     - not routed
     - 72,998 (SLVT 19.6%)
     - n/a
     - trial_placement.rst
   * - synthesis after the teardown fix (clean checkout)
     - 7a3650c
     - synthesis and floorplan
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 71,125
     - 13,832
     - first_synthesis.rst
   * - second clock tree
     - 4b9aec1
     - clock trees, setup and hold repair
     - -2.5
     - -4.2
     - -4.9
     - not routed
     - not routed
     - 83,718 with taps (area +2.7% from hold repair)
     - n/a
     - clock_tree.rst
   * - global route of the second tree
     - 4b9aec1
     - repair before global routing, global route
     - -13.9 (estimate)
     - -105.8
     - -11.6
     - 0
     - not routed
     - n/a
     - n/a
     - routing.rst
   * - routed base
     - 4b9aec1
     - detailed route, fill, final report, GDS
     - -3.2
     - -3.2
     - -7.1
     - 0
     - 0 (router)
     - 82,042 (SLVT 18.8%)
     - utilization 52.3%
     - routing.rst
   * - placement with the new grid and gated scan ports (clean-checkout CI run)
     - fecda03
     - global and detailed placement with repair
     - +41.9
     - 0
     - -9.2
     - not routed
     - not routed
     - 73,578 (SLVT 19.6%)
     - n/a
     - signoff.rst
   * - clock tree and global route with the new grid and gated scan ports
     - fecda03
     - clock trees, repair, global route
     - -1.0 (tree)
     - -1.0
     - -0.9
     - 0 (M7 resources 547,368 after the straps, 11.2% used)
     - not routed
     - n/a
     - n/a
     - signoff.rst
   * - routed base with the new grid and gated scan ports
     - fecda03
     - detailed route, fill, final report
     - -22.2 (-15.5 with scan_en cut)
     - -1,094.6
     - -6.2
     - 0
     - 0 (router)
     - 82,074 (SLVT 18.9%)
     - utilization 52.3%
     - routing.rst
   * - ECO: threshold voltage swaps on the routed base of fecda03
     - 457ac05
     - 150 swaps, no new wires, final report, GDS, sign-off
     - +11.9 (sign-off)
     - 0
     - +0.7 (sign-off)
     - 0
     - 0 (router), DRC and LVS pass
     - 82,074 (SLVT 18.7%)
     - 16,465 (cells 13,095, macros 3,371)
     - eco.rst, signoff.rst (178 slew pins, IR drop 3.99% and 8.38%)
