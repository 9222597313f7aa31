Clock trees
===========

First tree
----------

The placed design with stitched scan chains was taken through the clock-tree
stage (the hooks committed in 46b39da): trees for ``rclk``, ``pclk`` and ``sclk``
with BUFx12 buffers and wire estimated on M5, the register-file clock pins
hung on the register tree after CTS, the SDC read again with the tree built,
setup repair against the 45 ps margin and hold repair at the fast corner with
a 10 ps margin.

.. list-table::
   :header-rows: 1

   * - Figure
     - After placement
     - After the clock tree
   * - setup WNS at SS
     - +48.2 ps
     - +5.1 ps
   * - hold WNS at FF (estimate)
     - -12.3 ps
     - -98.9 ps
   * - hold TNS at FF (estimate)
     - -624 ps
     - -33,275 ps
   * - hold buffers inserted
     - 0
     - 14,867
   * - rclk mean arrival, SS / FF
     - ideal
     - 371.9 / 217.3 ps
   * - pclk mean arrival, SS / FF
     - ideal
     - 422.9 / 219.3 ps
   * - sclk mean arrival, SS / FF
     - ideal
     - 151.1 / 86.0 ps

The repair log ends with::

    final |  0 | 14867 | 0 | +6.7% | -99.715 | -34000.676 | u_local_port.g_lane[0].u_inject/u_buffer/u_macro/wdata_in[61]
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 14867 hold buffers.

Every remaining hold miss is on a register-file input (write data and
address). The register file's typical-only view asks for 50 ps of hold at
every corner, while the launching flops are fast at FF, so these hold figures
are estimates. The likely cause, not
yet confirmed by a path report, is that the macros' clock pins arrive later
than the launching flops' clocks, so the hold repair kept adding buffers in
front of the macro pins without closing the gap. The 14,867 buffers also cost the
setup margin: WNS fell from +48.2 to +5.1 ps.

Not done in this run: a register-file clock taken from an earlier branch of
the tree (useful skew toward the macros), and the check of how much of the
miss comes from the SRAM's hold figure and how much from the fast-corner
library mix. Routing from this database went ahead to learn the routing
figures; the hold miss is open.

Second tree
-----------

The first tree's hold misses were read path by path on the database
(``report_checks -path_delay min -corner fast``). The worst one, into
``ren_in`` of a lane 3 ejection register file, showed the cause::

    206.9  206.9   clock network delay (propagated)     (launch, at the mean)
    348.0  348.0   clock network delay (propagated)     (register file rclk)
     50.0  406.0   library hold time

The register files' clock pins had been joined to the nearest leaf net, whose
buffer stood 30 to 40 um away, so they were clocked about 130 ps after the
registers at FF (95 ps at SS). Every write input then needed 130 ps of padding
on top of the 50 ps hold time, which used up the 20% buffer allowance of the
repair (14,867 buffers) before the misses were gone. A second cause of buffer
count was the scan chains: stitched by location before the tree, about half
of the neighbours on a chain hung on different leaf buffers.

Three changes went into the run at 4b9aec1:

- each register file gets its own copy of the nearest leaf buffer, placed in
  its pin channel beside the clock pins and driven from the same net as that
  leaf buffer;
- the scan chains are reordered after the tree, so that the flops of one leaf
  follow each other (2,800 leaf changes over 17,600 flops remain, see
  4_scan_chains.txt);
- the hold cells HB1xp67 to HB4xp67, which the platform bars with every xp
  cell, are freed for hold repair. At FF an HB4 gives about 40 ps for 0.10 um2,
  BUFx2 about 15 ps for 0.07 um2.

.. list-table::
   :header-rows: 1

   * - Figure
     - First tree (46b39da)
     - Second tree (4b9aec1)
   * - register-file clock from the rclk mean, FF (estimate)
     - about +130 ps
     - +9.7 to +33.8 ps
   * - hold endpoints before repair, FF
     - not recorded
     - 4,455 (worst -75.1 ps)
   * - hold WNS / TNS at FF after repair
     - -98.9 / -33,275 ps
     - -4.9 / -10.5 ps
   * - area added by hold repair
     - +6.7%
     - +2.7% (4,700 HB cells in the first try of this set-up)
   * - setup WNS at SS after hold repair
     - +5.1 ps
     - -2.5 ps

What is left are four input bits of the north mesh port (``n_data_in`` to
``rx_data``). The register behind each bit is clocked 47 ps after the
port's reference register at FF but 26 ps before it at SS, because its leaf
has long wires, whose delay does not scale with the corner. Its hold window
at FF and setup window at SS then leave little room for a hold cell that is
three times slower at SS. These paths are repaired again before global
routing and in the ECO stage.

Clock slew at TT on ejection lane 3
-----------------------------------

The third sign-off run failed the clock slew limit at TT on 13 clock pins:

.. code-block:: text

   slew/func/TT  104.78 ps (at most 60), u_local_port.g_lane[3].u_eject/out_tdata[40]$_DFF_P_/CLK; 13 of 17605 pins over

All 13 pins are the flops of one leaf net of the gated branch ``h_clk`` of
ejection lane 3. Its buffer stood at (43.8, 19.2) um while its flops lie at
x = 2.4 to 8.5 um, west of the south row of register files, so one 41 um wire
ran from one end to the other. The tree builder clusters the sinks of a gated
branch by buffer load only (``CTS-0090 Sinks will be clustered based on
buffer max cap``) and leaves its leaf buffers at the taps of the branch's own
H-tree. Of the 2,058 leaf nets of the routed base, 21 spanned more than 30 um
(half-perimeter), the widest 82 um, nearly all on the gated branches of
ejection lane 3, which reach from the west edge to the crossbar.

cts_finish.tcl now moves every leaf buffer that stands more than 10 um from
the centre of its sinks to that centre, and splits a leaf whose sinks span
more than 25 um into bands of at most 25 um, each on a copy of the leaf
buffer driven from the same parent net. On the placed base this moved 20 leaf
buffers and split 8 leaves with 8 added buffers, before the register-file
clock pins are hung on the tree and before the scan chains are reordered by
leaf.

Insertion spread
----------------

scripts/clock_spread.tcl reads a final database with its SPEF at SS and
gives the arrival at every register clock pin (midway between early and late,
as the port budgets count it), split into gated and free branches. On the
repaired base of the third routing run:

.. code-block:: text

   clock            pins      min      max     mean   spread
   rclk            17017    319.0    389.8    360.9     70.7
   rclk gated      11776    319.0    389.8    361.1     70.7
   rclk free        5241    342.9    380.7    360.2     37.7
   pclk              326    358.2    367.6    363.2      9.4
   sclk              262    142.7    155.3    145.9     12.6

The gated and free branches of ``rclk`` meet in the mean (0.9 ps apart), but
the gated branches spread twice as wide, and their earliest pins set the
spread of 70.7 ps (7.6% of the period).

On the repaired base of the fourth routing run (2f97131, ECO of cb0b5ac),
after 14 leaf buffers were moved and 5 leaves split:

.. code-block:: text

   clock            pins      min      max     mean   spread
   rclk            17017    315.3    406.2    369.4     90.9
   rclk gated      11776    315.3    406.2    374.5     90.9
   rclk free        5241    340.9    377.6    357.8     36.7
   pclk              326    376.1    384.2    379.7      8.1
   sclk              262    147.9    162.0    151.5     14.1

The gated branches now arrive 16.7 ps after the free ones on average, and the
spread of ``rclk`` grew to 90.9 ps (9.8% of the period). A moved leaf buffer
hangs farther from its parent, and the parent nets of the gated branches
were not rebalanced, so the fix of the clock slew cost skew. That skew comes
out of the setup margin of paths from free to gated registers, which the
1.12 GHz revision needs. The worst clock pin slew at TT fell from 104.8 to
34.7 ps.

After the ECO stage of c5d2ace, which gives six early gated branches a
slower root buffer and injection lane 3's beat clock slower leaves too (ECO
on the routed base, Port register skew), read the same way with the fourth
sign-off run's SS parasitics (a swap changes no wire):

.. code-block:: text

   clock            pins      min      max     mean   spread
   rclk            17017    330.0    406.2    369.6     76.2
   rclk gated      11776    330.0    406.2    374.9     76.2
   rclk free        5241    340.9    377.6    357.8     36.7
   pclk              326    376.1    384.2    379.7      8.1
   sclk              262    147.9    162.0    151.5     14.1

The early end moved from 315.3 to 330.0 ps, and the spread of ``rclk`` fell
from 90.9 to 76.2 ps. The gated branches still arrive 17.1 ps after the free
ones on average: the ECO only delays branches that are early, and the late
end (406.2 ps) is unchanged. Rebalancing the gated branches in the clock-tree
stage itself, so that moved leaves are compensated at their parents, is left
for a later rebuild; it needs a new detailed route.

Release 1.1: diagnosis of the 1.0 tree
--------------------------------------

The 1.0 base was rebuilt from 6505e0e on this machine (synthesis to global
route, 8 threads; detailed routing on 12), since its build folder was no
longer at hand. Placement and the clock-tree stage gave the same 83,642
cells after global route as the records of 1.0.

The trees were read with scripts/clock_tree_report.tcl and, at the clock-tree
stage, with scripts/clock_tree_trial.tcl (part of runs/clock_tree_1.1.patch,
since it runs the 1.1 clock-tree scripts), which builds the trees on the
released placement exactly as the stage does (cts_prepare.tcl, the tree
builder with the stage's arguments, the tree part of cts_finish.tcl) and
reports before any timing repair. Both use scripts/clock_tree_summary.tcl:
every register clock pin's arrival as the port budgets count it (midway
between early and late, ``::clock_arrival``), split into the branch behind
each clock gate and the free branch, and each branch's delay split into root
to gate, the gate itself, gate to leaf buffer, leaf buffer and leaf wire.

How the tree builder builds ``rclk``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the stage log (``4_1_cts.log``) of the rebuilt 1.0 base:

- The 184 clock gates (``ICGx1_ASAP7_75t_R`` from synthesis, one per
  64-bit register) are the sinks of a tree of their own ("Clock net rclk for
  macros has 184 sinks"), clustered in groups of up to 4 gates over up to
  67.2 um, 47 clusters, under a two-level H-tree.
- The 5,241 free registers form a second tree (``rclk_regs``): 534 clusters
  of about ten registers, under a six-level H-tree (segments of 36, 30, 18,
  16, 8 and 8 um), path depth 5 to 6, and 468 dummy loads.
- Each gate's 64 registers get a tree of their own: the H-tree halves them
  down to at most 15 sinks a region ("Stop criterion found. Max number of
  sinks is 15"), so eight leaf buffers of eight registers each under one root
  buffer (path depth 2), with 4 to 7 dummy loads each.
- The gates' tree is balanced against the free tree by 24 delay buffers
  ("Balancing latency for clock rclk"), with each gate's own subtree delay as
  its insertion delay.
- Every buffer is BUFx12 LVT (``CTS_BUF_LIST``); the dummy loads are 1,703
  inverters and clock inverters (INVx1 to INVx8, CKINVDCx5p33 to x20) with
  open outputs.

Arrivals at the clock-tree stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Trial t0 (the stage's own arguments, placement parasitics, before repair):

.. code-block:: text

   clock  corner sinks   count      min      max     mean   spread
   rclk   slow   all     17017    334.7    430.4    385.9     95.7
   rclk   slow   gated   11776    334.7    430.4    389.4     95.7
   rclk   slow   free     5241    364.3    401.8    378.1     37.5
   rclk   slow   gated-free gap +11.3 ps
   rclk   fast   all     17017    197.0    248.3    225.8     51.3
   rclk   fast   gated   11776    197.0    248.3    227.3     51.3
   rclk   fast   free     5241    212.3    241.0    222.3     28.7
   rclk   fast   gated-free gap +5.0 ps
   pclk   slow   all       326    377.4    384.0    380.2      6.7
   sclk   slow   all       262    159.7    176.0    161.8     16.3

Where the insertion goes, means over the branches at SS (FF):

.. list-table::
   :header-rows: 1

   * - Part
     - Gated branches (184)
     - Free branch
   * - root to clock gate (free: root to leaf buffer)
     - 296.2 (175.4) ps
     - 344.8 (203.0) ps
   * - clock gate
     - 27.0 (13.3) ps
     - 
   * - gate to leaf buffer (the gate's root buffer and wire)
     - 35.7 (20.7) ps
     - 
   * - leaf buffer
     - 30.0 (17.3) ps
     - 33.0 (19.0) ps
   * - leaf wire
     - 0.4 ps
     - 0.3 ps
   * - buffers from the port to a register
     - 7 to 9
     - 9

Nine levels of BUFx12 LVT at about 35 ps each are the insertion; wire is a
small part of it (the leaf wire well under a picosecond on placement
parasitics). The gated branches spread because of the gates' own tree: the
184 gates reach their registers over 7, 8 or 9 buffers, and the mean of a
gated branch runs from 334.9 ps (injection lane 3's beat clock, root to gate
250.1 ps) to 429.3 ps (register buffer 15's slot 4, root to gate 334.2 ps).
Below the gate every branch is alike (gate, root buffer and leaf: 88 to
96 ps). Grouped by unit, the gates of the local port's injection and
ejection lanes come earliest (means 357 to 363 ps) and those of the 16
register buffers (means 391 to 395 ps) and of the east port (400 ps) latest.
The gates' tree clusters up to four gates across 67 um, and its delay
buffers went to some clusters and not others, so one cluster's gates are
two buffers (about 70 ps) behind another's. The free branch spreads over
37.5 ps, as the tree builder balances its 534 leaves.

cts_finish.tcl then moves 14 leaf buffers to their sinks and splits 5
leaves (on the placed 1.0 base): this fixed the clock slew at TT on
ejection lane 3 but hangs the moved leaves farther from their parent nets,
which nothing rebalances. The register files' clock buffers, copies of the
nearest leaf buffer, come 8.8 to 41.7 ps after the rclk mean at SS.

On global-route parasitics (the 1.0 ``5_1_grt.odb``, flow/route_report.tcl
run on it):

.. code-block:: text

   setup WNS slow -59.8 ps
   hold WNS fast -20.2 ps
   rclk   slow   all     17017    351.7    451.8    405.5    100.1
   rclk   slow   gated-free gap +15.3 ps
   rclk   fast   all     17017    207.6    263.0    239.4     55.4
   rclk   fast   gated-free gap +7.8 ps

On the routed base written with ``ECO_REPAIR=0`` (``make eco
ECO_REPAIR=0`` of the rebuilt base, nothing swapped) with sign-off's SS and
FF parasitics (build/signoff/diag10/parasitics), read by
scripts/clock_tree_report.tcl, one corner a session:

.. code-block:: text

   clock  corner sinks   count      min      max     mean   spread
   rclk   slow   all     17017    315.3    406.2    369.5     90.9
   rclk   slow   gated   11776    315.3    406.2    374.5     90.9
   rclk   slow   free     5241    340.9    386.9    358.2     46.1
   rclk   slow   gated-free gap +16.4 ps
   rclk   fast   all     17017    187.7    238.6    219.0     50.9
   rclk   fast   gated   11776    187.7    238.6    221.7     50.9
   rclk   fast   free     5241    200.6    235.7    213.1     35.2
   rclk   fast   gated-free gap +8.6 ps
   pclk   slow   all       326    376.1    384.2    379.7      8.1
   pclk   fast   all       326    193.9    201.6    197.7      7.7
   sclk   slow   all       262    147.9    162.0    151.5     14.1
   sclk   fast   all       262     85.6     94.7     88.6      9.1

These are the baseline of release 1.1's targets: mean ``rclk`` insertion
369.5 ps at SS and 219.0 ps at FF, spread 90.9 ps and gated branches 16.4 ps
after the free ones at SS. Routed, the parts of the gated branches' delay
at SS (FF) are 282.9 (170.3) ps from the root to the gate, 26.5 (13.2) ps in
the gate, 34.7 (20.2) ps from the gate to the leaf buffer, 29.5 (17.1) ps in
the leaf buffer and 0.9 ps of leaf wire; the free branch takes 324.4 (193.1)
ps to its leaf buffers and 33.2 (19.2) ps in them. The gated branches' means
run from 315.9 ps (injection lane 3's beat clock, 231.4 ps to its gate) to
404.8 ps (a slot of register buffer 15); grouped by unit, the local port's
gates are earliest (means 341 to 346 ps for the injection beat and ejection
second and head clocks) and the register buffers' slots (380.1 ps) and the
east port's lanes (386.9 ps) latest, as at the clock-tree stage.

The routed clock nets of this base hold 45.9 mm of wire: 13.5 mm on M2,
15.6 on M3, 10.4 on M4, 5.8 on M5, 0.6 on M6 and 0.02 on M7 (from the DEF).
The flow estimates clock wire on M5 (19.3 ohm/um) in cts_prepare.tcl and
route_prepare.tcl, while the routed mix averages about 33 ohm/um by length,
so the stage estimates read the clock nets' resistance about 40% low.

Which 1.0 ECO swaps compensate what: the ECO stage of the rebuilt base
(``make eco ECO_VARIANT=eco10r``, the 141 swaps of 1.0 again) changed 26
clock buffers against the unrepaired database, found by comparing the
masters of every clock cell:

- 11 to SLVT for hold at FF (``FLW-0958``): the level-6 register-tree
  buffers ``clkbuf_6_21_0``, ``clkbuf_6_29_0`` and ``clkbuf_6_53_0`` of
  ``rclk_regs``, six leaves under ``clkbuf_6_53_0`` and the clock buffers of
  injection lanes 0 and 1's register files. Each of these level-6 nets also
  drives a register file's clock buffer, hung there by cts_finish.tcl after
  the tree was built, which loads the net and clocks the north mesh capture
  registers on it late against their port's reference register.
- 1 to RVT as a later launch clock (``FLW-0959``): ``clkbuf_leaf_163`` under
  ``clkbuf_6_21_0``.
- 14 to RVT for port register skew (``FLW-0964``): the root buffers under six
  early gates (injection lane 3's beat clock, ejection lane 3's head and
  stream clocks, ejection lane 2's stream clock, injection lane 2's head
  clock and the west port's lane 3 data clock) and the eight leaves of
  injection lane 3's beat clock: the gates that the gates' tree places two
  buffers ahead of the others.

Of the 26, the 14 of the last kind are those of c5d2ace (ECO on the
routed base, Port register skew); the other 12 come from the capture and
launch clock steps of the same stage.

Clock power by cell class
~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's power check on the unrepaired routed base (``signoff run
signoff/houndfish.toml --only parasitics,power``, build/signoff/diag10,
workload at TT) gives 139.49 mW in all and 14.70 mW in the clock network.
scripts/clock_power_split.tcl sums its power/instances.tsv over the clock
cells of the database by class (a driver's switching power is that of its
output net, wire and pins):

.. code-block:: text

   gate          184 cells  internal 0.11  switching 0.04  leakage 0.000  total 0.15 mW
   leaf         2072 cells  internal 6.31  switching 4.48  leakage 0.011  total 10.80 mW
   trunk         359 cells  internal 1.38  switching 1.83  leakage 0.002  total 3.21 mW
   dummy        1703 cells  internal 0.52  switching 0.00  leakage 0.008  total 0.53 mW
   pclk_delay     10 cells  internal 0.01  switching 0.00  leakage 0.000  total 0.01 mW
   all          4328 cells  internal 8.33  switching 6.35  leakage 0.021  total 14.70 mW

On the 2,628 clock nets the TT extraction holds 7.55 pF of wire, and
Liberty gives 14.91 pF of load pins, 8.65 pF of them register clock pins
and the rest buffer, gate, dummy and register-file clock inputs. The leaf
buffers draw three quarters of the clock power: BUFx12 (1.17 fJ a rising
edge at TT, against 0.78 for BUFx8 and 0.53 for BUFx6f) driving eight to ten
registers each, 1,472 of them inside the gated branches. The 1,703 dummy
loads draw 0.53 mW and load the leaves they hang on.

Release 1.1: plan of the trees
------------------------------

From the diagnosis: the insertion is the number of BUFx12 LVT levels, the
gated spread is the gates' own tree, and the clock power is the leaf
buffers. The plan, in the clock-tree scripts (flow/config.mk,
cts_prepare.tcl, cts_tree.tcl split out of cts_finish.tcl; every change is
in runs/clock_tree_1.1.patch), each part
tried first on the released placement with scripts/clock_tree_trial.tcl
(trials below):

1. Tree builder arguments (``CTS_ARGS``, which replaces all of the stage's
   own): BUFx12 LVT as the one buffer, sink clustering and clock net repair
   as before, the gates' tree clustered at most two gates within 15 um
   (``-macro_clustering_size 2 -macro_clustering_max_diameter 15``, against
   four within 67 um), and no dummy loads (``-dont_use_dummy_load``).
   Level balancing (``-balance_levels``) and the sink buffer's load derate
   changed nothing (trials t3 and t6); larger free clusters (20 registers
   within 20 um, t12) saved 290 buffers but spread the free branch from 37
   to 51 ps, and were left out.
2. Leaf merge: inside a gated branch two leaves on one parent net become one
   where they hold at most 16 registers within 20 um (551 merges on the
   placed base), so a gate's 64 registers hang on four or five leaves
   instead of eight.
3. Buffer sizes and flavours by position: buffers that drive only buffers,
   gates or macros (the trunk, the gated branches' root buffers, the tree
   builder's delay buffers: 407) take BUFx12 SLVT, faster by about 5 ps a
   level; leaf buffers take BUFx6f LVT (0.53 fJ a rising edge at TT against
   1.17 for BUFx12), which drives 16 registers and whose smaller input
   speeds the level above it.
4. Gated branch balance, by speeding late gated branches up: with the flow's
   own arrivals at SS (placement parasitics), a gate whose branch is late
   is hung one buffer higher, on the input net of its driving buffer (a
   buffer left without loads is removed); one that is early gets a
   BUFx4f SLVT delay buffer in front of its clock pin. A move stays only if
   it brings the branch nearer the free branch's mean; rounds repeat while a
   branch lies more than 8 ps from it.
5. Leaf trim: a leaf whose registers arrive more than 10 ps after the mean
   takes the faster flavour of its buffer, more than 10 ps before it the
   slower one; kept only where it helps.
6. The leaf moves and splits of cts_finish.tcl stay (they hold the clock
   slew at TT), and run before the balance, which then compensates them.
   The register files' clock buffers stay copies of the nearest leaf buffer.
7. The ECO stage's three clock buffer steps report only
   (``ECO_CLOCK_SWAPS=0``), and its slew step leaves drivers of clock nets
   alone.
8. Hold is repaired once more on global-route parasitics in
   route_prepare.tcl (the 1.0 base read -20.2 ps there), and
   flow/route_report.tcl writes the gate before detailed routing
   (``5_grt_summary.txt``: setup, hold, overflow, clock arrivals).

Clock layers stay as in 1.0 (the router's choice over M2 to M7, the tree
builder's non-default rule on root nets, wire estimated on M5 in
cts_prepare.tcl and route_prepare.tcl); restricting the trunk nets to M5
and M6 was not tried in this run.

Trials at the clock-tree stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each trial builds the trees on the rebuilt 1.0 placement and reads them with
placement parasitics before any repair; ``rclk`` mean and spread at SS and
FF, gated-free gap at SS, clock buffers and inverters (dummy loads not
counted for t0 to t4 and t6 to t8, which have them):

.. code-block:: text

   trial  change                                   SS mean spread  FF mean spread  gap    buffers
   t0     1.0 arguments                            385.9   95.7    225.8   51.3    +11.3   2,517
   t1     BUFx12 SLVT                              343.5   84.3    215.0   49.4     +1.4   2,506
   t2     t0, free clusters 24 within 20 um        391.6   95.7    228.5   51.3     -6.7   2,159
   t3     t1, -balance_levels                      343.5   84.3    215.0   49.4     +1.4   2,506
   t4     t1, gates' clusters 2 within 15 um       343.3   68.7    215.4   41.0     -1.2   2,555
   t5     t4, no dummy loads                       340.0   78.8    213.3   44.0     -2.9   2,480
   t6     t4, sink buffer derate 0.1               343.3   68.7    215.4   41.0     -1.2   2,555
   t7     t4, gated branch balance                 345.5   36.1    216.6   25.4     +2.0   2,602
   t8     t7, buffers x6f to x16f, root x24        332.2   32.0    216.9   25.6     +0.5   2,592
   t9     t7, no dummies, leaf merge (all leaves)  342.7   54.6    214.9   38.0     +1.8   1,946
   t10    LVT, t9, SLVT trunk                      345.7   42.2    215.6   32.2     -0.7   1,979
   t11    t10, merge in gated branches only        346.4   36.9    216.1   28.8     -0.4   2,050
   t12    t11, free clusters 20 within 20 um       347.3   51.0    216.3   35.9     -0.6   1,761
   t13    t11, BUFx8 LVT leaves                    345.8   36.4    215.3   29.0     -0.4   2,028
   t14    t11, leaf trim                           346.5   27.8    216.1   25.9     -0.4   2,050
   t16    t14, BUFx6f LVT leaves                   341.5   26.8    212.3   25.3     -0.3   2,029

(t15, the SLVT trunk only above free registers, left the gated branches
83 ps late and is not listed.) The same clock power estimate as above gave
24.1 mW for 1.0, 29.8 mW for t7 (SLVT leaves draw 40% more internal power),
20.2 mW for t10, 20.6 mW for t11 and 17.5 mW for t13.

Release 1.1: stage runs
-----------------------

The plan's flow (runs/clock_tree_1.1.patch on this commit) was run on the
rebuilt 1.0 placement in a flow variant of its own, ``base11b``: the
clock-tree stage (4 threads), the global-route stage, the hold step on
global-route parasitics (flow/route_hold.tcl) and detailed routing (12
threads). A first variant, ``base11``, gave the register files' clock
buffers copies of the BUFx6f leaves, which clocked the register files 33 to
64 ps after the ``rclk`` mean at SS; ``base11b`` gives them BUFx12 SLVT
(13.4 to 44.5 ps after the mean, against 8.8 to 41.7 ps in 1.0).

Clock-tree stage (``4_1_cts.log``)::

    [INFO FLW-0937] Clock leaves merged in pairs on one parent net: 551.
    [INFO FLW-0938] Clock trunk buffers to the SL flavour: 407; leaf buffers to BUFx6f_ASAP7_75t_L: 1508.
    [INFO FLW-0935] Clock leaf buffers moved to their sinks: 33. Leaves over 25 um split: 11, with 11 added buffers.
    [INFO FLW-0932] Register file clock pins hung on the register tree: 24, on 12 buffers.
    [INFO FLW-0936] Gated branches: 14 hung one buffer higher, 91 delay buffers; branch means from the free mean -7.8 to +10.9 ps at SS.
    [INFO FLW-0939] Clock leaves more than 10 ps from the mean: 19 to a faster flavour, 50 to a slower one.
    [INFO FLW-0933] pclk root delay: 9 buffers, pclk -5.3 ps after rclk at the slow corner.

After the stage's repair: setup WNS -1.4 ps at SS, hold WNS -0.1 ps at FF
(placement parasitics), 80,370 cells against 83,400 for 1.0 at the same
stage; hold repair added 3,509 cells (1.0: 4,424).

The global-route stage routed with 0 overflow (1,031 mm). Its hold on
global-route parasitics was -35.8 ps at FF, on a register file's write data
input of injection lane 0, so hold was repaired there once more. In the
stage's own session the resizer stopped with ``EST-0104 inconsistent
parasitics state`` (after placement parasitics had been estimated in that
session, both inside and outside the router's incremental mode); in a
session of its own (flow/route_hold.tcl) it inserted 127 hold buffers for
348 endpoints. The gate before detailed routing (``5_grt_summary.txt``)::

    setup WNS slow -38.9 ps
    hold WNS fast -0.5 ps
    setup WNS slow, scan_en and test_mode at 0 -15.1 ps
    setup TNS slow, scan_en and test_mode at 0 -151.0 ps
    congestion report lines 0

The setup figure of -38.9 ps is on scan enable pins, which the flow times at
the rclk period and sign-off holds at 0 in func. Hold missed the gate of +5
ps by 5.5 ps, on north mesh inputs (``u_n_port/rx_data[26]``, -0.5 ps), the
paths that the 1.0 base also carried into the ECO stage, and the repair
stopped with RSZ-0064 there. Detailed routing was started with this miss
written down.

Arrivals of ``rclk`` against 1.0 at the same stages (flow's own arrivals,
midway between early and late; SS and FF):

.. list-table::
   :header-rows: 1

   * - Stage, parasitics
     - 1.0 mean SS / FF
     - 1.1 mean SS / FF
     - 1.0 spread SS / FF
     - 1.1 spread SS / FF
     - 1.0 gated-free SS
     - 1.1 gated-free SS
   * - clock-tree stage, placement
     - 385.8 / 225.7
     - 341.7 / 212.3
     - 95.5 / 51.2
     - 26.9 / 25.4
     - +11.2
     - -0.1
   * - global route, global-route parasitics
     - 405.5 / 239.4
     - 357.4 / 223.5
     - 100.1 / 55.4
     - 29.0 / 27.8
     - +15.3
     - +1.2
   * - routed, sign-off's SS and FF parasitics (unrepaired bases)
     - 369.5 / 219.0
     - 324.5 / 204.8
     - 90.9 / 50.9
     - 34.0 / 30.2
     - +16.4
     - -1.5

On the routed 1.1 base the gated branches' spread is 27.3 ps and the free
branch's 32.9 ps at SS; every register clock pin of ``rclk`` lies within
14.8 ps before and 19.3 ps after the mean at SS (1.0: 54.2 ps before), so
the port registers do too. ``pclk`` arrives at 342.7 ps at SS and 180.1 ps
at FF (1.0: 379.7 and 197.7), ``sclk`` at 135.5 and 82.9 ps (151.5 and
88.6), spreads 14.0 and 17.2 ps at SS.

Detailed routing (12 threads, 1 h 33 min, 37.8 GB) ended clean after eight
iterations (41,293, 8,969, 7,418, 419, 13, 1, 1 and 0 violations) with
868,262 um of wire and 1,052,601 vias; 1.0's rebuilt route took 1 h 56 min
beside the trials (867,025 um, 39.3 GB). The routed clock nets hold 45.1 mm of wire
(12.9 mm on M2, 15.8 on M3, 10.4 on M4, 5.5 on M5, 0.5 on M6; 1.0: 45.9 mm),
7.45 pF of wire at TT and 11.59 pF of load pins (1.0: 7.55 and 14.91 pF;
register clock pins 8.65 pF in both).

ECO stage (flow/eco.tcl with ``ECO_CLOCK_SWAPS=0``, variant ``eco11b``)::

    [INFO FLW-0955] ECO round 0: 44 swaps for setup, 16 for hold, 0 setup and 1 hold endpoints failing.
    [INFO FLW-0958] ECO: 0 clock buffers swapped to a faster flavour, 0 setup and 1 hold endpoints failing.
    [INFO FLW-0959] ECO: 0 launch clock buffers swapped to a slower flavour, 0 setup and 1 hold endpoints failing.
    [INFO FLW-0961] ECO: rclk round 0, 0 port registers more than 40.3 ps before the mean of 324.5 ps.
    [INFO FLW-0964] ECO: 0 clock buffers swapped to a slower flavour for port register skew, 0 setup and 1 hold endpoints failing.
    [INFO FLW-0960] ECO: 2 drivers swapped to a faster flavour for slew, 0 slew misses left.
    [INFO FLW-0951] ECO: 62 threshold voltage swaps, 0 cells added or resized.

The three clock steps found nothing to do and swapped no clock cell (1.0:
26). The flow's final report of the repaired base (its own extraction)
reads setup +10.9 ps at SS and hold -3.0 ps at FF, on the shift path from
``scan_in[0]`` to ``u_local_port.g_lane[0].u_inject/beat_data[44]``, whose
data path leaves no slower flavour to take; it needs a hold buffer
(``ECO_SIZING=1``), which was not run. The flow's 1.0 report read setup
-6.5 ps and hold -10.5 ps before its ECO stage, +10.1 and +2.0 after it.

Counts on the final databases (``report_design_area`` and instance counts):
1.1 has 79,514 standard cells besides taps (1.0: 82,474), 3,605 hold cells
(1.0: 4,415) and 16,229 um2 of design area (1.0: 16,686 um2), utilization
51% (53%).

Sign-off's power check on the unrepaired 1.1 base (``signoff run
signoff/houndfish.toml --only parasitics,power`` from a checkout whose build/
names the 1.1 databases, build/signoff/diag11): 135.58 mW in all (1.0:
139.49), clock network 10.93 mW (1.0: 14.70), sequential 19.96, combinational
15.07, register files 89.62 mW. By class (scripts/clock_power_split.tcl):

.. code-block:: text

   gate          184 cells  internal 0.11  switching 0.04  leakage 0.000  total 0.15 mW
   leaf         1529 cells  internal 2.77  switching 3.78  leakage 0.005  total 6.56 mW
   trunk         491 cells  internal 2.54  switching 1.66  leakage 0.020  total 4.21 mW
   pclk_delay      9 cells  internal 0.00  switching 0.00  leakage 0.000  total 0.01 mW
   all          2213 cells  internal 5.43  switching 5.48  leakage 0.025  total 10.93 mW

Not run for 1.1: the whole sign-off of either stepping (slack, clocks with
its port register skew, electrical with the clock slew at TT, IR, DRC, LVS,
gate-level runs, coverage, mutants), the revision, ``make handoff``, and
``make signoff`` from an empty build/. The hold miss of -3.0 ps above and
the global-route hold gate (missed by 5.5 ps) are open, as is the clock wire
estimate on M5 against clock nets routed 87% on M2 to M4.

Release 1.1: hold after the tree
--------------------------------

Two hold misses were left on the routed 1.1 base: the global-route gate
(-0.5 ps on north mesh inputs, repair stopped with RSZ-0064) and -3.0 ps at
FF after the ECO stage on the shift path from ``scan_in[0]``. Both were read
on the databases of ``base11b`` and ``eco11b`` before any change.

The path from ``scan_in[0]`` (``eco11b``, flow's report) starts at the
ports' reference register ``u_lane_table/g_lane[5].owner_port_q[1]``,
clocked at 193.7 ps at FF, and runs through the port's buffer (BUFx2 RVT,
18.5 ps) to the scan input of ``u_local_port.g_lane[0].u_inject/beat_data[44]``,
whose clock arrives at 220.3 ps through injection lane 0's beat clock gate
and one of the tree stage's delay buffers. The data path has no slower
flavour left. Swapping the capture register itself (a trial in its own
session on ``eco11b``) gave +0.2 ps with SDFHx1 RVT, -7.1 ps with SLVT,
and -4.1 to +4.8 ps with the x2 to x4 sizes, none of which keeps the
outline; a delay cell is needed. On the global route the same path had
more than +10 ps (it was not in the repair's list), so it lost about 13 ps
from global route to the routed base.

The north mesh inputs (``u_n_port/rx_data[26]``, ``[29]`` and others) are
captured at 235 to 236 ps at FF, 42 ps after the reference register,
through an HB4xp67 hold cell that the clock-tree stage's repair put there,
and have about 100 ps of setup. The resizer stopped at -0.5 ps on them on
global-route parasitics, and at +1.9 ps (margin 5 ps) after routing.

Changes (flow/hold_cells.tcl, called by flow/route_hold.tcl and by the ECO
stage): each register pin that the resizer leaves within its hold margin
gets a delay cell of its own, the smallest of HB1xp67 to HB4xp67 RVT that
clears the margin while the pin keeps its setup margin. The base's ECO
stage sizes and buffers (``ECO_SIZING=1``) whenever an endpoint has less
than 5 ps of hold at FF, since sign-off read hold 0.7 ps below the flow's
report on release 1.0. The revision keeps to swaps.

Trials on copies of the 1.1 databases:

.. list-table::
   :header-rows: 1

   * - Variant
     - Run
     - Result
   * - ``grt11t``
     - flow/route_hold.tcl again on the global route of ``base11b`` (its
       own session, 4 threads)
     - 167 delay cells (HB1xp67 RVT), all on mesh inputs within 10 ps;
       hold at FF +10.0 ps on global-route parasitics (before: -0.5 ps),
       setup unchanged (-15.1 ps with scan_en and test_mode at 0, 0
       overflow)
   * - ``eco11s``
     - ECO stage with ``ECO_SIZING=1`` on ``base11b``, 4 threads
     - 2 hold buffers from the resizer; its route was stopped at 40% of
       the first iteration after 18 minutes, no figure
   * - ``eco11s2``
     - the same with flow/hold_cells.tcl, 12 threads
     - 2 hold buffers and 9 delay cells (north mesh inputs, +1.9 to +4.8 ps
       raised to +14.2 to +17.9 ps, setup 65 to 73 ps left); 0 hold
       endpoints failing, 0 within 5 ps. The ECO route stopped at 40% of
       its first iteration with DRT-1231 on the scan enable pin of
       ``g_buffer[4].u_buffer/head_data[43]``, a flop that had not
       changed, and the stage's retry did not find the cell: it looked the
       router's name up with its escaped brackets removed. Fixed in the
       ECO stage.
   * - ``eco11s3``
     - ``eco11s2`` with the retry fixed and two sites of padding around
       new cells
     - DRT-1231 on the same pin at the same point, then, after the retry
       had destroyed that flop's wires, on the scan enable pin of
       ``g_buffer[12].u_buffer/g_slot[1].data_q[12]``; the third attempt
       passed its first iteration (2,874 violations, counting those left
       by the stopped attempts) and was stopped there, so that the release
       run's detailed route could have the memory. Padding went back to one
       site, since two did not change the outcome.

The ECO's route takes its first iteration over the whole die (17 minutes at
12 threads, 36 GB; the full route's first iteration took 22 minutes), so an
ECO with new cells costs about as much routing as a full detailed route.
The nearest swapped cells to the two flops above lie 5.6 and 18.3 um away,
so the threshold voltage swaps are not the cause of their lost access.

Release 1.1: release run
------------------------

The release run is ``make signoff SIGNOFF_ARGS=--record JOBS=12`` on a clone
of this commit with runs/clock_tree_1.1.patch applied (the flow above, with
flow/hold_cells.tcl and ``ECO_SIZING=1`` for the base), from an empty build/.
The patch as committed here differs from the one the run started with only
in the ECO route's retry, described below, which no stage before the ECO
stage reads.
Synthesis, floorplan and placement gave the released placement again, and
the clock-tree and global-route stages the tree of ``base11b`` again: the
gate's arrivals on global-route parasitics are those of ``base11b`` to the
tenth of a picosecond (``rclk`` mean 357.4 ps at SS, 223.5 ps at FF, spread
29.0 ps).

Global-route gate (``5_grt_summary.txt``): the hold step inserted 127 hold
buffers for 348 endpoints and then 167 delay cells at mesh inputs that the
resizer had left within 10 ps::

    setup WNS slow -38.9 ps
    hold WNS fast 9.5 ps
    setup WNS slow, scan_en and test_mode at 0 -15.1 ps
    congestion report lines 0

so detailed routing started with the gate of +5 ps met (``base11b``: -0.5
ps). Detailed routing (12 threads) ended clean after eight iterations
(41,624, 8,587, 7,572, 391, 19, 2, 2 and 0 violations), 868,470 um of wire
and 1,053,550 vias, in 1 h 59 min, of which about 5 minutes were spent
stopped while a trial above held the memory; peak 38.5 GB.

The final report of the routed base (flow's own extraction) read setup
-33.9 ps at SS, on scan enable paths that the flow times at the ``rclk``
period and sign-off holds at 0 in func (``base11b``: -26.5 ps), and hold
-3.1 and -1.7 ps at FF, on the shift paths from ``scan_in[0]`` and
``scan_in[1]`` into injection and ejection lane 0; 79,681 cells, SLVT 19.0%,
``rclk`` mean 324.6 ps at SS and 204.9 ps at FF.

ECO stage (``eco``, 12 threads)::

    [INFO FLW-0955] ECO round 0: 43 swaps for setup, 6 for hold, 0 setup and 2 hold endpoints failing.
    [INFO FLW-0958] ECO: 0 clock buffers swapped to a faster flavour, 0 setup and 2 hold endpoints failing.
    [INFO FLW-0959] ECO: 0 launch clock buffers swapped to a slower flavour, 0 setup and 2 hold endpoints failing.
    [INFO FLW-0961] ECO: rclk round 0, 0 port registers more than 40.3 ps before the mean of 324.6 ps.
    [INFO FLW-0964] ECO: 0 clock buffers swapped to a slower flavour for port register skew, 0 setup and 2 hold endpoints failing.
    [INFO FLW-0960] ECO: 0 drivers swapped to a faster flavour for slew, 2 slew misses left.
    [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
    [INFO RSZ-0032] Inserted 2 hold buffers.
    [INFO FLW-0967] ECO: 0 delay cells at register pins, 0 hold endpoints failing, 0 within 5 ps.
    [INFO FLW-0951] ECO: 49 threshold voltage swaps, 3 cells added or resized.

The slew miss that the swaps left is on ``u_crossbar/place12097/A`` (377 ps
against the limit of 320 ps); the resizer buffered its net. The ECO's route passed
its first iteration (3,349 violations after it) and
its second (1,302), and stopped at the start of its third with DRT-1231 on
two pins at once, ``g_buffer[1].u_buffer/g_slot[1].data_q[5]`` (scan input)
and ``g_buffer[11].u_buffer/g_slot[1].data_q[34]`` (data input), flops that
had not changed. The stage's retry took the last of them only; its second
attempt started again from the first iteration (1,302 violations carried
over) and was stopped at 40% of it, together with the run, so that a
revision trial and a partial sign-off of ``eco11b`` could have the memory
before this record was written. The retry now routes the nets of every
cell that DRT-1231 names in an attempt again, with at most eight attempts;
the ECO stage runs again with it in the next ``make signoff`` on the kept
build/ (the stamps of the stages before it are unchanged).

Times of the stages (12 threads for detailed routing, 8 otherwise):
synthesis 2 min, floorplan 1 min, placement 8 min, clock-tree stage 13 min,
global route 12 min and the hold step, detailed route 1 h 59 min, final
report 7 min, ECO stage about 67 min until it was stopped.

ECO stage of the release run, second part
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release run went on with ``make signoff SIGNOFF_ARGS=--record JOBS=12``
on its kept build/, with the retry that takes every pin that DRT-1231
names. The stamps of the stages before the ECO stage were unchanged, so it
started at the base's ECO stage. The ECO stage made the same edits as in
the first part (49 threshold voltage swaps, 0 clock cells, 2 hold buffers,
1 slew buffer on ``u_crossbar/place12097/A``, 0 endpoints within 5 ps in
its own timing), then its detailed route:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Violations after iterations 0 and 1
     - Stopped with DRT-1231 (no access point) at the end of iteration 2 on
   * - 1
     - 3,349; 1,302
     - ``g_buffer[1].u_buffer/g_slot[1].data_q[5]`` SI,
       ``g_buffer[11].u_buffer/g_slot[1].data_q[34]`` D
   * - 2
     - 4,748; 2,609
     - ``g_buffer[3].u_buffer/g_slot[1].data_q[11]`` SE,
       ``u_crossbar/g_output[7].u_lane/x_data[37]`` SE,
       ``u_e_port/g_lane[0].data_q[27]`` SI
   * - 3
     - 6,085; 3,880
     - ``u_s_port/rx_data[140]`` SE,
       ``g_buffer[11].u_buffer/g_slot[3].data_q[61]`` SE
   * - 4
     - stopped in iteration 0
     - (run stopped)

Every attempt computes pin access again for all 53,091 groups (640 unique
instances against 633 in the base's route), routes from all 948,709 guides
and takes about 45 minutes to the end of its third iteration at 12
threads; every named pin belongs to a flop that the ECO did not change, and
each attempt names new ones, while the base's own detailed route of the
same die went through its eight iterations without DRT-1231. The retry does
not converge: its violations grow from attempt to attempt, so the run was
stopped in the fourth attempt. The ECO stage has no routed result, and
neither the revision nor the sign-off of either stepping was run on the
release run.

What limits it, as read from the logs: the ECO's router sees the routed
base's wires and its own new pin access at once, and pins whose new access
points differ from those that the routed wires end on lose them when their
nets are ripped up; this is not proved. Two remedies are open and not tried:
removing the wires of every signal net before the ECO's route, so that it
is a fresh route from the incremental global route's guides like the
base's (about two hours at 12 threads), or clearing the preferred access
points stored in the database before it (odb's ``clearPrefAccessPoints``).
The attempt with retries (this part) is the first attempt at an ECO route
of the 1.1 base; the two above would be the second and third.

Trials on the stage runs' repaired base after the release run stopped
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the memory free, two trials ran on ``eco11b`` (the repaired base of
the stage runs, which has no hold buffer for the ``scan_in`` paths):

- Sign-off, ``signoff run signoff/houndfish.toml --only
  parasitics,slack,clocks,electrical,corners`` from a checkout whose build/
  names ``eco11b`` as the ECO stage's result: parasitics, electrical
  (13 of 13) and corners (11 of 11) pass; slack fails on hold only, 30 of
  36 items: at FF in func and shift 4 endpoints miss, ``scan_in[0]`` into
  injection lane 0 by 5.4 ps, ``scan_in[1]`` into ejection lane 0 by
  2.4 ps, and ``n_data_in[29]`` and ``[12]`` by 0.6 and 0.1 ps; at SS and
  TT only the first misses, by 3.4 and 3.1 ps. Setup in func is +11.8 ps at SS, +105.6 ps at TT and
  +153.5 ps at FF; shift setup +5,487 ps at SS. Sign-off reads these input
  paths about 2.4 ps below the flow's report of the same database (-3.0
  ps for ``scan_in[0]``), more than the 0.7 ps of release 1.0; the ECO
  stage's hold margin of 5 ps leaves about 2.6 ps at sign-off on them, and
  the release run's global-route delay cells give the north mesh inputs
  about 12 ps more. The clocks check passes all 22 items on the tree as
  built, with no clock cell swapped: port register skew of ``rclk`` 19.2
  ps at SS, 18.6 ps at TT and 19.3 ps at FF (limit 46.3 ps, 44.6 ps in the
  revision; 0 of 3,026 port registers over, the farthest
  ``u_n_port/rx_data[53]``), ``pclk`` 7.6 ps and ``sclk`` 10.7 ps at SS,
  clock slew 33.5 ps at TT (limit 60 ps; 1.0: 35.0 ps), clock skew 34.1
  ps; mean arrivals ``rclk`` 324.5, 246.2 and 204.8 ps, ``pclk`` 342.7,
  238.9 and 180.1 ps, ``sclk`` 135.5, 100.7 and 82.9 ps at SS, TT and FF.
  The check took 36 minutes on 6 jobs.
- Revision (``make revision``'s ECO with the revision's settings on
  ``eco11b``, variant ``rev11t``): 141 threshold voltage swaps and no
  clock cell, setup +10.1 ps at 892.9 ps (flow's report), SLVT 19.1%,
  79,514 cells; hold -5.5, -2.5, -0.7 and -0.2 ps on the four inputs
  above, which the revision cannot mend with swaps and which the base
  must therefore carry with margin. The flow's report of the revision
  reads them as sign-off reads the base.

Release 1.0 against the 1.1 runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (rebuilt, unrepaired unless noted)
     - 1.1 (``base11b``, ``eco11b``)
   * - ``rclk`` mean insertion at SS / FF, sign-off parasitics
     - 369.5 / 219.0 ps
     - 324.5 / 204.8 ps
   * - ``rclk`` spread at SS
     - 90.9 ps
     - 34.0 ps
   * - gated against free branches at SS
     - +16.4 ps
     - -1.5 ps
   * - farthest register from the ``rclk`` mean at SS
     - 54.2 ps before it (39.6 ps after the ECO's swaps, sign-off)
     - 19.3 ps after it (own reading)
   * - clock buffers and inverters
     - 2,441 and 1,703 dummy loads
     - 2,029 (91 BUFx4f delay buffers among them), no dummy loads
   * - clock wire (routed)
     - 45.9 mm
     - 45.1 mm
   * - clock power, workload at TT (sign-off)
     - 14.70 mW
     - 10.93 mW
   * - total power, workload at TT (sign-off, estimate)
     - 139.49 mW
     - 135.58 mW
   * - clock buffer swaps in the ECO stage
     - 26
     - 0
   * - hold cells, standard cells besides taps, design area
     - 4,415; 82,474; 16,686 um2
     - 3,605; 79,514; 16,229 um2
   * - setup at SS / hold at FF after the ECO stage, flow's own report
     - +10.1 / +2.0 ps (records); +10.4 / +1.3 ps sign-off
     - +10.9 / -3.0 ps; sign-off not run

Clock power estimate (scripts/clock_power_estimate.tcl, OpenSTA default
activities at TT, placement parasitics, the stage's databases): 24.1 mW for
1.0 (leaves 18.36, trunk 4.67, dummy loads 0.78 mW) and 16.5 mW for 1.1
(leaves 10.60, trunk 5.60, no dummy loads). Sign-off's figure on the
workload needs the sign-off run of 1.1, which has not been made.
