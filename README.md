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

<img src="runs/images/route_layout_1.1.1.png" width="360" alt="routed tile of release 1.1.1, M4 to M7 and the M9 straps">

The signed-off base of release 1.1.1 (layout run of the repaired RTL, ECO
stage at fd6bf0b): M4 in blue, M5 in green, M6 in orange, M7 in red (the
crossbar's vertical bundles in the centre, the grid's straps on a 10.8 um
pitch and the denser straps over the two rows of register files) and the M9
supply straps in grey. runs/images/route_layout_1.1.png is the base of
release 1.1, runs/images/route_layout.png that of release 1.0, and
runs/images/place_units.png shows the placement by unit, with the register
files in two rows on the north and south edges.

## Releases

| Release | Commit on main | What it delivers |
|---|---|---|
| 1.1.1 | 8d0043c (run at fd6bf0b, flow of 81ab530) | the RTL repairs of dfaccc2 in both steppings, laid out again with the flow of 1.1 and the outline set in the flow: SIGNOFF PASS houndfish and SIGNOFF PASS houndfish-revision from `make signoff SIGNOFF_ARGS=--record JOBS=12`, and `make release` PASS on both, `make handoff` wrote both steppings' views |
| 1.1 | 8607065 (flow of 6e90aa7) | both steppings on clock trees balanced in the clock-tree stage: SIGNOFF PASS houndfish and SIGNOFF PASS houndfish-revision from the release run (an empty build/, `make final`, then `make signoff` on it), and `make release` PASS on both |
| 1.0 | 6505e0e | both steppings on the stock clock tree with 26 clock buffer swaps in the ECO stage |

Main carries branch main only; a release is named by its commit, not by a
tag.

Release 1.1.1 is the current release: main from 8d0043c carries its RTL,
flow, record (runs/signoff.csv) and run records, and the figures of this
README are those of its release run unless a section says otherwise.

## Release 1.1.1

Release 1.1.1 mends four faults of the RTL of release 1.1 (7a3650c) in
dfaccc2, and the interface specification states the cycles and rules that
it left open (386b414):

- an orphaned reserved lane that a late acknowledgment committed set its
  select toward its old owner, so the old owner's next stream lost words or
  the crossbar's `single_feeder` assertion failed;
- a pinned lane whose own link fell dropped the words in its X and output
  registers;
- `axil_rvalid`, `axil_bvalid` and `ls_out_tvalid` stayed high for a cycle
  after an edge had sampled their reset low;
- the words left in a pinned ejection lane took another stream's tid once
  the PIN enable was cleared, and a tid written during a pinned stream
  changed it.

The faults, their causes and the testbench sequences (a724f70) that fail on
the RTL of 1.1 and pass on dfaccc2 are in the run record RTL freeze, RTL
repairs after release 1.1. Every check of 1.1's testbench stays as it was.
On dfaccc2 with the testbench of a724f70: `signoff run --only
lock,design,bench` passes (17 of 17 items, all twelve runs), mutants 28 of
30 and 18 of 20 with the four survivors listed under Closed and open,
coverage 99.7% of lines and 98.8% of branches.

Both steppings are laid out again from this RTL with the flow of 1.1; no
metal-only or swap patch of 1.1's databases is used, and no ECO script or
patch of 1.1 is left unused: flow/eco.tcl and eco/revision.patch build the
ECO stage and the revision of 1.1.1 as they did those of 1.1. The outline
is now set in flow/config.mk as die and core areas (81ab530): the first
layout of dfaccc2 had sized its core from the new netlist, grown the die
to 197.679 x 168.627 um and failed the locked die area (SIGNOFF FAIL
houndfish, die_area_um2 33,334 against at most 33,215); the floorplan check
now fails a die off the outline (86bfc27). The layouts are in the run
record RTL freeze, Layout of the repaired RTL, and the run table in
runs/runs.rst.

The release run: one clone of main and one build/, with `make signoff
SIGNOFF_ARGS=--record JOBS=12` at three commits. At dfaccc2 from an empty
build/ (the first layout), of which only synthesis was kept; at 81ab530,
which ran floorplan to the base's final report and was stopped at the ECO
stage at the end of a session; and at fd6bf0b, which changes no flow input,
so that every stamp before the ECO stage held and the run began there. Then
`make release` and `make handoff`. The ECO stage added 250 cells and routed the whole die again
(1 h 26 min, 0 violations); the revision made 362 threshold voltage swaps
and nothing else. Verdicts of `make signoff`, then of `make release`:

    SIGNOFF PASS houndfish: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS houndfish-revision: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS houndfish: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS houndfish-revision: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks on both final databases passed and their failing cases
