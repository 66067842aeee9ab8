Partition gate-level runs from random start values
==================================================

The sign-off command's gate-level check of the partition runs the top's testbench with the RTL of the
top around one partition netlist (``ecte_tb.dut.u_rail0``), from three random start values and from
all ones. On commit 47385c8 every one of the twelve runs failed from seed 1 and from all ones, at the
first ``core_clk`` edge, in the tracker's assertion that at most one buffer slot is freed a cycle:

::

  [1000] %Error: frag_tracker.sv:594: Assertion failed in ecte_tb.dut.u_tracker.one_discard_a_cycle: 'assert' failed.

The workload figures also no longer matched ``runs/signoff.csv``, which held those of the partition's
whole run on commit c52ba34 with an earlier, longer testbench (``bench_cycles`` 3983 against 4875,
``bench_workload_start_ns`` 737.5 against 1370.9, ``bench_workload_end_ns`` 2679.4 against 3312.7).

Cause
-----

Each unit of the top takes its reset from a register that copies the synchronized core reset. The
testbench asserts ``core_rst_n`` at 0.1 ns, which clears the synchronizer at once, but the copy
changes only at the first ``core_clk`` edge (0.555 ns), and that edge is also the first at which the
assertion is sampled. A trace of the two-state build from seed 1 shows the tracker's reset copy still
at 1 and ``arr_free_valid`` at 10010100 up to that edge. Seeds 2 and 3 passed. The four-state
simulator did not fail from random start values (the workload run, seeds 1 to 5), and why it does not
was not looked into. The registered copies came after the partition's last whole run, so
the check had not met them.

Fix
---

The testbench switches the design's assertions off at time zero and on when ``core_rst_n`` first
rises (commit 6f3b457). The design is unchanged. With one_discard_a_cycle changed to require exactly
one bit, seed 1 still fails after the power-up reset, at 26.0 ns in the two-state build and 25.4 ns
in the four-state simulator.

.. list-table::
   :header-rows: 1

   * - run
     - commit 47385c8
     - commit 6f3b457
   * - two-state build of the RTL from seeds 1 to 3 and all ones
     - workload run only: fails from seed 1 and all ones
     - twelve runs: 48 of 48 pass
   * - ``make bench`` (four-state, thirteen runs)
     - pass (CI of commit 66bf057, same RTL and testbench)
     - pass
   * - gate-level check of the partition (``signoff run signoff/ecte_rail.toml``)
     - 0 of 13 items (synthesized netlist; the routed netlist was not built)
     - 24 of 24 items
   * - whole sign-off run of the partition
     - not run
     - SIGNOFF PASS

The whole run (``signoff run signoff/ecte_rail.toml -j 12 --record``, 12 minutes, console in
``runs/signoff/ecte_rail_full.txt``) rewrote the partition's rows of ``runs/signoff.csv``. The layout
figures are those of commit c52ba34 (setup +107.0 ps, hold +6.0 ps, 209,115 um of wire, 3,187.6 um2 of
cells). The workload figures are those of the present testbench, and the power on that workload is
28.39 mW (27.24 mW before). The IR drop is 0.676% (VDD) and 0.738% (VSS) against 0.8%. Mutants: 27 of
30 over all modules and 18 of 20 in control logic, with the survivors of the kinds that the testbench
document lists.

The top's gate-level check with this testbench (``signoff run signoff/ecte_top.toml -j 6 --only
gatesim`` on commit 5251771) passed all twelve runs on the top's synthesized netlist, from three random
starts and all ones. The top's routed netlist was not built for it, so that half of the check was not
run.
