Top head floorplan
==================

The top's detailed routing did not close with the stripe buffer in three full-height columns of eight
(run record Top clock tree and routing). The congestion report of that global route, rerun at commit
70f068d with the same result (24,136 tracks over the router's adjusted capacity), was summed over
20 um tiles and over the floorplan's regions:

.. list-table::
   :header-rows: 1

   * - region
     - horizontal congestion
     - vertical congestion
   * - head
     - 13,240
     - 696
   * - spine
     - 2,943
     - 1,594
   * - partitions' M6 band
     - 511
     - 107

The head alone held most of it, horizontal, over the SRAM columns (x 40 to 100 um) and in the south
half (y 0 to 120 um). The SRAMs block M1 to M4, so over them only M6 runs east and west. Every
crossing of the head, each SRAM's write or read data (1,536 bits) and the egress beat (1,024 bits),
used M6 over the columns, and the beat went to the dma_out ports in the south half of the west edge.
The egress row FIFO lay at the spine's west end, and the placement's cell areas showed it straddling
the SRAMs once they left a gap.

Changes
-------

* The stripe buffer became four columns of six, three SRAMs at each die edge, with a 63.4 um corridor
  between the stacks at the spine's height. The corridor carries a soft placement blockage, so it holds
  no cells and gives the crossings M2, M4 and M6 (``flow/scripts/ecte_top_macros.tcl``).
* The row FIFO, its held row part and its select copies are pinned in tiles west of the stripe buffer,
  one tile a row bit, bits b, b + 512 and b + 1024 side by side (``ecte_top_clusters.tcl``). Only the
  rebuilt row crosses the head, through the corridor.
* The host output ports are centred on the west edge, level with the corridor (``ecte_top_pins.tcl``).
* The head grew from 115 to 125 um for the FIFO tiles, and the die is 641.1 x 269.6 um.
* Detailed routing goes on in up to three further calls from the wires that the last call left
  (``flow/scripts/ecte_top_detail_route_post.tcl``).

A first try of the corridor without the blockage made things worse (30,411 tracks over): the placer
filled the corridor with the FIFO at 80% of its area, and the FIFO's cells spread over both sides of
the SRAMs (1,372 um² in the corridor, 1,178 um² east of it, 1,940 um² in the spine).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - three columns (70f068d)
     - corridor and west FIFO (d2a4ed6)
   * - tracks over capacity at global route
     - 24,136
     - 3,114
   * - tightest place at global route
     - 136% at (68.4, 6.8) um
     - 110% at (110.6, 59.3) um
   * - placed setup, ideal clocks
     - -100.0 ps (egress selects)
     - -146.3 ps (the FIFO bypass, u_spine_reduce.row_data to u_host_egress.beat_data)
   * - after the clock tree stage's repair, setup / hold SS / hold FF
     - +4.7 / -80.6 / -56.0 ps
     - +5.1 / +10.2 / +10.0 ps
   * - hold buffers
     - 5.10% of the cell area
     - 6.37%
   * - SLVT
     - 9.5% of the cells
     - 18.0%
   * - detailed routing
     - 2,615 violations, nets unrouted
     - every net routed, 289 violations, 41 nets in shorts
   * - equivalence of the routed netlist
     - not run
     - EQUIVALENT

Detailed routing now routes every net. Its first call ends with 418 violations and three further calls
with 261, and a count that no longer falls. Four other ways of going on were tried on the same global
routes and dropped, each ending worse:

.. list-table::
   :header-rows: 1

   * - after the first call
     - violations left
   * - three further calls (kept)
     - 261
   * - wires of one net of each short taken out, three rounds
     - 289, 41 nets still in shorts
   * - wires of every net in a violation taken out, seven rounds
     - diverged: 672, 315, 545, 636, 1,018, 1,121
   * - calls with a time limit, the last with wires between tracks
     - 293
   * - global routing with half the M5 and M6 tracks over each SRAM
     - 362

The layout pictures show the placement (``pictures/ecte_top_placed.png``: the FIFO tiles in the west
part, the empty corridor between the SRAM stacks) and the detailed routes with their violations
(``pictures/ecte_top_routed.png``, from the DEF of the routed database). The violations gather where
the SRAMs' pins meet other traffic, in places that hold few cells (11 to
30% of their area), so the wires, not the cells, fill them:

* the pin channel of the two middle columns where it opens into the corridor, x 88 to 95 um, y 160 to
  175 um and about y 200 um;
* the east side of the stripe buffer's outer column, x 110 to 120 um, y 50 to 95 um and 165 to 195 um,
  where its pins meet the encoder and the traffic into the spine;
* the coefficient and descriptor RAMs at the east end, x 570 to 580 um, y 160 to 170 um, which stood
  side by side, each facing the back of its neighbour across 4 um.

The stripe buffer's clock pins came -97.2 to -1.8 ps from the registers' mean latency when they were
hung on the tree, against -40 ps scheduled, and -28.3 to +111.4 ps after the clock tree stage's repair,
which moves them although it should leave clock nets alone. The cause is not found yet.

Two further floorplans were taken through global routing from the same RTL and dropped:

* a 6 um pin channel with the host output bits j and j + 512 side by side and the descriptor ports
  nearest their FIFO tiles (design review R20 and R22): the channel took cells, and the congestion
  report summed to about 10,200 against 3,100, the tightest place 143% at (94.6, 76.4) um in the
  channel;
* a 135 um head with the three east-end RAMs stacked one above another, each facing the tracker:
  9,001 tracks over capacity, the tightest place 125% at the north port strip over rail 3, and setup
  -379.7 ps on global routes.

The extraction of the final report refuses a layout with shorts (85 faults), and equally one whose
shorted nets are left open (84 faults), so the top has no
extracted timing, GDS or sign-off run from this floorplan. On global routes, setup reads -215.0 ps
and hold -135.4 ps (SS) and -154.1 ps (FF), and the core_clk tree reads 839.3 ps at SS against 654.4
ps after the tree with placement parasitics, with a spread of 134.5 ps. The detailed routes of the
2,381 clock nets measure 98,261 um against 62,011 um of half-perimeter, so the trees take no large
detour. Whether extraction confirms the rise, and its cause, is not known yet.

What was not run
----------------

The top has no final database, so its final report, GDS, whole sign-off run and the project's own
post-route checks of it (insertion delay, cross-level skew, skew schedule, flat timing, IR shares) did
not run. The open router's detailed routing was started on the same global routes as a stand-in, and
stopped unfinished after 35 minutes of pin access, so nothing is known of it. The next step is room at
the SRAMs' pin edges that the crossing wires do not take, judged by the router's count of violations.
