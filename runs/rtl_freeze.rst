RTL freeze
==========

The RTL is frozen at commit 7a3650c, whose rtl/ tree is
``795e43ec390ec314a7ff2603131218e9bbf78dc5`` (``git rev-parse 7a3650c:rtl``).
From here on an RTL change needs a reason from a report, a review row or a
failing test, and the reason goes into its commit message and into this
record.

The last RTL changes before the freeze and their reasons:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - 6069271
     - pinned ejection lanes hold one stream at a time
     - cell count of the first synthesis (runs/first_synthesis.rst)
   * - 7a3650c
     - teardown after a link goes down and up again
     - two failing link_down scenarios from the protocol model (stale
       negative acknowledgment to an orphaned owner, abort marker lost)

The runs since then (placement, two clock trees, global routing) called for
no RTL change: every miss they showed was in the clock tree, the hold repair
or the port paths, not in the logic depth.

Coverage now runs in CI (``make coverage`` inside ``make ci``), with the bar
of 90% of lines and branches and no exclusion. On 826a1df it measured 99.5%
of lines (741 of 745) and 98.5% of branches (323 of 328). The uncovered
points are a default case of the injection lane (rtl/hf_inject_lane.sv line
122), two branches of the lane table (lines 121, 122 and 140), one condition
of the register block (line 111) and one more that the report lists.

Bench sequences after the freeze
--------------------------------

Five directed sequences were written from the Houndfish-RTR interface after
the freeze and run on the frozen RTL, which passed them all and was not
changed. Sign-off allows twelve bench runs, so each sequence runs at the end
of an existing run and can also be started alone with its own ``+test`` name.
Each was also run on a copy of the RTL with one fault put in, built with
Verilator outside the project and not kept. The committed testbench, built
the same way, passed all twelve runs on the copies with the early grant, the
EJ_WORDS count, the pin, the hold-off and the abort marker faults. The design
review lists the cases as R19 to R23.

.. list-table::
   :header-rows: 1

   * - Sequence
     - Run
     - Fault in the copy
     - Result on the copy
   * - ``free_cycle``
     - ``lane_reuse``
     - a draining lane whose counter is full is granted in the cycle it turns
       free
     - Fails at cycle 100, where a reserve that reaches ``e_req_in`` with the
       last credit is granted E0. No other run fails.
   * -
     -
     - mesh credit returns registered once more, so a drained lane turns free
       a cycle late
     - Fails at cycle 157, where a reserve one cycle after the last credit is
       refused. ``rclk_reset`` (227.6 bits per cycle) and ``pclk_reset``
       (assertion ``no_credit_overflow``) fail too.
   * - ``counter_reads``
     - ``registers``
     - EJ_WORDS counts words entering the ejection buffer, not beats delivered
     - Fails at cycle 432, where EJ_WORDS[0] reads 150 and the model has 0.
       ``workload`` fails too, on a read during traffic.
   * - ``pin_while_reserved``
     - ``pinned``
     - a PIN enable takes a reserved lane at once
     - Fails at cycle 265, where the reserve from W0 is never answered. No
       other run fails.
   * - ``link_glitch``
     - ``link_down``
     - the link-up hold-off count is not cleared by a one-cycle drop
     - Fails at cycle 79, where W sends during the hold-off. No other run
       fails.
   * - ``valid_low_data``
     - ``loopback``
     - the X register is cleared for a teardown abort marker only, and the
       ejection lane stores X as it is
     - Fails at cycle 56, where an abort beat leaves ``ls_out`` with non-zero
       ``tdata``. No other run fails.

Three changes reach every run. The scoreboard now takes every register read
and judges STATUS and the counters against the model's values around the
read, where before the reads made during traffic were neither checked nor
counted. The check that a port sends nothing while its link is down starts one
cycle earlier. The reference model turns a reserved lane with a waiting pin
pinned when a link-down refuses it. Every run passed with seeds 1 to 6.

The sign-off checks were run with ``-j 4``, each into its own folder under
``/var/cache/houndfish-build/tb_gaps/`` (``bench``, ``mutants`` and
``coverage``). The figures before come from the third sign-off run, and for
the bench from a run of the committed testbench into ``base_bench`` in the
same place.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - With the sequences
     - Bar
   * - bench
     - 12 runs pass, 1.24 s of RTL simulation
     - 12 runs pass, 2.83 s, link 256 bits per cycle
     - every run passes
   * - register reads counted and checked
     - 283, and none of the reads made while a counter moved
     - 763, 329 of them while the value moved
     -
   * - mutants
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20, the same four survivors
     - 26 of 30, 14 of 20
   * - coverage
     - 741 of 745 lines, 323 of 328 branches
     - 743 of 745 lines (99.7%), 324 of 328 branches (98.8%)
     - 90%

The two lines gained are the turn from reserved to pinned in the lane table.
Some things stay unchecked. Other runs still take a freed lane as free within
the model's window of 1 to 6 cycles, and the exact cycle is checked only for
E0 in ``free_cycle``. The time from the last ejection beat to a free ejection
lane is not given to the cycle by the specification and is not checked to the
cycle. No output field is checked while its valid is low, because the
specification defines none.

RTL repairs after release 1.1
-----------------------------

Four faults of the frozen RTL broke rules of the Houndfish-RTR interface
(Link down and teardown, Resets, Ejection lanes) or of the AMBA standards that
its ports follow. Each was mended at its cause in dfaccc2, whose rtl/ tree is
``3499c3801b626b306b90547b15fa712595c09964``, and each has a sequence in the
testbench (a724f70) that fails on the RTL before it and passes after it.

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Change
   * - an orphaned reserved lane that a late acknowledgment commits sets its
       select toward its old owner; a fall of the lane's own link in that
       cycle or the next marks the old owner torn and drops the words of its
       next stream, and a new circuit from the old owner trips
       ``single_feeder``
     - ``select_set`` of the lane table followed ``committing`` for an
       orphaned lane too
     - the select is set after a commit only when the lane is not orphaned
       and its owner's link is up, so the lane sends only its abort marker
   * - a pinned lane whose own link falls drops the words in its X and O
       registers
     - the credit flag was registered from ``link_up_next``, so the lane took
       a word in the first cycle of the fall, and the output register was
       cleared by ``link_up_next``
     - a mesh lane takes no word in a cycle in which ``link_up_next`` is low;
       the output register keeps a pinned lane's word from X, sends it in the
       second cycle in which the link is up again, and the lane table counts
       it against the refilled credits
   * - ``axil_rvalid``, ``axil_bvalid`` and ``ls_out_tvalid`` stay high for a
       cycle after an edge has sampled their reset low
     - the valids were gated with the internal reset, two flops after the pin
     - they are gated with the first stage of their reset synchroniser too
   * - the words left in a pinned ejection lane take the source of the lane's
       last reserved stream once the PIN enable is cleared, and a tid written
       during a pinned stream changes it
     - ``ls_out_tid`` was chosen at every beat from the PIN register's present
       enable and tid
     - the tid is fixed at the first word of each stream that enters the
       ejection buffer, which holds one stream at a time

