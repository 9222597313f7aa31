Routing
=======

The second clock tree (4b9aec1) was taken through global and detailed
routing, fill and the final report. Timing is repaired once more before
global routing (setup to the 45 ps margin, hold at FF with a 10 ps margin,
with placement parasitics), and the global router then found no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              725254        331032           45.64%             0 /  0 /  0
    M3             1029449        438459           42.59%             0 /  0 /  0
    M4              793611        307546           38.75%             0 /  0 /  0
    M5              797250        205726           25.80%             0 /  0 /  0
    M6              540624        146185           27.04%             0 /  0 /  0
    M7              591945         55324            9.35%             0 /  0 /  0
    Total          4478133       1484272           33.14%             0 /  0 /  0

Timed with global-route parasitics, the block missed setup by 13.9 ps and
hold by 11.6 ps, both on north mesh input bits (``n_data_in`` to
``u_n_port/rx_data``). The setup misses carried two HB4 hold cells where one
was enough (hold slack +43.6 ps at FF on ``rx_data[88]``). These registers
are clocked up to 43 ps before the port's reference register at SS and up to
37 ps after it at FF, because their leaves have long wires, whose delay does
not scale with the corner. So the same path has a narrow hold window at FF
and a narrow setup window at SS, and the placement estimate of the clock tree
put the hold cells on the wrong side of it. The ECO stage therefore starts by
stepping HB cells on failing setup paths down in size while hold after them
keeps 5 ps (tried on the global-route database: 29 steps, setup -13.9 to
-9.4 ps, the rest being ``scan_en`` paths that only the flow's combined
timing of both modes sees).

Detailed routing ran on 12 threads for 1 h 48 min (36 GB) and ended with no
violation after eight iterations (42,782, 9,634, 7,927, 383, 18, 1, 1, 0),
with 862 mm of wire and 1.06 million vias.

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route (4b9aec1)
     - Routed base (4b9aec1)
   * - setup WNS / TNS at SS
     - -13.9 / -105.8 ps (estimate)
     - -3.2 / -3.2 ps, 2 endpoints
   * - hold WNS / TNS at FF
     - -11.6 / -139.3 ps (estimate)
     - -7.1 / -70.9 ps, 16 endpoints
   * - max slew violations
     - 13
     - 78 (worst 449 ps against 320)
   * - cells (without taps and fill)
     - n/a
     - 82,042 (SLVT 18.8%, RVT 43.9%, LVT 37.3%)
   * - utilization
     - n/a
     - 52.3% (46.1% at the floorplan)
   * - rclk mean arrival SS / FF
     - n/a
     - 364.5 / 216.8 ps

The routed base figures are the flow's final report (6_final_summary.txt),
with the extracted SPEF read for both corners and the flow's constraints,
which time capture and shift together. Every remaining setup and hold miss is
on a north mesh input bit. The slew misses are long nets in the crossbar
lanes and a few scan inputs, which the ECO stage's repair_design addresses.

Third routing run (fecda03)
---------------------------

The clock tree and global route of fecda03 (M7 and M8 straps in the core
grid, gated and buffered scan ports) were routed in detail on 12 threads in
2 h 11 min, with no violation after nine iterations (41,883, 8,610, 7,616,
346, 41, 10, 7, 7, 0), 867 mm of wire and 1.06 million vias. The final
report, with both corners' SPEF and the flow's constraints::

    setup WNS slow -22.2 ps
    setup TNS slow -1094.6 ps
    hold WNS fast -6.2 ps
    setup violations 81
    hold violations 13
    cells 82074
    cells SLVT 15553 (18.9%)
    rclk mean arrival slow 360.9 ps

