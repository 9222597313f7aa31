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

<img src="runs/images/route_layout_1.1.3.png" width="360" alt="routed tile of release 1.1.3, M4 to M7 and the M9 straps">

The signed-off base of release 1.1.3 (release run at cfc33f6): M4 in blue, M5 in green, M6 in orange, M7 in red (the
crossbar's vertical bundles in the centre, the grid's straps on a 10.8 um
pitch and the denser straps over the two rows of register files) and the M9
supply straps in grey. runs/images/route_layout_1.1.2.png is the base of
release 1.1.2, runs/images/route_layout_1.1.1.png that of release 1.1.1, runs/images/route_layout_1.1.png that of release 1.1, runs/images/route_layout.png that of release 1.0, and
runs/images/place_units.png shows the placement by unit, with the register
files in two rows on the north and south edges.

## Releases

| Release | Commit on main | What it delivers |
|---|---|---|
| 1.1.3 | e8167b7 (run at cfc33f6, testbench of 6b99b72) | the repair of the tid after an owner change under a cut pinned stream (9fc2bdb) and the base's ECO margin of 14 ps (cfc33f6) in both steppings, built and signed off by one `make signoff SIGNOFF_ARGS=--record JOBS=12` from a clean checkout with an empty build/: SIGNOFF PASS both, `make handoff`; `make release` not run |
| 1.1.2 | a400b90 (run at 6d8c2c2, testbench of 2aba0de) | the repair of the tid after a cut pinned stream (6d8c2c2) in both steppings, built and signed off by one `make signoff SIGNOFF_ARGS=--record JOBS=12` from a clean checkout with an empty build/: SIGNOFF PASS both, `make release` PASS on both, `make handoff`; base setup +7.2 ps misses the release target of +10 ps |
| 1.1.1 | 8d0043c (run at fd6bf0b, flow of 81ab530) | the RTL repairs of dfaccc2 in both steppings, with the outline set in the flow: SIGNOFF PASS both, `make release` PASS on both, `make handoff` |
| 1.1 | 8607065 (flow of 6e90aa7) | both steppings on clock trees balanced in the clock-tree stage: SIGNOFF PASS both, `make release` PASS on both |
| 1.0 | 6505e0e | both steppings on the stock clock tree with 26 clock buffer swaps in the ECO stage |

Main carries branch main only; a release is named by its commit, not by a
tag. 

Release 1.1.3 is the current release: main from e8167b7 carries its RTL,
flow, record (runs/signoff.csv) and run records, and the figures of this
README are those of its release run unless a section says otherwise. Its
release bars (`make release`) were not run; release 1.1.2 is the last
release with them.

## Release 1.1.3

Release 1.1.3 mends one fault of the RTL of 1.1.2: a pinned stream on an
ejection lane that was cut by a fall of its owner's link stayed open in the
lane when the PIN register was given another owner, with the enable kept,
before that owner's link was up again, so the new owner's first stream left
with the cut stream's tid. The lane table now records the owner whose link
fell, and ends the cut stream when the PIN register names another owner,
with the same hold as at the owner's rise (9fc2bdb). The Houndfish-RTR
interface states the rule in Ejection lanes. Two sequences of the testbench
(6b99b72), inside the run `pinned`, fail on the RTL of 1.1.2 and pass on
9fc2bdb; every earlier check stays as it was (run record RTL freeze, Owner
moved under a cut stream). The base's ECO stage now repairs setup to 14 ps
at SS instead of 10 ps (cfc33f6), since 1.1.2's base, repaired to 10 ps,
signed off at +7.2 ps. No ECO script or patch became unused: flow/eco.tcl
and eco/revision.patch build the ECO stage and the revision of 1.1.3 as
they did those of 1.1.2, and no metal-only change of an earlier database is
used. On 6b99b72 `signoff run --only lock,design,bench` passes (17 of 17
items, all twelve runs), mutants 28 of 30 and 18 of 20 (the four survivors
listed under Closed and open), coverage 99.7% of lines and 98.8% of
branches, and `.ci/run` with an empty HOME on a clean clone exits 0 in
1,618 s.

