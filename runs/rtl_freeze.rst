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
