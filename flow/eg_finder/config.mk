PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
LEVEL_DIR := $(PROJECT_ROOT)/flow/eg_finder

export PLATFORM = sky130hd
export DESIGN_NAME = eg_finder
export DESIGN_NICKNAME = eg_finder

include $(LEVEL_DIR)/sources.mk

# hardened tile and SRAM views
# The SRAM views are the run-time copies of flow/common/kit_views.tcl (make kit-views).
# TILE_ABSTRACT_DIR holds eg_tile.lef, eg_tile_slow.lib and eg_tile_fast.lib.
SRAM = sky130_sram_1kbyte_1rw1r_32x256_8
KIT_VIEW_DIR ?= $(WORK_HOME)/kit_views
TILE_ABSTRACT_DIR ?= $(WORK_HOME)/results/sky130hd/eg_tile/$(FLOW_VARIANT)
# The top reads both macro LEFs from TOP_VIEW_DIR, copies without their met4 obstruction,
# which macro_place.tcl lays on the placed macros as routing blockages instead
# (flow/eg_finder/route_views.tcl gives the reason; make top-views writes them).
export TOP_VIEW_DIR ?= $(WORK_HOME)/top_views
export ADDITIONAL_LEFS = $(TOP_VIEW_DIR)/$(SRAM).lef $(TOP_VIEW_DIR)/eg_tile.lef
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds $(TILE_ABSTRACT_DIR)/6_final.gds
SLOW_MACRO_LIBS = $(KIT_VIEW_DIR)/$(SRAM)_TT_1p8V_25C.lib $(TILE_ABSTRACT_DIR)/eg_tile_slow.lib
FAST_MACRO_LIBS = $(KIT_VIEW_DIR)/$(SRAM)_TT_1p8V_25C.lib $(TILE_ABSTRACT_DIR)/eg_tile_fast.lib
TYP_MACRO_LIBS = $(KIT_VIEW_DIR)/$(SRAM)_TT_1p8V_25C.lib $(TILE_ABSTRACT_DIR)/eg_tile_typ.lib

include $(PROJECT_ROOT)/flow/common/corners.mk

# synthesis
# The tile is a black box with its ports only, so the netlist does not wait for the tile
# abstract. Its Liberty is read from the floorplan on, by corner.
override export LIB_FILES := $(filter-out $(TILE_ABSTRACT_DIR)/%,$(LIB_FILES))
export VERILOG_FILES = $(eg_finder_rtl) $(LEVEL_DIR)/eg_tile_ports.sv
export SYNTH_BLACKBOXES = eg_tile
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(LEVEL_DIR)/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 12500
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# floorplan
# die.tcl derives the die from the region stack in regions.tcl and sets DIE_AREA and CORE_AREA.
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/die.tcl
export FOOTPRINT_TCL = $(LEVEL_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(LEVEL_DIR)/scan_replace.tcl
# the constraints are read again after scan replacement and after the clock tree
export FLOW_SDC = $(SDC_FILE)
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macro_place.tcl
export TAPCELL_TCL = $(LEVEL_DIR)/tapcell.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL = $(LEVEL_DIR)/check_floorplan.tcl
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met5
# The SRAM clock pins lie near the macro corners, in gcells where met4 is blocked, so a
# clock held to met3 and above had no vertical layer there (overflows of 200 on single
# clock nets after the tree). met2 is allowed to the clocks as well.
export MIN_CLK_ROUTING_LAYER = met2
export FASTROUTE_TCL = $(LEVEL_DIR)/route_layers.tcl

# placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(LEVEL_DIR)/unit_regions.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LEVEL_DIR)/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/place.tcl
export PRE_DETAIL_PLACE_TCL = $(LEVEL_DIR)/detail_place.tcl
# The link column fence holds link_input and link_align at about 66% of its area, and
# every fence takes the same target, so it must lie above that.
export PLACE_DENSITY = 0.80
# Row pieces cut beside the SRAMs start off the site grid of the core, because the SRAM
# width is no multiple of the site, and the placement improver stops on them.
export ENABLE_DPO = 0
# Timing-driven placement buffers nets while it places, and those buffers join no fence,
# so the placer diverged on them outside the fences (GPL-0305). Repair follows placement.
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1

# repair
# repair_design buffers the scan enable too (scan_enable_free.tcl gives the reason).
export PRE_RESIZE_TCL = $(LEVEL_DIR)/pre_resize.tcl
export POST_RESIZE_TCL = $(LEVEL_DIR)/scan_enable_held.tcl
# The design-wide 0.75 ns transition limit of the SDC, set for the SRAM pins, is half the
# cells' own, so it leaves room for the antenna diodes that routing adds without a further
# slew margin. A 50% margin on top of it put 34,000 buffers into the first placement.
export SLEW_MARGIN = 0
export CAP_MARGIN = 20
# The default port buffer is a delay cell, 0.6 ns at the slow corner.
export BUFFER_PORTS_ARGS = -buffer_cell sky130_fd_sc_hd__buf_2

# clock tree
# clock_macros.tcl takes the tile and SRAM clock pins off the tree before it is built, and
# clock_tree.tcl gives them branches of their own ahead of the repair of flow/common/post_cts.tcl.
export PRE_CTS_TCL = $(LEVEL_DIR)/clock_macros.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LEVEL_DIR)/clock_tree.tcl

# routing
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/global_route.tcl
# The placed top left about a hundred overflows at the west end of the distribution strip
# after the stock 30 rip-up rounds, so the router gets more of them. The route may end
# congested, so that its congestion report is still written. The single-net overflows
# that rebuild 13 had at the SRAM north faces came from cells in the gcell row that each
# face enters, and sram_faces.tcl cuts those rows back.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 5 -allow_congestion -verbose
# route_global.tcl repairs timing on the global route's parasitics and lays diodes on the
# global route, in rounds of repair_antennas given here.
export ROUTE_ANTENNA_ITERATIONS ?= 3
# route_global.tcl's repair_design splits wires longer than this (um), for the antenna rule
export ROUTE_MAX_WIRE_LENGTH ?= 600
# The flow's own repair after the detailed route stays off: repaired in the route stage,
# 3,156 diodes left its next detailed route at 1,021 violations after 12 rounds, and
# nothing had been written. The ECO stage checks antennas again after its route.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
# The route stage's detailed route ends after 30 rounds, and the ECO stage's route takes what
# is left: clean rebuild 2's route stood at 22 violations after round 30 and at 13 after
# round 64, about 40 minutes later (its route log), and the ECO stage routes every net that
# the route's report names again in any case.
export DETAILED_ROUTE_END_ITERATION = 30
