module eg_finder
  import eg_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                ctrl_clk,
  input  logic                ctrl_rst_n,
  input  logic [ROW_BITS-1:0] link_data,
  input  logic [LINKS-1:0]    link_valid,
  input  logic [LINKS-1:0]    link_orbit,
  output logic [31:0]         cand_data,
  output logic                cand_valid,
  output logic                cand_first,
  input  logic                ctrl_req,
  input  logic                ctrl_write,
  input  logic [7:0]          ctrl_addr,
  input  logic [15:0]         ctrl_wdata,
  output logic                ctrl_ack,
  output logic [15:0]         ctrl_rdata,
  input  logic                scan_en,
  input  logic                scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [10:0]         scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [10:0]         scan_out
);

  logic                              core_rst_n;
  logic                              ctrl_rst_sync_n;
  logic                              core_rst_ctrl_n;
  logic                              core_active;

  logic                              write_clk;
  logic                              read_clk;
  logic                              distribution_clk;
  logic                              config_clk;
  logic                              storage_clk;
  logic                              write_activity;
  logic                              read_activity;
  logic                              distribution_activity;
  logic                              merge_activity;
  logic                              config_activity;
  logic                              status_activity;

  logic [ROW_BITS-1:0]               in_data;
  logic [LINKS-1:0]                  in_valid;
  logic [LINKS-1:0]                  in_orbit;
  logic                              link_pushing;
  logic                              row_request;
  logic                              aligned_valid;
  logic [3:0]                        aligned_row;
  logic [ROW_BITS-1:0]               aligned_data;
  logic                              aligned;
  logic [15:0]                       error_count;

  logic                              write_valid;
  logic [7:0]                        write_address;
  logic [7:0][31:0]                  write_data;
  logic                              write_last;
  logic [15:0][THRESHOLD_BITS-1:0]   slot_threshold;
  logic [15:0][FRACTION_BITS-1:0]    slot_fraction;
  logic [15:0]                       events_written;

  logic                              read_enable;
  logic [7:0]                        read_address;
  logic [7:0][31:0]                  sram_data;
  logic                              sram_valid;
  logic                              read_valid;
  logic                              read_first;
  logic                              read_ok;
  logic [ROW_BITS-1:0]               read_row;
  logic [THRESHOLD_BITS-1:0]         read_threshold;
  logic [FRACTION_BITS-1:0]          read_fraction;

  logic [TILES-1:0][TILE_ROW_BITS-1:0] row_data;
  logic                              row_valid;
  logic                              row_first;
  logic                              row_early;
  logic [THRESHOLD_BITS-1:0]         cfg_threshold;
  logic [FRACTION_BITS-1:0]          cfg_fraction;

  // the facing outputs at the card edges stay open
  // verilator lint_off UNUSEDSIGNAL
  logic [TILES-1:0][XCHG_BITS-1:0]   xchg_west_out;
  logic [TILES-1:0][XCHG_BITS-1:0]   xchg_east_out;
  // verilator lint_on UNUSEDSIGNAL
  logic [TILES-1:0][XCHG_BITS-1:0]   xchg_west_in;
  logic [TILES-1:0][XCHG_BITS-1:0]   xchg_east_in;
  logic [TILES-1:0][31:0]            list_data;
  logic [TILES-1:0]                  list_valid;
  logic [TILES-1:0]                  list_start;

  logic [THRESHOLD_BITS-1:0]         staged_threshold;
  logic [FRACTION_BITS-1:0]          staged_fraction;
  logic [LINKS-1:0]                  staged_mask;
  logic [3:0]                        staged_delay;
  logic                              commit;
  logic                              commit_busy;
  logic                              core_ready;
  logic [1:0]                        status_align;
  logic [15:0]                       status_errors;
  logic [15:0]                       status_events;
  logic [THRESHOLD_BITS-1:0]         threshold;
  logic [FRACTION_BITS-1:0]          fraction;
  logic [LINKS-1:0]                  link_mask;
  logic [3:0]                        read_delay;
  logic                              configured;

  // resets
  reset_sync u_reset_core (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (core_rst_n)
  );

  reset_sync u_reset_ctrl (
    .clk        (ctrl_clk),
    .rst_n      (ctrl_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (ctrl_rst_sync_n)
  );

  reset_sync u_reset_core_ctrl (
    .clk        (ctrl_clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (core_rst_ctrl_n)
  );

  // the control logic reads the core reset as data, so it takes a second synchronizer
  sync_2ff u_sync_core_active (
    .clk   (ctrl_clk),
    .rst_n (ctrl_rst_sync_n),
    .d     (core_rst_ctrl_n),
    .q     (core_active)
  );

  // clock gates
  // each gate stays on while the core reset is asserted, so the flip-flops behind it are cleared at a clock edge
  // even when the reset has no falling edge, as at power-up with the synchronizer output already low
  clock_gate u_gate_write (
    .clk       (clk),
    .enable    (write_activity || !core_rst_n),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  clock_gate u_gate_read (
    .clk       (clk),
    .enable    (read_activity || !core_rst_n),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  clock_gate u_gate_distribution (
    .clk       (clk),
    .enable    (distribution_activity || merge_activity || !core_rst_n),
    .scan_en   (scan_en),
    .gated_clk (distribution_clk)
  );

  clock_gate u_gate_config (
    .clk       (clk),
    .enable    (config_activity || status_activity || !core_rst_n),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  clock_gate u_gate_storage (
    .clk       (clk),
    .enable    (link_pushing || !core_rst_n),
    .scan_en   (scan_en),
    .gated_clk (storage_clk)
  );

  assign write_activity = row_request || aligned_valid || write_valid;

  // link front end
  link_input u_link_input (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .link_data  (link_data),
    .link_valid (link_valid),
    .link_orbit (link_orbit),
    .in_data    (in_data),
    .in_valid   (in_valid),
    .in_orbit   (in_orbit)
  );

  link_align u_link_align (
    .clk           (clk),
    .write_clk     (write_clk),
    .storage_clk   (storage_clk),
    .rst_n         (core_rst_n),
    .configured    (configured),
    .link_mask     (link_mask),
    .in_data       (in_data),
    .in_valid      (in_valid),
    .in_orbit      (in_orbit),
    .pushing       (link_pushing),
    .row_request   (row_request),
    .aligned_valid (aligned_valid),
    .aligned_row   (aligned_row),
    .aligned_data  (aligned_data),
    .aligned       (aligned),
    .error_count   (error_count)
  );

  // event buffer
  buffer_write u_buffer_write (
    .clk            (write_clk),
    .rst_n          (core_rst_n),
    .aligned_valid  (aligned_valid),
    .aligned_row    (aligned_row),
    .aligned_data   (aligned_data),
    .link_mask      (link_mask),
    .threshold      (threshold),
    .fraction       (fraction),
    .write_valid    (write_valid),
    .write_address  (write_address),
    .write_data     (write_data),
    .write_last     (write_last),
    .slot_threshold (slot_threshold),
    .slot_fraction  (slot_fraction),
    .events_written (events_written)
  );

  event_buffer u_event_buffer (
    .write_clk     (write_clk),
    .write_valid   (write_valid),
    .write_address (write_address),
    .write_data    (write_data),
    .read_clk      (read_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (sram_data)
  );

  buffer_read u_buffer_read (
    .clk            (read_clk),
    .rst_n          (core_rst_n),
    .write_last     (write_last),
    .read_delay     (read_delay),
    .slot_threshold (slot_threshold),
    .slot_fraction  (slot_fraction),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .sram_data      (sram_data),
    .sram_valid     (sram_valid),
    .read_valid     (read_valid),
    .read_first     (read_first),
    .read_ok        (read_ok),
    .read_row       (read_row),
    .read_threshold (read_threshold),
    .read_fraction  (read_fraction),
    .activity       (read_activity)
  );

  row_distribution u_row_distribution (
    .clk            (distribution_clk),
    .rst_n          (core_rst_n),
    .sram_valid     (sram_valid),
    .read_valid     (read_valid),
    .read_first     (read_first),
    .read_ok        (read_ok),
    .read_row       (read_row),
    .read_threshold (read_threshold),
    .read_fraction  (read_fraction),
    .row_data       (row_data),
    .row_valid      (row_valid),
    .row_first      (row_first),
    .row_early      (row_early),
    .cfg_threshold  (cfg_threshold),
    .cfg_fraction   (cfg_fraction),
    .activity       (distribution_activity)
  );

  // tiles, card edges see no neighbour seed
  assign xchg_west_in[0] = '0;
  assign xchg_east_in[TILES-1] = '0;

  for (genvar t = 1; t < TILES; t++) begin : g_exchange
    assign xchg_west_in[t] = xchg_east_out[t-1];
    assign xchg_east_in[t-1] = xchg_west_out[t];
  end

  eg_tile u_tile0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[1:0]),
    .scan_out      (scan_out[1:0]),
    .row_data      (row_data[0]),
    .row_valid     (row_valid),
    .row_first     (row_first),
    .row_early     (row_early),
    .cfg_threshold (cfg_threshold),
    .cfg_fraction  (cfg_fraction),
    .cfg_tile_id   (2'd0),
    .xchg_west_out (xchg_west_out[0]),
    .xchg_west_in  (xchg_west_in[0]),
    .xchg_east_out (xchg_east_out[0]),
    .xchg_east_in  (xchg_east_in[0]),
    .list_data     (list_data[0]),
    .list_valid    (list_valid[0]),
    .list_start    (list_start[0])
  );

  eg_tile u_tile1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:2]),
    .scan_out      (scan_out[3:2]),
    .row_data      (row_data[1]),
    .row_valid     (row_valid),
    .row_first     (row_first),
    .row_early     (row_early),
    .cfg_threshold (cfg_threshold),
    .cfg_fraction  (cfg_fraction),
    .cfg_tile_id   (2'd1),
    .xchg_west_out (xchg_west_out[1]),
    .xchg_west_in  (xchg_west_in[1]),
    .xchg_east_out (xchg_east_out[1]),
    .xchg_east_in  (xchg_east_in[1]),
    .list_data     (list_data[1]),
    .list_valid    (list_valid[1]),
    .list_start    (list_start[1])
  );

  eg_tile u_tile2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[5:4]),
    .scan_out      (scan_out[5:4]),
    .row_data      (row_data[2]),
    .row_valid     (row_valid),
    .row_first     (row_first),
    .row_early     (row_early),
    .cfg_threshold (cfg_threshold),
    .cfg_fraction  (cfg_fraction),
    .cfg_tile_id   (2'd2),
    .xchg_west_out (xchg_west_out[2]),
    .xchg_west_in  (xchg_west_in[2]),
    .xchg_east_out (xchg_east_out[2]),
    .xchg_east_in  (xchg_east_in[2]),
    .list_data     (list_data[2]),
    .list_valid    (list_valid[2]),
    .list_start    (list_start[2])
  );

  eg_tile u_tile3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:6]),
    .scan_out      (scan_out[7:6]),
    .row_data      (row_data[3]),
    .row_valid     (row_valid),
    .row_first     (row_first),
    .row_early     (row_early),
    .cfg_threshold (cfg_threshold),
    .cfg_fraction  (cfg_fraction),
    .cfg_tile_id   (2'd3),
    .xchg_west_out (xchg_west_out[3]),
    .xchg_west_in  (xchg_west_in[3]),
    .xchg_east_out (xchg_east_out[3]),
    .xchg_east_in  (xchg_east_in[3]),
    .list_data     (list_data[3]),
    .list_valid    (list_valid[3]),
    .list_start    (list_start[3])
  );

  // merge
  merge_sort u_merge_sort (
    .clk        (distribution_clk),
    .rst_n      (core_rst_n),
    .list_data  (list_data),
    .list_valid (list_valid),
    .list_start (list_start),
    .cand_data  (cand_data),
    .cand_valid (cand_valid),
    .cand_first (cand_first),
    .activity   (merge_activity)
  );

  // control
  ctrl_port u_ctrl_port (
    .clk              (ctrl_clk),
    .rst_n            (ctrl_rst_sync_n),
    .ctrl_req         (ctrl_req),
    .ctrl_write       (ctrl_write),
    .ctrl_addr        (ctrl_addr),
    .ctrl_wdata       (ctrl_wdata),
    .ctrl_ack         (ctrl_ack),
    .ctrl_rdata       (ctrl_rdata),
    .staged_threshold (staged_threshold),
    .staged_fraction  (staged_fraction),
    .staged_mask      (staged_mask),
    .staged_delay     (staged_delay),
    .commit           (commit),
    .commit_busy      (commit_busy),
    .core_ready       (core_ready),
    .align_status     (status_align),
    .align_errors     (status_errors),
    .events_written   (status_events)
  );

  config_sync u_config_sync (
    .ctrl_clk         (ctrl_clk),
    .ctrl_rst_n       (ctrl_rst_sync_n),
    .core_active      (core_active),
    .commit           (commit),
    .staged_threshold (staged_threshold),
    .staged_fraction  (staged_fraction),
    .staged_mask      (staged_mask),
    .staged_delay     (staged_delay),
    .commit_busy      (commit_busy),
    .core_ready       (core_ready),
    .clk              (clk),
    .config_clk       (config_clk),
    .rst_n            (core_rst_n),
    .threshold        (threshold),
    .fraction         (fraction),
    .link_mask        (link_mask),
    .read_delay       (read_delay),
    .configured       (configured),
    .activity         (config_activity)
  );

  status_sync u_status_sync (
    .ctrl_clk        (ctrl_clk),
    .ctrl_rst_n      (ctrl_rst_sync_n),
    .core_active     (core_active),
    .align_status    (status_align),
    .align_errors    (status_errors),
    .events_written  (status_events),
    .clk             (clk),
    .config_clk      (config_clk),
    .rst_n           (core_rst_n),
    .core_aligned    (aligned),
    .core_configured (configured),
    .core_errors     (error_count),
    .core_events     (events_written),
    .activity        (status_activity)
  );

  // top chains are stitched by the flow
  assign scan_out[10:8] = '0;

endmodule
