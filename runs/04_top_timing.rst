Top placement timing
====================

The top's misses after the first placement were read path by path (run record First placement of
both levels) and fixed first in the RTL, then in the placement scripts. Setup at SS with ideal
clocks, 5% derate and the locked uncertainty, from ``build/ecte_top/placed_timing.txt``.

RTL
---

Each of the 24 stripe-buffer SRAMs got its own registered half-select, the DMA input beat is captured
before any decision, the egress was rebuilt around a beat register with a one-beat skid at the port
and selects copied per 64-bit slice, the receive enable is piped through one register per spine
column, and every arrival path got two register slices (equal on every rail, since a rail whose
record arrives after its message's grant is correctly discarded as late, which the reset test
exposed with unequal slices). Beat 0 still leaves at edge 11 and beat 1 at edge 12. The top's own
cells rose from 89,233 to about 91,000 and its flops from 32,990 to 35,590.

On the first outline this took the top from -403.3 ps (TNS -98.4 ns, 1,216 endpoints) to -209.7 ps
(-8.9 ns, 214 endpoints). The shorter partition then left the head's stripe column 1 um short of
the die, and the top's die is now at least as tall as that column.

Placement
---------

The placer put the decode control in the die's south-west corner, 450 um from the coefficient RAMs
at the east end (-539.1 ps on the coefficient read address), and the egress selects east of the
stripe SRAM wall, away from the DMA ports. Registers are now pinned before global placement where
the floorplan puts their logic: the decode control, coefficient table and second arrival slices in a
strip west of the east-end RAMs, each spine stage at its column, the egress skid, select and beat
registers beside the dma_out bits, registers fed straight from input ports beside those ports, and
the reset synchronizers midway along the spine. Pinning the tracker's own registers in rows made its
one-cycle loop worse (-200 ps), so they are left free and drawn east by their pinned neighbours.

.. list-table::
   :header-rows: 1

   * - run
     - core_clk WNS (ps)
     - TNS (ps)
     - endpoints
     - cfg_clk WNS (ps)
   * - committed scripts
     - -539.1
     - -27,790
     - 391
     - +235.1
   * - east-end cluster with the tracker pinned
     - -308.3
     - -119,090
     - 1,570
     - not read
   * - tracker free, core reset midway
     - -200.7
     - -10,800
     - 323
     - -9.9
   * - chains moved off partitions, cfg reset midway
     - -154.1
     - -5,146
     - 198
     - -18.5
   * - timeout register midway (commit ea00f7e)
     - -85.3
     - -1,254
     - 78
     - -113.7

The tracker loop now misses by 4.7 ps (22 cells). What is left is the synchronized core and cfg
resets, which reach the control registers and the coefficient RAM write enables over about 300 um
in one core cycle (-85 and -114 ps), the egress FIFO read across the stripe SRAM wall (-58 ps) and
the control counters (-44 ps). The reset paths move by 50 to 100 ps between runs with unrelated
changes, so they need a pipelined reset or a synchronizer per region in the RTL rather than more
placement rules.