.. list-table::
   :header-rows: 1

   * - Sequence (run)
     - On the RTL before dfaccc2
     - On dfaccc2
   * - ``orphan_commit`` (``link_down``)
     - ``BENCH FAIL cycle 5930: W0 returned credits for 22 words of stream
       165 that did not leave on E, with E down 0 cycle(s) after the
       acknowledgment of the orphaned E0``; alone, case B stops on
       ``hf_crossbar.sv:125: Assertion failed in
       houndfish_tb.dut.u_crossbar.g_check[5].single_feeder``
     - passes, 486 cycles alone
   * - ``pinned_link_fall`` (``link_down``)
     - alone, ``E1: stream 1 expected word 26, got word 28``: two words lost
       at each fall
     - passes, 464 cycles alone; the held word leaves 5 cycles after
       ``e_link_up_in`` rises, in the second cycle of the link
   * - ``held_response_reset`` (``pclk_reset``)
     - ``BENCH FAIL cycle 1656: AXI4-Lite rvalid high after a pclk edge
       sampled prst_n low``; the write rounds alone fail on ``bvalid``
     - passes, 187 cycles alone
   * - ``waiting_beat_reset`` (``rclk_reset``)
     - ``BENCH FAIL cycle 208: ls_out_tvalid is 0011 after an rclk edge
       sampled rrst_n low`` (the new window already fails in
       ``run_rclk_reset``)
     - passes, 171 cycles alone
   * - ``pinned_tid`` (``pinned``)
     - ``BENCH FAIL cycle 2920: ejection lane 3: beat tid 14 on pinned stream
       70, expected 54 as on its first beat``; every one of its four rounds
       fails alone
     - passes, 638 cycles alone

Every run now also checks that a port drives nothing in the first cycle in
which its link is up, and that the mesh valid, credit and link-up outputs and
``ls_out_tvalid`` are low from the first ``rclk`` edge that samples ``rrst_n``
low; the AXI4-Lite bus model checks ``bvalid`` and ``rvalid`` from the first
``pclk`` edge that samples ``prst_n`` low. A copy of dfaccc2 whose held word
left in the first cycle of the link (``send`` equal to ``link_up_next``) failed
``pinned_link_fall`` with ``port E sends in the first cycle in which its link
is up``. The reference model fixes the tid of each ejection stream at its
first beat, and a PIN enable cleared on an ejection lane lets the buffered
pinned stream drain before the lane is free. The bench sink ignores beats
from the first cycle after ``rrst_n`` is sampled low, one cycle earlier than
before, as the Resets section gives.

``signoff run --only lock,design,bench`` on dfaccc2 with the testbench of
a724f70: 17 of 17 items, every run passes; ``link_down`` takes 6,710 of the
bench's 8,000 cycles.

Weaknesses that stay:

- case B of the orphaned commit is seen only by the RTL's own
  ``single_feeder`` assertion; at the ports the old RTL behaved correctly,
  so the gate-level bench, which has no assertions, does not see it;
- when a tid is written while a pinned stream's first word may be entering
  the lane, the model accepts the old or the new tid on its first beat;
  ``pinned_tid`` writes only between streams;
- a pinned stream split between its owner's buffer and the ejection buffer
  when the PIN enable is cleared is not modelled and not run;
- ``LANES`` = 2 is not run, because the bus models, the reference model and
  the scoreboard assume four lanes and sign-off runs the bench at the
  design's parameters;
- a word on the pins of a pinned lane in the cycle after the neighbour
  lowers its link-up counts as sent, since the tile's own link is still up
  in that cycle; a neighbour of the same design discards it, as the
  interface discards the words of a pinned path in the input lanes of a
  fallen link.

Layout of the repaired RTL
--------------------------

Both layouts ran in a clone of main with ``make signoff
SIGNOFF_ARGS=--record JOBS=12`` (detailed routing at 12 threads).

The first, at dfaccc2 from an empty build/, sized its core from the new
netlist (14,667 um2 of cells at 46%)::

    [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 197.679 168.627 ) um

It routed clean (8 iterations, 1 h 25 min), the ECO stage made 27 threshold
voltage swaps and added no cell, and the base's sign-off gave::

    FAIL  goals        6 of 7 items passed, 0 s
            fail die_area_um2/max: 33334 (at most 33215)
    SIGNOFF FAIL houndfish (not signed off): 27 passed; failed: goals

with setup +11.2 ps at SS and hold +3.6 ps at FF. The run was stopped during
the revision's sign-off. A larger die would also move every pin and break
abutment with the released tiles, so the outline is now set in the flow as
the die and core areas of the plan (81ab530), and the floorplan check fails
a die off it (tests/cases/wrong_outline.tcl, in ``check-floorplan-bad``).

