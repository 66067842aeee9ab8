Upolu-ECTE interface
====================

The block has eight rail interfaces toward the MACs, two DMA streams toward the DMA engine and an
AXI4-Lite slave for control. Each rail partition (``ecte_rail``) has its rail ports on one edge and
its spine ports toward the top on the other. This document gives every port, format and register,
the handshake and reset rules, and the outcome wherever two requests meet on one address or
resource. A rising edge of a port's clock is called an edge, and "after edge E" means the value that
a flop takes at E.

Ports of ecte_top
-----------------

Rail r uses bits [256r+255:256r] of the rail data buses, bits [6r+5:6r] of the byte counts and bit r
of every other rail port.

.. list-table::
   :header-rows: 1
   :widths: 26 6 8 16 44

   * - port
     - dir
     - width
     - clock
     - function
   * - core_clk
     - in
     - 1
     -
     - core clock, 1.41 GHz
   * - core_rst_n
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - scan_en
     - in
     - 1
     -
     - scan shift enable
   * - scan_mode
     - in
     - 1
     -
     - scan test mode, static
   * - scan_in, scan_out
     - in, out
     - 26
     - chain's clock
     - scan chains (Integration notes, section Scan)
   * - rail_rx_clk
     - in
     - 8
     -
     - receive clock of each rail, 781.25 MHz
   * - rail_rx_rst_n
     - in
     - 8
     - asynchronous
     - receive framer reset of each rail, active low
   * - rail_rx_valid, rail_rx_ready
     - in, out
     - 8
     - rail_rx_clk[r]
     - receive handshake
   * - rail_rx_data
     - in
     - 2048
     - rail_rx_clk[r]
     - receive beat, byte 0 in bits [7:0]
   * - rail_rx_start, rail_rx_end
     - in
     - 8
     - rail_rx_clk[r]
     - first and last beat of a frame
   * - rail_rx_bytes
     - in
     - 48
     - rail_rx_clk[r]
     - valid bytes of the beat (32, or 4 on the trailer)
   * - rail_tx_clk
     - in
     - 8
     -
     - transmit clock of each rail, 781.25 MHz
   * - rail_tx_rst_n
     - in
     - 8
     - asynchronous
     - transmit framer reset of each rail, active low
   * - rail_tx_valid, rail_tx_ready
     - out, in
     - 8
     - rail_tx_clk[r]
     - transmit handshake
   * - rail_tx_data
     - out
     - 2048
     - rail_tx_clk[r]
     - transmit beat
   * - rail_tx_start, rail_tx_end
     - out
     - 8
     - rail_tx_clk[r]
     - first and last beat of a frame
   * - rail_tx_bytes
     - out
     - 48
     - rail_tx_clk[r]
     - valid bytes of the beat
   * - dma_in_valid, dma_in_ready
     - in, out
     - 1
     - core_clk
     - send handshake
   * - dma_in_data
     - in
     - 1024
     - core_clk
     - message beat, byte 0 in bits [7:0]
   * - dma_in_desc
     - in
     - 64
     - core_clk
     - message descriptor, sampled on the start beat
   * - dma_in_start, dma_in_end
     - in
     - 1
     - core_clk
     - first and last beat of a message (checked, not used for framing)
   * - dma_out_valid, dma_out_ready
     - out, in
     - 1
     - core_clk
     - receive handshake
   * - dma_out_data
     - out
     - 1024
     - core_clk
     - message beat, or the lost beat
   * - dma_out_desc
     - out
     - 64
     - core_clk
     - descriptor on the start beat, zero on the others
   * - dma_out_start, dma_out_end
     - out
     - 1
     - core_clk
     - first and last beat of a message
   * - axil_awvalid, axil_awready
     - in, out
     - 1
     - cfg_clk_out
     - write address handshake
   * - axil_awaddr
     - in
     - 12
     - cfg_clk_out
     - byte address, bits [1:0] ignored
   * - axil_awprot
     - in
     - 3
     - cfg_clk_out
     - ignored
   * - axil_wvalid, axil_wready
     - in, out
     - 1
     - cfg_clk_out
     - write data handshake
   * - axil_wdata
     - in
     - 32
     - cfg_clk_out
     - write data
   * - axil_wstrb
     - in
     - 4
     - cfg_clk_out
     - byte strobes
   * - axil_bvalid, axil_bready
     - out, in
     - 1
     - cfg_clk_out
     - write response handshake
   * - axil_bresp
     - out
     - 2
     - cfg_clk_out
     - always OKAY (0)
   * - axil_arvalid, axil_arready
     - in, out
     - 1
     - cfg_clk_out
     - read address handshake
   * - axil_araddr
     - in
     - 12
     - cfg_clk_out
     - byte address, bits [1:0] ignored
   * - axil_arprot
     - in
     - 3
     - cfg_clk_out
     - ignored
   * - axil_rvalid, axil_rready
     - out, in
     - 1
     - cfg_clk_out
     - read data handshake
   * - axil_rdata
     - out
     - 32
     - cfg_clk_out
     - read data
   * - axil_rresp
     - out
     - 2
     - cfg_clk_out
     - always OKAY (0)
   * - cfg_clk_out
     - out
     - 1
     -
     - cfg_clk (705 MHz) forwarded, the clock of the AXI4-Lite master

