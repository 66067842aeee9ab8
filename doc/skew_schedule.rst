ecte_rail skew schedule
=======================

The partition's clock trees are built for the registers alone. The 24 clock pins of its twelve SRAMs are
taken off their nets while the trees are built and are hung back on them afterwards. Each face-to-face
SRAM pair gets one buffer for each of its two clocks above its pin channel, and one trunk buffer for
each clock feeds these from the register tree's root delay chain or ungated tree. The trunk's tap is
chosen so that the SRAM clock pins arrive ahead of the mean arrival of their clock's registers. Where a
tree comes out shorter than its insertion target, delay buffers between the port and the tree's root
make up the rest, so that padding is shared by every register and SRAM pin of that clock and adds no
skew.

The offsets below are those of the routed partition with rail clock targets of 355 ps (``make final-ecte_rail``), read
from that run's final report, with extracted parasitics read for each corner on its own. The flow aims
every SRAM group at 40 ps ahead of its registers at SS. The trunks can only tap the tree at buffer
outputs, about 25 ps apart on the root delay chain, so the receive write clocks land 25 ps ahead and the
transmit read clocks 27 ps ahead. Both leads still give their SRAM inputs hold at FF in that run's
sign-off. The schedule states these offsets, and the routed trees must stay within 15 ps of them at SS.
Every figure that rests on the SRAM views is an estimate, because those views are typical only and
carry a 10% derate.

Scheduled offsets
-----------------

An offset is the SRAM clock pin's latency less the mean register latency of the same clock, at the same
corner. A negative offset is an early clock.

.. list-table::
   :header-rows: 1
   :widths: 22 10 12 10 14 12 30

   * - group
     - pins
     - clock
     - offset at SS
     - routed at SS
     - routed at FF
     - path that needs it
   * - fragment buffer read clocks (``rclk`` of the eight 128x64)
     - 8
     - core_clk
     - -40 ps
     - -40.1 to -44.0 ps
     - -14.1 to -17.8 ps
     - hold at ``raddr_in`` and ``ren_in`` from the decode slice's read address registers
   * - fragment buffer write clocks (``wclk`` of the eight 128x64)
     - 8
     - rail_rx_clk
     - -25 ps
     - -22.0 to -27.0 ps
     - -14.2 to -19.4 ps
     - hold at ``waddr_in``, ``wdata_in``, ``wmask_in`` and ``wen_in`` from the receive framer
   * - transmit buffer write clocks (``wclk`` of the four 64x64)
     - 4
     - core_clk
     - -40 ps
     - -39.5 to -41.2 ps
     - -13.6 to -15.2 ps
     - hold at the write pins from the transmit buffer's row registers
   * - transmit buffer read clocks (``rclk`` of the four 64x64)
     - 4
     - rail_tx_clk
     - -30 ps
     - -25.0 to -27.1 ps
     - -16.2 to -18.1 ps
     - hold at ``raddr_in`` and ``ren_in`` from the transmit framer

No register group of the partition has a scheduled offset.

Why the SRAM clocks are early
-----------------------------

Every SRAM input needs 50 ps of hold at every corner, while a register launching from the same tree
gives little more than its clock-to-output delay at FF. In a trial on the placed partition, with the
SRAMs left to the tree builder and balanced to within 15 ps of their registers, 246 SRAM inputs missed
hold at FF by up to 17.8 ps before repair, each needing hold cells from the same budget as the port and
scan paths. With the offsets above, the worst hold slack at the SRAM inputs at FF is 22.6 ps (transmit
read pins) to 33.0 ps (fragment read pins), and 268 hold cells still drive SRAM pins directly.

The fragment buffer's read clocks needed an offset for hold alone. The read data reaches the decode
slice's word register with 376 ps of setup slack at SS, so the read path itself asks for none, and the
early clock costs the read address path nothing that matters (280 ps of setup slack left at SS).

Register trees
--------------

Skew is the spread of the register latencies of one clock, SRAM pins aside. Insertion delay is the mean
register latency from the partition pin.

.. list-table::
   :header-rows: 1
   :widths: 16 16 18 16 16 18

   * - clock
     - target at SS
     - insertion at SS
     - skew at SS
     - insertion at FF
     - skew at FF
   * - core_clk
     - about 250 ps
     - 241.0 ps
     - 19.1 ps
     - 140.4 ps
     - 15.6 ps
   * - rail_rx_clk
     - 355 ps
     - 371.3 ps
     - 17.8 ps
     - 216.3 ps
     - 18.6 ps
   * - rail_tx_clk
     - 355 ps
     - 360.3 ps
     - 9.0 ps
     - 209.4 ps
     - 6.8 ps

The root delay chains hold 4 buffers on core_clk and 9 on each rail clock. The rail clocks' target is
355 ps, because the top's buffer beside the partition pin brings the other 25 ps of the 380 ps.
