eco_patch = $(PROJECT_ROOT)/eco/ownership_rule.patch
eco_rtl = $(PROJECT_ROOT)/build/eco/rtl

.PHONY: eco-rtl
eco-rtl:
	@$(stamp) $(stamps)/eco-rtl $(eco_rtl)/ownership.sv $(PROJECT_ROOT)/rtl $(eco_patch) \
	  -- sh -c 'rm -rf $(eco_rtl) && mkdir -p $(eco_rtl) && cp $(PROJECT_ROOT)/rtl/*.sv $(eco_rtl)/ && patch -s -d $(eco_rtl) -p2 -i $(eco_patch)'

# lock, design, benches, coverage and mutants of both levels under the ECO rule
.PHONY: eco-function
eco-function: eco-rtl
	signoff run signoff/eg_tile_eco.toml --only lock,design,bench,coverage,mutants --out $(ci_out)/eg_tile_eco
	signoff run signoff/eg_finder_eco.toml --only lock,design,bench,coverage,mutants --out $(ci_out)/eg_finder_eco

# the top bench under the ECO rule at LIST_DEPTH 4 and 8
.PHONY: eco-depths
eco-depths: eco-rtl
	bash tests/run_depths.sh designs/eg_finder_eco.json
