Houndfish-RTR design plan
=========================

Houndfish-RTR is the router tile of the baseband chip's six-by-six mesh of DSP
clusters. Every cluster has one tile, and each tile abuts copies of itself on
its north, east, south and west edges. Bulk sample streams travel through the
tiles on circuits, which are set up by a narrow packet network routed X then Y.
The tile also carries one pipeline stage of the chip's fronthaul sample bus,
which crosses it from north to south on its own clock.

The design is one flat level with top module ``houndfish``. At about 75,000
placed cells and twelve macros the flat flow runs in about two hours, and a partition boundary would cut through the crossbar where its wires
converge.

What is seen at the ports and registers, including the outcome of every
simultaneous request, is specified in the Houndfish-RTR interface. This plan
describes how the tile implements it and how the tile is laid out.

Circuits
--------

A stream opens its circuit with a single-flit reserve packet. Each hop claims
the lowest free lane of its output link and records the input lane that owns
it. The destination claims an ejection lane and returns an acknowledgment,
which walks back along the recorded owners and commits every crossbar setting
on the way. A hop that finds no free lane returns a negative acknowledgment
instead, which frees the lanes claimed so far as it walks back. The source then
waits for its backoff and retries, keeping its data in its SRAM. The source
streams only after the acknowledgment arrives, so no lane carries data before
its commit.

Data words carry no header. The word marked last releases each lane as it
passes. A released lane drains until its credit counter is full again, which
means the buffer behind it has passed the last word on, and only then becomes
free. A lane is therefore never granted to a new stream while the tail of the
old one still waits further along the path.

A pinned lane is a permanent committed entry written through the register
block. It is excluded from allocation and never released by a last word. An
injection lane with its pin flag set streams on its pinned lane under credits
without a reserve.

When a neighbour's link-up wire falls, every circuit that uses the link is torn
down end to end. Reserved lanes are answered with negative acknowledgments,
input lanes feeding the link discard up to the last word while returning
credits, and output lanes fed from the link receive an abort marker that ends
the stream at the ejection port. The exact rules are in the Houndfish-RTR
interface, Link down and teardown.

A link carries 256 bits per direction per cycle, split into ``LANES`` = 4
independent lanes under credit flow control. A lane is 64 data bits with valid
and last, which makes 66 wires. ``LANES`` can be set to 2 (130-wire lanes)
after the first synthesis, with the link width and the twelve SRAMs unchanged.
The value 3 is not offered because 256 bits do not split into three equal
lanes.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 50 14 14

   * - Unit
     - Contents
     - Planned cells
     - Synthesized
   * - lane table and allocator
     - state and owner of the 20 output lanes, grant loop, credit counters
     - 2,500
     - 3,103
   * - lane crossbar
     - 20 output lanes selecting among their legal input lanes, X registers, select copies
     - 12,000
     - 22,857
   * - mesh lane buffers
     - 16 input lanes of 8 words of 66 bits
     - 14,000
     - 19,696
   * - mesh port registers
     - I and O registers at the four mesh edges
     - 2,500
     - 5,036
   * - setup router
     - request and response channels, XY route, output arbitration
     - 3,500
     - 4,838
   * - local stream port
     - 4 injection and 4 ejection lanes, 12 SRAM wrappers
     - 5,500
     - 6,808
   * - register block
     - AXI4-Lite slave, configuration, pins, status, counters
     - 3,500
     - 7,441
   * - sample stage
     - one ``sclk`` register on 260 bits
     - 400
     - 809

The planned column is the estimate made before any synthesis, which added up
to 43,900 synthesized and about 50,000 placed cells. The first synthesis at
``LANES`` = 4 gave 70,639 cells, and the trial placement 75,053 cells plus
5,987 taps, so the planned size is now the measured one. Most of the excess is
in the flops and the crossbar. The ASAP7 scan flop has only an inverted
output, which puts an inverter behind most of the 17,617 flops, and the
crossbar carries 1,088 select copies and 272 candidate inputs of 66 bits.
``LANES`` = 2 gives 62,783 synthesized cells, but the local stream port would
then fill only half of each 128-bit link lane, so ``LANES`` stays 4. The run
records keep the counts and the decision. The cell limit of 100,000 in the
sign-off configuration is a ceiling, not the planned size.

