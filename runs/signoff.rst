Sign-off runs
=============

First run
---------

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
~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~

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

With these changes the clock tree stage ended at setup -1.0 ps and hold
-0.9 ps, and global routing found no overflow (the M7 straps take M7 from
591,945 to 547,368 resources, of which 11.2% are used). Detailed routing,
the ECO and sign-off have not been run with these changes. The
signed-off database above, built from 4b9aec1, is kept in the ECO variant of
the build folder, while the base variant now holds the global route of
fecda03.

Worst paths
~~~~~~~~~~~

The worst setup path at SS, from sign-off's timing/func/SS/setup.rpt, with
the launch clock of the input port's reference register and the capture
clock of the mesh input register (delays in ns)::

     0.2884 ^ clkbuf_leaf_28_rclk/Y (BUFx12_ASAP7_75t_L)
     0.3190 ^ g_buffer[5].u_buffer/u_head_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
     0.3910 ^ g_buffer[5].u_buffer/head_data[3]$_DFF_P_/CLK
     0.6019    0.9929 v input external delay
     0.1054    1.1001 v hold15712/Y (HB4xp67_ASAP7_75t_R)
     0.0290    1.1291 v input2055/Y (BUFx2_ASAP7_75t_L)
     0.1053    1.2344 v hold19694/Y (HB4xp67_ASAP7_75t_R)
               1.2344   data arrival time
     1.0278 ^ delaybuf_19_rclk/Y (BUFx12_ASAP7_75t_L)
     1.2742 ^ clkbuf_leaf_237_rclk_regs/Y (BUFx12_ASAP7_75t_L)
     1.2744 ^ u_n_port/rx_data[88]$_DFF_P_/CLK
              -0.0088   slack (VIOLATED)

At FF the same kind of path misses hold, with the reference register now an
ungated one at 0.2029 ns and the input register at 0.2486 ns.

Clock latencies
~~~~~~~~~~~~~~~

A first reading of these two paths put the cause in a gap between the gated
and ungated branches of the rclk tree. The latencies themselves, read later
from the same database and SPEF (OpenSTA, midway between early and late, no
derate), do not bear that out. The registers behind the delay buffers, gated
or not, have the same mean within 10 ps at both corners::

    class                                registers  SS mean  FF mean (ps)
    ungated, behind delaybuf_18/19          5,241    359.8    209.1
    behind a clock gate and delaybuf       11,072    369.6    212.9
    behind a clock gate, before delaybuf      704    320.4    187.5
    mean of all rclk registers                       364.5    210.7

Two separate causes remain:

- port skew: the 64 registers that miss are all data bits of the south port's
  output lane 1 (``u_s_port/g_lane[1].data_q``), which sit behind a clock gate
  that the tree builder hung on the trunk ahead of the delay buffers. They
  arrive 51 to 52 ps before the mean at SS and 28 ps before it at FF. Every
  other mesh port register lies within 30 ps of the mean.
- mesh input window: the launch at the reference register and the capture at
  the input register share little of the tree, so the 5% derate takes about
  37 ps of the window at SS (late launch, early capture) and about 21 ps at
  FF. Hold at FF then needs delay cells on each input, and at SS those cells
  cost 100 ps or more each, which left the nine setup misses.

In the clock tree of fecda03, built from the same placement flow, the gated
branch before the delay buffers holds 128 registers and no mesh port
register, and every one of the 2,184 mesh port registers lies within 30 ps of
the mean at both corners (global route estimate). That tree goes into the
next routed database unchanged. The input window is left to the repair of
the ECO stage.

Second run
----------

``make signoff SIGNOFF_ARGS=--record`` at 457ac05 ran the whole sign-off on the database routed
from fecda03 and repaired by the ECO stage's 150 threshold voltage swaps
(runs/eco.rst), and then the project's own checks. Its verdict::

    SIGNOFF FAIL houndfish (not signed off): 19 passed; failed: gatesim,
    routing, power, ir, drc, lvs, slack, clocks, electrical; not applicable:
    frozen, antenna, rebuilt, levels, faults, record

