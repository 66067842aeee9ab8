Upolu-ECTE specification
========================

Upolu-ECTE is the erasure-coded transfer engine of an eight-rail NIC. On transmit it takes 6 KB
messages from the DMA engine, cuts each into six 1 KB data fragments, adds two Reed-Solomon parity
fragments over GF(2^8) and sends fragment r on rail r. On receive it checks each rail frame's
CRC-32 and buffers the fragments. Once six fragments of a message are in, it rebuilds up to two
missing data fragments and returns the message to the DMA engine. Two lost rails therefore cost no
retransmission. The block is built in ASAP7 for a 1.41 GHz core clock. It holds about 280,000 cells
and 123 SRAMs in eight hardened rail partitions (``ecte_rail``) and a top level (``ecte_top``).

The ports, formats, registers and the outcome of every collision are specified in the Interface
document. Hand-off views, boundary timing, power feeds and bring-up are in the Integration notes.

Data flow
---------

A message is 6144 bytes, seen as 32 rows. Row t holds the data words d0 to d5 (32 bytes each, message
bytes 192t to 192t+191 in order) and the parity words p6 and p7. Fragment f is word f of every row,
so a fragment is 32 words of 32 bytes and rail f carries fragment f.

Transmit
  The host ingress writes the 48 beats of 1024 bits of a message into the stripe buffer. A stripe
  buffer row is 24 SRAMs wide (1536 bits, one message row) and 128 deep (four messages of 32 rows).
  The ingress gives each message a sequence number and keeps it with the descriptor and the epoch in
  flops. The parity encoder starts a message once it is completely written and every enabled rail
  has room for a whole fragment. It then reads one row a cycle, computes p6 and p7 and sends the
  eight words east along the spine. Each partition writes its word into its transmit buffer (four
  64x64 SRAMs, 256 bits by 64 rows, two fragments) on core_clk, and the header fields into a
  two-entry header register with row 0. The transmit framer reads the buffer on rail_tx_clk and sends
  a header beat, the 32 data beats and a CRC trailer beat.

Receive
  The receive framer of rail r checks the frame on rail_rx_clk and writes its 32 data beats into a
  free slot of the fragment buffer (eight 128x64 SRAMs in two groups of four, 256 bits wide, eight
  1 KB slots). The arrival record (sequence number, epoch, slot, status and the 64-bit descriptor)
  crosses to core_clk through a four-entry asynchronous FIFO and reaches the fragment-arrival
  tracker through two register slices, the same on every rail, so records of one message keep their
  order across rails. The receive enable travels the other way through one register per spine column. The tracker writes the descriptor into its 256x32 RAM on the first arrival of a message
  and grants a decode when six fragments are in, when the message's timer expires or when a fragment
  of a newer epoch ends it. The decode control reads the erasure pattern's coefficients and sends
  one read command per row to every partition. Each partition's decode slice reads its word and
  multiplies every byte by the two coefficients of the two missing lanes. The spine XORs the
  products into the missing lanes, and the host egress turns the 192-byte rows into 128-byte beats
  on the DMA port. The egress holds an 8-row FIFO whose credits go back to the decode control, so
  rows in flight are kept while dma_out_ready is low.

The code
--------

Arithmetic is in GF(2^8) with the field polynomial 0x11D (x^8 + x^4 + x^3 + x^2 + 1) and the
primitive element 2. The generator is systematic: rows 0 to 5 are the identity, and the two parity
rows are the RAID-6 P and Q rows. For every byte position b of a row,

* p6[b] = d0[b] + d1[b] + d2[b] + d3[b] + d4[b] + d5[b]
* p7[b] = d0[b] + 2·d1[b] + 4·d2[b] + 8·d3[b] + 16·d4[b] + 32·d5[b]

where + is XOR and · is the field product. Any six rows of this 8x6 generator form an invertible
matrix, so any six words of a row give the other two.

A decode uses exactly six rails. The tracker chooses them from the rails that arrived, lowest rail
numbers first, so data rails are preferred. The two rails not used are u1 < u2, and the pattern index
is 8·u1 + u2. For the used rails U, the 6x6 submatrix G[U] is inverted, and row u1 of the inverse
gives coef_a and row u2 gives coef_b, placed at the positions of the used rails. The rebuilt word of
lane u1 is the XOR over the used rails r of coef_a[r]·word_r, and lane u2 likewise with coef_b.
Coefficients are zero for a lane that is a parity rail (u1 or u2 of 6 or 7, whose rebuilt word is not
needed), for the two unused rails and for every index that is not of the form 8·u1 + u2 with u1 < u2.
Of the 64 indices, 28 are used. Software loads the tables (two banks of 64 entries), and the reference
model prints them.

