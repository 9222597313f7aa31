# Houndfish-RTR

Houndfish-RTR is the circuit-switched mesh router tile of a baseband chip's
six-by-six DSP cluster mesh, as an ASAP7 block (`houndfish`) at 1.08 GHz, with
a 1.12 GHz revision made by a timing ECO on the routed database. Each
tile abuts copies of itself on four edges. A single-flit reserve packet sets up
a circuit hop by hop (routed X then Y), the destination's acknowledgment commits
it, and data then streams without headers on four 64-bit lanes per link under
credits, 256 bits per cycle per direction. The tile also holds the local stream
port (four injection and four ejection AXI4-Stream lanes behind twelve
`fakeregfile_128x64` register files), an AXI4-Lite register block and one
pipeline stage of the 260-bit fronthaul sample bus on its own clock.

<img src="runs/images/route_layout.png" width="360" alt="routed tile, M4 to M7 and the M9 straps">

The routed and repaired tile of the closure rebuild (routed from 2f97131,
ECO stage of 325aad7; the later ECO stages swap threshold voltages only and
change no wire): M4 in blue, M5 in green, M6 in orange, M7 in red (the
crossbar's vertical bundles in the centre, the grid's straps on a 10.8 um
pitch and the denser straps over the two rows of register files) and the M9
supply straps in grey. runs/images/place_units.png shows the placement by
unit, with the register files in two rows on the north and south edges.

## Release 1.0

Release 1.0 is commit 6505e0e on main and delivers both steppings signed
off. Its figures come from the fifth sign-off runs (base at c5d2ace, revision
of 3f76fe6 judged at ce9758f), and `make release` at db5eefe gave:

    SIGNOFF PASS houndfish: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS houndfish-revision: 30 passed; not applicable: antenna, rebuilt, levels, faults

Rebuild from a clean checkout of 6505e0e, or of any later commit on main
until release 1.1 (flow/ and runs/signoff.csv are unchanged since):
`make signoff SIGNOFF_ARGS=--record`, then `make release`. The first builds
both steppings to GDS (about 3 h 30 min to the repaired base on the machine
of the records, detailed routing pinned to 12 threads; a rebuild elsewhere
took 4 h 40 min for detailed routing alone) and runs both sign-offs and the
own checks; the second runs the release bars of both. The figures of 1.0
come from a build/ that kept the routed stages of an earlier run; a
`make signoff` from an empty build/ has not been run to the end for 1.0.

## Release 1.1: clock trees (release run in progress, not released)

Release 1.1 is to rebuild the clock trees of the base in the clock-tree stage
itself, shorter, balanced and at lower clock power, and the 1.12 GHz
revision on them, with RTL, placement, outline, pins, macros and grid as
released. It is not released: 1.0 stays the release, and `make signoff` and
`make release` on main build and judge 1.0. The flow of 1.1 is kept as
runs/clock_tree_1.1.patch, the `git diff` of the release run's flow/,
scripts/ and Makefile against this commit (`git apply runs/clock_tree_1.1.patch` gives
it); the run record Clock trees (Release 1.1) holds the diagnosis of the 1.0
tree, the plan, the trials, the stage runs, the hold work after the tree and
the release run.