The release run: a clean clone of main at cfc33f6 with an empty build/ and
one `make signoff SIGNOFF_ARGS=--record JOBS=12` (00:47 to 06:28 UTC, exit
status 0), which built both steppings from synthesis to GDS, ran both
sign-offs and the own checks. The ECO stage made 87 threshold voltage swaps
and added or resized 154 cells (27 slew buffers, 2 resizes, 124 hold
buffers and 1 delay cell), so it routed the whole die again (1 h 28 min, 0
violations), and made 43 more swaps after the new route. The revision made
720 threshold voltage swaps and nothing else. Verdicts:

    SIGNOFF PASS houndfish: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS houndfish-revision: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The own checks on both final databases passed and their failing cases
failed (four-state reset, 18 scan chains, `make measure`, pin order: 3,578
pins as in doc/pin_order.txt). In place of the release bars, `signoff run
--only gatesim` ran in a clone of 6b99b72 on the release run's build/, so
that the two new sequences ran on the gate-level netlists: 24 of 24 runs
pass on the synthesized and final netlists of each stepping.

`make release` was not run on the layout of 1.1.3. The layout run took
5 h 41 min of the working session, which left no room in it for the release
bars (about 1 h), so the release bars of 1.1.3, with their record check,
are not judged (Closed and open). The testbench that `make release` would
run on both final netlists is that of 6b99b72, with the two new sequences;
the sign-off runs of the release run used the testbench of cfc33f6, without
them. `make handoff` ran in the same clone after `make signoff` (06:31 to
06:53 UTC, exit status 0) and wrote the views of both steppings
(build/handoff/base and build/handoff/revision: GDS, LEF, netlist, Liberty
at SS and FF, SPEF at SS, TT and FF, SDC for `func` and `shift`), each SDC
read back in a fresh session with its periods.

1.1.3 against 1.1.2, both from their release runs (sign-off figures from
build/signoff/full and build/signoff/revision_full; the tree's figures from
scripts/clock_tree_report.tcl on the base's final database with sign-off's
extraction, one corner a session):

| Target of 1.1.2, kept in 1.1.3 | Stepping | 1.1.2 | 1.1.3 | State |
|---|---|---|---|---|
| SIGNOFF PASS, every check | base | 28 passed | 28 passed | met |
| SIGNOFF PASS, every check, frozen items and goals | revision | 29 passed, frozen 11 of 11, goals 10 of 10 | 29 passed, frozen 11 of 11, goals 10 of 10 | met |
| setup at SS at least +10 ps | base | +7.2 ps | +14.1 ps (`u_e_port/link_up` to `u_crossbar/g_output[2].u_lane/select_copy[33]`) | met |
| setup at SS at least +10 ps | revision | +11.0 ps at 892.9 ps | +12.0 ps at 892.9 ps | met |
| hold at FF at least +1.3 ps | both | +9.1 ps | +6.4 ps (base, input `s_data_in[94]` to `u_s_port/rx_data[94]`), +6.4 ps (revision) | met |
| SLVT at most 32% of cells (`make measure`) | base / revision | 19.0% / 19.1% | 19.0% / 19.2% | met |
| changed share at most 4% | revision | 0.60% (494 swaps) | 0.88% (720 swaps, none added, removed or moved) | met |
| ECO stage changes no clock-tree cell | both | 0 | 0 (base: 87 swaps, 27 slew buffers and 2 resizes, 124 hold buffers, 1 delay cell and 43 swaps after the new route; revision: 720 swaps, all on data paths) | met |
| port register skew, `rclk` at SS | both | 23.7 ps | 18.6 ps (46.3 ps allowed; 44.6 ps in the revision) | met |
| `rclk` gated and free branches within 5 ps in mean arrival at SS | both | +2.2 ps | +0.4 ps | met |
| `rclk` spread at most 50 ps over all register clock pins at SS | both | 43.1 ps | 51.3 ps (309.1 to 360.4 ps; 39.5 ps without the 64 flops of one gated branch) | missed |
| mean `rclk` insertion below 1.0's unrepaired base (369.5 / 219.0 ps), SS / FF | both | 309.9 / 195.0 ps | 325.3 / 204.7 ps | met |
| clock-network power at most 12.5 mW, workload at TT | base / revision | 10.22 / 10.56 mW | 10.75 / 11.11 mW | met |
| total power at most 1.0's (139.49 / 143.7 mW), workload at TT (estimate) | base / revision | 135.06 / 139.11 mW | 135.64 / 139.70 mW | met |
| IR drop within 3% per rail (estimate) | base | VDD 1.61%, VSS 2.47% | VDD 1.61%, VSS 2.47% | met |
| IR drop within 3% per rail (estimate) | revision | VDD 1.66%, VSS 2.55% | VDD 1.66%, VSS 2.54% | met |
| outline, pins and doc/pin_order.txt unchanged | both | die 197.325 x 168.326 um, 3,578 pins | the same; pin order as in doc/pin_order.txt | met |
| signal slew at most 320 ps, clock slew at TT at most 60 ps | both | 284.7 ps (SS), 36.9 ps | 257.2 ps (SS), 34.4 ps | met |
| DRC, LVS, routing | both | pass, 0 markers | pass, 0 markers | met |
| gate-level runs, coverage, mutants | both | 24 of 24; 99.7% and 98.8%; 28 of 30 and 18 of 20 | the same | met |
| cells and area, reported | base | 71,433 synthesized, 82,281 placed, 12,830.3 um2 | 71,561 synthesized, 82,022 placed, 12,826.2 um2 | reported |

