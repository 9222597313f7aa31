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

The die is 197.325 µm wide and 168.326 µm tall, with its core at (2.052,
2.160) to (195.318, 166.320) µm. These figures and the pin positions below are
measured on the routed and repaired database that the third sign-off run
judged (third routing run of fecda03, ECO stage of a0672ae), and the LEF view
gives the same outline. Copies are stepped at the die's width and height, all
in R0.

Each mesh pin faces its partner at the same coordinate and on the same layer on
the opposite edge. ``e_data_out[i]`` sits at the y of ``w_data_in[i]``, so it
meets the east neighbour's ``w_data_in[i]`` at the common edge, and the same
holds for every other mesh signal and for ``n_`` against ``s_``.
``sb_data_in[i]`` on the north edge sits at the x of ``sb_data_out[i]`` on the
south edge, so the sample bus passes straight down a column of tiles.

Pins are counted from 1 along each edge, from bottom to top on the west and
east edges and from left to right on the north and south edges. Positions are
pin centres from the lower left corner of the die.

=====  ======  =========================  =====  ========================  ==============
Edge   Layers  Group                      Pins   Pin centres (µm)          Order
=====  ======  =========================  =====  ========================  ==============
west   M4, M6  stream lanes 2 and 3       294    y = 2.192 to 35.724       1 to 294
west   M4, M6  AXI4-Lite                  106    y = 35.856 to 49.788      295 to 400
west   M4, M6  clocks, resets and test    44     y = 49.936 to 55.596      401 to 444
west   M4, M6  west mesh port             580    y = 55.760 to 132.636     445 to 1,024
west   M4, M6  stream lanes 0 and 1       294    y = 132.752 to 166.284    1,025 to 1,318
east   M4, M6  east mesh port             580    y = 55.760 to 132.636     1 to 580
north  M5, M7  ``sb_data_in``             260    x = 68.124 to 98.000      1 to 260
north  M5, M7  north mesh port            580    x = 102.156 to 195.216    261 to 840
south  M5, M7  ``sb_data_out``            260    x = 68.124 to 98.000      1 to 260
south  M5, M7  south mesh port            580    x = 102.156 to 195.216    261 to 840
=====  ======  =========================  =====  ========================  ==============

``make pin-order`` lists all 3,578 signal pins with their edge, order, layer
and centre, one pin a line, from the final database. The copy in doc/ was
written from the database above, and ``make check-pin-order`` compares a new
listing with it. VDD and VSS are not in the list, because each is 18 straps on
M9 across the core. The pitches are derived in the Houndfish-RTR design plan,
Floorplan.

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

The mean clock arrival at the tile's registers (insertion delay from the
clock pin, sign-off's extraction, ``func`` mode) of release 1.1.3, the same
in both steppings because the revision changes no clock cell (release run
of 1.1.3, sign-off of each stepping):

=========  ==========  ==========  ==========
Clock      SS          TT          FF
=========  ==========  ==========  ==========
``rclk``   325.3 ps    246.5 ps    204.7 ps
``pclk``   341.4 ps    239.4 ps    181.2 ps
``sclk``   132.4 ps    97.8 ps     80.2 ps
=========  ==========  ==========  ==========

Release 1.1.2 had 309.9 ps of ``rclk`` insertion at SS and 195.0 ps at FF,
release 1.1.1 311.1 and 196.5 ps, release 1.1 324.6 and 204.9 ps,
and release 1.0 369.5 and 219.0 ps on its routed base before the ECO
stage. The chip's clock distribution balances
the tile's clock pins against these figures, and the Liberty views of
``make handoff`` carry them in their clock-to-output and setup and hold
tables.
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

Estimates from the register-file model
--------------------------------------

The twelve ``fakeregfile_128x64`` register files come with an abstract view and
a typical-only Liberty view, which serve every corner, and their simulation
model is the project's own. Every figure that rests on them is an estimate,
and is marked (estimate) where the README and the run records quote it.
Values are from the third sign-off run (a0672ae) unless another run is named.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Figure
     - What it rests on
     - Values
   * - slack of paths into and out of the register files, at SS and FF, in
       the base and in the revision
     - the typical 218 ps read and 50 ps setup and hold, with a 10% derate
       (240 ps read at SS, 196 ps at FF)
     - inside the sign-off slack of +11.9 ps (setup) and +0.7 ps (hold), whose
       worst paths do not touch a register file
   * - timing at the register files' clock pins
     - the pin capacitance and the minimum period of the typical view, which
       set the arrival and slew at ``rclk`` of each register file
     - minimum period met with 768.9 ps to spare, clock pins 9.7 ps to
       33.8 ps behind the ``rclk`` mean at FF (second tree, 4b9aec1)
   * - hold buffers in front of the register files, and the placed cell count
     - the 50 ps hold
     - 83,242 placed cells
   * - power of the register files and of the tile
     - 5.96 mW per register file from the typical view, to which sign-off adds
       the specification's 1.5 mW, so each draws 7.46 mW
     - 89.6 mW for the twelve, of 139.3 mW on the workload at TT
   * - static IR drop
     - the power above, concentrated under the two rows of register files
     - 3.99% on VDD and 8.38% on VSS
   * - function in simulation
     - the project's behavioural model
     - every bench and gate-level run

