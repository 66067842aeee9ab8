Top clock tree and routing
==========================

The top was taken from placement through its clock trees and global routing, and into detailed
routing, on the RTL of commit f384e67 with the flow of commit 240d031 (``make route-ecte_top``, six
threads). Detailed routing does not close yet.

Clock tree
----------

The tree builder clocks the top's own registers, and the flow then pads the roots to the insertion
targets and hangs the macro clock pins back on (``flow/scripts/ecte_top_cts_post.tcl``). The first
tries taught three things:

* The partition trunks tapped the register tree near each partition. No tap there had the latency
  that a partition pin needs (about 400 ps against the registers' 650 ps), and the pins came 20 to
  158 ps off. Each partition now has a trunk of its own from the port, with repeaters every 100 um and
  delay buffers beside the pin.
* With the trunks on the port's own net, their wires loaded the port's driver and moved every register
  by 85 ps. The trunks now share one buffer at the port, their first repeater beside it, and are padded
  only once all of them stand, because each trunk added to the shared root slowed the ones before it
  (a spread of 470 to 709 ps in that try).
* The coefficient banks' write clocks lie 470 um east of the configuration registers' tree, and no tap
  of that tree came within 127 ps of their target. They now get a trunk of their own from the clock
  gate.

.. list-table::
   :header-rows: 1

   * - pins
     - target at SS
     - after the tree at SS (placement parasitics)
   * - core_clk of the eight partitions
     - 418.6 ps
     - 406.4 to 425.9 ps
   * - coefficient bank write clocks
     - 717.9 ps
     - 722.7 ps
   * - top registers, core_clk (35,387)
     - 650 ps
     - mean 671.4 ps, 653.2 to 698.6 ps after repair
   * - top registers, cfg_clk (216)
     - 765 ps
     - mean 764.6 ps, 756.4 to 769.1 ps after repair

Rail port budgets
-----------------

The rail ports and the rail scan chains reach only the partitions' registers, which the top sees through
their timing views. The sign-off procedure that counts port budgets from the mean clock arrival finds no register of
a rail clock at the top and counts from the clock's edge at the port, so the first tree asked for hold
buffers worth the partition's whole tree at every receive input and failed every transmit output::

    u_rail0/scan_in[1] (ecte_rail)        205.58   49.80 -155.78 (VIOLATED)
    rail_tx_data[228] (output)            665.00  758.37  -93.37 (VIOLATED)

The layout's constraints (``constraints/ecte_top.flow.sdc``) now count these budgets from the partition's
clock pin plus the partition's own mean register latency, that of the slow corner for setup and of the
fast corner for hold, which is what flat timing of both levels sees. The same paths then met with 39
to 207 ps. The sign-off constraints keep the specification's budgets as written.

Repair after the tree, at SS with placement parasitics:

.. list-table::
   :header-rows: 1

   * - state
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS SS / FF (ps)
   * - tree built, before repair
     - -141.0
     - -33,953
     - -107.4 / -71.0
   * - after setup and hold repair
     - +4.7
     - 0
     - -80.6 / -56.0 (TNS -0.45 ns)

Hold repair added 21,357 buffers, 5.10% of the cell area, and the top has 219,222 cells with them, 9.5% of
them SLVT.

Global routing
--------------

The first global route stopped with no access point for 5,579 macro pins: the M4 pins of the four
flipped partitions and of the SRAMs lay between M4 tracks. The macros now move onto the pin tracks
after the floorplan places them (``flow/scripts/ecte_top_route_macros.tcl``), bottom first, since the
stripe buffer's SRAMs abut.

The repair after global routing then inserted 197,575 buffers in 161,935 nets, most of them over the
partitions, against their neighbours' switching, which no limit of the specification asks for, and the
routes overflowed. That repair is left out at the top; the clock tree stage's repair closes setup, and
the final report judges the routed result.

Without it, global routing leaves 24,136 tracks over the router's adjusted capacity on 18,745 gcell
edges, each with free tracks, 18,523 of them on M6, where the partitions leave only their spine band.
With global-route parasitics setup reads -320.4 ps and hold -93.3 ps (SS) and -67.2 ps (FF). The worst
setup path is in the egress, where an INVxp33 drives a detoured wire for 421 ps and the launching
register's clock arrives 106 ps after the capturing one's.

Detailed routing
----------------

Detailed routing left 2,615 violations after its three rounds, and nets unrouted, in six minutes. A second
try on the same global routes with wires allowed between tracks left 1,524. Both gather just east of the
stripe buffer, at the head's east edge, which the design review named as the place to watch (R12)::

    17 at ( 126.13 99.70 ) - ( 126.51 100.73 ): more nets than tracks
    16 at ( 115.33 106.66 ) - ( 116.62 107.86 ): more nets than tracks
    15 at ( 125.29 102.91 ) - ( 126.52 103.58 ): more nets than tracks
    Cells under those on the low layers: 59 OA332x1_ASAP7_75t_L, 47 SDFHx1_ASAP7_75t_L, ...

The cells there are the egress's one-hot slice selects (OA332) and their registers, pinned beside the
column-0 registers of their row slices.

A run with the placement density lowered from 0.70 to 0.60, to spread the cells around those pinned
registers, made it worse: 25,456 tracks over the adjusted capacity at global routing and 27,139
violations after the third round of detailed routing, against 18,368 and then 2,615 before. It was
stopped there, and the density stays at 0.70.

A run with the egress selects left to the placer, unpinned, met setup (+10.4 ps) and hold (+15.2 ps at
SS, +10.0 ps at FF) after the clock tree stage's repair, better than the pinned run, but the selects and
their multiplexers then spread into the head: global routing left 67,102 tracks over the adjusted
capacity, with the tightest place in the head at (68.4, 119.7) um, and the first round of detailed
routing 90,300 violations against 18,368. It was stopped there, and the selects stay pinned. The
congestion is therefore set by the egress's width where it meets the stripe buffer, and the next step is
in its structure (fewer select copies, or the row FIFO built in SRAM) rather than in placement knobs. The next run spreads them over more of the head before the tree
is built, and the layout picture of the placement (``pictures/ecte_top_placed.png``) shows their cluster
east of the three SRAM columns.

What was not run
----------------

The top has no routed database, GDS, extracted timing or sign-off run yet, so its insertion delay, skew,
skew schedule, flat timing and IR checks have not been judged on a routed layout.
