include $(PROJECT_ROOT)/flow/eg_finder/sources.mk

# The top gets its own stages rather than those of flow_level, because its synthesis
# must not wait for the tile abstract. The netlist holds eg_tile as a black box, and the
# database (1_synth.odb) is made with the floorplan, once the abstract exists.
top_config = $(PROJECT_ROOT)/flow/eg_finder/config.mk
top_results = $(WORK_HOME)/results/$(PLATFORM)/eg_finder/$(FLOW_VARIANT)
top_reports = $(WORK_HOME)/reports/$(PLATFORM)/eg_finder/$(FLOW_VARIANT)
top_logs = $(WORK_HOME)/logs/$(PLATFORM)/eg_finder/$(FLOW_VARIANT)
top_stamp = $(stamps)/eg_finder-$(FLOW_VARIANT)
# The scripts of the stages after the route are inputs of those stages only, so that a change
# to the ECO stage does not rebuild the top from its floorplan.
top_late_scripts = $(addprefix $(PROJECT_ROOT)/flow/eg_finder/,eco.tcl eco_route.tcl eco_extract.tcl signoff_db.tcl)
top_scripts = $(top_config) $(filter-out $(top_late_scripts),$(wildcard $(PROJECT_ROOT)/flow/eg_finder/*)) $(PROJECT_ROOT)/flow/common

TILE_ABSTRACT_DIR ?= $(WORK_HOME)/results/$(PLATFORM)/eg_tile/$(FLOW_VARIANT)
tile_abstract = $(TILE_ABSTRACT_DIR)/eg_tile.lef $(TILE_ABSTRACT_DIR)/eg_tile_slow.lib $(TILE_ABSTRACT_DIR)/eg_tile_fast.lib $(TILE_ABSTRACT_DIR)/eg_tile_typ.lib
sram_views = $(kit_views)/sky130_sram_1kbyte_1rw1r_32x256_8.lef $(kit_views)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
# the top runs at a thread count of its own, pinned, since runs repeat only at a fixed count
TOP_CORES ?= 8
top_views = $(WORK_HOME)/top_views
top_run = $(orfs) DESIGN_CONFIG=$(top_config) TILE_ABSTRACT_DIR=$(TILE_ABSTRACT_DIR) KIT_VIEW_DIR=$(kit_views) TOP_VIEW_DIR=$(top_views) NUM_CORES=$(TOP_CORES)

.PHONY: top-views top-synth top-floorplan top-place top-cts top-route top-eco top-final top-grt top-check top-timing top-utilization top-ci top-clean top-tile-views

top-synth: kit-views
	@$(stamp) $(top_stamp)-synth $(top_results)/1_2_yosys.v \
	  $(eg_finder_rtl) $(PROJECT_ROOT)/flow/eg_finder/eg_tile_ports.sv $(top_config) $(wildcard $(PROJECT_ROOT)/flow/eg_finder/*.sdc $(PROJECT_ROOT)/flow/eg_finder/*.mk) \
	  $(PROJECT_ROOT)/flow/common/corners.mk $(sram_views) \
	  -- $(top_run) do-yosys-canonicalize do-yosys
	@grep -E "Chip area|cells$$" $(top_reports)/synth_stat.txt | tail -2

# the tile abstract comes from the tile flow (make tile-abstract), which the top never runs itself
top-tile-views:
	@for view in $(tile_abstract); do \
	  test -f $$view || { echo "top: tile view $$view is missing, run make tile-abstract"; exit 1; }; \
	done

# the top's copies of the macro LEFs, with their met4 obstruction moved to the top
top-views: top-tile-views kit-views
	@$(stamp) $(top_stamp)-views $(top_views)/met4_obstructions.tcl \
	  $(PROJECT_ROOT)/flow/eg_finder/route_views.tcl $(TILE_ABSTRACT_DIR)/eg_tile.lef $(kit_views)/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
	  -- tclsh $(PROJECT_ROOT)/flow/eg_finder/route_views.tcl $(top_views) $(kit_views)/sky130_sram_1kbyte_1rw1r_32x256_8.lef $(TILE_ABSTRACT_DIR)/eg_tile.lef

top-floorplan: top-synth top-views
	@$(stamp) $(top_stamp)-floorplan $(top_results)/2_floorplan.odb \
	  $(top_stamp)-synth $(top_stamp)-views $(top_scripts) $(tile_abstract) $(sram_views) -- $(top_run) do-1_synth do-floorplan

top-place: top-floorplan
	@$(stamp) $(top_stamp)-place $(top_results)/3_place.odb \
	  $(top_stamp)-floorplan $(top_scripts) -- $(top_run) do-place

top-cts: top-place
	@$(stamp) $(top_stamp)-cts $(top_results)/4_cts.odb \
	  $(top_stamp)-place $(top_scripts) -- $(top_run) do-cts

# the first global route and its antenna diodes, then in a session of its own the route with
# the diodes, the timing repair on it and the detailed route (route_diodes.tcl gives the reason)
top-route: top-cts
	@$(stamp) $(top_stamp)-diodes $(top_results)/5_0_grt_diodes.odb \
	  $(top_stamp)-cts $(top_scripts) -- $(top_run) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eg_finder/route_diodes.tcl RUN_LOG_NAME_STEM=5_0_grt_diodes
	@$(stamp) $(top_stamp)-route $(top_results)/5_3_fillcell.odb \
	  $(top_stamp)-diodes $(top_scripts) -- $(top_run) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eg_finder/route_global.tcl RUN_LOG_NAME_STEM=5_1_grt \
	  do-5_2_route do-5_3_fillcell

# the ECO stage on the routed database, with parasitics extracted before and after it
top-eco: top-route
	@$(stamp) $(top_stamp)-eco-before $(top_results)/5_4_eco_before_slow.spef \
	  $(top_stamp)-route $(top_scripts) $(top_late_scripts) \
	  -- $(top_run) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eg_finder/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_before ECO_DB=5_3_fillcell.odb ECO_SPEF=5_4_eco_before
	@$(stamp) $(top_stamp)-eco $(top_results)/5_route.odb \
	  $(top_stamp)-eco-before $(top_scripts) $(top_late_scripts) \
	  -- $(top_run) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eg_finder/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	@$(stamp) $(top_stamp)-eco-after $(top_results)/5_4_eco_after_slow.spef \
	  $(top_stamp)-eco $(top_scripts) $(top_late_scripts) \
	  -- $(top_run) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eg_finder/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_after ECO_DB=5_route.odb ECO_SPEF=5_4_eco_after
	@grep -E "^eco" $(top_logs)/5_4_eco.log

top-final: top-eco
	@$(stamp) $(top_stamp)-final $(top_results)/6_final.gds \
	  $(top_stamp)-eco-after $(top_scripts) $(top_late_scripts) -- $(top_run) do-finish do-gds
	@$(stamp) $(top_stamp)-signoff-db $(top_results)/6_signoff.odb \
	  $(top_stamp)-final $(top_scripts) $(top_late_scripts) $(tile_abstract) $(sram_views) \
	  -- $(top_run) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eg_finder/signoff_db.tcl RUN_LOG_NAME_STEM=6_signoff_db

# global route of the placed design, which fails on any overflow
top-grt: top-place
	@$(stamp) $(top_stamp)-grt $(top_results)/3_grt.odb \
	  $(top_stamp)-place $(top_scripts) \
	  -- $(top_run) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eg_finder/placed_route.tcl RUN_LOG_NAME_STEM=3_grt
	@grep -E "^(grt|timing):" $(top_logs)/3_grt.log

top-check: top-place
	@rm -f $(top_reports)/checks.passed
	@for mode in func shift; do \
	  $(top_run) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/checks.tcl RUN_LOG_NAME_STEM=3_checks_$$mode \
	    CHECK_DB=3_place.odb CHECK_SDC=$(PROJECT_ROOT)/flow/eg_finder/$$mode.sdc >/dev/null; \
	  grep -E "^(FAIL|checks:)" $(top_logs)/3_checks_$$mode.log; \
	done
	@test "$$(cat $(top_reports)/checks.passed 2>/dev/null | wc -l)" -eq 2 || { echo "eg_finder checks failed"; exit 1; }
	python3 scripts/check_floorplan.py --config $(top_config) --db $(top_results)/3_place.odb --scan-only \
	  --macro-lef $(kit_views)/sky130_sram_1kbyte_1rw1r_32x256_8.lef --macro-lef $(TILE_ABSTRACT_DIR)/eg_tile.lef

top-timing: top-place
	@$(top_run) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/placed_timing.tcl RUN_LOG_NAME_STEM=3_timing \
	  TIMING_DB=3_place.odb TIMING_SDC=3_place.sdc >/dev/null
	@grep -vE "^\[INFO|^(read_|source|load_design|estimate)" $(top_logs)/3_timing.log

top-utilization: top-place
	openroad -python -exit $(PROJECT_ROOT)/scripts/top_utilization.py $(top_results)/3_place.odb

top-ci: top-check top-utilization

top-clean:
	rm -rf $(top_results) $(top_reports) $(top_logs) $(WORK_HOME)/objects/$(PLATFORM)/eg_finder/$(FLOW_VARIANT) $(top_stamp)-*
