# hand-off views of the frozen design and of the ownership-rule ECO, from what make signoff made
HANDOFF_BUILD ?= $(PROJECT_ROOT)/build
HANDOFF_OUT ?= $(PROJECT_ROOT)/build/handoff
PYTHON_EXE ?= python3

FROZEN_TILE_SIGNOFF ?= $(HANDOFF_BUILD)/signoff/eg_tile
FROZEN_TOP_SIGNOFF ?= $(HANDOFF_BUILD)/signoff/eg_finder
FROZEN_FLAT_TIMING ?= $(HANDOFF_BUILD)/flat_timing
FROZEN_TILE_CONFIG ?= signoff/eg_tile.toml
FROZEN_TOP_CONFIG ?= signoff/eg_finder.toml

ECO_TILE_SIGNOFF ?= $(HANDOFF_BUILD)/signoff/eg_tile_eco
ECO_TOP_SIGNOFF ?= $(HANDOFF_BUILD)/signoff/eg_finder_eco
ECO_FLAT_TIMING ?= $(HANDOFF_BUILD)/flat_timing_eco
ECO_TILE_CONFIG ?= signoff/eg_tile_eco.toml
ECO_TOP_CONFIG ?= signoff/eg_finder_eco.toml

# The release needs the ECO views. HANDOFF_ECO=absent leaves them out, and the summary and
# the manifest then say so.
HANDOFF_ECO ?= required

.PHONY: handoff
handoff:
	$(PYTHON_EXE) scripts/handoff.py --build $(HANDOFF_BUILD) --out $(HANDOFF_OUT) --eco $(HANDOFF_ECO) \
	  --frozen-tile $(FROZEN_TILE_SIGNOFF) --frozen-top $(FROZEN_TOP_SIGNOFF) --frozen-flat $(FROZEN_FLAT_TIMING) \
	  --frozen-tile-config $(FROZEN_TILE_CONFIG) --frozen-top-config $(FROZEN_TOP_CONFIG) \
	  --eco-tile $(ECO_TILE_SIGNOFF) --eco-top $(ECO_TOP_SIGNOFF) --eco-flat $(ECO_FLAT_TIMING) \
	  --eco-tile-config $(ECO_TILE_CONFIG) --eco-top-config $(ECO_TOP_CONFIG) --python $(PYTHON_EXE)