The SRAM hold requirement of 50 ps at every corner (see SRAM paths) adds hold
buffers after the clock tree.

Pipeline
--------

Every path from one tile to the next passes through an I register at the input
edge and an O register at the output edge, so a wire between abutting tiles
carries one register-to-register path.

==============  ============  ==============================  ====================  ==========
Path            Stage 1       Stage 2                         Stage 3               Stage 4
==============  ============  ==============================  ====================  ==========
data word       I register    lane buffer                     X register            O register
reserve packet  I register    route and request buffer        allocation into the   O register
                                                              A register
response        I register    lane table lookup with commit   O register
                              or free
==============  ============  ==============================  ====================  ==========

An empty lane buffer presents a word at its head in the cycle after it is
written. The X registers sit at mid-block, where the lanes converge. The next
tile's I register takes the word on the edge after the O register, so a data
word and a reserve packet each cross a hop in 4 ``rclk`` cycles and a response
in 3.

Setup over h hops therefore takes about 4h + 3h = 7h cycles, plus the local
stages at either end. The longest path of the mesh, from (0,0) to (5,5), has
5 + 5 = 10 hops, so its setup takes about 70 cycles, or about 80 with the end
stages, on an idle mesh.

Crossbar
~~~~~~~~

Under XY routing an eastbound lane comes only from the west or the local port,
and a westbound lane only from the east or the local port. North and south
lanes take any mesh input except their own port, plus the local port. Ejection
lanes take every input, including the local port for loopback.

===========  ======================  ==================
Output port  Input ports             Candidate lanes
===========  ======================  ==================
E            W, L                    8
W            E, L                    8
N            E, S, W, L              16
S            N, E, W, L              16
L            N, E, S, W, L           20
===========  ======================  ==================

In total the 20 output lanes have 4 × (8 + 8 + 16 + 16 + 20) = 272 candidate
inputs. Forty 66-bit lanes (16 mesh input lanes, 4 injection lanes and the 20
X registers) converge on this logic near the middle of the block, and the
widest select is the ejection lane's, 20 to 1 over about 40 µm.

Lane table and selects
~~~~~~~~~~~~~~~~~~~~~~

In one cycle the lane table takes at most one reserve per output port, one
commit or negative acknowledgment per port, and any number of releases and
drain completions, which always land on different lanes. A reserve sees the
state from before the cycle. A draining lane that turns free in one cycle can
be granted in the next, so the grant and the state update form a one-cycle
loop. That loop is the tightest control path of the tile and is kept free of
the crossbar selects.

Each output lane has its own one-hot select register, set one cycle after the
lane's commit and cleared in the cycle of its release. The late select is
harmless because data cannot reach a new lane before the acknowledgment has
travelled back to the source and the source has streamed. An X register loads
only on a set select bit, so a free or draining lane never copies another
stream.

To bound fanout, every select is copied once per 16 data bits, which makes four
copies for a 64-bit lane. Each select bit then drives 16 mux inputs. The 272
select bits, copied four times, come to 4 × 272 = 1,088 flops.
The 20 X registers of 66 bits give 20 × 66 = 1,320 register cones, which is
the figure used for the 1.12 GHz revision below.

Because a lane is granted again only once drained, an input lane feeds at most
one output lane with its select set. An injection lane sends its next reserve
only after the previous stream's last word has entered the X register.

Clocks, resets and modes
------------------------

=========  =============================================  ======================  =======================
Clock      Source                                         Base / revision         Logic
=========  =============================================  ======================  =======================
``rclk``   port                                           1.08 GHz (925.9 ps) /   router, buffers,
                                                          1.12 GHz (892.9 ps)     crossbar, stream port,
                                                                                  SRAMs
``pclk``   port, ``rclk``/2, synchronous, rising edges    540 MHz / 560 MHz       AXI4-Lite register
           aligned at the pins                                                    block
``sclk``   port, asynchronous to both                     983.04 MHz (1017.3 ps)  sample stage
=========  =============================================  ======================  =======================

