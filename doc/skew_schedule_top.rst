ecte_top skew schedule
======================

The top's clock trees are built for its own registers alone. The clock pins of its 27 SRAMs and the
three clock pins of each partition are taken off their nets while the trees are built and are hung back
on them afterwards (``flow/scripts/ecte_top_cts_post.tcl``).

* Each group of SRAM clock pins within 6 um of each other (the two SRAMs across a pin channel, or one
  SRAM of an outer column) gets one buffer beside it, legalized at once and held in place, fed from the
  tap of the register tree that brings the pins nearest their scheduled offset at SS. Every branch is
  tuned again once all stand. The coefficient banks'
  write clocks are far from the configuration registers' tree, so they get a trunk of their own from the
  clock gate, with repeaters every 100 um and delay buffers beside the pins.
* Each partition's core_clk pin gets a trunk of its own from the port, matched so that the pin is due
  at the top's mean register latency less the partition's own mean register latency (241.0 ps at SS,
  from the partition's final report). Registers on both sides of the spine ports then see the same
  insertion.
* Each rail clock reaches its partition pin through one buffer beside the pin.

Scheduled offsets
-----------------

An offset is the clock pin's latency less the mean register latency of the same clock at the same
corner, with the top's registers as the reference. A negative offset is an early clock. The routed
figures are those of the project's skew schedule check on the routed top of commit 5ec02dd, on the
flow's extraction. Every figure that rests on the SRAM views is an estimate, because those views are
typical only and carry a 10% derate.

.. list-table::
   :header-rows: 1
   :widths: 30 8 10 10 16 16 30

   * - group
     - pins
     - clock
     - offset at SS
     - routed at SS
     - routed at FF
     - path that needs it
   * - read clocks (``rclk`` of the 26 128x64 of the stripe buffer and the coefficient banks)
     - 26
     - core_clk
     - -40 ps
     - -50.9 to -18.3 ps
     - -29.0 to -4.3 ps
     - hold at ``raddr_in`` and ``ren_in`` from the parity encoder's and the decode control's address registers
   * - stripe buffer write clocks (``wclk`` of the 24 128x64)
     - 24
     - core_clk
     - -40 ps
     - -51.5 to -18.9 ps
     - -29.6 to -4.3 ps
     - hold at the write pins from the ingress's row registers
   * - coefficient bank write clocks (``wclk`` of the 2 128x64)
     - 2
     - cfg_clk
     - -40 ps
     - -68.4 to -64.7 ps
     - -38.3 to -36.0 ps
     - hold at the write pins from the control registers
   * - descriptor RAM clock (``clk`` of the 256x32)
     - 1
     - core_clk
     - -40 ps
     - -31.6 ps
     - -17.5 ps
     - hold at its address and write pins from the tracker

The stripe buffer's 48 clock pins lie in four columns of two stacks along the head. On the extracted
route they spread over -51.5 to -18.3 ps, because the taps that they hang from are long nets of the
register tree whose routed delay differs from the estimate by tens of picoseconds, so the routed trees do
not meet the schedule within 15 ps. The coefficient banks' write clocks lie 25 to 28 ps earlier than
scheduled. The hold at the SRAM pins is met on the extracted route with repair buffers instead. Timing
the branches again on global routes (late branches moved to earlier taps, delay buffers on early ones)
brought the routed pins within 25 ps of each other, but took the hold repair to 7.0% to 7.7% of the top's
cell area (run record Top sign-off run), and a tree with a branch for each SRAM put the routed SRAM clocks
53 to 81 ps ahead of the registers at 7.28% (run record Top feed points and clock branches). Trunks of
their own for the far groups, as the coefficient write clocks have, are the next step.

Partition clock pins
--------------------

A partition's core_clk pin is scheduled at the top's mean register latency less the partition's own
mean register latency, so its registers have an offset of 0 ps across the levels.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - pins
     - clock
     - pin offset at SS
     - routed at SS
   * - ``core_clk`` of the eight partitions
     - core_clk
     - -241.0 ps
     - -278.1 to -243.3 ps

The tree stage matches each trunk to its target within 12 ps with placement parasitics (397.4 to 420.3
ps against 409.0 ps at SS). The long trunks come out up to 26 ps faster on their routed wires, and the
top's register mean moves 5 ps later, so five of the eight pins lie 16.8 to 37.1 ps earlier than
scheduled (u_rail3 the furthest) and miss the 15 ps. The partitions' registers then stand up to 37 ps
ahead of the top's.

The rail clock pins have no scheduled offset. Their latency is the port buffer's, about 27 ps at SS,
and the partition's tree gives the rest of the rail clocks' 380 ps target.
