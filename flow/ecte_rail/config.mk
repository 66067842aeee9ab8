export DESIGN_NAME = ecte_rail
export DESIGN_NICKNAME = ecte_rail
export PLATFORM = asap7
export FLOW_SCRIPTS = $(abspath $(dir $(DESIGN_CONFIG))../scripts)

# libraries
export CORNER = WC
export ASAP7_USE_VT = LVT
export SRAM_LIBS = $(ECTE_LIB_DIR)/fakeregfile_128x64.lib $(ECTE_LIB_DIR)/fakeregfile_64x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export GDS_ALLOW_EMPTY = fake.*

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(DRIVER_SLOW_LIB) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(DRIVER_FAST_LIB) $(SRAM_LIBS)

# floorplan: outline from the netlist, SRAM band, pins by interface, scan cells
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/ecte_rail_floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/ecte_rail_pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
# SRAM band, then each SRAM on the M4 track grid so that the router reaches its pins
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/ecte_rail_route_macros.tcl
# keep-out around each macro that the placers honour; the flow default of 10 um closes the channels
export MACRO_PLACE_HALO = 1 1
# rows stop short of the SRAMs, and none fit in the pin channels
export MACRO_ROWS_HALO_X = 1.3
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_SCRIPTS)/ecte_rail_pdn.tcl
# no M5 straps in the SRAM pin channels, then the spine band's M6 kept free
export PRE_PDN_TCL = $(FLOW_SCRIPTS)/ecte_rail_route_channels.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/ecte_rail_route_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.68
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAIN_CLOCKS = core_clk rail_rx_clk rail_tx_clk
export SCAN_BUFFER = BUFx4_ASAP7_75t_L

# clock tree: registers alone, SRAM clock pins hung back on the tree with a lead, roots padded to the
# insertion targets, then setup and hold repair against the built tree
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/ecte_rail_cts_pre.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/ecte_rail_cts_post.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L -max_skew 30
export SKIP_CTS_REPAIR_TIMING = 1
export SRAM_CLOCK_LEAD = 40
export SRAM_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
export CLOCK_DELAY_BUFFER = BUFx4_ASAP7_75t_L
export CLOCK_LATENCY_TARGETS = core_clk 250 rail_rx_clk 355 rail_tx_clk 355
export ECTE_FLOW_SDC = $(abspath $(FLOW_SCRIPTS)/../../constraints/ecte_rail.flow.sdc)
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# routing: global routes repaired once more, and judged for overflow before detailed routing
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/ecte_rail_global_route_post.tcl
# fillers alone, since decap cells placed after routing can break spacing to the wires
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L

# final report on the extracted layout, each corner with its own parasitics
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/ecte_rail_final_report.tcl