Every output but the clock and the scan outputs is driven by a flop, and no ready or valid output
depends on an input in the same cycle.

Ports of ecte_rail
------------------

The spine ports are in the core_clk domain and are registered inside the partition before use. Every
partition output is driven by a flop. The rail ports have the names of the top's rail ports without
the rail index.

.. list-table::
   :header-rows: 1
   :widths: 24 6 7 11 52

   * - port
     - dir
     - width
     - clock
     - function
   * - core_clk
     - in
     - 1
     -
     - core clock
   * - core_rst_n
     - in
     - 1
     - asynchronous
     - core reset, synchronized inside to every clock
   * - scan_en, scan_mode
     - in
     - 1
     -
     - scan shift enable, scan test mode
   * - scan_in, scan_out
     - in, out
     - 3
     - chain's clock
     - chain 0 core_clk, 1 rail_rx_clk, 2 rail_tx_clk
   * - rail_rx_clk, rail_rx_rst_n
     - in
     - 1
     -
     - receive clock and framer reset
   * - rail_rx_valid, rail_rx_ready
     - in, out
     - 1
     - rail_rx_clk
     - receive handshake
   * - rail_rx_data
     - in
     - 256
     - rail_rx_clk
     - receive beat
   * - rail_rx_start, rail_rx_end
     - in
     - 1
     - rail_rx_clk
     - first and last beat
   * - rail_rx_bytes
     - in
     - 6
     - rail_rx_clk
     - valid bytes
   * - rail_tx_clk, rail_tx_rst_n
     - in
     - 1
     -
     - transmit clock and framer reset
   * - rail_tx_valid, rail_tx_ready
     - out, in
     - 1
     - rail_tx_clk
     - transmit handshake
   * - rail_tx_data
     - out
     - 256
     - rail_tx_clk
     - transmit beat
   * - rail_tx_start, rail_tx_end
     - out
     - 1
     - rail_tx_clk
     - first and last beat
   * - rail_tx_bytes
     - out
     - 6
     - rail_tx_clk
     - valid bytes
   * - ctl_rail_index
     - in
     - 3
     - static
     - rail number r, tied by the top
   * - ctl_rx_enable
     - in
     - 1
     - core_clk
     - receive enable, synchronized into rail_rx_clk inside
   * - ctl_full
     - out
     - 1
     - core_clk
     - all eight buffer slots are held by the core side
   * - arr_valid, arr_ready
     - out, in
     - 1
     - core_clk
     - arrival record handshake, one record per received frame
   * - arr_seq
     - out
     - 16
     - core_clk
     - sequence number from the header
   * - arr_epoch
     - out
     - 8
     - core_clk
     - epoch from the header
   * - arr_desc
     - out
     - 64
     - core_clk
     - descriptor from the header
   * - arr_slot
     - out
     - 3
     - core_clk
     - buffer slot holding the fragment, meaningful with status 0 only
   * - arr_status
     - out
     - 2
     - core_clk
     - 0 good, 1 CRC, 2 format, 3 index
   * - arr_free_valid
     - in
     - 1
     - core_clk
     - free arr_free_slot without reading it, one-cycle pulse
   * - arr_free_slot
     - in
     - 3
     - core_clk
     - slot to free
   * - cmd_valid
     - in
     - 1
     - core_clk
     - decode command for one row
   * - cmd_use
     - in
     - 1
     - core_clk
     - this rail's word takes part in the decode
   * - cmd_slot
     - in
     - 3
     - core_clk
     - buffer slot to read and to free
   * - cmd_row
     - in
     - 5
     - core_clk
     - row to read
   * - cmd_free
     - in
     - 1
     - core_clk
     - free cmd_slot after this command, also with cmd_use = 0
   * - cmd_coef_a, cmd_coef_b
     - in
     - 8 each
     - core_clk
     - coefficients, two cycles after their command
   * - dec_word
     - out
     - 256
     - core_clk
     - the word read, zero when cmd_use is 0
   * - dec_prod_a, dec_prod_b
     - out
     - 256 each
     - core_clk
     - cmd_coef_a and cmd_coef_b times each byte of the word
   * - enc_valid
     - in
     - 1
     - core_clk
     - one transmit row
   * - enc_start
     - in
     - 1
     - core_clk
     - row 0 of a fragment, header fields valid
   * - enc_data
     - in
     - 256
     - core_clk
     - transmit row
   * - enc_seq, enc_epoch, enc_desc
     - in
     - 16, 8, 64
     - core_clk
     - header fields of the fragment
   * - enc_credit
     - out
     - 1
     - core_clk
     - one-cycle pulse, one fragment of transmit buffer space freed