``rclk`` and ``pclk`` are timed together as synchronous clocks. A path between
them has one ``rclk`` period at worst, from an ``rclk`` edge to the ``pclk``
edge that follows it or the reverse. Configuration (COORD, ENABLE, BACKOFF and
the pins) lives in ``pclk`` flops and is read directly by the ``rclk`` logic
over such paths. Nothing crosses between ``sclk`` and the other two domains, so
the tile has no synchronizer.

Each domain has its own active-low reset (``rrst_n``, ``prst_n``,
``srst_n``), which arrives synchronous to its clock. Inside, each reset is
registered twice and then fanned out as a synchronous reset. Every flop can
then be a plain mux-D scan cell, and the internal reset follows its port by two
cycles. The behaviour of a reset of one domain alone is given in the
Houndfish-RTR interface, Resets.

=========  ===============================  ==========================================
Mode       Settings                         Clocks
=========  ===============================  ==========================================
func       ``scan_en`` = 0,                 as above
           ``test_mode`` = 0
shift      ``scan_en`` = 1,                 all three at 100 MHz, each domain on
           ``test_mode`` = 1                chains of its own
=========  ===============================  ==========================================

=================  ===================  ===========================
Check              Corner               Uncertainty
=================  ===================  ===========================
setup              SS, 0.63 V, 100 C    3% of the period
hold               SS and FF            8 ps
                   (0.77 V, 0 C)
power and IR drop  TT, 0.70 V, 25 C
=================  ===================  ===========================

Setup uncertainty is 27.8 ps on ``rclk``, 55.6 ps on ``pclk``, 30.5 ps on
``sclk`` and 300 ps in shift mode. Every timing run carries a 5% on-chip
variation derate.

Sizes and margins
-----------------

Link bandwidth
~~~~~~~~~~~~~~

A link moves 4 × 64 = 256 bits per direction per cycle.

========  =============  ===============
Clock     Per lane       Per link
========  =============  ===============
1.08 GHz  69.1 Gb/s      276.5 Gb/s
1.12 GHz  71.7 Gb/s      286.7 Gb/s
========  =============  ===============

Lane buffer depth
~~~~~~~~~~~~~~~~~

A credit is used when a word enters the X register and comes back seven cycles
later at the earliest.

=====  ===================================================
Cycle  Step
=====  ===================================================
1      word enters the O register
2      neighbour's I register
3      written into the neighbour's lane buffer
4      popped from the neighbour's buffer
5      neighbour's credit output register
6      own I register on ``*_credit_in``
7      own credit counter incremented
=====  ===================================================

A lane sustains one word per cycle when it holds at least 7 credits. The lane
buffer has 8 entries, one above the round trip, which keeps the pointers a
power of two. The sustained workload measures this as 256 bits per cycle on a
link with all its lanes streaming.

Request and response buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each request packet on a link carries a lane of that link which stays reserved
until its response comes back, and each reserved lane receives exactly one
response. At most 4 requests and 4 responses can therefore be outstanding on
one link, and a depth of 4 holds every one of them. The request and response
channels have their own buffers and credits on every link, so responses never
wait behind requests and the setup network cannot deadlock.

Injection and ejection buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An injection lane writes its beats into its 128-word SRAM from the first beat
until the acknowledgment arrives. The longest setup on an idle mesh is about 80
cycles (see Pipeline), so at one beat per cycle the lane keeps ``tready`` high
through it, with 48 words to spare.

An ejection lane writes into two SRAMs that form 2 × 128 = 256 words, with
address bit 7 selecting the macro. Its credit counter counts those 256 words,
so the lane is free again only after its previous stream has left through
``ls_out``. The lane holds one stream at a time, and its ``tid`` and the address
of its last word are lane registers. The 64-bit macro has no room for a last
bit.

=========  ======================  ===================================
Instances  Macro                   Use
=========  ======================  ===================================
4          ``fakeregfile_128x64``  injection buffer, one per lane
8          ``fakeregfile_128x64``  ejection buffer, two per lane
=========  ======================  ===================================

The macro is a two-port register file with both its read and write clocks on
``rclk``. The model shipped with the kit has the wrong ports, so the project
writes its own, and every macro sits behind a wrapper. The write mask is tied
high.

Timing budget
~~~~~~~~~~~~~

