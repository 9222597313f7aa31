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

The routed and repaired tile (routed from fecda03, ECO stage of 457ac05): M4
in blue, M5 in green, M6 in orange, M7 in red (the crossbar's vertical
bundles in the centre and the grid's straps at a 10.8 um pitch) and the M9
supply straps in grey. runs/images/place_units.png shows the placement by
unit, with the register files in two rows on the north and south edges.

## Targets and results

Each row is a target of the specification or a limit of the sign-off
configuration, with the newest measured figure and the run and commit that
gave it. Figures marked (estimate) rest on the abstract, typical-only model of
the register files (Houndfish-RTR integration notes, Estimates from the
register-file model). Older figures stand in the table of runs in runs/.

| Target | Specification | 1.08 GHz base | Run | 1.12 GHz revision | Run |
|---|---|---|---|---|---|
| setup at SS, every mode | slack at least 0 | +11.9 ps | third sign-off run, a0672ae | +10.0 ps | revision sign-off (partial), a0672ae |
| hold at FF, every mode | slack at least 0 | +0.7 ps | third sign-off run, a0672ae | +0.7 ps | revision sign-off (partial), a0672ae |
| clock relations | `pclk` = `rclk`/2 synchronous, `sclk` asynchronous | 0 unlisted crossings | third sign-off run, a0672ae | not run | |
| port delays | mesh 35%, stream port 45%, AXI4-Lite 50%, sample bus 45% | output setup +26.6 ps at SS (mesh at 65%, sample bus at 55%) | third sign-off run, a0672ae | +15.1 ps | revision sign-off (partial), a0672ae |
| port paths of two abutting copies | within one period | worst pair S to N, 549.1 of 898.1 ps | `make measure`, second sign-off run, 457ac05 | not run | |
| port register skew, `rclk` | at most 5% of the period (46.3 ps) | 41.8 ps | third sign-off run, a0672ae | 41.8 ps (limit 44.6 ps) | revision sign-off (partial), a0672ae |
| data word per hop, lane buffer empty | at most 4 cycles | 4 | bench, third sign-off run, a0672ae | logic frozen | revision sign-off (partial), a0672ae |
| reserve packet per hop | at most 4 cycles | 4 | bench, third sign-off run, a0672ae | logic frozen | revision sign-off (partial), a0672ae |
| sample bus | exactly 1 `sclk` cycle | 1 | bench, third sign-off run, a0672ae | logic frozen | revision sign-off (partial), a0672ae |
| link throughput, one output link | 256 bits per cycle | 256 | bench, third sign-off run, a0672ae | logic frozen | revision sign-off (partial), a0672ae |
| modes | functional, and scan shift at 100 MHz | shift setup +5,471 ps at SS, hold +0.7 ps at FF | third sign-off run, a0672ae | as base | revision sign-off (partial), a0672ae |
| full scan | every flop on a chain | 18 chains shift on the final netlist | `make checks`, second sign-off run, 457ac05 | not run | |
| SLVT share | at most 32% of cells | 18.7% | `make measure`, second sign-off run, 457ac05 | 19.0% | revision ECO, a0672ae |
| outline aspect | within 1.2 | 1.17 (die 197.325 x 168.326 um) | third routing run, fecda03 | outline frozen | revision sign-off (partial), a0672ae |
| die area, locked at RTL freeze | 33,150 to 33,215 um2 | 33,214.9 um2 | third sign-off run, a0672ae | outline frozen | revision sign-off (partial), a0672ae |
| starting utilization | 46% | 46.2% | `make measure`, second sign-off run, 457ac05 | outline frozen | revision sign-off (partial), a0672ae |
| pin sides and mirroring | mesh ports on their own edges and mirrored, stream port and AXI4-Lite west, sample bus in north and out south | 3,578 pins on their edges, 1,420 mirrored pairs | `make pin-order`, third sign-off database | pins and pin order frozen | revision sign-off (partial), a0672ae |
| layers | signals on M1 to M7, power on M8 and M9 | no signal wire above M7 | third sign-off run, a0672ae | not run | |
| static IR drop (estimate) | at most 3% per rail at 1.5 mW per SRAM | VDD 3.99%, VSS 8.38% | third sign-off run, a0672ae | not run | |
| changed instances | at most 4% in the revision | | | 170 swaps (0.2%) | revision ECO, a0672ae |
| cells | about 50,000 placed, at most 100,000 (locked) | 71,125 synthesized, 83,242 placed | third sign-off run, a0672ae | 0 added | revision ECO, a0672ae |
| signal slew | at most 320 ps | 178 pins over at SS, worst 488 ps at FF | third sign-off run, a0672ae | the same 178 pins | revision sign-off (partial), a0672ae |
| clock slew at TT | at most 60 ps | 104.8 ps on 13 of 17,605 clock pins | third sign-off run, a0672ae | the same 13 pins | revision sign-off (partial), a0672ae |
| DRC, LVS and routing | no class of error beyond a stock block's | pass | third sign-off run, a0672ae | not run | |
| gate-level bench | every run passes on both netlists | 24 of 24 | third sign-off run, a0672ae | not run | |
| coverage | 90% of lines and of branches | 99.5% and 98.5% | third sign-off run, a0672ae | not run | |
| mutants | 85% of all, 70% of control | 28 of 30, 18 of 20 | third sign-off run, a0672ae | not run | |
| power, workload at TT (estimate) | none given | 139.3 mW | third sign-off run, a0672ae | not run | |
| sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN, 26 checks pass, open: ir, clocks, electrical | third sign-off run, a0672ae | fails clocks and electrical, frozen and slack pass | revision sign-off (partial), a0672ae |

The third sign-off run judged the database routed by the third routing run
(fecda03) and repaired by the ECO stage of a0672ae, which makes the same 150
threshold voltage swaps as that of 457ac05. The revision's partial sign-off
ran `--only lock,frozen,slack,clocks,electrical` on `make revision`'s
database.

## Closed and open

Nothing is signed off. The third complete sign-off run gave SIGNOFF OPEN on
the repaired base, and every miss stands in signoff/pending with its figure.

Closed: the interface specification and the plan, the design review table
(R1 to R18), the protocol model (`make model`, three sizes pass), the full RTL
at `LANES` = 4, frozen at 7a3650c, the reference model and self-checking
testbench (twelve runs, with the six sequences of R13 to R18 inside four of
them), constraints for `func` and `shift`, the flow from synthesis through
detailed routing, fill and GDS with 18 scan chains, three clock trees and the
power grid to M9, the ECO stage of threshold voltage swaps, the hand-off views
and the pin order, and the project's own checks with their failing cases.
Timing is met in every mode and corner of the base and of the revision.

Open:

- signal slew: 178 pins over 320 ps, nearly all on select nets of the
  crossbar lanes. Threshold voltage swaps cannot repair them, and the ECO's
  sizing path (`ECO_SIZING=1`) stopped twice in its detailed route with
  DRT-1231 on one flop's D pin (run record ECO on the routed base). Sizing the
  select drivers before routing is the next step.
- clock slew at TT: 104.8 ps against 60 ps on 13 clock pins of ejection lane
  3's output data register, not yet diagnosed.
- IR drop: 28 mV (3.99%) on VDD and 58.6 mV (8.38%) on VSS against 3%, worst
  at the north and south rows of register files, not yet diagnosed. The
  analysis draws 7.5 mW from each register file, the 6.0 mW of its typical
  Liberty view plus the specification's 1.5 mW, so the figures are estimates
  (Houndfish-RTR integration notes, Estimates from the register-file model).
- the 1.12 GHz revision (`make revision`, signoff/houndfish_revision.toml,
  the clock periods as a patch in eco/revision.patch) takes 170 threshold
  voltage swaps on the repaired base, 0.2% of the instances. Its partial
  sign-off passes frozen (logic, ports, pins, pin order, outline and clock
  tree as in the base) and slack in every mode at 892.9 ps, and fails clocks
  and electrical on the base's open slew items, which no pending row names
  for the revision. Its full sign-off has not been run.
- untested cases of the interface: a pin written while its lane is only
  reserved and then refused, and a link-up glitch of one or two cycles. The
  scoreboard counts no register reads.
- four mutants survive the bench, none of which a legal stimulus within a
  short run can expose: an inverted clock at one buffer slot's clock gate,
  the reset term of one slot's gate enable, bit 25 of the `EJ_STREAMS`
  counter (33.5 million streams), and the `!orphan_state` term of the lane
  table, which never acts because an orphan's own link frees the lane first.
- the design is about 50% above the planned cell count, and the lane count
  stays 4 (run record First synthesis and the lane count).
- the hand-off views (`make handoff`: LEF, Liberty for SS and FF, netlist,
  SPEF, GDS and SDC in build/handoff) were written from the repaired base of
  457ac05, not yet from the revision. The fast view's clock-to-output is
  271 ps against 460 ps in the slow one.
- CI takes about 20 minutes at its default 6 and 8 threads (clean-clone run
  of fecda03), at the 20-minute aim.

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
| `make pin-order`, `make check-pin-order` | pin order of the ECO stage's database in build/handoff, and its comparison with the copy in doc/ |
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
| doc/ | interface specification, plan, design review, integration notes, pin order |
| runs/ | run table and run records |
| scripts/ | the project's own checks and the pin order script |
| tests/cases/ | inputs written for the project's own checks |
