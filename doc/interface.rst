Houndfish-RTR interface
=======================

This manual specifies what is seen at the ports and registers of the
``houndfish`` tile. The testbench and the reference model are written from it.
``LANES`` is 4, so a link carries four lanes of 64 bits. Lane ``k`` of a 256-bit
bus occupies bits ``64*k+63`` down to ``64*k``. With ``LANES`` = 2 a link carries
two 128-bit lanes. A local word fills bits 63:0 of its lane word with bits 127:64
at 0, an ejected beat carries bits 63:0, the lane field of a mesh packet or
response is 0 or 1, and the PIN registers of mesh lanes 2 and 3 are unused.

Coordinates and directions
--------------------------

A tile has coordinates (x, y), each 0 to 5. X grows toward the east edge and
y grows toward the north edge. A six-bit coordinate field holds x in bits 2:0
and y in bits 5:3. This layout is used by ``tdest``, ``tid``, the COORD register
and the request packet.

Ports are numbered in every table and register as follows.

======  =====  ===========================
Number  Port   Meaning
======  =====  ===========================
0       N      north mesh port
1       E      east mesh port
2       S      south mesh port
3       W      west mesh port
4       L      local stream port
======  =====  ===========================

An output lane or input lane is named by its port and lane, and its index is
``4*port + lane`` (0 to 19).

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

==================  =====  ======  ===================================================
Port                Dir    Width   Description
==================  =====  ======  ===================================================
``rclk``            in     1       router clock, 925.9 ps (1.08 GHz)
``pclk``            in     1       register clock, ``rclk``/2 with aligned rising edges
``sclk``            in     1       sample bus clock, 1017.3 ps, asynchronous
``rrst_n``          in     1       ``rclk`` reset, active low, synchronous to ``rclk``
``prst_n``          in     1       ``pclk`` reset, active low, synchronous to ``pclk``
``srst_n``          in     1       ``sclk`` reset, active low, synchronous to ``sclk``
``scan_en``         in     1       scan shift enable, 0 in functional mode
``test_mode``       in     1       test enable of the clock gates, 0 in functional mode
``scan_in``         in     18      scan chain inputs: chains 0 to 15 on ``rclk``, 16 on
                                   ``pclk``, 17 on ``sclk``
``scan_out``        out    18      scan chain outputs, driven 0 in functional mode
==================  =====  ======  ===================================================

Mesh ports
~~~~~~~~~~

Each of the four mesh ports has the prefix ``n_``, ``e_``, ``s_`` or ``w_`` and the
signals below. Inputs come from the neighbour's outputs of the same names, so
``e_data_out`` of one tile drives ``w_data_in`` of its east neighbour.

====================  =====  ======  ==================================================
Port                  Dir    Width   Description
====================  =====  ======  ==================================================
``*_data_out``        out    256     lane data, lane ``k`` in bits ``64*k+63:64*k``
``*_valid_out``       out    4       lane carries a data word
``*_last_out``        out    4       word is the last of its stream (see encodings)
``*_credit_in``       in     4       one pulse returns one word credit of a lane
``*_data_in``         in     256     lane data from the neighbour
``*_valid_in``        in     4
``*_last_in``         in     4
``*_credit_out``      out    4       one pulse returns one word credit to the neighbour
``*_req_out``         out    14      reserve packet
``*_req_valid_out``   out    1
``*_req_credit_in``   in     1       one pulse returns one request credit
``*_req_in``          in     14
``*_req_valid_in``    in     1
``*_req_credit_out``  out    1
``*_rsp_out``         out    3       response
``*_rsp_valid_out``   out    1
``*_rsp_credit_in``   in     1       one pulse returns one response credit
``*_rsp_in``          in     3
``*_rsp_valid_in``    in     1
``*_rsp_credit_out``  out    1
``*_link_up_out``     out    1       this tile accepts traffic on this port
``*_link_up_in``      in     1       the neighbour accepts traffic on this port
====================  =====  ======  ==================================================

Every mesh output is driven from a flip-flop and every mesh input is captured by
a flip-flop before any logic, so a wire between two abutting tiles carries one
register-to-register path.

A lane word is encoded by its valid and last bits.