Formats
-------

Message and DMA beats
  A message is 6144 bytes, sent and returned as exactly 48 beats of 128 bytes. Beat b holds message
  bytes 128b to 128b+127, byte 0 in bits [7:0]. The start flag is on beat 0 and the end flag on
  beat 47. Row t of the message is bytes 192t to 192t+191, and data word di of row t is bytes
  192t+32i to 192t+32i+31. Fragment f (f = 0 to 7) is word f of every row, and fragments 6 and 7 are
  the parity.

Descriptor
  The 64-bit descriptor is software's and passes through end to end, bit 63 included on transmit. On
  receive, bit 63 is the lost flag. A rebuilt message returns dma_out_desc = {0, desc[62:0]} on its
  start beat, and dma_out_desc is zero on its other beats.

Lost beat
  A message that cannot be rebuilt is returned as one beat with start and end both 1 and
  dma_out_desc = {1, desc[62:0]}, where desc is the descriptor stored at its first arrival. Its data
  holds the sequence number in bits [15:0], the bitmap of rails that arrived in bits [23:16] and the
  epoch in bits [31:24]. Bits [1023:32] are zero.

Rail frame
  A frame is 34 beats of 256 bits, with start on beat 0 and end on beat 33.

  .. list-table::
     :header-rows: 1
     :widths: 14 56 15 15

     * - beat
       - contents
       - bytes
       - flags
     * - 0 (header)
       - [15:0] sequence number, [23:16] fragment index (= rail number), [31:24] epoch,
         [95:32] descriptor, [255:96] zero
       - 32
       - start
     * - 1 to 32
       - rows 0 to 31 of the fragment
       - 32
       -
     * - 33 (trailer)
       - [31:0] CRC-32, [255:32] zero
       - 4
       - end

  The CRC is CRC-32 of IEEE 802.3 (reflected, polynomial 0xEDB88320, initial value 0xFFFFFFFF,
  final XOR 0xFFFFFFFF) over the 1056 bytes of beats 0 to 32, byte 0 of each beat first. It is
  stored with its first byte in bits [7:0], as the Ethernet FCS is. The receiver ignores bits
  [255:32] of the trailer.

Receive check
  The receive framer delimits frames by their end beats alone. A frame is every beat taken after the
  previous end beat (or after a reset of the framer) up to and including the next end beat, whatever
  their start flags. A beat whose start or end flag or byte count does not fit its position, and
  every beat after the 34th, makes the frame a format error. Beats after the 32nd data beat are not
  written to the buffer. At the end beat the status is the first that applies of:

  .. list-table::
     :header-rows: 1
     :widths: 10 90

     * - status
       - condition
     * - 2
       - not exactly 34 beats, start not on beat 0 alone, or a byte count other than 32 on beats
         0 to 32 or other than 4 on beat 33
     * - 1
       - CRC wrong
     * - 3
       - fragment index not equal to the rail number
     * - 0
       - good frame

  Every end beat gives one arrival record. Only a frame with status 0 hands its buffer slot over. A
  dropped frame is counted in RX_BAD of its rail.

Coefficient entry
  The entry of pattern index p = 8·u1 + u2 (u1 < u2, the two rails that the decode does not use) is
  128 bits. For rail r, coef_a[r] is bits [16r+7:16r] and coef_b[r] is bits [16r+15:16r+8]. Word w
  (bits [32w+31:32w]) therefore holds rails 2w and 2w+1. The rebuilt word of lane u1 is the XOR over
  the used rails r of coef_a[r]·word_r, and lane u2 likewise with coef_b. Fields of unused rails and
  entries of unused indices are don't-care, because the slice zeroes the word and products of an
  unused rail. Coefficient RAM 0 holds bits [63:0] and RAM 1 bits [127:64] of entry (bank, p) at RAM
  address 64·bank + p.

  As an example, pattern 13 (rails 1 and 5 not used) loads into bank 0 as 0x00004B4A at 0x8D0,
  0xA7A69697 at 0x8D4, 0x0000C5C4 at 0x8D8 and 0x39397273 at 0x8DC. The reference model prints every
  entry.