Levels and units
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - level
     - units
     - SRAMs
   * - ``ecte_rail``, 8 instances
     - rx_framer, frag_buffer, arrival_sync, decode_slice, tx_buffer, tx_framer, crc32
     - 8 fakeregfile_128x64 (fragment buffer), 4 fakeregfile_64x64 (transmit buffer)
   * - ``ecte_top``
     - host_ingress, stripe_buffer, parity_encoder, frag_tracker, coef_table, decode_ctrl,
       spine_reduce, host_egress, csr, clock_reset
     - 24 fakeregfile_128x64 (stripe buffer), 2 fakeregfile_128x64 (coefficient banks),
       1 fakeram7_256x32 (descriptors)

Together these are 8 × 12 + 27 = 123 SRAMs. Every SRAM, clock gate and synchronizer is used through a
wrapper (``ecte_ram_128x64``, ``ecte_ram_64x64``, ``ecte_ram_256x32``, ``ecte_clock_gate``,
``ecte_sync``, ``ecte_reset_sync``). The kit's SRAM behavioural models have the wrong ports, so the
project keeps its own models of the three macros. Their read data is registered and holds while the
read enable is low.

The two-clock SRAMs carry the clock crossings. The fragment buffer is written on rail_rx_clk and read
on core_clk, the transmit buffer is written on core_clk and read on rail_tx_clk, and the coefficient
banks are written on cfg_clk and read on core_clk. The slot handover, the arrival records and the
transmit fragment counts cross through two-stage synchronizers.

The size estimates are about 30,000 cells per partition and 53,000 for the top's own logic (38,000
plus 15,000 for the egress FIFO's 12,288 flops and their read multiplexer). These are estimates. The
trial synthesis of each level (``make synth-ecte_rail`` and ``make synth-ecte_top``) will replace them.
Both lie well below the 110,000 synthesized cells per level that sign-off fits on this machine.

Decode pipeline and latency
---------------------------

Column k of the floorplan holds rails k and 4+k. The tracker, the coefficient banks and the decode
control sit at the east end of the spine, next to column 3. Commands and coefficients travel west
with the reduction, one column per cycle, so each column's products join the XOR chain in the cycle
in which the chain passes it. The table counts core_clk edges from the grant register (edge 0), for
row 0 of a message with the egress empty and dma_out_ready high. Each edge is the one at which the
stage's register takes its value, so beat 0 is on dma_out after edge 11 and is taken at edge 12 at
the earliest.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - edge
     - stage
   * - 0
     - grant register
   * - 1
     - job register, coefficient RAM address, command to column 3
   * - 2
     - coefficient RAM read, column 3 fragment RAM address
   * - 3
     - column 3 fragment RAM read, coefficients at column 3
   * - 4
     - column 3 word and coefficients registered
   * - 5
     - column 3 products at the partition boundary
   * - 6 to 9
     - XOR chain stage at columns 3, 2, 1 and 0 (column 0 merges the two product sums into the
       missing lanes)
   * - 10
     - host egress beat register, loaded by the gearbox straight from the row FIFO's head
   * - 11
     - dma_out beat 0
   * - 12
     - dma_out beat 1

Column k receives its command at edge 4 − k and its coefficients two edges later, so its products
reach the chain at edge 8 − k, in time for the chain stage at edge 9 − k. The gearbox packs two rows
into three beats. Beat 0 holds row 0 bytes 0 to 127 and beat 1 holds row 0 bytes 128 to 191 and row 1
bytes 0 to 63. The first rebuilt word is therefore on beat 0 or beat 1, and a grant reaches it within
12 core cycles when the host is ready. The worst case is d4 and d5 lost. The bound is held by an
assertion in the RTL and measured by the testbench.