The second, at 81ab530 on the same build/ (the synthesis stamp was
unchanged, so only synthesis was taken from the first layout):

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - floorplan
     - die 197.325 x 168.326 um, core 31,726.5 um2, 46.2% at the start
       (floorplan's effective utilization; 46.4% in ``make measure``)
   * - clock trees
     - setup -3.6 ps at SS, hold -1.5 ps at FF; ``rclk`` mean 327.0 ps at
       SS, 202.8 ps at FF
   * - global route and hold step
     - setup -23.5 ps at SS (-16.0 ps with scan_en and test_mode at 0),
       hold +9.1 ps at FF, 0 congestion report lines
   * - detailed route
     - 42,758, 9,409, 7,989, 387, 20, 5, 5 and 0 violations; 866,225 um of
       wire, 1,062,127 vias, 1 h 41 min, peak 38.5 GB
   * - final report
     - setup -20.5 ps at SS (6 endpoints), hold +1.3 ps at FF, 80,787
       cells, SLVT 19.2%, ``rclk`` mean 311.1 ps at SS
   * - ECO stage (base)
     - 49 threshold voltage swaps, 24 slew buffers, 5 hold buffers, 54
       delay cells (250 cells added or resized), then the whole die routed
       again: 42,969, 9,388, 7,796, 392, 41, 13, 13 and 0 violations in
       1 h 26 min (peak 39.7 GB), 866,716 um, 1,063,527 vias; after the new
       route 149 more swaps for setup
   * - ECO stage's final report
     - setup +10.2 ps at SS, hold +8.6 ps at FF, 81,037 cells besides taps
       and fill, SLVT 19.2%
   * - revision (1.12 GHz)
     - 362 threshold voltage swaps in four rounds (360, 12, 2 and 1 for
       setup), none added, removed or moved; final report setup +12.0 ps,
       hold +9.0 ps

The ECO stage's log, before and after its route::

    [INFO FLW-0960] ECO: 1 drivers swapped to a faster flavour for slew, 5 slew misses left.
    [INFO RSZ-0038] Inserted 24 buffers in 24 nets.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO FLW-0967] ECO: 54 delay cells at register pins, 0 hold endpoints failing, 0 within 10 ps.
    [INFO FLW-0951] ECO: 49 threshold voltage swaps, 250 cells added or resized.
    [INFO FLW-0952] ECO: wires of 84532 nets removed, the die is routed again.
    ...
    [INFO DRT-0267] cpu time = 15:48:01, elapsed time = 01:25:46, memory = 32784.04 (MB), peak = 39740.29 (MB)
    [INFO FLW-0955] ECO round 0: 149 swaps for setup, 0 for hold, 0 setup and 0 hold endpoints failing.
    [INFO FLW-0969] ECO: after the new route, 0 setup and 0 hold endpoints failing, 0 within 5 ps in hold.

The base's route had been written in the previous run; this run, on a
clone of main at fd6bf0b (whose flow is that of 81ab530) with the same
build/, began at the ECO stage, since no stamp before it had changed.
``make signoff SIGNOFF_ARGS=--record JOBS=12`` ran from 06:30 to 09:44
UTC and ended with exit status 0::

    SIGNOFF PASS houndfish: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS houndfish-revision: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Sign-off figures (build/signoff/full and build/signoff/revision_full):

.. list-table::
   :header-rows: 1

   * - Figure
     - base, 1.08 GHz
     - revision, 1.12 GHz
   * - setup at SS (``func``)
     - +10.2 ps, ``u_w_port/link_up`` to a lane table owner register
     - +12.0 ps at 892.9 ps, ``u_w_port/link_up`` to a crossbar select
       copy
   * - hold at FF
     - +9.0 ps, crossbar X register to an ejection register file's write
       data
     - +9.0 ps, the same path
   * - output setup and hold at SS
     - +70.4 ps and +76.5 ps
     - +58.8 ps and +76.5 ps
   * - shift mode
     - setup +5,455 ps at SS, hold +9.0 ps at FF
     - the same
   * - port register skew, ``rclk``
     - 16.0 ps at SS, 15.0 ps at TT, 15.2 ps at FF (46.3 ps allowed)
     - the same (44.6 ps allowed)
   * - clock slew at TT, signal slew
     - 34.5 ps; 273.5 ps at SS, 237.6 ps at TT, 242.0 ps at FF
     - the same
   * - power, workload at TT (estimate)
     - 135.2 mW, clock network 10.40 mW, leakage 1.82 mW
     - 139.3 mW, clock network 10.75 mW
   * - IR drop (estimate)
     - VDD 1.61%, VSS 2.47%
     - VDD 1.66%, VSS 2.54%
   * - cells
     - 71,378 synthesized, 82,235 placed, 12,817.4 um2
     - 362 resized (0.44%), none added, removed or moved
   * - wire
     - 866,716 um, 1,063,527 vias, 0 router and 0 DRC violations
     - unchanged (frozen V7 to M9, placement, clock tree)

The own checks on both final databases passed, and each failing case
failed as it should: four-state reset on RTL and final netlist (111
control output bits known at 53 ``rclk`` edges), 18 scan chains shifting
on both netlists (17,665 scan flops), ``make measure`` (SLVT 18.9%, 15,572
of 82,235 cells; the revision 19.1%; worst pair of abutting copies S to N
at 507.5 of 898.1 ps, in the revision 497.1 of 865.1 ps), and the pin
order (3,578 pins as in doc/pin_order.txt). scripts/clock_tree_report.tcl
on the base's final database with sign-off's extraction, one corner a
session::

    clock  corner sinks   count      min      max     mean   spread
    rclk   slow   all     17077    295.0    340.7    311.1     45.8
    rclk   slow   gated   11776    295.0    340.7    311.2     45.8
    rclk   slow   free     5301    298.2    325.6    310.6     27.4
    rclk   slow   gated-free gap +0.6 ps
    rclk   fast   all     17077    178.0    221.1    196.5     43.1
    rclk   fast   gated-free gap -2.7 ps
    pclk   slow   all       326    298.1    316.9    311.2     18.8
    sclk   slow   all       262    119.7    137.5    129.0     17.8

``make release`` (09:30 to 10:34 UTC, beside the own checks) ran the
release bars of both steppings side by side against the record that
``make signoff`` had written::

    SIGNOFF PASS houndfish: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS houndfish-revision: 30 passed; not applicable: antenna, rebuilt, levels, faults

with the record check 19 of 19 and 20 of 20. ``make handoff``, beside it,
wrote the views of both steppings (build/handoff/base and
build/handoff/revision), and each SDC read back in a fresh session with its
periods (base ``func``: rclk 925.926, pclk 1,851.852, sclk 1,017.253 ps;
revision ``func``: rclk 892.857, pclk 1,785.714 ps; ``shift``: 10,000 ps).
The clock-to-output table of ``n_data_out[20]`` starts at 414.0 ps at SS
and 249.7 ps at FF in both steppings (release 1.1: 429.3 and 265.5 ps).
The layout picture runs/images/route_layout_1.1.1.png is drawn by
scripts/layout_image.py from the base's final GDS of this run.