Most of these fail only on rows of signoff/pending that no longer fail
("nothing fails under the pending row: remove the row"): gatesim (the gated
``scan_out`` passes all 25 runs on both netlists), power, routing and lvs
(no short), drc (no M7.W.2), slack, port skew and port buffers. Those rows
were dropped after the run. The misses that remain:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - ir drop/VDD
     - 3.99% (28 mV) against 3%, at the north row of register files
       (estimate)
   * - ir drop/VSS
     - 8.38% (58.6 mV) against 3%, at the south row of register files
       (estimate)
   * - clocks slew at TT
     - 104.8 ps against 60 ps on 13 of 17,605 clock pins (ejection lane 3's
       output data register)
   * - electrical slew
     - 178 pins over 320 ps at SS, 73 at FF, 70 at TT, worst 488 ps, on the
       select nets of the crossbar lanes

Timing is met in every mode: setup +11.9 ps at SS, hold +0.7 ps at FF (from
timing/func/SS/setup.rpt and timing/func/FF/hold.rpt). The workload gives
139.3 mW (estimate). The own checks passed afterwards: four-state reset on the RTL and
the synthesized netlist with its failing case, scan shift through all 18
chains of the final netlist, and the measurements. The verdict with the
trimmed pending list was not run again at that point.

Third run
---------

A third run (``signoff run``, out folder build/signoff/full2) judged the same
database again, rebuilt by the ECO stage of a0672ae with the same 150 swaps,
against the trimmed pending list::

    SIGNOFF OPEN houndfish (not signed off): 26 passed; open: ir, clocks,
    electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passes, slack with 36 of 36 items and gatesim with all 24
runs, and the record check finds the figures within 2% of runs/signoff.csv.
The figures are those of the second run: setup +11.9 ps at SS, hold +0.7 ps
at FF, port register skew 41.8 ps, 139.3 mW and an IR drop of 3.99% on VDD
and 8.38% on VSS.

The power and IR figures are estimates. The power check notes::

    the power of fakeregfile_128x64 is only what Liberty and power.macro_mw
    state, if anything, so power and IR drop are estimates

Each register file draws 5.96 mW from its typical Liberty view in this run
(power/instances.tsv), and the 1.5 mW of ``macro_mw`` is added to that, so
the analysis takes 7.46 mW per register file and 89.6 mW for the twelve, out
of 139.3 mW. The IR drop is computed at that power, not at 1.5 mW per
register file as the specification assumes. The worst slack of paths into and
out of the register files is not reported by the run, since none of its
worst paths touches them.

Fourth run
----------

The fourth run (``signoff run --record``, out folder build/signoff/full)
judged the closure rebuild: the database of the fourth routing run
(2f97131) repaired by the ECO stage of 325aad7, with the bench of 325aad7::

    SIGNOFF FAIL houndfish (not signed off): 27 passed; failed: clocks;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

The three classes that the third run left open now pass. The only miss is
the port register skew of ``rclk`` at SS::

    fail port_skew/func/SS/rclk: 0.054081 ns (at most 0.046296),
    u_local_port.g_lane[3].u_inject/beat_data[0]$_DFF_P_/CLK at 0.3153,
    mean 0.3694; 115 of 3026 port registers over

At TT (39.2 ps) and FF (31.3 ps) it is within the limit. It was 41.8 ps on
the third run's database. The rebuilt tree spreads ``rclk`` over 90.9 ps at SS
against 70.7 ps (Clock trees, Insertion spread), and the earliest port
registers hang on the gated beat clock of injection lane 3, whose leaf buffer
was moved to its sinks by the leaf fix. It stands in signoff/pending. The
pending list held no row when the run started, so the verdict is FAIL and
not OPEN.

