Top repair on the extracted route, judged as sign-off judges it
==============================================================

The layout of commit 47ea543 met setup (+5.6 ps at SS) and every limit in the flow's own view, and
the whole sign-off run on it failed setup at SS at 49 host inputs and the slew limit at two pins:

::

  fail slew/func/SS: 2 pins over; worst rebuffer76195/A 0.3564 ns (at most 0.32), rebuffer78934/A 0.3356 ns
  fail setup/func/SS: -0.003364 ns (at least 0), dma_in_data[3] to u_host_ingress.beat_data[3]$_DFF_P_/D;
       49 of 78248 endpoints miss, by 0.07593 ns in all

Causes
------

Port budgets. Each core_clk port budget counts from the register nearest the registers' mean clock
arrival. The flow chose that register when it last read its constraints, at the tree stage, on
estimated wires (``u_spine_reduce.word3_at1[165]``), and every later stage, the final report included,
kept the constraints that the stage before had written. On the routed wires that register came about
10 ps before the mean. Sign-off chooses the register on the routed layout
(``u_host_egress.gen_entry[1].value[1047]``, 696.4 ps late at SS), so its budget ended 10 ps later.
Timed on the flow's own extraction, one corner at a time:

.. list-table::
   :header-rows: 1

   * - session, layout of commit 47ea543
     - slack at ``dma_in_data[3]`` (ps)
   * - flow's final report (register chosen at the tree stage)
     - +6.6
   * - flow's constraints read again on the routed layout, flow's extraction, two corners
     - -4.4
   * - sign-off's constraints, flow's extraction, SS alone
     - -1.2
   * - sign-off's constraints, sign-off's extraction, SS alone
     - -2.3
   * - sign-off command
     - -3.4

The register picked on the routed layout in a two-corner session (``gen_entry[2].value[764]``, 697.1 ps)
lies within 0.7 ps of sign-off's. What is left between the flow's view and sign-off's is about 2 ps,
which the repair's setup margin of 5 ps covers. The extraction ahead of the repair also reached the
timing only through a SPEF, which the flow did not write there, so the report "before repair" and any
choice made there rested on global-route estimates.

Limits. The flow's final report did list the pins over the slew limit, and more of them (8 pins,
rebuffer76195/A at 404.5 ps), but no check judged that section. In the repair, the tool also cures nets
at the partitions' edges against their neighbours' switching, which no limit asks for, and it counts
over 2,000 such pins with the limit misses of each round. Rounds 27 to 30 mended the slew misses and
were undone because that count rose, and the repair ended "short of the target (limits)" with 8 pins
left of 17.

Changes
-------

- The detailed routing hook keeps the clean route (``5_2_route_clean.odb``), extracts it for timing,
  and reads the flow's constraints again before the repair; the final report reads them again after
  its parasitics (commits 19522b2, 45c000f).
- The repair runs twice: as before, then without the cures and without hold repair, for the pins left
  over a limit, with 5% of each slew limit kept in hand (``tools/routed_repair.tcl``).
- A load that misses setup on the clean route through a chain of buffers holding a hold buffer that
  its neighbours need is moved onto the output of the chain's first buffer, and the moved nets are
  routed again before the repair (``flow/scripts/ecte_top_hold_branches.tcl``). The tree stage's hold
  repair had put three hold buffers and the port buffer between ``dma_out_ready`` and the output clock
  gate's enable, whose clock arrives 500 ps into the tree, so that path missed by 2.5 to 3.8 ps and the
  repair could not take the buffers out without breaking hold at the port's other loads. On this layout
  the step moved the two loads that feed the gate's enable (-3.8 and +1.7 ps).
- The flow results fail on any pin that a final report lists over a slew, capacitance or fanout limit
  (``routed-limits-LEVEL``), and the damaged partition report in ``tests/cases`` carries one.

Tries
-----

