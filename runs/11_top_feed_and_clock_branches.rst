Top feed points and clock branches
==================================

The top of commit 18620e3 read VDD 13.2 mV and VSS 14.2 mV of static drop in the sign-off command's IR
check, against the top's share of 8.4 mV (run record Top power grid). Its skew schedule check failed at
the stripe buffer's clock pins (-49.9 to -11.6 ps against -40 +-15 ps) and the coefficient banks' write
clocks (-71.3 ps), and its flat timing at the core reset into the partitions (-185.2 ps). This run
traced the drop to the feed points and to the SRAM clock buffers and changed the bump plan and the east
end's floorplan. It also tried a reset bound of two periods across the levels, and a clock tree with a
branch for each SRAM on a supply strap, padded on the extracted route. The bound loosened what the flat
timing holds the hierarchy to, and the tree cost more hold buffers than the budget allows, so both were
withdrawn. The bump plan and east end were withdrawn too, after CI's dry run of them with the tree of
commit 18620e3 (commit c68fa67) left 81 router violations at the top; the flow is again that of commit
18620e3.

Where the drop lay
------------------

The static drop was analysed outside the sign-off command, as in run record Top power grid: OpenROAD's
solver on the routed top of commit 18620e3 with the instance powers of the command's IR run (149.3 mW
with the SRAMs' figures) and the kit's layer and via resistances. With the layout as built and the
command's feed points it gave 13.24 mV on VDD, the command's figure. A variant that redraws the grid
also redraws the rail vias at y = 193.6 um badly, and that row is left out of its figures. The VSS grid
could not be solved after a redraw (some rows' VSS rails came out unconnected), so the alternating bump
plan was estimated on VDD only.

.. list-table::
   :header-rows: 1

   * - variant (VDD)
     - worst drop (mV)
     - cells over 8.4 mV
   * - as built, one feed point a strap at each bump's centre
     - 13.24 (a stripe buffer clock buffer)
     - 4,722
   * - feed points along each strap over the bump pad's height
     - 12.27
     - 268
   * - the same, SRAM clock buffers centred on a VDD strap of M5
     - 10.64
     - 151
   * - the same, bumps alternating between the supplies along each column too
     - 10.26 (east-end coefficient RAM), 9.48 in the head
     - 47
   * - the same, each pin channel's four-pin clock buffer split in two
     - 10.26 (east-end coefficient RAM), 7.72 in the head
     - 1

On VSS the as-built layout read 14.2 mV in the command and 13.55 mV in the analysis with feed points
over the pad height, worst at the east-end coefficient RAM, 60 um from the last VSS bump column.

Three causes remain once the grid above M7 is strong. A feed point at the centre of a strap spreads its
current through a few microns of thin M9 (0.4 ohm a square); a bump pad of 16 um lands on the straps
under it over its whole height. The SRAM clock buffers draw about 17 uW for each SRAM clock pin that
they drive (up to 78 uW for four pins), and stood up to 3 um from the nearest M5 strap, so their
current ran along 18 nm M1 and M2 rails and through a single via stack. The east end of the die lies 29
um beyond the last bump column, which carried only VDD, and the coefficient and descriptor RAMs (4.7
mW) stood flush with the core's east edge.

Changes tried
-------------

- Bump plan (withdrawn, commit c8726e5 and b9f489d): the supplies alternate along each column as well as across, so both
  reach every column. Four M9 straps, VDD, VSS, VDD and VSS, run under each column, and each bump feeds
  its two straps over the pad's height, four points each (``flow/scripts/ecte_top_pdn.tcl``,
  ``flow/scripts/bump_sources.py``, the top's sign-off configuration).
- East end (withdrawn, commit b9f489d): the three RAMs are centred on the last bump column
  (``flow/scripts/ecte_top_macros.tcl``).
- SRAM clock branches (withdrawn, commit 1e357a3): one buffer for each SRAM's clock pins, centred on a
  VDD strap of M5 where a row allows. A tap later than the target counts four times an early one, and
  delay buffers make up what an early tap leaves. The branches aim 10 ps earlier than the schedule, which the routed wires and the
  padding on the extracted route take back. The roots of core_clk and cfg_clk are padded to their
  insertion targets only once the branches stand, because the branches' load had moved the registers'
  mean by 22 ps, and the coefficient write clock trunks hang ahead of the padding at the root of
  cfg_clk (``flow/scripts/ecte_top_cts_post.tcl``).
- Reset bound (withdrawn, commit ece931b): the asynchronous resets were bounded by two core periods
  from the port to any synchronizer, one to a partition pin and one inside the partition, as the levels
  bound them each. On the top of commit 18620e3 the flat timing's reset group then passed with +371.8
  ps, where one period leaves -185.2 ps. It loosens the bound that the flat timing holds the hierarchy
  to, so it was withdrawn, and the reset miss stays open until the reset tree is built before
  placement.

Attempts
--------

The tree stage took five runs of ``make final-ecte_top`` from the clock tree (about ten minutes each)
before it behaved, each stopped as soon as its log showed the fault:

.. list-table::
   :header-rows: 1

   * - attempt
     - what the tree stage's log showed
     - change that followed
   * - delay buffers on early branches, roots padded first
     - the first delay buffer went in whatever the shortfall (no step yet), so branches stood +0.1 to
       +24.9 ps late; the branches' load took the registers' mean from 662.0 to 680.8 ps
     - a measured step; the roots padded after the branches
   * - core_clk's root padded after the branches, cfg_clk's before
     - cfg_clk took ten root buffers, since core_clk's padding, which cfg_clk follows, came later
     - both roots padded after the branches, core_clk first
   * - the coefficient write clock trunks built before the root padding
     - the trunks stood 36 ps late and had no delay buffer to measure the step from (FLW-0952)
     - the trunks built after the root padding, ahead of it, as before
   * - late taps counted twice
     - branches -9.8 to +19.4 ps from a target 45 ps ahead of the registers
     - late taps counted four times, and the target 50 ps ahead
   * - late taps counted four times
     - branches -11.9 to +8.0 ps from the target; registers' mean 652.8 ps
     - kept

Padding on the extracted route
------------------------------

On the top of commit 18620e3 the routed trunks had come out up to 26 ps faster than their placement
estimate, so a padding step was written for the clean route (extraction, delay buffers ahead of each
early branch's last buffer, incremental global and detailed routing). Tried on that routed top, it put
10 delay buffers (24.4 ps each at SS) on 9 branches in 80 seconds with no router violation, and took the
partition core_clk pins from -292.2 to -250.8 ps to -250.8 to -228.5 ps against -241.0 ps, and the
coefficient write clocks from -71.3 ps to -44.8 and -47.1 ps against -40 ps.

On the new tree it was run twice before the repair on the extracted route:

.. list-table::
   :header-rows: 1

   * - padding
     - delay buffers
     - after the repair on the extracted route
   * - every early partition pin, SRAM branch and coefficient trunk, to its schedule
     - 31 on 29 branches
     - setup -130.9 ps at SS (``dma_out_ready`` into the egress's skid select, two hold buffers on the
       input, and a budget counted from a register 94 ps later than the capturing one); 27,940 hold
       buffers, 7.27% of the cell area
   * - SRAM branches and coefficient trunks more than 12 ps earlier than their lead, to that window
     - 23 on 22 branches
     - setup +5.8 ps; 28,518 hold buffers, 7.40% of the cell area; ten stripe buffer clock pin pairs
       ended -6.7 to +13.4 ps from the registers' mean, later than the padding had left them

Both times the hold buffers went over the 7% limit, and the second still missed the schedule, so the
padding was dropped and the route stage run again from the same tree without it. That route, repaired
on its extracted parasitics, gave setup +5.7 ps and hold +8.6 ps at SS (+8.2 ps at FF), but 28,321 hold
buffers, 7.28% of the cell area, so the padding was not the main cause. The tree stage itself had left
the hold buffers at 5.56% (5.12% for the tree of commit 18620e3), and the repair on the extracted route
added 7,800 more where it had added 5,300. The likeliest cause is the branches' aim: the SRAM clocks came
out of the router 53 to 81 ps ahead of the registers, where the schedule wants 40, so the read data
leaves the SRAMs earlier and needs hold cells on its way into the registers. That run's final report
was not written, because the grid fix below restarted the flow from the grid.

The grid of these runs had lost its VSS straps on M9 (below), so the sign-off command's IR check
(``signoff run --only ir``) of the first routed layout, the one with every branch padded, read VDD only: 10.5 mV (1.50%) worst, at ``sram_clock98349``, a stripe buffer
clock buffer in the top row of the pin channel at (90.7, 265.4) um, against 13.2 mV on the layout of
commit 18620e3. Its VSS feed points lay on no VSS wire. The static analysis read 10.33 mV on VDD for the
same layout, read from its DEF, which checks it against the command (10.5 mV).

M9 straps
---------

Given one net each (``add_pdn_stripe -nets``), the four M9 straps under each bump column came out as the
two VDD straps alone, with one VSS strap left on the whole die, and the flow's checks did not see it:
VSS still reached every cell through M8. The sign-off command's IR check stopped at the first VSS feed
point (``power.sources: ['M9', 18.0, 14.0] lies on no wire of VSS``). The straps are now drawn as VDD
and VSS pairs 2 um apart, two pairs under each column (commit 29eb399), and the top was rebuilt from its
grid.

Where this leaves the top
-------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - layout of commit 18620e3
     - layouts of this run
   * - VDD drop, sign-off command (mV)
     - 13.2 (1.89%)
     - 10.5 (1.50%), one branch for each SRAM on a strap, every branch padded
   * - VSS drop, sign-off command (mV)
     - 14.2 (2.03%)
     - not read (VSS straps missing on M9)
   * - setup at SS after the repair on the extracted route (ps)
     - +9.9
     - -130.9, +5.8, +5.7 (padding of every branch, of early SRAM branches, none)
   * - hold buffers, share of cell area
     - 6.16%
     - 7.27%, 7.40%, 7.28%
   * - router violations
     - 0
     - 0, 0, 0; 37 in the rebuild from the fixed grid, whose tree repair had left 3,574 hold buffers
   * - placed setup, core_clk (ps)
     - -114.5
     - -119.6 (the east end's RAMs moved), also in CI's dry run of commit d8cdad4

Every change of this run is withdrawn (see CI's dry runs below), so the flow is that of commit 18620e3.
To reach the top's 8.4 mV, the analysis points at the alternating bumps with paired M9 straps, the
east end under the last bump column and SRAM clock branches that stand on supply straps without moving
the SRAM clocks earlier than the schedule (about 7.7 mV in the head); the router violations that the
moved floorplan left at the stripe buffer's pin edges need to be understood first.

CI's dry runs
-------------

``.ci/run`` on a clean checkout with an empty HOME: commit d8cdad4 (the alternating bumps with the M9
VSS straps missing, the east end moved, the tried tree and the looser reset bound) passed in 80 minutes
beside a top rebuild, the top routed clean and placed at -119.6 ps. Commit c68fa67 (the bumps with the
M9 straps in pairs, the east end moved, the tree and constraints of commit 18620e3) placed the top at
-112.7 ps and left 81 router violations in its detailed route, which the flow-result check fails, so
the bump plan and east end were withdrawn as well (commits c8726e5 and b9f489d).