failed (four-state reset, 18 scan chains, `make measure`, pin order: 3,578
pins as in doc/pin_order.txt). `make handoff` wrote
the views of both steppings (build/handoff/base and build/handoff/revision:
GDS, LEF, netlist, Liberty at SS and FF, SPEF at SS, TT and FF, SDC for
`func` and `shift`, each SDC read back with its periods); the
clock-to-output table of `n_data_out[20]` starts at 414.0 ps at SS and
249.7 ps at FF in both steppings (1.1: 429.3 and 265.5 ps).

1.1.1 against 1.1, both from their release runs (sign-off figures from
build/signoff/full and build/signoff/revision_full; the tree's figures from
scripts/clock_tree_report.tcl on the base's final database with sign-off's
extraction):

| Target of 1.1, kept in 1.1.1 | Stepping | 1.1 | 1.1.1 | State |
|---|---|---|---|---|
| SIGNOFF PASS, every check | base | 28 passed | 28 passed | met |
| SIGNOFF PASS, every check, frozen items and goals | revision | 29 passed, frozen 11 of 11, goals 10 of 10 | 29 passed, frozen 11 of 11, goals 10 of 10 | met |
| setup at SS at least +10 ps | base | +10.8 ps | +10.2 ps | met |
| setup at SS at least +10 ps | revision | +11.1 ps | +12.0 ps at 892.9 ps | met |
| hold at FF at least +1.3 ps | both | +7.0 ps | +9.0 ps | met |
| SLVT at most 32% of cells (`make measure`) | base / revision | 18.7% / 18.7% | 18.9% / 19.1% | met |
| changed share at most 4% | revision | 0.15% (118 swaps) | 0.44% (362 swaps, none added, removed or moved) | met |
| ECO stage changes no clock-tree cell | both | 0 | 0 (base: 49 swaps, 24 slew buffers, 5 hold buffers, 54 delay cells and 149 swaps after the new route; revision: 362 swaps, all on data paths) | met |
| port register skew, `rclk` at SS | both | 18.1 ps | 16.0 ps (46.3 ps allowed; 44.6 ps in the revision) | met |
| `rclk` gated and free branches within 5 ps in mean arrival at SS | both | -1.1 ps | +0.6 ps | met |
| `rclk` spread at most 50 ps over all register clock pins at SS | both | 32.8 ps | 45.8 ps (295.0 to 340.7 ps) | met |
| mean `rclk` insertion below 1.0's unrepaired base (369.5 / 219.0 ps), SS / FF | both | 324.6 / 204.9 ps | 311.1 / 196.5 ps | met |
| clock-network power at most 12.5 mW, workload at TT | base / revision | 10.93 / 11.30 mW | 10.40 / 10.75 mW | met |
| total power at most 1.0's (139.49 / 143.7 mW), workload at TT (estimate) | base / revision | 135.62 / 139.69 mW | 135.24 / 139.29 mW | met |
| IR drop within 3% per rail (estimate) | base | VDD 1.58%, VSS 2.46% | VDD 1.61%, VSS 2.47% | met |
| IR drop within 3% per rail (estimate) | revision | VDD 1.63%, VSS 2.54% | VDD 1.66%, VSS 2.54% | met |
| outline, pins and doc/pin_order.txt unchanged | both | die 197.325 x 168.326 um, 3,578 pins | the same; pin order as in doc/pin_order.txt | met |
| signal slew at most 320 ps, clock slew at TT at most 60 ps | both | 292.7 ps, 33.4 ps | 273.5 ps (SS), 34.5 ps | met |
| DRC, LVS, routing | both | pass, 0 markers | pass, 0 markers | met |
| gate-level runs, coverage, mutants | both | 24 of 24; 99.7% and 98.8%; 28 of 30 and 18 of 20 | the same | met |
| cells and area, reported | base | 71,125 synthesized, 80,991 placed, 12,707.9 um2 | 71,378 synthesized, 82,235 placed (4,443 HB cells in the final netlist), 12,817.4 um2 | reported |

