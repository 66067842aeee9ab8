Top power grid
==============

The top's IR check on the layout of commit 9d33d79 read VDD 30.3 mV worst, 4.32% of 0.7 V, against
the top's share of 1.2% (8.4 mV). This run traced the drop, strengthened the grid above the routing
layers and rebuilt the top with it (commit 18620e3).

Where the drop lies
-------------------

The drop is not confined to the stripe buffer's pin channel. The whole head lies 20 to 30 mV down,
while the spine and the east end stay within 2 to 8 mV. The head draws 82 of the top's 136 mW, and its
24 SRAMs alone take 47 mW in a strip 41 um wide (x = 71 to 111 um) between the VDD bump columns at
x = 60 and 140 um, about 4 W/mm2. The old grid carried that current across on M8 straps of 2 um at a
21.6 um pitch, about 4.3 ohm a square for each net.

The grid was analysed outside the sign-off command: a static drop analysis of the routed top of commit
9d33d79 with OpenROAD's solver, the instance powers and feed points of the command's IR run, the kit's
layer and via resistances, and the grid redrawn by the top's grid script or a changed copy of it. The
signal wires were removed before each redraw, so that they did not block its vias. With the grid as
built it gave 30.3 mV, the command's figure. Every redrawn grid also showed a row at y = 193.6 um, at
the spine's north edge, where the redraw lost the rail vias (up to 88 mV); that row is an artefact of
the redraw, is fine in the flow's own grid, and is left out of the figures below.

.. list-table::
   :header-rows: 1

   * - grid
     - worst VDD drop in the head (mV)
     - worst stripe buffer SRAM (mV)
   * - as built (M8 2 um at 21.6 um, two M9 straps a bump)
     - 30.3
     - 29.4
   * - M8 at 6 um, two M9 straps a bump
     - 14.0
     - 11.6
   * - M8 at 6 um, three M9 straps a bump
     - 13.1
     - 10.6
   * - the same, and M7 at 5.4 um
     - 12.3
     - 9.3
   * - the same as the third row, and M5 at 2.7 um over the SRAMs
     - 13.1
     - 10.0
   * - the same as the third row, and M5 at 2.7 um everywhere
     - 13.0
     - 10.0
   * - M8 at 6 um, bumps of the two supplies alternating along each column too
     - 13.4
     - 10.6
   * - the third row, each bump fed over four points along each strap under its 16 um pad
     - 11.8
     - 9.4

With the layers from M6 upward taken as ideal, the third row's worst cell fell from 13.1 to 5.7 mV and
the SRAMs to about 2 mV; with M7 to M9 ideal, to 6.3 and 4.0 mV. So most of what is left lies in M7 to
M9 over the SRAM strip, and a further 4 to 7 mV in the rails of a few strong cells. The worst cells
are the stripe buffer's clock buffers (BUFx12, 44 to 78 uW each), which stand in the 4 um pin channels
between SRAM columns or beside an SRAM edge, where one M5 strap feeds a short row: with every layer
from M5 up ideal, ``sram_clock98416`` at (112.2, 67.8) um still drops 6.7 mV.

Change
------

M8 and M9 carry no signal, so the grid above M7 changes nothing that placement and routing see. The
top's grid script now draws M8 straps of the widest M8 (2 um, 1 um apart, the kit's limits) at a 6 um
pitch, and three M9 straps under each bump column, centred 6 um and 1 um left and 4 um right of it,
all under the bump's 16 um pad (``flow/scripts/ecte_top_pdn.tcl``). The feed points of the sign-off
configuration and the integration notes follow (``flow/scripts/bump_sources.py``). Denser M5 or M7
gave little for their routing tracks, so they stay as they were.

Rebuilt top
-----------

``make final-ecte_top`` rebuilt the top from its floorplan in one hour at six threads. The placement
is the same as before (placed setup -114.5 ps, TNS -3.26 ns), but the routed layout is not the one of
commit 9d33d79: the core_clk spread at the top's registers is 51.3 ps at SS, against 89.3 ps. At which
stage the two runs part, and why, was not traced. The flow's final report and the project's own checks
on the new layout:

.. list-table::
   :header-rows: 1

   * - figure
     - layout of 9d33d79
     - layout of 18620e3
   * - setup at SS, flow's extraction (ps)
     - +3.6
     - +9.9
   * - hold at SS and FF (ps)
     - +8.4, +8.1
     - +8.4, +8.0
   * - router violations
     - 0
     - 0
   * - cells, area (fill and decap left out)
     - 234,294, 31,564.8 um2
     - 233,413, 31,816.9 um2
   * - hold buffers, share of cell area
     - 5.98%
     - 6.16%
   * - SLVT share of cells
     - 11.7%
     - 11.1%
   * - core_clk register latency at SS, min / mean / max (ps)
     - 646.0 / 673.2 / 735.3
     - 643.2 / 668.8 / 694.6
   * - core_clk across levels, worst pair (ps)
     - 109.1
     - 84.3
   * - stripe buffer clock pins against -40 ps scheduled (ps)
     - -81.0 to +68.1
     - -49.9 to -11.6
   * - coefficient bank write clocks against -40 ps (ps)
     - -50.1 to -45.7
     - -71.3 to -69.1
   * - descriptor RAM clock against -40 ps (ps)
     - -12.7
     - -47.8
   * - flat timing, func: core reset into the partitions (ps)
     - -118.0
     - -185.2
   * - flat timing, func: other setup at SS (ps)
     - +4.2
     - -33.5 at ``dma_in_ready``
   * - flat timing, func and shift: hold at FF (ps)
     - -1.0
     - +0.6