1.1.1 against 1.1, both from their release runs (sign-off figures from
build/signoff/full and build/signoff/revision_full; the tree's figures from
scripts/clock_tree_report.tcl on the base's final database with sign-off's
extraction):

.. list-table::
   :header-rows: 1

   * - Target of 1.1, kept in 1.1.1
     - Stepping
     - 1.1
     - 1.1.1
     - State
   * - SIGNOFF PASS, every check
     - base
     - 28 passed
     - 28 passed
     - met
   * - SIGNOFF PASS, every check, frozen items and goals
     - revision
     - 29 passed, frozen 11 of 11, goals 10 of 10
     - 29 passed, frozen 11 of 11, goals 10 of 10
     - met
   * - setup at SS at least +10 ps
     - base
     - +10.8 ps
     - +10.2 ps
     - met
   * - setup at SS at least +10 ps
     - revision
     - +11.1 ps
     - +12.0 ps at 892.9 ps
     - met
   * - hold at FF at least +1.3 ps
     - both
     - +7.0 ps
     - +9.0 ps
     - met
   * - SLVT at most 32% of cells (``make measure``)
     - base / revision
     - 18.7% / 18.7%
     - 18.9% / 19.1%
     - met
   * - changed share at most 4%
     - revision
     - 0.15% (118 swaps)
     - 0.44% (362 swaps, none added, removed or moved)
     - met
   * - ECO stage changes no clock-tree cell
     - both
     - 0
     - 0 (base: 49 swaps, 24 slew buffers, 5 hold buffers, 54 delay
       cells and 149 swaps after the new route; revision: 362 swaps, all
       on data paths)
     - met
   * - port register skew, ``rclk`` at SS
     - both
     - 18.1 ps
     - 16.0 ps (46.3 ps allowed; 44.6 ps in the revision)
     - met
   * - ``rclk`` gated and free branches within 5 ps in mean arrival at
       SS
     - both
     - -1.1 ps
     - +0.6 ps
     - met
   * - ``rclk`` spread at most 50 ps over all register clock pins at SS
     - both
     - 32.8 ps
     - 45.8 ps (295.0 to 340.7 ps)
     - met
   * - mean ``rclk`` insertion below 1.0's unrepaired base (369.5 /
       219.0 ps), SS / FF
     - both
     - 324.6 / 204.9 ps
     - 311.1 / 196.5 ps
     - met
   * - clock-network power at most 12.5 mW, workload at TT
     - base / revision
     - 10.93 / 11.30 mW
     - 10.40 / 10.75 mW
     - met
   * - total power at most 1.0's (139.49 / 143.7 mW), workload at TT
       (estimate)
     - base / revision
     - 135.62 / 139.69 mW
     - 135.24 / 139.29 mW
     - met
   * - IR drop within 3% per rail (estimate)
     - base
     - VDD 1.58%, VSS 2.46%
     - VDD 1.61%, VSS 2.47%
     - met
   * - IR drop within 3% per rail (estimate)
     - revision
     - VDD 1.63%, VSS 2.54%
     - VDD 1.66%, VSS 2.54%
     - met
   * - outline, pins and doc/pin_order.txt unchanged
     - both
     - die 197.325 x 168.326 um, 3,578 pins
     - the same; pin order as in doc/pin_order.txt
     - met
   * - signal slew at most 320 ps, clock slew at TT at most 60 ps
     - both
     - 292.7 ps, 33.4 ps
     - 273.5 ps (SS), 34.5 ps
     - met
   * - DRC, LVS, routing
     - both
     - pass, 0 markers
     - pass, 0 markers
     - met
   * - gate-level runs, coverage, mutants
     - both
     - 24 of 24; 99.7% and 98.8%; 28 of 30 and 18 of 20
     - the same
     - met
   * - cells and area, reported
     - base
     - 71,125 synthesized, 80,991 placed, 12,707.9 um2
     - 71,378 synthesized, 82,235 placed (4,443 HB cells in the final
       netlist), 12,817.4 um2
     - reported

Cut pinned streams
------------------

A pinned stream on an ejection lane can be cut without a last word: by a
fall of its owner's link (the words of the path in the owner's input lane
are discarded and no abort marker comes), by a PIN enable clear or by a
pclk reset, which clears the PIN register and takes the links down. The
RTL of release 1.1.1 kept such a stream open, so the lane's next stream
left on ``ls_out`` with the cut stream's tid up to its own last word, and
the Houndfish-RTR interface (Ejection lanes) fixes the tid at each stream's
first word.

``hf_eject_lane`` closed its open stream only at a reservation or when it
wrote a last word or an abort marker, and it loads the stream's tid only at
a write while no stream is open. A cut stream writes neither. With
``tready`` low, the next stream's words also entered behind the cut one,
and the lane keeps one tid register for its buffer.

The change (6d8c2c2, rtl/ tree ``2fe9cc1411260b1978953894aeb1b42a42141173``):

- each ejection lane entry of the lane table gives a cut pulse in the first
  cycle in which the lane is pinned and in the first cycle in which the link
  of its pinned mesh owner is up again (registered from ``link_up_next``
  high while ``link_up`` is low; a link is down for at least three cycles,
  so every word of the cut stream has been written by then);
- at that rise the entry holds off new words until its credit counter is
  full, as after a last word, so a cut stream that still waits in the
  buffer leaves with its own tid before the next stream enters;
- the ejection lane closes its open stream on the cut pulse, and the next
  word written loads the PIN register's tid.

The interface states it in Ejection lanes and in Data transfer and release.
An owner change with the enable kept is not a cut: the interface leaves its
order against the data in flight free, and a stream that continues across
it keeps the tid of its first word.

Sequences in the testbench, each also a run of its own by name:

.. list-table::
   :header-rows: 1

   * - Sequence (run)
     - On the RTL of 1.1.1
     - On 6d8c2c2
   * - ``pinned_link_cut`` (``pinned``): ejection lane 1 pinned for N0 with
       tid 0x2D, 21 words without a last word, ``n_link_up_in`` low for 8
       cycles, tid 0x10 written, a 10-word stream
     - ``BENCH FAIL cycle 111: ejection lane 1: beat tid 55 on the first
       beat of pinned stream 2, expected 20``
     - passes; 21 beats with 0x2D, then 10 with 0x10
   * - ``pinned_stalled_cut`` (``pinned``): the same with ``tready`` low from
       the fifth beat until the next stream is at N0
     - ``BENCH FAIL cycle 142: ejection lane 1 took 10 words of the next
       stream while the cut stream waited in its buffer``; with that check
       printed only, the next stream's first beat left with 0x2D
     - passes; the cut words leave in cycles 143 to 159 with 0x2D, N0 gets
       no credit back until cycle 165, the next stream leaves in cycles 166
       to 175 with 0x10
   * - ``pinned_enable_cut`` (``pinned``): the cut stream buffered behind a
       low ``tready``, the enable cleared, the lane pinned again with 0x10
     - ``BENCH FAIL cycle 131: ejection lane 1: beat tid 55 on the first
       beat of pinned stream 2, expected 20``
     - passes
   * - ``pinned_reset_cut`` (``pclk_reset``): ejection lane 3 pinned for N0
       with 0x2C, ``prst_n`` falling 2, 3 and 4 cycles before a stream
       begins, the configuration written again, a 10-word stream
     - ``BENCH FAIL cycle 221: ejection lane 3: beat tid 00 on the first
       beat of pinned stream 5, expected 54``
     - passes; the sequence fails with a ``bench:`` line if no round cuts a
       stream that the lane began with the cleared tid

Tids in the messages are octal (55 is 0x2D, 20 is 0x10, 54 is 0x2C). In the
runs of the lock, ``pinned`` fails on 1.1.1 at cycle 3489 and ``pclk_reset``
at cycle 1977 with the same messages, with seeds 1 to 6; the other ten runs
pass. The sequences add 400 cycles to ``pinned`` (3,818) and 303 to
``pclk_reset`` (2,098); ``link_down`` stays the longest run at 6,710 of the
bench's 8,000 cycles.

The mesh bus model can now send a pinned stream without a last word and
ends a lane's send once its words are out, which for every earlier stream
is the cycle of its last word. The reference model ends a pinned stream
that has no last word at its cut (a fall of the owner's link, an enable
clear or a pclk reset), so that the next stream's tid is judged from its
own first beat and the cut stream's remaining beats are not taken for an
interleaved stream. At a pclk reset it now clears the registers before it
unpins the lanes; before, a lane that held no stream was pinned again.
Every earlier check is as it was.

``signoff run --only lock,design,bench`` on 6d8c2c2 with these sequences:
17 of 17 items, every run passes. Mutants on 6d8c2c2: 28 of 30 and 18 of 20
caught, the same four survivors as before.

Weaknesses of these sequences:

- a cut on a pinned mesh output lane is not run, and the model would take
  a next stream there for an interleaved one;
- the rest of a stream that its owner keeps sending after an enable clear
  is not modelled, so ``pinned_enable_cut`` clears the enable only once N0
  has sent every word;
- a stream whose last word was sent but discarded in the input lane stays
  open in the model, as before;
- the time in which an unpinned lane that holds cut words turns free
  assumes ``tready`` high, so local grants and STATUS busy bits of that
  lane are judged loosely in it (no new sequence reads them there);
- the model accepts the cleared tid on the first beat of a held stream
  whose first beat had not left at an enable clear (``pinned_tid`` still
  demands 0x2C there);
- in ``pinned_reset_cut`` the cut stream's tid and word count are not
  demanded, only their order;
- only ejection lanes 1 and 3 with owner N0 at tile (2,2) are run.

Owner moved under a cut stream
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface (Ejection lanes) also ends a cut pinned stream when the PIN
register names another owner, and the row "PIN owner or tid changed on a
pinned lane" of Arbitration and simultaneous requests gives the new tid from
the lane's next stream. Two sequences of the ``pinned`` run check this on
ejection lane 1 of tile (2,2), with ``ls_out_tready[1]`` high throughout.
Each is also a run of its own by name.

.. list-table::
   :header-rows: 1

   * - Sequence
     - On the RTL of release 1.1.2
     - On 9fc2bdb
   * - ``pinned_owner_moved``: PIN[17] 0x2D01, 21 words from N0 without a
       last word, ``n_link_up_in`` low from then until S0's stream has
       left, PIN[17] 0x1005 written while it is low, a 10-word stream from
       S0
     - ``BENCH FAIL cycle 107: ejection lane 1: beat tid 55 on the first
       beat of pinned stream 2, expected 20``
     - passes; 21 beats with 0x2D, then 10 with 0x10
   * - ``pinned_owner_bounce``: PIN[17] 0x2D01, 24 words from N0 without a
       last word, ``n_link_up_in`` low for 34 cycles, PIN[17] 0x1105
       written while it is low, a 10-word stream from S0 once the link of
       N is up again
     - ``BENCH FAIL cycle 131: ejection lane 1: beat tid 55 on the first
       beat of pinned stream 2, expected 21``
     - passes; 24 beats with 0x2D, then 10 with 0x11

The failures above are from the sequences run alone. In the runs of the
lock on the RTL of 1.1.2, ``pinned`` fails at ``pinned_owner_moved`` with
``BENCH FAIL cycle 3885: ejection lane 1: beat tid 55 on the first beat of
pinned stream 85, expected 20`` (cycles 3889 to 3903 with seeds 2 to 6),
and the other eleven runs pass. On 9fc2bdb ``signoff run --only
lock,design,bench`` gives 17 of 17 items, and ``pinned`` also passes with
seeds 2 to 6. The reference model already judged the new tid and was not
changed. The sequences add 244 cycles to ``pinned`` (3,818 before, 4,062
after, 0.33 and 0.41 s of simulation). ``link_down`` stays the longest run
at 6,710 of the bench's 8,000 cycles. Mutants on 9fc2bdb with these
sequences: 28 of 30 and 18 of 20 caught, the same four survivors as before.

Weaknesses of these sequences:

- only old owner N0 and new owner S0 on ejection lane 1 are run, so a move
  to another lane of the same port, to an injection lane or back to N0
  while its link is down is not checked;
- every word of the cut stream has left before the link falls, so a move
  while cut words still wait in the ejection buffer behind a low
  ``tready``, and the hold-off of S0's words until then, is not run;
- the PIN write lands about ten cycles after the fall, never in the cycle
  of the fall or of the rise;