A row is issued only when the decode control holds an egress credit. The credit loop is 9 cycles
forward, about 2 for the credit to return east and 1 to issue, so 12 cycles. At 2/3 of a row per
cycle (the DMA port's 128 bytes of a 192-byte row) this needs 12 × 2/3 = 8 rows in flight, which sets
the FIFO at 8 rows. The FIFO is bypassed when empty, so the latency above holds.

Throughput
----------

A rail carries one 1 KB fragment per 34 beats at 781.25 MHz, which is 43.52 ns. Eight rails therefore
bring 6144 data bytes per 43.52 ns, which is 141.2 bytes per ns or 100.1 bytes per core cycle. The DMA
port takes 128 bytes a cycle, so the rails set the sustained message rate.

At C decode columns the decode advances C/32 rows a cycle and rebuilds two 32-byte words per row, so
it rebuilds 2C bytes of lost fragments per core cycle. The egress limits it to 128 bytes of message a
cycle, of which two sixths are rebuilt, so to 128/3 = 42.7 bytes a cycle. At C = 32 the rebuild rate is
min(2C, 128/3) = 42.7 bytes per core cycle. The testbench's workload run buffers eight two-loss
messages with dma_out_ready low, releases it, and prints ``FIGURE rebuild_bytes_per_cycle`` over the
drain and ``FIGURE decode_columns``. The top's locked goal is that the first is at least 95% of
min(2C, 128/3), which is 40.5 bytes per core cycle at C = 32. The workload run will give the measured
figure, and its activity is used for the power and IR checks.

Sizing parameter
----------------

``DECODE_COLUMNS`` (C) is the number of byte columns of each decode slice, and it is 32. A slice
processes C bytes of its word a cycle, so a row takes 32/C cycles and the partition's decode output
is 3 × 8C bits (the word and the two products).

Smaller C saves area (8 columns take about 35% off a partition) but delays the first rebuilt word.
Beat 1 needs row 0 and the first two words of row 1. At C = 16 each row takes two slice cycles, so
beat 1 would leave at edge 14. Merging the fragment RAM address register and the product register
into their neighbours removes two stages and keeps beat 1 at edge 12. At C = 8 each row takes four
cycles and beat 1 leaves at edge 18, which no merge can recover, so C = 8 is excluded. Only C = 32 is
implemented. A partition of 30,000 cells fits sign-off without reducing C.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 30 12 12 12 14

   * - clock
     - source
     - func period
     - shift period
     - setup / hold uncertainty
     - insertion target at SS
   * - core_clk
     - port, chip PLL, enters west
     - 709.2 ps
     - 5 ns
     - 20 / 8 ps
     - 650 ps
   * - cfg_clk
     - core_clk through ``ecte_clock_gate`` enabled every other cycle, in clock_reset
     - 1418.4 ps
     - 5 ns (gate held open)
     - 20 / 8 ps
     - 765 ps
   * - cfg_clk_out
     - cfg_clk through a buffer to the port
     - 1418.4 ps
     - 5 ns
     - 20 / 8 ps
     - clock of the AXI4-Lite master
   * - rail_rx_clk[7:0], rail_tx_clk[7:0]
     - ports, each rail's MAC, enter with their rail
     - 1280 ps
     - 5 ns
     - 35 / 8 ps
     - 380 ps

cfg_clk rises on every other core_clk edge and is timed with core_clk as a related clock, without
synchronizers. The gate's enable (cfg_phase) toggles at every core_clk edge, in reset or not, so
cfg_clk keeps running at half rate through a core reset. The divider has no reset. Its phase is set
to 0 at the core_clk edge after the core reset synchronizer releases, which can stretch the cfg
cycle that ends two edges later to three core cycles and never shortens one (Interface document,
section Resets). The rail clocks are asynchronous to core_clk and to each other. At the partition
level the clocks are core_clk, rail_rx_clk and rail_tx_clk.

The modes are func and shift. In shift, every clock port runs at 200 MHz, scan_en is 1 and scan_mode
is 1. scan_mode holds the cfg_clk gate open, so cfg_clk equals core_clk, and it holds every reset
synchronizer released, so the reset inputs have no effect while it is 1. Every scan chain holds one
clock domain: three per partition (core_clk, rail_rx_clk, rail_tx_clk) and two in the top (core_clk,
cfg_clk), 26 in all.

Timing is signed off at ASAP7 SS (0.63 V, 100 C) for setup and FF for hold, with 5% OCV, and power at
TT. The SRAM views are typical only and carry a 10% derate, so every timing figure that rests on an
SRAM path is an estimate.

Resets
------

core_rst_n resets the core and cfg domains of every level and, through reset synchronizers in each
rail clock, the crossing state on the rail side (FIFO and buffer pointers, slot toggles, transmit
fragment counts) and the framers. rail_rx_rst_n[r] and rail_tx_rst_n[r] reset only rail r's framer.
A rail reset therefore drops at most the frame in progress. The receive framer keeps the slot it
holds, and the transmit framer resumes at the next whole fragment, so no frame is ever built from two
messages.

Each domain has a three-stage reset synchronizer with asynchronous assertion. Only synchronizer flops
are cleared asynchronously. All other flops, the port handshake flops included, take their domain's
synchronized reset synchronously, so no logic changes in the setup window of live logic behind it.
Flops that drive SRAM address, data and mask pins have no reset, and the write and read enables are
forced low while the synchronized reset is asserted, so a reset near a clock edge cannot write a wrong
row. ASAP7's scan flops have no asynchronous reset, which suits this.

The minimum lengths are 32 core_clk cycles and 16 cycles of every rail clock for core_rst_n, and 4
cycles of the rail's clock for a rail reset, all with the clocks running. The effect of each reset on
every buffer, counter and credit is given in the Interface document, section Resets.

Reset distribution in the top
  The top's core and cfg synchronizers stand in clock_reset, midway along the spine. Their outputs
  reach no unit directly. Each unit takes its reset from a register of its own that copies the
  synchronizer output of its domain and is placed near the unit, so a unit's reset net spans the
  unit and not the die. Every copy is one register deep and has no reset itself. All units
  of a domain therefore enter and leave reset at the same edge, one edge after the synchronizer.

  .. list-table::
     :header-rows: 1
     :widths: 12 14 74

     * - domain
       - copies clocked by
       - units, one copy each
     * - core
       - core_clk
       - csr counters, host_ingress, stripe_buffer, parity_encoder, the arrival
         register slices with the receive enable stages, frag_tracker, coef_table read port,
         decode_ctrl, host_egress
     * - cfg
       - cfg_clk
       - csr registers and AXI4-Lite channels, coef_table write port

  A copy reaches a unit that stays in one place. The stages that carry a valid or flags along the
  spine (the encoder's row valids, start flags and credit returns, the decode control's command
  valids with their use and free flags, and the stage valids of spine_reduce) span up to four
  columns, and have no reset. Their inputs are low from the first edge at which the unit is in
  reset, so they are clear after at most four more edges, long before the 32-cycle minimum reset
  ends. The counter event registers and the
  core copy of the TIMEOUT register also have no reset, because they copy sources that take their
  reset values in the first edges of a reset.

  The cfg synchronizer runs on cfg_clk, which keeps rising on every other core_clk edge during a
  core reset. A core reset of the minimum length gives it 16 cfg_clk edges, so the cfg domain takes
  its reset well within that length. At the release the cfg synchronizer fills at half the rate of
  the core one, and the cfg units leave reset two to six core cycles after the core units. The cfg
  copies and their loads have a whole cfg period, at the release as well, because no cfg cycle is
  shorter than two core cycles. The core units only read cfg registers, which hold their reset values
  until software writes them, and no AXI4-Lite write is taken before the cfg units have left reset,
  so this order does not matter.

  Because the units take a reset one edge after their synchronizer, each ready and valid output of the
  top's own ports (dma_in_ready, dma_out_valid, axil_awready, axil_wready, axil_bvalid, axil_arready,
  axil_rvalid) is its handshake flop ANDed with the output of a port synchronizer, one on core_clk for
  the DMA ports and one on cfg_clk for the AXI4-Lite channels, which stand beside the ports. A copy
  could not reach the west edge in the first cycle of a reset. The outputs therefore fall as soon as
  core_rst_n falls. The handshake flops take the unit's copy like the logic behind them. A port
  synchronizer releases at the third or fourth edge of its clock after core_rst_n rises, before any
  unit of its domain can act, so at release the handshake flops alone decide, and a port opens only
  at the edge after the logic behind it has left reset.

  The coefficient RAMs' write enables are gated in the same way by a synchronizer of their own on
  cfg_clk, placed beside the RAMs. A COEF write that has not reached its RAM when core_rst_n falls is
  therefore lost, as the interface requires, while a copy would let it through one cfg edge later.

