`timescale 1ns/1ps

module reset_x_tb;

  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] CONTROL_STATUS = 8'h01;
  localparam logic [7:0] COMMIT = 8'h02;
  localparam logic [7:0] SEED_THRESHOLD = 8'h04;
  localparam logic [7:0] EVENTS_WRITTEN = 8'h12;
  localparam logic [15:0] ID_VALUE = 16'hE6F1;
  localparam logic [15:0] DEFAULT_THRESHOLD = 16'h0010;
  localparam logic [15:0] TEST_THRESHOLD = 16'h0040;

  localparam int CORE_RESET_CYCLES = 4;
  localparam int CTRL_RESET_CYCLES = 4;
  localparam int ACK_CYCLES = 8;
  localparam int READY_POLLS = 40;
  localparam int CANDIDATE_CYCLES = 120;
  localparam int MAX_REPORTS = 20;

  // clocks
  logic clk = 1'b0;
  logic ctrl_clk = 1'b0;

  always #6.25 clk = ~clk;

  // the control clock starts off the core clock grid so that edges never meet
  initial begin
    #5.3;
    forever #25.0 ctrl_clk = ~ctrl_clk;
  end

  // design ports, with the inputs that the interface leaves unused driven unknown
  logic rst_n = 1'b1;
  logic ctrl_rst_n = 1'b1;
  logic [239:0] link_data = 'x;
  logic [19:0] link_valid = '0;
  logic [19:0] link_orbit = 'x;
  logic [31:0] cand_data;
  logic cand_valid;
  logic cand_first;
  logic ctrl_req = 1'b0;
  logic ctrl_write = 1'bx;
  logic [7:0] ctrl_addr = 'x;
  logic [15:0] ctrl_wdata = 'x;
  logic ctrl_ack;
  logic [15:0] ctrl_rdata;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [10:0] scan_in = 'x;
  logic [10:0] scan_out;

  eg_finder dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ctrl_clk   (ctrl_clk),
    .ctrl_rst_n (ctrl_rst_n),
    .link_data  (link_data),
    .link_valid (link_valid),
    .link_orbit (link_orbit),
    .cand_data  (cand_data),
    .cand_valid (cand_valid),
    .cand_first (cand_first),
    .ctrl_req   (ctrl_req),
    .ctrl_write (ctrl_write),
    .ctrl_addr  (ctrl_addr),
    .ctrl_wdata (ctrl_wdata),
    .ctrl_ack   (ctrl_ack),
    .ctrl_rdata (ctrl_rdata),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // verdict
  string phase = "power-up";
  int errors = 0;
  int unknowns = 0;
  int core_samples = 0;
  int ctrl_samples = 0;
  int candidates = 0;

  function automatic void fail(string text);
    errors++;
    $display("%0.1f ns: error: %s (%s)", $realtime, text, phase);
  endfunction

  function automatic void unknown(string name, string value);
    unknowns++;
    if (unknowns <= MAX_REPORTS)
      $display("%0.1f ns: unknown %s = %s (%s)", $realtime, name, value, phase);
  endfunction

  task automatic finish_run();
    if (errors == 0 && unknowns == 0)
      $display("reset_x: PASS, %0d clk and %0d ctrl_clk cycles checked, %0d candidates",
               core_samples, ctrl_samples, candidates);
    else
      $display("reset_x: FAIL, %0d unknown samples, %0d other errors", unknowns, errors);
    $finish;
  endtask

  initial begin
    #200000;
    fail("simulation time limit");
    finish_run();
  end

  // checked outputs, each domain from the first edge of its clock inside its first reset
  // and mid-cycle, where the registered outputs have settled
  // scan_out is left out because no tester reads the chains in function mode, and once they
  // are stitched each output is the last flip-flop of its chain, which need not have a reset
  logic core_checked = 1'b0;
  logic ctrl_checked = 1'b0;

  always @(negedge clk) begin
    if (core_checked) begin
      core_samples++;

      // cand_valid and cand_first frame the stream and are read by the serializer every cycle
      if ($isunknown(cand_valid))
        unknown("cand_valid", $sformatf("%b", cand_valid));
      if ($isunknown(cand_first))
        unknown("cand_first", $sformatf("%b", cand_first));

      // cand_data holds a candidate only while cand_valid is high
      if (cand_valid === 1'b1 && $isunknown(cand_data))
        unknown("cand_data", $sformatf("%h", cand_data));
      if (cand_valid === 1'b1)
        candidates++;
    end
  end

  always @(negedge ctrl_clk) begin
    if (ctrl_checked) begin
      ctrl_samples++;

      // ctrl_ack is the host handshake
      if ($isunknown(ctrl_ack))
        unknown("ctrl_ack", $sformatf("%b", ctrl_ack));

      // ctrl_rdata is zero while ctrl_ack is low, so a host may take it unqualified
      if ($isunknown(ctrl_rdata))
        unknown("ctrl_rdata", $sformatf("%h", ctrl_rdata));
    end
  end

  // resets, asserted and released between edges, held for the minimum length
  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    @(posedge clk);
    core_checked = 1'b1;
    repeat (CORE_RESET_CYCLES - 1) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic ctrl_reset();
    @(negedge ctrl_clk);
    ctrl_rst_n = 1'b0;
    @(posedge ctrl_clk);
    ctrl_checked = 1'b1;
    repeat (CTRL_RESET_CYCLES - 1) @(posedge ctrl_clk);
    @(negedge ctrl_clk);
    ctrl_rst_n = 1'b1;
  endtask

  // host side of the control port
  // the request fields are unused outside a request and ctrl_wdata during a read, so they are
  // driven unknown there
  task automatic raise_request(logic write, logic [7:0] address, logic [15:0] data);
    @(negedge ctrl_clk);
    ctrl_req = 1'b1;
    ctrl_write = write;
    ctrl_addr = address;
    ctrl_wdata = write ? data : 'x;
  endtask

  task automatic complete_request(output logic [15:0] value);
    int waited = 0;
    while (ctrl_ack !== 1'b1) begin
      @(negedge ctrl_clk);
      waited++;
      if (waited > ACK_CYCLES) begin
        fail($sformatf("no ctrl_ack for address 0x%02h", ctrl_addr));
        finish_run();
      end
    end
    value = ctrl_rdata;
    ctrl_req = 1'b0;
    ctrl_write = 1'bx;
    ctrl_addr = 'x;
    ctrl_wdata = 'x;
    waited = 0;
    while (ctrl_ack !== 1'b0) begin
      @(negedge ctrl_clk);
      waited++;
      if (waited > ACK_CYCLES) begin
        fail("ctrl_ack stays high");
        finish_run();
      end
    end
  endtask

  task automatic register_read(logic [7:0] address, output logic [15:0] value);
    raise_request(1'b0, address, '0);
    complete_request(value);
  endtask

  task automatic register_write(logic [7:0] address, logic [15:0] data);
    logic [15:0] ignored;
    raise_request(1'b1, address, data);
    complete_request(ignored);
  endtask

  task automatic expect_read(logic [7:0] address, logic [15:0] expected);
    logic [15:0] value;
    register_read(address, value);
    if (value !== expected)
      fail($sformatf("register 0x%02h reads 0x%04h, expected 0x%04h", address, value, expected));
  endtask

  // commit busy low and core ready high
  task automatic wait_core_ready();
    logic [15:0] status;
    for (int poll = 0; poll < READY_POLLS; poll++) begin
      register_read(CONTROL_STATUS, status);
      if (status[1:0] === 2'b10)
        return;
    end
    fail("core never ready");
    finish_run();
  endtask

  task automatic configure();
    expect_read(ID, ID_VALUE);
    register_write(SEED_THRESHOLD, TEST_THRESHOLD);
    expect_read(SEED_THRESHOLD, TEST_THRESHOLD);
    register_write(COMMIT, 16'h0001);
    wait_core_ready();
    expect_read(ID, ID_VALUE);
  endtask

  // one event on every link, a single tower of 200 counts at link 9, row 7
  task automatic send_event();
    for (int row = 0; row < 16; row++) begin
      @(negedge clk);
      link_valid = '1;
      link_orbit = row == 0 ? '1 : '0;
      link_data = '0;
      if (row == 7)
        link_data[9*12 +: 12] = 12'd200;
    end
    @(negedge clk);
    link_valid = '0;
    link_orbit = 'x;
    link_data = 'x;
  endtask

  task automatic expect_candidates();
    int earlier = candidates;
    repeat (CANDIDATE_CYCLES) @(negedge clk);
    if (candidates == earlier)
      fail("no candidate after the event");
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  initial begin
    logic [15:0] value;

    // registers start unknown and the clocks run before any reset
    #1;
    if (!$isunknown(cand_valid) || !$isunknown(ctrl_ack))
      fail($sformatf("outputs known at the start (cand_valid %b, ctrl_ack %b)", cand_valid, ctrl_ack));
    idle(8);

    phase = "both resets";
    fork
      core_reset();
      ctrl_reset();
    join

    phase = "after both resets";
    idle(60);
    configure();
    send_event();
    expect_candidates();
    expect_read(EVENTS_WRITTEN, 16'd1);

    // core reset while an event enters and the control domain runs
    phase = "core reset alone";
    fork
      send_event();
      begin
        idle(8);
        core_reset();
      end
    join

    phase = "after core reset";
    idle(60);
    wait_core_ready();
    expect_read(SEED_THRESHOLD, TEST_THRESHOLD);
    expect_read(EVENTS_WRITTEN, 16'd0);
    send_event();
    expect_candidates();
    expect_read(EVENTS_WRITTEN, 16'd1);

    // control reset while an event is processed, with a read held through the reset
    phase = "control reset alone";
    fork
      begin
        send_event();
        expect_candidates();
      end
      begin
        idle(4);
        fork
          ctrl_reset();
          begin
            @(negedge ctrl_rst_n);
            raise_request(1'b0, ID, '0);
          end
        join
        complete_request(value);
        if (value !== ID_VALUE)
          fail($sformatf("ID read held through the reset gives 0x%04h", value));
      end
    join

    phase = "after control reset";
    idle(60);
    wait_core_ready();
    expect_read(SEED_THRESHOLD, DEFAULT_THRESHOLD);
    configure();
    send_event();
    expect_candidates();
    expect_read(EVENTS_WRITTEN, 16'd3);

    phase = "idle";
    idle(40);
    finish_run();
  end

endmodule