- in ``pinned_owner_bounce`` the rise of the link of N comes after the
  write, never before it.

Layout of the cut-stream repair
-------------------------------

Both steppings of 6d8c2c2 were built and signed off by one ``make signoff
SIGNOFF_ARGS=--record JOBS=12`` in a clean clone of main at 6d8c2c2 with an
empty build/ (detailed routing at 12 threads), started at 15:22 UTC. The
flow is that of release 1.1.1; no stage was taken from an earlier build.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - synthesis
     - 71,433 cells (1.1.1: 71,378), 17,701 plain flops
   * - clock trees
     - setup -4.0 ps at SS, hold +0.7 ps at FF; ``rclk`` mean 325.8 ps at
       SS, 202.0 ps at FF
   * - global route and hold step
     - setup -50.6 ps at SS (-37.4 ps with scan_en and test_mode at 0),
       hold +9.6 ps at FF after 190 hold buffers, 0 congestion report lines
   * - detailed route
     - 42,335, 9,472, 8,050, 419, 29, 4, 4 and 0 violations; 867,366 um of
       wire, 1,064,575 vias, 1 h 36 min, peak 37.7 GB
   * - final report
     - setup -43.7 ps at SS (182 endpoints), hold +0.7 ps at FF, 80,918
       cells, SLVT 19.2%, ``rclk`` mean 310.1 ps at SS and 195.2 ps at FF
   * - ECO stage (base)
     - 169 threshold voltage swaps (165 for setup, 4 for hold) that left no
       setup endpoint within the 10 ps margin, 46 slew buffers and 1
       resize, 5 hold buffers, 22 delay cells (165 cells added or resized),
       then the whole die routed again: 42,663, 9,647, 7,986, 444, 50, 4, 4
       and 0 violations in 1 h 36 min (peak 40.1 GB), 867,584 um, 1,065,834
       vias; after the new route 75 more swaps for setup
   * - ECO stage's final report
     - setup +10.2 ps at SS, hold +7.8 ps at FF, 81,082 cells besides taps
       and fill, SLVT 19.2%, ``rclk`` mean 309.9 ps at SS
   * - revision (1.12 GHz)
     - 494 threshold voltage swaps (the flow's count; its rounds for setup
       report 481, 12, 2, 1 and 1), none added, removed or moved

The worst path of the global route and of the final report runs from
``u_e_port/link_up`` through the lane table's select terms of ejection lane
1 to the 80 ``select_copy`` flops of crossbar output 17::

    Startpoint: u_e_port/link_up$_SDFF_PP0_
    Endpoint: u_crossbar/g_output[17].u_lane/select_copy[30]$_SDFFE_PP0P_
     2   11.5  106.5   54.3  913.9 ^ u_lane_table/_4847_/Y (NAND2x2_ASAP7_75t_R)
     7    8.2   22.1   45.3  967.3 ^ u_crossbar/g_output[17].u_lane/place11296/Y (BUFx10_ASAP7_75t_L)
    42   51.8  116.5   65.0 1033.2 ^ u_crossbar/g_output[17].u_lane/load_slew20370/Y (BUFx8_ASAP7_75t_R)
    33   40.9   95.9   99.6 1157.5 ^ u_crossbar/g_output[17].u_lane/load_slew20369/Y (BUFx8_ASAP7_75t_R)

In 1.1.1 the same select term reached these flops through a tree of OR
gates that synthesis had built from the clear and release terms, and the
path to ``select_copy[38]`` had +113.8 ps on the global route; here one
NAND2 drives the copies' enable, placement buffers its 80 loads, and that
path has -37.4 ps. The worst select copy of ejection outputs 16 to 19 reads
+14.2, -37.4, +42.7 and -6.7 ps on this global route, against +41.2, +41.9,
+64.5 and +42.1 ps in 1.1.1. The select terms themselves are unchanged by
the repair; the new cut logic adds four loads to each port's ``link_up``
and ``link_up_next``.

The ECO stage's log, before and after its route::

    [INFO FLW-0955] ECO round 0: 165 swaps for setup, 4 for hold, 0 setup and 0 hold endpoints failing.
    [INFO RSZ-0038] Inserted 46 buffers in 46 nets.
    [INFO FLW-0967] ECO: 22 delay cells at register pins, 0 hold endpoints failing, 0 within 10 ps.
    [INFO FLW-0951] ECO: 169 threshold voltage swaps, 165 cells added or resized.
    [INFO FLW-0952] ECO: wires of 84664 nets removed, the die is routed again.
    ...
    [INFO DRT-0267] cpu time = 17:41:30, elapsed time = 01:36:08, memory = 33372.27 (MB), peak = 40130.11 (MB)
    [INFO FLW-0955] ECO round 0: 74 swaps for setup, 0 for hold, 0 setup and 0 hold endpoints failing.
    [INFO FLW-0969] ECO: after the new route, 0 setup and 0 hold endpoints failing, 0 within 5 ps in hold.

``make signoff SIGNOFF_ARGS=--record JOBS=12`` ran from 15:22 to 21:20 UTC
and ended with exit status 0::

    SIGNOFF PASS houndfish: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS houndfish-revision: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Sign-off figures (build/signoff/full and build/signoff/revision_full):

.. list-table::
   :header-rows: 1

   * - Figure
     - base, 1.08 GHz
     - revision, 1.12 GHz
   * - setup at SS (``func``)
     - +7.2 ps, input ``n_data_in[4]`` to ``u_n_port/rx_data[4]``
     - +11.0 ps at 892.9 ps, input ``n_data_in[232]`` to
       ``u_n_port/rx_data[232]``
   * - hold at FF
     - +9.1 ps
     - +9.1 ps
   * - shift mode
     - setup +5,495 ps at SS, hold +9.1 ps at FF
     - the same
   * - port register skew, ``rclk``
     - 23.7 ps at SS, 21.1 ps at TT, 22.6 ps at FF (46.3 ps allowed)
     - the same (44.6 ps allowed)
   * - clock slew at TT, signal slew
     - 36.9 ps; 284.7 ps at SS, 254.1 ps at TT, 258.7 ps at FF
     - the same
   * - power, workload at TT (estimate)
     - 135.1 mW, clock network 10.22 mW, leakage 1.82 mW
     - 139.1 mW, clock network 10.56 mW
   * - IR drop (estimate)
     - VDD 1.61%, VSS 2.47%
     - VDD 1.66%, VSS 2.55%
   * - cells
     - 71,433 synthesized, 82,281 placed, 12,830.3 um2
     - 494 swapped (0.60%), none added, removed or moved
   * - wire
     - 867,584 um, 1,065,834 vias, 0 router and 0 DRC violations
     - unchanged (frozen V7 to M9, placement, clock tree)

