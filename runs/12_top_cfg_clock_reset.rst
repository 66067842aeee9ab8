Top configuration clock through a core reset
============================================

cfg_clk is core_clk through the clock gate u_cfg_gate in clock_reset, enabled every other cycle, and
cfg_clk_out forwards it to the AXI4-Lite master. Up to commit 65a0818 the gate's enable cfg_phase was
held at 1 while the core reset synchronizer was asserted, so the gate passed every core_clk pulse. At
every core reset, power-up included, cfg_clk_out rose 709.2 ps apart from the first core_clk edge of the
reset to the third or fourth edge after its release, about 35 edges for a reset of the minimum length.
The handed-off constraints define cfg_clk_out only as core_clk divided by two, so no chip-level timing
sees that rate. Inside the block the cfg reset copy and its loads could be launched and captured one
core period apart at the release, where static timing gives them a whole cfg period.

Change
------

The divider now toggles at every core_clk edge, in reset or not (commit 4c6144b). It has no reset, and
its phase is set to 0 at the edge after the core synchronizer releases, from one registered copy of the
synchronized reset. That load can only remove a cfg edge, so one cfg cycle may last three core periods
and none is shorter than two. A four-state simulation cannot give a divider without a reset a known
phase during a reset that starts at power-up, so cfg_clk_out is unknown there until the load (the
control check now expects it known from the falling core_clk edge after the fourth edge after
core_rst_n rises, as the Upolu-ECTE interface states in section Resets). The cfg synchronizer gets 16
cfg_clk edges in a core reset of the minimum length.

The bench run cfg_clock times every interval between rising edges of cfg_clk_out across the power-up
reset and ten minimum-length core resets at random points, and core_reset (49 resets) does the same,
so that the sign-off command's bench, which takes at most 12 runs, carries the check. On the
clock_reset of commit 65a0818 both fail at every reset, in the four-state simulator with a random start
and in the two-state build:

::

  BENCH FAIL at 1.975 ns: cfg_clk_out rose 710 ps after its last rise, under two core periods (1420 ps)
  26.825 ns: the last 34 intervals of cfg_clk_out were under two core periods
  BENCH FAIL at 692.095 ns: cfg_clk_out rose 710 ps after its last rise, under two core periods (1420 ps)
  717.655 ns: the last 35 intervals of cfg_clk_out were under two core periods

On commit 4c6144b every run of ``make bench``, ``make fourstate`` and ``make bench-twostate`` passes
(cfg_clock: 1,500 rising edges, seven intervals of three core periods, every first AXI4-Lite transfer
after a reset at the sixth cfg_clk_out edge). The sign-off command's bench, coverage and mutant checks
pass with the same four survivors as before.

Layout
------

The top was laid out again from its synthesis. The flow of commit 65a0818 on the RTL of commit 65a0818,
rebuilt here at six threads, gave the layout of commit 18620e3 to the cell (setup +9.9 ps at SS, hold
+8.4 and +8.0 ps, 233,413 cells), so the runs below differ by their inputs alone.

.. list-table::
   :header-rows: 1

   * - figure
     - RTL of 65a0818
     - new RTL
     - gate and enable pinned
     - and rerouting rounds (47ea543)
   * - after the tree stage's repair, setup / hold SS / hold FF (ps)
     - +9.9 / -103.1 / -73.6
     - -0.1 / -109.0 / -72.6
     - -2.1 / +12.4 / +10.0
     - -2.1 / +12.4 / +10.0
   * - hold buffers after the tree stage
     - 21,167 inserted
     - 5,760, 1.56%
     - 22,219, 5.44%
     - 22,219, 5.44%
   * - router violations
     - 0
     - 3
     - 58
     - 0
   * - extracted, setup / hold SS / hold FF (ps)
     - +9.9 / +8.4 / +8.0
     - -39.7 / -107.8 / -72.9, not repaired
     - not extracted (shorts)
     - +5.6 / +8.3 / +8.3
   * - cells, area (fill and decap left out)
     - 233,413, 31,816.9 um2
     - 204,091, 30,270.7 um2
     - 221,501 at global route
     - 230,535, 31,566.9 um2

With the new RTL the enable registers (cfg_phase and the copy of the synchronized reset) formed a chain
that the pipeline spreading pinned towards the gated clock's far loads, as if the clock were data.
cfg_phase stood at (524.4, 140.7) um, 210 um from the gate at (315.0, 172.5) um. The gate's clock pin
comes early in the core_clk tree (346.7 ps at SS) because the cfg tree behind it needs the time, while
the register sat on a leaf (724.2 ps), so the enable had only what the period leaves after the
difference:

::

  Startpoint: u_clock_reset.cfg_phase$_DFF_P_
  Endpoint: u_clock_reset.u_cfg_gate.u_icg
     724.2  724.2   clock network delay (propagated)
    ... seven slew repair buffers ...
                    1061.4   data arrival time
     346.7 1055.9   clock network delay (propagated)
                    1021.8   data required time
                     -39.7   slack (VIOLATED)

At the tree stage the same path missed by 196.7 ps. The hold repair after it (17,761 endpoints) was
then partly taken back, because setup repair could not win back what it cost, and the route kept hold
misses down to -107.8 ps. The same
path was the worst at that stage with the old RTL too (-207.6 ps), where sizing closed it. The gate and
both registers are now pinned beside the reset synchronizers (``flow/scripts/ecte_top_clusters.tcl``),
and the tree stage's repair then met hold.