The release run is `make signoff SIGNOFF_ARGS=--record JOBS=12` from an
empty build/ with the patch applied. Its first two parts (earlier commits)
built the base and stopped in the ECO stage's route, which kept the routed
wires and stopped with DRT-1231 on flops that the ECO had not changed. The
machine's build cache was then cleared, with the kept build/ and the copy
of 1.0's databases, and the run started again from an empty build/ at this
commit's patch (Clock trees, Release 1.1: release run again from an empty
build/): `make final`, then `make signoff SIGNOFF_ARGS=--record JOBS=12` on
the same build/. The base came out as before to the figure (same global
route figures, same eight detailed-route iterations, 868,470 um of wire).
The ECO stage now routes the whole die again when it adds cells: in its
second attempt the route converged, but that result failed sign-off's drc,
lvs, routing and electrical checks, because the stage had extracted the
routed die in its own session, which encoded every wire again without the
router's patches, and because the fresh route raised scan enable slew 11%
over the limit. With the extraction in a session of its own and slew
repaired with a 20% margin before the route, the third attempt routed clean
in 1 h 22 min and its sign-off gave SIGNOFF PASS houndfish (28 passed); the
revision built from it gave SIGNOFF PASS houndfish-revision (29 passed),
with setup +9.2 ps, 0.8 ps short of the target of +10 ps (1.0: +10.1 ps).
`make signoff` ended with the project's own checks passing on both (pin
order unchanged, 3,578 pins); `make release` and `make handoff` were not
run, and the revision's setup misses its target, so 1.1 is not released.

State of release 1.1's targets. Rows marked `base11b` come from the stage
runs of a3d38e6, whose tree the release run rebuilt unchanged; figures at
SS and FF there come from sign-off's extraction of that base read by
scripts/clock_tree_report.tcl. Rows marked base sign-off come from the
sign-off of the base in the release run (`make signoff`, third attempt of
the ECO stage, at runs/clock_tree_1.1.patch as committed here).