The budget assumes LVT scan flops (``SDFHx1``), because LVT is unrestricted in
the Vt mix. At SS with typical slew and load, their clock-to-output is about
73 ps and their setup about 24 ps. The 5% derate is applied to the whole data
path, flop included.

=========================================  ==========  ==========
Item                                       1.08 GHz    1.12 GHz
=========================================  ==========  ==========
period                                     925.9 ps    892.9 ps
setup uncertainty                          −27.8 ps    −27.8 ps
flop setup                                 −24 ps      −24 ps
derate, 5% of the data path                −41.6 ps    −40.1 ps
flop clock-to-output                       −73 ps      −73 ps
logic and wire                             760 ps      728 ps
=========================================  ==========  ==========

The data path is (925.9 − 27.8 − 24) / 1.05 = 832.5 ps at the base clock, of
which 759.5 ps is left for logic and wire. The derate on the clock branches
that are not common to launch and capture comes on top and is covered by the
repair margin. The tight paths are the grant loop, the credit and pop loop, and
the crossbar.

A trial netlist is accepted when its placed timing at SS, with scan flops,
clock gates, derates and uncertainty in, is within 5% of the period, which is
a worst slack of −46.3 ps at the base clock.

SRAM paths
~~~~~~~~~~

The macro has a typical-only Liberty view, so its timing carries a 10% derate
and every figure that rests on it is an estimate. Its read takes 218 ps at TT,
or 240 ps with the derate. The read data is registered at the channel mouth,
which leaves about 925.9 − 27.8 − 24 − 240 = 634 ps for the wire and the
derate on it. The inputs need 50 ps of setup and 50 ps of hold at every corner.

Port budgets
~~~~~~~~~~~~

Input and output delays are a share of the interface clock's period, counted
from the mean clock arrival. Minimum delays are 0. Ports are driven by
``BUFx4_ASAP7_75t_R`` and load 4 fF (mesh, sample bus and the remaining ports)
or 8 fF (stream port and AXI4-Lite).

==================  ======  ===========  ========  ========  ================
Interface           Clock   Requirement  Base      Revision  Constrained at
==================  ======  ===========  ========  ========  ================
mesh ports          rclk    35%          324.1 ps  312.5 ps  65% (601.9 ps)
local stream port   rclk    45%          416.7 ps  401.8 ps  45%
AXI4-Lite           pclk    50%          925.9 ps  892.9 ps  50%
sample bus          sclk    45%          457.8 ps  457.8 ps  55% (559.5 ps)
resets              own     35%                              35%
every port, shift   10 ns   35%          3,500 ps  3,500 ps  35%
==================  ======  ===========  ========  ========  ================

The mesh ports and the sample bus connect two copies of this tile, and the
required 35% and 45% do not close between them (see the Houndfish-RTR design
review, R9). With an external delay share s, a tile may take (1 − s) × T − u
from the mean clock to an output pin, and its neighbour the same from the input
pin to its capture flop. The two in series must fit in T − u.

==================  ================================  ===========  =======
Case                Two port paths in series          Available    Margin
==================  ================================  ===========  =======
mesh at 35%         2 × (601.9 − 27.8) = 1,148.1 ps   898.1 ps     −250.0
mesh at 65%         2 × (324.1 − 27.8) = 592.6 ps     898.1 ps     +305.6
mesh at 65%,        2 × (312.5 − 27.8) = 569.4 ps     865.1 ps     +295.6
1.12 GHz
sample bus at 45%   2 × (559.5 − 30.5) = 1,058.0 ps   986.7 ps     −71.2
sample bus at 55%   2 × (457.8 − 30.5) = 854.5 ps     986.7 ps     +132.2
==================  ================================  ===========  =======

Any share of at least (1 − u/T) / 2 = 48.5% would close. The mesh ports are
constrained at 65% because their I and O registers sit at the edge and need
only about 50 ps, so the remainder is left for clock skew between neighbouring
tiles. The sample bus is held at 55% because its registers sit well inside
the tile, 97 µm to 145 µm from the north edge (see Sample bus band), and 55%
still leaves 427 ps for that run. Both are tighter than the requirement, so a design that meets them meets
the required budgets too. The stream port and AXI4-Lite face the cluster, not
another copy, and keep the required shares.

Floorplan
---------