Reset order across the partition boundary
  Each partition synchronizes core_rst_n itself. Two synchronizers can resolve a cycle apart, and the
  top adds its copy, so a partition leaves reset at the same edge as the top's units or up to two
  core cycles before them. It also enters reset one edge before them, because the partition's logic
  takes its synchronizer output directly. Neither order lets a transfer cross between the levels
  while one of them is in reset.

  .. list-table::
     :header-rows: 1
     :widths: 20 42 38

     * - interface
       - partition out of reset, top still in reset
       - partition already in reset, top not yet
     * - enc_valid, enc_start, enc_data and header
       - enc_valid is low, because the encoder is idle and its valid stages are clear
       - rows still in the valid stages in the first edges of the reset are dropped, together with the
         whole transmit state of both levels
     * - enc_credit
       - no pulse, because a credit returns only for a fragment written after the release, and the
         top writes none before its own release
       - a pulse is lost, but the top's counters restart at 2 one edge later
     * - arr_valid, arr_ready and the record
       - no record is offered, because the arrival FIFO is empty and rail_rx_ready stays low until
         software sets rx_enable, which the top holds at 0. The top's first register slice shows
         ready while in reset and would drop a record, so this rests on the FIFO being empty
       - a record in flight is lost, like every queued record at a core reset
     * - arr_free_valid, cmd_valid, cmd_free
       - low, because the free stages are cleared and the command stages are clear
       - frees and commands in the first edges of the reset are dropped, and every buffer slot is free
         after the reset
     * - ctl_rx_enable
       - low, because the column stages are cleared
       - no effect
     * - ctl_full, dec_word, dec_prod_a, dec_prod_b
       - not used by the top while in reset
       - not used

