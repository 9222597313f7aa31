Houndfish-RTR design review
===========================

The design review tries to break the plan before design work starts, by
working concrete cases through it step by step and recomputing its budgets.
Only faults that could be shown with a failing case are kept, and each is
listed below with its fix, which is now part of the Houndfish-RTR design plan.

The bench runs named in the last column belong to the self-checking top-level
testbench. The protocol model runs with ``make model`` (``model/messages.m``),
and the flow figures are recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 34 19

   * - Item
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Stream S1 from (0,0) to (1,1) has a stalled consumer, so its tail waits
       in west lane 0 at (1,0). East lane 0 at (0,0), freed as S1's last word
       passed, is granted to S2, whose words then follow S1's tail, and north
       lane 0 at (1,0) is never released.
     - high
     - A last word turns its lane to draining, and the lane is free only when
       its credit counter is full again. An injection lane sends its next
       reserve only after its previous last word has entered the X register.
     - ``lane_reuse`` (stalled consumer, back-to-back streams on one lane),
       ``make model`` with draining
   * - R2
     - Ejection lane 0 at (2,0) is freed while up to 255 words of stream A
       still wait in its SRAM for a slow consumer. A reserve from (5,0) claims
       the lane and rewrites ``tid``, so the rest of A leaves marked as (5,0).
       The 64-bit macro also has no bit for last.
     - high
     - An ejection lane is free only when all 256 credits are back, so it
       holds one stream at a time, with ``tid`` and the address of the last
       word in lane registers.
     - ``tid_reuse`` (two sources, one destination, slow consumer, ``tid``,
       ``tlast`` and ``tuser`` checked on every beat)
   * - R3
     - North lane 0 at (1,0) is released with its select still on west lane 0,
       which now carries S2 east. When S3 commits north lane 0, the select is
       rewritten a cycle late and the S2 word popped in the commit cycle enters
       S3's circuit. Without a load qualifier a free lane copies S2 for as long
       as it stays free.
     - medium
     - The select is cleared in the cycle of the release, and an X register
       loads only on a set select bit.
     - ``lane_reuse`` (a lane reused while its old owner streams elsewhere),
       the RTL assertion ``load_needs_select`` (no X register loads without a set
       select bit), which every bench run evaluates
   * - R4
     - East lane 3 at (0,0) and (1,0) and ejection lane 3 at (2,0) are pinned
       for local lane 3. A stream on ``ls_in`` lane 3 still sends a reserve,
       also claims east lane 0, and every word goes out twice. The pinned
       ejection lane never records a ``tid``.
     - medium
     - A pin flag per injection lane (INJ_PIN) streams on the pinned lane under
       credits without a reserve, and a pinned ejection lane takes its ``tid``
       from its PIN register.
     - ``pinned`` (pinned path from injection to ejection beside dynamic
       traffic)
   * - R5
     - A reset arrives while an O register holds a word. The clock-gate enables
       fall as the ungated logic resets, the gated registers get no further
       edge, ``e_valid_out`` stays high and the neighbour takes the same word
       every cycle. In gate-level simulation from all ones a gated credit
       counter stays at 15 for an 8-word buffer.
     - medium
     - Valid and last bits and every counter stay on ungated flops, and every
       gate's enable includes its domain's internal reset.
     - ``rclk_reset``, ``pclk_reset`` and ``srst_reset`` in mid-traffic,
       four-state reset simulation, gate-level simulation from all ones
   * - R6
     - A circuit from (0,0) to (4,0) is streaming when (2,0) resets. If only
       the two links next to it are cleared, west lane k at (1,0) fills with no
       owner, the source stalls with ``tready`` low for good, and the lanes at
       (3,0) and (4,0) never see a last word. A neighbour holding credits also
       keeps sending during the reset and for two cycles after it.
     - high
     - A link-up wire per port and direction is low during the ``rclk`` reset
       and while ENABLE is clear. A neighbour that sees it low sends nothing on
       the link and tears every circuit on it down end to end, as given in the
       Houndfish-RTR interface, Link down and teardown. Credits are refilled
       when link-up rises. Port behaviour is stated against the internal reset
       with its two-cycle latency, and the LINK_CLEAR register is dropped.
     - ``rclk_reset`` and ``link_down``, each checking afterwards that every
       lane is free and every credit counter full, ``make model`` with a
       link-down event
   * - R7
     - Tile (3,2) loses its coordinates and pins in an ``rclk`` reset. It then
       routes as (0,0), sends a reserve east that the crossbar cannot feed, and
       grants a formerly pinned lane to a dynamic reserve, which mixes dynamic
       data into a static path downstream.
     - high
     - Configuration lives in the register block's ``pclk`` flops and is read
       directly by the ``rclk`` logic. An ``rclk`` reset keeps it. A ``pclk``
       reset clears it, which drops ENABLE and with it link-up until ENABLE is
       set again.
     - ``rclk_reset`` (routing and pins checked afterwards), ``pclk_reset``
       (link down checked), ``srst_reset``, each with an access in the first
       cycle after the reset
   * - R8
     - The revision takes 33 ps from every path, so a base repaired to +20 ps
       leaves each repaired path at −13 ps. The crossbar alone has 1,320
       X-register cones against a budget of 2,000 changed instances, and every
       Vt swap also uses SLVT headroom.
     - high
     - The base flow repairs against a 45 ps setup margin and keeps SLVT at or
       below 28%.
     - routed base slack at 892.9 ps recorded in ``runs/`` before the ECO, the
       ECO's changed share and SLVT share from the project's own scripts
   * - R9
     - At 35% output delay tile A may take 574 ps from the mean clock to its
       pin, and at 35% input delay tile B another 574 ps, which is 1,148 ps
       against 898 ps. The sample bus at 45% gives 1,058 ps against 987 ps.
     - medium
     - The SDC constrains the mesh ports at 65% in and out and the sample bus
       at 55%, tighter than the requirement.
     - ``signoff`` timing with the tightened port delays, the project's own
       check that the routed output port path plus input port path fit one
       period
   * - R10
     - The locked limit of 100,000 cells lets a netlist far above the planned
       50,000 placed cells pass.
     - medium
     - No change. The locked figure is a ceiling of twice the estimate,
       because synthesis settings alone move the count by half. The planned
       size is held by the sizing rule (the lane count nearest 50,000 placed
       cells) and by the cell count that the project reports against its
       targets.
     - first synthesis count and the lane-count decision recorded in ``runs/``
   * - R11
     - With two 128-bit lanes each moving 64 bits per cycle, a per-lane goal of
       64 bits passes while the link carries half of its 256 bits.
     - medium
     - The goal is per link, ``link_bits_per_cycle`` of at least 256 with every
       lane of one output link streaming.
     - ``workload``, which prints ``link_bits_per_cycle``
   * - R12
     - Six macros of 8.36 µm with 6 µm channels span 86 µm, so rows from
       x = 10 µm end at 96 µm, over the band planned for the sample bus and the
       north and south mesh pins, and they block the north arm.
     - low
     - The core is sized from the synthesized netlist, 193.3 µm by 164.2 µm
       in the frozen floorplan (third routing run, fecda03). The rows span
       x = 12.1 µm to 98.2 µm, the north and south mesh pins
       (x = 102.2 µm to 195.2 µm) and arms sit east of them, the sample bus
       runs in a band at x = 68.1 µm to 98.0 µm on M5 and M7 over the rows,
       and the crossbar sits a little east of the centre.
     - first floorplan and placement in ``runs/``, with the congestion map and
       the layout picture

   * - R13
     - A reserve from (0,0) to (3,0) reaches (1,0), whose east link is down
       because (2,0) has ENABLE clear. If requests bound for a down link were
       dropped, the lane from (0,0) would stay reserved and the injection lane
       would wait for good.
     - high
     - None needed. A mesh lane is free for allocation only while its link
       is up, so such a reserve finds no lane and is refused, and the source
       retries. Only responses bound for a down link are dropped, which the
       teardown rules now say in those words.
     - ``link_down`` (sequence ``down_link_refusal``: three refusals while
       the east link is down, then a grant on east lane 0; a reserve
       waiting for a request credit refused when its link falls; injection
       retries under BACKOFF)
   * - R14
     - Tile A streams into B, whose output lane is stalled with 8 words in its
       buffer. A's ``rclk`` domain is reset for 10 cycles and A restarts with
       8 credits. If B kept the 8 old words, A's next stream would overrun the
       buffer and A would later receive credits it never spent.
     - high
     - None needed. A's link-up output is 0 for as long as its internal reset
       is active, so B sees the link down for at least one cycle, empties the
       link's input lanes and tears down their circuits. The link state rules
       now say that any reset takes the link down at both ends.
     - ``rclk_reset`` (sequence ``short_rclk_reset``, with the tile as B and
       as A)
   * - R15
     - Only tile A's ``pclk`` domain is reset while five of its words wait in
       B. B sends no credits while the link is down. If only B refilled its
       counters, A's draining lane would stay at 3 credits and never be
       granted again.
     - high
     - None needed. Every sender holds its counters of a link full while the
       link is down and starts from full when it turns up, whichever end
       caused the outage.
     - ``pclk_reset`` (sequence ``pclk_reset_credits``: after ENABLE is set
       again, all four lanes of every mesh port are granted and each sends 8
       words)
   * - R16
     - B holds its east lane 0 reserved for a reserve from S, which waits in
       C. The link toward S fails. If B sent an abort marker and turned the
       lane to draining at once, C's later negative acknowledgment would be
       dropped and the marker would sit in C with no owner.
     - medium
     - None needed. Such a lane stays reserved and sends no response toward
       its owner. A negative acknowledgment frees it, and an acknowledgment
       commits it only so that it sends its abort marker.
     - ``link_down`` (sequence ``orphan_reserve``: refusal, acknowledgment
       after the link is up again, and acknowledgment while it is down)
   * - R17
     - Two four-word streams on a pinned path meet a stalled ``ls_out``
       consumer. With one register for the address of the last word, the
       second stream's last word would overwrite the first's, and one
       eight-word packet would leave.
     - medium
     - None needed. A pinned ejection lane also holds one stream at a time:
       after a last word or an abort marker, no word passes until its credit
       counter is full again.
     - ``pinned`` (sequence ``pinned_ejection_ends``: 2 packets from 2
       streams, 3 from 3, and an abort marker followed by a whole stream), the
       RTL assertion ``single_stream_end``
   * - R18
     - A PIN register is written for east lane 0 while it carries a stream
       from west lane 0. If the pin took the lane at once, the stream would
       never end and every lane back to its source would stay blocked.
     - medium
     - None needed in the RTL. The pin blocks every new grant of the lane at
       once and takes effect when the current reservation is refused or the
       current stream has released and drained, which the specification now
       says for reserved lanes as well. No status bit was added: the owner's
       words wait in their buffer until the pin selects them, and a pinned
       ejection lane reads busy in STATUS.
     - ``pinned`` (sequence ``pin_while_busy``: the old stream ends whole, no
       reserve gets the lane, and the new owner's words then pass)
   * - R19
     - E0 at (2,2) drains, and its last credit reaches ``e_credit_in`` in
       cycle t. The reference model takes a lane freed by its last credit as
       possibly free from 1 to 6 cycles later, and one freed by a negative
       acknowledgment from 1 to 5 cycles later, so the bench passes an RTL
       that grants E0 in the cycle it turns free, against the rule that a
       reserve sees the state before the cycle, or a cycle late.
     - medium
     - None needed in the RTL. A reserve that reaches ``e_req_in`` in cycle t
       is refused, and one that reaches it in cycle t + 1 claims E0, after a
       last credit on ``e_credit_in`` and after a negative acknowledgment on
       ``e_rsp_in`` alike. The Houndfish-RTR interface, Latency, names the
       reserve stages but not the cycle in which the lane state is read. The
       reading taken is that the allocator reads it while the reserve heads
       its request buffer and loads the granted packet into the allocation
       stage, which with Lane states gives t + 1. The other runs keep the
       model's window.
     - ``lane_reuse`` (sequence ``free_cycle``: a reserve at t and at t + 1
       after the last credit and after a negative acknowledgment, with E1 to
       E3 pinned)
   * - R20
     - EJ_WORDS[0] is read while 150 words wait in ejection lane 0 for a
       stalled consumer. An RTL that counted words entering the ejection
       buffer instead of beats delivered reads 150 instead of 0. The bench
       passed it, because reads made during traffic were neither checked nor
       counted, and every counter agrees again once the tile is quiet.
     - medium
     - None needed in the RTL. The scoreboard now takes every read. ID, the
       configuration registers and unlisted addresses are compared exactly.
       STATUS and the counters follow traffic at a latency that the
       Houndfish-RTR interface, Registers, leaves open, so a read of them must
       lie within the model's values from 12 cycles before its address is
       accepted to 12 cycles after its data returns. A count that the model
       sees only in part bounds the read from below. The injection busy bit
       of a looped-back or torn stream, and the ejection busy bits while a
       local grant is not yet identified, are not checked.
     - ``registers`` (sequence ``counter_reads``: every counter and STATUS
       read behind a stalled E and a stalled consumer, then while both drain
       with R back-pressure), and every read of the other runs
   * - R21
     - E0 is reserved for W0 and waits for its answer from E when PIN[E0] is
       enabled for W1. If the pin took the lane at once, the negative
       acknowledgment from E would find no reservation and be dropped, W0
       would never be answered, and W1's words would pass on a lane that
       still owes a response.
     - medium
     - None needed in the RTL. The pin waits, and the lane turns pinned when
       the reservation is refused, by a negative acknowledgment or by the
       link of E falling. A refused injection lane retries on E1. The
       reference model now also turns such a lane pinned when a link-down
       refuses it.
     - ``pinned`` (sequence ``pin_while_reserved``: refusals from E for W0
       and for injection lane 0, a refusal by E falling, then pinned words on
       E0 and the next reserve on E1)
   * - R22
     - ``w_link_up_in`` falls for one cycle while three streams from W cross
       the tile. A tile that kept its link up through so short a drop would
       keep three circuits whose words W, which saw the link down at its own
       end, has already discarded. One that skipped the hold-off after it
       would send before W takes words again.
     - medium
     - None needed in the RTL. A drop of one or two cycles takes the link
       down, the circuits are torn down as after a long drop, and the link
       is up again after the hold-off of 3 cycles. The bench now also checks
       that a port sends nothing from the second cycle after ``*_link_up_in``
       is low and from the first cycle after ``*_link_up_out`` is low, one
       cycle earlier than before, which follows from the Houndfish-RTR
       interface, Link state, and the port registers under Mesh ports.
     - ``link_down`` (sequence ``link_glitch``: drops of one and two cycles on
       W and on E in mid-traffic, on N and S while idle, and on E while E0
       waits for its last credits)
   * - R23
     - An abort marker from W arrives with arbitrary bits on ``w_data_in``,
       which carry no data. If only a teardown marker cleared the X register
       and the ejection lane stored X as it is, the beat would leave
       ``ls_out`` with non-zero ``tdata``. The bench sent every marker with a
       zero word and held ``*_req_in`` and ``*_rsp_in`` at their last values,
       so it passed such an RTL.
     - low
     - None needed in the RTL. The bench now drives random values on
       ``*_req_in`` and ``*_rsp_in`` while their valid is low, on the word
       under an abort marker, and on ``ls_in_tdest`` after the first beat.
       The Houndfish-RTR interface defines no output field while its valid is
       low, so only the encoding of valid and last and the zero word,
       ``tlast`` and ``tuser`` of an abort beat on ``ls_out`` are checked.
       ``*_data_out``, ``*_req_out``, ``*_rsp_out`` and the other ``ls_out``
       fields are not.
     - ``loopback`` (sequence ``valid_low_data``: six abort beats on
       ``ls_out`` and two abort markers across the mesh, with random words
       under them)

Items R13 to R18 came from a second reading of the plan against the
interface specification. Each case was driven on the frozen RTL and passed,
and each was also shown to catch its fault in a copy of the RTL with the
fault put in. The sequences run inside four of the twelve bench runs, because
sign-off allows twelve runs, and each can also be started alone with its own
``+test`` name.

Items R19 to R23 came from a reading of the testbench against the interface
specification and are handled in the same way, inside five more of the runs.
Each sequence passed on the frozen RTL and failed on a copy of it with a
fault put in, as recorded in RTL freeze, Bench sequences after the freeze.

Two risks have no failing case. The SRAM inputs need 50 ps of hold at every
corner from a typical-only view, so hold buffering around the macros may take
the placed count toward 54,000. The SRAM rows are the densest power area and
the first place to look in the IR analysis.

A later change to the architecture is reviewed in the same way before it is
built.

Clock-tree rebuild (release 1.1)
--------------------------------

The plan to rebuild the clock trees of the 1.08 GHz base in the clock-tree
stage (Clock trees, Release 1.1) was reviewed in the same way before
its runs. Each item names the run or record that answers it.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 34 19

   * - Item
     - Failing case
     - Severity
     - Fix, or reason for none
     - Answered by
   * - C1
     - Rerunning the clock-tree stage overwrites the only routed 1.0
       databases, and both configurations name the same result paths.
     - high
     - The 1.1 trees are built in flow variants of their own (``base11b``),
       so the 1.0 results are never overwritten. The build folder of 1.0
       was not on the machine of these runs; the 1.0 base was rebuilt from
       6505e0e to the routed stage (detailed routing through the same
       iterations as its record) and to the unrepaired and repaired ECO
       stages, and copied outside the checkout with its sign-off
       extraction, to be kept until 1.1 is released. That copy, and the
       kept build/ of the 1.1 release run, were lost when the machine's
       build cache was cleared between sessions; 1.0 is rebuilt from
       6505e0e, and the 1.1 release run started again from an empty
       build/. Open: 1.0's databases were not kept until 1.1 was released.
     - Clock trees, Release 1.1: diagnosis of the 1.0 tree; release run
       again from an empty build/
   * - C2
     - A failed or half-passed job must leave main building and judging 1.0.
     - high
     - flow/ and runs/signoff.csv on main kept 1.0's content while the
       1.1 runs missed a target or had not passed; the 1.1 flow changes
       were kept as runs/clock_tree_1.1.patch (``git apply``), and the
       README said that 1.0 stayed released. With both steppings signed off
       on the new tree and every margin target met (release run, 6e90aa7),
       the release run's checkout was merged into main (8607065) and the
       patch removed; 1.0 is rebuilt from 6505e0e.
     - README, Releases; Clock trees, Release 1.1: release run, last part
   * - C3
     - The base's ECO clock steps swap clock buffers for any hold miss at
       FF, which a new route undoes and the revision may not touch.
     - high
     - In the 1.1 flow the ECO stage's three clock steps only report
       (``ECO_CLOCK_SWAPS=0``) and its slew step leaves clock net drivers
       alone; hold is repaired once more on global-route parasitics in a
       step of its own (flow/route_hold.tcl), with a gate of +5 ps at FF
       before detailed routing. On ``base11b`` the ECO stage swapped no
       clock cell, and the gate read -0.5 ps (north mesh inputs, where the
       resizer stopped with RSZ-0064). A delay cell at each register pin
       that the resizer leaves within its margin (flow/hold_cells.tcl)
       raised the gate to +9.5 ps in the release run, and its ECO stage
       swapped no clock cell either; hold misses left after routing take
       hold buffers there (``ECO_SIZING=1``) instead of clock swaps.
     - Clock trees, Release 1.1: stage runs, hold after the tree, release
       run
   * - C4
     - Smaller leaf buffers, larger clusters or delayed free branches raise
       insertion, which the 5% derates charge to port paths (hold +1.3 ps,
       revision setup +10.1 ps).
     - medium
     - Insertion is judged at every stage against 1.0's at the same stage:
       the trunk is SLVT, the gated branches are sped up (hung higher)
       where late, and only early gated branches get a delay buffer; larger
       free clusters were tried (t12) and left out because they spread the
       free branch. Routed, the mean ``rclk`` insertion fell from 369.5 to
       324.5 ps at SS and from 219.0 to 204.8 ps at FF (sign-off
       parasitics), and to 324.6 and 204.9 ps in the release run's sign-off
       of both steppings, with port paths at +10.8 ps (base) and +11.1 ps
       (revision) of setup and +7.0 ps of hold.
     - Clock trees, Release 1.1: trials and stage runs (table 1.0 against
       1.1)
   * - C5
     - scripts/clock_spread.tcl needs a SPEF; the stage gates need the
       flow's own arrivals, and the clock wire estimates must follow the
       routed clock layers.
     - medium
     - scripts/clock_tree_summary.tcl reads the arrivals as the port
       budgets count them with whatever parasitics the session holds
       (placement, global route or SPEF), for the stage gates and for
       scripts/clock_tree_report.tcl. The routed 1.0 clock nets lie 87% on
       M2 to M4, about 33 ohm/um by length against the 19.3 ohm/um of the
       M5 estimate; the estimate is not yet changed (open).
     - Clock trees, Release 1.1: diagnosis (clock wire layers)
