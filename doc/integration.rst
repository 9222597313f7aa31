Houndfish-RTR integration notes
===============================

The ``houndfish`` tile is a hard block that is placed 36 times on the chip's
six-by-six mesh, once per DSP cluster. Every copy has the same orientation and
abuts its neighbours on all four edges, so the mesh links and the sample bus
connect without any routing at chip level. The cluster connects to the local
stream port and the AXI4-Lite port on the west edge. Ports and registers are
specified in the Houndfish-RTR interface, and the sizes and budgets quoted here
are derived in the Houndfish-RTR design plan.

Abutment and pins
-----------------

The core is 178 µm wide and 152 µm tall, and the LEF view gives the exact
outline. Copies are stepped at the outline's width and height, all in R0.

Each mesh pin faces its partner at the same coordinate on the opposite edge.
``e_data_out[i]`` sits at the y of ``w_data_in[i]``, so it meets the east
neighbour's ``w_data_in[i]`` at the common edge, and the same holds for every
other mesh signal and for ``n_`` against ``s_``. ``sb_data_in[i]`` on the north
edge sits at the x of ``sb_data_out[i]`` on the south edge, so the sample bus
passes straight down a column of tiles.

=====  ========  =============================================================
Edge   Layers    Pins
=====  ========  =============================================================
west   M4, M6    stream lanes 0 and 1, west mesh port, AXI4-Lite, clocks,
                 resets and test, stream lanes 2 and 3 (north to south)
east   M4, M6    east mesh port, opposite the west mesh port
north  M5, M7    ``sb_data_in`` at x = 66 µm to 96 µm, north mesh port at
                 x = 100 µm to 178 µm
south  M5, M7    ``sb_data_out`` and south mesh port, opposite their partners
=====  ========  =============================================================

The tile routes signals on M1 to M7 and uses M8 and M9 for power, so no chip
signal can be routed over it.

At the chip boundary a mesh port has no neighbour. Its ``*_link_up_in`` must be
tied low, and its other inputs should be tied low as well. The link then stays
down, the port sends nothing and discards its inputs, and its outputs can be
left open. With correct coordinates and destinations inside the mesh, XY
routing never sends a reserve toward the boundary.

The sample bus passes down each column of tiles on its way to the beamforming
clusters. Every tile adds exactly one ``sclk`` cycle, so a column of six adds
six.

Clocks
------

=========  ===========================  ===========================================
Clock      Frequency                    Relation
=========  ===========================  ===========================================
``rclk``   1.08 GHz, 1.12 GHz in the    router clock
           revision
``pclk``   ``rclk``/2                   synchronous, rising edges aligned with
                                        ``rclk`` at the tile's pins
``sclk``   983.04 MHz                   asynchronous to both
=========  ===========================  ===========================================

Inside the tile the ``pclk`` tree is delayed at its root to match the ``rclk``
insertion delay, so the two clocks must arrive aligned at the pins. The
AXI4-Lite port is timed on ``pclk``, and the master that drives it must run on
the same ``pclk`` or its phase. Nothing crosses between ``sclk`` and the other
clocks inside the tile. In shift mode all three clocks run at 100 MHz.

Port budgets are counted from the mean clock arrival inside the tile, so the
chip clock tree must balance the tile's clock pins against the tile's own
insertion delay. The port budgets leave a setup margin of 305.6 ps on the mesh
path between two copies at 1.08 GHz (295.6 ps at 1.12 GHz), and 132.2 ps on the
sample bus path. Clock skew between neighbouring tiles uses these margins.
The tile's own timing checks each port path for hold against a minimum
external delay of 0, so the chip timing must check the abutted paths for hold
with the real skew between neighbours.

Resets
------

``rrst_n``, ``prst_n`` and ``srst_n`` are active low and must arrive
synchronous to their own clocks, because the tile does not synchronize them.
Each is registered twice inside, so the internal reset follows its port by two
cycles of its clock, both when it is asserted and when it is released. The
AXI4-Lite port accepts a transfer from the first cycle after both the ``rclk``
and the ``pclk`` internal resets have ended. What a reset of one domain alone
does is given in the Houndfish-RTR interface, Resets.

The resets can be released in any order. The tile stays off the mesh until
software sets ENABLE.

Bring-up
--------

Every tile is brought up by software through its AXI4-Lite port in this order.

1. Release the three resets and wait until the AXI4-Lite port accepts a
   transfer (see Resets).
2. Write COORD with the tile's x and y, and BACKOFF if the reset value of 16
   cycles does not suit.
3. For a pinned path, write the PIN registers of every tile along it, then the
   INJ_PIN bit at the source.
4. Set ENABLE in CTRL.
5. Poll STATUS bits 3:0 until every port with a neighbour reports its link up.

COORD must be written before ENABLE. Setting ENABLE raises link-up, and from
then on the neighbours send reserves that the tile routes by its coordinates,
which would still be (0,0). A link is up 3 cycles after both tiles drive
link-up high, so it comes up only once the neighbour is enabled as well.

After a ``pclk`` reset alone the configuration is lost, and steps 2 to 4 must
be repeated. After an ``rclk`` reset alone the configuration is kept and the
links come back up by themselves, but the counters restart from zero.

A stream whose path crosses a link that is down is answered with a negative
acknowledgment and retried after every backoff until the link comes up. It can
be seen in the lane's INJ_NACKS counter.

Power
-----

The supply pins (VDD and VSS) are on M9. Static IR drop within the tile is
held to 3% per rail (21 mV at TT, 0.70 V), measured from feed points at bump
sites on a 50 µm pitch. The drop of the chip grid and package above those
points adds to it, so the chip's IR budget must allot the tile its 3% and cover
the rest itself.

Estimates from the SRAM model
-----------------------------

The twelve ``fakeregfile_128x64`` macros come with an abstract view only and a
typical-only Liberty view. The figures below rest on them and are estimates.

=========================================  =====================================================
Figure                                     Reason
=========================================  =====================================================
timing of every path to and from an SRAM   the 218 ps read and the 50 ps setup and hold are
                                           typical values, used at every corner with a 10%
                                           derate
hold buffers near the macros and the       they follow from the 50 ps hold
placed cell count
SRAM power and the IR drop                 1.5 mW per macro is an assumed figure
SRAM function in simulation                the behavioural model is the project's own
=========================================  =====================================================

The tile's Liberty view inherits these estimates. The kit has no layout for the
macro, so DRC and LVS check the tile around the macros but not inside them.

Hand-off views
--------------

The views below are produced by ``make handoff`` once the layout is complete,
for both the 1.08 GHz base and the 1.12 GHz revision.

===========  ========  ================================================================
View         Format    Content
===========  ========  ================================================================
layout       GDS       routed tile merged with the standard cells, macros as abstracts
abstract     LEF       outline, pin order with layers and positions, obstructions,
                       supply pins on M9
timing       Liberty   interface timing of the tile at the sign-off corners
netlist      Verilog   gate-level netlist with scan chains stitched and the macros as
                       instances
parasitics   SPEF      extraction of the routed layout
constraints  SDC       ``func`` and ``shift`` modes
===========  ========  ================================================================

The SDC constrains the mesh ports at 65% and the sample bus at 55% of their
periods, which is tighter than the required budgets so that two copies close
against each other. At chip level the abutted paths should be timed as the
register-to-register paths they are, rather than with these port delays. The
routed databases of both revisions and the ECO scripts are handed over with
the views.
