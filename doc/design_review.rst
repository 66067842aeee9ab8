Upolu-ECTE design review
========================

The plan was reviewed before design work by reviewers who had only the requirements and the plan.
Each case below was worked through the plan step by step and fails as stated. R1 to R13 come from
the first reading. R14 to R19 come from a second reading of the corrected plan, and every one of
them held. The plan was changed as given in the fix column, and the Specification and the Interface
document state the result.

The testbench runs are named by their plusarg. All eleven passed in the sign-off command's
bench check at commit 8d529f4, at both levels, and in the simulator's four-state runs. make model
runs the Murphi models of the tracker's message rules and of its one-cycle pipeline, which pass
and which still give each earlier rule's counterexample. The layout rows name the run record that
covers them.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 20 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - At C = 32 with two-loss traffic the host takes beat 0 and then holds dma_out_ready low for 10
       cycles. Nine rows are already on their way to an egress that holds about one, so rows are
       overwritten. A one-cycle stall cannot reach four spine stages and eight partitions' SRAM
       reads in 709 ps.
     - serious
     - 8-row egress FIFO, bypassed when empty, with credits to the decode control, which issues a
       row only with a credit. The top's estimate rises to about 53,000 cells.
     - test=backpressure (dma_out_ready at 50% and low for 1 to 200 cycles, two-loss traffic, every
       beat against the model), and test=workload (drain figure)
     - passes
   * - R2
     - At C = 16 with d4 and d5 lost, beat 1 needs the first two words of row 1 and leaves at edge
       14. At C = 8 it leaves at edge 18.
     - serious
     - C = 32, or C = 16 with the fragment RAM address and product registers merged. C = 8 is
       excluded. Only C = 32 is implemented.
     - RTL assertion of the 12-cycle bound, and test=patterns (grant to first rebuilt word with d4
       and d5 lost)
     - passes
   * - R3
     - The transmit buffer held only data rows and the receive side stored only data beats, so the
       header's sequence number and descriptor had no source and dma_out_desc was undefined.
     - serious
     - Two-entry header register beside each transmit buffer, written with row 0 under the same
       credit. The arrival record carries the descriptor, which the tracker writes to its 256x32 RAM
       at the first arrival and reads at the grant.
     - test=transmit (every rail's header beat), and test=workload (every dma_out_desc), with a
       distinct descriptor and sequence number per message
     - passes
   * - R4
     - After core reset the coefficient RAMs hold unknown values, and a frame offered at once is
       rebuilt from them with good status. Rewriting a 128-bit entry by four writes can also meet a
       grant half way.
     - serious
     - rx_enable, reset 0, holds every rail_rx_ready low. Two coefficient banks, the active bank
       sampled at each grant, software writes only the inactive one. The outcome of a write to the
       active bank is specified, and a message reads its entry once, at its grant.
     - four-state reset simulation with a frame offered in the first cycle after core reset,
       test=control (frames offered from time zero and refused before rx_enable), and test=registers
       (each inactive bank rewritten during traffic and switched, against the model)
     - passes
   * - R5
     - A rail receive reset with records queued moved the FIFO write pointer back, so the core read
       ghost records, slots were reused or lost, and after eight resets no slot was left. A core
       reset alone let the rail port take beats for 2 to 3 rail cycles into logic in reset.
     - serious
     - Crossing state (pointers, slot toggles, credits) on core_rst_n only, on both sides. A rail
       reset resets only its framer, which keeps its slot. Every handshake flop is low from the
       first edge of any reset behind its port (synchronously cleared since R17).
     - test=rx_reset, test=tx_reset and test=core_reset (each reset alone at every rail cycle of a frame and of an arrival push with
       records queued, 100 times: no ghost record, no slot written twice, all eight slots usable, no
       beat taken in reset)
     - passes
   * - R6
     - Transmit reset of rail 5 at beat 12 of message M, released at row 19 of M+6: the framer sent
       rows of M+6 followed by stale rows of M under a valid CRC, and the far end used them.
     - serious
     - Transmit pointers and credits on core_rst_n only. The transmit reset resets the framer, whole
       fragments are discarded during it, and the header is written with row 0 (see R16).
     - test=rx_reset, test=tx_reset and test=core_reset (transmit reset at each beat, released at each row of a later message, a
       reference receiver checks that every frame is one whole fragment of the message its header
       names)
     - passes
   * - R7
     - A rail receive reset 30 ps before a rail clock edge during a write to slot 5 clears the write
       enable and address flops at different times inside the SRAM's 50 ps window, and a complete
       fragment in slot 4 is overwritten.
     - serious
     - Synchronous reset everywhere but in synchronizers. Flops that drive SRAM address, data and
       mask have no reset, and the enables are forced low in reset.
     - floorplan check (every asynchronously cleared flop is a synchronizer flop), and test=rx_reset, test=tx_reset and test=core_reset
       (reset at every cycle of a write)
     - passes
   * - R8
     - A MAC whose link is down holds rail_tx_ready[6] low without a reset. Partition 6's buffer
       fills, the encoder waits for its credit and all eight rails stop.
     - minor
     - Per-rail transmit disable. The encoder skips the rail from the next message (see R15).
     - test=transmit (rail_tx_ready[6] low for about 1.3 us with the disable set, shorter than the
       case's 10 us to keep the run short: the other rails keep sending and the far end rebuilds
       every message)
     - passes
   * - R9
     - 30,000 cells of 0.115 to 0.14 um² (3,450 to 4,260 um²) leave a 125 x 95 um partition 40 to
       49% utilized against 62%, and the die width did not add up.
     - serious
     - Outline from the trial synthesis: cell area over 0.62 plus the SRAM band with its halos and
       pin channels, with the derivation in the Specification (section Floorplan). Channels 10 um.
     - trial synthesis and placement of ecte_rail, and the floorplan check (cell area over the core
       less the SRAMs)
     - 63.0% of the core less the SRAMs after placement and 66.7% routed (run records First placement of both levels and Partition through routing)
   * - R10
     - The kit's SRAM Liberty counts 1.345 pJ per clock edge (about 3.8 mW per clock pin of a 128x64
       on core_clk), and the sign-off command adds the specified SRAM power on top, so the IR counts
       each SRAM two to four times.
     - serious
     - Run-time copies of the SRAM views without internal power, so the IR rests on 1.8, 1.0 and 1.4
       mW.
     - sign-off power and ir checks of both levels, with the power of each SRAM read from the
       instance list
     - partition done: IR 0.74% (5.17 mV, VSS) in the whole sign-off run of commit 6f3b457, with every SRAM
       at its specified power; on the routed top of commit 9d33d79 the sign-off command's power check passes,
       and on feed points that follow the grid's M9 straps its IR check reads VDD 4.32% (30.3 mV), over
       the limit (run record Top sign-off run). With M8 and M9 made denser (commit 18620e3) the top reads
       VDD 1.89% (13.2 mV) and VSS 2.03% (14.2 mV), still over the top's 1.2% (run record Top power grid).
       With bumps alternating along each column and the SRAM clock buffers on supply straps, a routed
       layout of the tree of commit d8cdad4 read VDD 1.50% (10.5 mV); its grid lacked the VSS straps on
       M9, so VSS was not read; that plan was withdrawn (run record Top feed points and clock branches)
   * - R11
     - A partition's core-domain logic lies in the band without M6 and was fed from M5 only: 3 to 5
       mW over 125 x 31 um drop 4.6 to 7.7 mV, above the partition's share.
     - serious
     - M6 straps through the band at a wider pitch. IR shared as 0.8% in a partition and 1.2% at the
       top.
     - ir check of ecte_rail on the workload's activity, with the drop read over the band
     - open: the partition's whole drop is 0.71%, the drop over the band was not read apart
   * - R12
     - With the router's derating of a quarter, M4 and M6 give 27 tracks per um, not 30, and the
       band 742 tracks, so an 85 um spine serves 3,066 tracks for 3,600 signals before its own
       cells.
     - serious
     - Spine sized from the east-west signal count and the derated tracks (130 um in the
       Specification, section Floorplan), the split between band and spine set from the congestion
       map.
     - global route of ecte_top, with the overflow read at the head's east edge
     - confirmed at the global route of commit 240d031, where the head held most of the 24,136 tracks
       over capacity, over the SRAM columns (run record Top clock tree and routing). With the stripe
       buffer split around a corridor and the row FIFO west of it (commit d2a4ed6) 3,114 tracks are
       over (run record Top head floorplan); with the strip east of the stripe buffer widened to 22.5 um
       (commit 80962b0) 1,880 are over, none at the head's east edge, and detailed routing is clean
       (run record Top route closure). Met
   * - R13
     - The tracker's loop is about 760 ps at SS in RVT against 709 ps, and an offset cannot help a
       loop that starts and ends on the same registers.
     - minor
     - Slot state and grant in separate registers, arrival records registered beside the tracker,
       LVT base with SLVT cells where the loop needs them (within 25%), no scheduled offset.
     - placed timing of the tracker at SS in the trial run of ecte_top
     - the loop misses by 5.9 ps after placement with ideal clocks at commit dcb2087, and every path of the top
       meets setup (+4.7 ps) after the clock tree stage's repair at commit 240d031, with placement parasitics (run records Top
       reset distribution and pipelining, Top clock tree and routing); on the extracted route of commit
       7e84be3 every core_clk path meets setup (+3.6 ps in the final report, +4.2 ps flat with the
       partitions), run record Top route closure; open until the top is signed off
   * - R14
     - After a sender's core reset its sequence numbers restart at 0. A receiver slot that holds
       five fragments of the old message 0 takes one fragment of the new message 0 and rebuilds a
       mix with good status.
     - serious
     - Sender epoch in the header (CTRL.tx_epoch, advanced by 1 to 127 by software after each core
       reset). The tracker orders (epoch, sequence number) in serial-number order; a fragment of a
       newer epoch ends the slot's partial message, one of an older epoch is discarded.
     - test=review (sender core reset in mid-traffic with a new epoch), test=protocol (older
       epoch's fragments after the new epoch's message), and make model
     - passes
   * - R15
     - A stalled transmit rail whose buffer filled in the middle of a message kept the other rails
       stopped after its disable was set, because the encoder waited for that rail's credit and the
       message boundary never came.
     - serious
     - A message starts only when every enabled rail has room for a whole fragment, and a disabled
       rail is skipped from the next message boundary, so the encoder never stops within a message.
     - test=transmit (rail stalled in mid-message, disable set, the other rails continue)
     - passes
   * - R16
     - A transmit reset could move the read pointer to the next fragment boundary past the write
       pointer, and the framer then sent a frame that mixed two messages.
     - serious
     - The framer starts only whole written fragments. During a rail reset, and after it up to the
       next fragment boundary, whole fragments are discarded. The pointer logic runs on the core
       reset.
     - test=rx_reset, test=tx_reset, test=core_reset and test=transmit (reference receiver on every rail)
     - passes
   * - R17
     - Handshake flops cleared asynchronously by a reset could change inside the setup window of
       live logic behind them, such as the crossing state that a rail reset does not reset.
     - serious
     - Handshake flops are cleared synchronously, together with their domain's logic, from the
       synchronized reset. Only synchronizer flops are cleared asynchronously.
     - floorplan check (asynchronously cleared flops), and test=rx_reset, test=tx_reset and test=core_reset
     - passes
   * - R18
     - The plan had no rule for fragments that arrive after the grant, so the two last fragments of
       every message would allocate their slot again as a new message that later times out.
     - serious
     - The slot is freed at the grant and keeps the last finished epoch and sequence number. Later
       fragments of that message are discarded and counted in FRAG_DISCARD.
     - test=review (late and duplicate fragments), test=protocol (fragments after their message's
       grant, and of an older epoch), and make model
     - passes
   * - R19
     - Message timers ran while the block itself held messages back, so intact messages were
       returned lost.
     - serious
     - Timers pause while a granted message waits and while the egress has no credit. For a rail
       that is blocked (all eight buffer slots held, or its arrival waiting in the tracker) a slot's
       timer pauses only if that rail has neither arrived in the slot nor delivered this message or
       a newer one, which the models showed is needed to avoid a deadlock with dead rails.
     - test=backpressure (short TIMEOUT with dma_out_ready held low: no intact message returned
       lost), test=protocol (fragment refused by a full rail or queued behind a waiting arrival),
       and make model
     - passes