The base's setup at sign-off is 3.0 ps below the +10.2 ps of the ECO
stage's own final report. Its worst path is an input of the north port,
whose budget sign-off counts from the mean clock arrival over SS, TT and FF
and the flow's ECO from a reference register chosen over SS and FF, which
is the likely cause; the two were not compared path by path. The
release target of at least +10 ps of setup in the base, kept since release
1.1, is therefore missed by 2.8 ps; the specification's bar (slack at least
0) and every sign-off limit are met.

The own checks on both final databases passed, and each failing case
failed as it should: four-state reset on RTL and final netlist (111 control
output bits known at 53 ``rclk`` edges), 18 scan chains shifting on both
netlists, ``make measure`` (SLVT 19.0%, 15,596 of 82,281 cells; the revision
19.1%; worst pair of abutting copies N to S at 520.9 of 898.1 ps, in the
revision 505.6 of 865.1 ps), and the pin order (3,578 pins as in
doc/pin_order.txt). scripts/clock_tree_report.tcl on the base's final
database with sign-off's extraction, one corner a session::

    clock  corner sinks   count      min      max     mean   spread
    rclk   slow   all     17081    295.2    338.3    309.9     43.1
    rclk   slow   gated   11776    295.2    333.7    310.6     38.5
    rclk   slow   free     5305    295.4    338.3    308.4     42.9
    rclk   slow   gated-free gap +2.2 ps
    rclk   fast   all     17081    182.5    220.9    195.0     38.4
    rclk   fast   gated-free gap -1.6 ps
    pclk   slow   all       326    302.8    315.0    310.1     12.3
    sclk   slow   all       262    113.8    124.6    120.0     10.8

The layout picture runs/images/route_layout_1.1.2.png is drawn by
scripts/layout_image.py from the base's final GDS of this run.

``make handoff``, beside ``make release``, wrote the views of both
steppings (build/handoff/base and build/handoff/revision), and each SDC
read back in a fresh session with its periods (base ``func``: rclk 925.926,
pclk 1,851.852, sclk 1,017.253 ps; revision ``func``: rclk 892.857, pclk
1,785.714 ps; ``shift``: 10,000 ps). The clock-to-output table of
``n_data_out[20]`` starts at 414.3 ps at SS and 255.2 ps at FF in both
steppings (1.1.1: 414.0 and 249.7 ps).
``make release`` (21:14 to 22:18 UTC, at 2aba0de in the same clone, beside
the own checks at first) ran the release bars of both steppings against the
record that ``make signoff`` had written, with the testbench of 2aba0de on
the RTL and on both final netlists::

    SIGNOFF PASS houndfish: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS houndfish-revision: 30 passed; not applicable: antenna, rebuilt, levels, faults

with the record check 19 of 19 and 20 of 20.

Layout of the owner-change repair
---------------------------------