The figures in this section are measured on the routed and repaired database
that the third sign-off run judged, which is the third routing run of fecda03
repaired by the ECO stage of a0672ae. Its outline, macros and pins are the
same as in the floorplan and the routed base of that run. Coordinates are
given from the lower left corner of the die.

Outline
~~~~~~~

The core is sized for 46% starting utilization, with a height of 0.85 times
the width and a 2 µm margin to the die edge. The RTL at its freeze gave
11,293 µm² of standard cells after scan replacement, and the twelve macros of
8.36 µm × 33.6 µm add 12 × 280.9 = 3,371 µm², so the core needs
(11,293 + 3,371) / 0.46 = 31,878 µm². Rounded to whole rows and sites, this
gives the outline below, which the flow sets as its die and core areas, so
that later RTL changes keep the die, the pins and the pin order.

=====  ======================================  =====================  ============
Box    Corners (µm)                            Width × height (µm)    Area (µm²)
=====  ======================================  =====================  ============
die    (0, 0) to (197.325, 168.326)            197.325 × 168.326      33,214.9
core   (2.052, 2.160) to (195.318, 166.320)    193.266 × 164.160      31,726.5
=====  ======================================  =====================  ============

The core's width over height is 1.18 and the die's 1.17, within the required
1.2. The starting utilization is 46.2%, and must stay within a point of 46%.
The die area is held by the
specification's limits at 33,150 µm² to 33,215 µm².

SRAM rows
~~~~~~~~~

The macros stand in two rows of six against the north and south core edges.
Each macro has its pins on one long side and a 6 µm pin channel on that side,
so a row takes 6 × (8.36 + 6) = 86.2 µm. Both rows start 10 µm inside the core
and span x = 12.05 µm to 98.21 µm, channels included. The macros are placed R0
or MY only, never rotated, and block M1 to M4. The north row holds lanes 0 and
1 and the south row lanes 2 and 3, with each lane's injection macro nearest the
west edge. The north row stands at y = 132.72 µm to 166.32 µm and the south row
at y = 2.16 µm to 35.76 µm, which leaves 164.16 − 2 × 33.6 = 96.96 µm between
them.

The SRAM interface registers and the stream port's lane logic sit at the
channel mouths, between the rows.

Unit placement
~~~~~~~~~~~~~~

Each mesh port's I and O registers sit along its own edge, with its lane
buffers in an arm reaching from that edge toward the middle. The north and
south ports use the edges east of the rows (x = 102.05 µm to 195.32 µm), with
their arms below and above them. The west port's arm fills the middle of the
west half between the rows, and the east port's arm lies along the east edge.
The crossbar, the lane table and the setup router sit where the arms meet, a
little east of the die's centre. The register block sits between the west port
and the crossbar.

Pins
~~~~

========================  ============================================  =====
Group                     Count                                         Pins
========================  ============================================  =====
one mesh port             data 2 × 256, valid, last and credit          580
                          2 × 12, request 2 × 16, response 2 × 5,
                          link-up 2
local stream port         ``ls_in`` 292, ``ls_out`` 296                 588
AXI4-Lite                 no protection ports                           106
sample bus                2 × 260                                       520
clocks, resets and test   3 + 3 + 2 + 18 + 18                           44
total                     4 × 580 + 588 + 106 + 520 + 44                3,578
========================  ============================================  =====

Each group is spread evenly over a span of its edge, the two layers of the edge
taking turns, and every pin is then moved to the nearest track of its layer.

=====  ======  ===========================================================  ====================
Edge   Layers  Group, bottom to top or left to right                         Span (µm)
=====  ======  ===========================================================  ====================
west   M4, M6  stream lanes 2 and 3 (294), beside the south row              y = 2.16 to 35.76
west   M4, M6  AXI4-Lite, clocks, resets and test, west mesh port (730)      y = 35.76 to 132.72
west   M4, M6  stream lanes 0 and 1 (294), beside the north row              y = 132.72 to 166.32
east   M4, M6  east mesh port (580), opposite the west mesh port             y = 55.76 to 132.64
north  M5, M7  ``sb_data_in`` (260)                                          x = 68.05 to 98.05
north  M5, M7  north mesh port (580)                                         x = 102.05 to 195.32
south  M5, M7  ``sb_data_out`` and the south mesh port, opposite the north   as north
=====  ======  ===========================================================  ====================

