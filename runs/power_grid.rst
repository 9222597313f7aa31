Power grid
==========

Static drop of the third sign-off run
-------------------------------------

The third sign-off run (database of the third routing run, fecda03, with the
ECO stage of a0672ae) read the static drop of both rails over the limit of
3% per rail:

.. code-block:: text

   drop/VDD  3.9939 % (at most 3), 28 mV at u_local_port.g_lane[0].u_eject/u_high/u_macro (50.952, 149.664)
   drop/VSS  8.3777 % (at most 3), 58.6 mV at u_local_port.g_lane[2].u_inject/u_buffer/u_macro (22.232, 18.72)
   Maximum current    : 1.91e-02 A

Both worst points lie on register files. The sign-off run gives each
register file its typical Liberty power (5.96 mW on the workload) plus the
configuration's addend of 1.5 mW, so each draws 7.46 mW (estimate), and the
twelve draw 89.6 of the 139.3 mW. A register file covers 8.36 x 33.6 um, so its
current density is about six times the core's mean. The worst VSS point is
on the south row, 30 um from the nearest VSS bump, because the VSS bumps are
offset by half a pitch and none lies nearer the south edge than y = 50 um.

The drop was split by layer with scripts/grid_drop.tcl, which runs the flow's
own grid analysis on the sign-off database with the sign-off run's instance
powers and feed points (it gives 28.0 and 58.6 mV, as sign-off does). Each
row makes the named layers and cuts nearly ideal (1% of their resistance)
and shows how much of the worst drop they carried. The rows overlap, because
an ideal layer also shortens the paths of the others.

.. list-table::
   :header-rows: 1

   * - Layers made ideal
     - VSS worst drop
     - Carried
   * - none
     - 58.6 mV
     -
   * - M8 and M9
     - 12.8 mV
     - 45.8 mV
   * - M9
     - 22.1 mV
     - 36.5 mV
   * - M8
     - 35.2 mV
     - 23.4 mV
   * - M7 and V7
     - 27.2 mV
     - 31.4 mV
   * - M6 and V6
     - 34.6 mV
     - 24.0 mV
   * - M5 and V5
     - 33.0 mV
     - 25.6 mV
   * - M4 and V4 (register file rails)
     - 53.3 mV
     - 5.3 mV
   * - V7 and V8
     - 55.8 mV
     - 2.8 mV
   * - M1 to M3 and V1 to V3
     - 49.2 mV
     - 9.4 mV

For VDD (28.0 mV), M8 and M9 carried 19.4 mV, M5 and V5 14.7 mV and M4 and V4
4.3 mV. Most of the drop is spreading on the 1.6 um M8 and M9 straps, which
stood on a 10.8 um pitch per net, so that each bump fed one or two straps of
its net. The rest is the climb from a register file's M4 rails to M8. There
the current of a register file entered two M5 straps of each net and ran up
to 10 um along M6 to the next M7 strap of its net.

Grid options
------------

Each option was built on the same database with pdngen after removing the
grid, fed at the points that scripts/bump_sources.tcl derives from its M9
straps (a bump feeds the straps of its net within 8 um of its centre), and
analysed with scripts/grid_drop.tcl. The feed points stand where the plan
puts the bumps. The register-file straps are added by a macro grid, so they
cover the register files only and leave the crossbar's M7 tracks alone.

.. list-table::
   :header-rows: 1

   * - Option
     - VDD
     - VSS
   * - as built: M8 and M9 1.6 um on 10.8 um
     - 28.0 mV (4.00%)
     - 58.6 mV (8.38%)
   * - M8 and M9 2.0 um on 5.6 um
     - 15.2 mV
     - 22.1 mV
   * - M8 and M9 2.0 um on 6.0 um (1 um spacing)
     - 16.8 mV
     - 27.7 mV
   * - 2.0 um on 5.6 um, M7 over the register files
     - 16.5 mV
     - 20.5 mV
   * - 2.0 um on 5.4 um, M7 over the register files
     - 15.5 mV
     - 20.0 mV
   * - 2.0 um on 5.6 um, M5 and M6 over the register files
     - 12.8 mV
     - not connected
   * - 2.0 um on 5.6 um, M5, M6 and M7 over the register files
     - 10.0 mV
     - 17.4 mV
   * - 2.0 um on 5.6 um, M5 and M7 over the register files (chosen)
     - 11.0 mV (1.57%)
     - 17.6 mV (2.51%)

M8 and M9 are at their 2 um width limit. With M6 straps of its own over the
register files, the macro grid cuts the core's M6 straps at every register
file and left VSS without a path from the register files to M8 when M7 was
missing. The chosen grid keeps the core's M6 straps whole, adds M5 straps on a
1.08 um pitch and two M7 straps of each net over every register file, and
joins them to M6 and M8. With the 1.5 mW per register file that the
specification assumes in place of 7.46 mW, the as-built grid gave 9.7 and
21.1 mV and the chosen one 5.7 and 8.8 mV.

Power on the workload
---------------------

The third sign-off run's figures at TT on test=workload:

.. list-table::
   :header-rows: 1

   * - Part
     - Power
   * - register files (estimate)
     - 89.6 mW
   * - sequential cells
     - 20.0 mW
   * - combinational cells
     - 15.0 mW
   * - clock network
     - 14.7 mW
   * - total
     - 139.3 mW

By kind, 99.3 mW is internal, 20.2 mW switching and 1.8 mW leakage. The
activity comes from a run without cell delays, so glitch power is left out.