=====  ====  =====================================================
valid  last  Meaning
=====  ====  =====================================================
0      0     no word
1      0     data word
1      1     last data word of the stream
0      1     abort marker: the stream ends without data (no data word)
=====  ====  =====================================================

An abort marker takes a buffer entry and a credit like a data word.

The request packet has 14 bits.

=======  ==========  ==========================================================
Bits     Field       Meaning
=======  ==========  ==========================================================
13:8     ``dest``    destination coordinates
7:2      ``source``  source coordinates
1:0      ``lane``    lane claimed on the link that carries this packet
=======  ==========  ==========================================================

The response has 3 bits: bit 2 is 1 for an acknowledgment and 0 for a negative
acknowledgment, and bits 1:0 give the lane of the link that carries the
response, which is the lane that the matching reserve claimed on that link.

Credits and buffer depths
~~~~~~~~~~~~~~~~~~~~~~~~~

A sender holds one credit counter per lane, one for the request channel and one
for the response channel of each mesh port, and sends only while the counter is
above zero. A receiver returns one credit, by a one-cycle pulse on the matching
``*_credit_out`` bit, for each entry that leaves its buffer. At most one credit per
lane or channel is returned in a cycle.

================  =====  =====================================================
Buffer            Depth  Note
================  =====  =====================================================
data lane         8      one per input lane of a mesh port
request channel   4      one per mesh port
response channel  4      one per mesh port
================  =====  =====================================================

Each request and response buffer is a queue, in which a packet waits behind the
one at its head, even when that one waits for another port.

A sender's counters are full (8, 4 and 4) when the link turns up, and nothing
is sent on the port while the link is down.

Link state
~~~~~~~~~~

``*_link_up_out`` is high while the ``rclk`` internal reset is inactive and the
ENABLE bit is set. ENABLE reaches ``*_link_up_out`` and ``ls_in_tready`` one
``rclk`` cycle after the write takes effect. A port's link comes up when the
tile's own ``*_link_up_out`` and the neighbour's ``*_link_up_in``, as captured
by the input register, have both been high for 3 consecutive cycles, and it is
up from the cycle after the third such cycle. The link is down in the cycle
after either one is seen low. A word, packet or credit is taken only when it is
on the inputs in a cycle in which the link is up, and a tile drives nothing on a
port before the second cycle in which its link is up, so a neighbour whose link
came up one cycle earlier is still heard. A reset of either tile's ``rclk``
domain, however short, and a ``pclk`` reset, which clears ENABLE, take the link
down at both ends for at least one cycle. Both ends therefore empty the link's
buffers and refill their credit counters before the link is up again.

While a link is down the tile sends nothing on the port (every valid and credit
output of the port is 0), and it discards every word, packet and credit that
arrives on it.

Local stream port
~~~~~~~~~~~~~~~~~

The local stream port has four injection lanes (``ls_in_*``) and four ejection
lanes (``ls_out_*``), each an AXI4-Stream interface with 64-bit ``tdata``. Lane
``k`` of a multi-lane signal is bit ``k``, or bits ``64*k+63:64*k`` of ``tdata`` and
bits ``6*k+5:6*k`` of ``tdest`` and ``tid``.

=================  =====  ======  ===================================================
Port               Dir    Width   Description
=================  =====  ======  ===================================================
``ls_in_tdata``    in     256     injection data
``ls_in_tvalid``   in     4
``ls_in_tready``   out    4
``ls_in_tlast``    in     4       last beat of a stream
``ls_in_tdest``    in     24      destination coordinates, read on the first beat
``ls_out_tdata``   out    256     ejection data
``ls_out_tvalid``  out    4
``ls_out_tready``  in     4
``ls_out_tlast``   out    4       last beat of a stream
``ls_out_tid``     out    24      source coordinates of the stream
``ls_out_tuser``   out    4       set on the last beat of an aborted stream
=================  =====  ======  ===================================================

AXI4-Lite
~~~~~~~~~

An AXI4-Lite slave with a 12-bit address and 32-bit data, clocked by ``pclk``.
The ports are ``axil_awaddr[11:0]``, ``axil_awvalid``, ``axil_awready``,
``axil_wdata[31:0]``, ``axil_wstrb[3:0]``, ``axil_wvalid``, ``axil_wready``,
``axil_bresp[1:0]``, ``axil_bvalid``, ``axil_bready``, ``axil_araddr[11:0]``,
``axil_arvalid``, ``axil_arready``, ``axil_rdata[31:0]``, ``axil_rresp[1:0]``,
``axil_rvalid`` and ``axil_rready``. There are no protection ports.

