Top reset distribution and pipelining
=====================================

After the placement clusters (run record Top placement timing) the top still missed setup after
placement, at SS with ideal clocks, 5% derate and the locked uncertainty, on four kinds of path.
The figures below come from ``build/ecte_top/placed_timing.txt`` and from path reports read on the
placed database of each run. The run on the committed RTL and scripts reproduced the figures of
commit ea00f7e exactly.

::

  core_clk  -85.3  21  u_clock_reset.u_core_reset.stage[2]/QN -> u_csr.event_pending[10]/D
  cfg_clk  -113.7  18  u_clock_reset.u_cfg_reset.stage[2]/QN -> u_coef_table.u_coef_high.u_ram/wen_in
  core_clk  -57.8  21  u_host_egress.slice_empty[3]/QN -> u_host_egress.beat_data[209]/D
  core_clk  -43.5  19  u_csr.event_pending[0]/QN -> u_csr.counter[0][24]/D
  core_clk  -40.4  14  u_stripe_buffer.gen_ram[18].u_ram.u_ram/rdata_out[4]
                       -> u_parity_encoder.gen_rail[7].gen_stage[0].word[132]/D

Resets
------

Both synchronizers stood midway along the spine and their outputs reached every unit in one cycle,
through a buffer tree of 15 to 20 cells over about 300 um. Each unit now takes its reset from a
register of its own that copies its domain's synchronizer, one register deep for every unit, so the
units of a domain still enter and leave reset at the same edge. The cfg synchronizer now runs on
cfg_clk like its copies, and the clock gate is held open by the core synchronizer, because a cfg copy
next to a core_clk synchronizer was taken for a synchronizer stage by the scan stitch step (see
Open). Stages that only
pass a valid along the spine (encoder row valids and credit returns, decode command valids and flags,
the spine's stage valids) lost their reset, because no copy reaches all four columns in one cycle.
Their inputs are low from the first edge of a reset and they are clear after four edges.

A copy falls one edge after its synchronizer, and the testbench, like the specification, allows a
transfer only at the first edge of a reset. The ready and valid outputs of the top's ports are
therefore masked by two port synchronizers beside the ports (core_clk for DMA, cfg_clk for AXI4-Lite),
which fall with core_rst_n and release before any unit can act. A first version masked them with the
unit's copy, which put a 300 um reset path on the dma_out_valid port budget (-24 ps), and the first
port synchronizer ran on core_clk for the AXI4-Lite ports too, which left them +5.5 ps. The ingress
assertion that the ready flop falls only at beat 0 read the masked port output and failed in the
sign-off core reset run, so it now reads the flop.

The copies of the head's units are pinned east of the stripe buffer at mid height. Left free, the
egress copy followed the port registers to the west edge, 290 um from the synchronizer (-40 ps).

Egress, counters and parity
---------------------------

The head multiplexer now takes a registered one-hot source per 32-bit slice, the FIFO entry or the
incoming row, so no gate stands between select and multiplexer. The select copies are pinned beside
the column 0 registers of their slice, which draws the multiplexer and the row FIFO there. Moving
them onto their multiplexer cells after global placement was tried twice and failed both times (-284
and -257 ps), because the placer had built the other end of their paths for the old positions. The
gearbox beat registers were stood east of the stripe buffer (run 3, which crowded the strip between
the SRAMs and the partitions), next to its west side (runs 7 to 11) and halfway to the spine's height
(run 12). None of these helped, and they are back beside the port.

Each counter is two 16-bit halves, and the carry into the high half is a registered flag that the
low half is all ones, so reads stay exact and show no lag. The counter event registers have no reset.
Each event is registered twice, once for each half, and the tracker's events are pinned at two
fifths of the way from the west edge, since the second step also holds the increment. Unpinned,
they landed beside the counters, 520 um from the tracker (-163 ps).

The parity words were computed from the stripe SRAM's read data in the cycle of the read. They are
now computed from stage 0 of the data rails into stage 1 of rails 6 and 7, which sit in columns 2
and 3, so the transmit latency is unchanged and 512 flops are gone.

The decode control drove column 0's command valid from a register pinned at the east end (+30 ps in
the first run, -97 ps after an unrelated change). The command valids now have a chain of their own
that travels west with the row, as the row number already did.

Results
-------

Every run below is the full top flow (``make place-ecte_top``) on the routed partition views. Each
row adds its change to the row above, except where a change is named as undone.