| Target of 1.1 | 1.0 | 1.1, figure | Run | State |
|---|---|---|---|---|
| SIGNOFF PASS, both steppings | PASS (6505e0e) | SIGNOFF PASS houndfish (28 passed) and SIGNOFF PASS houndfish-revision (29 passed, frozen 11 of 11) | release run, ECO third attempt | met |
| ECO stage changes no clock-tree cell | 26 swaps | 0 in the base (49 swaps, 37 slew buffers, 68 hold buffers and 2 delay cells on data paths) and 0 in the revision (96 swaps) | release run | met |
| port register skew within 44.6 ps at SS from the tree as built | 54.2 ps before the mean unrepaired, 39.6 ps after the ECO swaps | 18.1 ps at SS in both steppings (sign-off clocks check, 22 of 22; clock slew 33.4 ps) | release run, both sign-offs | met |
| `rclk` gated and free branches within 5 ps at SS | +16.4 ps | -1.5 ps | routed `base11b` | met |
| `rclk` spread at most 50 ps at SS | 90.9 ps | 34.0 ps | routed `base11b` | met |
| mean `rclk` insertion below 1.0's unrepaired, SS / FF | 369.5 / 219.0 ps | 324.6 / 204.9 ps (sign-off) | release run, ECO third attempt, base sign-off | met |
| `pclk`, `sclk` reported | 379.7, 151.5 ps at SS | 342.9, 135.4 ps at SS; 180.1, 82.7 ps at FF | release run, base sign-off | reported |
| clock power at most 12.5 mW, workload at TT | 14.70 mW | 10.93 mW (sign-off power check) | release run, base sign-off | met (base) |
| total power at most 1.0's | 139.49 mW (base), 143.7 mW (revision) | 135.62 mW (base), 139.69 mW (revision), estimates | release run, both sign-offs | met |
| setup at SS at least +10 ps | +10.4 ps (base), +10.1 ps (revision) | +10.8 ps (base, func); +9.2 ps at 892.9 ps (revision) | release run, both sign-offs | met (base); revision missed by 0.8 ps (first attempt on the release run; the revision keeps to swaps, 96 made) |
| hold at FF at least +1.3 ps | +1.3 ps (sign-off) | +7.0 ps in both steppings | release run, both sign-offs | met |
| hold at FF at least +5 ps on global-route parasitics before detailed routing | -20.2 ps | +9.5 ps (`base11b`: -0.5 ps) | release run, global route | met |
| hold buffers, cells, area against 1.0 | 4,415 HB hold cells, 82,474 cells besides taps and fill, 13,089.7 um2 of those cells (repaired base, same count) | 3,878, 79,823, 12,656.8 um2 | release run, ECO third attempt | reported |
| SLVT at most 32%, changed share at most 4% (revision) | 18.6%, 0.19% | 19.0% in both steppings (flow's report); changed share 0.12% | release run, revision sign-off | met |
| everything else as released (IR, slew, DRC, LVS, gate-level, coverage, mutants, pins) | pass | IR 2.46% (base), 2.54% (revision); electrical, drc, lvs, routing, gatesim, coverage, mutants pass; own checks and doc/pin_order.txt (3,578 pins) pass | release run, both sign-offs and `make signoff`'s own checks | met |
| `make signoff` from an empty build/, `make release`, `make handoff` | not run to the end from an empty build/ | from an empty build/ (`make final`, then `make signoff`): both sign-offs PASS, own checks and pin order pass; `make release` and `make handoff` not run | release run again from an empty build/ | open |

The 1.0 figures of this table are those of the rebuild of 6505e0e on this
machine (unrepaired base, `make eco ECO_REPAIR=0`, and its sign-off
extraction and power check), which match the records of 1.0. The layout of
the signed-off 1.1 base of the release run (same colours as above) is
runs/images/route_layout_1.1.png.

Rebuild commands: release 1.0 as above. Release 1.1's run: on a clean
checkout of this commit, `git apply runs/clock_tree_1.1.patch`, then
`make signoff SIGNOFF_ARGS=--record JOBS=12` (detailed routing pinned to 12
threads), `make release` and `make handoff`.


## Targets and results

Each row is a target of the specification or a limit of the sign-off
configuration, with the newest measured figure and the run and commit that
gave it. Figures marked (estimate) rest on the abstract, typical-only model of
the register files (Houndfish-RTR integration notes, Estimates from the
register-file model). Older figures stand in the table of runs in runs/.

| Target | Specification | 1.08 GHz base | Run | 1.12 GHz revision | Run |
|---|---|---|---|---|---|
| setup at SS, every mode | slack at least 0 | +10.4 ps | fifth sign-off run, c5d2ace | +10.1 ps at 892.9 ps | revision sign-off, ce9758f |
| hold at FF, every mode | slack at least 0 | +1.3 ps | fifth sign-off run, c5d2ace | +1.3 ps | revision sign-off, ce9758f |
| clock relations | `pclk` = `rclk`/2 synchronous, `sclk` asynchronous | 0 unlisted crossings | fifth sign-off run, c5d2ace | 0 unlisted crossings | revision sign-off, ce9758f |
| port delays | mesh 35%, stream port 45%, AXI4-Lite 50%, sample bus 45% | met: output setup +74.2 ps, output hold +55.8 ps at SS | fifth sign-off run, c5d2ace | met: output setup +62.6 ps, output hold +55.8 ps at SS | revision sign-off, ce9758f |
| port paths of two abutting copies | within one period | worst pair N to S, 506.2 of 898.1 ps | `make measure`, c5d2ace | worst pair N to S, 496.3 of 865.1 ps | `make checks-revision`, 3f76fe6 |
| port register skew, `rclk` | at most 5% of the period (46.3 ps; 44.6 ps in the revision) | 39.6 ps at SS, 30.1 ps at TT, 26.2 ps at FF | fifth sign-off run, c5d2ace | 39.6 ps at SS, 30.1 ps at TT, 26.2 ps at FF | revision sign-off, ce9758f |
| data word per hop, lane buffer empty | at most 4 cycles | 4 | bench, fifth sign-off run, c5d2ace | 4 | revision sign-off, ce9758f |
| reserve packet per hop | at most 4 cycles | 4 | bench, fifth sign-off run, c5d2ace | 4 | revision sign-off, ce9758f |
| sample bus | exactly 1 `sclk` cycle | 1 | bench, fifth sign-off run, c5d2ace | 1 | revision sign-off, ce9758f |
| link throughput, one output link | 256 bits per cycle | 256 | bench, fifth sign-off run, c5d2ace | 256 | revision sign-off, ce9758f |
| modes | functional, and scan shift at 100 MHz | shift setup +5,474 ps at SS, hold +1.3 ps at FF | fifth sign-off run, c5d2ace | shift setup +5,474 ps at SS, hold +1.3 ps at FF | revision sign-off, ce9758f |
| full scan | every flop on a chain | 18 chains shift on the final netlist | `make checks`, c5d2ace | 18 chains shift | `make checks-revision`, 3f76fe6 |
| SLVT share | at most 32% of cells | 18.6% (15,578 of 83,642) | `make measure`, c5d2ace | 18.7% (15,634 of 83,642) | `make checks-revision`, 3f76fe6 |
| outline aspect | within 1.2 | 1.17 (die 197.325 x 168.326 um) | fifth sign-off run, c5d2ace | outline frozen | revision sign-off, ce9758f |
| die area, locked at RTL freeze | 33,150 to 33,215 um2 | 33,214.9 um2 | fifth sign-off run, c5d2ace | outline frozen | revision sign-off, ce9758f |
| starting utilization | 46% | 46.2% | `make measure`, c5d2ace | outline frozen | revision sign-off, ce9758f |
| pin sides and mirroring | mesh ports on their own edges and mirrored, stream port and AXI4-Lite west, sample bus in north and out south | 3,578 pins on their edges, 1,420 mirrored pairs, as in doc/pin_order.txt | `make check-pin-order`, c5d2ace | pins and pin order frozen | revision sign-off, ce9758f |
| layers | signals on M1 to M7, power on M8 and M9 | no signal wire above M7 | fifth sign-off run, c5d2ace | V7 to M9 frozen | revision sign-off, ce9758f |
| static IR drop (estimate) | at most 3% per rail at 1.5 mW per SRAM | VDD 1.58%, VSS 2.52% at 7.46 mW per register file | fifth sign-off run, c5d2ace | VDD 1.63%, VSS 2.59% | revision sign-off, ce9758f |
| changed instances | at most 4% in the revision |  |  | 157 swaps, 0 added, removed or moved: 0.19% of 83,642 cells | revision sign-off, ce9758f |
| cells | about 50,000 placed, at most 100,000 (locked) | 71,125 synthesized, 83,642 placed | fifth sign-off run, c5d2ace | 83,642 placed, none added | revision sign-off, ce9758f |
| signal slew | at most 320 ps | 0 pins over, worst 319.2 ps at SS | fifth sign-off run, c5d2ace | 0 pins over, worst 319.2 ps at SS | revision sign-off, ce9758f |
| clock slew at TT | at most 60 ps | 35.0 ps | fifth sign-off run, c5d2ace | 35.0 ps | revision sign-off, ce9758f |
| DRC, LVS and routing | no class of error beyond a stock block's | pass | fifth sign-off run, c5d2ace | pass | revision sign-off, ce9758f |
| gate-level bench | every run passes on both netlists | 24 of 24 | fifth sign-off run, c5d2ace | 24 of 24 | revision sign-off, ce9758f |
| coverage | 90% of lines and of branches | 99.7% and 98.8% | fifth sign-off run, c5d2ace | 99.7% and 98.8% | revision sign-off, ce9758f |
| mutants | 85% of all, 70% of control | 28 of 30, 18 of 20 | fifth sign-off run, c5d2ace | 28 of 30, 18 of 20 | revision sign-off, ce9758f |
| power, workload at TT (estimate) | none given | 139.5 mW | fifth sign-off run, c5d2ace | 143.7 mW | revision sign-off, ce9758f |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks pass | fifth sign-off run, c5d2ace | SIGNOFF PASS, 29 checks pass (frozen and goals among them) | revision sign-off, ce9758f |

The fifth sign-off run judged the routed base of the fourth routing run
(2f97131, the closure rebuild) repaired by the ECO stage of c5d2ace; the ECO
stage of 3f76fe6 and later builds the same database byte for byte. The
revision's run judged `make revision` of 3f76fe6 on that database, with the
checkout of ce9758f.

## Closed and open

Both steppings are signed off. The fifth sign-off runs gave SIGNOFF PASS for
`houndfish` (28 checks pass) and for `houndfish-revision` (29 checks pass,
frozen and goals among them), with an empty pending list, and the project's
own checks pass on both final databases (Sign-off runs, Fifth run). The
release bars pass for both (`make release`, Sign-off runs, Release runs).
These runs were made from a clean clone whose build/ kept the stages with
unchanged inputs, so the routed base is that of the fourth routing run; a
`make signoff` from an empty build/ (about 6 h with both sign-offs) was not
run for this release.

Closed: the interface specification and the plan, the design review table
(R1 to R23), the protocol model (`make model`, three sizes pass), the full RTL
at `LANES` = 4, frozen at 7a3650c, the reference model and self-checking
testbench (twelve runs, with the eleven sequences of R13 to R23 inside them),
constraints for `func` and `shift`, the flow from synthesis through detailed
routing, fill and GDS with 18 scan chains, three clock trees and the power
grid to M9, the ECO stage, the hand-off views of both steppings and the pin
order, and the project's own checks with their failing cases. On the rebuilt
base: static drop 1.58% and 2.52% per rail (Power grid), no signal slew over
320 ps at any corner, 35.0 ps of clock slew at TT (Routing, Fourth routing
run), and a port register skew of 39.6 ps at SS (ECO on the routed base, Port
register skew), where the fourth run had 54.1 ps. The 1.12 GHz revision
changes 157 cells by threshold voltage swaps (0.19%), keeps the base's clock
tree, placement and the supply layers V7 to M9, and meets setup by +10.1 ps
at 892.9 ps.

Open:

- release 1.1 (clock trees rebuilt in the clock-tree stage) is in progress
  and not released; see Release 1.1 above for each target's state. Its
  release run from an empty build/ reached the base's ECO stage three times.
  Keeping the routed wires, the ECO's route stopped with DRT-1231 on pins of
  cells that had not changed (first attempt, with retries); routing the
  whole die again converged (second attempt, 1 h 21 min), but that result
  failed sign-off's drc, lvs, routing and electrical checks on two causes
  found and fixed in the stage (in-session extraction re-encoded the wires;
  scan enable slew after the fresh route). The third attempt signed off
  both steppings (SIGNOFF PASS houndfish and houndfish-revision), with the
  revision's setup at +9.2 ps against the target of +10 ps, and the own
  checks passed; `make release` and `make handoff` were not run, and main's flow/ and runs/signoff.csv still hold 1.0. The ECO stage with new
  cells now costs about as much routing as the base (its stage took 1 h 36
  min in the second attempt, 1 h 37 min in the third). The clock wire
  estimate on M5 against clock nets routed mostly on M2 to M4 is not
  changed. In 1.0
  the port register skew is met by 26 clock buffer swaps in the ECO stage
  (14 of them delay early gated branches), and the clock-tree stage leaves
  the gated branches 16.4 ps after the free ones and spreads `rclk` over
  90.9 ps at SS on the unrepaired base (Clock trees, Release 1.1: diagnosis
  of the 1.0 tree).
- four mutants survive the bench, none of which a legal stimulus within a
  short run can expose: an inverted clock at one buffer slot's clock gate,
  the reset term of one slot's gate enable, bit 25 of the `EJ_STREAMS`
  counter (33.5 million streams), and the `!orphan_state` term of the lane
  table, which never acts because an orphan's own link frees the lane first.
- bench weaknesses: only one lane is checked at the exact cycle that the
  lane state section gives, the time from the last ejection beat to a free
  lane is not exact, and register reads are judged within 12 cycles
  (Houndfish-RTR design review, R19 to R23).
- the design is about 50% above the planned cell count, and the lane count
  stays 4 (run record First synthesis and the lane count).
- the sign-off's IR drop and power rest on 7.46 mW per register file, the
  5.96 mW of its typical Liberty view plus the configuration's 1.5 mW, while
  the specification assumes 1.5 mW per SRAM. At 1.5 mW per register file the
  chosen grid gives 5.7 and 8.8 mV (Power grid).
- hold at FF has +1.3 ps in both steppings, on the north mesh input
  `n_data_in[43]`; a block-level figure that leaves little for flat timing
  at the top.

## Use

The test command is `make ci`, which CI runs from `.ci/run`. It runs two
sets side by side: the bench, mutants and coverage through `signoff`, and the
flow through placement followed by the four-state reset check and its failing
case, the flow's own checks (`check-flow`, `check-floorplan` and its failing
case `check-floorplan-bad`) and `signoff run --early` on the placed database.