Sample bus
~~~~~~~~~~

================  =====  ======  ===================================================
Port              Dir    Width   Description
================  =====  ======  ===================================================
``sb_data_in``    in     260     sample bus from the north neighbour
``sb_data_out``   out    260     sample bus to the south neighbour
================  =====  ======  ===================================================

``sb_data_out`` is ``sb_data_in`` as it was at the previous rising edge of ``sclk``:
the bus takes exactly one ``sclk`` cycle. While the ``sclk`` internal reset is
active, ``sb_data_out`` is 0.

Circuit setup
-------------

Routing
~~~~~~~

A reserve packet is routed X first, then Y. With destination (dx, dy) at tile
(x, y): east if dx > x, west if dx < x, else north if dy > y, south if dy < y,
else the local port. Under this rule an output lane of port E takes input lanes
of W and L, W takes E and L, N takes E, S, W and L, S takes N, E, W and L, and L
takes every input lane including its own (loopback).

Lane states
~~~~~~~~~~~

Each of the 20 output lanes is in one of these states.

=============  =============================================================
State          Meaning
=============  =============================================================
free           can be reserved
reserved       claimed by a reserve, owner recorded, no data may pass
committed      the acknowledgment has passed, data may pass once the select is
               set
draining       released by a last word or abort, waiting for its credits
pinned         permanently committed by a PIN register
=============  =============================================================

A reserve arriving on input port P with lane field l, and routed to output
port Q, claims the lowest-numbered free lane m of Q, records (P, l) as the owner
of (Q, m), and is forwarded on Q with lane field m. A mesh output lane is free
for allocation only while its link is up. If Q has no such lane, the reserve is
answered with a negative acknowledgment on P with lane l. A reserve for a port
that has a free lane but no request credit waits in its buffer. A reserve whose
route would leave through the port it arrived on, or turn from a north or south
input to an east or west output (which only inconsistent COORD values cause), is
answered with a negative acknowledgment. At the destination, and at a hop that
refuses it, a reserve is answered in 4 cycles from its input register to the
input register of the tile that sent it.

At the destination (Q is L), the reserve claims the lowest free ejection lane
m, records (P, l) as its owner and the packet's source as its ``tid``, commits it
at once and returns an acknowledgment on P with lane l.

A response arriving on port Q with lane m looks up the owner (P, l) of output
lane (Q, m). If (Q, m) is reserved, an acknowledgment commits it and a negative
acknowledgment frees it, and the response is forwarded on P with lane l. If
(Q, m) is not reserved, the response is dropped. A response forwarded to L is
delivered to injection lane l. The commit or free is applied in the cycle the
response is forwarded, so a response that is emptied from its buffer by a
link-down of its port leaves its lane reserved, and that lane is then answered
with a negative acknowledgment like every other reserved lane of the port.

The select of a committed lane is set one cycle after its commit, except for a
lane whose owner's link went down while it was reserved (see Link down and
teardown). A lane carries data only after its select is set, and an X register
loads only when its select bit is set.

Data transfer and release
~~~~~~~~~~~~~~~~~~~~~~~~~

A word moves from input lane (P, l) to output lane (Q, m) when (Q, m) selects
(P, l), the input lane has a word at its head and the credit counter of (Q, m)
is above zero. The word then enters the X register of (Q, m), the counter
decrements and the input buffer pops (returning a credit upstream).

A last word or an abort marker that enters the X register of a lane that is not
pinned releases the lane. In that cycle the select is cleared and the lane turns
to draining. A draining lane turns free at the end of the first cycle in which
its credit counter is full again. It can be claimed by a reserve in the next
cycle. The allocation reads the lane states in the cycle in which the reserve
heads its request buffer, the second cycle after it is on ``*_req_in``, and the
granted packet is in the A register in the third. A credit on ``*_credit_in`` in
cycle t is in the counter from cycle t + 2, and a response on ``*_rsp_in`` in
cycle t commits or frees its lane in cycle t + 2 at the earliest. A lane freed
by either can therefore be claimed by a reserve on ``*_req_in`` in cycle t + 1 at
the earliest. A mesh lane's counter is full at 8. An ejection lane's counter
counts the 256 words of its buffer, so it is full again only after its stream
has left on ``ls_out``, in the third cycle after the handshake of its last beat.

