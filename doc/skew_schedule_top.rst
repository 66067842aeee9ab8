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
figures are those of the final report of the top at commit 18620e3, on the flow's extraction. Every figure that rests on the SRAM views
is an estimate, because those views are typical only and carry a 10% derate.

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
     - -49.3 to -11.6 ps
     - -27.7 to +4.2 ps
     - hold at ``raddr_in`` and ``ren_in`` from the parity encoder's and the decode control's address registers
   * - stripe buffer write clocks (``wclk`` of the 24 128x64)
     - 24
     - core_clk
     - -40 ps
     - -49.9 to -12.2 ps
     - -24.4 to +3.6 ps
     - hold at the write pins from the ingress's row registers
   * - coefficient bank write clocks (``wclk`` of the 2 128x64)
     - 2
     - cfg_clk
     - -40 ps
     - -71.3 to -69.1 ps
     - -39.0 to -37.0 ps
     - hold at the write pins from the control registers
   * - descriptor RAM clock (``clk`` of the 256x32)
     - 1
     - core_clk
     - -40 ps
     - -47.8 ps
     - -27.7 ps
     - hold at its address and write pins from the tracker

The stripe buffer's 48 clock pins lie in four columns of two stacks along the head. After the clock
tree stage their branches stood -59.7 to -14.9 ps from the mean with placement parasitics. On the
extracted route they spread over -49.9 to -11.6 ps in the layout of commit 18620e3 (-81.0 to +68.1
ps in that of commit 9d33d79), because the taps that they hang from are long nets of the register
tree whose routed delay differs from the estimate by tens of picoseconds, so the routed trees do not
meet the schedule within 15 ps. The coefficient banks' write clocks lie 30 ps earlier than scheduled
in the newer layout. The hold at the SRAM pins is met on the extracted
route with repair buffers instead. On global routes the branches already lie where the routed wires
keep them (within about 5 ps), so timing them again there was tried: late branches moved to earlier taps
of the register tree, early ones got delay buffers. The routed clock pins then came within 25 ps of the
lead (-64.5 to -27.5 ps), but hold on the clean route fell from -21 to -91 ps at SS and its repair took
7.0% to 7.7% of the top's cell area, against the 7% limit (run record Top sign-off run, on the layout
of commit 9d33d79). The layout keeps
the tree described above; trunks of their own for the far groups, as the coefficient write clocks have,
are the next step. A tree with a branch for each SRAM, taps chosen against lateness
and delay buffers on early branches, put the routed SRAM clocks 53 to 81 ps ahead of the registers and
took the hold buffers to 7.28% of the area, so it was withdrawn (run record Top feed points and clock
branches).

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
     - -292.2 to -250.8 ps

The rail clock pins have no scheduled offset. Their latency is the port buffer's, about 27 ps at SS,
and the partition's tree gives the rest of the rail clocks' 380 ps target.
