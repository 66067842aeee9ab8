export DESIGN_NAME = ecte_top
export DESIGN_NICKNAME = ecte_top
export PLATFORM = asap7
export FLOW_SCRIPTS = $(abspath $(dir $(DESIGN_CONFIG))../scripts)

# libraries; SLVT is free only to the repair steps, for the paths that need it
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export SRAM_LIBS = $(ECTE_LIB_DIR)/fakeregfile_128x64.lib $(ECTE_LIB_DIR)/fakeram7_256x32.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
  $(ABSTRACT_DIR)/ecte_rail.lef
export GDS_ALLOW_EMPTY = fake.*

# corners, with the placed partition's views until it routes
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(DRIVER_SLOW_LIB) $(SRAM_LIBS) $(ABSTRACT_DIR)/ecte_rail_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(DRIVER_FAST_LIB) $(SRAM_LIBS) $(ABSTRACT_DIR)/ecte_rail_fast.lib
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/ecte_top_rc.tcl

# floorplan: partitions beside the spine, head at the west end, pins over their partitions
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/ecte_top_floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/ecte_top_pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/ecte_top_floorplan_post.tcl
# partitions and SRAMs by the floorplan, then each onto the pin tracks that the router needs
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/ecte_top_route_macros.tcl
# keep-out around each macro that the placers honour; the flow default of 10 um closes the channels
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PORT_BUFFER = BUFx2_ASAP7_75t_L
export PDN_TCL = $(FLOW_SCRIPTS)/ecte_top_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
# the spine is sparse, and a lower density drew the host logic out of the head into it
export PLACE_DENSITY = 0.70
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/pipeline_spread.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/ecte_top_global_place.tcl
export SCAN_CHAIN_CLOCKS = core_clk cfg_clk
export SCAN_BUFFER = BUFx4_ASAP7_75t_L


# partition views in the merged GDS
export ADDITIONAL_GDS = $(ABSTRACT_DIR)/../../final.gds

# clock tree, routing and final report, whose changes restart the flow at the tree
include $(dir $(DESIGN_CONFIG))route.mk