The `rclk` spread of 51.3 ps misses the target of 50 ps by 1.3 ps. One
gated branch, the gate of slot 3 of lane buffer 14, sits one buffer level
deeper in the clock-tree stage's trunk (10 levels against 8 or 9), so its
gate is clocked at 279.9 ps at SS against 233 to 265 ps for the others, and
its 64 flops at 349.8 to 360.4 ps; without it the spread is 39.5 ps. The
port register skew (18.6 ps) and every sign-off check pass. The clock tree
was not rebuilt in this release.

Rebuild of release 1.1.3, from a clean checkout of e8167b7 with an empty
build/: `make signoff SIGNOFF_ARGS=--record JOBS=12`, then `make release`,
then `make handoff`. On the machine of the records the first took 5 h 41 min:
about 2 h 20 min to the base's final report, about 1 h 45 min for the ECO
stage, which routes the whole die again when it adds cells, and the
sign-offs of both steppings with the own checks after it (about 1 h 40 min).

## Earlier releases

Release 1.1.2 (record a400b90, run at 6d8c2c2, testbench of 2aba0de) mends
the tid after a pinned stream cut without a last word: the lane table ends
such a stream when the owner's link is up again or when the lane turns
pinned again. One `make signoff SIGNOFF_ARGS=--record JOBS=12` from a clean
checkout with an empty build/ built both steppings and gave SIGNOFF PASS for
both (28 and 29 checks), with base setup of +7.2 ps against the release
target of +10 ps; `make release` passed on both (29 and 30 checks) and
`make handoff` wrote the views of both. Its RTL has the fault of the owner
moved under a cut stream that 1.1.3 mends. Run record RTL freeze, Cut
pinned streams and Layout of the cut-stream repair (with the table of 1.1.2
against 1.1.1).

Release 1.1.1 (record 8d0043c, RTL of dfaccc2) mends four faults of the RTL
of 1.1: an orphaned reserved lane that a late acknowledgment committed set
its select toward its old owner, a pinned lane whose own link fell dropped
the words in its X and output registers, the AXI4-Lite and stream valids
stayed high for a cycle after their reset was sampled, and the words left in
a pinned ejection lane took another stream's tid. Both steppings were laid
out again with the outline set in the flow (81ab530). Its stages ran in
three invocations of `make signoff SIGNOFF_ARGS=--record JOBS=12` on one
build/ (synthesis at dfaccc2, floorplan to the base's final report at
81ab530, the ECO stage onward at fd6bf0b); both sign-offs passed, and so did
`make release` on both. Its RTL has the fault of the cut pinned stream that
1.1.2 mends. Run record RTL freeze, RTL repairs after release 1.1 and
Layout of the repaired RTL (with the table of 1.1.1 against 1.1).

Release 1.1 (8607065, flow of 6e90aa7) rebuilt the clock trees of the base
in the clock-tree stage itself, shorter, balanced and at lower clock power,
and the 1.12 GHz revision on them, with the RTL, placement, outline, pins and
power grid of 1.0. It ran `make final` from an empty build/ and then `make
signoff SIGNOFF_ARGS=--record JOBS=12` on that build/, again after each fix
of the ECO stage; both sign-offs and `make release` passed. Run record Clock
trees, Release 1.1 (with the table of 1.0 against 1.1).

Release 1.0 (6505e0e) has the stock clock tree with 26 clock buffer swaps
in the ECO stage. Its figures come from the fifth sign-off runs (base at
c5d2ace, revision of 3f76fe6 judged at ce9758f), and `make release` at
db5eefe passed on both. A build/ that kept the routed stages of an earlier
run gave them; its databases are not kept.