Floorplan
---------

Partition outline
  The outline follows from the standard-cell area, the 62% utilization target and the SRAM band.
  Utilization counts standard cells (taps, scan flops and clock tree in, fill and decap out) against
  the rows that the cells can use, which is the core less the SRAM band with its halos and pin
  channels. The core area is therefore A_cells / 0.62 + A_band.

  The twelve SRAMs are 8.36 um wide, 33.6 um (128x64) and 28.0 um (64x64) tall, with every signal pin
  on M4 along one long side. They sit in one band across the middle of the partition as six
  face-to-face pairs. Each pair shares a 2.4 um pin channel (50 M5 and 66 M3 tracks), neighbouring
  pairs stand 0.5 um apart back to back, and the band has a 1.08 um halo (four rows) above and below.
  The band sets the width, and the height follows from the area. The core sits 1.08 um inside the
  outline, and the outline is rounded to steps of 1.728 um across and 2.16 um up.

  .. list-table::
     :header-rows: 1
     :widths: 36 46 18

     * - quantity
       - derivation
       - value
     * - standard cells (estimate)
       - 30,000 cells × 0.13 um² (ASAP7 logic of this mix averages 0.115 to 0.14 um²)
       - 3,900 um²
     * - rows needed
       - 3,900 / 0.62
       - 6,290 um²
     * - band width
       - 12 × 8.36 + 6 × 2.4 + 5 × 0.5
       - 117.22 um
     * - outline width
       - 117.22 + 2 × 1.08, rounded up to 70 × 1.728
       - 120.96 um
     * - band height
       - 33.6 + 2 × 1.08
       - 35.76 um
     * - outline height
       - 6,290 / 118.80 + 35.76 + 2 × 1.08 = 90.87, rounded down to 42 × 2.16
       - 90.72 um
     * - utilization
       - 3,900 / (118.80 × (88.56 − 35.76))
       - 62.2%

  Measured against the core less the SRAMs alone, the same partition is 53% utilized, because the pin
  channels and halos hold no cells. Over the 0.115 to 0.14 um² range the outline height runs from 84.8
  to 94.9 um. The outline is an estimate. The trial synthesis of ecte_rail replaces the cell area,
  the floorplan script sizes the outline from it by the same rule, and the floorplan report of the
  trial placement gives the measured utilization.

