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
