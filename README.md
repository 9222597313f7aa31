# Houndfish-RTR

Houndfish-RTR is the circuit-switched mesh router tile of a baseband chip's
six-by-six DSP cluster mesh, as an ASAP7 block (`houndfish`) at 1.08 GHz. Each
tile abuts copies of itself on four edges. A single-flit reserve packet sets up
a circuit hop by hop (routed X then Y), the destination's acknowledgment commits
it, and data then streams without headers on four 64-bit lanes per link under
credits, 256 bits per cycle per direction. The tile also holds the local stream
port (four injection and four ejection AXI4-Stream lanes behind twelve
`fakeregfile_128x64` register files), an AXI4-Lite register block and one
pipeline stage of the 260-bit fronthaul sample bus on its own clock.

<img src="runs/images/route_layout.png" width="360" alt="routed tile, M4 to M7 and the M9 straps">

The routed and repaired tile (routed from fecda03, ECO stage of 457ac05): M4
in blue, M5 in green, M6 in orange, M7 in red (the crossbar's vertical
bundles in the centre and the grid's straps at a 10.8 um pitch) and the M9
supply straps in grey. runs/images/place_units.png shows the placement by
unit, with the register files in two rows on the north and south edges.

## Targets and results

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| link throughput, one output link | 256 bits/cycle | 256 | bench `workload` | 7f276eb |
| data word per hop, buffer empty | at most 4 cycles | 4 | bench `latency` | 7f276eb |
| reserve packet per hop | at most 4 cycles | 4 | bench `latency` | 7f276eb |
| sample bus | exactly 1 `sclk` cycle | 1 | bench `srst_reset`, `workload` | 7f276eb |
| `rclk` 1.08 GHz at SS, placed | WNS no worse than -46 ps (trial) | +48.2 ps | runs/trial_placement.rst | 33616c4 |
| hold at FF, placed | repaired after the tree | -12.3 ps (117 register-file inputs) | runs/trial_placement.rst | 33616c4 |
| `rclk` 1.08 GHz at SS, placed with scan chains | as above | +44.6 ps | runs/runs.rst (CI run) | c285e91 |
| starting utilization | 46% | 46.1% | runs/trial_placement.rst | 33616c4 |
| outline aspect | within 1.2 | 1.18 (core 192.9 x 163.9 um) | runs/trial_placement.rst | 33616c4 |
| SLVT share | at most 32% (base 28%) | 19.6% placed | runs/trial_placement.rst | 33616c4 |
| cells | about 50,000 placed (estimate) | 75,053 placed + 5,987 taps | runs/first_synthesis.rst | 33616c4 |
| setup at SS after the clock tree | met, 45 ps margin (R8) | -2.5 ps | runs/clock_tree.rst (second tree) | 4b9aec1 |
| hold at FF after the clock tree | met | -4.9 ps (four north mesh input bits) | runs/clock_tree.rst (second tree) | 4b9aec1 |
| global route overflow | none | 0 (M7 11.2% used beside its straps) | runs/signoff.rst | fecda03 |
| detailed route violations | none | 0 after nine iterations | runs/routing.rst | fecda03 |
| setup at SS, routed base (flow's report, scan_en cut) | met | -15.5 ps (one south output bit, four north input bits) | runs/routing.rst | fecda03 |
| hold at FF, routed base (flow's report) | met | -6.2 ps (13 data bits of ejection lane 3) | runs/routing.rst | fecda03 |
| setup / hold after the ECO's threshold voltage swaps (flow's report) | met | +11.9 ps / +2.2 ps, 150 swaps, no new wires | runs/eco.rst | 457ac05 |
| max slew after the ECO (flow's report) | 320 ps | 185 pins over, worst 488 ps (crossbar select nets) | runs/eco.rst | 457ac05 |
| utilization, repaired base | 46% at the start | 51.9% (`make measure`) | runs/signoff.rst (second run) | 457ac05 |
| SLVT share, repaired base | at most 32% (base 28%) | 18.7% (`make measure`) | runs/signoff.rst (second run) | 457ac05 |
| port pairs of two abutting copies (R9) | within one period | worst pair S->N, 549.1 of 898.1 ps | `make measure` on the repaired base | 457ac05 |
| setup at SS, sign-off | met | +11.9 ps | runs/signoff.rst (second run) | 457ac05 |
| hold at FF, sign-off | met | +0.7 ps | runs/signoff.rst (second run) | 457ac05 |
| port register skew, rclk | at most 46.3 ps | 41.8 ps | runs/signoff.rst (second run) | 457ac05 |
| clock slew at TT | at most 60 ps | 104.8 ps on 13 of 17,605 clock pins | runs/signoff.rst (second run) | 457ac05 |
| signal slew | at most 320 ps | 178 pins over at SS, worst 488 ps | runs/signoff.rst (second run) | 457ac05 |
| static IR drop | at most 3% | VDD 3.99%, VSS 8.38% | runs/signoff.rst (second run) | 457ac05 |
| power, workload at TT | none given | 139.3 mW | runs/signoff.rst (second run) | 457ac05 |
| clock insertion rclk, SS / FF | none given | 296.3 to 428.7 / 176.7 to 256.3 ps (`make measure`) | runs/signoff.rst (second run) | 457ac05 |
| DRC, LVS and routing | clean, no class beyond a stock block's | pass | runs/signoff.rst (second run) | 457ac05 |
| gate-level bench | every run passes on both netlists | all 12 runs on the synthesized and the final netlist | runs/signoff.rst (second run) | 457ac05 |
| sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN, 26 checks passed; open: IR drop, clock slew at TT, signal slew | runs/signoff.rst (third run) | a0672ae |
| `rclk` 1.12 GHz revision, sign-off slack (partial run) | met, at most 4% of instances changed | setup +10.0 ps at SS, hold +0.7 ps at FF, 170 swaps (0.2%), frozen passes | runs/eco.rst (1.12 GHz revision) | a0672ae |
| mutants | 26 of 30 and 14 of 20 | 28 of 30 and 18 of 20 | `make mutants` | 826a1df |
| coverage | 90% of lines and branches | 99.5% and 98.5% | `make coverage` | 826a1df |

The bench figures come from `signoff run signoff/houndfish.toml --only
lock,design,bench`, which passes all twelve runs.

## Closed and open

Nothing is signed off. The third complete sign-off run (runs/signoff.rst)
gave SIGNOFF OPEN on the repaired base: every miss stands in signoff/pending
with its figure.

Closed: the interface specification and the plan, the design review table
(R1 to R18), the protocol model (`make model`, three sizes pass), the full RTL
at `LANES` = 4, frozen at 7a3650c (runs/rtl_freeze.rst), the reference model
and self-checking testbench (twelve runs pass, with the six sequences of
R13 to R18 inside four of them; mutant and coverage bars met, coverage in
CI), constraints for `func` and `shift`, the flow from synthesis through
detailed routing, fill and GDS with 18 scan chains, three clock trees and the
power grid to M9, the ECO stage of threshold voltage swaps, the hand-off views,
and the project's own checks with their failing cases. In the second
sign-off run, lock, design, bench, coverage, mutants, size, structure,
crossings, equiv, rtl, placement, macros, grid, parasitics, corners,
exceptions, constrained, sdc and goals pass, and gatesim, power, routing,
lvs, drc and slack fail only on pending rows that no longer fail, which were
then dropped. The own checks pass on the repaired database: four-state reset
(RTL and synthesized netlist), scan shift through all 18 chains of the final
netlist, and the measurements (starting utilization 46.2%, final 51.9%, SLVT
18.7%, R9 port pairs within one period with 349 ps or more to spare).

Open:

- signal slew: 178 pins over 320 ps at SS, worst 488 ps, nearly all on
  select nets of the crossbar lanes. The swaps cannot repair them, and the
  ECO's sizing path (`ECO_SIZING=1`, repair_design and hold buffers) stopped
  twice in the ECO's detailed route with DRT-1231 on one flop's D pin
  (runs/eco.rst). Sizing the select drivers before routing is the next step.
- clock slew at TT: 104.8 ps against 60 ps on 13 clock pins of ejection lane
  3's output data register, not yet diagnosed.
- IR drop: 28 mV (3.99%) on VDD and 58.6 mV (8.38%) on VSS against 3%, worst
  at the north and south rows of register files, not yet diagnosed. These
  are the first drop figures, since the workload now passes on the final
  netlist.
- a third run against the trimmed pending list gives SIGNOFF OPEN: 26
  checks pass, and ir, clocks and electrical are open on their listed rows
  (runs/signoff.rst).
- the six cases of the second plan review (R13 to R18) pass on the frozen
  RTL. Untested: a pin written while its lane is only reserved and then
  refused, and a link-up glitch of one or two cycles. The scoreboard counts
  no register reads.
- four mutants survive the bench, none of which a legal stimulus within a short
  run can expose: an inverted clock at one buffer slot's clock gate (the slot
  captures the same word half a cycle early, because its input register holds
  for the whole cycle), the reset term of one slot's gate enable (the slot has
  no reset and is always written before it is read, which only a four-state
  simulation could see), bit 25 of the `EJ_STREAMS` counter (33.5 million
  streams), and the `!orphan_state` term of the lane table, which never acts
  because an orphan's own link frees the lane through the release term first.
  `link_down` drives that sequence and passes.
- the design is about 50% above the planned cell count; the lane count stays 4
  (runs/first_synthesis.rst).
- the 1.12 GHz revision (`make revision`, signoff/houndfish_revision.toml,
  the clock periods as a patch in eco/revision.patch) takes 170 threshold
  voltage swaps on the repaired base, 0.2% of the instances (runs/eco.rst).
  A partial sign-off of it (`--only lock,frozen,slack,clocks,electrical`)
  passes frozen (logic, ports, pins, pin order, outline and clock tree as in
  the base) and slack in every mode at 892.9 ps, and fails clocks and
  electrical on the base's open slew items, which no pending row names for
  the revision. Its full sign-off has not been run. The hand-off views (`make
  handoff`: LEF, Liberty for SS and FF each written in a session of its own,
  netlist, SPEF, GDS and SDC in build/handoff) were written from the repaired
  base; the fast view's clock-to-output is 271 ps against 460 ps in the slow
  one.
- the outline is not yet among the locked limits. For the frozen RTL, the
  outline at 46% starting utilization is a die of 197.3 x 168.3 um (33,215
  um2, width over height 1.17) around a core of 193.3 x 164.2 um, from the
  floorplan of the run at 4b9aec1.
- CI takes about 20 minutes at its default 6 and 8 threads (clean-clone run
  of fecda03), at the 20-minute aim.

Figures in this README come from the commits named in the table; the newest
sign-off figures from the run of 2026-12-20 evening on the database routed
from fecda03 and repaired by the ECO of 457ac05.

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
| `make layout-image`, `make handoff` | picture of the signed-off layout, hand-off views |
| `make checks`, `make checks-bad` | own checks: four-state reset, scan shift, measurements, and their failing cases |
| `make signoff` | builds to GDS, runs the whole sign-off and the own checks (`SIGNOFF_ARGS=--record` renews runs/signoff.csv) |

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
| doc/ | interface specification, plan, design review, integration notes |
| runs/ | run table and run records |
| scripts/ | the project's own checks |
| tests/cases/ | inputs written for the project's own checks |