Partition arrangement
  Rails 0 to 3 sit in the north row from west to east and rails 4 to 7 in the south row, mirrored so
  that their rail edge faces south. Column k holds rails k and 4+k. The rail edge of each partition
  faces the die edge and carries the rail ports and rail clocks. The spine edge faces the spine and
  carries core_clk and the arr\_, cmd\_, dec\_, enc\_ and ctl\_ pins on M3 and M5 (about 1,250
  pins, so one on every fourth M5 and every fifth M3 track of the 118.8 um edge). In each partition
  the rail-domain logic lies between the rail edge and the SRAM band, and the core-domain logic
  (slice, credits, arrival records) between the band and the spine edge. The band's position
  follows the two domains' shares of the cell area, so the core-domain rows lie mostly within the
  third of the height that gives up M6.

Spine
  The spine runs between the two rows from the head to the east edge. Its height is set by the
  east-west signals at its densest cut, the head's east edge.

  .. list-table::
     :header-rows: 1
     :widths: 12 68 20

     * - direction
       - signals
       - bits
     * - east
       - transmit words of a row, eight rails
       - 2,048
     * - east
       - transmit header (sequence number, epoch, descriptor), valid, start
       - 90
     * - east
       - coefficient writes, receive enable, active bank, transmit disables, timeout
       - 84
     * - west
       - rebuilt row, six data lanes
       - 1,536
     * - west
       - row valid, last, lost flag, descriptor and lost-beat fields
       - 100
     * - west
       - counter events and status
       - 30
     * - total
       -
       - 3,888

  The router derates every layer by a quarter. M4 (0.048 um pitch) then gives 15.6 horizontal tracks
  per um and M6 (0.064 um pitch) 11.7, so 27.3 per um together. The band of M6 that each partition
  leaves free over the third of its height nearest the spine gives 2 × 90.72 / 3 × 11.7 = 709 tracks.
  The other 3,179 signals need 3,179 / 27.3 = 116 um of spine. The spine is planned at 130 um, which
  leaves about 10% of its tracks for its own cells, their pins and the partitions' spine-edge pins.
  The split between band and spine is confirmed at the global route of ecte_top from the congestion
  at the head's east edge.

Head
  The head is the west end of the top, the full die height. From west to east it holds the host
  ports' registers, the egress row FIFO with its head multiplexer and gearbox, the stripe buffer, and
  a strip for the parity encoder's first stage. The ingress, csr and clock_reset share the west part.

  The SRAMs block M1 to M4, so over them only M6 runs east and west. Three full-height columns of
  eight would leave every east-west signal of the head on M6 over 269 um, about 2,950 tracks after
  the router's derating, against about 2,600 signals that must cross them (each SRAM's 64 write or
  64 read bits, 1,536 in all, and the 1,024-bit egress beat). The stripe buffer is therefore built as
  four columns of six, three SRAMs at the south edge and three at the north edge, with a corridor of
  63.4 um between the two stacks at the spine's height. The corridor holds no cells (a soft
  placement blockage), so M2, M4 and M6 all run through it, about 2,800 tracks, and M6 over the
  stacks gives about 2,200 more. The outer columns face the west part and the encoder strip, and the
  two inner columns face each other across a 4 um pin channel, so the SRAMs take 4 × 8.36 + 4 + 2 × 1
  = 39.4 um.

  The row FIFO (8 × 1,536 flops, about 4,500 um² with its held row part) lies west of the stripe
  buffer, where no other traffic passes, so only the rebuilt row crosses the head, once, through the
  corridor. Each row bit has a tile of its eight entries, and bits b, b + 512 and b + 1024, which the
  gearbox joins in one beat bit, have neighbouring tiles. The tiles fill 49 um by 263 um at about a
  third of the area in flops. With 17 um for the port registers and 4 um to the SRAMs' halo the west
  part is 70 um. East of the stripe buffer a strip holds the encoder, the east column's pin escapes and
  the head's north-south traffic. At 14 um it left the router 93 violations at that pin edge, and at
  22 um none, so the head is 132 um (run record Top route closure).

Port strip and channels
  A strip of 20 rows (5.4 um) lies between each rail edge and the die edge, and on the west and east
  die edges. It holds the top's buffers of the rail ports (536 per partition, under a quarter of the
  strip's sites) with room for the hold buffers that the ports may need at the fast corner. The
  channels between partitions in a row carry no bus, because every partition pin is on its rail or
  spine edge. Each channel is 10 um, within the 12 um limit. It holds the partitions' halos and the
  top's M5 straps that feed the port strip. A narrower channel would save at most 18 um of die width.

