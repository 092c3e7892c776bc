PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
LEVEL_DIR := $(PROJECT_ROOT)/flow/eg_tile

export PLATFORM = sky130hd
export DESIGN_NAME = eg_tile
export DESIGN_NICKNAME = eg_tile

include $(LEVEL_DIR)/sources.mk
include $(PROJECT_ROOT)/flow/common/corners.mk

# synthesis
export VERILOG_FILES = $(eg_tile_rtl)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(LEVEL_DIR)/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 12500
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# floorplan
# The core is sized from the synthesized cell area. Margins of 10 um at the south and
# north edges and 5 um at the west and east edges keep the die at exactly twice its width.
export CORE_UTILIZATION = 50
export CORE_ASPECT_RATIO = 2
export CORE_MARGIN = 10 10 5 5
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/keep.tcl
export FOOTPRINT_TCL = $(LEVEL_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(LEVEL_DIR)/scan_replace.tcl
export TAPCELL_TCL = $(LEVEL_DIR)/tapcell.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3
export FASTROUTE_TCL = $(LEVEL_DIR)/route_layers.tcl
export SCAN_CHAINS = 2

# placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(LEVEL_DIR)/clock_gate.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LEVEL_DIR)/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/place.tcl
export PRE_DETAIL_PLACE_TCL = $(LEVEL_DIR)/place.tcl
# Close to the placed utilization, so that the wide list multiplexers are spread
# rather than packed: at a target of about 0.70 global routing overflowed there.
export PLACE_DENSITY = 0.62
# The placement improver ignores the padding of the list cells, and check_placement then
# stopped the stage on one padding violation (DPL-0033).
export ENABLE_DPO = 0
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# repair
# Routed parasitics add to the placement estimate. The first routed tile ended with 16 pins
# over the 1.5 ns slew limit and 5 over the capacitance limit at the slow corner, and
# with margins of 20% and 35% one net of window_sum was still over both, because the
# antenna diode that routing adds on it comes after the last design repair.
export SLEW_MARGIN = 50
export CAP_MARGIN = 50

# clock tree
export PRE_CTS_TCL = $(LEVEL_DIR)/place.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/common/post_cts.tcl
export FLOW_SDC = $(SDC_FILE)

# routing
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/global_route.tcl
