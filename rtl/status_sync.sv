module status_sync (
  input  logic        ctrl_clk,
  input  logic        ctrl_rst_n,
  input  logic        core_active,
  output logic [1:0]  align_status,
  output logic [15:0] align_errors,
  output logic [15:0] events_written,
  input  logic        clk,
  input  logic        config_clk,
  input  logic        rst_n,
  input  logic        core_aligned,
  input  logic        core_configured,
  input  logic [15:0] core_errors,
  input  logic [15:0] core_events,
  output logic        activity
);

  logic        request;
  logic        acknowledge_sync;
  logic        request_sync;
  logic        acknowledge;
  logic [1:0]  held_status;
  logic [15:0] held_errors;
  logic [15:0] held_events;

  // control side, a new snapshot is requested as soon as the last one has ended
  sync_2ff u_sync_acknowledge (
    .clk   (ctrl_clk),
    .rst_n (ctrl_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  always_ff @(posedge ctrl_clk or negedge ctrl_rst_n) begin
    if (!ctrl_rst_n) begin
      request <= 1'b0;
      align_status <= '0;
      align_errors <= '0;
      events_written <= '0;
    end else if (!core_active) begin
      request <= 1'b0;
      align_status <= '0;
      align_errors <= '0;
      events_written <= '0;
    end else if (!request && !acknowledge_sync) begin
      request <= 1'b1;
    end else if (request && acknowledge_sync) begin
      request <= 1'b0;
      align_status <= held_status;
      align_errors <= held_errors;
      events_written <= held_events;
    end
  end

  // core side
  sync_2ff u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  assign activity = request_sync != acknowledge;

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (request_sync && !acknowledge) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // no reset on the held values, so a core reset never changes them while the control side samples
  always_ff @(posedge config_clk) begin
    if (request_sync && !acknowledge) begin
      held_status <= core_configured ? {core_configured, core_aligned} : 2'b00;
      held_errors <= core_configured ? core_errors : '0;
      held_events <= core_configured ? core_events : '0;
    end
  end

endmodule
