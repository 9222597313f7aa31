First clock tree
================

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
