eg_finder_units = eg_pkg.sv clock_gate.sv sync_2ff.sv reset_sync.sv link_input.sv link_fifo.sv \
  link_align.sv buffer_write.sv sram_1r1w.sv event_buffer.sv buffer_read.sv row_distribution.sv \
  stream_buffer.sv merge_sort.sv ctrl_port.sv config_sync.sv status_sync.sv eg_finder.sv
eg_finder_rtl ?= $(addprefix $(PROJECT_ROOT)/rtl/,$(eg_finder_units))