A pinned ejection lane also holds one stream at a time. After a last word or an
abort marker enters its X register, or after a stream is cut (see Ejection
lanes), no further word passes until its credit counter is full again, and the
lane stays pinned.

Arbitration and simultaneous requests
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests that meet
     - Outcome
   * - Reserves from several input ports for one output port in one cycle
     - One reserve per output port per cycle, chosen round-robin over the input ports. The others wait in their buffers. Round-robin serves first the next requester after the one served last, in the order of the port numbers. A reserve refused for want of a free lane uses its port's turn like a granted one.
   * - A reserve and the release or drain completion of a lane of the same port in one cycle
     - The reserve sees the state before the cycle, so a lane that turns free in this cycle is claimed no earlier than the next.
   * - Commit, negative acknowledgment, release and drain completion in one cycle
     - All take effect. They always concern different lanes.
   * - Responses from several sources for one response output
     - One response per port per cycle, round-robin over the sources. The others wait in their buffers. For responses the sources are N, E, S, W, then the tile's own answers, then the negative acknowledgments of a link-down.
   * - AXI4-Lite read and write to one register accepted in the same cycle
     - The read returns the value from before the write.
   * - PIN register enabled while its lane is not free
     - The pin waits, and no reserve can claim the lane. The lane turns pinned instead of free when its current reservation is refused or its current stream has released and drained.
   * - PIN enable cleared on a pinned lane
     - The select is cleared, and the lane turns draining, then free. The lane takes its last word in the first ``rclk`` cycle after the write takes effect. Words that it has taken are sent unless its link falls first.
   * - PIN owner or tid changed on a pinned lane
     - An owner change takes effect in the next cycle, and its order against data in flight is free. The tid of each stream on an ejection lane is fixed at the stream's first word, for pinned lanes too, so a tid written, or an enable cleared, applies from the lane's next stream.
   * - COORD or BACKOFF written during traffic
     - Takes effect in the next cycle. A reserve already routed keeps its route.

Injection lanes
---------------

Each injection lane owns one 128-word buffer (a ``fakeregfile_128x64``).

1. The first beat of a stream is accepted when the lane is idle, and its
   ``tdest`` is taken as the destination. The lane sends a reserve with lane
   field ``l`` (its own lane number) into the local request channel.
2. Beats are written into the buffer while there is room. ``tready`` is low when
   the buffer holds 128 words.
3. On an acknowledgment the lane streams from the buffer into the crossbar at
   up to one word per cycle, while it keeps accepting beats. The word from the
   beat with ``tlast`` is sent as the last word.
4. On a negative acknowledgment the lane presents its reserve again BACKOFF + 1
   ``rclk`` cycles after the negative acknowledgment reaches it, keeping its
   data. BACKOFF is read when the negative acknowledgment arrives. A negative
   acknowledgment on ``*_rsp_in`` in cycle t reaches the lane in cycle t + 3, so
   with nothing in the way the retried reserve is on ``*_req_out`` in cycle
   t + 7 + BACKOFF.
5. After the beat with ``tlast`` is accepted, ``tready`` stays low until that
   stream's last word has entered the X register. The lane is then idle.

A beat counts toward the 128 words from its acceptance until its word has
entered the X register or has been discarded by a teardown. A discarded last
word ends the stream like one that entered the X register.

The INJ_PIN bit is read when the first beat of a stream is accepted and applies
to the whole stream. A lane whose INJ_PIN bit is set sends no reserve. It streams into the
crossbar under credits as soon as words are in the buffer, and its data is
carried by the output lane whose PIN register names (L, l) as owner. ``tdest`` is
ignored. If no pinned output lane selects it, its words wait.

``ls_in_tready`` is low while the ``rclk`` internal reset is active and while
ENABLE is clear. While ENABLE is clear an injection lane accepts no beat but
keeps its state and its buffered words. A circuit from an injection lane to an
ejection lane of the same tile stays committed while ENABLE is clear and
carries the words already accepted.

