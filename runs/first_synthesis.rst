First synthesis and the lane count
==================================

The first synthesis of the full RTL (ORFS, yosys with read_slang, ``-noabc``, an
empty adder map, LVT, RVT and SLVT cells, SS corner, hierarchy kept for units
over 200 NAND2 equivalents) gave 78,008 cells at commit 0923953. The largest
part was the ejection lanes, which kept one end flag per buffered word for
pinned lanes. With the rule that a pinned ejection lane holds one stream at a
time (commit 6069271) the count fell to 70,639.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, LANES 4
     - Cells, LANES 2
     - Plan
   * - lane buffers (16)
     - 19,696
     - 18,032
     - 14,000
   * - crossbar
     - 22,857
     - 18,290
     - 12,000
   * - mesh port registers (4)
     - 5,036
     - 4,860
     - 2,500
   * - lane table
     - 3,103
     - 1,933
     - 2,500
   * - setup router
     - 4,838
     - 4,522
     - 3,500
   * - local stream port
     - 6,808
     - 6,808
     - 5,500
   * - register block and counters
     - 7,441
     - 7,478
     - 3,500
   * - sample stage
     - 809
     - 809
     - 400
   * - total
     - 70,639
     - 62,783
     - 44,000

The totals include 16,561 buffers and inverters at LANES 4. Most inverters come
from the flops: the ASAP7 scan flop has only an inverted output, so the mapped
netlist carries an output inverter on most of the 17,617 flops. The crossbar
is larger than planned because of its 1,088 select copies and the 66-bit
candidate multiplexers (272 candidate inputs over 20 lanes).

Decision
--------

``LANES`` stays 4. LANES 2 gives 62,783 cells, 11% fewer, so both values lie far
above the planned 44,000 synthesized cells, and LANES 2 would come nearer the
planned 50,000 placed cells. At LANES 2 the RTL elaborates, but the local
stream port keeps its four 64-bit lanes and fills only the low half of a
128-bit link lane, so the injection and ejection bandwidth would halve and the
function would not be kept. The planned size is therefore corrected to the
measured count instead: about 71,000 synthesized and 75,000 placed cells plus
taps (see the trial placement record). Nothing was padded or cut.

Not done: a LANES 2 placement, and a local port that packs two stream lanes into
one 128-bit link lane, which would be needed for LANES 2 to keep its function.
