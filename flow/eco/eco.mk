# The ownership-rule ECO as FLOW_VARIANT eco of both levels, on the frozen databases of
# FLOW_VARIANT base. The patched RTL comes from eco-rtl, a copy of rtl/ with the patch.
eco_rtl_dir = $(PROJECT_ROOT)/build/eco/rtl
eco_scripts = $(PROJECT_ROOT)/flow/eco

ifeq ($(filter %eco/function.mk,$(MAKEFILE_LIST)),)
ifneq ($(wildcard $(PROJECT_ROOT)/eco/function.mk),)
include $(PROJECT_ROOT)/eco/function.mk
else
.PHONY: eco-rtl
eco-rtl:
	rm -rf $(eco_rtl_dir)
	mkdir -p $(eco_rtl_dir)
	cp rtl/*.sv $(eco_rtl_dir)/
	patch -s -d $(eco_rtl_dir) -p2 < eco/ownership_rule.patch
endif
endif

# The frozen stages that the ECO starts from. Left empty, the ECO takes the frozen results
# as they stand and does not ask make to bring them up to date.
ECO_FROZEN_TILE ?= tile-abstract
ECO_FROZEN_TOP ?= top-final

eco_tile_results = $(WORK_HOME)/results/$(PLATFORM)/eg_tile/eco
eco_tile_reports = $(WORK_HOME)/reports/$(PLATFORM)/eg_tile/eco
eco_tile_logs = $(WORK_HOME)/logs/$(PLATFORM)/eg_tile/eco
eco_tile_stamp = $(stamps)/eg_tile-eco
eco_tile_rtl = $(addprefix $(eco_rtl_dir)/,$(eg_tile_units))
eco_tile_run = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile WORK_HOME=$(WORK_HOME) FLOW_VARIANT=eco \
  NUM_CORES=$(NUM_CORES) DESIGN_CONFIG=$(tile_config)
eco_tile_views = $(addprefix $(eco_tile_results)/,eg_tile.lef eg_tile_slow.lib eg_tile_fast.lib eg_tile_typ.lib 6_final.gds)

.PHONY: eco-tile eco-tile-synth eco-tile-route eco-tile-final eco-tile-abstract eco-top eco-signoff eco-clean

# the patched RTL with the tile's own synthesis settings, which keep register names
eco-tile-synth: eco-rtl
	@$(stamp) $(eco_tile_stamp)-synth $(eco_tile_results)/1_synth.odb \
	  $(eco_tile_rtl) $(tile_config) $(wildcard $(PROJECT_ROOT)/flow/eg_tile/*.sdc $(PROJECT_ROOT)/flow/eg_tile/*.mk) \
	  $(PROJECT_ROOT)/flow/common/corners.mk \
	  -- $(eco_tile_run) eg_tile_rtl="$(eco_tile_rtl)" do-yosys-canonicalize do-yosys do-1_synth
	@grep -E "Chip area|cells$$" $(eco_tile_reports)/synth_stat.txt | tail -2

# the patch, the frozen tile's parasitics, and the patched, placed and routed tile
eco-tile-route: eco-tile-synth $(ECO_FROZEN_TILE)
	@$(stamp) $(eco_tile_stamp)-patch $(eco_tile_results)/5_4_eco_patch.tcl \
	  $(eco_tile_stamp)-synth $(tile_stamp)-synth $(tile_stamp)-final $(eco_scripts)/cone_patch.py \
	  -- openroad -python -exit $(eco_scripts)/cone_patch.py $(tile_results)/1_synth.odb $(eco_tile_results)/1_synth.odb \
	  $(tile_results)/6_final.odb $(eco_tile_results)/5_4_eco_patch.tcl
	@$(stamp) $(eco_tile_stamp)-before $(eco_tile_results)/5_4_eco_before_slow.spef \
	  $(tile_stamp)-final $(eco_scripts)/extract.tcl \
	  -- $(eco_tile_run) run RUN_SCRIPT=$(eco_scripts)/extract.tcl RUN_LOG_NAME_STEM=5_4_eco_before \
	  ECO_DB=$(tile_results)/6_final.odb ECO_SDC=$(tile_results)/6_final.sdc ECO_SPEF=$(eco_tile_results)/5_4_eco_before
	@$(stamp) $(eco_tile_stamp)-route $(eco_tile_results)/5_route.odb \
	  $(eco_tile_stamp)-patch $(eco_tile_stamp)-before $(eco_scripts)/tile_eco.tcl $(tile_scripts) \
	  -- $(eco_tile_run) run RUN_SCRIPT=$(eco_scripts)/tile_eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_FROZEN_DIR=$(tile_results) ECO_PATCH=$(eco_tile_results)/5_4_eco_patch.tcl
	@grep -E "^eco:" $(eco_tile_logs)/5_4_eco.log

# final reports, netlist, GDS and the parasitics and slack of the ECO tile
eco-tile-final: eco-tile-route
	@$(stamp) $(eco_tile_stamp)-final $(eco_tile_results)/6_final.gds \
	  $(eco_tile_stamp)-route $(tile_scripts) -- $(eco_tile_run) do-finish do-gds
	@$(stamp) $(eco_tile_stamp)-after $(eco_tile_results)/6_eco_after_slow.spef \
	  $(eco_tile_stamp)-final $(eco_scripts)/extract.tcl \
	  -- $(eco_tile_run) run RUN_SCRIPT=$(eco_scripts)/extract.tcl RUN_LOG_NAME_STEM=6_eco_after \
	  ECO_DB=$(eco_tile_results)/6_final.odb ECO_SDC=$(eco_tile_results)/6_final.sdc ECO_SPEF=$(eco_tile_results)/6_eco_after
	@grep -E "^eco:" $(eco_tile_logs)/5_4_eco_before.log $(eco_tile_logs)/6_eco_after.log

# timing views, one corner a session, and the abstract, whose outline and pins must be the frozen one's
eco-tile-abstract: eco-tile-final
	@$(stamp) $(eco_tile_stamp)-abstract-slow $(eco_tile_results)/eg_tile_slow.lib \
	  $(eco_tile_stamp)-final $(PROJECT_ROOT)/flow/common/abstract.tcl $(PROJECT_ROOT)/flow/common/abstract_antenna.py \
	  $(PROJECT_ROOT)/flow/eg_tile/func.sdc \
	  -- $(eco_tile_run) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=7_abstract_slow \
	  ABSTRACT_CORNER=slow ABSTRACT_SDC=$(PROJECT_ROOT)/flow/eg_tile/func.sdc ABSTRACT_LEF=1
	@$(stamp) $(eco_tile_stamp)-abstract-fast $(eco_tile_results)/eg_tile_fast.lib \
	  $(eco_tile_stamp)-final $(PROJECT_ROOT)/flow/common/abstract.tcl $(PROJECT_ROOT)/flow/eg_tile/func.sdc \
	  -- $(eco_tile_run) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=7_abstract_fast \
	  ABSTRACT_CORNER=fast ABSTRACT_SDC=$(PROJECT_ROOT)/flow/eg_tile/func.sdc
	@$(stamp) $(eco_tile_stamp)-abstract-typ $(eco_tile_results)/eg_tile_typ.lib \
	  $(eco_tile_stamp)-final $(PROJECT_ROOT)/flow/common/abstract.tcl $(PROJECT_ROOT)/flow/eg_tile/func.sdc \
	  -- $(eco_tile_run) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=7_abstract_typ \
	  ABSTRACT_CORNER=typ ABSTRACT_SDC=$(PROJECT_ROOT)/flow/eg_tile/func.sdc
	python3 scripts/check_abstract.py $(tile_results)/eg_tile.lef $(eco_tile_results)/eg_tile.lef

eco-tile: eco-tile-abstract

eco_top_results = $(WORK_HOME)/results/$(PLATFORM)/eg_finder/eco
eco_top_reports = $(WORK_HOME)/reports/$(PLATFORM)/eg_finder/eco
eco_top_logs = $(WORK_HOME)/logs/$(PLATFORM)/eg_finder/eco
eco_top_stamp = $(stamps)/eg_finder-eco
eco_top_views = $(WORK_HOME)/top_views_eco
eco_top_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile WORK_HOME=$(WORK_HOME) FLOW_VARIANT=eco \
  NUM_CORES=$(NUM_CORES) DESIGN_CONFIG=$(top_config) KIT_VIEW_DIR=$(kit_views)
eco_top_run = $(eco_top_flow) TILE_ABSTRACT_DIR=$(eco_tile_results) TOP_VIEW_DIR=$(eco_top_views)
eco_top_copied = 1_2_yosys.v 1_2_yosys.sdc 6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.spef

# The top is timed with the frozen and then the ECO tile views. The ECO tile keeps its pins,
# outline and interface paths, so the top takes the frozen route as it is unless the new
# views make it miss timing, which stops the stage.
eco-top: eco-tile $(ECO_FROZEN_TOP) kit-views
	@$(stamp) $(eco_top_stamp)-views $(eco_top_views)/met4_obstructions.tcl \
	  $(PROJECT_ROOT)/flow/eg_finder/route_views.tcl $(eco_tile_results)/eg_tile.lef $(kit_views)/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
	  -- tclsh $(PROJECT_ROOT)/flow/eg_finder/route_views.tcl $(eco_top_views) $(kit_views)/sky130_sram_1kbyte_1rw1r_32x256_8.lef $(eco_tile_results)/eg_tile.lef
	@$(stamp) $(eco_top_stamp)-before $(eco_top_reports)/5_4_eco_before.txt \
	  $(top_stamp)-final $(tile_abstract) $(eco_scripts)/top_timing.tcl \
	  -- $(eco_top_flow) TILE_ABSTRACT_DIR=$(TILE_ABSTRACT_DIR) TOP_VIEW_DIR=$(top_views) \
	  run RUN_SCRIPT=$(eco_scripts)/top_timing.tcl RUN_LOG_NAME_STEM=5_4_eco_before ECO_TOP_DIR=$(top_results) ECO_STEM=before
	@$(stamp) $(eco_top_stamp)-after $(eco_top_reports)/5_4_eco_after.txt \
	  $(top_stamp)-final $(eco_tile_stamp)-abstract-slow $(eco_tile_stamp)-abstract-fast $(eco_scripts)/top_timing.tcl \
	  -- $(eco_top_run) run RUN_SCRIPT=$(eco_scripts)/top_timing.tcl RUN_LOG_NAME_STEM=5_4_eco_after \
	  ECO_TOP_DIR=$(top_results) ECO_STEM=after ECO_TOP_LIMIT=0.0
	@grep -h "^eco:" $(eco_top_logs)/5_4_eco_before.log $(eco_top_logs)/5_4_eco_after.log
	@mkdir -p $(eco_top_results)
	@$(stamp) $(eco_top_stamp)-final $(eco_top_results)/6_final.gds \
	  $(eco_top_stamp)-after $(eco_top_stamp)-views $(eco_tile_stamp)-final \
	  -- sh -c "cp -f $(addprefix $(top_results)/,$(eco_top_copied)) $(eco_top_results)/ && $(eco_top_run) do-gds"
	@$(stamp) $(eco_top_stamp)-signoff-db $(eco_top_results)/6_signoff.odb \
	  $(eco_top_stamp)-final $(PROJECT_ROOT)/flow/eg_finder/signoff_db.tcl $(eco_tile_views) \
	  -- $(eco_top_run) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eg_finder/signoff_db.tcl RUN_LOG_NAME_STEM=6_signoff_db

# both ECO sign-off runs, each in a folder of its own (build/signoff/NAME), recorded in
# runs/signoff.csv like the frozen ones; the top's runs even when the tile's fails (make -k)
.PHONY: eco-signoff-tile eco-signoff-top
eco-signoff-tile: eco-tile
	signoff run signoff/eg_tile_eco.toml -j $(NUM_CORES) --record

eco-signoff-top: eco-top
	signoff run signoff/eg_finder_eco.toml -j $(NUM_CORES) --record

eco-signoff: eco-signoff-tile eco-signoff-top

eco-clean:
	rm -rf $(eco_tile_results) $(eco_tile_reports) $(eco_tile_logs) $(WORK_HOME)/objects/$(PLATFORM)/eg_tile/eco $(eco_tile_stamp)-*
	rm -rf $(eco_top_results) $(eco_top_reports) $(eco_top_logs) $(WORK_HOME)/objects/$(PLATFORM)/eg_finder/eco $(eco_top_stamp)-*
	rm -rf $(eco_top_views) $(eco_rtl_dir)
