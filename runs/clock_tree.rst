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