The insertion delay check passes (core_clk 661.6 ps over the registers of both levels, cfg_clk 774.1
ps, rail clocks 384.4 to 395.5 ps). The flat miss at ``dma_in_ready`` comes from the port budget's reference. Flat, the budget counts
from a register near the mean over both levels' registers, and the session takes a partition register
(``u_rail7/u_arrival_sync.arr_desc[18]``, 605.1 ps at SS), while the launching register
``u_host_ingress.ready`` sits at 731.1 ps, 62 ps after the top's own register mean (668.8 ps) that the
flow times against. The partitions' registers average 643.1 ps, so their trunks end about 25 ps early
against the top's tree.

IR on the rebuilt top
---------------------

``signoff run signoff/ecte_top.toml --only ir -j 4`` on the layout of commit 18620e3 (``-D layout=``
a copy of it):

.. list-table::
   :header-rows: 1

   * - supply
     - worst drop
     - where
     - average
   * - VDD
     - 13.2 mV, 1.89%
     - ``sram_clock98560`` at (91.2, 265.4) um, in the pin channel between SRAM columns
     - 2.70 mV
   * - VSS
     - 14.2 mV, 2.03%
     - ``u_coef_table.u_coef_high.u_ram`` at (643.8, 134.5) um, at the east end
     - 2.22 mV

Both miss the top's share of 1.2% (8.4 mV). The workload gave 149 mW, against 136 mW on the earlier
layout and bench. VDD lands where the analysis put it (13.1 mV predicted). VSS, which had not been
measured before, is worst at the east end: the bump columns end at x = 620 um (VDD), and the last VSS
column stands at x = 580 um, about 60 um from the coefficient RAMs and the tracker's descriptor RAM
(1.9, 1.9 and 1.5 mW). The project's IR share check adds the partition's drops (0.637% and 0.698%,
whole run of commit c52ba34) to 2.53% and 2.73% against 2%. The top's report comes from a run of the
ir check alone, which names no layout among its inputs, so that check was run without tying the report
to the layout.

::

  fail drop/VDD: 1.8916 % (at most 1.2), 13.2 mV at sram_clock98560 (91.152, 265.41)
  fail drop/VSS: 2.0316 % (at most 1.2), 14.2 mV at u_coef_table.u_coef_high.u_ram (643.848, 134.544)
  note: static, with ideal supplies: VDD at the 168 points of power.sources; VSS at the 168 points of power.sources

Sign-off timing of the rebuilt top
----------------------------------

``signoff run signoff/ecte_top.toml --only timing -j 3`` on the same layout had timed all six mode and
corner sessions when this record was written; the run had not ended, so its clocks, sdc, constrained
and exceptions checks are not judged here. From the
sessions' reports:

.. list-table::
   :header-rows: 1

   * - session
     - setup, worst
     - hold, worst apart from the partitions' rail pins
     - rail port paths
   * - func, SS
     - +11.0 ps (``dma_in_data[836]`` into the ingress)
     - +20.8 ps
     - 1,364 transmit outputs up to -208.5 ps, 2,144 receive pins' hold up to -231.7 ps
   * - func, TT
     - +105.4 ps
     - +12.3 ps
     - receive pins' hold up to -180.8 ps
   * - func, FF
     - +152.8 ps
     - +4.2 ps
     - receive pins' hold up to -156.3 ps
   * - shift, SS
     - met
     - +20.8 ps
     - receive pins' hold up to -231.7 ps
   * - shift, TT
     - met
     - +12.3 ps
     - receive pins' hold up to -180.8 ps
   * - shift, FF
     - met
     - +4.2 ps
     - receive pins' hold up to -156.3 ps

The setup endpoint that the whole run found 0.6 ps short on the earlier layout (ram 17's read data into
the parity encoder) passes. What misses are the rail port paths of the 'tool:' rows, tried again here
with the same result.

Next
----

The grid above M7 is now as dense as the kit allows on M8, and the bump plan of the integration notes
leaves the east end 60 um from a VSS column. The fixes that the analysis points to were not built: the
clock buffers of the pin channels placed under an M5 strap or fed by a second one, heavier M7 over the
SRAM strip, the SRAM power spread over more of the head, and a VSS feed nearer the east end (a bump
plan that puts both supplies near each end of the die). Each of them changes placement or routing, so
each needs its own rebuild and closure.