The head's floorplan was changed after the first global route of ecte_top (run record Top head
floorplan). The change was read again the same way, with only the requirements, the plan and the change
at hand, and R20 to R23 come from that reading.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 20 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R20
     - A lost row carries its descriptor in row bits 1473 to 1535, whose FIFO tiles lie at the north end
       of the head, while dma_out_desc and its beat register lie at the south end of the host output
       ports. The bypass from the column-0 row register through those tiles to the beat register is 348
       to 566 um in one cycle, estimated at 0 to -89 ps at SS, and no register can be added without
       breaking the 12-cycle bound.
     - serious
     - Repair buffers the path in the clock tree stage. Moving the descriptor ports to the north end was
       tried together with a wider pin channel, and that run routed worse, so the ports stay.
     - timing of u_host_egress beat_desc at SS after the clock tree stage, and extracted timing
     - met on the extracted route of commit 7e84be3 (worst path of the top +3.6 ps at SS, run record Top
       route closure)
   * - R21
     - The row path from the column-0 registers to the FIFO entries is up to 381 um, and the bypass to the
       beat register up to 520 um, not the 220 um assumed.
     - serious
     - none beyond repair; the placed top shows the bypass as its worst path
     - placed timing of ecte_top and the clock tree stage's repair
     - placed -114.5 ps (u_spine_reduce.row_data to u_host_egress.beat_data, ideal clocks) at commit
       80962b0, met after the clock tree stage's repair (+9.6 ps) and on the extracted route of commit
       7e84be3 (+3.6 ps), run record Top route closure
   * - R22
     - The FIFO tiles go up the head in order of the row bit modulo 512 while the output bits go up the
       edge in index order, so a beat bit can lie up to 136 um above or below its tiles.
     - minor
     - output bits j and j + 512 side by side on the edge; tried in the same run as R20's ports and not
       kept
     - placed timing of the egress read paths
     - open
   * - R23
     - core_clk and the AXI4-Lite ports stand just above the host outputs, not at the middle of the edge,
       and their input registers share rows with the host output registers where hold buffers are
       packed.
     - minor
     - none needed; the pin order is as the floorplan script writes it
     - hold at FF after the clock tree stage's repair
     - met, +8.1 ps at FF on the extracted route of commit 7e84be3 (run record Top route closure)
   * - R24
     - core_rst_n falls between two core_clk edges. The gate enable is held at 1 while the core
       synchronizer is asserted, so cfg_clk and cfg_clk_out rise at every core_clk edge from then
       until the synchronizer releases, about 35 edges 709.2 ps apart for a reset of the minimum
       length, while the AXI4-Lite master runs on cfg_clk_out and the cfg reset copy is timed over a
       whole cfg period.
     - serious
     - the divider toggles at every core_clk edge in reset or not, and its phase is set to 0 once at
       the release (commit 4c6144b)
     - ``+test=cfg_clock`` and ``+test=core_reset``, every interval of cfg_clk_out across each reset
     - met, both fail on the earlier RTL (run record Top configuration clock through a core reset)

Two weaknesses found later by reasoning have no fix. They are stated in the Specification, section
Known limitations.

.. list-table::
   :header-rows: 1
   :widths: 5 45 8 30 12

   * - id
     - failing case
     - severity
     - reason for no fix
     - status
   * - W1
     - A message whose first fragment reaches its tracker slot after a newer message of the same
       slot is discarded without a report, so every message is reported exactly once only while the
       rails' skew stays under 16 messages (about 700 ns at line rate).
     - minor
     - one last finished record per slot, because a longer history costs flops in the one-cycle loop
     - open
   * - W2
     - After a sender's core reset, a single fragment of the old epoch still in flight can end a
       partial message of its slot as above, so that message is not reported.
     - minor
     - the same single record per slot
     - open
