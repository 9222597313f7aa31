ECO on the routed base
======================

The ECO stage (flow/eco.tcl) loads the routed base with its extracted SPEF
at both corners, steps HB cells down on failing setup paths, runs
repair_design, setup repair to 0 ps and hold repair at FF with a 5 ps margin,
legalizes only the new and resized cells, and routes their nets again.

First attempt
-------------

On the routed base of 4b9aec1 the repair went as planned::

    [INFO FLW-0953] ECO: 7 steps down in hold cell size on failing setup paths.
    [INFO RSZ-0034] Found 10 slew violations.
    [INFO RSZ-0038] Inserted 12 buffers in 10 nets.
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 127 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4 hold buffers.
    [INFO FLW-0951] ECO: 100 cells added or resized.

Its detailed route then swept the whole block at every iteration (about 20
minutes each on 12 threads), went from 2,039 to 1,590 violations, and
stopped in the third iteration::

    [ERROR DRT-1231] Pin u_local_port.g_lane\[0\].u_inject/s_data\[41\]$_DFF_P_/SE does not have access point

The flop was not changed, and its scan enable net was not routed again. A
resized neighbour, legalized beside it, had changed the flop's pin access.
The fix in 056e6cb routes again the nets of every cell within 0.5 um of a
changed cell, not only those of the changed cells.

The same run showed a second fault, which stopped the own scan check on the
routed base in Icarus::

    houndfish_scan.v:304951: error: 'pclk_delay_6' has already been declared in this scope.

The clock tree stage names its pclk root delay buffers and the register
files' clock buffers after their output nets, which a Verilog netlist cannot
hold. The ECO stage now renames those 21 nets before anything else.

Routed base for sign-off
------------------------

Because every repair attempt costs over an hour of detailed routing, the
routed base itself was written through the ECO stage with ECO_REPAIR=0
(nets renamed, nothing else changed) and signed off as it stands, so that
every class of miss is known. Its timing misses are those of the routed base
(runs/routing.rst): setup -3.2 ps, hold -7.1 ps and 78 pins over the slew
limit at the flow's report.

Second attempt
--------------

The repair ECO was started again (variant ``eco_repair``, 056e6cb), with the
nets of every cell within 0.5 um of a changed cell routed again as well. Its
repair gave the same 100 changed cells. Its detailed route stood at 4,086
violations at 70% of the first iteration (the first attempt had 2,039 after
the whole first iteration, with fewer nets ripped up), and it was stopped
there, unfinished, to free the machine for the check of the grid and scan
changes. Whether the wider rip-up avoids DRT-1231 is not known yet.

Threshold voltage swaps (fecda03 base)
--------------------------------------

The ECO stage was rewritten around swaps between a cell's threshold voltage
flavours, which in this kit have the same outline and pin shapes (the LEF
macros differ only in their implant layers), so they need no legalization
and no new wires. Along each failing path, one cell at a time takes a faster
flavour for setup at SS or a slower one for hold at FF, and keeps it only if
the path improves while every path through the cell keeps its margin in the
other check (10 ps of setup, 5 ps of hold). A cell is never swapped back the
other way, drivers of more than 16 pins are left alone, and clock tree
buffers are never touched. The scan enable and test mode inputs are cut for
setup in this session only, because sign-off times them at the shift period.

Three faults of the first version were found on the way and fixed before
the run that counts:

- the acceptance test read slacks in seconds where the session works in ps,
  so margins were effectively zero;
- swapping a buffer of the scan enable tree moved every path through its
  net, which a check at one endpoint did not see (hence the fanout limit);
- an input port's path starts at its reference register's clock pin, so its
  launch ran through the clock tree, and hold swaps turned 31 clock buffers
  from LVT to RVT. The rclk mean arrival moved from 360.9 to 415.8 ps at SS
  in that run, which was discarded. Clock nets are now excluded.

Sizing and buffers (repair_design for the 184 slew pins, hold buffers for
the rest) remain behind ``ECO_SIZING=1``. Two runs of that path stopped in
the first iteration of the ECO's detailed route with the same error, once
with the nets of every cell within 0.5 um of a changed cell routed again and
once within 2 um, and once with a site of placement padding around the moved
cells::

    [ERROR DRT-1231] Pin g_buffer\[11\].u_buffer/g_slot\[5\].data_q\[39\]$_DFF_P_/D does not have access point