An earlier release is rebuilt from a clean checkout of its commit with an
empty build/: `make signoff SIGNOFF_ARGS=--record JOBS=12`, then `make
release`, then `make handoff`.

## Targets and results

Each row is a target of the specification or a limit of the sign-off
configuration, with the figure of release 1.1.3 (RTL of 9fc2bdb) and the run that gave
it: the release run of 1.1.3 (`make signoff SIGNOFF_ARGS=--record JOBS=12`
at cfc33f6 from an empty build/, base sign-off in build/signoff/full,
revision sign-off in build/signoff/revision_full, own checks from the same
`make signoff`).
Figures marked (estimate) rest on the abstract, typical-only model of the
register files (Houndfish-RTR integration notes, Estimates from the
register-file model). Release 1.1.2's figures are in the section Release 1.1.3, and those of
older releases in the run records and the table of runs in runs/.

| Target | Specification | 1.08 GHz base | Run | 1.12 GHz revision | Run |
|---|---|---|---|---|---|
| setup at SS, every mode | slack at least 0 | +14.1 ps | base sign-off | +12.0 ps at 892.9 ps | revision sign-off |
| hold at FF, every mode | slack at least 0 | +6.4 ps | base sign-off | +6.4 ps | revision sign-off |
| clock relations | `pclk` = `rclk`/2 synchronous, `sclk` asynchronous | 0 unlisted crossings | base sign-off | 0 unlisted crossings | revision sign-off |
| port delays | mesh 35%, stream port 45%, AXI4-Lite 50%, sample bus 45% | met at sign-off | base sign-off | met at sign-off | revision sign-off |
| port paths of two abutting copies | within one period | worst pair W to E, 516.5 of 898.1 ps | `make measure` in `make checks` | worst pair W to E, 510.6 of 865.1 ps | `make checks-revision` |
| port register skew, `rclk` | at most 5% of the period (46.3 ps; 44.6 ps in the revision) | 18.6 ps at SS, 18.0 ps at TT, 18.9 ps at FF | base sign-off | 18.6 ps at SS, 18.0 ps at TT, 18.9 ps at FF | revision sign-off |
| data word per hop, lane buffer empty | at most 4 cycles | 4 | bench, base sign-off | 4 | revision sign-off |
| reserve packet per hop | at most 4 cycles | 4 | bench, base sign-off | 4 | revision sign-off |
| sample bus | exactly 1 `sclk` cycle | 1 | bench, base sign-off | 1 | revision sign-off |
| link throughput, one output link | 256 bits per cycle | 256 | bench, base sign-off | 256 | revision sign-off |
| modes | functional, and scan shift at 100 MHz | shift setup +5,477 ps at SS, hold +6.4 ps at FF | base sign-off | shift setup +5,477 ps at SS, hold +6.4 ps at FF | revision sign-off |
| full scan | every flop on a chain | 18 chains shift on the final netlist | `make checks` | 18 chains shift | `make checks-revision` |
| SLVT share | at most 32% of cells | 19.0% (15,608 of 82,022) | `make measure` in `make checks` | 19.2% (15,711 of 82,022) | `make checks-revision` |
| outline aspect | within 1.2 | 1.17 (die 197.325 x 168.326 um) | base sign-off | outline frozen | revision sign-off |
| die area, locked at RTL freeze | 33,150 to 33,215 um2 | 33,214.9 um2 | base sign-off | outline frozen | revision sign-off |
| starting utilization | 46% | 46.5% | `make measure` | outline frozen | revision sign-off |
| pin sides and mirroring | mesh ports on their own edges and mirrored, stream port and AXI4-Lite west, sample bus in north and out south | 3,578 pins on their edges, as in doc/pin_order.txt | `make check-pin-order` | pins and pin order frozen | revision sign-off |
| layers | signals on M1 to M7, power on M8 and M9 | no signal wire above M7 | base sign-off | V7 to M9 frozen | revision sign-off |
| static IR drop (estimate) | at most 3% per rail at 1.5 mW per SRAM | VDD 1.61%, VSS 2.47% at 7.46 mW per register file | base sign-off | VDD 1.66%, VSS 2.54% | revision sign-off |
| changed instances | at most 4% in the revision |  |  | 720 swaps, 0 added, removed or moved: 0.88% of 82,022 cells | revision sign-off |
| cells | about 50,000 placed, at most 100,000 (locked) | 71,561 synthesized, 82,022 placed | base sign-off | 82,022 placed, none added | revision sign-off |
| signal slew | at most 320 ps | 0 pins over, worst 257.2 ps at SS | base sign-off | 0 pins over, worst 257.2 ps at SS | revision sign-off |
| clock slew at TT | at most 60 ps | 34.4 ps | base sign-off | 34.4 ps | revision sign-off |
| DRC, LVS and routing | no class of error beyond a stock block's | pass, 0 markers | base sign-off | pass, 0 markers | revision sign-off |
| gate-level bench | every run passes on both netlists | 24 of 24 | base sign-off | 24 of 24 | revision sign-off |
| coverage | 90% of lines and of branches | 99.7% and 98.8% | base sign-off | 99.7% and 98.8% | revision sign-off |
| mutants | 85% of all, 70% of control | 28 of 30, 18 of 20 | base sign-off | 28 of 30, 18 of 20 | revision sign-off |
| power, workload at TT (estimate) | none given | 135.6 mW (clock network 10.7 mW) | base sign-off | 139.7 mW (clock network 11.1 mW) | revision sign-off |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks pass | base sign-off (`make release` not run) | SIGNOFF PASS, 29 checks pass (frozen and goals among them) | revision sign-off (`make release` not run) |