Each mesh pin faces its partner at the same coordinate and on the same layer on
the opposite edge (``w_data_out[i]`` at the y of ``e_data_in[i]``,
``n_data_out[i]`` at the x of ``s_data_in[i]``, ``sb_data_in[i]`` at the x of
``sb_data_out[i]``), so copies abut in the same orientation and their pins meet
without routing. All 1,420 pairs do so in the final database. The east edge
leaves empty the spans opposite the west edge's other pins.

Because the layers alternate, the pitch on one layer is twice the span over the
number of pins.

================================  =====  =========  ==================  ==================
Group                             Pins   Span (µm)  Pitch on one layer  Tracks
================================  =====  =========  ==================  ==================
stream lanes beside a row         294    33.60      228.6 nm            4.8 M4, 3.6 M6
between the rows, west edge       730    96.96      265.6 nm            5.5 M4, 4.2 M6
sample bus                        260    30.00      230.8 nm            4.8 M5, 3.6 M7
north and south mesh port         580    93.27      321.6 nm            6.7 M5, 5.0 M7
================================  =====  =========  ==================  ==================

The tracks are 48 nm apart on M4 and M5 and 64 nm on M6 and M7. After the move
to the tracks, neighbours on one layer are 192 nm to 256 nm apart in the stream
lanes and the sample bus, 240 nm to 320 nm on the west and east edges between
the rows, and 288 nm to 384 nm in the north and south mesh ports, so no two pins
of a layer are closer than three tracks.

Sample bus band
~~~~~~~~~~~~~~~

The sample bus pins lie in a 30 µm band at x = 68.05 µm to 98.05 µm on the north
and south edges. Its wires run on M5 and M7 over the east end of the SRAM rows,
which the macros leave free because they block only M1 to M4. Its registers are
placed in that band, west of the crossbar, at y = 23 µm to 72 µm, so the input
wires from the north edge are the longer ones.

Layers and power grid
~~~~~~~~~~~~~~~~~~~~~

Signals route on M1 to M7, and M8 and M9 carry power only. The grid has
M1 and M2 rails on the cell rows, M5 and M6 straps at the kit's pitch of
5.4 µm, and M8 and M9 straps joined to M6 by stacked vias. The supply pins are
on M9. The macros' M4 supply pins connect to the M5 straps that cross them.

Static IR drop must stay within 3% of 0.70 V, which is 21 mV per rail, at the
workload's power with 1.5 mW per SRAM (18 mW for the twelve). The analysis
feeds the M9 straps at bump sites on a 50 µm pitch, which puts four columns and
three rows of sites over the core, half of them VDD and half VSS. The SRAM rows
are the densest power area and the first place to look. The 1.5 mW figure is
an assumption and the drop that rests on it is an estimate.

Clocking
--------

The ``rclk`` pin is on the west edge and its tree is built from a root at the
centre of the core, near the crossbar and the lane table. The SRAM clock pins
hang on the register tree with the flops around them, with no separate macro
branch. The port registers are held near the tree's mean arrival, because the
port budgets are counted from it.

The ``pclk`` tree is much smaller than the ``rclk`` tree, so a delay at its
root matches its insertion delay to that of ``rclk`` at the crossing
registers. The remaining skew counts against the synchronous paths between the
two domains.

The ``sclk`` tree serves only the sample stage and its reset and scan flops,
and is built over the sample register row.

From release 1.1 the clock-tree stage itself balances the trees (run record
Clock trees, Release 1.1: plan of the trees):

- The tree builder builds with BUFx12 LVT alone, clusters the register sinks
  by load, clusters the clock gates at most two within 15 µm, and inserts no
  dummy loads.