That build left 58 router violations after four calls: 20 M5 end-of-line keep-outs, 10 M5 end-of-line
spacings, 21 cut spacings on V4 to V6, six M5 and M6 shorts and one corner spacing. All but one lay at
the read-data pins of the stripe buffer's SRAMs (x = 88.8 and 110.5 um, at pins 144 nm apart), within
0.8 um of an M6 supply strap pair, and the router reported that they do not move because they lie at
obstructions, pins or supply wires. Those pins' data cross the next SRAM column on M6 to the parity
encoder, so each climbs to M6 at the pin edge, and next to a strap pair the climb must first jog on M5
along the same track as its neighbours. The first build with the new RTL had three such violations, the
old RTL none. On a copy of the database, taking up only the nets in the violations and routing again
stayed at 26 to 28 violations over five rounds. Taking up every signal net with a wire within 1 um of a
violation cleared them in two rounds. The post-route hook now does that, up to four rounds, after the
router's further calls (``flow/scripts/ecte_top_detail_route_post.tcl``); in the rebuilt top the rounds
went from 58 to 1,268 violations (1,674 nets rerouted) and then to 0 (11,449 nets rerouted), and the
repair on the extracted route followed.

Checks on the new layout
------------------------

The project's own checks on the layout of commit 47ea543:

.. list-table::
   :header-rows: 1

   * - check
     - layout of 18620e3
     - layout of 47ea543
   * - insertion delay, core_clk / cfg_clk (ps)
     - 661.6 / 774.1
     - 649.7 / 762.0
   * - core_clk across levels, worst pair (ps)
     - 84.3
     - 89.5
   * - hold buffers, share of cell area
     - 6.16%
     - 6.20%
   * - SLVT share of cells
     - 11.1%
     - 12.63%
   * - flat setup at SS, core reset into the partitions' synchronizers (ps)
     - -185.2 (54 endpoints)
     - -51.9 (18 endpoints)
   * - flat setup at SS, ``dma_in_ready`` (ps)
     - -33.5
     - -15.2
   * - flat hold at SS / TT / FF, func (ps)
     - +16.1 / +7.2 / +0.6
     - +16.1 / +8.9 / +4.1
   * - stripe buffer clock pins against -40 ps (ps)
     - -49.9 to -11.6
     - -51.5 to -18.3
   * - coefficient bank write clocks against -40 ps (ps)
     - -71.3 to -69.1
     - -68.4 to -64.7
   * - partition core_clk pins against -241.0 ps (ps)
     - -292.3 to -250.9, six fail
     - -278.1 to -243.3, five fail
   * - scan shift, 26 chains
     - pass
     - pass

The placed top, with ideal clocks, reads -124.6 ps on core_clk (TNS -2,745.5 ps, 89 endpoints), against
-114.5 ps before; the clock tree stage's repair closes it.

Sign-off run
------------

``signoff run signoff/ecte_top.toml -j 12 --record`` on this layout (excerpt
``runs/signoff/ecte_top_47ea543.txt``) passed lock, size, design, structure, equivalence, bench,
coverage, gate-level simulation, rtl, crossings, mutants, placement, grid, power, LVS, macros,
parasitics, corners and DRC (no rule beyond a stock block's in 351 windows). The IR drop is that of the
layout of commit 18620e3, whose grid this one keeps. Two misses are new:

::

  fail drop/VDD: 1.8919 % (at most 1.2), 13.2 mV at sram_clock98626 (91.152, 265.41)
  fail drop/VSS: 2.0393 % (at most 1.2), 14.3 mV at u_coef_table.u_coef_high.u_ram (643.848, 134.544)
  fail slew/func/SS: 2 pins over; worst rebuffer76195/A 0.3564 ns (at most 0.32), rebuffer78934/A 0.3356 ns
  fail setup/func/SS: -0.003364 ns (at least 0), dma_in_data[3] to u_host_ingress.beat_data[3]$_DFF_P_/D;
       49 of 78248 endpoints miss, by 0.07593 ns in all

The flow's final report met both on its own extraction. At the dma_in inputs the command counts the
budget from a register at 696.4 ps of latency (u_host_egress.gen_entry[1].value[1047]), while the
capturing ingress registers sit at about 628 ps, and the hold repair put four hold buffers, about 210
ps, on each input for hold at FF. Both are listed as open with a repair on the routed database as the
next step. The rail port items failed as on the earlier layouts (transmit outputs up to -231.7 ps,
receive pins' hold up to -229.9 ps), which the flat timing stands in for. The run was stopped after 2
hours 40 minutes: its routing check had found 98 markers in the westmost strip of the routed nets read
back (x under 34.4 um, mostly M5 end-of-line keep-outs) and was checking them again in smaller tiles,
and its constraint audit had audited shift at SS for 31 minutes, so clocks, sdc, constrained,
exceptions, levels, goals and the record have no verdict.

What was not run or did not pass
--------------------------------

The partition's RTL, constraints and flow did not change. It was rebuilt here from a clean build folder
(setup +100.6 ps at SS and hold +4.8 ps at FF in the flow's final report), and its whole sign-off run of
commit c52ba34 was not repeated. The skew schedule, the flat
timing of the core reset and of ``dma_in_ready`` and the top's IR drop stay open (signoff/pending).
