ecte_top skew schedule
======================

The top's clock trees are built for its own registers alone. The clock pins of its 27 SRAMs and the
three clock pins of each partition are taken off their nets while the trees are built and are hung back
on them afterwards (``flow/scripts/ecte_top_cts_post.tcl``).

* Each group of SRAM clock pins within 20 um of each other gets one buffer beside it, fed from the tap of
  the register tree that brings the pins nearest their scheduled offset at SS. The coefficient banks'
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
corner, with the top's registers as the reference. A negative offset is an early clock. The figures
after the tree are those of the clock tree stage of the flow at commit d2a4ed6 after repair, with
placement parasitics, so they are estimates until the top is routed and extracted. Every figure that
rests on the SRAM views is an estimate, because those views are typical only and carry a 10% derate.

.. list-table::
   :header-rows: 1
   :widths: 30 8 10 10 16 16 30

   * - group
     - pins
     - clock
     - offset at SS
     - after the tree at SS
     - after the tree at FF
     - path that needs it
   * - read clocks (``rclk`` of the 26 128x64 of the stripe buffer and the coefficient banks)
     - 26
     - core_clk
     - -40 ps
     - -56.6 to +111.4 ps
     - -33.7 to +142.1 ps
     - hold at ``raddr_in`` and ``ren_in`` from the parity encoder's and the decode control's address registers
   * - stripe buffer write clocks (``wclk`` of the 24 128x64)
     - 24
     - core_clk
     - -40 ps
     - -28.2 to +111.3 ps
     - +6.1 to +142.0 ps
     - hold at the write pins from the ingress's row registers
   * - coefficient bank write clocks (``wclk`` of the 2 128x64)
     - 2
     - cfg_clk
     - -40 ps
     - -49.5 to -48.6 ps
     - -36.7 to -35.8 ps
     - hold at the write pins from the control registers
   * - descriptor RAM clock (``clk`` of the 256x32)
     - 1
     - core_clk
     - -40 ps
     - -50.0 ps
     - -27.8 ps
     - hold at its address and write pins from the tracker

The stripe buffer's 48 clock pins lie in four columns of two stacks along the head. Their branches
came -97.2 to -1.8 ps from the mean when they were hung on the tree, and the clock tree stage's repair
then moved them later, so they do not meet the schedule within 15 ps. A trunk of their own, as the
coefficient write clocks have, and a tree that repair leaves alone are the next steps.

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
     - after the tree at SS
   * - ``core_clk`` of the eight partitions
     - core_clk
     - -241.0 ps
     - -255.5 to -223.3 ps

The rail clock pins have no scheduled offset. Their latency is the port buffer's, about 27 ps at SS,
and the partition's tree gives the rest of the rail clocks' 380 ps target.
