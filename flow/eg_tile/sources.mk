eg_tile_units = eg_pkg.sv clock_gate.sv row_input.sv window_sum.sv seed_test.sv \
  isolation.sv exchange.sv ownership.sv sort_list.sv list_output.sv eg_tile.sv
eg_tile_rtl ?= $(addprefix $(PROJECT_ROOT)/rtl/,$(eg_tile_units))