Most setup misses here start at ``scan_en``, which the flow leaves free and
times at the rclk period so that shift paths get hold repair. Sign-off holds
``scan_en`` at 0 in func and times it at 10 ns in shift, so those paths are
not real. With them cut for setup, the same database reads setup -15.5 ps
on one south mesh output bit (``s_data_out[14]``, a weak inverter between its
register and the port buffer) and four north mesh inputs at -3.7 ps or
better, and hold -6.2 ps on 13 data bits of ejection lane 3. The max slew
report lists 184 pins over 320 ps, worst 488 ps, nearly all on select nets
of the crossbar lanes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed base (4b9aec1)
     - Routed base (fecda03)
   * - setup WNS at SS, scan_en cut
     - -3.2 ps
     - -15.5 ps, 5 endpoints
   * - hold WNS at FF
     - -7.1 ps, 16 endpoints
     - -6.2 ps, 13 endpoints
   * - max slew violations
     - 78
     - 184 (worst 488 ps)
   * - cells, SLVT
     - 82,042, 18.8%
     - 82,074, 18.9%
   * - detailed route
     - 1 h 48 min, 8 iterations
     - 2 h 11 min, 9 iterations

Fourth routing run (2f97131)
----------------------------

The rebuild from the floorplan carries the power grid of the Power grid
record, the clock leaf fix of the Clock trees record and slew repair before
routing. Placement repaired slew and load with 20% margins (21 slew and one
load miss, 37 buffers). After the timing repairs of route_prepare.tcl, a first
global route gave the parasitics for a slew repair with a 30% margin:

.. code-block:: text

   [INFO RSZ-0034] Found 124 slew violations.
   [INFO RSZ-0039] Resized 34 instances.
   [INFO RSZ-0038] Inserted 164 buffers in 96 nets.

The slew report on global-route parasitics was empty after it, and the
stage's own global route ended with 0 overflow (1,032 mm). On the same
parasitics, with the slow corner only, setup read -11.4 ps on north mesh
inputs. Detailed routing took 2 h 15 min on 12 threads and ended clean
after eight iterations (42,834, 8,744, 7,218, 341, 29, 3, 3 and 0
violations), with 867 mm of wire and 1,063,318 vias.

The flow's final report reads setup -47.5 ps on the scan enable tree, which
sign-off holds at 0 in func, and hold -10.5 ps at FF on north mesh inputs
and register-file inputs. The hold misses come from capture registers
clocked up to 47 ps after the port's reference register: the level-6 net
above them (``clknet_6_53_0_rclk_regs``) also drives the clock buffers of two
register files 40 um to the west, which slows its eleven leaves. Their data
paths hold only RVT hold buffers, so no data-path swap is left. The ECO stage
therefore gives the leaf buffer and the buffer above it on such a register's
clock path the faster flavour where that helps and adds no failing endpoint.

.. code-block:: text

   [INFO FLW-0955] ECO round 0: 26 swaps for setup, 86 for hold, 0 setup and 32 hold endpoints failing.
   [INFO FLW-0958] ECO: 11 clock buffers swapped to a faster flavour, 0 setup and 1 hold endpoints failing.
   [INFO FLW-0951] ECO: 124 threshold voltage swaps, 0 cells added or resized.

The repaired base reads setup +10.1 ps and hold -0.9 ps in the flow's
report, the hold miss on one read address input of a register file
(estimate). On the flow's SPEF, one corner per session, no signal pin
exceeds 320 ps at SS, TT or FF (178, 70 and 73 before), and the worst clock
pin slew at TT is 34.7 ps (104.8 before).

.. list-table::
   :header-rows: 1

   * - Figure
     - Repaired base (fecda03)
     - Repaired base (2f97131, ECO of cb0b5ac)
   * - setup WNS at SS, flow
     - +11.9 ps
     - +10.1 ps
   * - hold WNS at FF, flow
     - +2.2 ps
     - -0.9 ps, 1 endpoint
   * - signal pins over 320 ps, SS / TT / FF
     - 178 / 70 / 73
     - 0 / 0 / 0
   * - worst clock pin slew at TT
     - 104.8 ps
     - 34.7 ps
   * - cells, utilization, SLVT
     - 82,074, 51.9%, 18.9%
     - 82,474, 52.4%, 18.9%
   * - ECO swaps
     - 150
     - 113 on data paths, 11 on clock buffers
   * - detailed route
     - 2 h 11 min, 9 iterations
     - 2 h 15 min, 8 iterations