.. list-table::
   :header-rows: 1

   * - run (all from the same clean route)
     - setup SS / hold SS / hold FF (ps)
     - pins over a limit
     - hold buffers
   * - commit 47ea543, final report
     - +5.6 / +8.3 / +8.3 (budgets from the tree stage)
     - 8
     - 6.20%
   * - cures left out of the whole repair, constraints read on estimates
     - -3.6 / +14.1 / +9.9
     - 0
     - 7.36%
   * - constraints read on the extraction, second call with hold repair
     - -2.5 / +14.2 / +9.9
     - 0
     - 8.11%
   * - second call without hold repair, hold branches moved (commit 5ec02dd)
     - +6.5 / +8.3 / +8.3
     - 0
     - 6.17%

Without the cures the tool's hold repair put about 9,300 hold buffers on ends that already met hold,
in both tries, so the second call now makes no hold repair. The -3.6 and -2.5 ps of the first two tries
are the path from ``dma_out_ready`` to the output clock gate's enable, which the repair reported met in
its own view in the first try, since its constraints had been read on estimates.

Result
------

The layout of commit 5ec02dd, final report on the flow's extraction: setup +6.5 ps at SS, hold +8.3 ps
at SS and FF, no pin over a limit, 0 router violations, 232,843 cells and 31,783.0 um2 of cell area
(fill and decap left out). The project's checks on it: hold buffers 6.17% of cell area, SLVT 12.61% of
cells, scan shift through all 26 chains. The flows of commits 8050b6c and 363004d, whose scripts differ
from it by comments and by the extraction's call moving to ``tools/``, rebuilt the same layout from the
clean route: their final DEF and netlist are byte-identical to it.

Sign-off run
------------

``signoff run signoff/ecte_top.toml -j 12 --only routing,slack,electrical`` on this layout (1 hour 28
minutes, excerpt ``runs/signoff/ecte_top_5ec02dd.txt``):

.. list-table::
   :header-rows: 1

   * - item
     - layout of commit 47ea543
     - layout of commit 5ec02dd
   * - setup/func/SS, registers
     - -3.4 ps, 49 endpoints
     - +9.0 ps (``dma_out_ready`` to the output clock gate), +9.2 ps at the host inputs
   * - slew at SS, func and shift
     - 2 pins over, worst 356.4 ps
     - none over, worst 288.9 ps
   * - hold, the top's own endpoints, FF
     - met
     - +4.8 ps
   * - rail port items ('tool:' rows)
     - -231.7 ps out, -229.9 ps hold
     - -231.2 ps out, -230.0 ps hold
   * - routing
     - no verdict after 2 hours 40 minutes
     - pass

Every item of slack and electrical passes but the rail port items, and routing passes all its rules.
The command asked for the rows of setup at SS, of the two slew items and of routing to be taken out of
the open items, which was done. The routing check reads the routed nets back and checks them in strips:
with tiles of 17 um the westmost strip (x under 34.4 um) gave 98 markers, as in the run of commit
47ea543, and the strips east of it 8 to 90; with tiles of 21 um the same strip gave 1, and all of
the check's rule items passed.

DRC and LVS
-----------

``signoff run signoff/ecte_top.toml -j 12 --only drc,lvs`` on this layout (37 minutes) passed both: no
rule beyond a stock block's in 351 of the die's 1,755 windows (437,147 markers in the 17 rules that
stock blocks break too, against 436,260 on the layout of commit 47ea543), and LVS traced every pin and
port to its net.

What was not run
----------------

The rest of the sign-off command's checks (among them the IR drop and the constraint audit) were not
run on this layout; the whole run of commit 47ea543, on the same placement, tree and grid, is the latest
for them. The flat timing on this layout reads the core reset at -43.3 ps and ``dma_in_ready`` at
-15.4 ps, as before, and hold at +16.1, +8.9 and +2.3 ps at SS, TT and FF: the repair traded the host
inputs' hold margin for setup (the worst flat hold at FF is now at ``u_host_ingress.beat_data[598]``).
The partition's flow, which also counts its port budgets from the registers chosen at its tree stage,
was not changed; its sign-off passed with it (setup +107.0 ps, hold +6.0 ps).
