First placement of both levels
==============================

Both levels were placed with timing-driven global placement on the designed floorplans (flow
target ``place-LEVEL``; setup at SS with ideal clocks, 5% derate and the locked uncertainty, from
``build/LEVEL/placed_timing.txt``).

Partition
---------

The first outline, 120.96 x 75.6 um, was sized so that the cells filled 62% of the rows outside
the SRAM band. Measured as the specification defines it, over the core less the SRAMs, the placed
cells came to 54.4%. The width is set by the band (12 x 8.36 um SRAMs, six 2.4 um pin channels and
five 0.5 um gaps, 117.2 um), so the fix is the height: the core is now sized so that the placed
cells, which grew 9% in placement repair, are 62% of the core less the SRAMs.

.. list-table::
   :header-rows: 1

   * - run
     - die (um)
     - utilization, core less SRAMs
     - utilization of the rows
     - core_clk WNS (ps)
     - rail_rx / rail_tx WNS (ps)
   * - first outline (commit 00aaa69)
     - 120.96 x 75.60
     - 54.4%
     - 67.6%
     - +168
     - +359 / +259
   * - resized (commit 34da068)
     - 120.96 x 69.12
     - 63.0%
     - 81.5%
     - +134
     - +300 / +237

The worst core paths are the decode slice's products (10 cells) and the arrival pointer
synchronizer to the record register.

Top
---

The top placed at 631.3 x 282.2 um with 182,753 cells and missed core_clk by 403 ps (TNS -98.4 ns
over 1,216 endpoints). The tracker loop missed by 189 ps (25 cells, six of them buffers), because the
placer spread the tracker along the spine. The failing paths were read one by one.

.. list-table::
   :header-rows: 1

   * - path
     - slack (ps)
     - cause
   * - host ingress write phase to the stripe buffer's write data
     - -403
     - one register selects 512 multiplexers across a 269 um SRAM column (45 cells, mostly buffers)
   * - tracker descriptor RAM to the descriptor register
     - -328
     - the readers are placed far from the RAM
   * - rail 3 arrival record to the tracker's arrival register
     - -250
     - long wire, the tracker spread over the spine
   * - host egress phase to the dma_out data register
     - -198
     - select fan-out
   * - receive enable (cfg_clk) to the partitions
     - -182
     - about 450 um in one cycle
   * - dma_out_ready port to the egress count and read select
     - -147
     - port input straight into logic

These are RTL structure, so they are fixed in the RTL (replicated selects, register slices on the
arrival path, a pipeline register per spine column for static control, skid buffers on the DMA
ports), not by settings. A region at the east end of the spine for the tracker and decode control
was tried and removed: the placer's repair buffers join no region and were pushed out of it, and
the loop came out at -2,066 ps.