Die
  .. list-table::
     :header-rows: 1
     :widths: 16 42 14 28

     * - dimension
       - planned derivation
       - planned
       - built (floorplan script)
     * - width
       - 70 (head) + 4 × 120.96 + 3 × 10 (channels) + 5.4 (east strip)
       - 589.2 um
       - 2.16 margins + 132.0 head + 4 × 120.96 + 3 × 10.37 = 649.2 um
     * - height
       - 2 × (5.4 + 90.72) + 130 (spine)
       - 322.2 um
       - 2.16 margins + 2 × (4.32 strip + 69.12) + 119.8 spine = 269.6 um

  The planned sizes followed from the partition's estimated cell area. The trial synthesis gave a
  partition of 120.96 × 69.12 um, the floorplan script fixes the outline from the netlists, and the
  global route of ecte_top set the head (section Head above, run record Top head floorplan).

Routing layers
--------------

Partitions route M1 to M6 and the top M1 to M7. M8 and M9 carry only the top's supply. Each partition
leaves M6 free over the third of its height nearest the spine, for the top's east-west buses to the
far columns. Only the partition's power straps use M6 in that band, at a wider pitch. The top reaches
over a partition on M7 and in the band on M6. Inside a partition, east-west routing runs on M2, M4
and M6 and north-south routing on M3 and M5. The SRAMs block M1 to M4 only, so M5 and M6 also cross
the SRAM band over the macros.

Power
-----

Partitions have M1 and M2 followpins, M5 and M6 straps, and their supply pins on M6. The straps run
at a 5.4 um pitch, except the M6 straps in the third of the height nearest the spine, which run at
16.2 um. The core-domain logic there is thus still fed from M6, and the band keeps most of its tracks
for the top. The SRAMs' M4 rails are reached by the M5 straps. The top adds M7 straps over the whole
die, M8 and M9 straps, and feed points on M9 at the bump pitch stated in the Integration notes.

The top's grid is sized by its head. The head draws more than half of the top's power, and its 24
SRAMs, 1.8 mW each, stand in a strip about 41 um wide, about 4 W/mm2, between VDD bump columns 80 um
apart. Across that distance the current runs on M8, so M8 takes straps of the widest M8 (2 um, 1 um
apart) at a 6 um pitch, about 1.2 ohm a square for each net, and under each bump three M9 straps of
2 um carry it along the column. M8 and M9 carry no signal, so this costs no routing track. M5 to M7
keep their pitches, because denser straps there gave little for the tracks that they take (run record
Top power grid).

The static IR drop limit is 2% per supply, measured at TT (0.7 V), so 14 mV. Because the drops of the
levels add, it is shared as 0.8% (5.6 mV) inside a partition and 1.2% (8.4 mV) at the top. The
partition is fed at its M6 supply pins and the top at its M9 feed points.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - SRAM
     - power for IR
     - instances
   * - fakeregfile_128x64
     - 1.8 mW
     - 8 per partition, 26 in the top
   * - fakeregfile_64x64
     - 1.0 mW
     - 4 per partition
   * - fakeram7_256x32
     - 1.4 mW
     - 1 in the top

So the SRAMs count 18.4 mW in each partition and 48.2 mW in the top. The sign-off command adds these
figures to each macro's Liberty power. The kit's SRAM views carry placeholder energies of 1.345 pJ per
clock edge, which on core_clk give about 3.8 mW per clock pin of a 128x64, and so would count each SRAM
two to four times over. The flow therefore gives the command run-time copies of the SRAM views without
internal power, so that the IR rests on the figures above. The power of the logic comes from the
activity of the testbench's workload run.

Clock structure and skew
------------------------

The top's own registers have a tree of their own, padded at its root to the 650 ps target. Each
partition's core_clk pin gets a trunk from the port, with repeaters every 100 um and delay buffers
beside the pin, matched so that the pin sees the top's register latency less the partition's own tree
(about 400 ps and 250 ps). cfg_clk leaves the clock gate in clock_reset and has its own tree to the
csr, padded after the gate to 765 ps. The coefficient banks' write clocks lie at the far end of the
die from that tree and get a trunk of their own from the gate. cfg_clk_out is taken from the gate's
output. Each rail clock goes from its port through one buffer beside the partition pin, about 25 ps
at SS, and the partition's tree gives the other 355 ps of the 380 ps target. Skew beyond
the scheduled offsets stays within 60 ps in a partition and 120 ps for core_clk across levels.

