`timescale 1ns/1ps

module eg_tile_tb;

  import eg_pkg::LIST_DEPTH;

  localparam int EVENT_WORDS = 73;
  localparam int MAX_EVENTS = 64;
  localparam int MAX_ACTIVE = 256;
  localparam int MAX_ERRORS = 20;

  // clock
  real period = 12.5;
  logic clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period))
      period = 12.5;
    forever #(period / 2.0) clk = ~clk;
  end

  // design ports
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [1:0] scan_in = '0;
  logic [1:0] scan_out;
  logic [95:0] row_data = '0;
  logic row_valid = 1'b0;
  logic row_first = 1'b0;
  logic row_early = 1'b0;
  logic [11:0] cfg_threshold = '0;
  logic [7:0] cfg_fraction = '0;
  logic [1:0] cfg_tile_id = '0;
  logic [27:0] xchg_west_out;
  logic [27:0] xchg_west_in = '0;
  logic [27:0] xchg_east_out;
  logic [27:0] xchg_east_in = '0;
  logic [31:0] list_data;
  logic list_valid;
  logic list_start;

  eg_tile dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .row_data      (row_data),
    .row_valid     (row_valid),
    .row_first     (row_first),
    .row_early     (row_early),
    .cfg_threshold (cfg_threshold),
    .cfg_fraction  (cfg_fraction),
    .cfg_tile_id   (cfg_tile_id),
    .xchg_west_out (xchg_west_out),
    .xchg_west_in  (xchg_west_in),
    .xchg_east_out (xchg_east_out),
    .xchg_east_in  (xchg_east_in),
    .list_data     (list_data),
    .list_valid    (list_valid),
    .list_start    (list_start)
  );

  // verdict
  int errors = 0;
  string test_name = "";

  function automatic void fail(string text);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("%0t ns: mismatch: %s", $realtime, text);
  endfunction

  // cycle c follows clk edge c
  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic wait_cycle(int target);
    while (cycle < target)
      @(negedge clk);
  endtask

  // test data
  logic [19:0] info [0:MAX_EVENTS + 1];
  logic [239:0] rows [0:MAX_EVENTS * 16 - 1];
  logic [31:0] expected [0:4 * MAX_EVENTS * EVENT_WORDS - 1];
  int event_count = 0;
  int tile = 0;

  // +rule=eco takes the lists that the ownership-rule ECO gives
  string rule_suffix = "";

  task automatic load_case(string stem);
    string name;
    foreach (info[i]) info[i] = '0;
    foreach (expected[i]) expected[i] = 32'hFFFF_FFFF;
    $readmemh($sformatf("tests/cases/%s_info.hex", stem), info);
    if (info[0] != 20'hE6F1) begin
      fail($sformatf("tests/cases/%s_info.hex is missing or not generated", stem));
      finish_run();
    end
    event_count = int'(info[1]);
    $readmemh($sformatf("tests/cases/%s_rows.hex", stem), rows);
    for (int t = 0; t < 4; t++) begin
      name = $sformatf("tests/cases/%s%0d%s_d%0d.hex", stem, t, rule_suffix, LIST_DEPTH);
      $readmemh(name, expected, t * MAX_EVENTS * EVENT_WORDS);
      if (expected[(t * MAX_EVENTS + event_count - 1) * EVENT_WORDS] > 8)
        fail($sformatf("%s is missing or short", name));
    end
  endtask

  function automatic logic [31:0] expect_word(int t, int file, int offset);
    return expected[(t * MAX_EVENTS + file) * EVENT_WORDS + offset];
  endfunction

  // events on the row input, row 0 in the input register in cycle t0
  int active_file [0:MAX_ACTIVE - 1];
  int active_t0 [0:MAX_ACTIVE - 1];
  int active_tile [0:MAX_ACTIVE - 1];
  bit active_live [0:MAX_ACTIVE - 1];
  int active_count = 0;
  int active_first = 0;
  int lists_checked = 0;
  int words_checked = 0;

  function automatic void send(int file, int t0);
    active_file[active_count] = file;
    active_t0[active_count] = t0;
    active_tile[active_count] = tile;
    active_live[active_count] = 1'b1;
    active_count++;
  endfunction

  // inputs for the edge that follows this cycle
  always @(negedge clk) begin
    logic [95:0] data;
    logic valid;
    logic first;
    logic last;
    logic early;
    logic [11:0] threshold;
    logic [7:0] fraction;
    logic [27:0] west;
    logic [27:0] east;
    data = '0;
    valid = 1'b0;
    first = 1'b0;
    last = 1'b0;
    early = 1'b0;
    threshold = 12'($urandom);
    fraction = 8'($urandom);
    west = '0;
    east = '0;
    while (active_first < active_count && cycle > active_t0[active_first] + 40)
      active_first++;
    for (int j = active_first; j < active_count; j++) begin
      int row;
      int anchor;
      if (!active_live[j])
        continue;
      row = cycle + 1 - active_t0[j];
      if (row >= 0 && row < 16) begin
        valid = 1'b1;
        data = rows[16 * active_file[j] + row][48 * active_tile[j] +: 96];
        first = row == 0;
        last = row == 15;
        if (first) begin
          threshold = info[2 + active_file[j]][11:0];
          fraction = info[2 + active_file[j]][19:12];
        end
      end
      if (row + 1 >= 0 && row + 1 < 16)
        early = 1'b1;
      anchor = cycle - active_t0[j] - 4;
      if (anchor >= 0 && anchor < 16) begin
        west = 28'(expect_word(active_tile[j], active_file[j], 41 + anchor));
        east = 28'(expect_word(active_tile[j], active_file[j], 57 + anchor));
      end
    end
    row_data <= data;
    row_valid <= valid;
    row_first <= first;
    row_early <= early;
    cfg_threshold <= threshold;
    cfg_fraction <= fraction;
    xchg_west_in <= west;
    xchg_east_in <= east;
  end

  // output checker
  bit checking = 1'b0;
  bit settling = 1'b0;

  always @(negedge clk) begin
    logic [27:0] west;
    logic [27:0] east;
    logic [31:0] word;
    logic valid;
    logic start;
    if (checking && !settling) begin
      west = '0;
      east = '0;
      word = '0;
      valid = 1'b0;
      start = 1'b0;
      for (int j = active_first; j < active_count; j++) begin
        int anchor;
        int index;
        int count;
        if (!active_live[j])
          continue;
        anchor = cycle - active_t0[j] - 4;
        if (anchor >= 0 && anchor < 16) begin
          west = 28'(expect_word(active_tile[j], active_file[j], 9 + anchor));
          east = 28'(expect_word(active_tile[j], active_file[j], 25 + anchor));
        end
        index = cycle - active_t0[j] - 23;
        count = int'(expect_word(active_tile[j], active_file[j], 0));
        if (index == 0)
          start = 1'b1;
        if (index >= 0 && index < count) begin
          valid = 1'b1;
          word = expect_word(active_tile[j], active_file[j], 1 + index);
          words_checked++;
        end
        if (index == 0)
          lists_checked++;
      end
      if (xchg_west_out !== west)
        fail($sformatf("xchg_west_out %07h, expected %07h", xchg_west_out, west));
      if (xchg_east_out !== east)
        fail($sformatf("xchg_east_out %07h, expected %07h", xchg_east_out, east));
      if (list_start !== start || list_valid !== valid || list_data !== word)
        fail($sformatf("list start %b valid %b data %08h, expected %b %b %08h", list_start, list_valid, list_data,
                       start, valid, word));
    end
  end

  task automatic tile_reset(int length, real phase);
    @(posedge clk);
    #(phase * period);
    rst_n = 1'b0;
    settling = 1'b1;
    for (int j = active_first; j < active_count; j++)
      active_live[j] = 1'b0;
    @(posedge clk);
    #(0.1);
    settling = 1'b0;
    repeat (length - 1) @(posedge clk);
    #(0.35 * period);
    rst_n = 1'b1;
  endtask

  task automatic start_up(int position);
    tile = position;
    cfg_tile_id = 2'(position);
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    #(0.35 * period);
    rst_n = 1'b1;
    @(negedge clk);
    checking = 1'b1;
  endtask

  // events back to back and with gaps, each with its own configuration
  task automatic run_events(int first, int last, int gap_seed);
    int t0;
    t0 = cycle + 4;
    for (int k = first; k < last; k++) begin
      wait_cycle(t0 - 4);
      send(k, t0);
      t0 += ((k + gap_seed) % 5 == 0) ? 18 + (k % 7) * 3 : 18;
    end
    wait_cycle(t0 + 40);
  endtask

  task automatic run_tile(int position);
    load_case("tile");
    start_up(position);
    run_events(0, event_count, position);
  endtask

  // one set of events at each of the four positions, with a reset between them
  task automatic run_positions(string stem);
    load_case(stem);
    start_up(0);
    run_events(0, event_count, 0);
    for (int position = 1; position < 4; position++) begin
      tile_reset(4, 0.5);
      tile = position;
      cfg_tile_id = 2'(position);
      wait_cycle(cycle + 2);
      run_events(0, event_count, position);
    end
  endtask

  // resets mid-event at the minimum length, and the position changed while in reset
  task automatic run_resets();
    int t0;
    load_case("tile");
    start_up(1);
    for (int round = 0; round < 8; round++) begin
      t0 = cycle + 4;
      send(round, t0);
      send(round + 1, t0 + 18);
      wait_cycle(t0 + 18 + 3 * round);
      tile_reset(4, (round % 2 == 0) ? 0.3 : 0.8);
      tile = (round + 2) % 4;
      cfg_tile_id = 2'(tile);
      wait_cycle(cycle + 1 + round % 3);
      run_events(8 + 4 * round, 12 + 4 * round, round);
    end
    // a reset while the list of the last event streams out
    t0 = cycle + 4;
    send(40, t0);
    wait_cycle(t0 + 24);
    tile_reset(4, 0.6);
    run_events(41, event_count, 0);
  endtask

  task automatic finish_run();
    if (errors == 0 && lists_checked == 0)
      fail("no list was checked");
    $display("%s: %0d lists with %0d words checked, %0d mismatches", test_name, lists_checked, words_checked, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // watchdog
  initial begin
    #(2.0e5);
    fail("watchdog: the run did not finish");
    finish_run();
  end

  initial begin
    void'($urandom(11));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "tile1";
    if ($value$plusargs("rule=%s", rule_suffix))
      rule_suffix = {"_", rule_suffix};
    case (test_name)
      "tile0": run_tile(0);
      "tile1": run_tile(1);
      "tile2": run_tile(2);
      "tile3": run_tile(3);
      "resets": run_resets();
      "ownership": run_positions("ownership_tile");
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