Rebuild of release 1.1.1, from a clean checkout of 8d0043c with an empty
build/: `make signoff SIGNOFF_ARGS=--record JOBS=12`, then `make release`,
then `make handoff`. The first builds both steppings to GDS (about 2 h to
the routed base and 1 h 45 min for the ECO stage, which routes the whole die
again, on the machine of the records, detailed routing pinned to 12
threads), runs both sign-offs (about 40 min each, the base's beside the
revision's build) and the own checks; the second runs the release bars of
both; the third writes the hand-off views. The release run itself was not
run from an empty build/ in one piece, as described above.

## Release 1.1

Release 1.1 rebuilds the clock trees of the base in the clock-tree stage
itself, shorter, balanced and at lower clock power, and the 1.12 GHz
revision on them; RTL, placement, outline, pins, pin order, macros and
power grid are as in 1.0. Its flow is on main from 8607065 (merge of
the release run's checkout, 6e90aa7). The run record Clock trees,
Release 1.1 holds the diagnosis of the 1.0 tree, the plan, the trials, the
stage runs, the release run and the table of 1.0 against 1.1.

The release run: a clean checkout with an empty build/, `make final`, then
`make signoff SIGNOFF_ARGS=--record JOBS=12` on that build/, which built the
ECO stage (three attempts, each recorded), the revision and both sign-offs.
The revision's first sign-off gave setup +9.2 ps against the target of
+10 ps, because sign-off counts the port budgets from another register than
the flow does (1.1 ps later at SS); the ECO stage's setup margin became a
setting, 12 ps in the revision, and `make signoff SIGNOFF_ARGS=--record
JOBS=12` ran again on the same build/, which built the base's ECO stage
again (its stamp holds flow/eco.tcl; it rebuilt the third attempt's
database byte for byte) and then the revision and both sign-offs. No stage
before the ECO stage ran again after `make final` from the empty build/. Its verdicts, and those of `make release` after it:

    SIGNOFF PASS houndfish: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS houndfish-revision: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS houndfish: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS houndfish-revision: 30 passed; not applicable: antenna, rebuilt, levels, faults

`make handoff` then wrote the views of both steppings from these databases
(build/handoff/base and build/handoff/revision: GDS, LEF, netlist, Liberty at
SS and FF, SPEF at SS, TT and FF, SDC for `func` and `shift`, each SDC read
back with its periods). The views follow the new tree: the clock-to-output
table of `n_data_out[20]` starts at 429.3 ps at SS and 265.5 ps at FF in
both steppings (1.0: 555.2 and 313.9 ps).

Targets of release 1.1, one row per target and stepping. The run is the
release run at 6e90aa7 unless the row says otherwise: sign-off
figures from `make signoff` (build/signoff/full for the base,
build/signoff/revision_full for the revision), the tree's own figures from
scripts/clock_tree_report.tcl on the base's final database with sign-off's
SS extraction.

| Target of 1.1 | Stepping | 1.0 | 1.1 | Run | State |
|---|---|---|---|---|---|
| SIGNOFF PASS, every check | base | PASS, 28 checks (fifth sign-off run, c5d2ace) | SIGNOFF PASS houndfish, 28 passed | `make signoff`; `make release` (`--release`: 29 passed, record 19 of 19) | met |
| SIGNOFF PASS, every check, frozen items and goals | revision | PASS, 29 checks (ce9758f) | SIGNOFF PASS houndfish-revision, 29 passed, frozen 11 of 11, goals 10 of 10 | `make signoff`; `make release` (`--release`: 30 passed, record 20 of 20) | met |
| SLVT at most 32% of cells | base | 18.6% | 19.0% (15,131 of 79,823, flow's report; 18.7% of 80,991 in `make measure`) | `make signoff`, own checks | met |
| SLVT at most 32% of cells | revision | 18.7% | 19.0% (15,181 of 79,823, flow's report; 18.7% of 80,991 in `make checks-revision`) | `make signoff`, own checks | met |
| changed share at most 4% | revision | 0.19% (157 swaps) | 0.15% (118 swaps, none added, removed or moved) | revision sign-off, goals | met |
| ECO stage changes no clock-tree cell | base | 26 clock buffer swaps | 0 (49 swaps, 36 slew buffers and 1 resize, 68 hold buffers and 2 delay cells, all on data paths) | ECO stage log | met |
| ECO stage changes no clock-tree cell | revision | 0 | 0 (118 swaps, all on data paths) | ECO stage log; frozen clock_tree | met |
| port register skew from the tree as built: 44.6 ps at SS (sign-off), ECO's own reading within 38.6 ps | base | 54.2 ps unrepaired, 39.6 ps after 26 swaps | 18.1 ps at SS (46.3 ps allowed at its period, 44.6 ps at the revision's); ECO's reading: none more than 40.3 ps before the mean at its period | base sign-off, clocks 22 of 22 | met |
| same | revision | 39.6 ps | 18.1 ps at SS (44.6 ps allowed), ECO's reading: none beyond 38.6 ps | revision sign-off, clocks | met |
| `rclk` gated and free branches within 5 ps in mean arrival at SS | both (one tree) | +16.4 ps | -1.1 ps | scripts/clock_tree_report.tcl, sign-off's SS extraction of the base | met |
| `rclk` spread at most 50 ps over all register clock pins at SS | both | 90.9 ps | 32.8 ps (310.2 to 343.0 ps) | scripts/clock_tree_report.tcl | met |
| mean `rclk` insertion below 1.0's unrepaired base, SS / FF | both | 369.5 / 219.0 ps | 324.6 / 204.9 ps | both sign-offs, clocks | met |
| `pclk`, `sclk` insertion reported, SS / FF | both | 379.7 / 197.7 ps, 151.5 / 88.6 ps | 342.9 / 180.1 ps, 135.4 / 82.7 ps; spreads at SS 14.6 and 16.8 ps | both sign-offs; scripts/clock_tree_report.tcl | reported |
| clock-network power at most 12.5 mW, workload at TT | base | 14.70 mW | 10.93 mW | base sign-off, power | met |
| clock-network power at most 12.5 mW, workload at TT | revision | not compared in 1.0 | 11.30 mW | revision sign-off, power | met |
| total power at most 1.0's, workload at TT (estimate) | base | 139.49 mW | 135.62 mW | base sign-off, power | met |
| total power at most 1.0's, workload at TT (estimate) | revision | 143.7 mW | 139.69 mW | revision sign-off, power | met |
| setup at SS at least +10 ps | base | +10.4 ps | +10.8 ps | base sign-off, slack | met |
| setup at SS at least +10 ps | revision | +10.1 ps | +11.1 ps at 892.9 ps | revision sign-off, slack | met (first revision sign-off of the run: +9.2 ps; fixed by the 12 ps ECO margin) |
| hold at FF at least +1.3 ps | base | +1.3 ps | +7.0 ps | base sign-off, slack | met |
| hold at FF at least +1.3 ps | revision | +1.3 ps | +7.0 ps | revision sign-off, slack | met |
| hold at FF at least +5 ps on global-route parasitics before detailed routing | base | -20.2 ps | +9.5 ps | global route of the release run (5_grt_summary.txt) | met |
| hold buffers, placed cells and cell area, reported | base | 4,415 HB; 83,642 placed cells; 13,140.8 um2 | 3,878 HB; 80,991 placed cells; 12,707.9 um2 | base sign-off, size; flow's report | reported |
| hold buffers, placed cells and cell area, reported | revision | as the base | as the base: 80,991 placed cells, 12,707.9 um2 (swaps only) | revision sign-off | reported |
| outline, pins and doc/pin_order.txt unchanged | both | as released | die 197.325 x 168.326 um; 3,578 pins as in doc/pin_order.txt; frozen outline, pins and pin order in the revision | `make check-pin-order`; revision sign-off, frozen | met |
| IR drop within 3% per rail (estimate) | base | VDD 1.58%, VSS 2.52% | VDD 1.58%, VSS 2.46% | base sign-off, ir | met |
| IR drop within 3% per rail (estimate) | revision | VDD 1.63%, VSS 2.59% | VDD 1.63%, VSS 2.54% | revision sign-off, ir | met |
| signal slew at most 320 ps, clock slew at TT at most 60 ps | both | 319.2 ps, 35.0 ps | 292.7 ps (FF), 33.4 ps | both sign-offs, electrical and clocks | met |
| DRC, LVS, routing | both | pass | pass (0 markers) | both sign-offs | met |
| gate-level runs, coverage, mutants | both | 24 of 24; 99.7% and 98.8%; 28 of 30 and 18 of 20 | 24 of 24; 99.7% and 98.8%; 28 of 30 (93.3%) and 18 of 20 (90%) | both sign-offs | met |
| `make signoff` from an empty build/, `make release`, `make handoff` | both | not run to the end from an empty build/ | from an empty build/: `make final`, then `make signoff SIGNOFF_ARGS=--record JOBS=12` (run again on the same build/ after each ECO fix, last at 6e90aa7): both PASS, own checks and pin order pass; `make release` PASS on both (1 h 1 min); `make handoff` wrote both steppings' views | release run | met |

The 1.0 figures of this table are those of the rebuild of 6505e0e on this
machine (unrepaired base, `make eco ECO_REPAIR=0`, and its sign-off
extraction and power check), which match the records of 1.0, or those of
1.0's sign-off runs where the row says so.

Rebuild of release 1.1, from a clean checkout of 8607065 (later commits
carry the repaired RTL):
`make signoff SIGNOFF_ARGS=--record JOBS=12`, then `make release`, then
`make handoff`. The first builds both steppings to GDS (about 2 h to the
routed base and 1 h 40 min for the ECO stage, which routes the whole die
again, on the machine of the records, detailed routing pinned to 12
threads) and runs both sign-offs (about 40 min each, the base's beside the revision's build) and the own checks; the
second runs the release bars of both; the third writes the hand-off views.

## Release 1.0

Release 1.0 is commit 6505e0e on main. Its figures come from the fifth
sign-off runs (base at c5d2ace, revision of 3f76fe6 judged at ce9758f), and
`make release` at db5eefe gave:

    SIGNOFF PASS houndfish: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS houndfish-revision: 30 passed; not applicable: antenna, rebuilt, levels, faults

Rebuild of release 1.0, from a clean checkout of 6505e0e (`git checkout
6505e0e`, empty build/): `make signoff SIGNOFF_ARGS=--record`, then
`make release`. The figures of 1.0 came from a build/ that kept the routed
stages of an earlier run. This machine rebuilt 6505e0e's routed base and its
unrepaired ECO stage for the diagnosis of the 1.0 tree, with the figures of
the records (Clock trees, Release 1.1: diagnosis of the 1.0 tree); a
`make signoff` of 6505e0e from an empty build/ has not been run to the end.
The databases of 1.0 are not kept: the copy made before the 1.1 runs was
lost with the machine's build cache (run record Clock trees, Release 1.1:
release run again from an empty build/).

## Targets and results

Each row is a target of the specification or a limit of the sign-off
configuration, with the figure of release 1.1.1 (RTL of dfaccc2) and the run that gave
it: the release run of 1.1.1, whose last part ran at fd6bf0b (`make signoff
SIGNOFF_ARGS=--record JOBS=12`, base sign-off in build/signoff/full,
revision sign-off in build/signoff/revision_full, own checks from the same
`make signoff`).
Figures marked (estimate) rest on the abstract, typical-only model of the
register files (Houndfish-RTR integration notes, Estimates from the
register-file model). Release 1.1's figures are in the section Release 1.1.1, and those of
1.0 and older runs in the table of runs in runs/.

| Target | Specification | 1.08 GHz base | Run | 1.12 GHz revision | Run |
|---|---|---|---|---|---|
| setup at SS, every mode | slack at least 0 | +10.2 ps | base sign-off | +12.0 ps at 892.9 ps | revision sign-off |
| hold at FF, every mode | slack at least 0 | +9.0 ps | base sign-off | +9.0 ps | revision sign-off |
| clock relations | `pclk` = `rclk`/2 synchronous, `sclk` asynchronous | 0 unlisted crossings | base sign-off | 0 unlisted crossings | revision sign-off |
| port delays | mesh 35%, stream port 45%, AXI4-Lite 50%, sample bus 45% | met: output setup +70.4 ps, output hold +76.5 ps at SS | base sign-off | met: output setup +58.8 ps, output hold +76.5 ps at SS | revision sign-off |
| port paths of two abutting copies | within one period | worst pair S to N, 507.5 of 898.1 ps | `make measure` in `make checks` | worst pair S to N, 497.1 of 865.1 ps | `make checks-revision` |
| port register skew, `rclk` | at most 5% of the period (46.3 ps; 44.6 ps in the revision) | 16.0 ps at SS, 15.0 ps at TT, 15.2 ps at FF | base sign-off | 16.0 ps at SS, 15.0 ps at TT, 15.2 ps at FF | revision sign-off |
| data word per hop, lane buffer empty | at most 4 cycles | 4 | bench, base sign-off | 4 | revision sign-off |
| reserve packet per hop | at most 4 cycles | 4 | bench, base sign-off | 4 | revision sign-off |
| sample bus | exactly 1 `sclk` cycle | 1 | bench, base sign-off | 1 | revision sign-off |
| link throughput, one output link | 256 bits per cycle | 256 | bench, base sign-off | 256 | revision sign-off |
| modes | functional, and scan shift at 100 MHz | shift setup +5,455 ps at SS, hold +9.0 ps at FF | base sign-off | shift setup +5,455 ps at SS, hold +9.0 ps at FF | revision sign-off |
| full scan | every flop on a chain | 18 chains shift on the final netlist (17,665 flops) | `make checks` | 18 chains shift | `make checks-revision` |
| SLVT share | at most 32% of cells | 18.9% (15,572 of 82,235) | `make measure` in `make checks` | 19.1% (15,696 of 82,235) | `make checks-revision` |
| outline aspect | within 1.2 | 1.17 (die 197.325 x 168.326 um) | base sign-off | outline frozen | revision sign-off |
| die area, locked at RTL freeze | 33,150 to 33,215 um2 | 33,214.9 um2 | base sign-off | outline frozen | revision sign-off |
| starting utilization | 46% | 46.4% | `make measure` | outline frozen | revision sign-off |
| pin sides and mirroring | mesh ports on their own edges and mirrored, stream port and AXI4-Lite west, sample bus in north and out south | 3,578 pins on their edges, as in doc/pin_order.txt | `make check-pin-order` | pins and pin order frozen | revision sign-off |
| layers | signals on M1 to M7, power on M8 and M9 | no signal wire above M7 | base sign-off | V7 to M9 frozen | revision sign-off |
| static IR drop (estimate) | at most 3% per rail at 1.5 mW per SRAM | VDD 1.61%, VSS 2.47% at 7.46 mW per register file | base sign-off | VDD 1.66%, VSS 2.54% | revision sign-off |
| changed instances | at most 4% in the revision |  |  | 362 swaps, 0 added, removed or moved: 0.44% of 82,235 cells | revision sign-off |
| cells | about 50,000 placed, at most 100,000 (locked) | 71,378 synthesized, 82,235 placed | base sign-off | 82,235 placed, none added | revision sign-off |
| signal slew | at most 320 ps | 0 pins over, worst 273.5 ps at SS | base sign-off | 0 pins over, worst 273.5 ps at SS | revision sign-off |
| clock slew at TT | at most 60 ps | 34.5 ps | base sign-off | 34.5 ps | revision sign-off |
| DRC, LVS and routing | no class of error beyond a stock block's | pass, 0 markers | base sign-off | pass, 0 markers | revision sign-off |
| gate-level bench | every run passes on both netlists | 24 of 24 | base sign-off | 24 of 24 | revision sign-off |
| coverage | 90% of lines and of branches | 99.7% and 98.8% | base sign-off | 99.7% and 98.8% | revision sign-off |
| mutants | 85% of all, 70% of control | 28 of 30, 18 of 20 | base sign-off | 28 of 30, 18 of 20 | revision sign-off |
| power, workload at TT (estimate) | none given | 135.2 mW (clock network 10.4 mW) | base sign-off | 139.3 mW (clock network 10.7 mW) | revision sign-off |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks pass | base sign-off; `make release` | SIGNOFF PASS, 29 checks pass (frozen and goals among them) | revision sign-off; `make release` |

## Closed and open

Both steppings of release 1.1.1 are signed off: `make signoff` gave SIGNOFF
PASS for `houndfish` (28 checks pass) and for `houndfish-revision` (29
checks pass, frozen and goals among them) with an empty pending list, the
project's own checks pass on both final databases, `make release` passes the release bars of both
(29 and 30 checks, the record check among them), and `make handoff` wrote
the views of both (run record
RTL freeze, Layout of the repaired RTL).

Closed: the interface specification and the plan, the design review tables
(R1 to R23, and C1 to C5 of the clock-tree rebuild), the protocol model
(`make model`, three sizes pass), the full RTL at `LANES` = 4, frozen at
7a3650c and repaired at dfaccc2 (release 1.1.1), the reference model and self-checking
testbench (twelve runs, with the eleven sequences of R13 to R23 and the five
of the RTL repairs inside them), constraints for `func` and
`shift`, the flow from synthesis through detailed routing, fill and GDS
with 18 scan chains, three clock trees balanced in the clock-tree stage and
the power grid to M9, the ECO stage, the hand-off views of both steppings
and the pin order, and the project's own checks with their failing cases.
Every target of release 1.1 is met again in both steppings of 1.1.1
(section Release 1.1.1): the ECO stage changes no clock cell, the tree as
built holds the port registers within 16.0 ps of the `rclk` mean at SS, the
gated and free branches lie 0.6 ps apart and `rclk` spreads over 45.8 ps at
SS (at most 50), the mean insertion is 311.1 ps at SS and 196.5 ps at FF,
the clock network draws 10.40 mW, setup has +10.2 ps in the base and +12.0
ps in the revision, and hold +9.0 ps at FF in both.

Open:

- release 1.1.1 has not been built from an empty build/ in one `make
  signoff`: its stages ran in three invocations on one build/ (synthesis
  at dfaccc2, floorplan to the base's final report at 81ab530, the ECO
  stage onward at fd6bf0b), whose flow inputs are those of 8d0043c, so
  each stage ran once on the inputs that a rebuild reads.
- the flow estimates clock wire on M5 (`set_wire_rc -clock -layer M5` in
  the clock-tree and routing stages and in scripts/clock_tree_report.tcl),
  while the routed clock nets of 1.1 lie 87% on M2 to M4 (45.0 mm: 12.9 on
  M2, 15.8 on M3, 10.4 on M4, 5.5 on M5, 0.5 on M6; scripts/clock_wire.tcl
  on the release base). The estimate is not changed. The stage gates read
  the mean `rclk` arrival at 357.4 ps at SS on global-route parasitics,
  sign-off 324.6 ps on the routed die; how much of the 33 ps the M5
  estimate makes was not measured.
- the ECO stage routes the whole die again when it adds cells (kept wires
  gave DRT-1231 on unchanged flops), which costs about as much as the base's
  detailed routing (1 h 26 min in the release run of 1.1.1, 1 h 22 min in
  that of 1.1) and makes the stage about 1 h 45 min long.
- the flow's ECO counts port budgets from a reference register chosen over
  SS and FF, sign-off over SS, TT and FF; their pins differ by 1.1 ps at SS,
  which the revision's 12 ps margin covers rather than removes.
- the databases of release 1.0 are not kept (the copy was lost with the
  machine's build cache); 1.0 is rebuilt from 6505e0e.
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
- hold at FF has +9.0 ps in both steppings of 1.1.1 (crossbar X register
  to an ejection register file's write data), a block-level figure; flat
  timing at the top must still check the abutted paths with the real skew
  between neighbours. Setup in the base has +10.2 ps, 0.2 ps above the
  ECO stage's 10 ps margin.
- bench weaknesses of the RTL repairs (run record RTL freeze, RTL repairs
  after release 1.1): the second case of the orphaned lane (a new stream of
  the same owner) is judged only by the crossbar's `single_feeder`
  assertion; a tid written while a pinned stream's first word may be
  entering the ejection lane is not judged; a pinned stream split between
  its owner's buffer and the ejection buffer at a PIN enable clear is not
  modelled; `LANES` = 2 is not run.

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
| `make cts`, `make grt`, `make route`, `make final`, `make eco` | clock trees, routing, GDS and the ECO on the routed database: threshold voltage swaps, sizing and buffers with `ECO_SIZING=1` (then the whole die is routed again), setup repaired to `ECO_SETUP_MARGIN` (10 ps in the base, 12 ps in the revision), clock cells only reported, nets renamed only with `ECO_REPAIR=0` |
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
count. On the machine of the 1.1 release run the base took about 2 h to its
final report (detailed routing 1 h 23 min) and the ECO stage 1 h 40 min
(the whole die routed again in 1 h 22 min); in the release run of 1.1.1,
on the same machine, detailed routing of the base took 1 h 41 min and of
the ECO stage 1 h 26 min, with a peak of 39.7 GB; 1.0's records give 2 h 15 min
for detailed routing on another machine and a rebuild elsewhere 4 h 40 min;
the times are those of one machine each.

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
| runs/ | run table, run records, the sign-off record (signoff.csv), layout pictures and report excerpts |
| scripts/ | the project's own checks, the pin order script, and the clock tree, clock wire and clock power reports |
| tests/cases/ | inputs written for the project's own checks |
