Top route closure
=================

With the head floorplan of the previous record the top's detailed routing left 261 violations, most of
them where the stripe buffer's pins meet other traffic. Three causes were found in the layout and the
logs, and each has its own change.

Tie cells in the pin edges
--------------------------

The stripe buffer writes whole words, so each SRAM's 64 write-mask pins are tied high. The flow's tie
repair gives every tied pin a tie cell of its own, so 64 cells stood in front of each SRAM's mask pins,
768 of them in the 4 um pin channel between the middle columns, each with a stack of vias from M1 to the
SRAM's M4 pin. One tie cell now drives all mask pins of an SRAM (``flow/scripts/sram_mask_ties.tcl``).
The placer's own repair splits a tie net with many pins again: in a first run it added back 1,512 tie
cells, legalized them across the columns, and global-route overflow rose from 3,044 to 20,870 tracks. The
kept nets and cells are now marked so that the repair steps leave them.

A try that also dropped the rows from the pin channels, so that no cell and no supply strap stood in them,
was taken back. The SRAMs' hold and repair buffers then stood outside the columns, and nets to the middle
columns crossed the east column twice (9,512 tracks over, against 3,044 with the rows).

M8 straps
---------

Thirteen violations were Metal Spacing on M8 between the VDD and VSS straps. The rules ask 1.0 um between
straps wider than 1 um that run side by side; the grid had 0.4 um. The straps stand 1.0 um apart now.

SRAM clock branches
-------------------

Each group of SRAM clock pins gets a buffer, timed on the tap of the register tree that brings the pins
nearest their offset. The buffer was timed where it was inserted and legalized later by the repair, which
moved it by tens of microns, so the stripe buffer's clock pins went from -97.2..-1.8 ps to -28.3..+111.4 ps
of the register mean. The buffer is now legalized at once and held in place. Groups take pins within 6 um,
so that one buffer serves the two SRAMs across a pin channel and the outer columns get one each (with 20 um
one buffer drove a whole row of four columns, and the pins nearest it came 90 ps early). Every branch is
tuned a second time once all stand, against the register mean as it then is.

East pin edge of the stripe buffer
----------------------------------

With the three changes above, detailed routing left 192 violations, 93 of them at the east column's pin
edge, in the strip between the stripe buffer and the first partition column. That strip, 14.5 um wide,
holds the parity encoder, the east column's pin escapes and the head's north-south traffic, and global
routing put its tightest place there (119% at (125.4, 52.4) um). The head grew from 125 to 133 um, so the
strip is 22.5 um wide and the die 649.2 x 269.6 um.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - d2a4ed6
     - ties, M8, branches (951f77b)
     - head 133 um (80962b0)
   * - tracks over capacity at global route
     - 3,114
     - 3,044
     - 1,880
   * - tightest place at global route
     - 110% at (110.6, 59.3) um
     - 119% at (125.4, 52.4) um
     - 108% at (586.0, 165.3) um
   * - router violations
     - 261
     - 192
     - 0, after the first call
   * - after the tree's repair, setup / hold SS / hold FF (ps)
     - +5.1 / +10.2 / +10.0
     - +0.4 / +10.0 / +4.4
     - +9.6 / +10.8 / +10.0
   * - on global routes, setup / hold SS / hold FF (ps)
     - -215.0 / -135.4 / -154.1
     - -145.7 / -70.7 / -84.8
     - -65.0 / -16.8 / -40.4
   * - core_clk register latency at SS, mean and spread, on global routes (ps)
     - 839.3, 134.5
     - 780.1, 152.9
     - 729.7, 77.7
   * - hold buffers, share of cell area
     - 6.37%
     - 4.89%
     - 5.40%
   * - SLVT share of cells
     - 18.0%
     - 17.3%
     - 11.2%

Extracted timing of the clean route (80962b0)
---------------------------------------------

The final report, on the flow's extraction with each corner reading the parasitics on its own:

::

  slow   setup worst slack     -6.1 tns      -62.1   hold worst slack    -20.8 tns     -298.4
  fast   setup worst slack    139.5 tns        0.0   hold worst slack    -50.9 tns   -27385.5
  core_clk     slow     35387   646.0   673.2   735.3   89.3
  core_clk     fast     35387   399.1   420.2   486.1   87.0

The core_clk tree's spread at the top's registers grows from 56.8 ps after the tree to 89.3 ps extracted,
and hold misses at FF follow it (1,862 endpoints in the flat timing check, the worst a scan path from
the encoder to the decode control, -50.9 ps). Fifteen nets break the 320 ps slew limit at SS, the worst
at 371 ps. The stripe buffer's clock pins lie -80.4 to +68.0 ps from the register mean, against -40 ps
scheduled. The project's own checks on this layout:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - insertion delay
     - pass: core_clk 665.6 ps over the registers of both levels (+2.4%), cfg_clk 755.0 ps, rail clocks
       395.1 to 395.4 ps
   * - cross-level skew
     - pass
   * - skew schedule
     - fail: stripe buffer -80.4 to +68.0 ps and descriptor RAM -12.6 ps against -40 ps; the coefficient
       banks' write clocks pass (-50.1 to -45.7 ps)
   * - flat timing, func
     - fail: hold -50.9 ps at FF (1,862 endpoints), setup -100.4 ps at SS on the core reset into the
       partitions' reset synchronizers (54 endpoints), setup -6.1 ps on core_clk