.. list-table::
   :header-rows: 1

   * - Figure
     - Third run
     - Fourth run
   * - setup WNS at SS (func)
     - +11.9 ps
     - +10.4 ps
   * - hold WNS at FF (func)
     - +0.7 ps
     - +1.1 ps
   * - signal pins over 320 ps
     - 178 (worst 488 ps)
     - 0 (worst 319.2 ps at SS)
   * - clock pin slew at TT
     - 104.8 ps on 13 pins
     - 35.0 ps
   * - port register skew, rclk at SS
     - 41.8 ps
     - 54.1 ps (limit 46.3 ps)
   * - static drop, VDD / VSS (estimate)
     - 3.99% / 8.38%
     - 1.58% / 2.53% (11.1 / 17.7 mV)
   * - power on the workload at TT (estimate)
     - 139.3 mW
     - 139.5 mW
   * - placed cells, utilization
     - 83,242, 52.4%
     - 83,642, 52.6%
   * - wire, vias
     - 864.7 mm, 1,055,796
     - 867.0 mm, 1,063,318
   * - lines, branches covered
     - 99.5%, 98.5%
     - 99.7%, 98.8%
   * - gatesim
     - 24 of 24
     - 24 of 24

The power splits into 89.6 mW for the register files (estimate), 19.9 mW
sequential, 15.3 mW combinational and 14.7 mW in the clock network; 99.5 mW
is internal, 20.3 mW switching and 1.8 mW leakage. The drop figures are
computed at 7.46 mW per register file, as in the third run. The DRC deck
ran on 68 of 340 windows and found no marker outside the 18 rules that stock
blocks break too.

The project's own checks passed on the same database (``make checks
checks-bad checks-revision check-pin-order check-pin-order-bad``): the
four-state run on the RTL and the final netlist, all 18 chains shifting on
the final netlist, the measurements (starting utilization 46.2%, SLVT 18.6%,
worst port pair N to S 506.2 of 898.1 ps), the pin order as committed, and
each failing case.

Fifth run
---------

The fifth run (``signoff run signoff/houndfish.toml -j 8 --record``, out
folder build/signoff/full, from a clean clone of c5d2ace whose build/ kept the
stages with unchanged inputs) judged the closure rebuild's routed base (the
fourth routing run, 2f97131) repaired by the ECO stage of c5d2ace, which adds
the port register skew step (ECO on the routed base, Port register skew). The
ECO database that 3f76fe6 and later build is byte-identical to it::

    SIGNOFF PASS houndfish: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The pending list was empty. The clocks item that failed the fourth run::

    port_skew/func/SS/rclk 0.039561 ns (at most 0.046296),
    u_local_port.g_lane[0].u_inject/beat_data[43]$_DFF_P_/CLK at 0.33,
    mean 0.3696; 0 of 3026 port registers over

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth run
     - Fifth run
   * - setup WNS at SS (func)
     - +10.4 ps
     - +10.4 ps
   * - hold WNS at FF (func)
     - +1.1 ps
     - +1.3 ps
   * - port register skew, rclk at SS / TT / FF
     - 54.1 / 39.2 / 31.3 ps
     - 39.6 / 30.1 / 26.2 ps (limit 46.3 ps)
   * - clock pin slew at TT
     - 35.0 ps
     - 35.0 ps
   * - signal pins over 320 ps
     - 0 (worst 319.2 ps at SS)
     - 0 (worst 319.2 ps at SS)
   * - static drop, VDD / VSS (estimate)
     - 1.58% / 2.53%
     - 1.58% / 2.52% (11.1 / 17.6 mV)
   * - power on the workload at TT (estimate)
     - 139.5 mW
     - 139.5 mW
   * - placed cells, utilization
     - 83,642, 52.6%
     - 83,642, 52.6%
   * - wire, vias
     - 867.0 mm, 1,063,318
     - 867.0 mm, 1,063,318
   * - gatesim, mutants, coverage
     - 24 of 24; 28 of 30, 18 of 20; 99.7%, 98.8%
     - 24 of 24; 28 of 30, 18 of 20; 99.7%, 98.8%

