Trial synthesis at full size
============================

Both levels were synthesized from the complete RTL at the SS corner with LVT cells, the locked
uncertainties and the scan twins counted in (flow target ``synth-LEVEL``, netlists
``build/LEVEL/synth.v``, figures from ``build/LEVEL/synth_summary.txt``). The partition was run
at commit 62733f1, the top at commit dcac779 with the tracker in.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flops
     - inverters
     - clock gates
     - standard-cell area (um2)
     - SRAMs
     - estimate in the plan
   * - ecte_rail
     - 17,339
     - 2,848
     - 3,218
     - 8
     - 2,529.7
     - 12
     - 30,000 cells
   * - ecte_top, own logic
     - 93,512
     - 34,908
     - 18,037
     - 33
     - 16,349.4
     - 27
     - 53,000 cells

Most inverters sit on flop outputs. The flops of the kit that have a scan twin give only QN, and
synthesis adds an inverter behind each so that every register holds the value that the RTL names.
The kit's Liberty views still describe the state of these flops as the complement of that value,
which the equivalence check allows for (Equivalence in the tools notes).

The first partition synthesis gave 21,913 cells and missed the rail clocks by 2.3 ns: the receive
CRC, written bit-serially over the 256-bit beat, came out about 80 cells deep. The CRC was then
written as parity sets computed at elaboration, which synthesis builds as balanced XOR trees, and
the rail clocks met with more than 100 ps to spare.

Decode columns
--------------

DECODE_COLUMNS stays at 32. The partition is 42% under the plan's estimate at 32 columns, and 16
columns would take it further away from 30,000 cells while costing two merged pipeline stages in
the decode path. The partition stays off its estimate, and nothing was padded or cut to reach it.

The top is 76% over the estimate. The egress FIFO (12,816 flops), the spine pipeline of the encoder
(5,120 flops) and the tracker (about 19,000 cells, half of the 38,000 that the plan gave the whole
top) account for most of it. The total stays under the 1.5 times of the specification's planned
76,000 cells that synthesis may hold.