The skew schedule gives chosen clock pins a planned offset from the mean register latency of their
clock. It holds these groups:

* In each partition, the read and write clock pins of the fragment buffer and of the transmit
  buffer, all early. Every SRAM input needs 50 ps of hold at every corner, while a register launching
  from the same tree gives little more than its clock-to-output delay at FF, so the early clocks give
  the SRAM inputs their hold.
* In the top, the clock pins of its 27 SRAMs (the stripe buffer's read and write clocks, the
  coefficient banks' read clocks on core_clk and write clocks on cfg_clk, and the descriptor RAM's
  clock), all early for the same reason.
* Each partition's core_clk pin, early by the partition's own mean register latency, so that the
  partition's registers have an offset of 0 across the levels.

No register group has an offset. The tracker's bitmap update, complete-or-timeout test and grant form
one core cycle that starts and ends on the same registers, where an offset cannot help. The loop meets
setup without one, because the tracker keeps its slot state and its grant in separate registers,
registers the arrival records beside itself and uses SLVT cells where the loop needs them.

The offsets are set from the placed timing of the trial run of each level. The written schedules
(ecte_rail skew schedule, ecte_top skew schedule) give each group its offset and the path that needs
it, and the routed trees must match them within 15 ps at SS. The offsets and the cross-partition paths
press on fast-corner hold, and hold buffers must stay under 7% of the cell area at each level.

Threshold voltages
------------------

Synthesis uses LVT cells as the base. The tracker's loop at SS is about 760 ps in RVT against the
709.2 ps period, an estimate that the placed timing of ecte_top will replace. SLVT cells (about 35%
faster at SS) are allowed on that loop. SLVT stays at most 25% of the cells of each level, for the
leakage budget, and the loop takes a few thousand cells of the top's 53,000.

Reference model
---------------

The untimed reference model (``python3 model/ecte_model.py``, standard library only) holds the field
arithmetic, the parity encoder, the coefficient tables of every pattern index laid out as the 128-bit
coefficient entry, the decode of a row from any six words, CRC-32, the rail frame build and check
with its status, the receive framing of a beat stream, and the DMA beats of a message and of a lost
message. ``--coefficients`` prints one line per pattern index: the index and the two 64-bit words of
the entry as they stand in the two coefficient RAMs (bits 63:0, then bits 127:64). ``--axi-writes
BANK`` prints the address and data of the 256 COEF writes that load one bank.

``--self-test`` checks every field inverse and that 2 generates the field, rebuilds 64 random rows
for each of the 28 patterns from the table, checks that the coefficients of unused rails, parity
lanes and unused indices are zero, compares CRC-32 with zlib's and with the check value 0xCBF43926,
checks the frame status for a good frame, a bit error, a wrong index, a short frame, a wrong byte
count and a beat stream with a stray beat, a start inside a frame and a late end, and returns 24
random messages from random sets of arrived rails. It exits 1 on any mismatch. Run with the default
seed it reported 710 checks passed. With ``--corrupt-coefficient 13`` (bit 0 of pattern 13's entry
flipped) it reported that all 64 rows of pattern 13 were rebuilt wrong and exited 1. A flip of bit
20 of pattern 55 (a parity lane) and of bit 0 of the unused pattern 9 were also reported.

RTL freeze
----------

The RTL is frozen at commit 4c6144b, the last commit that changes ``rtl/``. Its one change after the
first freeze (commit f384e67) is the cfg clock divider in clock_reset, for the reason given in run
record Top configuration clock through a core reset. A later change of the RTL needs a reason from a
report, a review or a failing test, stated in its commit message and in a run record.

Known limitations
-----------------

Each message slot of the tracker holds one message and keeps only the last finished one. A message
whose first fragment reaches the tracker after a newer message of the same slot has been allocated
is therefore discarded without a report. Within one epoch this needs one rail to run 16 or more
messages ahead of another. Across a core reset of the sender it needs only a fragment of the old
epoch that is still on its way when the new epoch's message of the same slot arrives.

The last finished records are cleared after the tracker has been idle for one timeout, so TIMEOUT
must exceed the delay of any frame on its link. A fragment that arrives later than that is taken as
a new message and returned lost, so the host sees a second report for a message it has already
received.

The exact rules are given in the Interface document, section Receive rules.
