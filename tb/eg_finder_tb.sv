`timescale 1ns/1ps

module eg_finder_tb;

  import eg_pkg::LIST_DEPTH;

  localparam int LINKS = 20;
  localparam int LATENCY = 13;
  localparam int READ_TO_ROW15 = 21;
  localparam int CONFIG_READY = 40;
  localparam real CTRL_PERIOD = 50.0;
  localparam int STREAM = 13;
  localparam int MAX_EVENTS = 128;
  localparam int MAX_SETS = 32;
  localparam int MAX_EXPECTED = 8192;
  localparam int MAX_SCHEDULE = 512;
  localparam int MAX_CHANGES = 256;
  localparam int MAX_ERRORS = 20;

  // register map
  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] CONTROL_STATUS = 8'h01;
  localparam logic [7:0] COMMIT = 8'h02;
  localparam logic [7:0] SEED_THRESHOLD = 8'h04;
  localparam logic [7:0] ISO_FRACTION = 8'h05;
  localparam logic [7:0] LINK_MASK_LOW = 8'h06;
  localparam logic [7:0] LINK_MASK_HIGH = 8'h07;
  localparam logic [7:0] READ_DELAY = 8'h08;
  localparam logic [7:0] ALIGN_STATUS = 8'h10;
  localparam logic [7:0] ALIGN_ERRORS = 8'h11;
  localparam logic [7:0] EVENTS_WRITTEN = 8'h12;

  // clocks
  real period = 12.5;
  logic clk = 1'b0;
  logic ctrl_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ctrl_rst_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period))
      period = 12.5;
    forever #(period / 2.0) clk = ~clk;
  end

  // the control clock starts off the core clock grid so that edges never meet
  initial begin
    #(3.7);
    forever #(CTRL_PERIOD / 2.0) ctrl_clk = ~ctrl_clk;
  end

  // design ports
  logic [239:0] link_data = '0;
  logic [19:0] link_valid = '0;
  logic [19:0] link_orbit = '0;
  logic [31:0] cand_data;
  logic cand_valid;
  logic cand_first;
  logic ctrl_req = 1'b0;
  logic ctrl_write = 1'b0;
  logic [7:0] ctrl_addr = '0;
  logic [15:0] ctrl_wdata = '0;
  logic ctrl_ack;
  logic [15:0] ctrl_rdata;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [10:0] scan_in = '0;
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
  int errors = 0;
  string test_name = "";

  function automatic void fail(string text);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("%0t ns: mismatch: %s", $realtime, text);
  endfunction

  // cycle count, cycle c follows clk edge c
  int cycle = 0;
  real ctrl_rise_time = 0.0;
  int ctrl_cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge ctrl_clk) begin
    ctrl_cycle <= ctrl_cycle + 1;
    ctrl_rise_time = $realtime;
  end

  function automatic real edge_time(int edge_number);
    return (real'(edge_number) - 0.5) * period;
  endfunction

  task automatic wait_cycle(int target);
    while (cycle < target)
      @(negedge clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // test data
  logic [39:0] info [0:4095];
  logic [239:0] rows [0:MAX_EVENTS * 16 - 1];
  logic [31:0] expected [0:MAX_EXPECTED - 1];
  int event_count = 0;
  int set_count = 0;
  int alternatives = 0;
  logic [39:0] sets [0:MAX_SETS - 1];
  int base_set [0:MAX_EVENTS - 1];

  // +rule=eco takes the streams that the ownership-rule ECO gives
  string rule_suffix = "";

  task automatic load_case(string name);
    string folder = "tests/cases";
    foreach (info[i]) info[i] = '0;
    $readmemh($sformatf("%s/%s_info.hex", folder, name), info);
    if (info[0] != 40'hE6F1) begin
      fail($sformatf("%s/%s_info.hex is missing or not generated", folder, name));
      finish_run();
    end
    event_count = int'(info[1]);
    set_count = int'(info[2]);
    alternatives = int'(info[3]);
    for (int s = 0; s < set_count; s++)
      sets[s] = info[4 + s];
    for (int e = 0; e < event_count; e++)
      base_set[e] = int'(info[4 + set_count + e]);
    foreach (expected[i]) expected[i] = 32'hFFFF_FFFF;
    if (event_count > 0) begin
      $readmemh($sformatf("%s/%s_rows.hex", folder, name), rows);
      $readmemh($sformatf("%s/%s%s_d%0d.hex", folder, name, rule_suffix, LIST_DEPTH), expected);
      if (expected[(event_count * alternatives - 1) * STREAM] > 12)
        fail($sformatf("%s/%s%s_d%0d.hex is missing or short", folder, name, rule_suffix, LIST_DEPTH));
    end
  endtask

  function automatic logic [11:0] set_threshold(int s);
    return sets[s][11:0];
  endfunction

  function automatic logic [7:0] set_fraction(int s);
    return sets[s][19:12];
  endfunction

  function automatic logic [19:0] set_mask(int s);
    return sets[s][39:20];
  endfunction

  // configuration sets seen by the core
  real change_time [0:MAX_CHANGES - 1];
  real change_window [0:MAX_CHANGES - 1];
  int change_set [0:MAX_CHANGES - 1];
  int change_count = 0;

  function automatic real transfer_window();
    return 4.0 * CTRL_PERIOD + 6.0 * period;
  endfunction

  function automatic void add_change(int s, real when, real window);
    change_set[change_count] = s;
    change_time[change_count] = when;
    change_window[change_count] = window;
    change_count++;
  endfunction

  // a bit per set index that an event written at these edges may have used
  function automatic logic [MAX_SETS - 1:0] allowed_sets(int first_write, int last_write);
    logic [MAX_SETS - 1:0] allowed;
    int current = 0;
    real early = edge_time(first_write);
    real late = edge_time(last_write);
    allowed = '0;
    for (int j = 0; j < change_count; j++) begin
      if (early - change_time[j] > change_window[j]) begin
        allowed = '0;
        current = change_set[j];
      end else if (change_time[j] <= late) begin
        allowed[change_set[j]] = 1'b1;
      end
    end
    allowed[current] = 1'b1;
    return allowed;
  endfunction

  // link driver
  int skew [LINKS];
  int drive_file [0:MAX_SCHEDULE - 1];
  int drive_start [0:MAX_SCHEDULE - 1];
  int drive_skew [0:MAX_SCHEDULE - 1][LINKS];
  logic [19:0] drive_links [0:MAX_SCHEDULE - 1];
  logic [19:0] drive_orbit [0:MAX_SCHEDULE - 1];
  int drive_orbit_row [0:MAX_SCHEDULE - 1];
  int drive_count = 0;
  int drive_first = 0;
  bit junk_when_idle = 1'b1;

  always @(negedge clk) begin
    int target;
    logic [239:0] data;
    logic [19:0] valid;
    logic [19:0] orbit;
    target = cycle + 1;
    data = junk_when_idle ? 240'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom}) : '0;
    orbit = junk_when_idle ? 20'($urandom) : '0;
    valid = '0;
    while (drive_first < drive_count && target > drive_start[drive_first] + 16 + 8)
      drive_first++;
    for (int j = drive_first; j < drive_count; j++) begin
      for (int link = 0; link < LINKS; link++) begin
        int row;
        row = target - drive_start[j] - drive_skew[j][link];
        if (drive_links[j][link] && row >= 0 && row < 16) begin
          valid[link] = 1'b1;
          data[12 * link +: 12] = rows[16 * drive_file[j] + row][12 * link +: 12];
          orbit[link] = drive_orbit[j][link] && row == drive_orbit_row[j];
        end
      end
    end
    link_data <= data;
    link_valid <= valid;
    link_orbit <= orbit & valid | (junk_when_idle ? orbit & ~valid : '0);
  end

  // read schedule and expected streams
  int read_delay = 0;
  logic [19:0] align_mask = '0;
  bit need_orbit = 1'b1;
  int accepted_m [0:MAX_SCHEDULE - 1];
  int accepted_entry [0:MAX_SCHEDULE - 1];
  int accepted_count = 0;
  int read_next = 0;
  int last_read_start = -1000;

  int entry_file [0:MAX_SCHEDULE - 1];
  int entry_first_write [0:MAX_SCHEDULE - 1];
  int entry_m [0:MAX_SCHEDULE - 1];
  int entry_out [0:MAX_SCHEDULE - 1];
  int entry_delay [0:MAX_SCHEDULE - 1];
  bit entry_known [0:MAX_SCHEDULE - 1];
  int entry_count = 0;
  int entry_next = 0;
  int streams_checked = 0;
  int words_checked = 0;
  int events_written = 0;

  function automatic int max_skew(logic [19:0] links);
    int result = 0;
    for (int link = 0; link < LINKS; link++)
      if (links[link] && !align_mask[link] && skew[link] > result)
        result = skew[link];
    return result;
  endfunction

  function automatic void plan_reads();
    while (read_next + read_delay < accepted_count) begin
      int start;
      int entry;
      start = accepted_m[read_next + read_delay] + 6;
      if (start < last_read_start + 18)
        start = last_read_start + 18;
      last_read_start = start;
      entry = accepted_entry[read_next];
      entry_out[entry] = start + 15 + LATENCY;
      entry_delay[entry] = read_delay;
      entry_known[entry] = 1'b1;
      read_next++;
    end
  endfunction

  // schedule one event, row 0 at the pins of skew-0 links at edge start
  function automatic void send(int file, int start, bit accepted = 1'b1, logic [19:0] links = '1,
                               int orbit_row = 0, logic [19:0] orbit_links = '1, bit orbit = 1'b0);
    int latest;
    if (file >= event_count) begin
      fail($sformatf("event %0d beyond the %0d events of the case", file, event_count));
      return;
    end
    if (need_orbit && accepted)
      orbit = 1'b1;
    drive_file[drive_count] = file;
    drive_start[drive_count] = start;
    for (int link = 0; link < LINKS; link++)
      drive_skew[drive_count][link] = skew[link];
    drive_links[drive_count] = links;
    drive_orbit[drive_count] = orbit ? orbit_links : '0;
    drive_orbit_row[drive_count] = orbit_row;
    drive_count++;
    if (!accepted)
      return;
    need_orbit = 1'b0;
    latest = start + max_skew(links);
    entry_file[entry_count] = file;
    entry_first_write[entry_count] = latest + 3;
    entry_m[entry_count] = latest + 15;
    entry_known[entry_count] = 1'b0;
    accepted_m[accepted_count] = latest + 15;
    accepted_entry[accepted_count] = entry_count;
    accepted_count++;
    entry_count++;
    events_written++;
    plan_reads();
  endfunction

  // drop every event in the core, as a core reset does
  function automatic void discard_events();
    entry_next = entry_count;
    accepted_count = 0;
    read_next = 0;
    last_read_start = -1000;
    need_orbit = 1'b1;
    events_written = 0;
  endfunction

  // output checker
  bit checking = 1'b0;
  bit settling = 1'b0;
  bit collecting = 1'b0;
  logic [31:0] stream [0:15];
  int stream_length = 0;
  int latency_seen = -1;
  int first_out = -1;
  int last_out = -1;
  int first_out_entry = -1;
  int last_out_entry = -1;

  function automatic bit stream_matches(int entry, int s, bit prefix);
    int index;
    int count;
    index = (entry_file[entry] * alternatives + s - base_set[entry_file[entry]]) * STREAM;
    count = int'(expected[index]);
    if (prefix ? stream_length > count : stream_length != count)
      return 1'b0;
    for (int i = 0; i < stream_length; i++)
      if (stream[i] != expected[index + 1 + i])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void judge_stream(int entry, bit prefix);
    logic [MAX_SETS - 1:0] allowed;
    bit matched = 1'b0;
    bit usable = 1'b0;
    int file;
    file = entry_file[entry];
    allowed = allowed_sets(entry_first_write[entry], entry_first_write[entry] + 1);
    for (int s = 0; s < set_count; s++) begin
      if (allowed[s] && s >= base_set[file] && s < base_set[file] + alternatives) begin
        usable = 1'b1;
        if (stream_matches(entry, s, prefix))
          matched = 1'b1;
      end
    end
    if (!usable) begin
      fail($sformatf("event %0d: the case has no expected stream for sets %b", file, allowed));
    end else if (!matched) begin
      fail($sformatf("event %0d: stream of %0d words at cycle %0d does not match sets %b", file, stream_length,
                     entry_out[entry], allowed));
      for (int i = 0; i < stream_length && errors <= MAX_ERRORS; i++)
        $display("  word %0d: %08h", i, stream[i]);
      for (int s = 0; s < set_count && errors <= MAX_ERRORS; s++) begin
        if (allowed[s] && s >= base_set[file] && s < base_set[file] + alternatives) begin
          int index;
          index = (file * alternatives + s - base_set[file]) * STREAM;
          $display("  set %0d expects %0d words", s, expected[index]);
          for (int i = 0; i < int'(expected[index]); i++)
            $display("  word %0d: %08h", i, expected[index + 1 + i]);
        end
      end
    end else if (!prefix) begin
      streams_checked++;
      words_checked += stream_length;
    end
  endfunction

  always @(negedge clk) begin
    if (checking && !settling) begin
      if (!cand_valid && (cand_data != '0 || cand_first))
        fail($sformatf("cand_data %08h, cand_first %b while cand_valid is low", cand_data, cand_first));
      if (collecting && (!cand_valid || cand_first)) begin
        judge_stream(entry_next, 1'b0);
        collecting = 1'b0;
        entry_next++;
      end
      if (!collecting && entry_next < entry_count && entry_known[entry_next] && entry_out[entry_next] < cycle) begin
        fail($sformatf("event %0d: no output decision at cycle %0d", entry_file[entry_next], entry_out[entry_next]));
        entry_next++;
      end
      if (entry_next < entry_count && entry_known[entry_next] && entry_out[entry_next] == cycle) begin
        if (cand_valid && cand_first) begin
          collecting = 1'b1;
          stream[0] = cand_data;
          stream_length = 1;
          latency_seen = cycle - (entry_m[entry_next] + READ_TO_ROW15 + 18 * entry_delay[entry_next]);
          if (first_out < 0) begin
            first_out = cycle;
            first_out_entry = entry_next;
          end
          last_out = cycle;
          last_out_entry = entry_next;
        end else begin
          if (cand_valid)
            fail($sformatf("event %0d: cand_valid without cand_first at cycle %0d", entry_file[entry_next], cycle));
          stream_length = 0;
          judge_stream(entry_next, 1'b0);
          entry_next++;
        end
      end else if (collecting && cand_valid) begin
        if (stream_length >= 12)
          fail($sformatf("event %0d: stream longer than 12 words", entry_file[entry_next]));
        else
          stream[stream_length] = cand_data;
        stream_length++;
      end else if (cand_valid) begin
        fail($sformatf("cand_valid at cycle %0d where no event is due (first %b)", cycle, cand_first));
      end
    end
  end

  // control port monitor
  bit ctrl_checking = 1'b0;

  always @(negedge ctrl_clk) begin
    if (ctrl_checking) begin
      if (!ctrl_ack && ctrl_rdata != '0)
        fail($sformatf("ctrl_rdata %04h while ctrl_ack is low", ctrl_rdata));
      if (!ctrl_rst_n && ctrl_ack)
        fail("ctrl_ack high during the control reset");
    end
  end

  // control host
  bit core_in_reset = 1'b0;
  bit commit_held = 1'b0;
  real busy_until = 0.0;

  task automatic access(input bit write, input logic [7:0] address, input logic [15:0] data, output logic [15:0] result,
                        input int delay = 1);
    int waited = 0;
    @(negedge ctrl_clk);
    ctrl_req <= 1'b1;
    ctrl_write <= write;
    ctrl_addr <= address;
    ctrl_wdata <= data;
    @(negedge ctrl_clk);
    waited = 1;
    while (!ctrl_ack && waited < 64) begin
      @(negedge ctrl_clk);
      waited++;
    end
    if (!ctrl_ack)
      fail($sformatf("no ctrl_ack for address %02h", address));
    else if (delay > 0 && waited != delay)
      fail($sformatf("ctrl_ack for address %02h after %0d edges, expected %0d", address, waited, delay));
    result = ctrl_rdata;
    if (write && address == COMMIT)
      commit_seen(ctrl_rise_time);
    ctrl_req <= 1'b0;
    ctrl_write <= 1'($urandom);
    ctrl_addr <= 8'($urandom);
    ctrl_wdata <= 16'($urandom);
    @(negedge ctrl_clk);
    if (ctrl_ack)
      fail($sformatf("ctrl_ack still high one edge after ctrl_req fell (address %02h)", address));
  endtask

  task automatic write_register(logic [7:0] address, logic [15:0] data);
    logic [15:0] unused;
    access(1'b1, address, data, unused);
  endtask

  task automatic read_register(logic [7:0] address, output logic [15:0] data);
    access(1'b0, address, 16'($urandom), data);
  endtask

  task automatic expect_register(logic [7:0] address, logic [15:0] value, logic [15:0] care = 16'hFFFF);
    logic [15:0] data;
    read_register(address, data);
    if ((data & care) != (value & care))
      fail($sformatf("register %02h reads %04h, expected %04h (mask %04h)", address, data, value, care));
  endtask

  function automatic void apply_mask(logic [19:0] mask);
    if ((align_mask & ~mask) != '0)
      need_orbit = 1'b1;
    align_mask = mask;
  endfunction

  // keep resets and releases away from the sampling edges
  function automatic real safe_phase(real phase);
    if (phase > 0.4 && phase < 0.6)
      return 0.65;
    return phase;
  endfunction

  // set index staged by the last write_set
  int staged_set = 0;

  function automatic void commit_seen(real when);
    if (core_in_reset) begin
      commit_held = 1'b1;
      return;
    end
    if (when < busy_until)
      add_change(staged_set, when, busy_until - when + transfer_window());
    else
      add_change(staged_set, when, transfer_window());
    busy_until = when + change_window[change_count - 1];
  endfunction

  task automatic write_set(int s, int delay_events = 0);
    write_register(SEED_THRESHOLD, 16'(set_threshold(s)));
    write_register(ISO_FRACTION, 16'(set_fraction(s)));
    write_register(LINK_MASK_LOW, set_mask(s)[15:0]);
    write_register(LINK_MASK_HIGH, 16'(set_mask(s)[19:16]));
    write_register(READ_DELAY, 16'(delay_events));
    staged_set = s;
  endtask

  // commit and wait for the transfer, then the aligner and the reader use the set
  task automatic commit_set(int s, int delay_events = 0);
    logic [15:0] status;
    int polls = 0;
    write_set(s, delay_events);
    write_register(COMMIT, 16'($urandom));
    do begin
      read_register(CONTROL_STATUS, status);
      polls++;
    end while (status[0] && polls < 50);
    if (status[0])
      fail("CONTROL_STATUS busy does not clear after COMMIT");
    if (!core_in_reset && status != 16'h0002)
      fail($sformatf("CONTROL_STATUS %04h after a finished transfer, expected 0002", status));
    apply_mask(set_mask(s));
    read_delay = delay_events;
  endtask

  // resets, asserted and released between clock edges
  real core_release_time = 0.0;
  int core_release_cycle = 0;

  task automatic core_reset(int length, int hold = 0, real phase = 0.3);
    @(posedge clk);
    #(safe_phase(phase) * period);
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    settling = 1'b1;
    if (collecting) begin
      judge_stream(entry_next, 1'b1);
      collecting = 1'b0;
    end
    discard_events();
    @(posedge clk);
    #(0.1);
    settling = 1'b0;
    repeat (length + hold - 1) @(posedge clk);
    #(0.35 * period);
    rst_n = 1'b1;
    core_release_cycle = cycle + 1;
    core_release_time = edge_time(core_release_cycle);
    if (commit_held) begin
      add_change(staged_set, edge_time(core_release_cycle + CONFIG_READY), transfer_window());
      commit_held = 1'b0;
    end
    core_in_reset = 1'b0;
  endtask

  int ctrl_release_cycle = 0;

  // asserted at a phase of ctrl_clk, or at once where the caller has timed it
  real ctrl_assert_time = 0.0;
  real ctrl_release_time = 0.0;

  task automatic ctrl_reset(int length, real phase = 0.5, bit now = 1'b0);
    if (!now) begin
      @(posedge ctrl_clk);
      #(safe_phase(phase) * CTRL_PERIOD);
    end
    ctrl_rst_n = 1'b0;
    ctrl_assert_time = $realtime;
    // a transfer still in flight may or may not reach the core
    for (int j = 0; j < change_count; j++)
      if (change_time[j] + change_window[j] > $realtime)
        change_window[j] = 1.0e12;
    repeat (length) @(posedge ctrl_clk);
    #(0.35 * CTRL_PERIOD);
    ctrl_rst_n = 1'b1;
    ctrl_release_time = $realtime;
    ctrl_release_cycle = ctrl_cycle + 1;
    staged_set = 0;
    add_change(0, $realtime, 4.0 * CTRL_PERIOD + transfer_window());
    busy_until = $realtime + change_window[change_count - 1];
    if (align_mask != '0)
      need_orbit = 1'b1;
    align_mask = '0;
    read_delay = 0;
  endtask

  // wait for every planned stream to be judged
  task automatic drain();
    int limit;
    limit = cycle + 200;
    while (cycle < limit && (entry_next < entry_count || collecting))
      @(negedge clk);
    if (entry_next < entry_count)
      fail($sformatf("%0d events still expected at the end", entry_count - entry_next));
    wait_cycles(8);
  endtask

  task automatic random_skews(int spread);
    for (int link = 0; link < LINKS; link++)
      skew[link] = $urandom_range(spread, 0);
    skew[$urandom_range(LINKS - 1, 0)] = 0;
  endtask

  task automatic expect_status(int written, int align_errors, logic [15:0] align_status);
    // the snapshot is at most 12 control cycles old
    repeat (14) @(negedge ctrl_clk);
    expect_register(ALIGN_STATUS, align_status);
    expect_register(ALIGN_ERRORS, 16'(align_errors));
    expect_register(EVENTS_WRITTEN, 16'(written));
  endtask

  // start of every run: both resets, then the committed set
  task automatic start_up(int s, int delay_events = 0);
    rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    core_in_reset = 1'b1;
    for (int link = 0; link < LINKS; link++)
      skew[link] = 0;
    repeat (6) @(posedge ctrl_clk);
    #(0.4 * CTRL_PERIOD);
    ctrl_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    core_release_cycle = cycle + 1;
    core_in_reset = 1'b0;
    add_change(0, $realtime, 1.0e12);
    @(negedge ctrl_clk);
    ctrl_checking = 1'b1;
    checking = 1'b1;
    wait_cycle(core_release_cycle + CONFIG_READY);
    change_window[0] = 0.0;
    if (s >= 0)
      commit_set(s, delay_events);
  endtask

  // runs

  task automatic run_workload();
    int base;
    int events;
    load_case("workload");
    start_up(1);
    random_skews(7);
    expect_register(ALIGN_STATUS, 16'h0002);
    base = cycle + 4;
    events = event_count;
    for (int k = 0; k < events; k++) begin
      wait_cycle(base + 18 * k - 2);
      send(k, base + 18 * k, 1'b1, '1, 0, '1, k % 16 == 0);
    end
    drain();
    expect_status(events, 0, 16'h0003);
    expect_register(CONTROL_STATUS, 16'h0002);
    if (first_out_entry >= 0 && last_out_entry > first_out_entry) begin
      $display("FIGURE cycles_per_event %0.2f", real'(last_out - first_out) / real'(last_out_entry - first_out_entry));
    end else begin
      fail("too few streams to measure the event rate");
    end
    if (latency_seen >= 0)
      $display("FIGURE latency_cycles %0d", latency_seen);
    else
      fail("no stream to measure the latency");
  endtask

  task automatic run_idle();
    real start;
    load_case("idle");
    start_up(1);
    junk_when_idle = 1'b0;
    wait_cycles(4);
    start = $realtime;
    $display("FIGURE idle_start_ns %0.1f", start);
    wait_cycles(2400);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    expect_status(0, 0, 16'h0002);
    expect_register(CONTROL_STATUS, 16'h0002);
    if (entry_count != 0)
      fail("the idle run planned events");
  endtask

  task automatic run_clusters(string name);
    int base;
    load_case(name);
    start_up(1);
    random_skews(3);
    base = cycle + 4;
    for (int k = 0; k < event_count; k++) begin
      wait_cycle(base + 18 * k - 2);
      send(k, base + 18 * k);
    end
    drain();
    expect_status(event_count, 0, 16'h0003);
  endtask

  // commits at every position of an event, the largest skew on links 0 and 1 that stay unmasked
  task automatic run_config();
    int base;
    int groups;
    load_case("config");
    start_up(1);
    for (int link = 2; link < LINKS; link++)
      skew[link] = $urandom_range(5, 0);
    skew[0] = 6;
    skew[1] = 6;
    groups = event_count / 4;
    base = cycle + 40;
    fork
      for (int k = 0; k < event_count; k++) begin
        int start;
        start = base + 77 * (k / 4) + 19 * (k % 4);
        wait_cycle(start - 2);
        send(k, start);
      end
      for (int group = 0; group < groups; group++) begin
        int group_start;
        group_start = base + 77 * group;
        wait_cycle(group_start - 30);
        write_set(group + 2, 0);
        wait_cycle(group_start + 19 + 6 + 4 + group - 3);
        write_register(COMMIT, 16'($urandom));
        apply_mask(set_mask(group + 2));
      end
    join
    drain();
    expect_status(event_count, 0, 16'h0003);
    expect_register(CONTROL_STATUS, 16'h0002);
  endtask

  task automatic run_read_delay();
    int start;
    int gaps [10] = '{18, 18, 18, 25, 18, 60, 18, 18, 18, 18};
    load_case("read_delay");
    start_up(1, 1);
    expect_register(READ_DELAY, 16'h0001);
    random_skews(4);
    start = cycle + 4;
    for (int k = 0; k < 6; k++) begin
      wait_cycle(start - 2);
      send(k, start);
      start += (k == 2) ? 31 : 18;
    end
    wait_cycle(start + 120);
    if (entry_next != entry_count - 1)
      fail($sformatf("read delay 1: %0d events judged, expected %0d", entry_next, entry_count - 1));
    core_reset(4);
    wait_cycle(core_release_cycle + CONFIG_READY);
    commit_set(2, 3);
    expect_register(READ_DELAY, 16'h0003);
    start = cycle + 4;
    for (int k = 6; k < 16; k++) begin
      wait_cycle(start - 2);
      send(k, start);
      start += gaps[k - 6];
    end
    wait_cycle(start + 150);
    if (entry_next != entry_count - 3)
      fail($sformatf("read delay 3: %0d events judged, expected %0d", entry_next, entry_count - 3));
    core_reset(4);
    wait_cycle(core_release_cycle + CONFIG_READY);
    commit_set(1, 0);
    start = cycle + 4;
    for (int k = 16; k < 24; k++) begin
      wait_cycle(start - 2);
      send(k, start);
      start += 18;
    end
    drain();
    expect_status(8, 0, 16'h0003);
  endtask

  // events that arrive while the core is in reset must be ignored
  task automatic ignored_traffic(int file, int last_cycle);
    int start;
    start = cycle + 2;
    while (start + 16 + 7 + 3 < last_cycle) begin
      send(file, start, 1'b0, '1, 0, '1, 1'b1);
      start += 18;
    end
  endtask

  task automatic run_core_reset();
    int base;
    int k;
    load_case("core_reset");
    start_up(1);
    random_skews(7);
    base = cycle + 4;
    for (k = 0; k < 8; k++) begin
      wait_cycle(base + 18 * k - 2);
      send(k, base + 18 * k);
    end
    // stream of event 5 on the output, event 7 on the links
    wait_cycle(base + 18 * 5 + 7 + 15 + 6 + 15 + LATENCY + 2);
    core_reset(4);
    for (k = 9; k < 16; k++) begin
      int start;
      start = core_release_cycle + CONFIG_READY + 18 * (k - 9);
      wait_cycle(start - 2);
      send(k, start);
    end
    drain();
    expect_status(7, 0, 16'h0003);

    // long reset: status reads zero and a COMMIT is held until the core is back
    fork
      core_reset(4, 136);
      ignored_traffic(8, cycle + 136);
      begin
        repeat (4) @(negedge ctrl_clk);
        expect_register(ALIGN_STATUS, 16'h0000);
        expect_register(ALIGN_ERRORS, 16'h0000);
        expect_register(EVENTS_WRITTEN, 16'h0000);
        expect_register(CONTROL_STATUS, 16'h0000, 16'hFFFE);
        write_set(2, 0);
        write_register(COMMIT, 16'h0000);
      end
    join
    for (k = 16; k < 28; k++) begin
      int start;
      start = core_release_cycle + CONFIG_READY + 18 * (k - 16);
      wait_cycle(start - 2);
      send(k, start);
    end
    drain();
    expect_status(12, 0, 16'h0003);
    expect_register(CONTROL_STATUS, 16'h0002);

    // reset on the first word of a stream
    base = cycle + 4;
    for (k = 28; k < 32; k++) begin
      wait_cycle(base + 18 * (k - 28) - 2);
      send(k, base + 18 * (k - 28));
    end
    wait_cycle(entry_out[entry_count - 2] - 1);
    core_reset(4, 0, 0.8);
    for (k = 32; k < 40; k++) begin
      int start;
      start = core_release_cycle + CONFIG_READY + 18 * (k - 32);
      wait_cycle(start - 2);
      send(k, start);
    end
    drain();
    expect_status(8, 0, 16'h0003);
  endtask

  task automatic held_request(logic [7:0] address, logic [15:0] value);
    int edges;
    @(negedge ctrl_clk);
    ctrl_req <= 1'b1;
    ctrl_write <= 1'b0;
    ctrl_addr <= address;
    wait (ctrl_rst_n == 1'b0);
    wait (ctrl_rst_n == 1'b1);
    edges = -1;
    do begin
      @(posedge ctrl_clk);
      #(1.0);
      edges++;
    end while (!ctrl_ack && edges < 16);
    // the edge that first samples the release counts as the first of three
    if (edges != 2)
      fail($sformatf("held request acknowledged %0d edges after the release edge, expected 2", edges));
    if (ctrl_rdata != value)
      fail($sformatf("held read of %02h gives %04h, expected %04h", address, ctrl_rdata, value));
    ctrl_req <= 1'b0;
    @(negedge ctrl_clk);
  endtask

  task automatic expect_defaults();
    expect_register(ID, 16'hE6F1);
    expect_register(COMMIT, 16'h0000);
    expect_register(SEED_THRESHOLD, 16'h0010);
    expect_register(ISO_FRACTION, 16'h0020);
    expect_register(LINK_MASK_LOW, 16'h0000);
    expect_register(LINK_MASK_HIGH, 16'h0000);
    expect_register(READ_DELAY, 16'h0000);
  endtask

  task automatic run_ctrl_reset();
    int base;
    load_case("ctrl_reset");
    start_up(1);
    random_skews(7);
    base = cycle + 4;
    fork
      for (int k = 0; k < 40; k++) begin
        wait_cycle(base + 18 * k - 2);
        send(k, base + 18 * k);
      end
      begin
        wait_cycle(base + 18 * 6 + 5);
        fork
          ctrl_reset(4, 0.45);
          held_request(ID, 16'hE6F1);
        join
        expect_defaults();
        wait_cycle(base + 18 * 16);
        write_set(1, 0);
        write_register(COMMIT, 16'h0001);
        // control reset one edge into the transfer
        ctrl_reset(4, 0.6);
        repeat (20) @(negedge ctrl_clk);
        expect_register(CONTROL_STATUS, 16'h0002);
        expect_defaults();
      end
    join
    drain();
    expect_status(40, 0, 16'h0003);
  endtask

  // both resets at their minimum length, alone and together, in each cycle of a transfer
  task automatic run_resets();
    int k = 0;
    int next_set = 1;
    load_case("resets");
    start_up(1);
    random_skews(7);
    for (int phase = 0; phase < 26 && k + 3 < event_count; phase++) begin
      int kind;
      kind = phase % 3;
      next_set = (next_set == 1) ? 2 : 1;
      write_set(next_set, 0);
      // traffic before the reset gives every unit a state
      send(k, cycle + 3);
      k++;
      wait_cycles(phase % 5);
      write_register(COMMIT, 16'($urandom));
      wait_cycles(phase);
      if (kind == 0) begin
        core_reset(4, 0, 0.2 + 0.03 * phase);
        apply_mask(set_mask(next_set));
      end else if (kind == 1) begin
        ctrl_reset(4, 0.1 + 0.03 * phase);
        next_set = 0;
      end else begin
        fork
          core_reset(4, 0, 0.25);
          ctrl_reset(4, 0.2 + 0.02 * phase);
        join
        next_set = 0;
      end
      wait_cycle(core_release_cycle + CONFIG_READY);
      repeat (12) @(negedge ctrl_clk);
      send(k, cycle + 3);
      k++;
      send(k, cycle + 21);
      k++;
      drain();
      expect_register(CONTROL_STATUS, 16'h0002);
    end
  endtask

  // A control reset at each clk cycle of the transfer that follows a COMMIT, with events at
  // the full rate whose streams differ under the reset values (set 0), the old set (1) and
  // the committed set (2). An event written while ctrl_rst_n is low may see set 1 or set 2
  // only; set 0 is allowed from the release on. The reset is held 6 ctrl_clk cycles, over
  // 18 clk cycles, so that at least one event of each offset is written while it is low.
  localparam int TRANSFER_CYCLES = 30;
  localparam int TRANSFER_EVENTS = 10;

  task automatic run_ctrl_transfer();
    int file = 0;
    int during = 0;
    int written_low;
    load_case("ctrl_transfer");
    start_up(1);
    random_skews(7);
    for (int offset = 0; offset < TRANSFER_CYCLES; offset++) begin
      int first_entry;
      int base;
      if (offset > 0)
        commit_set(1);
      write_set(2, 0);
      first_entry = entry_count;
      base = cycle + 4;
      fork
        for (int k = 0; k < TRANSFER_EVENTS; k++) begin
          wait_cycle(base + 18 * k - 2);
          send(file, base + 18 * k);
          file = (file + 1) % event_count;
        end
        begin
          // the COMMIT by hand, since the reset may cut its acknowledge
          wait_cycle(base + 18);
          @(negedge ctrl_clk);
          ctrl_req <= 1'b1;
          ctrl_write <= 1'b1;
          ctrl_addr <= COMMIT;
          ctrl_wdata <= 16'($urandom);
          @(posedge ctrl_ack);
          commit_seen($realtime);
          fork
            begin
              @(negedge ctrl_clk);
              ctrl_req <= 1'b0;
            end
            begin
              // offset 0 is the first clk edge after the edge at which ctrl_ack rose
              @(posedge clk);
              #((real'(offset) + 0.3) * period);
              ctrl_reset(6, 0.0, 1'b1);
            end
          join
        end
      join
      drain();
      // events whose row 0 was written between the assertion and the release
      written_low = 0;
      for (int entry = first_entry; entry < entry_count; entry++)
        if (edge_time(entry_first_write[entry]) > ctrl_assert_time &&
            edge_time(entry_first_write[entry] + 1) < ctrl_release_time)
          written_low++;
      if (written_low == 0)
        fail($sformatf("offset %0d: no event written while ctrl_rst_n was low", offset));
      during += written_low;
      expect_register(CONTROL_STATUS, 16'h0002);
    end
    $display("ctrl_transfer: %0d events written while ctrl_rst_n was low, at %0d offsets", during,
             TRANSFER_CYCLES);
  endtask

  task automatic run_links();
    int base;
    int k = 0;
    int errors_expected = 0;
    int written = 0;
    logic [15:0] value;
    load_case("links");
    start_up(1);
    for (int link = 0; link < LINKS; link++)
      skew[link] = link % 8;
    base = cycle + 4;
    // masks written with links at different skews, one event per set
    for (int s = 2; s <= 4; s++) begin
      for (int j = 0; j < 4; j++) begin
        wait_cycle(base - 2);
        send(k, base);
        k++;
        base += 18;
      end
      wait_cycle(base + 40);
      commit_set(s);
      if (s == 4)
        need_orbit = 1'b1;
      base = cycle + 30;
    end

    // set 4 unmasks link 6, so one orbit-marked event aligns again first
    wait_cycle(base - 2);
    send(k, base);
    k++;
    base += 40;

    // orbit marker on row 5 while aligned
    wait_cycle(base - 2);
    send(k, base, 1'b0, '1, 5, '1, 1'b1);
    k++;
    errors_expected++;
    base += 40;
    need_orbit = 1'b1;
    for (int j = 0; j < 2; j++) begin
      wait_cycle(base - 2);
      send(k, base);
      k++;
      base += 18;
    end

    // links disagree on the orbit marker at row 0
    wait_cycle(base - 2);
    send(k, base, 1'b0, '1, 0, 20'h00010, 1'b1);
    k++;
    errors_expected++;
    base += 40;
    need_orbit = 1'b1;
    for (int j = 0; j < 2; j++) begin
      wait_cycle(base - 2);
      send(k, base);
      k++;
      base += 18;
    end

    // link 17 dies: its FIFO stays empty and the others overflow
    for (int link = 0; link < LINKS; link++)
      skew[link] = link % 4;
    base += 10;
    wait_cycle(base - 2);
    send(k, base, 1'b0, ~20'h20000);
    k++;
    errors_expected++;
    base += 30;
    wait_cycle(base - 2);
    send(k, base, 1'b0, ~20'h20000, 0, '1, 1'b1);
    k++;
    errors_expected++;
    wait_cycle(base + 40);
    drain();
    commit_set(3);
    need_orbit = 1'b1;
    base = cycle + 6;
    for (int j = 0; j < 4; j++) begin
      wait_cycle(base - 2);
      send(k, base, 1'b1, ~20'h20000);
      k++;
      base += 18;
    end
    drain();
    read_register(EVENTS_WRITTEN, value);
    expect_register(ALIGN_ERRORS, 16'(errors_expected));
    expect_register(ALIGN_STATUS, 16'h0003);
    written = events_written;
    // a partly written event may be counted as written
    read_register(EVENTS_WRITTEN, value);
    if (value < 16'(written) || value > 16'(written + 2))
      fail($sformatf("EVENTS_WRITTEN %0d, expected %0d to %0d", value, written, written + 2));
  endtask

  task automatic run_control();
    logic [15:0] value;
    logic [7:0] unmapped [8] = '{8'h03, 8'h09, 8'h0F, 8'h13, 8'h20, 8'h40, 8'h80, 8'hFF};
    int base;
    load_case("control");
    start_up(-1);
    expect_defaults();
    expect_register(CONTROL_STATUS, 16'h0002);
    expect_status(0, 0, 16'h0002);

    // every writable bit, then the unused bits
    write_register(SEED_THRESHOLD, 16'hFFFF);
    write_register(ISO_FRACTION, 16'hFFFF);
    write_register(LINK_MASK_LOW, 16'hFFFF);
    write_register(LINK_MASK_HIGH, 16'hFFFF);
    write_register(READ_DELAY, 16'hFFFF);
    expect_register(SEED_THRESHOLD, 16'h0FFF);
    expect_register(ISO_FRACTION, 16'h00FF);
    expect_register(LINK_MASK_LOW, 16'hFFFF);
    expect_register(LINK_MASK_HIGH, 16'h000F);
    expect_register(READ_DELAY, 16'h000F);
    write_register(SEED_THRESHOLD, 16'hA5A5);
    write_register(ISO_FRACTION, 16'h5A5A);
    write_register(LINK_MASK_LOW, 16'h5AA5);
    write_register(LINK_MASK_HIGH, 16'hFFFA);
    write_register(READ_DELAY, 16'h0005);
    expect_register(SEED_THRESHOLD, 16'h05A5);
    expect_register(ISO_FRACTION, 16'h005A);
    expect_register(LINK_MASK_LOW, 16'h5AA5);
    expect_register(LINK_MASK_HIGH, 16'h000A);
    expect_register(READ_DELAY, 16'h0005);

    // read-only and unmapped addresses change nothing
    write_register(ID, 16'h1234);
    write_register(CONTROL_STATUS, 16'hFFFF);
    write_register(ALIGN_STATUS, 16'hFFFF);
    write_register(ALIGN_ERRORS, 16'hFFFF);
    write_register(EVENTS_WRITTEN, 16'hFFFF);
    foreach (unmapped[i]) begin
      write_register(unmapped[i], 16'hFFFF);
      expect_register(unmapped[i], 16'h0000);
    end
    expect_register(ID, 16'hE6F1);
    expect_register(CONTROL_STATUS, 16'h0002);
    expect_register(SEED_THRESHOLD, 16'h05A5);
    expect_register(ISO_FRACTION, 16'h005A);
    expect_register(LINK_MASK_LOW, 16'h5AA5);
    expect_register(LINK_MASK_HIGH, 16'h000A);
    expect_register(READ_DELAY, 16'h0005);
    expect_status(0, 0, 16'h0002);

    // COMMIT while busy is held and takes the staged registers as they are then
    write_set(2, 0);
    write_register(COMMIT, 16'h0000);
    read_register(CONTROL_STATUS, value);
    if (value != 16'h0003)
      fail($sformatf("CONTROL_STATUS %04h right after COMMIT, expected 0003", value));
    write_register(SEED_THRESHOLD, 16'(set_threshold(3)));
    staged_set = 3;
    write_register(COMMIT, 16'hFFFF);
    expect_register(CONTROL_STATUS, 16'h0003);
    value = 16'h0001;
    for (int polls = 0; polls < 40 && value[0]; polls++)
      read_register(CONTROL_STATUS, value);
    if (value != 16'h0002)
      fail($sformatf("CONTROL_STATUS %04h after the held COMMIT, expected 0002", value));
    expect_register(COMMIT, 16'h0000);
    apply_mask(set_mask(3));
    random_skews(5);
    base = cycle + 4;
    for (int k = 0; k < 8; k++) begin
      wait_cycle(base + 18 * k - 2);
      send(k, base + 18 * k);
    end
    drain();
    commit_set(1);
    base = cycle + 4;
    for (int k = 8; k < 16; k++) begin
      wait_cycle(base + 18 * k - 2 - 8 * 18);
      send(k, base + 18 * (k - 8));
    end
    drain();
    expect_status(16, 0, 16'h0003);
    expect_register(SEED_THRESHOLD, 16'(set_threshold(1)));
  endtask

  task automatic finish_run();
    if (errors == 0 && streams_checked == 0 && test_name != "idle" && test_name != "control_only")
      fail("no stream was checked");
    $display("%s: %0d streams with %0d words checked, %0d mismatches", test_name, streams_checked, words_checked, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // watchdog
  initial begin
    #(1.0e6);
    fail("watchdog: the run did not finish");
    finish_run();
  end

  initial begin
    void'($urandom(7));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("rule=%s", rule_suffix))
      rule_suffix = {"_", rule_suffix};
    case (test_name)
      "workload": run_workload();
      "idle": run_idle();
      "clusters": run_clusters("clusters");
      "ownership": run_clusters("ownership");
      "config": run_config();
      "read_delay": run_read_delay();
      "core_reset": run_core_reset();
      "ctrl_reset": run_ctrl_reset();
      "resets": run_resets();
      "ctrl_transfer": run_ctrl_transfer();
      "links": run_links();
      "control": run_control();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