Handshakes
----------

Streams
  rail_rx, rail_tx, dma_in, dma_out and arr are valid/ready streams. A transfer takes place at an edge
  at which valid and ready are both high. A source keeps valid high and its data stable until the
  transfer. The block's own ready outputs follow the rules below. The environment's ready inputs
  (rail_tx_ready, dma_out_ready) may be low for any number of cycles.

rail_rx_ready[r]
  It is low while rail_rx_rst_n[r] or core_rst_n is asserted (see Resets) and while CTRL.rx_enable
  is 0. Between frames (after an end beat) it is also low unless a free buffer slot and a free entry
  of the four-entry arrival FIFO are both left for the next frame. Within a frame the framer holds
  its slot and its record entry, so only reset and rx_enable can stop it. Because the slot and FIFO
  state cross through two-stage synchronizers, ready returns within four rail_rx_clk cycles after
  the core side frees a slot or pops a record. A change of rx_enable reaches rail_rx_ready within 8
  rail_rx_clk cycles after the CTRL write's B response. A frame stopped by rx_enable = 0 resumes
  where it stopped when rx_enable is set again.

rail_tx_valid[r]
  The framer starts a frame only when all 32 rows of a fragment are written. While whole fragments
  are waiting and rail_tx_ready is high, it sends frames back to back, one beat per cycle. A frame in
  progress is abandoned at a transmit or core reset. It then ends without its trailer, and the next
  frame starts with a start beat.

dma_in_ready
  It is low while core_rst_n is asserted (see Resets) and at beat 0 of a message while no stripe
  buffer message slot is free. Beat 0 reserves a slot, so outside reset dma_in_ready is high for
  beats 1 to 47. The ingress counts the beats itself. A beat with start set on any beat but beat 0 or
  clear on beat 0, or with end set on any beat but beat 47 or clear on beat 47, is counted once in
  DMA_ERRORS and otherwise taken at its position, so a message always ends after 48 beats.
  dma_in_desc is sampled on beat 0 only.

dma_out
  Beats of a message leave in order and messages leave in the order of their grants. dma_out_valid can
  be low between beats of a message.

arr and frees
  A partition presents one record per received frame (end beat), in frame order, and keeps it until
  arr_ready. arr_free_valid and cmd_free are pulses without a handshake. The top frees only slots
  that the partition has handed over to it, and never the same slot twice in one cycle.

Decode commands
  The top launches cmd_valid, cmd_use, cmd_slot, cmd_row and cmd_free at edge E and cmd_coef_a and
  cmd_coef_b at E+2. The partition registers the read address at E+1, reads the RAM at E+2, registers
  the word and the coefficients at E+3, and drives dec_word, dec_prod_a and dec_prod_b from flops
  after E+4. With cmd_use = 0 the three outputs are zero. A slot freed by cmd_free is free on the
  rail side two or three rail_rx_clk edges after E+1.

Transmit rows
  The top sends a fragment to a partition only while it holds a credit for it. A credit counter per
  rail starts at 2 (two fragments) after core reset, is decremented when a fragment starts and is
  incremented by each enc_credit pulse. A fragment is 32 rows with enc_valid, in order, enc_start on
  row 0 together with enc_seq, enc_epoch and enc_desc. Gaps between rows are allowed. enc_credit
  pulses when a fragment has been read out by the framer or discarded.

AXI4-Lite
  awready and wready are one signal. It is high for one cycle, the cycle after awvalid and wvalid
  are both seen high while no write is in progress and no B response is pending, so the address and
  the data are taken together at one edge A. A register takes the new value at the next cfg_clk edge
  (A+1), and bvalid is high after A+1 until the B handshake. A COEF write reaches its RAM at A+2. A
  counter clear acts at the third core_clk edge after A. arready is high for one cycle, the cycle
  after arvalid is seen high while no read is in progress and no R response is pending. A read taken
  at edge R samples the register at R+1, and rdata and rvalid are valid after R+1 until the R
  handshake. All ready outputs are low during reset. Writes are performed one at a time, in order,
  and so are reads.

Registers
---------

Addresses are byte addresses on the 12-bit AXI4-Lite bus. Unlisted addresses and bits read 0 and
ignore writes. Every response is OKAY.