The flat timing check is the first to see the core reset as one path. The top bounds core_rst_n to the
partitions' reset pins by a whole core period, and the partition bounds its own part from its pin to its
synchronizers by another, so together they may take two; the route uses 599.6 ps to the far partition's
pin and about 210 ps inside it.

Repair on the extracted route
-----------------------------

Both misses come from the clock tree's growth on the routed wires, which the tree stage cannot see, so
the routed database is repaired in its own stage: once detailed routing is clean, the route stage
extracts the layout, repairs hold at both corners (8 ps margin), setup (5 ps margin) and the slew limits,
routes and extracts each round again, and keeps a round only where it gains without new violations
(``tools/routed_repair.tcl``, sourced by the route stage's hook). It took about 37 minutes and 30 rounds,
23 of them kept (the route stage as a whole took 53 minutes).

.. list-table::
   :header-rows: 1

   * - figure (flow's extraction)
     - clean route (80962b0)
     - after the repair (7e84be3)
   * - setup at SS, WNS / TNS (ps)
     - -6.1 / -62
     - +3.6 / 0
   * - hold at SS, WNS / TNS (ps)
     - -20.8 / -298
     - +8.4 / 0
   * - hold at FF, WNS / TNS (ps)
     - -50.9 / -27,386
     - +8.1 / 0
   * - nets over the slew limit at SS
     - 15
     - 0
   * - router violations
     - 0
     - 0
   * - cells, area (fill and decap left out)
     - 221,056, 31,006.7 um²
     - 234,294, 31,564.8 um²
   * - hold buffers, share of cell area
     - 5.40%
     - 5.98%
   * - SLVT share of cells
     - 11.2%
     - 11.7%

CI's flow ends at the clean detailed route and leaves the repair out (``ROUTED_REPAIR = 0``), because
it takes longer than the rest of the top's flow.

The project's own checks on the repaired layout (snapshot of build/ecte_top/final.* of commit 7e84be3,
``make insertion-delay-ecte_top level-skew-ecte_top skew-schedule-ecte_top flat-timing-ecte_top``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - insertion delay
     - pass: core_clk 665.6 ps (+2.4%), cfg_clk 755.0 ps, rail receive clocks 395.1 to 395.4 ps, rail
       transmit clocks 384.2 to 384.8 ps
   * - cross-level skew
     - pass: worst pair 109.1 ps of the 120 ps limit (top registers 646.0 to 735.3 ps, partition
       registers 626.2 to 674.8 ps)
   * - skew schedule
     - fail: stripe buffer -81.0 to +68.1 ps and descriptor RAM -12.7 ps against -40 ps within 15 ps;
       the coefficient banks' write clocks pass
   * - flat timing, func and shift
     - fail: the core reset into the partitions' reset synchronizers -118.0 ps at SS (func, 54
       endpoints); hold -1.0 ps at FF in both modes (12 endpoints at u_host_ingress.beat_data, TNS
       -6.5 ps); core_clk setup +4.2 ps

The skew schedule check of the top first counted the partitions' 64 fragment-buffer read clocks into
the top's group of 26 and took the partitions' registers into the mean; it now holds the top's schedule
against the top's own SRAMs and registers, and the partitions' SRAMs stay with the partition's own
schedule check. The figures above are from the check so mended, which still fails.

The core reset's miss needs a split of the core period between the levels (for example 450 ps to the
partition pins and the rest inside the partition), a change of the top's constraints that restarts the
top's flow from synthesis; it was not made in this run.

Sign-off checks of the routed top
---------------------------------

A whole sign-off run of the repaired layout was started and stopped in its DRC, which cuts the top's
GDS into 351 windows; the first five took about five minutes each on three cores, so the check would
need about ten hours. Those five windows reported 11,520 markers (V5.M6.AUX.2 7,194, V7.M8.AUX.2 1,099,
M4.S.5 998, V4.M5.AUX.2 820), whose weight against a stock block's classes the check did not reach. A
second run left out drc, bench, coverage and mutants (CI runs the last three) and was stopped after 98
minutes, with these checks finished (``runs/signoff/ecte_top_routed_checks.txt``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, design, structure, equivalence, placement, rtl, gate-level simulation, grid, LVS,
       crossings
     - pass
   * - antenna
     - not applicable, the kit has no antenna rules
   * - macros, routing, power, ir, corners, parasitics, slack, clocks, electrical, sdc, constrained,
       exceptions, levels, goals
     - not finished

The structure check first failed on the AXI4-Lite responses, which are always OKAY, and on the ignored
address and protection bits; these are now allowed, with the interface's reasons, in the top's sign-off
configuration. The project's own checks of hold buffers (5.98% of the cell area), SLVT share (12.49%
of 219,402 cells) and the scan shift (26 chains, 35,201 shifts at 200 MHz) pass on the same layout.

What was not run
----------------

The top's DRC, timing, power and IR checks of the sign-off command did not finish, so the top has no
sign-off run and no row in runs/signoff.csv, and the IR shares of the two levels are not measured. The
core reset's budget across the levels and the skew schedule of the stripe buffer are not fixed.
