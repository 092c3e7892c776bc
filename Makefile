PROJECT_ROOT := $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
WORK_HOME ?= $(PROJECT_ROOT)/build/flow
FLOW_VARIANT ?= base
NUM_CORES ?= 6
PLATFORM = sky130hd

stamp = tclsh $(PROJECT_ROOT)/flow/common/stamp.tcl
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES)
stamps = $(WORK_HOME)/stamps

include flow/eg_tile/sources.mk

# Stages of one hardened level. $(1) is the target prefix and $(2) the design, whose
# flow/$(2)/config.mk is the ORFS configuration and whose RTL list is $(2)_rtl.
define flow_level
$(1)_config = $(PROJECT_ROOT)/flow/$(2)/config.mk
$(1)_results = $(WORK_HOME)/results/$(PLATFORM)/$(2)/$(FLOW_VARIANT)
$(1)_reports = $(WORK_HOME)/reports/$(PLATFORM)/$(2)/$(FLOW_VARIANT)
$(1)_logs = $(WORK_HOME)/logs/$(PLATFORM)/$(2)/$(FLOW_VARIANT)
$(1)_stamp = $(stamps)/$(2)-$(FLOW_VARIANT)
$(1)_run = $(orfs) DESIGN_CONFIG=$$($(1)_config)
$(1)_scripts = $$($(1)_config) $(PROJECT_ROOT)/flow/$(2) $(PROJECT_ROOT)/flow/common
$(1)_modes = $$(basename $$(notdir $$(wildcard $(PROJECT_ROOT)/flow/$(2)/*.sdc)))

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-route $(1)-final $(1)-abstract $(1)-check $(1)-timing $(1)-ci $(1)-clean

$(1)-synth:
	@$(stamp) $$($(1)_stamp)-synth $$($(1)_results)/1_synth.odb \
	  $$($(2)_rtl) $$($(1)_config) $$(wildcard $(PROJECT_ROOT)/flow/$(2)/*.sdc $(PROJECT_ROOT)/flow/$(2)/*.mk) \
	  $(PROJECT_ROOT)/flow/common/corners.mk \
	  -- $$($(1)_run) do-yosys-canonicalize do-yosys do-1_synth
	@grep -E "Chip area|cells$$$$" $$($(1)_reports)/synth_stat.txt | tail -2

$(1)-floorplan: $(1)-synth
	@$(stamp) $$($(1)_stamp)-floorplan $$($(1)_results)/2_floorplan.odb \
	  $$($(1)_stamp)-synth $$($(1)_scripts) -- $$($(1)_run) do-floorplan

$(1)-place: $(1)-floorplan
	@$(stamp) $$($(1)_stamp)-place $$($(1)_results)/3_place.odb \
	  $$($(1)_stamp)-floorplan $$($(1)_scripts) -- $$($(1)_run) do-place

$(1)-cts: $(1)-place
	@$(stamp) $$($(1)_stamp)-cts $$($(1)_results)/4_cts.odb \
	  $$($(1)_stamp)-place $$($(1)_scripts) -- $$($(1)_run) do-cts

$(1)-route: $(1)-cts
	@$(stamp) $$($(1)_stamp)-route $$($(1)_results)/5_route.odb \
	  $$($(1)_stamp)-cts $$($(1)_scripts) -- $$($(1)_run) do-route

$(1)-final: $(1)-route
	@$(stamp) $$($(1)_stamp)-final $$($(1)_results)/6_final.odb \
	  $$($(1)_stamp)-route $$($(1)_scripts) -- $$($(1)_run) do-finish do-gds

# timing views, one corner a session, and the abstract LEF
$(1)-abstract: $(1)-final
	@$$(stamp) $$($(1)_stamp)-abstract-slow $$($(1)_results)/$(2)_slow.lib \
	  $$($(1)_stamp)-final $(PROJECT_ROOT)/flow/common/abstract.tcl $(PROJECT_ROOT)/flow/common/abstract_antenna.py $(PROJECT_ROOT)/flow/$(2)/func.sdc \
	  -- $$($(1)_run) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=7_abstract_slow \
	  ABSTRACT_CORNER=slow ABSTRACT_SDC=$(PROJECT_ROOT)/flow/$(2)/func.sdc ABSTRACT_LEF=1
	@$$(stamp) $$($(1)_stamp)-abstract-fast $$($(1)_results)/$(2)_fast.lib \
	  $$($(1)_stamp)-final $(PROJECT_ROOT)/flow/common/abstract.tcl $(PROJECT_ROOT)/flow/$(2)/func.sdc \
	  -- $$($(1)_run) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=7_abstract_fast \
	  ABSTRACT_CORNER=fast ABSTRACT_SDC=$(PROJECT_ROOT)/flow/$(2)/func.sdc
	@$$(stamp) $$($(1)_stamp)-abstract-typ $$($(1)_results)/$(2)_typ.lib \
	  $$($(1)_stamp)-final $(PROJECT_ROOT)/flow/common/abstract.tcl $(PROJECT_ROOT)/flow/$(2)/func.sdc \
	  -- $$($(1)_run) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=7_abstract_typ \
	  ABSTRACT_CORNER=typ ABSTRACT_SDC=$(PROJECT_ROOT)/flow/$(2)/func.sdc

$(1)-check: $(1)-place
	@rm -f $$($(1)_reports)/checks.passed
	@for mode in $$($(1)_modes); do \
	  $$($(1)_run) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/checks.tcl RUN_LOG_NAME_STEM=3_checks_$$$$mode \
	    CHECK_DB=3_place.odb CHECK_SDC=$(PROJECT_ROOT)/flow/$(2)/$$$$mode.sdc >/dev/null; \
	  grep -E "^(FAIL|checks:)" $$($(1)_logs)/3_checks_$$$$mode.log; \
	done
	@test "$$$$(cat $$($(1)_reports)/checks.passed 2>/dev/null | wc -l)" -eq "$$(words $$($(1)_modes))" || \
	  { echo "$(2) checks failed"; exit 1; }
	python3 scripts/check_floorplan.py --config $$($(1)_config) \
	  --db $$($(1)_results)/3_place.odb --synth-report $$($(1)_reports)/synth_stat.txt

$(1)-timing: $(1)-place
	@$$($(1)_run) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/placed_timing.tcl RUN_LOG_NAME_STEM=3_timing \
	  TIMING_DB=3_place.odb TIMING_SDC=3_place.sdc >/dev/null
	@grep -vE "^\[INFO|^(read_|source|load_design|estimate)" $$($(1)_logs)/3_timing.log

$(1)-ci: $(1)-check

$(1)-clean:
	rm -rf $$($(1)_results) $$($(1)_reports) $$($(1)_logs) $(WORK_HOME)/objects/$(PLATFORM)/$(2)/$(FLOW_VARIANT) $$($(1)_stamp)-*
endef

$(eval $(call flow_level,tile,eg_tile))

# run-time copies of kit views, read by the levels that hold SRAMs
kit_views = $(WORK_HOME)/kit_views
sram_kit = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

.PHONY: kit-views
kit-views:
	@$(stamp) $(stamps)/kit-views $(kit_views)/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
	  flow/common/kit_views.tcl $(sram_kit)/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
	  $(sram_kit)/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
	  -- tclsh flow/common/kit_views.tcl $(kit_views)

-include flow/eg_finder/eg_finder.mk
include flow/handoff.mk

.PHONY: floorplan-check-test
floorplan-check-test:
	python3 tests/check_floorplan_test.py

# checks run on every landing
ci_out = $(PROJECT_ROOT)/build/ci
tile_placed = $(WORK_HOME)/results/$(PLATFORM)/eg_tile/$(FLOW_VARIANT)/3_place.odb

.PHONY: ci ci-model ci-cases ci-function ci-tile ci-early depths cases

cases:
	python3 model/gen_cases.py

ci-model:
	python3 -m pytest -q tests

# the committed cases must be what the generator writes today
ci-cases:
	rm -rf $(ci_out)/cases
	python3 model/gen_cases.py --out $(ci_out)/cases
	@for file in $(ci_out)/cases/*.hex; do \
	  cmp -s $$file tests/cases/$$(basename $$file) || { echo "tests/cases/$$(basename $$file) differs from model/gen_cases.py"; exit 1; }; \
	done
	@echo "cases: $$(ls $(ci_out)/cases/*.hex | wc -l) generated files match"

ci-function:
	signoff run signoff/eg_tile.toml --only lock,design,bench,coverage,mutants --out $(ci_out)/eg_tile
	signoff run signoff/eg_finder.toml --only lock,design,bench,coverage,mutants --out $(ci_out)/eg_finder

ci-tile: tile-check floorplan-check-test

ci-early: ci-tile top-synth
	signoff run signoff/eg_tile.toml --early $(tile_placed) --out $(ci_out)/eg_tile.early
	signoff run signoff/eg_finder.toml --early $(WORK_HOME)/results/$(PLATFORM)/eg_finder/$(FLOW_VARIANT)/1_2_yosys.v --out $(ci_out)/eg_finder.early

depths:
	bash tests/run_depths.sh

ci: ci-model ci-cases ci-function ci-early

# the ownership-rule ECO as a trial patch on a copy of the RTL
include eco/function.mk

.PHONY: eco-trial
eco-trial:
	bash eco/trial_synth.sh

# four-state simulation of the RTL through both resets
.PHONY: reset-x
reset-x:
	bash scripts/reset_x.sh

# scan shift through every chain of the final netlists
scan_shift_out = $(PROJECT_ROOT)/build/scan_shift
sram_model = $(PROJECT_ROOT)/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v

.PHONY: scan-shift scan-shift-tile scan-shift-top
scan-shift-tile: tile-final
	python3 scripts/scan_shift.py $(tile_results)/6_final.v --model $(sram_model) --work $(scan_shift_out)/eg_tile

scan-shift-top:
	python3 scripts/scan_shift.py $(top_results)/6_final.v $(tile_results)/6_final.v --model $(sram_model) --work $(scan_shift_out)/eg_finder

scan-shift: scan-shift-tile scan-shift-top

# every level from the RTL to GDS, its sign-off run and the project's own checks
.PHONY: signoff signoff-tile signoff-top
# The tile's sign-off runs again when its database or anything that sign-off reads of it
# changes, since every top run needs it done and it takes about half an hour.
signoff_tool = $(realpath $(dir $(realpath $(shell command -v signoff)))..)
tile_signoff_inputs = $(tile_stamp)-abstract-slow $(tile_stamp)-abstract-fast $(tile_stamp)-abstract-typ \
  signoff/eg_tile.toml signoff/eg_tile.limits.toml signoff/pending designs/eg_tile.json \
  rtl tb tests/cases model flow/eg_tile doc/specification.rst $(signoff_tool)

signoff-tile: tile-abstract
	@test -n "$(signoff_tool)" || { echo "signoff-tile: no signoff command on PATH"; exit 1; }
	@$(stamp) $(stamps)/eg_tile-signoff build/signoff/eg_tile/report.json $(tile_signoff_inputs) \
	  -- signoff run signoff/eg_tile.toml --record
	@python3 -c "import json; print('eg_tile:', json.load(open('build/signoff/eg_tile/report.json'))['verdict'])"

signoff-top: signoff-tile top-final
	signoff run signoff/eg_finder.toml --record

# Both levels of the frozen design and of the ownership-rule ECO with their sign-off runs,
# then every script of the project, each run even when another misses; the target fails
# when one of them misses or fails. Run it without -j: the scripts' targets (scan-shift-top,
# flat-timing, idle-power) read the top's results but do not name its stages.
signoff_scripts = scan-shift reset-x top-utilization flat-timing idle-power flat-timing-eco
signoff: signoff-top eco-signoff
	@$(MAKE) --no-print-directory -k $(signoff_scripts) ECO_SIGNOFF= || \
	  { echo "signoff: a script of the project missed or failed (see above; standing misses are in signoff/pending)"; exit 1; }

# flat timing of the top and its four tiles from both levels' sign-off outputs
flat_timing_out = $(PROJECT_ROOT)/build/flat_timing
idle_power_out = $(PROJECT_ROOT)/build/idle_power

.PHONY: flat-timing idle-power
flat-timing: kit-views
	python3 scripts/flat_timing.py --out $(flat_timing_out)

# the same on the ECO top and tile, against the ECO tile's budgets
# ECO_SIGNOFF= takes the ECO's sign-off outputs as they stand
ECO_SIGNOFF ?= eco-signoff
.PHONY: flat-timing-eco
flat-timing-eco: kit-views $(ECO_SIGNOFF)
	python3 scripts/flat_timing.py --top $(PROJECT_ROOT)/build/signoff/eg_finder_eco --top-module eg_finder \
	  --block eg_tile=$(PROJECT_ROOT)/build/signoff/eg_tile_eco --budgets eg_tile=$(PROJECT_ROOT)/signoff/eg_tile_eco.toml \
	  --out $(flat_timing_out)_eco

# standard-cell power of the flat final netlist, all links idle against the workload
idle-power: kit-views
	python3 scripts/idle_power.py --work $(idle_power_out)
include flow/eco/eco.mk