The error ends the session: a Tcl ``catch`` around ``detailed_route`` does
not see it, so the retry written for it never ran. The cause of the lost
access point was not found.

1.12 GHz revision
-----------------

``make revision`` copies the SDC and design.json into build/revision,
applies eco/revision.patch (rclk at 892.857 ps and pclk at 1,785.714 ps),
and runs the same ECO stage on the repaired base with a cap of 32% SLVT and
4% changed instances. The revision's SDC is read after the extracted
parasitics: in a first run it was read before them, its port budgets then
counted from a reference register chosen on unextracted clock arrivals, and
53 north mesh inputs missed hold at FF by up to 3.9 ps, which the swaps could
not repair. Read in this order, the run gave, at the flow's report::

    [INFO FLW-0955] ECO round 0: 95 swaps for setup, 59 for hold, 1 setup and 0 hold endpoints failing.
    [INFO FLW-0951] ECO: 170 threshold voltage swaps, 0 cells added or resized.
    setup WNS slow 10.1 ps
    hold WNS fast 0.6 ps
    cells SLVT 15573 (19.0%)

The 170 swaps are 0.2% of the instances, against the budget of 4%.

A partial sign-off of the revision (``--only lock,frozen,slack,clocks,electrical``,
signoff/houndfish_revision.toml) then gave these items:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - frozen
     - pass, 0 changes in logic, ports, pins, pin order, outline and clock
       tree against the repaired base
   * - slack
     - pass, setup +10.0 ps at SS (``n_credit_in[2]`` to
       ``u_n_port/rx_credit[2]``), hold +0.7 ps at FF
   * - clocks
     - fail, port register skew 41.8 ps within 44.6 ps, clock slew 104.8 ps
       at TT on the same 13 pins as the base
   * - electrical
     - fail, the same 178 slew pins as the base

The clocks and electrical misses are the base's open slew items, which no
pending row names for the revision. The other checks, among them ir, power,
drc and lvs, were not run. Paths that touch the register files are
estimates, as in the base.

Revision sign-off configuration
-------------------------------

The revision's configuration includes the locked limits, whose rclk and pclk
entries, at the base periods of 925.926 and 1,851.852 ps, come ahead of its
own. For each clock the first entry that matches binds, so the revision's
entries at 892.857 and 1,785.714 ps bound nothing. The sdc check's target
items compare the SDC with design.json, but both are the revision's patched
copies and move together. A partial run (``--only lock,sdc``) of the
configuration of 5598b7e, pointed at the base's SDC and design.json as a
revision built without eco/revision.patch would be, passed an SDC at the
base periods::

    PASS  sdc          22 of 22 items passed, 2969 s
    pass period/func | holds at 3 corners
    pass target/rclk | 0.92593 ns (at most 0.92593), the shortest period of any mode, against the design's target_ns
    pass target/pclk | 1.8518 ns (at most 1.8518), the shortest period of any mode, against the design's target_ns

Those entries were removed, and the revision's targets are goals on the
figures of the run:

.. list-table::
   :header-rows: 1

   * - Goal
     - Computed from
     - Bound
     - Revision
   * - ``period_rclk_ns``
     - the SDC's rclk period in func mode
     - at most 0.892857 ns
     - 0.892857 ns
   * - ``period_pclk_ns``
     - the SDC's pclk period in func mode
     - at most 1.785714 ns
     - 1.78571 ns
   * - ``changed_cells_pct``
     - 100 (``cells_added`` + ``cells_removed`` + ``cells_resized`` +
       ``cells_moved``) / (``placed_cells`` - ``cells_added`` +
       ``cells_removed``)
     - at most 4
     - 0.204 (170 of 83,242)

The changed cells are counted by the frozen check against the repaired
base. The denominator is the number of standard cells in the base, without fill,
decap and taps, found from the revision's own count. The revision's figures are
those of a partial run (``--only lock,design,bench,frozen,slack,placement,goals``)
on the revision database of a0672ae, in which all ten goals passed. A copy of
the configuration that reads the base's SDC and design.json, with the change
bound cut to 0.1%, failed all three on the same database::

    fail period_rclk_ns: 0.92593 (at most 0.89286)
    fail period_pclk_ns: 1.8518 (at most 1.7857)
    fail changed_cells_pct: 0.20422 (at most 0.1)

