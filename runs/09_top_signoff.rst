Top sign-off run
================

The routed top of commit 9d33d79 (the clean route of commit 80962b0 with its repair on the extracted
route) went through a whole run of the sign-off command, and three layout changes were tried beside
it: the core reset's budget split between the levels, twice, and a second timing of the SRAM clock
branches on global routes.

Whole sign-off run
------------------

``signoff run signoff/ecte_top.toml -j 9 --record`` on the snapshot of that layout (``-D layout=...``),
with the partition of commit c52ba34 as its macro. Excerpt: ``runs/signoff/ecte_top_whole.txt``.

The run started at 10:41 and had run for five hours when this record was written. The checks that had
ended, in the order that they ended:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, design, structure
     - pass (constant outputs and unread inputs only those listed)
   * - equiv, rtl
     - pass (with scan_en = 0; 16 of 118,535 compare points rest on 20,000 random cycles)
   * - bench, coverage, mutants
     - pass; the twelve runs took 41 s beside the run's other jobs; five survivors noted
   * - gatesim
     - pass, 24 items
   * - lvs
     - pass, traced to the cells' and the partitions' pins
   * - crossings
     - pass, 4 items
   * - drc
     - no rule beyond a stock block's in 351 of the die's 1,755 windows (298,549 markers in 17 stock
       rules); the check fails only on the row that listed it as open
   * - placement, grid
     - pass
   * - electrical, parasitics, corners
     - pass, but for the rows that listed them as open
   * - slack
     - open: setup at SS -0.6 ps at one of 78,246 endpoints (ram 17's read data into the parity
       encoder, on the command's extraction); the rail transmit outputs -270.8 ps at SS (1,278 of
       3,251) and the partitions' receive inputs' hold -231.3 ps (SS), -180.5 ps (TT) and -155.8 ps (FF)
       in both modes (2,144 pins), all on rail port paths
   * - power
     - pass, but for the row that listed it as open
   * - ir
     - could not run: the configuration's feed points missed the grid's M9 straps

The rail port paths miss because the command reads each partition by its Liberty view. A rail clock's
registers all lie inside the partitions, so the top has none on it, and the port budgets count from
the clock's edge at the port, while the partitions' arcs carry their own trees (360.3 and 371.3 ps of
mean register latency at SS). The project's flat timing across the hierarchy counts from the partition
registers' mean and meets the same ports (transmit +134.7 ps setup at SS, receive hold +9.7 ps at FF);
it stands in, and the rows are marked 'tool:'.

The IR check's feed points were written for VDD on the even bump columns, 0 and 5 um right of each
column, but the grid draws VSS on the even columns and centres its two M9 straps 1 um left and 4 um
right of the column. The feed points now follow the grid, and the integration notes say so (section
Power). ``signoff run --only ir`` on the same layout then read VDD at 30.3 mV worst, 4.32% of 0.7 V
against the 2% limit and the top's 1.2% share, 7.06 mV on average, with 136 mW in all. The worst cells
stand at (90.8, 33.8) um and (90.5, 67.8) um, in the stripe buffer's pin channel between two SRAM
columns, where the SRAM clock branch buffers stand too. How the grid feeds that channel was not traced
in this run. VSS had not been reported when the run was stopped. Tracing the channel's straps and
feeding it better is the next step.

Checks that the whole run had not ended
---------------------------------------

``signoff run signoff/ecte_top.toml -j 4 --only macros,routing,clocks,sdc,constrained,exceptions,levels,goals``
on the same layout (excerpt ``runs/signoff/ecte_top_rest.txt``). The macros check passes. The clocks,
sdc, constrained and exceptions checks all wait on one audit session of the constraints for each mode,
and the session of func at SS had not finished after 60 minutes, the allowance of that run (patience
3), so the four ended without a verdict. The configuration now sets patience = 8. Routing, levels and
goals had not ended when this record was written.

Core reset budget split
-----------------------

The flat timing check reads the core reset into the partitions' reset synchronizers at -118.0 ps,
because the top bounds core_rst_n to the partition pins by a whole core period and the partition bounds
its own part by another. The constraint fix gives the top 470 ps to the partition pins and the partition
239.2 ps from its pins. Synthesis gave the same netlist. Two layouts were tried, on the branch
trial/reset-split:

.. list-table::
   :header-rows: 1

   * - figure
     - 9d33d79 (one period at each level)
     - split (7abf7c3)
     - split, with reset trunks at the tree stage (c40c0a2)
   * - placed setup (ps)
     - -114.5
     - -124.3
     - -124.3 (same placement)
   * - core reset to the far partition pin before the tree stage's repair (ps)
     - 599.6 of 709.2 (routed)
     - 731.4 of 470
     - 631.7 of 470 (8 repeaters over 705 um to u_rail7)
   * - setup at SS after the tree stage's repair (ps)
     - +9.6
     - -38.4
     - -162.0
   * - SLVT share after that repair
     - 11.2%
     - 20.7%
     - 14.4%
   * - tracks over capacity at global route
     - 1,880
     - 9,074
     - 2,640
   * - router violations left
     - 0
     - 34
     - 41