- Buffers that drive only buffers, clock gates or macros (the trunk, the
  roots of the gated branches and the tree builder's delay buffers) take the
  SLVT flavour. Leaf buffers are BUFx6f LVT; inside a gated branch two leaves
  on one parent net are merged where they hold at most 16 registers within
  20 µm. Each leaf buffer stands at the centre of its registers, and a leaf
  wider than 25 µm is split, which holds the clock slew at TT.
- Each gated branch is brought within 8 ps of the free registers' mean
  arrival at SS (the flow's own arrivals on placement parasitics) by hanging
  a late gate one buffer higher, or by a BUFx4f SLVT delay buffer in front of
  an early one. A leaf more than 10 ps from the mean takes the faster or the
  slower flavour of its buffer.
- Each register file has a clock buffer of its own beside its clock pins,
  driven from the net of the nearest leaf buffer.
- Hold is repaired once more on global-route parasitics, with a gate of
  +5 ps at FF before detailed routing.
- The ECO stage changes no clock cell. When it adds cells it routes the
  whole die again and extracts it in a session of its own.

Release 1.1's base has a mean ``rclk`` insertion of 324.6 ps at SS and
204.9 ps at FF, and its port registers lie within 18.1 ps of the mean at SS
(release run, sign-off of the base); the 1.0 tree had 369.5 and 219.0 ps
and needed 26 clock buffer swaps in the ECO stage to meet the port register
skew.

Scan and clock gating
---------------------

Every flop is scanned. There are 18 chains, 16 on ``rclk`` and one each on
``pclk`` and ``sclk``, so no chain mixes clocks. The 17,000 planned flops,
nearly all on ``rclk``, give about 17,000 / 16 = 1,060 flops per ``rclk``
chain, and no chain holds more than about 1,100. One load at 100 MHz then
takes about 1,100 × 10 ns = 11 µs. Chains 0 to 15 are on ``rclk``, chain 16 on
``pclk`` and chain 17 on ``sclk``. The scan ports stand in the RTL with
``scan_out`` tied low and are stitched by the flow.

Clock gates are ICG cells behind a wrapper. One gate covers each lane buffer
entry, and one the data bits of each X register and each O register lane,
which makes 16 × 8 + 20 + 16 = 164 gates. Valid and last bits of the X and O
registers, the buffer pointers and every counter stay on ungated flops. Every
gate's enable includes its domain's internal reset, so a reset reaches every
flop even with no traffic. The gates' test enable is ``test_mode``.

Verification
------------

The self-checking testbench prints these figures, which are held against the
targets of the sign-off configuration.

========================  ==========================================================  ==========
Figure                    Meaning                                                     Target
========================  ==========================================================  ==========
``link_bits_per_cycle``   bits delivered per cycle on one output link with all its    at least
                          lanes streaming, from first to last word                    256
``hop_data_cycles``       data word from one tile's I register to the next, lane      at most 4
                          buffer empty
``hop_reserve_cycles``    the same for a reserve packet                               at most 4
``sample_bus_cycles``     ``sclk`` cycles from ``sb_data_in`` to ``sb_data_out``      exactly 1
========================  ==========================================================  ==========

The setup protocol is model-checked in Murphi (``make model``, outside CI) at
the smallest mesh where two reserves collide. The model checks that every lane
has one owner, that no lane is leaked, that a lane drains before it is reused,
that a link going down mid-stream leaves every lane free, and that the network
does not deadlock.

1.12 GHz revision
-----------------

The second stepping runs ``rclk`` at 1.12 GHz, 3.7% above the base. It is made
by timing ECO rounds on the routed base database. Resizing, Vt swaps, buffers
and moves are allowed on at most 4% of instances, with no new flops and no
restructuring. Function, outline, pins, macros, power grid and clock-tree
topology stay frozen. The changed share is measured against the base.

The cut from 925.9 ps to 892.9 ps takes 33.0 ps from every path. A base
repaired to +20 ps would leave each repaired path at −13 ps, and the crossbar
alone has 1,320 X-register cones against a budget of 4% of about 81,000
instances, or 3,200 changed instances. The base flow therefore repairs against a setup margin of
45 ps, which leaves a repaired path at +12 ps at the revision's period, and the
ECO handles what routing and extraction moved.

The base keeps SLVT at or below 28% of cells. The 4 points of headroom up to
the 32% cap equal the change budget, so the cap holds even if every changed
instance becomes SLVT. Both revisions keep SLVT at or below 32%.

The revision has its own sign-off configuration with the same limits, a
``[frozen]`` table and its own targets. Its setup uncertainty stays at the
locked 27.8 ps, which is 1 ps more than 3% of its period (26.8 ps). The base
must still sign off when the revision does.