.. list-table::
   :header-rows: 1
   :widths: 52 12 12 10 14

   * - run
     - core_clk WNS (ps)
     - TNS (ps)
     - endpoints
     - cfg_clk WNS (ps)
   * - committed RTL and scripts (commit ea00f7e)
     - -85.3
     - -1,254
     - 78
     - -113.7
   * - 1: reset copies, counter halves, one-hot egress selects
     - -100.9
     - -1,132
     - 45
     - -187.6
   * - 2: valid stages without reset, coefficient copies pinned east, selects moved after placement
     - -284.5
     - -34,377
     - 510
     - +120.9
   * - 3: move undone, parity from stage 0, counter events pinned, beat registers east of the SRAMs
     - -182.6
     - -6,657
     - 103
     - +115.6
   * - 4: beat registers back at the port
     - -70.1
     - -289
     - 12
     - +232.4
   * - 5: egress selects pinned beside the column 0 registers
     - -33.7
     - -313
     - 23
     - +181.9
   * - 6: active-bank register pinned east (unplaced by the scan stitch step)
     - -1,553.1
     - -5,949
     - 72
     - -5.5
   * - 7: pin undone, spine valids without reset, beat registers next to the SRAMs
     - -40.7
     - -806
     - 35
     - -430.6
   * - 8: cfg synchronizer on cfg_clk, head copies pinned
     - -121.9
     - -4,720
     - 205
     - +106.5
   * - 9: port synchronizer, tracker events indexed right, per-rail encoder valids
     - -60.0
     - -381
     - 23
     - +21.0
   * - 10: AXI4-Lite port synchronizer on cfg_clk, selects moved after placement
     - -257.4
     - -47,654
     - 672
     - +120.4
   * - 11: move undone
     - -75.8
     - -1,291
     - 53
     - +121.1
   * - 12: beat registers halfway to the spine's height
     - -85.7
     - -3,527
     - 252
     - +131.4
   * - 13: beat registers back at the port (final)
     - -44.4
     - -1,130
     - 121
     - +133.1

Runs 1 and 7 lost their cfg copies to the scan stitch step (see Open). In run 13 cfg_clk_out has
+593.6 ps. Its worst core_clk paths, from ``build/ecte_top/placed_timing.txt`` and a path report::

  core_clk  -44.4  17  u_host_egress.slice_source[429]/QN -> u_host_egress.beat_desc[52]/D
  core_clk  -34.8  17  u_host_egress.slice_source[60]/QN -> u_host_egress.beat_data[213]/D
  core_clk  -14.3  21  u_host_egress.ready_late/QN -> u_host_egress.slice_source[71]/D
  core_clk   -6.7  13  u_parity_encoder.data_word[719]/QN -> u_parity_encoder.gen_rail[6].gen_stage[1].word[207]/D
  core_clk   -5.9  19  u_tracker.slot_arrived[68]/QN -> u_tracker.grant_seq[10]/D

No reset path is left among the 121 failing endpoints. One counter path misses by 1.0 ps, two
paths of the tracker loop by up to 5.9 ps, one parity path by 6.7 ps, and the other 117 end in the
egress. Synthesis went from 90,885 cells and 35,590 flops to 90,162 and 35,385.

The testbench passes all eleven runs with the changes in the four-state simulator (``make bench``)
and all 30 items of the sign-off bench check in the two-state one (``signoff run
signoff/ecte_top.toml --only bench``), and ``make fourstate`` and ``make floorplan-check-ecte_top``
pass, with ``FIGURE
rebuild_bytes_per_cycle 42.67``. ``FIGURE grant_latency_cycles`` went from 23 to 24 at seeds 1 to 4.
That figure counts from the rail edge that took the sixth trailer. A probe of the workload run
showed the same 3 cycles from the last arrival record to the grant and the same 11 from the grant to
beat 0 in both versions, so the extra cycle is the phase of the rail clocks against core_clk, which
moved with the later reset release. The RTL assertions of the 12-cycle bound held in every run.

Open
----

core_clk misses the -35 ps aim by 9.4 ps. The worst paths left are the egress head to the beat
registers, which cross the stripe buffer in the cycle in which the head is chosen, and the egress
control from the port-side ready register to the select copies beside the row FIFO. Both cross the
head in one cycle, and they moved by up to 40 ps between runs with unrelated changes (runs 5, 9, 11
and 13). The parity words into stage 1 of rails 6 and 7 moved between -7 and -60 ps.

The scan stitch step recreates, without its placement, every scan cell whose data comes through at
most three buffers from a register of another clock, taking it for a synchronizer's first stage.
Cells recreated so are legalized at the die's south-west corner. This hit the cfg copies while the
cfg synchronizer ran on core_clk, and hits ``u_decode_ctrl.coef_raddr[6]`` (from the cfg register
active_bank) when the two stand close together (-1,553 ps in one run). active_bank to
``coef_raddr[6]`` crosses the die in one core cycle and ranged from +30 to -70 ps.

The split counter was proved equal to the 32-bit one, with clear and saturation, by k-induction in
a private miter (smtbmc with z3), which reported a flipped all-ones test as unproved. That miter is
not part of the repository. Only placement was run. Routed timing, hold at FF, equivalence of the
netlist, the mutants and sign-off beyond the testbench were not run on these changes.