The items that the specification freezes are held as follows. All ten
frozen items of the same partial run passed with 0 changes (``placement``
was added to the kept items after that run).

.. list-table::
   :header-rows: 1

   * - Frozen item
     - Held by
   * - function
     - ``logic`` (only sizes, buffers and swaps may differ, registers keep
       their names), with the equiv and rtl checks
   * - outline
     - ``outline``, and the locked goal on ``die_area_um2``
   * - pins
     - ``ports``, ``pins`` and ``pin_order``
   * - clock-tree topology
     - ``clock_tree`` (tree cells, their places and sinks)
   * - macros
     - ``logic`` (masters and connections), ``clock_tree`` (clock pins) and
       ``placement``, which holds every start cell where it stands. The
       revision's ECO only swaps threshold voltages, which move nothing.
   * - power grid
     - ``layers`` V7, M8, V8 and M9, which carry only the supply, wire for
       wire. The rails and straps on M1 to M7 share their layers with
       rerouted signal wires and are left to the grid and ir checks.

``make checks-revision`` runs the project's own checks on the revision's
final database. On the database of a0672ae, the four-state run on its final
netlist found all 111 control output bits known, all 18 chains shifted, and
the measurement gave 18.7% SLVT (15,573 of 83,242 cells) against 32%, with
the port pairs held to 892.857 ps less 27.8 ps of uncertainty (worst margin
320.7 ps, south to north). The whole revision sign-off with this
configuration was not run, and runs/signoff.csv has no figures for
houndfish-revision until ``make signoff SIGNOFF_ARGS=--record`` runs.

Revision on the rebuilt base
----------------------------

``make revision`` on the repaired base of the fourth routing run (ECO stage
of 325aad7) made 156 threshold voltage swaps for setup at 892.857 ps and no
other change::

    [INFO FLW-0955] ECO round 0: 149 swaps for setup, 0 for hold, 4 setup and 0 hold endpoints failing.
    [INFO FLW-0955] ECO round 3: 1 swaps for setup, 0 for hold, 0 setup and 0 hold endpoints failing.
    [INFO FLW-0951] ECO: 156 threshold voltage swaps, 0 cells added or resized.

Its full sign-off (``signoff run signoff/houndfish_revision.toml --record``,
out folder build/signoff/revision_full) gave::

    SIGNOFF FAIL houndfish-revision (not signed off): 28 passed; failed: clocks;
    not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision
   * - setup WNS at SS, hold WNS at FF
     - +10.7 ps at 892.9 ps, +1.1 ps
   * - frozen
     - 11 of 11 items, 0 changes (placement and V7 to M9 included)
   * - ``changed_cells_pct``
     - 0.187 (156 resized of 83,642, none added, removed or moved)
   * - SLVT share (``make checks-revision``)
     - 18.7% (15,633 of 83,642)
   * - static drop, VDD / VSS (estimate)
     - 1.63% / 2.61%
   * - power on the workload at TT (estimate)
     - 143.7 mW
   * - port register skew, rclk at SS
     - 54.1 ps against 44.6 ps, 128 of 3,026 port registers over

The port register skew is the base's, since the revision keeps its tree, and
it stands in signoff/pending for both configurations. The own checks on the
revision's database passed: the four-state run on its netlist, all 18 chains
shifting, and the measurements, with the worst port pair N to S at 496.3 of
865.1 ps.

Port register skew
------------------

The fourth sign-off runs of both steppings failed one item,
``port_skew/func/SS/rclk``: 54.1 ps against 46.3 ps (base) and 44.6 ps
(revision). The registers on port paths were read from the ECO database of
325aad7 with sign-off's SS parasitics (OpenROAD, SS Liberty only, the
project's SDC; the port registers as the fan-out of every data input and the
fan-in of every output, 3,026 on ``rclk``, the same count as sign-off's).
Those that arrive early fall into whole gated branches, each behind its own
clock gate, a root buffer and eight leaves::

    branch (gate, root buffer)                     port registers   arrival at SS
    injection lane 3 beat clock                    64               315.3 to 316.9 ps
    west port lane 3 data clock                    64               321.6 to 323.4 ps
    ejection lane 3 head clock, two of its leaves  18               325.3 to 331.8 ps
    mean of all 17,017 rclk register pins                           369.4 ps