Ejection lanes
--------------

Each ejection lane owns two ``fakeregfile_128x64`` that form a 256-word
buffer, with address bit 7 selecting the macro. Words from the lane's X
register are written in order and read out on ``ls_out`` in order. ``ls_out_tid``
is the source recorded at the lane's reservation (for a pinned lane, the tid
field of its PIN register). It is fixed at the stream's first word and is
constant for every beat of the stream. A pinned stream that is cut without a
last word, by a fall of its owner's link, a PIN enable clear or a pclk reset,
ends when that owner's link is up again, when the PIN register names another
owner, or when the lane turns pinned again, and the next word that the lane
takes begins a new stream. The beat
of the last word has ``tlast`` set. An abort marker is written as a word of zeros
and leaves as a beat with ``tlast`` and ``tuser`` both set. ``tuser`` is 0 on every
other beat. A beat is held, with its ``tdata``, ``tlast``, ``tid`` and ``tuser``
stable, until ``tready`` is high.

Link down and teardown
----------------------

When the link of mesh port D goes down:

* every reserved lane of D is answered with a negative acknowledgment toward
  its owner. It is freed in the cycle in which that negative acknowledgment is
  sent, after waiting its turn for that response output;
* every committed lane of D is released without an abort marker, and the input
  lane that feeds it pops and discards its words, returning credits, up to and
  including the stream's last word or abort marker;
* every committed lane of any port whose owner is an input lane of D receives an
  abort marker in its X register, when it has a credit, and is released. A lane
  of D's owners that commits later, by an acknowledgment that was already on its
  way, is treated the same;
* the input lanes and the request and response buffers of D are emptied, and
  responses bound for D are dropped. A reserve allocated in the last cycle in
  which its input link is up is forwarded, and its lane then has an owner on D.
  A response that heads its buffer in the first cycle in which its link is down
  is still applied and forwarded. A reserve routed to D finds no free lane there
  and is answered with a negative acknowledgment, as under Lane states;
* pinned lanes keep their state, receive no abort marker, and stall until the
  link is up again. Words of a pinned path in the input lanes of D are
  discarded. Every word that a pinned lane toward D has taken from its owner's
  buffer and not yet sent when the link falls is sent after the link is up
  again, no earlier than the second cycle in which the link is up;
* an input lane that is discarding stops when its own link goes down, because
  its buffer is emptied.

A reserved lane whose owner is an input lane of D sends no further response
toward its owner, even after the link is up again. An acknowledgment commits it
only so that it receives an abort marker, and never sets its select toward its
old owner. A negative acknowledgment or a link-down of its own port frees it.
The select of a committed lane whose owner is an input lane of D is cleared when
the link goes down, so the lane takes no word before its abort marker. A
committed lane of D that is still waiting to send an abort marker is released
without it. An injection lane whose committed output lane is released by a
link-down discards its stream, one buffered word per cycle, up to and including
the beat with ``tlast``, is then idle, and sends no reserve for that stream
again.

When the link turns up again, the credit counters of D are refilled.

Resets
------

Each domain has its own reset, synchronous to its clock. Each reset is
registered twice inside, so the internal reset follows its port by two cycles
of its clock, both when it is asserted and when it is released.

==============================  ==================================================================
Reset alone                     Effect
==============================  ==================================================================
``rrst_n``                      while the ``rclk`` internal reset is active every valid, credit,
                                link-up and ``tready`` output is 0 and all inputs are discarded; the
                                tile then starts with every lane free, every buffer empty and
                                every counter at its reset value. COORD, ENABLE, BACKOFF, INJ_PIN
                                and PIN keep their values
``prst_n``                      every register of the register block returns to its reset value;
                                ENABLE falls, so the links go down and circuits are torn down as
                                above; the tile stays down until ENABLE is set again
``srst_n``                      ``sb_data_out`` is 0 while the ``sclk`` internal reset is active,
                                and ``sb_data_in`` is ignored
==============================  ==================================================================

While either the ``rclk`` or the ``pclk`` internal reset is active, the AXI4-Lite
port holds ``axil_awready``, ``axil_wready`` and ``axil_arready`` low and
``axil_bvalid`` and ``axil_rvalid`` low. The port is closed in every ``pclk``
cycle that overlaps the ``rclk`` internal reset and opens in the first ``pclk`` cycle
that does not, so a transfer can be accepted in the first cycle after both
internal resets end. A response that is pending when the ``rclk`` internal reset
starts is held and presented after it ends.

