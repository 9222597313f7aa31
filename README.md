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

<img src="runs/images/place_units.png" width="320" alt="placed tile, cells coloured by unit">

Trial placement, cells coloured by unit: crossbar (green) in the centre, lane
buffers (yellow) in the four arms, register files (grey) in two rows on the
north and south edges.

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
| setup at SS after the clock tree | met, 45 ps margin (R8) | +5.1 ps | runs/clock_tree.rst | 46b39da |
| hold at FF after the clock tree | met | -98.9 ps (register-file inputs) | runs/clock_tree.rst | 46b39da |
| mutants | 26 of 30 and 14 of 20 | 28 of 30 and 18 of 20 | `make mutants` | 7a3650c |
| coverage | 90% of lines and branches | passes | `make coverage` | 7f276eb |

The bench figures come from `signoff run signoff/houndfish.toml --only
lock,design,bench`, which passes all twelve runs.

## Closed and open

Closed: the interface specification and the plan, the design review table, the
protocol model (`make model`, three sizes pass), the full RTL at `LANES` = 4, the
reference model and self-checking testbench (twelve runs pass, mutant and
coverage bars met), constraints for `func` and `shift`, the flow through
placement with its floorplan, pin, macro and grid scripts, the placed timing
target of the trial netlist, the 18 scan chains stitched by location (check-scan
shifts through all of them on the placed database), and the project's own
checks with their failing cases.

Open:

- four mutants survive the bench: a clock inversion at one buffer slot's clock
  gate and the reset term of one slot's gate enable (both only load data that
  nothing reads before it is written again), bit 25 of a 32-bit counter, and
  the gate that stops an orphaned lane's negative acknowledgment when its own
  link falls after its owner's link has come back, for which the bench has no
  scenario yet.

- the design is about 50% above the planned cell count; the lane count stays 4
  (runs/first_synthesis.rst).
- hold at the register-file inputs after the clock tree (-98.9 ps at FF after
  14,867 hold buffers, runs/clock_tree.rst).
- routing, GDS, the ECO stage run and the complete sign-off run (`make
  signoff`) have not finished yet, so there is no routed figure and no
  sign-off verdict. The ECO to 1.12 GHz and the hand-off views are not done.
  Nothing is signed off.
- RTL freeze is not declared, and the outline is not yet among the locked
  limits. The trial outline at 46% starting utilization is a core of
  192.9 x 163.9 um (die 197.0 x 168.1 um, aspect 1.18).

## Use

The test command is `make ci`, which CI runs from `.ci/run`. It runs the bench
and mutants through `signoff`, the four-state reset check and its failing
case, synthesis, floorplan and placement, the flow's own checks (`check-flow`, `check-floorplan` and its failing case
`check-floorplan-bad`) and `signoff run --early` on the placed database.

| Target | What it does |
|---|---|
| `make ci` | the CI set above |
| `make bench` | `signoff run --only lock,design,bench` |
| `make mutants`, `make coverage` | the mutant and coverage checks of `signoff` |
| `make model` | the Murphi protocol model with rumur (outside CI) |
| `make synth`, `make floorplan`, `make place` | the flow stages, results in build/flow |
| `make cts`, `make route`, `make final`, `make eco` | clock trees, routing, GDS and the ECO on the routed database |
| `make checks`, `make checks-bad` | own checks: four-state reset, scan shift, measurements, and their failing cases |
| `make signoff` | builds to GDS, runs the whole sign-off and the own checks |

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
