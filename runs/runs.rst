Runs
====

One row per run that decided something. Slack is in ps at the slow corner
(setup) and the fast corner (hold), both with scan flops, clock gates, 5% derates
and the locked uncertainty. Areas are standard cells plus macros, in um2.
Figures marked (estimate) rest on the abstract, typical-only model of the
register files, as listed in the Houndfish-RTR integration notes, Estimates
from the register-file model.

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
     - First synthesis and the lane count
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
     - First synthesis and the lane count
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
     - First synthesis and the lane count
   * - trial placement
     - 33616c4
     - global and detailed placement with repair
     - +48.2
     - 0
     - -12.3 (estimate, 117 register-file inputs)
     - not routed
     - not routed
     - 75,053 + 5,987 taps (SLVT 19.6%)
     - 16,349 (core 192.9 x 163.9 um, aspect 1.18, 46.1% at the start)
     - Trial placement
   * - first clock tree
     - 46b39da
     - clock trees, setup and hold repair
     - +5.1
     - 0
     - -98.9 (estimate, register-file inputs)
     - not routed
     - not routed
     - 93,178 with taps
     - n/a
     - Clock trees, First tree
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
     - Trial placement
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
     - First synthesis and the lane count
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
     - Clock trees, Second tree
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
     - Routing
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
     - Routing
   * - first sign-off run, routed base of 4b9aec1 with nets renamed
     - 076f25d
     - whole sign-off, SIGNOFF FAIL (17 checks pass)
     - -8.8 (sign-off)
     - n/a
     - -5.7 (sign-off)
     - 0
     - 271 M7.W.2 markers, one short on M8
     - n/a
     - n/a
     - Sign-off runs, First run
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
     - Sign-off runs, First run, Changes after the run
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
     - Sign-off runs, First run, Changes after the run
   * - routed base with the new grid and gated scan ports (third routing run)
     - fecda03
     - detailed route (no violation after nine iterations), fill, final report
     - -22.2 (-15.5 with scan_en cut)
     - -1,094.6
     - -6.2
     - 0
     - 0 (router)
     - 82,074 (SLVT 18.9%)
     - utilization 52.3%
     - Routing, Third routing run (fecda03)
   * - ECO: threshold voltage swaps on the routed base of fecda03
     - 457ac05
     - 150 swaps, no new wires, final report, GDS
     - +11.9 (flow's report)
     - 0
     - +2.2 (flow's report)
     - 0
     - 0 (router)
     - 82,074 (SLVT 18.7%)
     - 16,465 (cells 13,095, macros 3,371)
     - ECO on the routed base, Threshold voltage swaps (fecda03 base). The
       flow's report lists 185 pins over the 320 ps slew limit, worst 488 ps.
   * - second sign-off run, on the ECO database of 457ac05
     - 457ac05
     - whole sign-off and own checks, SIGNOFF FAIL (19 checks pass, the rest
       on pending rows that no longer failed and on ir, clocks, electrical)
     - +11.9 (sign-off)
     - 0
     - +0.7 (sign-off)
     - 0
     - 0, DRC and LVS pass
     - 82,074 (SLVT 18.7%, ``make measure``)
     - utilization 51.9%, 46.2% at the start (``make measure``)
     - Sign-off runs, Second run. Port register skew 41.8 ps, clock slew
       104.8 ps at TT, 178 slew pins, IR drop 3.99% and 8.38% (estimate),
       139.3 mW (estimate). Port pairs of two copies fit one period, the
       worst (S to N) taking 549.1 of 898.1 ps. The rclk insertion is 296.3
       to 428.7 ps at SS and 176.7 to 256.3 ps at FF.
   * - third sign-off run, on the ECO database rebuilt at a0672ae (same 150
       swaps)
     - a0672ae
     - whole sign-off against the trimmed pending list, SIGNOFF OPEN (26
       checks pass, open: ir, clocks, electrical)
     - +11.9 (sign-off)
     - 0
     - +0.7 (sign-off)
     - 0
     - 0, DRC and LVS pass
     - 83,242 placed (sign-off count)
     - die 197.325 x 168.326 um (33,214.9 um2)
     - Sign-off runs, Third run. IR drop 3.99% and 8.38% (estimate),
       139.3 mW (estimate).
   * - 1.12 GHz revision: threshold voltage swaps on the repaired base
     - a0672ae
     - 170 swaps (0.2% of the instances), final report, GDS
     - +10.1 at 892.9 ps (flow's report)
     - 0
     - +0.6 (flow's report)
     - 0
     - not checked
     - 82,074 (SLVT 19.0%)
     - n/a
     - ECO on the routed base, 1.12 GHz revision
   * - 1.12 GHz revision, partial sign-off (lock, frozen, slack, clocks,
       electrical)
     - a0672ae
     - frozen and slack pass, clocks and electrical fail on the base's slew
       items
     - +10.0 at 892.9 ps (sign-off)
     - 0
     - +0.7 (sign-off)
     - n/a
     - not run
     - n/a
     - n/a
     - ECO on the routed base, 1.12 GHz revision
   * - bench, twelve runs
     - 7f276eb
     - RTL simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 256 bits per cycle on one link, 4 cycles per hop for data and for a
       reserve, 1 sclk cycle on the sample bus
   * - mutants and coverage
     - 826a1df
     - RTL simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 28 of 30 and 18 of 20 mutants caught, 99.5% of lines and 98.5% of
       branches covered
   * - power grid options on the third sign-off database
     - 2f97131
     - static drop only (scripts/grid_drop.tcl)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Power grid. VSS 58.6 to 17.6 mV and VDD 28.0 to 11.0 mV with the
       chosen grid (estimate).
   * - clock tree and global route of the closure rebuild
     - 2f97131
     - global route after slew repair on global-route parasitics
     - -11.4 (global route, SS only)
     - -61.0
     - repaired before global route
     - 0
     - n/a
     - 164 buffers added by the slew repair
     - n/a
     - Routing, Fourth routing run (2f97131)
   * - routed base of the closure rebuild (fourth routing run)
     - 2f97131
     - detailed route (no violation after eight iterations), fill, final
       report
     - -47.5 (scan enable tree, held at 0 in func)
     - -862.2
     - -10.5
     - 0
     - 0 (router)
     - 82,474 (SLVT 18.9%)
     - utilization 52.4%
     - Routing, Fourth routing run (2f97131)
   * - ECO on the fourth routed base
     - 325aad7
     - 126 swaps (113 data-path cells, 11 capture and 1 launch clock
       buffers, 1 driver for slew), no new wires, final report, GDS
     - +10.1 (flow's report)
     - 0
     - +2.0 (flow's report)
     - 0
     - 0 (router)
     - 82,474 (SLVT 18.9%)
     - utilization 52.4%
     - Routing, Fourth routing run (2f97131). No slew miss at SS, TT or FF
       and 34.7 ps worst clock slew at TT on the flow's SPEF.
   * - fourth sign-off run, on the ECO database of 325aad7
     - 325aad7
     - whole sign-off with --record, SIGNOFF FAIL (27 checks pass, clocks
       fails on the port register skew at SS)
     - +10.4 (sign-off)
     - 0
     - +1.1 (sign-off)
     - 0
     - 0, DRC and LVS pass
     - 83,642 placed (SLVT 18.6%, ``make measure``)
     - utilization 52.6%
     - Sign-off runs, Fourth run. IR drop 1.58% and 2.53% (estimate),
       139.5 mW (estimate), no slew miss, clock slew 35.0 ps at TT, port
       register skew 54.1 ps at SS against 46.3 ps.
   * - 1.12 GHz revision on the fourth base, and its sign-off
     - 325aad7
     - 156 swaps, whole sign-off with --record, SIGNOFF FAIL (28 checks
       pass, clocks fails on the port register skew at SS)
     - +10.7 at 892.9 ps (sign-off)
     - 0
     - +1.1 (sign-off)
     - 0
     - 0, DRC and LVS pass
     - 83,642 placed (SLVT 18.7%)
     - 0.19% of the cells changed
     - ECO on the routed base, Revision on the rebuilt base
   * - ECO with the port register skew step, on the fourth routed base
     - c5d2ace
     - 141 swaps (14 of them clock buffers to RVT for port register skew:
       six roots of gated branches and the eight leaves of injection lane
       3's beat clock), no new wires, final report, GDS
     - +10.1 (flow's report)
     - 0
     - +2.0 (flow's report)
     - 0
     - 0 (router)
     - 82,474 (SLVT 18.9%)
     - utilization 52.4%
     - ECO on the routed base, Port register skew. rclk port register skew
       39.6 ps at SS with the fourth run's parasitics (own reading).
   * - fifth sign-off run, on the ECO database of c5d2ace
     - c5d2ace
     - whole sign-off with --record, SIGNOFF PASS (28 checks pass)
     - +10.4 (sign-off)
     - 0
     - +1.3 (sign-off)
     - 0
     - 0, DRC and LVS pass
     - 83,642 placed (SLVT 18.6%, ``make measure``)
     - utilization 52.6%
     - Sign-off runs, Fifth run. Port register skew 39.6 ps at SS against
       46.3 ps, IR drop 1.58% and 2.52% (estimate), 139.5 mW (estimate),
       no slew miss, clock slew 35.0 ps at TT.
   * - 1.12 GHz revision on the base of c5d2ace, and its sign-off
     - 3f76fe6 (revision), ce9758f (run)
     - 157 swaps on data paths, none on the clock tree; whole sign-off
       with --record, SIGNOFF PASS (29 checks pass)
     - +10.1 at 892.9 ps (sign-off)
     - 0
     - +1.3 (sign-off)
     - 0
     - 0, DRC and LVS pass
     - 83,642 placed (SLVT 18.7%)
     - 0.19% of the cells changed
     - Sign-off runs, Fifth run; ECO on the routed base, Port register
       skew. Port register skew 39.6 ps against 44.6 ps.
   * - release runs of both steppings
     - db5eefe
     - ``make release``: signoff run --release on both, SIGNOFF PASS
       (houndfish 29 checks, houndfish-revision 30 checks, record among
       them)
     - +10.4; +10.1 at 892.9 ps
     - 0
     - +1.3
     - 0
     - 0, DRC and LVS pass
     - 83,642 placed
     - utilization 52.6%
     - Sign-off runs, Release runs
   * - 1.0 rebuilt on this machine, unrepaired (``ECO_REPAIR=0``)
     - 6505e0e
     - synthesis to detailed route (8 iterations: 42,834, 8,744, 7,218,
       341, 29, 3, 3, 0 violations), ECO stage without repair, sign-off
       ``--only parasitics,power``
     - n/a
     - n/a
     - n/a
     - 0
     - 0 (router)
     - 83,642 placed
     - n/a
     - Clock trees, Release 1.1: diagnosis of the 1.0 tree. ``rclk`` mean
       369.5 ps at SS and 219.0 ps at FF, spread 90.9 ps, gated branches
       +16.4 ps (sign-off parasitics); clock power 14.70 mW of 139.49 mW.
   * - clock tree trials t0 to t16 on the 1.0 placement
     - 6505e0e with runs/clock_tree_1.1.patch
     - trees only, no repair (scripts/clock_tree_trial.tcl)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Clock trees, Release 1.1: trials at the clock-tree stage
   * - 1.1 trees, variant ``base11b``
     - 6505e0e with runs/clock_tree_1.1.patch
     - clock-tree stage
     - -1.4 (placement)
     - -5.0
     - -0.1 (placement)
     - n/a
     - n/a
     - 80,370
     - n/a
     - Clock trees, Release 1.1: stage runs. ``rclk`` mean 341.7 ps at SS
       and 212.3 ps at FF, spread 26.9 ps, gated branches -0.1 ps.
   * - 1.1 trees, variant ``base11b``
     - 6505e0e with runs/clock_tree_1.1.patch
     - global route and hold on global-route parasitics
     - -15.1 with scan_en and test_mode at 0 (global route)
     - -151.0
     - -0.5 (global route)
     - 0
     - n/a
     - n/a
     - n/a
     - Clock trees, Release 1.1: stage runs. Hold gate of +5 ps missed by
       5.5 ps on north mesh inputs; ``rclk`` mean 357.4 ps at SS and
       223.5 ps at FF, spread 29.0 ps.
   * - 1.1 trees, variant ``base11b``, routed, and its ECO stage ``eco11b``
     - 6505e0e with runs/clock_tree_1.1.patch
     - detailed route (8 iterations, 1 h 33 min), final report, ECO stage
       (62 swaps, no clock cell); sign-off ``--only parasitics,power`` on
       the unrepaired base
     - +10.9 (flow's report after the ECO stage)
     - 0
     - -3.0 (flow's report, ``scan_in[0]`` shift path)
     - 0
     - 0 (router)
     - 79,514 besides taps (1.0: 82,474)
     - 16,229 um2 design area (1.0: 16,686)
     - Clock trees, Release 1.1: stage runs. ``rclk`` mean 324.5 ps at SS
       and 204.8 ps at FF, spread 34.0 ps, gated branches -1.5 ps (sign-off
       parasitics); clock power 10.93 mW of 135.58 mW (1.0: 14.70 of
       139.49). Not signed off.
   * - hold step again on the global route of ``base11b``, variant ``grt11t``
     - a3d38e6 with flow/hold_cells.tcl
     - global route, hold step with delay cells
     - -15.1 with scan_en and test_mode at 0 (global route)
     - -151.0
     - +10.0 (global route)
     - 0
     - n/a
     - n/a
     - n/a
     - Clock trees, Release 1.1: hold after the tree. 167 delay cells at
       mesh inputs.
   * - ECO stage with sizing on ``base11b``, variants ``eco11s2`` and
       ``eco11s3``
     - a3d38e6 with flow/hold_cells.tcl and ``ECO_SIZING=1``
     - ECO stage up to its detailed route, stopped
     - 0 failing endpoints (ECO's own timing)
     - 0
     - 0 within 5 ps (ECO's own timing)
     - n/a
     - DRT-1231 twice
     - n/a (not written)
     - n/a
     - Clock trees, Release 1.1: hold after the tree. 2 hold buffers and
       9 delay cells; the ECO route stopped with DRT-1231 on unchanged
       flops, the third attempt was stopped for memory.
   * - release run, ``make signoff SIGNOFF_ARGS=--record JOBS=12`` from an
       empty build/
     - a3d38e6 with runs/clock_tree_1.1.patch as committed with this row
     - synthesis to the routed base and its final report; stopped in the
       base's ECO stage (second attempt of its detailed route)
     - -33.9 (routed base, flow's report, scan enable paths at the rclk
       period); -15.1 at global route with scan_en and test_mode at 0
     - -601.0
     - +9.5 (global route); -3.1 (routed base, flow's report)
     - 0
     - 0 (router, 8 iterations, 1 h 59 min)
     - 79,681 besides taps and fill (routed base)
     - 12,642.6 um2 of standard cells
     - Clock trees, Release 1.1: release run. Not signed off.
   * - release run, second part: ``make signoff SIGNOFF_ARGS=--record
       JOBS=12`` again on the kept build/
     - a3d38e6 with runs/clock_tree_1.1.patch as committed in c9d1e40
     - base's ECO stage: same edits (49 swaps, 0 clock cells, 3 added
       cells); its detailed route stopped with DRT-1231 at the end of
       iteration 2 in three attempts, on flops that had not changed; stopped
       in the fourth attempt as not converging
     - n/a (no routed ECO result)
     - n/a
     - +5.1 in the ECO's own timing before its route
     - n/a
     - 3,349; 4,748; 6,085 after iteration 0 of attempts 1 to 3
     - n/a
     - n/a
     - Clock trees, Release 1.1: ECO stage of the release run, second
       part. Not signed off.
   * - sign-off ``--only parasitics,slack,clocks,electrical,corners`` on
       ``eco11b``, and revision trial ``rev11t`` on ``eco11b``
     - a3d38e6 with runs/clock_tree_1.1.patch as committed with this row
     - sign-off checks on the stage runs' repaired base; revision ECO
     - +11.8 (sign-off, func, SS); revision +10.1 at 892.9 ps (flow's
       report)
     - 0
     - -5.4 (sign-off, ``scan_in[0]``, no hold buffer in ``eco11b``);
       revision -5.5 (flow's report)
     - n/a
     - n/a
     - 79,514 besides taps; revision 141 swaps
     - n/a
     - Clock trees, Release 1.1: trials after the release run stopped.
       Clocks check 22 of 22 (``rclk`` port register skew 19.2 ps at SS,
       clock slew 33.5 ps at TT); slack fails on hold only.
   * - release run again from an empty build/: ``make final``, then ``make
       signoff SIGNOFF_ARGS=--record JOBS=12`` on the same build/
     - 1b3b6d8 with runs/clock_tree_1.1.patch as committed with this row
       (before the ECO stage's fixes of its third attempt)
     - base to its final report, as in the first part to the figure; ECO
       stage, second attempt at its route (whole die routed again); its
       sign-off stopped after 29 checks had reported
     - +12.5 (sign-off, func); base before the ECO -33.9 (flow's report,
       scan enable paths at the rclk period)
     - 0
     - +6.6 (sign-off); +9.1 (flow's report)
     - 0
     - 0 (router, 9 iterations, 1 h 21 min); sign-off drc 23,026 markers
       from the re-encoded wires
     - 79,788 besides taps and fill (3,878 HB)
     - 12,653.4 um2 of standard cells
     - Clock trees, Release 1.1: release run again from an empty build/.
       Not signed off: drc, lvs, routing and electrical failed (in-session
       extraction dropped the router's patches; scan enable slew after the
       fresh route); slack, clocks (port register skew 19.3 ps), power
       (clock 10.93 mW, total 135.62 mW) and ir passed.
   * - release run again from an empty build/, third attempt of the ECO
       stage: ``make signoff SIGNOFF_ARGS=--record JOBS=12`` on the same
       build/
     - 1b3b6d8 with runs/clock_tree_1.1.patch as committed with this row
     - base's ECO stage (whole die routed again, extraction in its own
       session), revision, sign-off of both; own checks running
     - +10.8 (sign-off, func); +10.6 (flow's report)
     - 0
     - +7.0 (sign-off); +7.0 (flow's report)
     - 0
     - 0 (router, 8 iterations, 1 h 22 min); 0 (sign-off drc)
     - 79,823 besides taps and fill (3,878 HB)
     - 12,656.8 um2 of standard cells
     - Clock trees, Release 1.1: ECO stage, third attempt. SIGNOFF PASS
       houndfish (28 passed); port register skew 18.1 ps, clock power
       10.93 mW, total 135.62 mW. SIGNOFF PASS houndfish-revision (29
       passed): setup +9.2 ps at 892.9 ps, hold +7.0 ps, 96 swaps, clock
       11.30 mW, total 139.69 mW.
   * - release run, last part: the revision at 12 ps; ``make signoff
       SIGNOFF_ARGS=--record JOBS=12`` on the same build/, then ``make
       release`` and ``make handoff``
     - 6e90aa7 (record at 8fd1cf5; merged into main as 8607065)
     - base's ECO stage again (byte for byte the third attempt's database),
       revision with 118 swaps, sign-off of both, own checks, release bars,
       hand-off views
     - +10.8 (base, sign-off); +11.1 at 892.9 ps (revision, sign-off)
     - 0
     - +7.0 (both, sign-off)
     - 0
     - 0 (router, 8 iterations, 1 h 22 min); 0 (sign-off drc, both)
     - 80,991 placed (79,823 besides taps and fill, 3,878 HB)
     - 12,707.9 um2 of cell area (sign-off)
     - Clock trees, Release 1.1: revision setup, and release run, last
       part. SIGNOFF PASS houndfish (28 passed) and houndfish-revision (29
       passed); ``make release``: SIGNOFF PASS
       houndfish (29) and houndfish-revision (30, record among them);
       ``make handoff`` wrote both steppings' views.
   * - first layout of the repaired RTL: a clone of main at dfaccc2 with an
       empty build/, ``make signoff SIGNOFF_ARGS=--record JOBS=12``
     - dfaccc2 (testbench of a724f70 for its sign-off)
     - base to GDS, ECO stage, base sign-off; the revision's ECO stage (260
       swaps) and its sign-off were stopped
     - -15.5 (global route); -21.4 (final report); +11.2 (base, sign-off)
     - -275.0 (global route); 0 (sign-off)
     - +10.0 (global route); +1.4 (final report); +3.6 (sign-off)
     - 0
     - 0 (router, 8 iterations, 1 h 25 min); 0 (sign-off drc)
     - 71,378 synthesized; 80,569 in the final report
     - 12,779.1 um2 of cell area; die 197.679 x 168.627 um (33,334.0 um2)
     - RTL freeze, RTL repairs after release 1.1. SIGNOFF FAIL houndfish
       (27 passed, goals failed: die_area_um2 33,334 against at most
       33,215), because the floorplan sized the core from the new netlist;
       the ECO stage made 27 threshold voltage swaps and added no cell.
   * - second layout of the repaired RTL, outline set in the flow: the
       first layout's build/, ``make signoff SIGNOFF_ARGS=--record JOBS=12``
     - 81ab530
     - base to its final report; the ECO stage was stopped at the start of
       its route of the whole die
     - -23.5 (global route); -20.5 (final report)
     - -338.1 (global route); -52.6 (final report)
     - +9.1 (global route); +1.3 (final report)
     - 0
     - 0 (router, 8 iterations, 1 h 41 min); not signed off
     - 80,787 in the final report
     - die 197.325 x 168.326 um (33,214.9 um2)
     - RTL freeze, Layout of the repaired RTL. The ECO stage added 250
       cells and so started to route the whole die again.
   * - release run of 1.1.1: the second layout's build/, ``make signoff
       SIGNOFF_ARGS=--record JOBS=12`` at fd6bf0b, then ``make release``
       and ``make handoff``
     - fd6bf0b (flow of 81ab530)
     - base's ECO stage (whole die routed again), revision with 362 swaps,
       sign-off of both, own checks, release bars, hand-off views
     - +10.2 (base's ECO stage, final report and sign-off); +12.0 at 892.9
       ps (revision, sign-off)
     - 0
     - +8.6 (base's ECO stage, final report); +9.0 (both, sign-off)
     - 0
     - 0 (router, 8 iterations, 1 h 26 min); 0 (sign-off drc, both)
     - 71,378 synthesized; 82,235 placed (81,037 besides taps and fill,
       4,443 HB)
     - 12,817.4 um2 of cell area (sign-off); die 197.325 x 168.326 um
     - RTL freeze, Layout of the repaired RTL. SIGNOFF PASS houndfish (28
       passed) and houndfish-revision (29 passed); ``make
       release``: SIGNOFF PASS houndfish (29) and houndfish-revision (30,
       record among them); ``make handoff`` wrote both steppings' views.
   * - release run of 1.1.2: a clean clone of main at 6d8c2c2 with an
       empty build/, one ``make signoff SIGNOFF_ARGS=--record JOBS=12``,
       then, at 2aba0de in the same clone, ``make release`` and ``make
       handoff``
     - 6d8c2c2 (testbench of 2aba0de for the release bars)
     - synthesis to GDS, base's ECO stage (whole die routed again),
       revision with 494 swaps, sign-off of both, own checks, release bars,
       hand-off views
     - -50.6 (global route; -37.4 with scan_en and test_mode at 0); -43.7
       (final report); +10.2 (ECO stage's final report); +7.2 (base,
       sign-off); +11.0 at 892.9 ps (revision, sign-off)
     - -7,178.5 (global route); -2,635.9 (final report); 0 (sign-off)
     - +9.6 (global route); +0.7 (final report); +7.8 (ECO stage's final
       report); +9.1 (both, sign-off)
     - 0
     - 0 (router, 8 iterations, 1 h 36 min, base and ECO stage each); 0
       (sign-off drc, both)
     - 71,433 synthesized; 82,281 placed
     - 12,830.3 um2 of cell area (sign-off); die 197.325 x 168.326 um
     - RTL freeze, Layout of the cut-stream repair. SIGNOFF PASS houndfish
       (28 passed) and houndfish-revision (29 passed); base setup +7.2 ps
       misses the release target of +10 ps.
   * - release run of 1.1.3: a clean clone of main at cfc33f6 with an
       empty build/, one ``make signoff SIGNOFF_ARGS=--record JOBS=12``,
       then ``make handoff``
     - cfc33f6 (RTL of 9fc2bdb)
     - synthesis to GDS, base's ECO stage (whole die routed again),
       revision with 720 swaps, sign-off of both, own checks, hand-off
       views; release bars not run
     - -43.0 (global route; -12.2 with scan_en and test_mode at 0); -27.1
       (final report); +14.1 (ECO stage's final report); +14.1 (base,
       sign-off); +12.0 at 892.9 ps (revision, sign-off)
     - -498.6 (global route); -264.4 (final report); 0 (sign-off)
     - +8.0 (global route); +0.4 (final report); +9.3 (ECO stage's final
       report); +6.4 (base, sign-off); +6.4 (revision, sign-off)
     - 0
     - 0 (router, 8 iterations, 1 h 31 min base, 1 h 28 min ECO stage); 0
       (sign-off drc, both)
     - 71,561 synthesized; 82,022 placed
     - 12,826.2 um2 of cell area (sign-off); die 197.325 x 168.326 um
     - RTL freeze, Layout of the owner-change repair. SIGNOFF PASS
       houndfish (28 passed) and houndfish-revision (29 passed); ``rclk`` spread
       51.3 ps misses the target of 50 ps.