The power splits into 89.6 mW for the register files (estimate), 19.9 mW
sequential, 15.3 mW combinational and 14.7 mW in the clock network; 99.5 mW
is internal, 20.3 mW switching and 1.8 mW leakage. runs/signoff.csv holds the
run's 17 figures.

The revision's fifth run (``signoff run signoff/houndfish_revision.toml -j 7
--record``, out folder build/signoff/revision_full, at ce9758f) judged
``make revision`` on that base as built at 3f76fe6 (157 threshold voltage
swaps on data paths, none on the clock tree)::

    SIGNOFF PASS houndfish-revision: 29 passed; not applicable: antenna,
    rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision, fourth run
     - Revision, fifth run
   * - setup WNS at SS (func), at 892.9 ps
     - +10.7 ps
     - +10.1 ps
   * - hold WNS at FF (func)
     - +1.1 ps
     - +1.3 ps
   * - port register skew, rclk at SS (limit 44.6 ps)
     - 54.1 ps
     - 39.6 ps (30.1 at TT, 26.2 at FF)
   * - frozen
     - 11 of 11, 0 changes
     - 11 of 11, 0 changes
   * - goals
     - 10 of 10
     - 10 of 10 (changed_cells_pct 0.1877: 157 resized of 83,642)
   * - static drop, VDD / VSS (estimate)
     - 1.63% / 2.61%
     - 1.63% / 2.59% (11.4 / 18.1 mV)
   * - power on the workload at TT (estimate)
     - 143.7 mW
     - 143.7 mW
   * - signal slew, clock slew at TT
     - 0 over (319.2 ps), 35.0 ps
     - 0 over (319.2 ps), 35.0 ps

The project's own checks passed on both final databases (``make checks
checks-bad checks-revision check-pin-order check-pin-order-bad``, the same
commands as ``make signoff``): the four-state run on the RTL and both final
netlists (111 control output bits known), all 18 chains shifting on both,
the measurements (base: starting utilization 46.2%, SLVT 18.6%, 15,578 of
83,642, worst port pair N to S 506.2 of 898.1 ps; revision: SLVT 18.7%,
15,634 of 83,642, worst pair N to S 496.3 of 865.1 ps), the pin order as
committed (3,578 pins), and each failing case.

The two runs and the checks were started by hand from a clean clone, with
the commands that ``make signoff`` runs, because the first ``make signoff``
was given ``--record --release`` together, which signoff refuses ("CI and
releases compare figures with the record; write it in a run of your own").
The clone's build/ was the kept build folder, whose stages up to the routed
base (the fourth routing run) had unchanged inputs. The base's ECO stage was
built at c5d2ace as a test variant and copied to the ``eco`` variant with its
content stamp; at 3f76fe6 it was built again as another variant, which gave
the same database, DEF and netlist byte for byte, and the revision was built
on that.

``make handoff`` then wrote the views of both steppings from these databases
and the fifth runs' extraction (build/handoff/base and build/handoff/revision:
GDS, LEF, netlist, Liberty at SS and FF, SPEF at SS, TT and FF, SDC for
``func`` and ``shift``). Each written SDC read back in a fresh session with
its periods (base ``func``: rclk 925.926, pclk 1,851.852, sclk 1,017.253 ps;
revision ``func``: rclk 892.857, pclk 1,785.714 ps; ``shift``: 10,000 ps).
The Liberty views differ by corner as they should: the clock-to-output of
``n_data_out[20]`` starts its table at 555.2 ps at SS and 313.9 ps at FF in
both steppings.

Release runs
------------

``make release`` at db5eefe ran ``signoff run --release`` on both
configurations side by side (``-j 7`` each, out folders
build/signoff/release and build/signoff/release_revision), on the same
databases as the fifth runs and against the record that they wrote::

    SIGNOFF PASS houndfish: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults
    SIGNOFF PASS houndfish-revision: 30 passed; not applicable: antenna,
    rebuilt, levels, faults

The record check passed in both (19 and 20 figures within 2% of
runs/signoff.csv), and every other check as in the fifth runs.