.. list-table::
   :header-rows: 1
   :widths: 16 14 8 10 12 40

   * - address
     - name
     - bits
     - access
     - reset
     - function
   * - 0x000
     - CTRL
     - [0]
     - rw
     - 0
     - rx_enable. While 0, every rail_rx_ready is low.
   * -
     -
     - [1]
     - rw
     - 0
     - active_bank, the coefficient bank sampled at each grant
   * -
     -
     - [15:8]
     - rw
     - 0
     - tx_epoch, sent with every message that starts on dma_in after the write, advanced after
       every core reset (section Receive rules)
   * - 0x004
     - TX_DISABLE
     - [7:0]
     - rw
     - 0
     - per rail, skip the rail from the next message that the encoder starts
   * - 0x008
     - TIMEOUT
     - [23:0]
     - rw
     - 0x004000
     - message timeout in core cycles, loaded into a message's timer at its allocation, 0 for none
   * - 0x00C
     - STATUS
     - [7:0]
     - ro
     - 0
     - rail r's transmit credit counter is 0
   * -
     -
     - [8]
     - ro
     - 0
     - egress stalled: the decode control holds no egress credit
   * - 0x100 + 4r
     - RX_GOOD[r]
     - [31:0]
     - ro, cow
     - 0
     - good frames of rail r
   * - 0x120 + 4r
     - RX_BAD[r]
     - [31:0]
     - ro, cow
     - 0
     - dropped frames of rail r (status 1, 2 or 3)
   * - 0x140
     - MSG_REBUILT
     - [31:0]
     - ro, cow
     - 0
     - rebuilt messages returned (counted at their start beat)
   * - 0x144
     - MSG_LOST
     - [31:0]
     - ro, cow
     - 0
     - lost messages returned (counted at their lost beat)
   * - 0x148
     - FRAG_DISCARD
     - [31:0]
     - ro, cow
     - 0
     - late, duplicate and older fragments discarded
   * - 0x14C
     - MSG_SENT
     - [31:0]
     - ro, cow
     - 0
     - messages taken from dma_in (counted at beat 47)
   * - 0x150
     - DMA_ERRORS
     - [31:0]
     - ro, cow
     - 0
     - dma_in beats with a misplaced start or end flag
   * - 0x800 + 0x400·bank + 16·p + 4·w
     - COEF
     - [31:0]
     - wo
     - none
     - word w (0 to 3) of the coefficient entry of pattern p (0 to 63) in bank 0 or 1, reads 0

rw fields take each byte whose strobe is set. A write of any data to a cow (clear on write) counter
clears it, whatever the strobes. COEF writes take each byte whose strobe is set and leave the other
bytes of the entry as they were. The coefficient banks are not reset, so software must load a bank
before it sets rx_enable.

Counters are 32 bits, run on core_clk and saturate at 0xFFFFFFFF. Each counts at most one event per
core cycle, and every event source gives at most one. RX_GOOD and RX_BAD count when the tracker pops
the record, so a good frame that is then discarded counts in RX_GOOD and FRAG_DISCARD. MSG_REBUILT
and MSG_LOST count at the second core_clk edge after the dma_out handshake of the start beat of a
message or of its lost beat. MSG_SENT and DMA_ERRORS count at the third core_clk edge after the
dma_in handshake of beat 47 or of the misplaced beat.
FRAG_DISCARD counts every arrival freed through arr_free. In normal operation the two last fragments
of a message arrive after its grant and are discarded, so FRAG_DISCARD grows by up to two per
message.

A counter is cleared at one core_clk edge, the third after the write's handshake edge. An event
counted at that edge is kept, so the counter then reads 1. A read of a counter includes every event
counted up to the first core_clk edge after its handshake edge.

Receive rules
-------------

The tracker has 16 message slots, and the slot of message (e, s) is s[3:0]. A slot holds busy, the
epoch and s[15:4], the bitmap of rails arrived, the buffer slot of each rail, the timer, and the
flags written (descriptor in the RAM), ended and expired. Each slot also keeps the last finished
(epoch, sequence number), which is empty after core reset.

Messages are ordered by epoch, then by sequence number, both in serial-number order. Epoch a is
newer than epoch b when (a − b) mod 256 lies in 1 to 127. Within one epoch, sequence number a is
newer than b when (a − b) mod 65536 lies in 1 to 32767. A message of a newer epoch is newer than
every message of an older one, and two values exactly half the space apart are not ordered. Because
a sender numbers its messages from 0 after its core reset, software must advance the sender's
CTRL.tx_epoch by 1 to 127 after every core reset of the sender and before its first message.

