Trial placement
===============

The trial netlist (commit 33616c4) was placed on the planned floorplan at two
corners with scan flops swapped in, clock gates, 5% derates and the locked
uncertainty, and repaired against a 45 ps setup margin. The acceptance was a
placed WNS at SS no worse than -46 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - core (width x height)
     - 192.9 x 163.9 um, aspect 1.18
   * - die
     - 197.0 x 168.1 um
   * - starting utilization
     - 46.1%
   * - placed utilization, taps and macros included
     - 48.9%
   * - placed cells
     - 75,053 and 5,987 taps, 12 macros
   * - SLVT share
     - 19.6%
   * - setup WNS / TNS at SS
     - +48.2 ps / 0
   * - hold WNS / TNS at FF
     - -12.3 ps / -624 ps over 117 endpoints (estimate)
   * - RUDY peak
     - 79% of the M2 to M7 tracks

The worst setup path runs from a lane's cancel state in the lane table through
the response request decode, the response arbiter of the local port
(``u_setup_router/g_responder[4].u_arbiter``) and the response multiplexer back
into another lane's abort state, 22 stages arriving at 820.8 ps::

    u_lane_table/g_lane[2].cancel_state$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)   59.1
    u_setup_router/g_responder[4].u_arbiter/_58_/Y (INVx2_ASAP7_75t_SL)      416.0
    u_lane_table/g_lane[6].abort_state$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)    820.8

The second group runs from the link-up registers at the west, north and south
edges into the lane table and the allocator, with about 155 ps of buffered
wire from the edge to the centre. Both groups meet the 45 ps margin, so no RTL
change was made for them.

Every hold miss is on a register-file write data or address pin, which needs
50 ps of hold from its typical-only view, so the hold figures are estimates.
Hold is repaired after the clock tree.

The pictures are of this run: ``images/place_units.png`` colours the cells by
unit (crossbar green in the centre, lane buffers yellow in the arms, register
files grey in two rows), ``images/place_rudy.png`` is the RUDY congestion map and
``images/place_density.png`` the placement density. The congestion map has a
bright column near x = 100 um, at the east end of the register-file rows next
to the sample bus band, whose cause was not analysed in this run.

Unchecked here: the clock tree, routing and extraction.