The mesh valid, last, credit, request, response and link-up outputs and
``ls_out_tvalid`` are 0 from the first ``rclk`` edge at which ``rrst_n`` is low
until the internal reset ends. ``axil_bvalid`` and ``axil_rvalid`` are 0 from
the first ``pclk`` edge at which ``prst_n`` is low until the ``pclk`` internal
reset ends. Other registered outputs take their reset value at the first edge at
which their internal reset is active, so ``sb_data_out`` is 0 from the third
``sclk`` edge after ``srst_n`` falls up to the third edge after it rises.

Registers
---------

Registers are 32 bits wide and word aligned, and address bits 1:0 are ignored.
Writes honour ``axil_wstrb``. The slave holds one write and one read at a time.
AW and W may arrive in either order, and a write takes effect at the edge at
which the later of the two is accepted. Bits
not listed read 0 and ignore writes. Writes to read-only registers are ignored
with an OKAY response. An access to an address not listed returns SLVERR, and a
read of it returns 0.

=========  =============  ====  =======  =========================================================
Address    Name           Type  Reset    Fields
=========  =============  ====  =======  =========================================================
0x000      ID             RO    fixed    constant 0x48460001
0x004      CTRL           RW    0        bit 0 ENABLE
0x008      COORD          RW    0        bits 2:0 x, bits 5:3 y
0x00C      BACKOFF        RW    16       bits 7:0 wait after a negative acknowledgment, in
                                         ``rclk`` cycles (0 retries in the next cycle)
0x010      STATUS         RO    0        bits 3:0 link up per mesh port, bits 7:4 injection lane
                                         busy, bits 11:8 ejection lane busy
0x014      INJ_PIN        RW    0        bits 3:0 pin flag per injection lane
0x040+4i   PIN[i]         RW    0        output lane i (0 to 19): bit 0 enable, bits 3:1 owner
                                         port, bits 5:4 owner lane, bits 13:8 tid (ejection lanes)
0x100+16k  INJ_WORDS[k]   RO    0        words sent by injection lane k into the crossbar
0x104+16k  INJ_NACKS[k]   RO    0        negative acknowledgments received by injection lane k
0x108+16k  EJ_WORDS[k]    RO    0        beats delivered on ejection lane k
0x10C+16k  EJ_STREAMS[k]  RO    0        streams ended (beats with ``tlast``) on ejection lane k
0x140+4k   EJ_ABORTS[k]   RO    0        aborted streams on ejection lane k
=========  =============  ====  =======  =========================================================

INJ_WORDS counts only words that entered an X register, not words discarded by a
teardown. INJ_NACKS includes the negative acknowledgments that the tile
returns itself. EJ_WORDS counts every beat, including the beat of an abort marker.
The counters are 32 bits, wrap, and belong to the ``rclk`` domain, so an ``rclk``
reset clears them and a ``pclk`` reset does not. A busy injection lane has
accepted the first beat of a stream whose last word has not yet entered the X
register. A busy ejection lane is not free, so a pinned ejection lane reads
busy. A PIN register with an owner that
the routing rule does not allow for its output lane, or an owner port above 4,
pins the lane with no data ever passing. The owner named by a PIN register must
carry only that pinned path (an injection lane with its INJ_PIN bit set, or a
mesh input lane that the neighbour feeds from a pinned lane), and no two PIN
registers may name the same owner. Other settings are not allowed.

Latency
-------

==========================  =========================================================
Path                        Cycles
==========================  =========================================================
data word, buffer empty     4 ``rclk`` cycles from the input register of one tile to
                            that of the next (I, buffer, X, O)
reserve packet              4 ``rclk`` cycles (I, route and buffer, allocation into
                            the A register, O)
response                    3 ``rclk`` cycles (I, table lookup, O)
credit round trip           7 cycles from the use of a credit to its return
sample bus                  1 ``sclk`` cycle
==========================  =========================================================

With the 7-cycle round trip, 8 words per lane buffer sustain one word per cycle
on every lane, so a link moves 256 bits per cycle.
