Upolu-ECTE integration notes
============================

Upolu-ECTE is delivered as one hard block, ``ecte_top``, which contains the eight ``ecte_rail``
partitions. It has one supply domain, four kinds of clock ports and an AXI4-Lite slave whose master
must be clocked by the block's own cfg_clk_out. Ports, formats and registers are specified in the
Interface document, and sizes, clocks and the power plan in the Specification.

Hand-off views
--------------

The repository's Makefile builds every view from a clean checkout. The partition's GDS, LEF,
Liberty of each corner, netlist and SPEF are built from its signed-off layout (``make final-ecte_rail``).
The top's views wait for a top whose detailed routing closes, since extraction refuses the layout until
then. Until sign-off passes at every level, the views come from the best routed database, and the README
states that the block is not signed off.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - view
     - contents
     - levels, corners and modes
   * - GDS
     - layout of ecte_top with the partitions' layouts merged
     - ecte_top, and ecte_rail alone
   * - LEF
     - abstract: outline, pins, routing obstructions on M1 to M7, supply pins on M9
     - ecte_top (ecte_rail's abstract is used inside the top)
   * - Liberty
     - port timing and power of the routed block
     - SS (0.63 V, 100 C), FF (0.77 V, 0 C), TT (0.7 V, 25 C)
   * - netlist
     - routed Verilog netlist, partitions as instances of ecte_rail
     - ecte_top, ecte_rail
   * - SPEF
     - parasitics extracted from the routed layout
     - ecte_top, ecte_rail, at each corner
   * - SDC
     - constraints by clock and interface
     - func and shift, for each level
   * - skew schedule
     - offset and path of every scheduled group of clock pins, and the routed offset of each at SS
     - ecte_rail (fragment and transmit buffer clocks), ecte_top (SRAM clocks and the partitions'
       core_clk pins)

The SRAM views of the kit are typical only and carry a 10% derate, so every Liberty arc and every
figure that rests on an SRAM path is an estimate.

Pin placement
-------------

The rail ports of rail r lie on the die edge straight above (rails 0 to 3, north edge) or below (rails
4 to 7, south edge) the partition pins that they feed, on the same layer. Every other port is on the
west edge, on M4 and M6 in turn. From south to north the west edge holds the lower part of the
dma_in data and descriptor bits, the dma_out descriptor and data bits with their handshake in the
middle, then core_clk, core_rst_n and the top's scan ports, the dma_in handshake, the AXI4-Lite ports
with cfg_clk_out, and the rest of the dma_in bits. The dma_out bits stand level with the stripe
buffer's corridor, through which the rebuilt rows cross the head.

Clocks at the boundary
----------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 14 20 40

   * - clock
     - dir
     - period (func)
     - insertion target at SS
     - use
   * - core_clk
     - in
     - 709.2 ps
     - 650 ps
     - chip PLL. Reference of the dma\_ ports. The 650 ps are balanced with the NIC's other engines.
   * - cfg_clk (internal)
     - \-
     - 1418.4 ps
     - 765 ps from the core_clk port
     - core_clk through a clock gate enabled every other cycle. Clocks the control registers and
       the coefficient write ports.
   * - cfg_clk_out
     - out
     - 1418.4 ps
     - \-
     - cfg_clk taken from its tree through one buffer to the port. Clock of the AXI4-Lite master and
       reference of the axil\_ ports.
   * - rail_rx_clk[r], rail_tx_clk[r]
     - in
     - 1280 ps
     - 380 ps
     - from rail r's MAC, asynchronous to core_clk and to each other. Reference of rail r's ports.

The AXI4-Lite master must be clocked by cfg_clk_out, not by a divided copy of core_clk of its own.
cfg_clk_out is a phase of core_clk that only the block knows, because the block's gate decides which
core_clk edges are cfg_clk edges. cfg_clk_out keeps running through a core reset (Interface
document, section Resets). The axil\_ ports are timed against cfg_clk_out at the block's port. An
input must be at its port at most 570 ps after the cfg_clk_out edge, and an output is at its port at
least 570 ps before the next cfg_clk_out edge. The 570 ps include the chip's delay of cfg_clk_out
from the block's port to the master's registers. The block's SDC defines cfg_clk_out as a clock
generated from core_clk (divide by 2) at the output port, with its propagated latency, and sets the
axil\_ delays against it. In shift mode cfg_clk_out equals core_clk at 200 MHz.

Port budgets
------------

The budget of each interface is the share of the cycle outside the block. For the rail and DMA
ports it is counted from the mean arrival of the port's clock at the block's registers, because the
NIC balances the insertion delays of its engines. An input arrives at most the budget after that
arrival, and an output must leave the block at least the budget before the next one. The minimum
input and output delay is 0.

.. list-table::
   :header-rows: 1
   :widths: 18 26 16 20 20

   * - interface
     - reference
     - budget outside
     - left inside, less uncertainty
     - period
   * - rail\_ (MAC adjacent)
     - rail clock r, mean arrival
     - 580 ps
     - 665 ps
     - 1280 ps
   * - dma\_ (DMA engine across the die)
     - core_clk, mean arrival
     - 355 ps
     - 334 ps
     - 709.2 ps
   * - axil\_
     - cfg_clk_out at the port
     - 570 ps
     - 828 ps
     - 1418.4 ps
   * - every port, shift mode
     - the port's clock
     - 2.0 ns
     - about 3.0 ns
     - 5 ns

Every input is driven by a BUFx4_ASAP7_75t_R and every output sees a 5 fF load. Every port but the
clocks, the resets, scan_en and scan_mode is registered inside the block, the rail ports in their
partition next to its rail edge and the other ports in the head. The reset inputs are asynchronous
and reach only reset synchronizers, so they carry no budget. scan_mode is static.

Power
-----

The block has one supply, VDD, and its ground, VSS. Timing uses 0.63 V (SS) and 0.77 V (FF), and power
and IR use 0.7 V (TT). The supply pins of ecte_top are its M9 straps.

The feed points assume bumps on a 40 um pitch. Bump columns stand at x = 20 + 40c um (c = 0 to 15)
and bump rows at y = 20 + 40k um (k = 0 to 6) from the die's lower left corner. Even columns are VSS
and odd columns VDD, as the top's grid draws them. Three of the top's M9 straps, 2 um wide, run under
each bump column, centred 6 um and 1 um left and 4 um right of it, so every bump pad of 16 um covers
three straps of its net, and the feed points lie on the straps' centre lines. On the die of 649.2 x
269.6 um this gives 56 bumps and 168 feed points per supply, with the bumps of a supply 80 um apart
across and 40 um apart along the straps. Below M9 the top's M8 straps, 2 um wide at a 6 um pitch,
carry the current across to the head's SRAMs and row FIFO. The IR check of ecte_top feeds each supply
at these points. The last VSS column stands at x = 580 um, about 60 um from the coefficient and
descriptor RAMs at the east end, where the top's VSS drop is highest.

The static IR drop limit is 2% of 0.7 V, 14 mV, per supply. Of this, 1.2% (8.4 mV) is the top's share
from the feed points to the partitions' M6 supply pins and the top's own cells, and 0.8% (5.6 mV) is
the partition's share from its pins to its cells. Drops in the package and the bumps are outside
these shares. The SRAMs count 1.8 mW (128x64), 1.0 mW (64x64) and 1.4 mW (256x32) each, which is
18.4 mW per partition and 48.2 mW in the top. The logic's power comes from the activity of the
testbench's workload run, at TT.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - chain
     - level
     - clock domain
   * - 0
     - ecte_top
     - core_clk
   * - 1
     - ecte_top
     - cfg_clk
   * - 2 + 3r
     - ecte_rail of rail r
     - core_clk
   * - 3 + 3r
     - ecte_rail of rail r
     - rail_rx_clk[r]
   * - 4 + 3r
     - ecte_rail of rail r
     - rail_tx_clk[r]

There are 26 chains, each in one clock domain, from scan_in[k] to scan_out[k]. The chains are
stitched by location after placement, so their lengths come from the scan insertion of each level.
SRAMs are not scanned. In shift mode every clock port runs at 200 MHz and scan_en is 1. scan_en is a
timed input with its own buffer tree, and it is the test enable of every clock gate except the
cfg_clk gate. scan_mode must be 1 for the whole test and 0 in functional operation. It holds the
cfg_clk gate open, so cfg_clk equals core_clk, and it holds every reset synchronizer released, so
the reset inputs have no effect while it is 1. The tester therefore need not hold them high during
the test.

Reset requirements
------------------

* core_rst_n may be asserted and released at any time. It must stay low for at least 32 core_clk
  cycles and 16 cycles of every rail clock, with core_clk and all sixteen rail clocks running. The
  MACs must keep their clocks running through a core reset.
* rail_rx_rst_n[r] and rail_tx_rst_n[r] come from rail r's MAC and must stay low for at least 4
  cycles of that rail's clock, with the clock running.
* A core reset drops the message in progress on either DMA stream. The DMA engine must restart a
  message on dma_in from beat 0 and discard a message that was partly returned on dma_out. The
  AXI4-Lite master must abandon any transaction in progress, for which no response will come.
* The rail ports accept their first transfer at the fifth or sixth edge of the rail clock after the
  reset input rises, and the DMA and AXI4-Lite ports at the sixth or seventh edge of their clock. rail_rx_ready stays low after a core reset until software sets rx_enable.
* A rail's clocks may stop while none of the resets is asserted. The rail then stalls and the other
  rails go on, on transmit once the rail's TX_DISABLE bit is set (section Software bring-up). Every
  reset needs its clocks running, as stated above.

Software bring-up
-----------------

After power-up or a core reset:

1. Hold core_rst_n low for its minimum length, then release it.
2. Write CTRL with tx_epoch set to the previous epoch plus 1 (modulo 256), rx_enable 0 and
   active_bank 0. The block resets tx_epoch to 0, so software must keep the previous epoch itself.
   The new epoch makes every receiver end a partial message of the old epoch as lost instead of
   combining its fragments with those of the new messages, whose sequence numbers restart at 0.
3. Load coefficient bank 0: the 256 COEF writes at 0x800 to 0xBFC that the reference model prints
   with ``--axi-writes 0``. Receive is disabled, so no decode reads the bank meanwhile.
4. Write TIMEOUT if the default of 0x4000 core cycles (11.6 us) does not suit the link.
5. Write CTRL with rx_enable 1, keeping tx_epoch and active_bank 0.
6. Start sending on dma_in and receiving on dma_out.

To change the coefficient tables at run time:

1. Write the 256 words of the inactive bank (the one that CTRL.active_bank does not name) and wait
   for the B response of the last write.
2. Write CTRL with active_bank inverted, keeping rx_enable and tx_epoch. Every grant taken after this
   write uses the new bank.
3. The old bank can be written again as soon as the B response of that CTRL write has been
   received. A message reads its entry once, at the edge after its grant is taken, so no message
   reads the old bank after that.

To take a transmit rail out of service and back:

1. A rail whose bit in STATUS[7:0] stays 1 has no transmit credit, because its MAC has stopped.
   Setting its bit in TX_DISABLE makes the encoder skip the rail from the next message, so the other
   rails keep sending and the far end rebuilds the rail's fragment from the other seven. From then on
   the link tolerates one further lost rail per message.
2. To return the rail to service, keep its TX_DISABLE bit set and have its MAC hold rail_tx_rst_n[r]
   low for at least 16 rail_tx_clk[r] cycles. The fragments left in its transmit buffer are then
   discarded and their credits return. Release the reset, check that the rail's STATUS bit reads 0,
   and clear the TX_DISABLE bit. The rail rejoins at the next message.

While rx_enable is 0 no fragment is received, and the timers of partial messages keep running, so
those messages are returned lost when their timers expire.