A record with status other than 0 is counted in RX_BAD, popped, and has no other effect. A good
record (e, s) of rail r is judged against its slot:

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - slot
     - record
     - action
   * - busy with (e, s)
     - rail bit r clear
     - join: set the rail bit, keep the buffer slot
   * - busy with (e, s)
     - rail bit r set
     - discard (duplicate)
   * - busy with (e', s')
     - e newer than e'
     - end the message in the slot, the record waits
   * - busy with (e, s')
     - s newer than s'
     - the record waits until the slot is free
   * - busy with (e', s')
     - any other (e, s), which is older or not ordered
     - discard (older message)
   * - free, last finished (e", s")
     - (e, s) not newer than (e", s")
     - discard (late)
   * - free
     - otherwise
     - allocate: busy, (e, s), the rail bit, timer loaded with TIMEOUT, and the descriptor written
       to the RAM

A discarded record is popped, its buffer slot is freed with arr_free and it is counted in
FRAG_DISCARD. A waiting record is not popped, so the records behind it on the same rail wait too.

A busy slot is eligible once its descriptor is written and six or more rails have arrived, its timer
has expired, or it has been ended. A grant with fewer than six rails is lost, whatever made the slot
eligible, so a message ended by a newer epoch is rebuilt when six of its fragments had arrived and
lost otherwise. A sixth arrival and a timer expiry in the same cycle make a complete message. The
tracker loads its grant register only while it is empty, with one eligible slot chosen round robin
from the slot after the last one granted, so two grants are at least two cycles apart. At that edge
the slot becomes free and its (e, s) becomes its last finished. The six lowest-numbered arrived
rails are used and the other two, u1 < u2, give the pattern index. Arrived rails that are not used
are freed with the message's last command (cmd_free with cmd_use = 0).

A record is taken from a rail only while the rail's arrival register is empty, so a rail delivers at
most one good record every two cycles. The record is judged in the cycle after it is taken and acts
in the cycle after that. A judgement made in the cycle in which its slot is allocated or granted is
not used, and the record is judged again in the next cycle. A join that acts in the cycle of the
grant belongs to the granted message. In one cycle, at most one record is discarded and at most one
record allocates a given slot, in both cases the lowest-numbered rail. The other records are judged
again, so those of the new message join it two cycles after its allocation. A grant waits until the
descriptor of its message is written.

The timer of a slot is loaded with TIMEOUT at the allocation and counts down in every cycle in which
it is not paused. The slot becomes eligible when it runs out, and a timer loaded with 0 never runs
out. A write to TIMEOUT therefore applies to messages allocated 4 or more core cycles after the
write's handshake edge, and never to a timer that is already loaded. Every timer pauses while the
grant register holds a grant that has not been taken and while the decode control has no egress
credit. The timer of slot j also pauses while some rail is blocked, has not arrived in slot j, and
has not delivered a good record of the message in slot j or of a newer one. A rail is blocked while
its ctl_full is 1 or its record waits in the tracker. The tracker updates what each rail has
delivered for one slot a cycle, so this pause can last up to 16 cycles longer than its cause. A lost
message is returned no sooner than TIMEOUT core cycles (the value at its allocation) after the
trailer of its first fragment was taken at a rail port.

The last finished records are cleared once the tracker has been idle, with no busy slot and no
record in its arrival registers, for TIMEOUT core cycles. With TIMEOUT 0 they are never cleared. The
idle count is loaded with TIMEOUT in every cycle that is not idle, so a write to TIMEOUT applies
from the next idle period. The system must keep every frame's delay on its link below TIMEOUT, so
that a late fragment reaches the tracker within TIMEOUT core cycles of its message's grant. A
fragment that comes after the records are cleared is taken as a new message and reported lost.

A message whose first fragment reaches the tracker after a newer message of the same slot has been
allocated is discarded without a report, which is a known limit. Every message is therefore reported
exactly once, rebuilt or lost, as long as no rail runs 16 or more messages ahead of another (about
700 ns at the full rate of one message per 61 core cycles), no fragment of an old epoch is still on
its way when the new epoch's message of the same slot arrives, late fragments keep to TIMEOUT as
required above, and no core reset of the receiving block falls between the arrival of its first
fragment and its report or the arrival of its last fragment, whichever is later. That reset drops
without a report the messages whose fragments arrived before it and that are not yet returned, and
the fragments that arrive after it start new messages.

The decode control takes a grant at the edge after it has issued the last command of the previous
one, or at the edge after the grant register loads when it is idle (edge 1 of the latency table). At
that edge it samples CTRL.active_bank, and at the next edge it reads the message's coefficient entry
once, for all its rows. For a rebuilt message it issues the 32 row commands in order, at most one a
cycle and each only with an egress credit, with cmd_free on row 31. For a lost message it issues one
command with cmd_use = 0 and cmd_free on every rail that holds a slot, and the egress returns the
lost beat.

Transmit rules
--------------

The ingress gives each message a sequence number, 0 after core reset and one more for each message
(16 bits, wrapping), and takes CTRL.tx_epoch and dma_in_desc at beat 0. The encoder starts the
oldest completely written message when every rail whose TX_DISABLE bit is 0 at that edge holds a
credit. It then sends the 32 rows of the message to those rails and nothing to the disabled rails, so
it never stops within a message. A rail disabled or re-enabled during a message changes at the next
message.

While a rail's transmit reset is asserted, its framer discards each fragment as soon as all its 32
rows are written and returns the credit, so the other rails keep moving. After the reset ends, the
framer sends the next fragment that is completely written, so a frame always carries one whole
fragment. The discard and pointer logic is reset by core_rst_n, not by the rail reset.

Resets
------

Each reset input is asserted asynchronously. Its release is synchronized in every domain that it
resets by a three-stage synchronizer. Every reset needs the clocks of the domains that it resets
running while it is asserted, which are core_clk and all sixteen rail clocks for core_rst_n and the
rail's clock for a rail reset. cfg_clk is made from core_clk inside the block. A rail's clocks may
stop while no reset is asserted. That rail then stalls and the other rails go on, on transmit once
the rail's TX_DISABLE bit is set, because the encoder starts a message only when every enabled rail
holds a credit.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - reset
     - minimum length
     - reason
   * - core_rst_n
     - 32 core_clk cycles and 16 cycles of every rail clock
     - every domain's synchronizer fills with the asserted state and every flop with a synchronous
       reset sees it, in core_clk, cfg_clk and all sixteen rail clocks, while both ends of each
       crossing are held together long enough for the two-stage pointer and toggle synchronizers to
       clear
   * - rail_rx_rst_n[r]
     - 4 rail_rx_clk[r] cycles
     - the three-stage synchronizer fills and the framer sees one edge of its reset
   * - rail_tx_rst_n[r]
     - 4 rail_tx_clk[r] cycles
     - as for the receive reset

Effect of each reset (a dash means no effect):

.. list-table::
   :header-rows: 1
   :widths: 26 38 18 18

   * - state
     - core_rst_n
     - rail_rx_rst_n[r]
     - rail_tx_rst_n[r]
   * - fragment buffer contents
     - kept
     - kept
     - \-
   * - fragment buffer slots (fill and free toggles)
     - all free, the framer holds none
     - kept, the framer keeps the slot it holds
     - \-
   * - receive framer (state, beat count, CRC)
     - idle, frame in progress dropped without a record
     - the same for rail r
     - \-
   * - arrival FIFO
     - empty, queued records lost
     - kept, queued records delivered
     - \-
   * - decode slice pipeline
     - empty
     - \-
     - \-
   * - transmit buffer contents
     - kept
     - \-
     - kept
   * - transmit fragment counts, header register
     - empty
     - \-
     - kept, whole fragments discarded during reset
   * - transmit framer
     - idle, frame in progress abandoned
     - \-
     - the same for rail r
   * - transmit credits in the top
     - 2 per rail
     - \-
     - returned for each discarded fragment
   * - stripe buffer and ingress
     - empty, a message in progress on dma_in dropped, sequence number 0
     - \-
     - \-
   * - tracker slots, timers, last finished
     - all free, timers 0, no last finished
     - \-
     - \-
   * - descriptor RAM
     - kept, rewritten before use
     - \-
     - \-
   * - grant register, decode control
     - empty, idle
     - \-
     - \-
   * - egress FIFO and gearbox
     - empty, a message partly returned ends without its end beat, 8 credits
     - \-
     - \-
   * - coefficient banks
     - kept, a COEF write not yet in the RAM is lost
     - \-
     - \-
   * - control registers
     - reset values
     - \-
     - \-
   * - counters
     - 0
     - kept
     - kept
   * - AXI4-Lite transaction in progress
     - dropped, no response
     - \-
     - \-
   * - ctl_full
     - 0
     - \-
     - \-
   * - port handshake outputs
     - every ready and valid output low
     - rail_rx_ready[r] low
     - rail_tx_valid[r] low

No port accepts a transfer while the logic behind it is in reset. Every ready and valid output of a
domain is low after the first edge of its clock at which the reset input is low, and stays low until
the logic behind it leaves reset. The top's own ports (dma_in, dma_out and the AXI4-Lite channels)
lower them as soon as core_rst_n falls. A transfer at an edge at which the reset input is low is
dropped.
After the reset input rises, the synchronizer releases at the third edge (or the fourth if its first
stage resolves late). The units of the top take their reset through one more register (Upolu-ECTE
specification, section Resets), so the top's own ports open one edge later than the rail ports.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - ports
     - clock counted
     - first transfer offered in the first cycle after the reset ends
   * - rail_rx, rail_tx
     - the rail's clock
     - taken at the fifth or sixth edge
   * - dma_in, dma_out
     - core_clk
     - taken at the sixth or seventh edge
   * - AXI4-Lite channels
     - cfg_clk_out
     - taken at the sixth or seventh edge

In functional mode cfg_clk_out rises on every other core_clk edge, through a core reset too, and no
two of its rising edges are closer than 1418.4 ps. At the core_clk edge after the core synchronizer
releases (the fourth or fifth after core_rst_n rises) the divider's phase is set, so cfg_clk_out next
rises at the sixth or seventh core_clk edge and on every other edge from there. The cfg cycle that
ends there lasts two or three core cycles. In a four-state simulation cfg_clk_out is unknown until
the top's units leave reset, and every other control output is known from the release of core_rst_n.
rail_rx_ready also stays low after core reset until software sets rx_enable.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - requests
     - outcome
   * - AXI write and read of the same register taken at one edge A
     - the read returns the old value, because it samples at A+1, the edge at which the write takes
       effect
   * - read and clear of a counter taken at one edge A
     - the read returns the count up to the first core_clk edge after A, and the clear acts at the
       third. An event counted at the second core_clk edge after A is in neither, so it is lost
   * - counter clear and increment at one core_clk edge
     - the increment is kept and the counter becomes 1
   * - AXI write address without write data, or data without address
     - neither is taken until both are valid
   * - COEF write to the active bank during a decode
     - a message uses the entry as it stands at its single read, the edge after its grant is taken.
       A word written to the RAM before that edge is used, a later one is not, so all rows of one
       message use the same coefficients. Because an entry is loaded by four writes, a message read
       between them uses old and new words together and is rebuilt wrongly with good status. At the
       read edge itself the SRAM model returns the old word, and the macro's outcome is not
       characterized
   * - COEF write to the inactive bank
     - no effect on any decode
   * - bank switch and a grant
     - the new active_bank holds from the edge A+1 after the CTRL write's handshake. A grant taken
       at A+1 or earlier uses the old bank, a grant taken later the new one. With the egress empty
       and dma_out_ready high, a grant is taken 10 core cycles before its beat 0 is on dma_out
   * - rewrite of the bank that was just switched off
     - safe from the B response of the switch, because every message taken with the old bank has
       read its entry by then
   * - several good records for one tracker slot, a record and a grant of the same slot, or a sixth
       arrival and a timer expiry, in one cycle
     - as section Receive rules gives them
   * - several eligible slots
     - one grant at a time, round robin. Messages return in grant order
   * - free and fill of the same buffer slot
     - they cannot meet: the rail side fills a slot only after its free has crossed, and the core
       side frees only slots handed over to it
   * - cmd_free and arr_free in one cycle
     - both slots are freed. Freeing one slot twice in a cycle is not allowed
   * - a credit returned in the cycle in which a fragment starts
     - the counter is unchanged
   * - egress credit returned in the cycle in which a row is issued
     - the credit count is unchanged
   * - dma_in start flag inside a message
     - counted in DMA_ERRORS, the beat is taken as the next beat of the message in progress and
       its descriptor is ignored
   * - dma_in end flag before beat 47
     - counted in DMA_ERRORS, the message continues to 48 beats
   * - TX_DISABLE write during a message
     - takes effect at the next message the encoder starts
   * - rx_enable cleared within a frame
     - the frame stops and resumes when rx_enable is set again, nothing is lost
   * - rail_rx start flag inside a frame, or beats before a start
     - they belong to the frame that ends at the next end beat, which is dropped with status 2
   * - rail receive reset at the trailer beat
     - the beat is not taken, no record is made, the framer keeps its slot
   * - rail transmit reset within a frame
     - the frame ends without trailer, the fragment is released with a credit, the next frame
       starts at the next whole fragment
