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
   * - hold WNS at FF
     - -12.3 ps
     - -98.9 ps
   * - hold TNS at FF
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
every corner, while the launching flops are fast at FF. The likely cause, not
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
   * - register-file clock from the rclk mean, FF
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