Every branch arrives early as a whole, so the fix is at its root buffer. A
slower flavour of a BUFx12 delays its whole subtree evenly: in the same
session, the root buffer of injection lane 3 from LVT to RVT moved the
branch from 315.3 to 324.1 ps, and its eight leaves then to 331.2 ps.

The ECO stage (flow/eco.tcl, "port register skew") now does this after the
clock swaps for hold and before the last swap rounds: it reads the slow
corner's arrivals with the same procedure that sets the port budgets, finds
the port registers more than 5% of the period less 6 ps before the mean,
and takes for each the buffer nearest the root whose port registers all
arrive before the mean and that has a slower flavour left. A swap stays if
no endpoint starts failing in either check. On the fourth routed base::

    [INFO FLW-0961] ECO: rclk round 0, 275 port registers more than 40.3 ps before the mean of 369.4 ps.
    [INFO FLW-0961] ECO: rclk round 1, 64 port registers more than 40.3 ps before the mean of 369.6 ps.
    [INFO FLW-0961] ECO: rclk round 2, 0 port registers more than 40.3 ps before the mean of 369.6 ps.
    [INFO FLW-0964] ECO: 14 clock buffers swapped to a slower flavour for port register skew, 0 setup and 0 hold endpoints failing.
    [INFO FLW-0951] ECO: 141 threshold voltage swaps, 0 cells added or resized.

Six root buffers (injection lane 3 beat clock, west lane 3 data clock,
ejection lane 3 head and stream clocks, injection lane 2 head clock,
ejection lane 2 stream clock) and the eight leaves of injection lane 3's beat
clock took RVT. The flow's final report is unchanged at setup +10.1 ps (SS)
and hold +2.0 ps (FF). A swap changes no wire, so sign-off's SS parasitics of
the fourth run still hold: read with them, the earliest port register of
``rclk`` is now injection lane 0's ``beat_data[43]`` at 330.0 ps against a
mean of 369.6 ps, a port register skew of 39.6 ps (limit 46.3 ps, 44.6 ps for
the revision). This figure is the project's own reading, not sign-off's.

The revision runs the same ECO stage on the repaired base with its own SDC,
so on c5d2ace it applied the port register skew step at its own period
(44.6 ps less the 6 ps margin) and swapped 16 more clock buffers: the roots
of the beat and head clocks of injection and ejection lane 0, and leaves of
the stream clock of ejection lane 2 and of the west port's lane 3 data clock.
``signoff run signoff/houndfish_revision.toml --only frozen`` then failed::

    fail clock_tree: 16 changes: clkbuf_0_u_local_port.g_lane[0].u_eject.h_clk
    (was BUFx12_ASAP7_75t_L on ... at 7.452 136.62 R0, is BUFx12_ASAP7_75t_R
    on ... at 7.452 136.62 R0), ... and 11 more

``[frozen] clock_tree`` holds the masters of the base's tree cells as well as
their places and sinks. Since 3f76fe6 a revision's ECO swaps no clock tree
cell: the capture, launch and port register skew steps only report there.
The revision rebuilt at 3f76fe6 made 157 threshold voltage swaps on data
paths and none on the tree::

    [INFO FLW-0961] ECO: rclk round 0, 129 port registers more than 38.6 ps before the mean of 369.6 ps.
    [INFO FLW-0964] ECO: 0 clock buffers swapped to a slower flavour for port register skew, 0 setup and 0 hold endpoints failing.
    [INFO FLW-0951] ECO: 157 threshold voltage swaps, 0 cells added or resized.

The 129 registers lie within the revision's limit of 44.6 ps, but within its
6 ps margin, in the flow's parasitics; with sign-off's SS parasitics the
base's tree gives 39.6 ps. The base's ECO database rebuilt at 3f76fe6 is
byte-identical to that of c5d2ace (database, DEF and netlist; the GDS differs
only in its dates), since the change acts only in a revision.