With the split, the tree stage's repair goes by its worst end, the reset at -261 ps, and resized
167,265 cells and rebuilt 16,544 buffers, among them rebuffers of the rail 3 and 7 receive ports in the
strip above and below those partitions, where global routing then overflowed (127% at (529.0, 262.2)
um). Trunks from one buffer at the port, with a BUFx12 every 100 um and held from repair, kept the
repair from rebuilding the design, but on the flow's placement estimate of signal wires a 100 um step
takes about 79 ps, so the trunk to u_rail7 took 631.7 ps, stayed the worst path, and the repair ended
at -162.0 ps on it; before that repair the top's own coefficient write reset synchronizer, at the east end, was 151.1 ps
over its period as well. The routes of both end with violations, most of them at the stripe buffer's pin edges
(x = 88.8 and 110.5 um), so neither has an extracted route. The constraints stay as they were. The
split needs a reset tree that meets 470 ps on the estimate (shorter steps and stronger repeaters on the
upper layers), built before placement so that the placer never sees the reset fail.

SRAM clock branches on global routes
------------------------------------

On global routes the stripe buffer's branches lie where the routed wires later keep them (ram 0 at -83.0
ps there and -81.0 ps routed, ram 11 at +72.6 and +68.0 ps), while the tree stage, on placement
estimates, saw them within 12 ps of the lead but for two groups that no tap within 150 um could serve.
On the branch trial/sram-schedule the global route stage times each core_clk branch again
(``flow/scripts/ecte_top_sram_schedule.tcl`` there):
a branch more than 8 ps late moves to an earlier tap within 250 um, one more than 8 ps early gets delay
buffers, and one still late a BUFx16f, each round routed incrementally. On the layout of 80962b0 this
took the branches from -45.1..+112.3 ps to -12.5..+12.7 ps of their lead at global route.

In the first version the new wire hung on the tap, with a repeater midway over 100 um. Routed and
repaired (commit 89b2ad7), it met timing and closed detailed routing, but the schedule and the hold
budget traded places:

.. list-table::
   :header-rows: 1

   * - figure
     - 9d33d79
     - branches retimed, wire on the tap (89b2ad7)
   * - tracks over capacity at global route
     - 1,880
     - 1,620
   * - router violations
     - 0
     - 0, after the first call
   * - setup SS / hold SS / hold FF, final report (ps)
     - +3.6 / +8.4 / +8.1
     - +5.9 / +8.3 / +8.1
   * - core_clk register spread at SS (ps)
     - 89.3
     - 110.7
   * - hold buffers, share of cell area
     - 5.98%
     - 7.71% (limit 7%)
   * - read clocks against the register mean, SS (ps)
     - -80.4 to +68.0
     - -56.4 to -21.5
   * - stripe buffer write clocks (ps)
     - -81.0 to +68.1
     - -57.0 to -26.8
   * - descriptor RAM clock (ps)
     - -12.7
     - -46.6 (passes)

The moved branches loaded upper nets of the register tree with up to 250 um of wire, which slowed the
registers below them. In a second version a moved branch takes its new tap through a repeater beside the
tap (commit dc0e821), so that the tap sees one input pin. At global route every branch then stood within
10.8 ps of its lead, and the register spread stayed as it was, but the routed branches drifted further
from the global route's figures than before and hold repair still grew:

.. list-table::
   :header-rows: 1

   * - figure
     - 9d33d79
     - wire on the tap (89b2ad7)
     - repeater beside the tap (dc0e821)
   * - core_clk register spread at SS (ps)
     - 89.3
     - 110.7
     - 85.4
   * - hold at SS / FF on the clean route, before repair (ps)
     - -20.8 / -50.9 (80962b0)
     - -91.1 / -62.2
     - -91.1 / -62.2
   * - setup SS / hold SS / hold FF, final report (ps)
     - +3.6 / +8.4 / +8.1
     - +5.9 / +8.3 / +8.1
     - +5.5 / +8.5 / +8.1
   * - hold buffers, share of cell area (project's check)
     - 5.98%
     - 7.71% (flow's count)
     - 7.02%
   * - read clocks against the register mean, SS (ps)
     - -80.4 to +68.0
     - -56.4 to -21.5
     - -64.5 to -27.6
   * - stripe buffer write clocks (ps)
     - -81.0 to +68.1
     - -57.0 to -26.8
     - -59.0 to -27.5
   * - descriptor RAM and coefficient write clocks
     - -12.7 ps fails; pass
     - pass; pass
     - pass; pass

Both versions bring the SRAM clock pins within 25 ps of the schedule, where the routed tree of 9d33d79
misses it by up to 108 ps, but both leave hold 91 ps short at SS on the clean route, against 21 ps
without them, and the hold repair then takes 7.0 to 7.7% of the cell area against the 7% limit. Where
that hold miss comes from was not traced in this run. The retune therefore stays on the branch
trial/sram-schedule, and the top keeps the tree of 9d33d79, whose whole sign-off run is above. The next
step is to find the paths that the moved branches make short at SS before repair, and to give the
stripe buffer's two far groups (ram 11 and 17, ram 23) trunks of their own from the root, as the
coefficient write clocks have.
