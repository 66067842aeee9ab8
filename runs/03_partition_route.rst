Partition through routing and a first sign-off run
==================================================

The partition was taken from placement through the clock tree, hold repair, global and detailed
routing, fill and GDS (flow target ``final-ecte_rail``), and the sign-off command was run on it
once in full (``signoff run signoff/ecte_rail.toml -j 4``, 24 minutes). Figures are from the
flow's final report and the command's report, run on the scripts of commit 0c09e9a with the
reset synchronizer as it was before its fix.

Routing problems and their fixes
--------------------------------

* Every SRAM pin lay 6 nm off its M4 track, and global routing found no access to 2,433 pins. The
  SRAMs are now placed on the track grid.
* On two SRAMs the router's access patches reached the SRAMs' own supply rails (692 violations).
  Each SRAM is shifted by at most 36 nm in x.
* M5 supply straps in the SRAM pin channels blocked the pins; the grid now keeps them out.
* The first global route was 23,400 tracks over the router's 75% capacity. After the fixes it was
  269 tracks over on 262 gcell edges, each with free tracks, and detailed routing ended with no
  violation.

Clock trees
-----------

The SRAM clock pins hang on short trunks of their own, early by 30 to 55 ps, because every SRAM
input needs about 50 ps of hold. The offsets are the first skew schedule (Skew schedule document).

.. list-table::
   :header-rows: 1

   * - clock
     - registers
     - insertion at SS (ps)
     - target (ps)
     - skew at SS (ps)
   * - core_clk
     - 1,706
     - 261.6
     - about 250 (partition share)
     - 17.5
   * - rail_rx_clk
     - 819
     - 377.9
     - 380
     - 15.4
   * - rail_tx_clk
     - 323
     - 386.0
     - 380
     - 8.8

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - hold FF (ps)
     - cell area (um2)
     - hold buffers
   * - clock tree and repair
     - +143.3
     - +10.1
     - 3,142
     - 1,492 (3.73%)
   * - global route and repair
     - +136.7
     - +10.3
     - 3,182
     - 2,162 (4.92%)
   * - routed, extracted
     - +145.5
     - +5.5
     - 3,182
     - 2,162 (4.92%)

From the sign-off report: setup +150.7 / +228.9 / +267.4 ps at SS / TT / FF, hold +20.8 / +10.7 /
+6.3 ps (the worst is a scan path into an SI pin), clock skew 18.1 ps, port skew at most 11.7 ps,
clock slew 27.6 ps at TT, power 26.99 mW, IR drop 0.71% (limit 0.8%), no router violation, open or
short, DRC clean in the classes judged, coverage 99.3% of lines and 95.6% of branches.

Failures that were real:

* mutants: 21 of 30 caught (the run had only the workload in the bench's run list).
* structure: ``rail_tx_bytes[0,1,3,4]`` are constant outputs, since a beat carries 32 or 4 bytes.
* crossings: ``core_rst_n`` reached about 150 synchronously reset registers through the test bypass
  of the reset synchronizer, which synthesis had built with a redundant term. Test mode now blocks
  the synchronizer's clear instead of bypassing its output.
* record: no row in runs/signoff.csv yet.

Not yet looked at: the FF hold margin of +6.3 ps against the 4 to 6 ps that flat timing can lose.