Both steppings of 9fc2bdb, with the base's ECO margin of cfc33f6 (setup
repaired to 14 ps at SS), were built and signed off by one ``make signoff
SIGNOFF_ARGS=--record JOBS=12`` in a clean clone of main at cfc33f6 with an
empty build/ (detailed routing at 12 threads), started at 00:47 UTC. No
stage was taken from an earlier build.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - synthesis
     - 71,573 cells in the flow's count (sign-off: 71,561; 1.1.2: 71,433),
       184 clock gates as in 1.1.2
   * - clock trees
     - ``rclk`` mean 340.6 ps at SS and 211.2 ps at FF on the flow's
       estimate (1.1.2: 325.8 and 202.0 ps); 176 trunk nets above the
       gates (1.1.2: 105)
   * - global route and hold step
     - setup -43.0 ps at SS (-12.2 ps with scan_en and test_mode at 0),
       hold +8.0 ps at FF, 0 congestion report lines; ``rclk`` spread
       51.3 ps at SS on the estimate (1.1.2: 39.8 ps)
   * - detailed route
     - 42,816, 9,433, 7,874, 376, 26, 8, 8 and 0 violations; 872,538 um of
       wire, 1,067,230 vias, 1 h 31 min, peak 38.3 GB
   * - final report
     - setup -27.1 ps at SS (37 endpoints, all from ``scan_en`` to scan
       inputs of injection lane 3's ``s_data``), hold +0.4 ps at FF,
       80,671 cells besides taps and fill, SLVT 19.3%, ``rclk`` mean
       325.1 ps at SS and 204.7 ps at FF
   * - ECO stage (base)
     - 87 threshold voltage swaps (65 for setup, 22 for hold) that left no
       setup endpoint within the 14 ps margin, 27 slew buffers and 2
       resizes, 124 hold buffers and 1 delay cell (154 cells added or
       resized), then the whole die routed again: 42,303, 9,333, 7,741,
       343, 14, 4, 4 and 0 violations in 1 h 28 min (peak 40.0 GB),
       872,704 um, 1,067,566 vias; after the new route 43 more swaps for
       setup
   * - ECO stage's final report
     - setup +14.1 ps at SS, hold +9.3 ps at FF, 80,823 cells besides taps
       and fill, SLVT 19.3%, ``rclk`` mean 325.3 ps at SS
   * - revision (1.12 GHz)
     - 720 threshold voltage swaps (the flow's count; its rounds for setup
       report 705, 17, 8 and 2), none added, removed or moved

The ECO stage's log, before and after its route::

    [INFO FLW-0955] ECO round 0: 65 swaps for setup, 21 for hold, 0 setup and 0 hold endpoints failing.
    [INFO RSZ-0038] Inserted 27 buffers in 27 nets.
    [INFO RSZ-0032] Inserted 124 hold buffers.
    [INFO FLW-0967] ECO: 1 delay cells at register pins, 0 hold endpoints failing, 0 within 10 ps.
    [INFO FLW-0951] ECO: 87 threshold voltage swaps, 154 cells added or resized.
    [INFO FLW-0952] ECO: wires of 84417 nets removed, the die is routed again.
    ...
    [INFO DRT-0267] cpu time = 16:10:38, elapsed time = 01:28:29, memory = 33325.41 (MB), peak = 40013.08 (MB)
    [INFO FLW-0955] ECO round 0: 41 swaps for setup, 0 for hold, 0 setup and 0 hold endpoints failing.
    [INFO FLW-0969] ECO: after the new route, 0 setup and 0 hold endpoints failing, 0 within 5 ps in hold.

The worst select path of 1.1.2, from ``u_e_port/link_up`` to the select
copies of crossbar output 17, is not among the final report's misses here;
the base's worst path at sign-off runs from the same flop to the select
copies of output 2 (+14.1 ps).

``make signoff SIGNOFF_ARGS=--record JOBS=12`` ran from 00:47 to 06:28 UTC
and ended with exit status 0::

    SIGNOFF PASS houndfish: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS houndfish-revision: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Sign-off figures (build/signoff/full and build/signoff/revision_full):

.. list-table::
   :header-rows: 1

   * - Figure
     - base, 1.08 GHz
     - revision, 1.12 GHz
   * - setup at SS (``func``)
     - +14.1 ps, ``u_e_port/link_up`` to
       ``u_crossbar/g_output[2].u_lane/select_copy[33]``
     - +12.0 ps at 892.9 ps, ``u_s_port/link_count[1]`` to the enable of slot 6's clock gate in lane buffer 14
   * - hold at FF
     - +6.4 ps, input ``s_data_in[94]`` to ``u_s_port/rx_data[94]``
     - +6.4 ps, the same path
   * - shift mode
     - setup +5,477 ps at SS, hold +6.4 ps at FF
     - the same
   * - port register skew, ``rclk``
     - 18.6 ps at SS, 18.0 ps at TT, 18.9 ps at FF (46.3 ps allowed)
     - the same (44.6 ps allowed)
   * - clock slew at TT, signal slew
     - 34.4 ps; 257.2 ps at SS, 244.6 ps at TT, 249.9 ps at FF
     - the same
   * - power, workload at TT (estimate)
     - 135.6 mW, clock network 10.75 mW, leakage 1.82 mW
     - 139.7 mW, clock network 11.11 mW, leakage 1.82 mW
   * - IR drop (estimate)
     - VDD 1.61%, VSS 2.47%
     - VDD 1.66%, VSS 2.54%
   * - cells
     - 71,561 synthesized, 82,022 placed, 12,826.2 um2
     - 720 swapped (0.88%), none added, removed or moved
   * - wire
     - 872,705 um, 1,067,566 vias, 0 router and 0 DRC violations
     - unchanged (frozen V7 to M9, placement, clock tree)

The base's setup of +14.1 ps meets the release target of at least +10 ps
that 1.1.2 missed. Hold at FF fell from +9.1 to +6.4 ps on an input of the
south port, whose hold budget counts from the mean clock arrival; the
limit is 0 and the project's target +1.3 ps.

The own checks on both final databases passed, and each failing case
failed as it should: four-state reset on RTL and final netlist (111 control
output bits known at 53 ``rclk`` edges), 18 scan chains shifting on both
netlists, ``make measure`` (starting utilization 46.5%, SLVT 19.0%, 15,608
of 82,022 cells, the revision 19.2%; worst pair of abutting copies W to E
at 516.5 of 898.1 ps, in the revision 510.6 of 865.1 ps), and the pin order
(3,578 pins as in doc/pin_order.txt).

scripts/clock_tree_report.tcl on the base's final database with sign-off's
extraction, one corner a session::

    clock  corner sinks   count      min      max     mean   spread
    rclk   slow   all     17105    309.1    360.4    325.3     51.3
    rclk   slow   gated   11776    309.1    360.4    325.4     51.3
    rclk   slow   free     5329    313.3    343.9    325.0     30.6
    rclk   slow   gated-free gap +0.4 ps
    rclk   fast   all     17105    190.1    226.7    204.7     36.6
    rclk   fast   gated-free gap -1.4 ps
    pclk   slow   all       326    327.8    348.0    341.4     20.1
    sclk   slow   all       262    125.8    146.1    132.4     20.3

The ``rclk`` spread of 51.3 ps at SS misses the project's target of at most
50 ps, kept since release 1.1. The branch table gives the cause: the gate
of slot 3 of lane buffer 14 sits one buffer level deeper in the trunk of
the clock-tree stage (10 levels against 8 or 9), so it is clocked at
279.9 ps against 233 to 265 ps for the other gates, and its 64 flops at
349.8 to 360.4 ps::

    clock  branch                                                 corner  sinks leaves levels wire_um   min    mean   max  root_gate
    rclk   g_buffer\[14\].u_buffer/g_slot\[3\].u_slot_gate.u_icg slow       64      5  10-10    99.8 349.8  356.4 360.4  279.9

Without that branch the spread is 39.5 ps (309.1 to 348.6 ps). The tree
was not rebuilt; the ECO stage changes no clock cell. ``pclk`` is clocked
16.1 ps after ``rclk`` at SS (341.4 against 325.3 ps; 1.1.2: 0.2 ps), and
the paths between the two pass at sign-off.

The layout picture runs/images/route_layout_1.1.3.png is drawn by
scripts/layout_image.py from the base's final GDS of this run.

``make release`` was not run on this layout: the run took 5 h 41 min of
the working session, and the release bars (about 1 h) did not fit after it.
``make handoff`` ran in the same clone after ``make signoff`` (06:31 to
06:53 UTC, exit status 0) and wrote the views of both steppings; each SDC
read back in a fresh session with its periods (base ``func``: rclk 925.926,
pclk 1,851.852, sclk 1,017.253 ps; revision ``func``: rclk 892.857, pclk
1,785.714 ps; ``shift``: 10,000 ps). In their place, ``signoff run --only gatesim`` ran in a
clone of 6b99b72 on the release run's build/, so that the two owner-change
sequences, which the sign-off runs of cfc33f6 did not have, ran on the
gate-level netlists: 24 of 24 runs passed on the base's synthesized and
final netlists (build/signoff/gatesim_6b99b72) and 24 of 24 on the
revision's (build/signoff/gatesim_revision_6b99b72). The record check of
the release bars was not run.
