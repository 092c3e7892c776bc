module config_sync
  import eg_pkg::*;
(
  input  logic                      ctrl_clk,
  input  logic                      ctrl_rst_n,
  input  logic                      core_active,
  input  logic                      commit,
  input  logic [THRESHOLD_BITS-1:0] staged_threshold,
  input  logic [FRACTION_BITS-1:0]  staged_fraction,
  input  logic [LINKS-1:0]          staged_mask,
  input  logic [3:0]                staged_delay,
  output logic                      commit_busy,
  output logic                      core_ready,
  input  logic                      clk,
  input  logic                      config_clk,
  input  logic                      rst_n,
  output logic [THRESHOLD_BITS-1:0] threshold,
  output logic [FRACTION_BITS-1:0]  fraction,
  output logic [LINKS-1:0]          link_mask,
  output logic [3:0]                read_delay,
  output logic                      configured,
  output logic                      activity
);

  localparam logic [THRESHOLD_BITS-1:0] DEFAULT_THRESHOLD = 12'h010;
  localparam logic [FRACTION_BITS-1:0]  DEFAULT_FRACTION  = 8'h20;

  logic                      request;
  logic                      acknowledge_sync;
  logic                      commit_pending;
  logic                      resend_pending;
  logic                      defaults_pending;
  logic                      transfer_start;
  logic [THRESHOLD_BITS-1:0] committed_threshold;
  logic [FRACTION_BITS-1:0]  committed_fraction;
  logic [LINKS-1:0]          committed_mask;
  logic [3:0]                committed_delay;
  logic                      request_sync;
  logic                      acknowledge;
  logic                      capture;

  // control side
  sync_2ff u_sync_acknowledge (
    .clk   (ctrl_clk),
    .rst_n (ctrl_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  assign transfer_start = core_active && !request && !acknowledge_sync && (commit_pending || resend_pending);

  // The committed set has no reset, so that a control reset never changes it while the core
  // may still capture it on a request that the reset has cut. It changes only at the start
  // of a transfer; the first transfer after a control reset loads the reset values, unless
  // a COMMIT asks for the staged set.
  always_ff @(posedge ctrl_clk) begin
    if (transfer_start && commit_pending) begin
      committed_threshold <= staged_threshold;
      committed_fraction <= staged_fraction;
      committed_mask <= staged_mask;
      committed_delay <= staged_delay;
    end else if (transfer_start && defaults_pending) begin
      committed_threshold <= DEFAULT_THRESHOLD;
      committed_fraction <= DEFAULT_FRACTION;
      committed_mask <= '0;
      committed_delay <= '0;
    end
  end

  always_ff @(posedge ctrl_clk or negedge ctrl_rst_n) begin
    if (!ctrl_rst_n) begin
      defaults_pending <= 1'b1;
    end else if (transfer_start) begin
      defaults_pending <= 1'b0;
    end
  end

  always_ff @(posedge ctrl_clk or negedge ctrl_rst_n) begin
    if (!ctrl_rst_n) begin
      commit_pending <= 1'b0;
    end else if (commit) begin
      commit_pending <= 1'b1;
    end else if (transfer_start) begin
      commit_pending <= 1'b0;
    end
  end

  // a core reset drops the transfer and sends the committed set again afterwards
  always_ff @(posedge ctrl_clk or negedge ctrl_rst_n) begin
    if (!ctrl_rst_n) begin
      request <= 1'b0;
      resend_pending <= 1'b1;
      core_ready <= 1'b0;
    end else if (!core_active) begin
      request <= 1'b0;
      resend_pending <= 1'b1;
      core_ready <= 1'b0;
    end else if (transfer_start) begin
      request <= 1'b1;
      resend_pending <= 1'b0;
    end else if (request && acknowledge_sync) begin
      request <= 1'b0;
      core_ready <= 1'b1;
    end
  end

  assign commit_busy = commit_pending || resend_pending || request || acknowledge_sync;

  // core side
  sync_2ff u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  assign capture = request_sync && !acknowledge;
  assign activity = request_sync != acknowledge;

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      configured <= 1'b0;
      threshold <= DEFAULT_THRESHOLD;
      fraction <= DEFAULT_FRACTION;
      link_mask <= '0;
      read_delay <= '0;
    end else if (capture) begin
      acknowledge <= 1'b1;
      configured <= 1'b1;
      threshold <= committed_threshold;
      fraction <= committed_fraction;
      link_mask <= committed_mask;
      read_delay <= committed_delay;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

endmodule