| Target | What it does |
|---|---|
| `make ci` | the CI set above |
| `make bench` | `signoff run --only lock,design,bench` |
| `make mutants`, `make coverage` | the mutant and coverage checks of `signoff` |
| `make model` | the Murphi protocol model with rumur (outside CI) |
| `make synth`, `make floorplan`, `make place` | the flow stages, results in build/flow |
| `make cts`, `make grt`, `make route`, `make final`, `make eco` | clock trees, routing, GDS and the ECO on the routed database: threshold voltage swaps, sizing and buffers with `ECO_SIZING=1`, nets renamed only with `ECO_REPAIR=0` |
| `make revision` | the 1.12 GHz revision as an ECO on the repaired base, judged by signoff/houndfish_revision.toml |
| `make layout-image`, `make handoff` | picture of the repaired base, hand-off views of both steppings in build/handoff/base and build/handoff/revision (GDS, LEF, Liberty at SS and FF, netlist, SPEF per corner from the sign-off run, SDC per mode) |
| `make pin-order`, `make check-pin-order`, `make check-pin-order-bad` | pin order of the ECO stage's database in build/handoff, its comparison with doc/pin_order.txt, and the failing case |
| `make checks`, `make checks-bad`, `make checks-revision` | own checks: four-state reset, scan shift, measurements, and their failing cases; the same on the revision's database |
| `make signoff` | builds both steppings to GDS, runs the sign-off of each (build/signoff/full and build/signoff/revision_full), the own checks on both final databases and the pin-order check, and prints both verdicts (`SIGNOFF_ARGS=--record` renews runs/signoff.csv) |
| `make release` | the release bars of both steppings (`signoff run --release`, build/signoff/release and build/signoff/release_revision), side by side, against the record that `make signoff SIGNOFF_ARGS=--record` wrote |