Note that the IR drop is analysed at 7.46 mW per register file, not at the
1.5 mW that the specification assumes, because sign-off adds the assumed
figure to the power of the typical view. The tile's Liberty view inherits the
timing estimates. The kit has no layout for the macro, so DRC and LVS check
the tile around the register files but not inside them.

Hand-off views
--------------

``make handoff`` writes the views of both steppings, each from its own final
database and constraints and into a folder of its own.

=========  ========  ============================  ===============================  ================================
Stepping   ``rclk``  Folder                        Constraints                      Parasitics
=========  ========  ============================  ===============================  ================================
base       1.08 GHz  ``build/handoff/base``        the project's SDC                sign-off run in
                                                                                    ``build/signoff/full``
revision   1.12 GHz  ``build/handoff/revision``    the SDC with the revision's      sign-off run in
                                                   periods (892.857 ps and          ``build/signoff/revision_full``
                                                   1,785.714 ps)
=========  ========  ============================  ===============================  ================================

Each folder holds the files below.

.. list-table::
   :header-rows: 1
   :widths: 28 37 35

   * - File
     - Content
     - How it is made
   * - ``houndfish.gds``
     - routed tile merged with the standard cells, macros as abstracts
     - copy of the stepping's final GDS
   * - ``houndfish.lef``
     - outline, pins with their layers and positions, obstructions, supply
       pins on M9
     - ``write_abstract_lef`` on the final database
   * - ``houndfish.v``
     - gate-level netlist with the scan chains stitched and the macros as
       instances, without fill, tap and decap cells
     - ``write_verilog`` on the final database
   * - ``houndfish_slow.lib``, ``houndfish_fast.lib``
     - interface timing of the tile in the ``func`` mode at SS and at FF
     - ``write_timing_model`` on the final database and the flow's
       extraction, in a session of its own for each corner
   * - ``houndfish_SS.spef``, ``houndfish_FF.spef``, ``houndfish_TT.spef``
     - parasitics of the routed layout at each sign-off corner
     - copies of the sign-off run's extraction
   * - ``houndfish_func.sdc``, ``houndfish_shift.sdc``
     - constraints of each mode in plain SDC
     - the stepping's SDC read with the final database, the flow's extraction
       at SS and FF and the tree built, then ``write_sdc``, in a session of
       its own for each mode

The pin order is the same for both steppings, and ``make pin-order`` writes
it once into ``build/handoff``.

Each Liberty view is written with only its own corner loaded, because with
both loaded the fast view took the slow clock-to-output delays. The views are
written without the SDC's driving cell on the inputs, so the chip timing
supplies the input transitions from its own drivers.

The SPEF files are the extraction that sign-off times the stepping with,
made with the kit's extraction rules and the via resistances of the sign-off
IR check. ASAP7 has one set of rules, so the three files hold the same values.
``make handoff`` stops with a message when one of them is missing, so
``make signoff`` must have run on the same databases first. It also stops when
the ``*DESIGN`` line of a file does not name the design of the database.

The SDC files are written by OpenSTA from the constraints as read, so they
need none of the project's Tcl and no mode variable. Every port delay is given
port by port against the clock pin of the register nearest the mean arrival
of its clock at both corners (``-reference_pin``), and the clocks are
propagated. Times are in ps and loads in fF, as the first line states. The
``func`` file holds ``scan_en`` and ``test_mode`` at 0, and the ``shift`` file
holds them at 1 with every clock at 100 MHz. Each file is read back with the
netlist view alone in a fresh session, where it must give no message and the
clock periods of the stepping's SDC.

The SDC constrains the mesh ports at 65% and the sample bus at 55% of their
periods, which is tighter than the required budgets so that two copies close
against each other. At chip level the abutted paths should be timed as the
register-to-register paths they are, rather than with these port delays. The
routed databases of both revisions and the ECO scripts are handed over with
the views.