## Closed and open

Both steppings of release 1.1.3 are signed off: one `make signoff` from a
clean checkout of cfc33f6 with an empty build/ gave SIGNOFF PASS for
`houndfish` (28 checks pass) and for `houndfish-revision` (29 checks pass, frozen and goals among them) with an empty pending list, and the project's own checks pass on both
final databases (run record RTL freeze, Layout of the owner-change repair).
`make handoff` wrote the views of both steppings; `make release` was not run on 1.1.3 (below).

Closed: the interface specification and the plan, the design review tables
(R1 to R23, and C1 to C5 of the clock-tree rebuild), the protocol model
(`make model`, three sizes pass), the full RTL at `LANES` = 4, frozen at
7a3650c and repaired at dfaccc2, 6d8c2c2 and 9fc2bdb, the reference model and
self-checking testbench (twelve runs, with the eleven sequences of R13 to
R23 and the eleven of the RTL repairs inside them), constraints for `func`
and `shift`, the flow from synthesis through detailed routing, fill and GDS
with 18 scan chains, three clock trees balanced in the clock-tree stage and
the power grid to M9, the ECO stage, the hand-off views of both steppings
and the pin order, and the project's own checks with their failing cases.
Every target of release 1.1.2 is met again in both steppings of 1.1.3 but
one (section Release 1.1.3), and the base's setup target that 1.1.2 missed
is met: setup has +14.1 ps in the base and +12.0 ps at 892.9 ps in the revision, hold
+6.4 ps in both at FF, the ECO stage changes no clock cell,
the port registers lie within 18.6 ps of the `rclk` mean at SS, the gated
and free branches 0.4 ps apart, and the clock network draws 10.75 mW.

Open:

- `make release` (the release bars of both steppings, with the record
  check) was not run on the layout of 1.1.3: its `make signoff` took
  5 h 41 min of the working session. It can be run from the release run's
  build/, in a clone of the same commit at the same path (the flow's stamps
  hold paths), so that no stage runs again.
