First sign-off run
==================

``make signoff ECO_REPAIR=0 SIGNOFF_ARGS=--record`` at 076f25d ran the whole
sign-off on the routed base of 4b9aec1, written through the ECO stage with
its nets renamed and nothing repaired (runs/eco.rst), and then the project's
own checks. The run took 52 minutes on 8 jobs. Its verdict::

    SIGNOFF FAIL houndfish (not signed off): 17 passed; failed: gatesim,
    structure, crossings, routing, power, ir, drc, lvs, slack, clocks,
    electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Passed: lock, design, bench (12 runs), coverage (99.5% of lines, 98.5% of
branches), mutants (28 of 30, 18 of 20), size (71,125 synthesized cells), equiv,
rtl, placement, macros, grid, parasitics, corners, exceptions, constrained,
sdc and goals.

Misses and their causes
-----------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
     - Next step
   * - crossings
     - 9,434 unlisted paths, all between rclk and pclk
     - pclk is rclk/2 with aligned edges, which the configuration did not say
     - ``related_clocks`` added in bc466e7, check passes
   * - structure
     - 2 constant outputs, 24 unread inputs
     - register map: OKAY and SLVERR only, address bits 1:0 ignored, no
       writable field above bit 13
     - three ``[[allow]]`` entries with reasons in bc466e7, check passes
   * - gatesim, power, ir
     - every final-netlist run fails at cycle 5
     - ``scan_out`` is driven by the last flop of each chain, where the
       interface specification drives it 0 in functional mode
     - gate each ``scan_out`` with ``scan_en`` and buffer it in the scan
       stitch (placement stage)
   * - electrical port_buffers
     - 18 scan ports without a buffer
     - the chains are stitched after the flow buffered the ports
     - buffers in the same scan stitch change
   * - routing, lvs
     - one VDD to VSS short on M8 at (15.552, 8.028) um
     - a VSS via stack from M6 to M9 lands an M8 pad under a VDD strap of
       the separate M8 grid
     - place the M8 straps between the M6 strap pairs (floorplan stage)
   * - drc
     - 271 markers of M7.W.2 in 68 of 340 windows
     - the M7 pads of the 1.6 um via stacks from M6 to M9 are wider than
       640 nm
     - narrower via arrays or M7 straps under M9 (floorplan stage)
   * - slack
     - setup -8.8 ps (9 endpoints), hold -5.7 ps (16 endpoints)
     - north mesh input bits, with no ECO repair in this database
     - the repair ECO (runs/eco.rst)
   * - clocks port_skew
     - 52.1 ps against 46.3 ps, 64 of 3,033 port registers
     - port registers at the die edges hang on leaves with long wires
     - not yet diagnosed further
   * - electrical slew
     - 78 pins over 320 ps, worst 449 ps
     - long nets in the crossbar lanes and a few scan inputs
     - repair_design of the repair ECO

The sign-off figures agree with the flow's own final report within a few ps
(setup -8.8 against -3.2 ps, hold -5.7 against -7.1 ps). Sign-off notes that
paths touching the register files are estimates, since their timing view is
typical only, and that one set of RC rules serves both corners.

Changes after the run
---------------------

The fixes that need a new floorplan or placement were made after this run
and checked through placement only, on a trial of their own:

- the power grid (flow/pdn.tcl) now has M7 straps of 0.544 um under the M9
  straps and the M8 straps in the same grid, so that M6 reaches M9 through
  straps of its own net. On the trial floorplan no M7 shape is wider than
  640 nm and no M8 shape of VDD overlaps one of VSS;
- the scan stitch (flow/scan_stitch.tcl) puts a buffer behind each
  ``scan_in`` port and an AND with the scan enable and a buffer in front of
  each ``scan_out`` port, and the scan reordering after the tree keeps them;
- the clock tree hook names its own buffers apart from their nets, so that
  the rename of the ECO stage finds nothing to do.

Routing, the ECO and sign-off have not been run with these changes. The
database that the build folder holds at the time of this record is the one
signed off above, built from 4b9aec1.