The routed databases are not committed. `make eco` rebuilds the repaired
base from a clean checkout (synthesis, floorplan, placement, clock trees,
routing, final report and the ECO stage) into
build/flow/results/asap7/houndfish/eco/6_final.odb with its GDS, and
`make revision` then builds the 1.12 GHz revision into
build/flow/results/asap7/houndfish/revision/6_final.odb. Detailed routing is
pinned to 12 threads (`ROUTE_THREADS`), since its result depends on the thread
count, and took about 2 h 15 min of the 3 h 30 min to the repaired base on the
machine of the records (2 h on the one of the 1.1 runs, 4 h 40 min on
another); the times are those of one machine each.

Tools the project needs: `signoff` (the machine's sign-off command, which
judges every result), OpenROAD-flow-scripts with OpenROAD and Yosys (with
read_slang), Verilator, Icarus Verilog, rumur (Debian package) and the ASAP7 kit
as installed in `$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `houndfish` |
| models/ | own simulation models of the register file and the clock-gate cell |
| tb/ | testbench, reference model and bus models |
| model/ | Murphi protocol model |
| constraints/ | SDC for `func` and `shift` |
| flow/ | ORFS configuration and the project's Tcl hooks |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | interface specification, plan, design review, integration notes, pin order |
| runs/ | run table and run records, and the flow changes of release 1.1 as a patch (clock_tree_1.1.patch) |
| scripts/ | the project's own checks, the pin order script, and the clock tree and clock power reports |
| tests/cases/ | inputs written for the project's own checks |
