Runs
====

Every run that decided something, with its record. Slack is setup at SS (placement with ideal
clocks, routing with extracted parasitics and propagated clocks), hold at FF, both with 5% OCV and
the locked uncertainty. Overflow is the global router's count of tracks over its 75% capacity; in
every partition run each such edge still had free tracks. Area is standard-cell area without fill
and decap.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - trial synthesis
     - 62733f1
     - ecte_rail
     - synthesis
     - met
     - 0
     - n/a
     - n/a
     - n/a
     - 2,530
     - Trial synthesis at full size
   * - trial synthesis
     - dcac779
     - ecte_top
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 16,349
     - Trial synthesis at full size
   * - first outline
     - 00aaa69
     - ecte_rail
     - placement
     - +168
     - 0
     - n/a
     - n/a
     - n/a
     - 3,013
     - First placement of both levels
   * - resized outline
     - 34da068
     - ecte_rail
     - placement
     - +134
     - 0
     - n/a
     - n/a
     - n/a
     - 3,005
     - First placement of both levels
   * - first placement
     - 00aaa69
     - ecte_top
     - placement
     - -403
     - -98,393
     - n/a
     - n/a
     - n/a
     - 25,657
     - First placement of both levels
   * - first routing
     - 0c09e9a
     - ecte_rail
     - sign-off run
     - +145.5
     - 0
     - +5.5
     - 269
     - 0
     - 3,182
     - Partition through routing and a first sign-off run
   * - routing after the reset fix
     - 0209f26
     - ecte_rail
     - views
     - +107.8
     - 0
     - +4.0
     - 933
     - 0
     - 3,196
     - this table
   * - whole sign-off run
     - 45bd19a
     - ecte_rail
     - sign-off
     - +112.3
     - 0
     - +4.7
     - n/a
     - 0
     - 3,182
     - README (targets and results)
   * - RTL timing fixes
     - cf9eb5e
     - ecte_top
     - placement
     - -209.7
     - -8,888
     - n/a
     - n/a
     - n/a
     - n/a
     - Top placement timing
   * - placement clusters
     - ea00f7e
     - ecte_top
     - placement
     - -113.7 (cfg_clk), -85.3 (core_clk)
     - -1,458
     - n/a
     - n/a
     - n/a
     - n/a
     - Top placement timing
   * - reset copies, egress selects, counters
     - dcb2087
     - ecte_top
     - placement
     - -44.4 (core_clk), +133.1 (cfg_clk)
     - -1,130
     - n/a
     - n/a
     - n/a
     - n/a
     - Top reset distribution and pipelining
   * - partition rail trees at 355 ps
     - c52ba34
     - ecte_rail
     - sign-off
     - +107.0
     - 0
     - +6.0
     - 0
     - 0
     - 3,188
     - README (targets and results)
   * - macros on pin tracks
     - 240d031
     - ecte_top
     - placement
     - -100.0 (core_clk)
     - -15,240
     - n/a
     - n/a
     - n/a
     - n/a
     - Top clock tree and routing
   * - top clock tree and repair
     - 240d031
     - ecte_top
     - clock tree
     - +4.7
     - 0
     - -56.0
     - n/a
     - n/a
     - 30,539
     - Top clock tree and routing
   * - top global route, no repair after it
     - 240d031
     - ecte_top
     - global route
     - -320.4
     - -57,881
     - -67.2
     - 24,136
     - n/a
     - 30,539
     - Top clock tree and routing
   * - top detailed route
     - 240d031
     - ecte_top
     - detailed route, not closed
     - n/a
     - n/a
     - n/a
     - 24,136
     - 2,615 (1,524 with off-track wires)
     - 30,539
     - Top clock tree and routing
   * - top at placement density 0.60
     - 1ff044a
     - ecte_top
     - detailed route, stopped
     - -284.5
     - -71,541
     - -79.4 (SS)
     - 25,456
     - 27,139 after three rounds
     - 30,621
     - Top clock tree and routing
   * - top with the egress selects unpinned
     - 48c4101
     - ecte_top
     - detailed route, stopped
     - +10.4 (after the tree)
     - 0
     - +10.0
     - 67,102
     - 90,300 in the first round
     - 30,085
     - Top clock tree and routing
   * - top head, three columns of eight (rerun)
     - 70f068d
     - ecte_top
     - global route
     - -320.4 (global routes)
     - n/a
     - -93.3 (SS)
     - 24,136
     - not run
     - 30,539
     - Top head floorplan
   * - top head, corridor without blockage
     - d2a4ed6 (first try)
     - ecte_top
     - global route
     - +9.9 (after the tree)
     - 0
     - -57.1
     - 30,411
     - not run
     - 30,533
     - Top head floorplan
   * - top head, corridor and west row FIFO
     - d2a4ed6
     - ecte_top
     - detailed route, not closed
     - +5.1 after the tree, -215.0 on global routes
     - -153,900 on global routes
     - +10.0 after the tree, -154.1 on global routes
     - 3,114
     - 261
     - 31,042
     - Top head floorplan
   * - top head, 6 um pin channel and paired output pins
     - d2a4ed6 with changes
     - ecte_top
     - global route, stopped
     - +11.2 (after the tree)
     - 0
     - +2.7
     - about 10,200 in the congestion report
     - not run
     - n/a
     - Top head floorplan
   * - top head 135 um, east-end RAMs stacked
     - d2a4ed6 with changes
     - ecte_top
     - global route, stopped
     - -379.7 (global routes)
     - -71,513
     - -132.4
     - 9,001
     - not run
     - 30,623
     - Top head floorplan
   * - top, one tie per mask, M8 spacing, held clock branches, no rows in the pin channels
     - 951f77b with changes (first try)
     - ecte_top
     - global route, stopped
     - +9.7 after the tree, -180.5 on global routes
     - -33,782 on global routes
     - -66.1 after the tree
     - 20,870
     - not run
     - 30,817
     - Top route closure
   * - same, tie nets kept from repair
     - 951f77b with changes
     - ecte_top
     - detailed route, stopped
     - +9.5 after the tree, -131.5 on global routes
     - -8,452 on global routes
     - +10.0 after the tree, -34.3 on global routes
     - 9,512
     - 9,557 when stopped
     - 30,955
     - Top route closure
   * - top, ties, M8 spacing, clock branches
     - 951f77b
     - ecte_top
     - detailed route, not closed
     - +0.4 after the tree, -145.7 on global routes
     - -70,756 on global routes
     - +4.4 after the tree, -84.8 on global routes
     - 3,044
     - 192
     - 30,239
     - Top route closure
   * - top head 133 um
     - 80962b0
     - ecte_top
     - GDS
     - -6.1 extracted
     - -62
     - -50.9 extracted
     - 1,880
     - 0
     - 31,007
     - Top route closure
   * - top, repair on the extracted route
     - 7e84be3
     - ecte_top
     - GDS
     - +3.6 extracted
     - 0
     - +8.1 extracted
     - 1,880
     - 0
     - 31,565
     - Top route closure
   * - top, whole sign-off run
     - 9d33d79
     - ecte_top
     - sign-off
     - -0.6 (command's extraction); rail outputs -270.8
     - -0.6
     - rail inputs -231.3; all else met
     - n/a
     - none beyond stock rules
     - 31,565
     - Top sign-off run
   * - reset budget split
     - 7abf7c3
     - ecte_top
     - detailed routing
     - -38.4 after the tree
     - -869
     - +2.0 after the tree
     - 9,074
     - 34 router violations
     - 30,308
     - Top sign-off run
   * - reset split with reset trunks
     - c40c0a2
     - ecte_top
     - detailed routing
     - -162.0 after the tree
     - -13,715
     - +5.0 after the tree
     - 2,640
     - 41 router violations
     - 30,968
     - Top sign-off run
   * - SRAM branches retimed on global routes
     - 89b2ad7
     - ecte_top
     - GDS
     - +5.9 extracted
     - 0
     - +8.1 extracted
     - 1,620
     - 0
     - 31,817
     - Top sign-off run
   * - retimed, repeater beside the tap
     - dc0e821
     - ecte_top
     - GDS
     - +5.5 extracted
     - 0
     - +8.1 extracted
     - 1,651
     - 0
     - 31,712
     - Top sign-off run
   * - top, M8 at 6 um and three M9 straps a bump
     - 18620e3
     - ecte_top
     - GDS
     - +9.9 extracted
     - 0
     - +8.0 extracted
     - 1,437
     - 0
     - 31,817
     - Top power grid
   * - top, alternating bumps, a branch for each SRAM, every branch padded on the extracted route
     - d8cdad4 and a padding step not committed
     - ecte_top
     - GDS
     - -130.9 extracted
     - -3,128
     - +8.1 extracted
     - 1,884
     - 0
     - 31,908
     - Top feed points and clock branches
   * - the same, only early SRAM branches padded
     - d8cdad4 and a padding step not committed
     - ecte_top
     - GDS
     - +5.8 extracted
     - 0
     - +8.1 extracted
     - not kept
     - 0
     - 32,083
     - Top feed points and clock branches
   * - the same, no padding
     - d8cdad4
     - ecte_top
     - routed and repaired (final report not written)
     - +5.7 extracted
     - 0
     - +8.2 extracted
     - not kept
     - 0
     - 32,310
     - Top feed points and clock branches
   * - the same tree, M9 straps in pairs
     - 29eb399
     - ecte_top
     - detailed route, 37 violations left
     - not extracted
     - not extracted
     - -120.0 after the tree stage
     - 2,091
     - 37
     - 29,947 after the tree stage
     - Top feed points and clock branches
   * - top, RTL of 65a0818 rebuilt at six threads (the layout of 18620e3 again)
     - 65a0818
     - ecte_top
     - GDS
     - +9.9 extracted
     - 0
     - +8.0 extracted
     - 1,437
     - 0
     - 31,817
     - Top configuration clock through a core reset
   * - top, cfg divider running through resets
     - 4c6144b
     - ecte_top
     - GDS, not repaired on the extracted route
     - -39.7 extracted
     - -54
     - -72.9 extracted
     - 2,241
     - 3
     - 30,271
     - Top configuration clock through a core reset
   * - the same, clock gate and enable registers pinned
     - 4c6144b and the pins of 47ea543
     - ecte_top
     - detailed route, 58 violations left
     - -79.8 on global routes
     - -2,808
     - -40.8 on global routes
     - 1,505
     - 58
     - 31,031 at global route
     - Top configuration clock through a core reset
   * - the same, rerouting rounds after the router's calls
     - 47ea543
     - ecte_top
     - GDS
     - +5.6 extracted
     - 0
     - +8.3 extracted
     - 1,505
     - 0
     - 31,567
     - Top configuration clock through a core reset
   * - repair without the cures against neighbours' switching, constraints read on estimates
     - 19522b2 and afd7cc3
     - ecte_top
     - GDS
     - -3.6 extracted
     - -128
     - +9.9 extracted
     - 1,505
     - 0
     - 31,614, hold buffers 7.36%
     - Top repair on the extracted route, judged as sign-off judges it
   * - constraints read on the extraction, second call for the limits with hold repair
     - 19522b2 to 45c000f, without the hold branches
     - ecte_top
     - GDS
     - -2.5 extracted
     - -2.5
     - +9.9 extracted
     - 1,505
     - 0
     - 31,910, hold buffers 8.11%
     - Top repair on the extracted route, judged as sign-off judges it
   * - hold branches moved, second call without hold repair
     - 5ec02dd
     - ecte_top
     - GDS
     - +6.5 extracted
     - 0
     - +8.3 extracted
     - 1,505
     - 0
     - 31,783
     - Top repair on the extracted route, judged as sign-off judges it
   * - partition sign-off with the assertions judged from the end of the power-up reset
     - 6f3b457
     - ecte_rail
     - sign-off
     - +107.0
     - 0
     - +6.0
     - 0
     - 0
     - 3,188
     - Partition gate-level runs from random start values

The layout pictures in ``pictures/`` are made by the flow's picture rule
(``make runs/pictures/LEVEL_STAGE.png``) from the DEF of that stage; they are generated files.