- the sign-off runs of 1.1.3 simulated the testbench of cfc33f6, without
  the two owner-change sequences; on the testbench of 6b99b72, with them, `signoff run --only gatesim` passed 24 of 24 runs on the synthesized and final netlists of the base and 24 of 24 on those of the revision (build/signoff/gatesim_6b99b72 and gatesim_revision_6b99b72 of the release run's build/), and the bench on RTL 17 of 17 items. The record check of `make release` was not run.
- the `rclk` spread at SS is 51.3 ps, against the target of at most 50 ps
  kept since release 1.1: the gate of slot 3 of lane buffer 14 sits one
  buffer level deeper in the trunk than the other gates (10 levels against
  8 or 9), and its 64 flops arrive at 349.8 to 360.4 ps; without that
  branch the spread is 39.5 ps. The clock tree was not rebuilt, and the
  port register skew (18.6 ps, 46.3 ps allowed) and sign-off pass.
- the flow estimates clock wire on M5 (`set_wire_rc -clock -layer M5` in
  the clock-tree and routing stages and in scripts/clock_tree_report.tcl),
  while the routed clock nets of 1.1 lie 87% on M2 to M4 (45.0 mm: 12.9 on
  M2, 15.8 on M3, 10.4 on M4, 5.5 on M5, 0.5 on M6; scripts/clock_wire.tcl
  on the release base of 1.1). The estimate is not changed, and how much of
  the gap between the stage gates' arrivals and sign-off's it makes was not
  measured.
- the ECO stage routes the whole die again when it adds cells (kept wires
  gave DRT-1231 on unchanged flops), which costs about as much as the base's
  detailed routing (1 h 28 min, 0 violations in the release run of 1.1.3).
- the flow's ECO counts port budgets from a reference register chosen over
  SS and FF, sign-off over SS, TT and FF; they differed by 3.0 ps at SS on
  the base's worst input path of 1.1.2. The margins of 14 ps in the base
  and 12 ps in the revision cover it, and the two were not compared path
  by path.
- the databases of releases 1.0 to 1.1.2 are not kept; each is rebuilt from
  its commit.
- four mutants survive the bench, none of which a legal stimulus within a
  short run can expose: an inverted clock at one buffer slot's clock gate,
  the reset term of one slot's gate enable, bit 25 of the `EJ_STREAMS`
  counter (33.5 million streams), and the `!orphan_state` term of the lane
  table, which never acts because an orphan's own link frees the lane first.
- bench weaknesses: only one lane is checked at the exact cycle that the
  lane state section gives, the time from the last ejection beat to a free
  lane is not exact, and register reads are judged within 12 cycles
  (Houndfish-RTR design review, R19 to R23).
- bench weaknesses of the RTL repairs (run record RTL freeze, RTL repairs
  after release 1.1, Cut pinned streams and Owner moved under a cut
  stream): the second case of the
  orphaned lane is judged only by the crossbar's `single_feeder` assertion;
  a tid written while a pinned stream's first word may be entering the
  ejection lane is not judged; the rest of a pinned stream that its owner
  keeps sending after a PIN enable clear is not modelled; a cut on a pinned
  mesh output lane is not run; the cut sequences use ejection lanes 1 and 3
  with owner N0 only; the owner-change sequences move ejection lane 1 from
  N0 to S0 only, after every cut word has left, and never write the PIN
  register in the cycle of a link's fall or rise; `LANES` = 2 is not run.
- an owner change on a pinned ejection lane with the enable kept ends the
  lane's stream only when that stream was cut by a fall of its owner's
  link. A stream of the new owner that follows an open stream of the old
  one, with no cut between them, continues that stream and keeps its tid;
  the interface leaves the order of an owner change against data in flight
  free, and no sequence runs it.
- the design is about 50% above the planned cell count, and the lane count
  stays 4 (run record First synthesis and the lane count).
- the sign-off's IR drop and power rest on 7.46 mW per register file, the
  5.96 mW of its typical Liberty view plus the configuration's 1.5 mW, while
  the specification assumes 1.5 mW per SRAM. At 1.5 mW per register file the
  chosen grid gives 5.7 and 8.8 mV (Power grid).
- hold at FF has +6.4 ps in the base and in the revision of 1.1.3, a block-level
  figure; flat timing at the top must still check the abutted paths with
  the real skew between neighbours.
- the select copies of a crossbar output take their enable from the lane
  table's select terms through placement's slew buffers (in 1.1.2, one
  NAND2 and two slew buffers with 75 loads for output 17, -43.7 ps in its
  final report before the ECO stage). In 1.1.3 the worst such path, from
  `u_e_port/link_up` to the copies of output 2, has +14.1 ps at sign-off;
  the RTL's select terms are not restructured.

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
| `make cts`, `make grt`, `make route`, `make final`, `make eco` | clock trees, routing, GDS and the ECO on the routed database: threshold voltage swaps, sizing and buffers with `ECO_SIZING=1` (then the whole die is routed again), setup repaired to `ECO_SETUP_MARGIN` (14 ps in the base, 12 ps in the revision), clock cells only reported, nets renamed only with `ECO_REPAIR=0` |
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
the ECO stage 1 h 26 min, with a peak of 39.7 GB; in that of 1.1.2,
1 h 36 min each (peak 40.1 GB), and the whole `make signoff` from an empty
build/ 5 h 58 min; in that of 1.1.3, 1 h 31 min and 1 h 28 min (peak
40.0 GB), and the whole `make signoff` 5 h 41 min; 1.0's records give 2 h 15 min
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
