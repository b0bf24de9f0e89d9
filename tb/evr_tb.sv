`timescale 1ns/1ps

module evr_tb;

  import evr_tb_pkg::*;
  import evr_model_pkg::*;

  // CLOCKS AND RESETS
  realtime     core_period = 8.695;
  realtime     cam_period = 10.0;
  logic        core_clk = 1'b0;
  logic        cam_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        cam_rst_n = 1'b0;

  // PORTS
  logic        cam_valid;
  logic [31:0] cam_data;
  logic        cam_ready;
  logic        st_valid;
  logic [31:0] st_data;
  logic        st_ready;
  logic [7:0]  ch_valid;
  logic [31:0] ch_data[8];
  logic [7:0]  ch_ready;
  logic [7:0]  ch_ack;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'h00;
  logic [7:0]  scan_out;
  logic        bist_start = 1'b0;
  logic        bist_done;
  logic        bist_fail;

  // BENCH STATE
  logic        bist_active = 1'b0;
  logic        core_quiet;
  logic        status_quiet;
  realtime     watchdog_ns = 400000.0;
  int          core_age = 0;          // core_clk falling edges since core_rst_n fell
  int          core_edges = 0;        // core_clk rising edges since core_rst_n fell
  int          cam_edges = 0;         // cam_clk rising edges since cam_rst_n fell
  int          cam_edges_core = 0;    // cam_clk rising edges since core_rst_n fell
  int          bist_age = 0;
  int          release_guard = 0;     // cam_clk falling edges left in which cam_ready must stay low
  bit          last_core_rst = 1'b0;
  bit          last_cam_rst = 1'b0;

  assign core_quiet = !core_rst_n || bist_active;
  assign status_quiet = !core_rst_n || !cam_rst_n || bist_active;

  // DESIGN
  evr dut (
    .cam_clk    (cam_clk),
    .cam_rst_n  (cam_rst_n),
    .cam_valid  (cam_valid),
    .cam_data   (cam_data),
    .cam_ready  (cam_ready),
    .st_valid   (st_valid),
    .st_data    (st_data),
    .st_ready   (st_ready),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .ch0_valid  (ch_valid[0]),
    .ch0_data   (ch_data[0]),
    .ch0_ready  (ch_ready[0]),
    .ch0_ack    (ch_ack[0]),
    .ch1_valid  (ch_valid[1]),
    .ch1_data   (ch_data[1]),
    .ch1_ready  (ch_ready[1]),
    .ch1_ack    (ch_ack[1]),
    .ch2_valid  (ch_valid[2]),
    .ch2_data   (ch_data[2]),
    .ch2_ready  (ch_ready[2]),
    .ch2_ack    (ch_ack[2]),
    .ch3_valid  (ch_valid[3]),
    .ch3_data   (ch_data[3]),
    .ch3_ready  (ch_ready[3]),
    .ch3_ack    (ch_ack[3]),
    .ch4_valid  (ch_valid[4]),
    .ch4_data   (ch_data[4]),
    .ch4_ready  (ch_ready[4]),
    .ch4_ack    (ch_ack[4]),
    .ch5_valid  (ch_valid[5]),
    .ch5_data   (ch_data[5]),
    .ch5_ready  (ch_ready[5]),
    .ch5_ack    (ch_ack[5]),
    .ch6_valid  (ch_valid[6]),
    .ch6_data   (ch_data[6]),
    .ch6_ready  (ch_ready[6]),
    .ch6_ack    (ch_ack[6]),
    .ch7_valid  (ch_valid[7]),
    .ch7_data   (ch_data[7]),
    .ch7_ready  (ch_ready[7]),
    .ch7_ack    (ch_ack[7]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  // DRIVER AND MONITORS
  evr_cam_driver u_cam (
    .cam_clk   (cam_clk),
    .cam_rst_n (cam_rst_n),
    .cam_valid (cam_valid),
    .cam_data  (cam_data),
    .cam_ready (cam_ready)
  );

  evr_status_monitor u_status (
    .cam_clk (cam_clk),
    .quiet   (status_quiet),
    .valid   (st_valid),
    .data    (st_data),
    .ready   (st_ready)
  );

  for (genvar n = 0; n < 8; n++) begin : g_channel
    evr_channel_monitor #(.INDEX(n)) u_monitor (
      .core_clk    (core_clk),
      .quiet       (core_quiet),
      .ignore_acks (core_quiet),
      .valid       (ch_valid[n]),
      .data        (ch_data[n]),
      .ready       (ch_ready[n]),
      .ack         (ch_ack[n])
    );
  end

  // CLOCK GENERATION
  // The core clock starts 1.237 ns after the camera clock, so the two clocks have no common phase.
  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value)) core_period = value;
    #1.237;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    forever #(cam_period / 2.0) cam_clk = ~cam_clk;
  end

  always @(posedge core_clk) core_cycle++;
  always @(posedge cam_clk) cam_cycle++;

  // RESET AND BIST OUTPUT CHECKS
  // Bounds count rising edges after a reset pin falls. Each domain samples core_rst_n through its own two-flop
  // synchronizer, so chN_valid is low from the 4th core edge and cam_ready from the 4th camera edge. After a core
  // reset st_valid also waits for the core side of the status FIFO and gets 8 camera edges. bist_start passes a
  // synchronizer and the start register in the core domain first, which adds 3 core cycles for cam_ready.
  realtime bist_start_time = 0;

  always @(posedge core_clk) core_edges = core_rst_n ? 0 : core_edges + 1;

  always @(posedge cam_clk) begin
    cam_edges = cam_rst_n ? 0 : cam_edges + 1;
    cam_edges_core = core_rst_n ? 0 : cam_edges_core + 1;
  end

  always @(negedge core_clk) begin
    core_age = core_rst_n ? 0 : core_age + 1;
    bist_age = bist_active ? bist_age + 1 : 0;
    if (!core_rst_n) bist_finished = 0;
    if (checks_on) begin
      if ((!core_rst_n && core_edges >= 4) || (bist_active && bist_age > 7)) begin
        if (ch_valid != 8'h00) fail($sformatf("chN_valid %02h during a core reset or BIST", ch_valid));
      end
      if (bist_finished) begin
        if (bist_done !== 1'b1) fail("bist_done fell after BIST finished");
        if (bist_fail !== 1'b0) fail("bist_fail high after BIST");
      end else if (!bist_active && !(!core_rst_n && core_age <= 5)) begin
        if (bist_done !== 1'b0 || bist_fail !== 1'b0) fail("bist_done or bist_fail high without a BIST run");
      end else if (bist_active && bist_fail !== 1'b0) begin
        fail("bist_fail high during BIST");
      end
    end
  end

  always @(posedge bist_active) bist_start_time = $realtime;

  // A value seen at a falling edge stands until the next rising edge, so the BIST bound of cam_ready is held
  // against that edge.
  always @(negedge cam_clk) begin
    bit ready_low;
    bit status_low;
    if ((core_rst_n && !last_core_rst && cam_rst_n) || (cam_rst_n && !last_cam_rst && core_rst_n))
      release_guard = 2;
    else if (release_guard > 0)
      release_guard--;
    last_core_rst = core_rst_n;
    last_cam_rst = cam_rst_n;
    ready_low = (!cam_rst_n && cam_edges >= 4) || (!core_rst_n && cam_edges_core >= 4) ||
                (bist_active && $realtime + cam_period / 2.0 > bist_start_time + 3 * core_period + 4 * cam_period);
    status_low = (!cam_rst_n && cam_edges >= 4) || (!core_rst_n && cam_edges_core >= 8) ||
                 (bist_active && $realtime - bist_start_time > 7 * core_period + 5 * cam_period);
    if (checks_on && ready_low && cam_ready !== 1'b0)
      fail("cam_ready high while a reset or BIST holds the block");
    if (checks_on && status_low && st_valid !== 1'b0)
      fail("st_valid high while a reset or BIST holds the block");
    if (checks_on && release_guard > 0 && cam_ready !== 1'b0)
      fail("cam_ready rose before both sides of the ingress FIFO saw the reset release");
  end

  // WATCHDOG
  initial begin
    #1;
    while ($realtime < watchdog_ns) #1000;
    fail($sformatf("watchdog: the run did not finish within %0.0f ns", watchdog_ns));
    $display("BENCH FAIL");
    $finish;
  end

  // STIMULUS HELPERS
  task automatic send(logic [31:0] word);
    cam_queue.push_back(word);
  endtask

  function automatic logic [13:0] junk14();
    return 14'($urandom);
  endfunction

  task automatic remap_write(int region, logic [15:0] entry);
    send(header_word(OP_REMAP_WRITE, 1, region));
    send(payload_word({junk14(), entry}));
  endtask

  task automatic remap_read(int region);
    send(header_word(OP_REMAP_READ, 0, region));
  endtask

  task automatic record_write(int row, int record, logic [25:0] data);
    send(header_word(OP_RECORD_WRITE, 1, row * 8 + record));
    send(payload_word({4'($urandom), data}));
  endtask

  task automatic record_raw_write(int row, int record, logic [31:0] code);
    send(header_word(OP_RECORD_RAW_WRITE, 2, row * 8 + record));
    send(payload_word({junk14(), code[15:0]}));
    send(payload_word({junk14(), code[31:16]}));
  endtask

  task automatic record_read(int row, int record);
    send(header_word(OP_RECORD_READ, 0, row * 8 + record));
  endtask

  task automatic rate_read(int region);
    send(header_word(OP_RATE_READ, 0, region));
  endtask

  task automatic register_write(int address, logic [15:0] value);
    send(header_word(OP_REGISTER_WRITE, 1, address));
    send(payload_word({junk14(), value}));
  endtask

  task automatic register_read(int address);
    send(header_word(OP_REGISTER_READ, 0, address));
  endtask

  task automatic read_registers();
    for (int a = 0; a < 16; a++) register_read(a);
  endtask

  function automatic logic [31:0] region_event(int region, int tick);
    int x = (region % 16) * 64 + $urandom_range(63);
    int y = (region / 16) * 64 + $urandom_range(63);
    return event_word(x, y, 1'($urandom), tick);
  endfunction

  function automatic logic [31:0] random_event(int tick);
    return event_word($urandom_range(1023), $urandom_range(1023), 1'($urandom), tick);
  endfunction

  function automatic logic [15:0] remap_entry(int row, int replica, bit pinned);
    logic [8:0] rb = row[8:0];
    logic [2:0] cb = replica[2:0];
    return {3'($urandom), pinned, cb, rb};
  endfunction

  task automatic expect_model(bit condition, string what);
    if (!condition) fail({"bench scenario did not happen: ", what});
  endtask

  // ROW PATTERNS
  localparam int ROW_FULL = 0;    // eight targets on eight cores
  localparam int ROW_PAIRS = 1;   // eight targets, two on each of four cores
  localparam int ROW_SINGLE = 2;  // eight targets on one core
  localparam int ROW_SPARSE = 3;  // some records not valid
  localparam int ROW_THREE = 4;   // lanes 0 to 2 on offsets 0 to 2

  task automatic row_pattern(int row, int pattern);
    int offsets[8];
    bit valid[8];
    int first = $urandom_range(7);
    for (int k = 0; k < 8; k++) begin
      valid[k] = 1;
      case (pattern)
        ROW_FULL:   offsets[k] = k;
        ROW_PAIRS:  offsets[k] = (first + k / 2 * 3) % 8;
        ROW_SINGLE: offsets[k] = first;
        ROW_SPARSE: begin
          offsets[k] = $urandom_range(7);
          valid[k] = $urandom_range(99) < 60;
        end
        default: begin
          offsets[k] = k;
          valid[k] = k < 3;
        end
      endcase
    end
    for (int k = 7; k > 0; k--) begin
      int j = $urandom_range(k);
      int t = offsets[k];
      offsets[k] = offsets[j];
      offsets[j] = t;
    end
    if (pattern == ROW_THREE) begin
      for (int k = 0; k < 8; k++) offsets[k] = k;
    end
    for (int k = 0; k < 8; k++) begin
      record_write(row, k, record_data(valid[k], offsets[k], $urandom_range(65535), $urandom_range(7),
                                       $urandom_range(7)));
    end
  endtask

  function automatic void pick_rows(ref int rows[$], input int count);
    rows.delete();
    while (rows.size() < count) begin
      int row = $urandom_range(511);
      bit seen = 0;
      foreach (rows[i]) if (rows[i] == row) seen = 1;
      if (!seen) rows.push_back(row);
    end
  endfunction

  // WAITS
  task automatic wait_sent(int limit = 200000);
    int waited = 0;
    while (cam_queue.size() > 0 || cam_offering) begin
      @(negedge cam_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("camera link took no word for too long (%0d words waiting)", cam_queue.size()));
        return;
      end
    end
  endtask

  function automatic bit acks_pending();
    for (int n = 0; n < 8; n++) begin
      if (!ack_hold[n] && ack_due[n].size() > 0) return 1;
      if (stray_request[n] > 0) return 1;
    end
    return 0;
  endfunction

  function automatic string pending_text();
    string text = "";
    for (int n = 0; n < 8; n++) text = {text, $sformatf(" ch%0d:%0d", n, model.channel[n].size())};
    return $sformatf("%s answers:%0d reports:%0d camera:%0d", text, model.answers.size(), model.reports.size(),
                     cam_queue.size());
  endfunction

  // Waits until every expected word has left and nothing moves for 32 core cycles.
  task automatic wait_idle(int limit = 40000);
    int calm = 0;
    int waited = 0;
    while (calm < 32) begin
      @(negedge core_clk);
      waited++;
      if (cam_queue.size() == 0 && !cam_offering && model.idle() && !acks_pending() && ch_valid == 8'h00)
        calm++;
      else
        calm = 0;
      if (waited > limit) begin
        fail({"words still expected:", pending_text()});
        return;
      end
    end
  endtask

  // Waits until every channel but one is idle.
  task automatic wait_idle_except(int held, int limit = 40000);
    int calm = 0;
    int waited = 0;
    while (calm < 32) begin
      bit busy = cam_queue.size() > 0 || cam_offering || acks_pending() || model.answers.size() > 0;
      @(negedge core_clk);
      waited++;
      for (int n = 0; n < 8; n++) begin
        if (n != held && (model.channel[n].size() > 0 || ch_valid[n])) busy = 1;
      end
      calm = busy ? 0 : calm + 1;
      if (waited > limit) begin
        fail({"words still expected:", pending_text()});
        return;
      end
    end
  endtask

  task automatic wait_ready(int limit = 400);
    int waited = 0;
    while (cam_ready !== 1'b1) begin
      @(negedge cam_clk);
      waited++;
      if (waited > limit) begin
        fail("cam_ready stayed low after the resets were released");
        return;
      end
    end
  endtask

  // Offers the words back to back and checks that the link took one word in every camera cycle.
  task automatic full_rate(string label, bit check = 1);
    longint count;
    realtime span;
    meter_count = 0;
    meter_on = 1;
    wait_sent();
    meter_on = 0;
    count = meter_count;
    span = meter_last - meter_first;
    if (check && count > 1 && span > (count - 1) * cam_period + 0.001)
      fail($sformatf("%s: %0d words took %0.1f ns at the camera link, so cam_ready dropped", label, count, span));
  endtask

  // RESETS
  task automatic power_on();
    core_rst_n = 1'b0;
    cam_rst_n = 1'b0;
    repeat (14) @(negedge core_clk);
    checks_on = 1;
    repeat (8) @(negedge cam_clk);
    #2.1;
    core_rst_n = 1'b1;
    repeat (3) @(negedge cam_clk);
    #1.3;
    cam_rst_n = 1'b1;
    wait_ready();
  endtask

  task automatic clear_acks(bit keep);
    for (int n = 0; n < 8; n++) begin
      if (!keep) begin
        ack_due[n].delete();
        ack_hold[n] = 0;
      end
      ack_drop[n] = 0;
      stray_request[n] = 0;
      ack_on_handover[n] = 0;
    end
  endtask

  // Asserts core_rst_n between edges and releases it just after a rising edge, so the word offered at the next
  // falling edge is the first access after the reset.
  task automatic core_reset(int cycles, bit keep_acks = 0, bit unpause = 0);
    #(1.0 * $urandom_range(1, 7));
    core_rst_n = 1'b0;
    u_cam.discard = 1;
    repeat (cycles) @(negedge core_clk);
    @(posedge core_clk);
    core_release(keep_acks, unpause);
  endtask

  // Pulls core_rst_n low after the delay and keeps it low over exactly the given number of rising core_clk edges.
  task automatic core_pulse(realtime delay, int edges);
    #(delay);
    core_rst_n = 1'b0;
    u_cam.discard = 1;
    repeat (edges) @(posedge core_clk);
    core_release(0, 0);
  endtask

  task automatic core_release(bit keep_acks, bit unpause);
    #0.5;
    core_rst_n = 1'b1;
    model.reset_core();
    clear_acks(keep_acks);
    u_cam.discard = 0;
    if (unpause) cam_paused = 0;
  endtask

  // Holds cam_rst_n until the channels have drained, so the words of every event that passed the ingress
  // register have left and the lost ones can be told apart.
  task automatic camera_reset(int cycles, bit unpause = 0);
    int calm = 0;
    int waited = 0;
    #(1.0 * $urandom_range(1, 9));
    cam_rst_n = 1'b0;
    repeat (cycles) @(negedge cam_clk);
    for (int n = 0; n < 8; n++) ready_mode[n] = READY_HIGH;
    while (calm < 16) begin
      @(negedge core_clk);
      calm = ch_valid == 8'h00 ? calm + 1 : 0;
      waited++;
      if (waited > 4000) begin
        fail("channels kept offering words during the camera reset");
        break;
      end
    end
    @(posedge cam_clk);
    #0.7;
    cam_rst_n = 1'b1;
    model.camera_reset_release();
    if (unpause) cam_paused = 0;
  endtask

  task automatic wait_accepted(longint target, int limit = 20000);
    int waited = 0;
    while (cam_accepted < target) begin
      @(negedge cam_clk);
      waited++;
      if (waited > limit) begin
        fail("camera link stopped taking words");
        return;
      end
    end
  endtask

  // TABLE SET-UPS
  task automatic configure_tables(int row_count, int pattern_mix, ref int rows[$]);
    pick_rows(rows, row_count);
    foreach (rows[i]) begin
      int pattern = pattern_mix >= 0 ? pattern_mix : i % 5;
      row_pattern(rows[i], pattern);
    end
    for (int r = 0; r < 256; r++) remap_write(r, remap_entry(rows[$urandom_range(rows.size() - 1)],
                                                            $urandom_range(7), 0));
  endtask

  // TIMESTEPS
  // One timestep at full rate: the hot region gets hot_events, and others regions get one event each, in a
  // random order that begins with an event of another region.
  task automatic timestep(int tick, int hot_region, int hot_events, int other_events, string label = "timestep");
    logic [31:0] words[$];
    int order[$];
    for (int i = 0; i < hot_events; i++) order.push_back(hot_region);
    for (int i = 0; i < other_events; i++) begin
      int region;
      do region = $urandom_range(255); while (region == hot_region || (region >= 200 && region < 208));
      order.push_back(region);
    end
    for (int i = order.size() - 1; i > 1; i--) begin
      int j = $urandom_range(i - 1) + 1;
      int t = order[i];
      order[i] = order[j];
      order[j] = t;
    end
    foreach (order[i]) send(region_event(order[i], tick));
    full_rate(label);
  endtask

  // A core reset clears the balancer, so every barrier case starts with no snapshot pending, and the remap
  // table is written again so that no earlier move carries over.
  logic [15:0] base_remap[256];

  task automatic fresh_balancer(logic [15:0] control);
    wait_idle();
    core_reset(16);
    wait_ready();
    for (int r = 0; r < 256; r++) remap_write(r, base_remap[r]);
    register_write(REG_CONTROL, control);
    wait_idle();
  endtask

  // WORKLOAD
  task automatic test_workload();
    int rows[$];
    int tick = $urandom_range(1023);
    int left = 0;
    realtime span;
    real rate;
    pick_rows(rows, 32);
    foreach (rows[i]) row_pattern(rows[i], ROW_FULL);
    for (int r = 0; r < 256; r++) remap_write(r, remap_entry(rows[$urandom_range(31)], $urandom_range(7),
                                                            r % 37 == 5));
    register_write(REG_CONTROL, CONTROL_ROUTE | CONTROL_BALANCE | CONTROL_REPORT);
    wait_idle();

    for (int i = 0; i < 12000; i++) begin
      if (left == 0) begin
        tick = (tick + 1) % 1024;
        left = $urandom_range(200, 400);
      end
      left--;
      send(random_event(tick));
    end
    full_rate("workload");
    span = meter_last - meter_first;
    rate = (meter_count - 1) / (span / 1000.0);
    $display("FIGURE event_rate_meps %0.3f", rate);
    $display("FIGURE power_from_ns %0.1f", meter_first);
    $display("FIGURE power_to_ns %0.1f", meter_last);
    if (meter_count < 10001) fail("workload window shorter than 10,000 camera cycles");
    if (rate < 100.0 - 1e-6) fail($sformatf("event rate %0.3f below the specification's 100", rate));
    wait_idle();

    expect_model(model.counter[REG_MOVES_APPLIED] > 0, "workload moves");
    read_registers();
    for (int i = 0; i < 8; i++) rate_read($urandom_range(255));
    wait_idle();
  endtask

  // CONFIGURATION, READ-BACK, FRAMING AND COUNTERS
  task automatic test_config();
    int rows[$];
    int regions[$];
    int row;
    int index;

    // registers after reset
    read_registers();
    for (int a = 2; a < 16; a++) register_write(a, 16'($urandom));
    register_write(REG_ACK_STATE, 16'hffff);
    read_registers();
    register_write(REG_CONTROL, 16'hfff7);
    register_read(REG_CONTROL);
    register_write(REG_CONTROL, CONTROL_ROUTE | CONTROL_REPORT | CONTROL_CLEAR);
    register_read(REG_CONTROL);
    register_write(REG_CONTROL, CONTROL_BALANCE);
    register_read(REG_CONTROL);
    register_write(REG_CONTROL, 16'h0000);
    register_read(REG_CONTROL);
    wait_idle();

    // remap table, every entry
    for (int r = 0; r < 256; r++) remap_write(r, 16'($urandom));
    for (int r = 0; r < 256; r++) remap_read(r);
    for (int i = 0; i < 8; i++) begin
      int r = $urandom_range(255);
      remap_write(r, 16'($urandom));
      remap_read(r);
    end
    wait_idle();

    // records, encoded and raw
    for (int i = 0; i < 48; i++) begin
      row = $urandom_range(511);
      index = $urandom_range(7);
      record_write(row, index, 26'($urandom));
      record_read(row, index);
    end
    for (int i = 0; i < 16; i++) begin
      row = $urandom_range(511);
      index = $urandom_range(7);
      record_raw_write(row, index, ecc_encode(26'($urandom)));
      record_read(row, index);
    end
    for (int i = 0; i < 8; i++) rate_read($urandom_range(255));
    wait_idle();

    // tables for events
    pick_rows(rows, 5);
    foreach (rows[i]) row_pattern(rows[i], i);
    for (int r = 0; r < 256; r++) remap_write(r, remap_entry(rows[r % 5], $urandom_range(7), 0));
    wait_idle();

    // events while routing is disabled
    for (int i = 0; i < 10; i++) send(random_event(5));
    register_read(REG_EVENTS_DROPPED);
    register_read(REG_EVENTS_ROUTED);
    register_read(REG_TICK);
    wait_idle();
    expect_model(model.counter[REG_EVENTS_DROPPED] == 10, "dropped events");

    // routing
    register_write(REG_CONTROL, CONTROL_ROUTE);
    for (int i = 0; i < 60; i++) send(random_event(i < 40 ? 7 : 8));
    register_read(REG_TICK);
    register_read(REG_EVENTS_ROUTED);
    full_rate("routing", 0);
    wait_idle();

    // orphan payloads
    send(payload_word(30'($urandom)));
    send(payload_word(30'($urandom)));

    // abort by an event, then by a header
    send(header_word(OP_REMAP_WRITE, 1, 10));
    send(region_event(33, 8));
    remap_read(10);
    send(header_word(OP_REMAP_WRITE, 1, 11));
    remap_read(11);
    send(header_word(OP_RECORD_RAW_WRITE, 2, rows[0] * 8 + 2));
    send(payload_word(30'($urandom)));
    send(region_event(34, 8));
    record_read(rows[0], 2);
    send(header_word(OP_RECORD_RAW_WRITE, 2, rows[0] * 8 + 3));
    send(payload_word(30'($urandom)));
    register_read(REG_ABORTED_PACKETS);
    record_read(rows[0], 3);

    // bad opcodes
    send(header_word(0, 0, 0));
    send(header_word(9, 0, 5));
    for (int op = 10; op < 16; op++) begin
      int length = op % 4;
      send(header_word(op, length, $urandom_range(4095)));
      for (int k = 0; k < length; k++) send(payload_word(30'($urandom)));
    end
    send(header_word(0, 2, 0));
    send(payload_word(30'($urandom)));
    send(payload_word(30'($urandom)));

    // wrong lengths
    send(header_word(OP_REMAP_WRITE, 0, 12));
    remap_read(12);
    send(header_word(OP_REMAP_READ, 1, 12));
    send(payload_word(30'($urandom)));
    send(header_word(OP_RECORD_RAW_WRITE, 1, rows[1] * 8 + 4));
    send(payload_word(30'($urandom)));
    record_read(rows[1], 4);
    send(header_word(OP_REGISTER_WRITE, 2, REG_CONTROL));
    send(payload_word(30'h0));
    send(payload_word(30'h0));
    register_read(REG_CONTROL);
    send(header_word(OP_RECORD_WRITE, 7, rows[2] * 8 + 1));
    for (int k = 0; k < 7; k++) send(payload_word(30'($urandom)));
    record_read(rows[2], 1);
    send(header_word(OP_REGISTER_READ, 3, REG_BAD_PACKETS));
    for (int k = 0; k < 3; k++) send(payload_word(30'($urandom)));
    send(header_word(OP_RATE_READ, 2, 7));
    send(payload_word(30'($urandom)));
    send(payload_word(30'($urandom)));
    send(header_word(OP_RECORD_READ, 4, 7));
    for (int k = 0; k < 4; k++) send(payload_word(30'($urandom)));
    send(header_word(OP_REMAP_WRITE, 0, 13));
    send(payload_word(30'($urandom)));
    read_registers();
    full_rate("framing", 0);
    wait_idle();
    expect_model(model.counter[REG_BAD_PACKETS] == 18, "bad packets");
    expect_model(model.counter[REG_ABORTED_PACKETS] == 4, "aborted packets");
    expect_model(model.counter[REG_ORPHAN_PAYLOADS] == 3, "orphan payloads");

    // a bad packet that is aborted counts only as aborted
    send(header_word(9, 3, 0));
    send(payload_word(30'($urandom)));
    send(region_event(35, 8));
    send(header_word(OP_REMAP_WRITE, 2, 14));
    send(payload_word(30'($urandom)));
    remap_read(14);
    register_read(REG_BAD_PACKETS);
    register_read(REG_ABORTED_PACKETS);

    // reserved header bits and operand bits above each field are ignored
    for (int i = 0; i < 12; i++) begin
      logic [31:0] junk = {9'h0, 11'($urandom), 12'h0};
      int r = $urandom_range(255);
      send(header_word(OP_REMAP_WRITE, 1, r | ($urandom_range(15) << 8)) | junk);
      send(payload_word({junk14(), remap_entry(rows[i % 5], $urandom_range(7), 0)}));
      send(header_word(OP_REMAP_READ, 0, r | ($urandom_range(15) << 8)) | junk);
      send(header_word(OP_RATE_READ, 0, $urandom_range(4095)) | junk);
      send(header_word(OP_REGISTER_READ, 0, $urandom_range(4095)) | junk);
      send(region_event(r, 8));
    end
    send(header_word(OP_REGISTER_WRITE, 1, 16'h0ff0) | {9'h0, 11'h7ff, 12'h0});
    send(payload_word({junk14(), CONTROL_ROUTE}));
    register_read(REG_CONTROL);
    full_rate("reserved bits", 0);
    wait_idle();
    expect_model(model.counter[REG_BAD_PACKETS] == 18 && model.counter[REG_ABORTED_PACKETS] == 6,
                 "aborted bad packet and reserved bits");

    // a write and an event on the same entry or row, back to back
    for (int i = 0; i < 8; i++) begin
      int r = $urandom_range(255);
      remap_write(r, remap_entry(rows[i % 5], $urandom_range(7), 0));
      send(region_event(r, 9));
      remap_read(r);
      record_write(rows[0], i, record_data(1, $urandom_range(7), $urandom_range(65535), $urandom_range(7),
                                           $urandom_range(7)));
      regions.delete();
      for (int k = 0; k < 256; k++) if (model.remap[k][8:0] == rows[0]) regions.push_back(k);
      send(region_event(regions[$urandom_range(regions.size() - 1)], 9));
      record_read(rows[0], i);
    end
    full_rate("hazards", 0);

    // remap writes directly before and after an event to the same region
    for (int i = 0; i < 10; i++) begin
      int r = $urandom_range(255);
      send(region_event(r, 9));
      remap_write(r, remap_entry(rows[(i + 1) % 5], $urandom_range(7), 0));
      send(region_event(r, 9));
      remap_write(r, remap_entry(rows[(i + 2) % 5], $urandom_range(7), 0));
      remap_read(r);
      send(region_event(r, 9));
      send(region_event(r, 9));
    end
    full_rate("writes around events", 0);

    // CONTROL takes effect for the next word
    register_write(REG_CONTROL, 16'h0000);
    send(random_event(9));
    register_write(REG_CONTROL, CONTROL_ROUTE);
    send(random_event(9));
    register_read(REG_EVENTS_DROPPED);
    full_rate("control", 0);
    wait_idle();

    // counters cleared by CONTROL
    register_write(REG_CONTROL, CONTROL_ROUTE | CONTROL_CLEAR);
    read_registers();
    for (int i = 0; i < 20; i++) send(random_event(10));
    wait_idle();
    read_registers();
    wait_idle();
  endtask

  // BARRIERS, ACKNOWLEDGES AND MOVES
  task automatic test_barrier();
    int rows[$];
    int tick;
    logic [15:0] all_on = CONTROL_ROUTE | CONTROL_BALANCE | CONTROL_REPORT;

    pick_rows(rows, 2);
    row_pattern(rows[0], ROW_THREE);
    row_pattern(rows[1], ROW_THREE);
    for (int r = 0; r < 256; r++) begin
      base_remap[r] = remap_entry(rows[r % 2], $urandom_range(7), 0);
      remap_write(r, base_remap[r]);
    end
    register_write(REG_CONTROL, all_on);
    wait_idle();

    // move after every acknowledge
    tick = 100;
    timestep(tick, 17, 6, 10);
    timestep(tick + 1, 40, 6, 10);
    wait_idle();
    expect_model(model.move_ready() && model.snapshot_region == 17, "move of region 17 ready");
    expect_model(model.snapshot_core != model.remap[17][11:9], "the move of region 17 changes its replica");
    register_read(REG_ACK_STATE);
    register_read(REG_MOVES_APPLIED);
    wait_idle();

    // events between the last acknowledge and the next barrier keep the old replica
    for (int i = 0; i < 4; i++) send(region_event(17, tick + 1));
    send(region_event(17, tick + 2));
    send(region_event(17, tick + 2));
    full_rate("move timing");
    timestep(tick + 2, 41, 6, 10);
    for (int i = 0; i < 3; i++) send(region_event(17, tick + 2));
    remap_read(17);
    register_read(REG_MOVES_APPLIED);
    register_read(REG_SNAPSHOTS_SKIPPED);
    wait_idle();
    register_read(REG_ACK_STATE);
    wait_idle();
    expect_model(model.counter[REG_MOVES_APPLIED] == 1, "first move");

    // host write to the pending region in the word before the next barrier
    fresh_balancer(all_on);
    timestep(tick, 42, 6, 10);
    timestep(tick + 1, 43, 6, 10);
    wait_idle();
    expect_model(model.move_ready() && model.snapshot_region == 42, "move of region 42 ready");
    remap_write(42, remap_entry(rows[0], 3, 1));
    timestep(tick + 2, 44, 5, 8, "cancel");
    remap_read(42);
    register_read(REG_MOVES_CANCELLED);
    register_read(REG_MOVES_APPLIED);
    wait_idle();
    register_read(REG_ACK_STATE);
    wait_idle();
    expect_model(model.counter[REG_MOVES_CANCELLED] == 1 && model.counter[REG_MOVES_APPLIED] == 0,
                 "cancel by host write");

    // pinning the hot region: its later events are not counted for the hot region
    fresh_balancer(all_on);
    remap_write(60, remap_entry(rows[0], 2, 0));
    remap_write(61, remap_entry(rows[1], 5, 0));
    wait_idle();
    for (int i = 0; i < 8; i++) send(region_event(60, tick));
    remap_write(60, {model.remap[60][15:13], 1'b1, model.remap[60][11:0]});
    for (int i = 0; i < 5; i++) send(region_event(60, tick));
    for (int i = 0; i < 10; i++) send(region_event(61, tick));
    full_rate("pinning");
    timestep(tick + 1, 62, 3, 4);
    wait_idle();
    expect_model(model.move_ready() && model.snapshot_region == 61, "region 61 hottest after pinning 60");
    timestep(tick + 2, 63, 3, 4);
    remap_read(60);
    remap_read(61);
    wait_idle();

    // pinning the region while it is hottest blocks its move, and the block counts as a cancelled move
    fresh_balancer(all_on);
    remap_write(60, {model.remap[60][15:13], 1'b0, model.remap[60][11:0]});
    wait_idle();
    for (int i = 0; i < 8; i++) send(region_event(60, tick));
    for (int i = 0; i < 5; i++) send(region_event(64, tick));
    remap_write(60, {model.remap[60][15:13], 1'b1, model.remap[60][11:0]});
    for (int i = 0; i < 2; i++) send(region_event(64, tick));
    for (int i = 0; i < 3; i++) send(region_event(60, tick));
    full_rate("pinned hot");
    timestep(tick + 1, 65, 3, 4);
    register_read(REG_MOVES_CANCELLED);
    wait_idle();
    register_read(REG_ACK_STATE);
    wait_idle();
    expect_model(!model.snapshot_pending && model.counter[REG_MOVES_CANCELLED] == 1, "pinned region 60 blocked");
    timestep(tick + 2, 66, 3, 4);
    wait_idle();
    register_read(REG_ACK_STATE);
    wait_idle();
    timestep(tick + 3, 67, 3, 4);
    remap_read(60);
    remap_read(65);
    register_read(REG_MOVES_APPLIED);
    register_read(REG_MOVES_CANCELLED);
    wait_idle();
    expect_model(model.counter[REG_MOVES_APPLIED] == 1 && model.counter[REG_MOVES_CANCELLED] == 1 &&
                 model.remap[60][11:9] == base_remap[60][11:9], "no move of the pinned region 60");

    // a host write that keeps the hot region unpinned blocks it too, while its later events keep it hottest
    fresh_balancer(all_on);
    for (int i = 0; i < 6; i++) send(region_event(58, tick));
    remap_write(58, remap_entry(rows[1], (int'(base_remap[58][11:9]) + 4) % 8, 0));
    for (int i = 0; i < 4; i++) send(region_event(58, tick));
    for (int i = 0; i < 9; i++) send(region_event(59, tick));
    full_rate("blocked hot");
    timestep(tick + 1, 57, 3, 4);
    wait_idle();
    expect_model(!model.snapshot_pending && model.counter[REG_MOVES_CANCELLED] == 1, "blocked region 58");

    // a region that passes the blocked one clears the block, and the blocked one can pass it again
    for (int i = 0; i < 6; i++) send(region_event(56, tick + 1));
    remap_write(56, remap_entry(rows[0], base_remap[56][11:9], 0));
    for (int i = 0; i < 7; i++) send(region_event(55, tick + 1));
    full_rate("block cleared");
    timestep(tick + 2, 54, 2, 4);
    wait_idle();
    expect_model(model.move_ready() && model.snapshot_region == 55, "region 55 passed the blocked region 56");
    for (int i = 0; i < 6; i++) send(region_event(53, tick + 2));
    remap_write(53, model.remap[53]);
    for (int i = 0; i < 7; i++) send(region_event(52, tick + 2));
    for (int i = 0; i < 3; i++) send(region_event(53, tick + 2));
    full_rate("block cleared and passed");
    timestep(tick + 3, 51, 2, 4);
    wait_idle();
    expect_model(model.move_ready() && model.snapshot_region == 53 && model.counter[REG_MOVES_APPLIED] == 1,
                 "region 53 hottest again after the block was cleared");
    timestep(tick + 4, 50, 2, 4);
    remap_read(53);
    remap_read(55);
    register_read(REG_MOVES_CANCELLED);
    register_read(REG_MOVES_APPLIED);
    wait_idle();

    // stray acknowledges, alone and in the hand-over cycle of a marker
    fresh_balancer(all_on);
    timestep(tick, 67, 3, 4);
    wait_idle();
    stray_request[2] = 1;
    stray_request[7] = 2;
    ack_on_handover[2] = 1;
    wait_idle();
    timestep(tick + 1, 68, 3, 4);
    wait_idle();
    register_read(REG_STRAY_ACKS);
    register_read(REG_ACK_STATE);
    wait_idle();
    expect_model(model.counter[REG_STRAY_ACKS] == 4, "four stray acknowledges");

    // missing acknowledge from core 6, cleared through ACK_STATE, with traffic at full rate
    fresh_balancer(all_on);
    timestep(tick, 70, 20, 200, "missing ack 1");
    wait_idle();
    ack_drop[6] = 1000;
    timestep(tick + 1, 71, 20, 200, "missing ack 2");
    wait_idle();
    register_read(REG_ACK_STATE);
    wait_idle();
    expect_model(model.snapshot_pending && !model.move_ready() && model.outstanding[6] == 1, "missing ack");
    timestep(tick + 2, 72, 20, 200, "missing ack 3");
    wait_idle();
    register_read(REG_ACK_STATE);
    register_read(REG_MOVES_APPLIED);
    register_read(REG_SNAPSHOTS_SKIPPED);
    register_write(REG_ACK_STATE, 16'h0040);
    register_read(REG_ACK_STATE);
    wait_idle();
    expect_model(model.counter[REG_MOVES_APPLIED] == 0 && model.move_ready(), "move waits for core 6");
    ack_drop[6] = 0;
    timestep(tick + 3, 73, 20, 200, "missing ack 4");
    remap_read(70);
    register_read(REG_MOVES_APPLIED);
    register_read(REG_ACK_STATE);
    wait_idle();
    expect_model(model.counter[REG_MOVES_APPLIED] == 1, "move after ACK_STATE clear");

    // late acknowledges from core 4 across a barrier, traffic at full rate
    fresh_balancer(all_on);
    timestep(tick, 80, 20, 200, "late ack 1");
    ack_hold[4] = 1;
    timestep(tick + 1, 81, 20, 200, "late ack 2");
    for (int i = 0; i < 400; i++) send(region_event(i < 30 ? 82 : $urandom_range(199), tick + 2));
    meter_count = 0;
    meter_on = 1;
    wait_accepted(cam_accepted + 200);
    expect_model(!model.move_ready() && model.snapshot_pending, "move waits for core 4");
    ack_hold[4] = 0;
    wait_sent();
    meter_on = 0;
    if (meter_last - meter_first > (meter_count - 1) * cam_period + 0.001) fail("late ack: cam_ready dropped");
    expect_model(model.move_ready(), "late acknowledges made the move ready");
    timestep(tick + 3, 83, 20, 200, "late ack 4");
    remap_read(80);
    register_read(REG_MOVES_APPLIED);
    register_read(REG_ACK_STATE);
    wait_idle();
    expect_model(model.counter[REG_MOVES_APPLIED] == 1, "move after late acknowledge");

    // overloaded core 5 takes its markers after two later barriers
    fresh_balancer(all_on);
    ready_mode[5] = READY_LOW;
    timestep(tick, 90, 8, 12, "overload");
    for (int k = 1; k < 4; k++) timestep(tick + k, 90 + k, 3, 12, "overload");
    wait_idle_except(5);
    register_read(REG_ACK_STATE);
    register_read(REG_SNAPSHOTS_SKIPPED);
    wait_idle_except(5);
    expect_model(model.counter[REG_SNAPSHOTS_SKIPPED] == 2 && !model.move_ready() &&
                 model.snapshot_region == 90, "overload skips");
    ready_mode[5] = READY_HIGH;
    wait_idle();
    register_read(REG_ACK_STATE);
    timestep(tick + 4, 95, 3, 4);
    remap_read(90);
    register_read(REG_MOVES_APPLIED);
    wait_idle();
    expect_model(model.counter[REG_MOVES_APPLIED] == 1, "move after the overloaded core");

    // the marker of core 3 waits behind 200 words while the others acknowledge, and the snapshot finds two of
    // its markers queued, so the acknowledge of the older one leaves the move waiting
    fresh_balancer(CONTROL_ROUTE | CONTROL_REPORT);
    remap_write(175, remap_entry(rows[0], 3, 0));
    remap_write(176, remap_entry(rows[0], 1, 0));
    wait_idle();
    ready_mode[3] = READY_LOW;
    for (int i = 0; i < 200; i++) send(region_event(175, tick));
    full_rate("deep queue");
    send(region_event(176, tick + 1));
    register_write(REG_CONTROL, all_on);
    timestep(tick + 1, 176, 8, 6, "deep queue");
    timestep(tick + 2, 177, 3, 4, "deep queue");
    wait_idle_except(3);
    register_read(REG_ACK_STATE);
    wait_idle_except(3);
    expect_model(model.snapshot_pending && !model.move_ready() && model.snapshot_region == 176 &&
                 model.queued_markers[3] == 2 && model.need[3] == 2, "two markers of core 3 queued at the snapshot");
    begin
      longint handed = model.markers_handed[3];
      int waited = 0;
      ready_mode[3] = READY_HIGH;
      while (model.markers_handed[3] == handed && waited < 4000) begin
        @(negedge core_clk);
        waited++;
      end
      ready_mode[3] = READY_LOW;
    end
    wait_idle_except(3);
    register_read(REG_ACK_STATE);
    wait_idle_except(3);
    expect_model(!model.move_ready() && model.queued_markers[3] == 1 && model.outstanding[3] == 0 &&
                 model.need[3] == 1, "the older marker of core 3 acknowledged alone");
    ack_hold[3] = 1;
    ready_mode[3] = READY_HIGH;
    wait_idle();
    register_read(REG_ACK_STATE);
    wait_idle();
    expect_model(!model.move_ready() && model.outstanding[3] == 1 && model.need[3] == 1,
                 "core 3 took its marker and holds the acknowledge");
    ack_hold[3] = 0;
    wait_idle();
    register_read(REG_ACK_STATE);
    wait_idle();
    expect_model(model.move_ready() && model.snapshot_region == 176, "move ready after core 3 acknowledged");
    timestep(tick + 3, 178, 3, 4);
    remap_read(176);
    register_read(REG_MOVES_APPLIED);
    wait_idle();
    expect_model(model.counter[REG_MOVES_APPLIED] == 1, "move after the marker behind 200 words");

    // a clear during a core reset keeps the need of the marker still in its queue, on every core
    for (int n = 0; n < 8; n++) begin
      fresh_balancer(CONTROL_ROUTE | CONTROL_REPORT);
      timestep(tick, 110, 6, 10);
      ack_drop[n] = 1;
      timestep(tick + 1, 111, 6, 10);
      wait_idle();
      register_write(REG_CONTROL, all_on);
      ready_mode[n] = READY_LOW;
      timestep(tick + 2, 112, 6, 10);
      wait_idle_except(n);
      register_read(REG_ACK_STATE);
      register_write(REG_ACK_STATE, 16'(1 << n));
      register_read(REG_ACK_STATE);
      wait_idle_except(n);
      expect_model(model.snapshot_pending && !model.move_ready() && model.need[n] == 1 && model.outstanding[n] == 0,
                   $sformatf("clear with a marker in queue %0d", n));
      ready_mode[n] = READY_HIGH;
      wait_idle();
      register_read(REG_ACK_STATE);
      wait_idle();
      expect_model(model.move_ready() && model.snapshot_region == 111, "move ready after the core took its marker");
      timestep(tick + 3, 113, 3, 4);
      remap_read(111);
      register_read(REG_MOVES_APPLIED);
      wait_idle();
    end

    // a lost acknowledge without a clear, made up by the next one, with later moves one barrier late
    fresh_balancer(all_on);
    timestep(tick, 120, 6, 10);
    ack_drop[3] = 1;
    timestep(tick + 1, 121, 6, 10);
    wait_idle();
    register_read(REG_ACK_STATE);
    wait_idle();
    expect_model(model.snapshot_pending && !model.move_ready(), "lost acknowledge of core 3");
    timestep(tick + 2, 122, 6, 10);
    wait_idle();
    register_read(REG_ACK_STATE);
    register_read(REG_SNAPSHOTS_SKIPPED);
    wait_idle();
    expect_model(model.move_ready() && model.snapshot_region == 120, "next acknowledge completes the move");
    timestep(tick + 3, 123, 6, 10);
    wait_idle();
    register_read(REG_ACK_STATE);
    register_read(REG_MOVES_APPLIED);
    wait_idle();
    expect_model(model.snapshot_pending && !model.move_ready() && model.counter[REG_MOVES_APPLIED] == 1,
                 "the next move waits one barrier more");
    timestep(tick + 4, 124, 6, 10);
    wait_idle();
    expect_model(model.move_ready() && model.snapshot_region == 122, "the late move is ready");
    ready_mode[3] = READY_LOW;
    register_write(REG_ACK_STATE, 16'h0008);
    register_read(REG_ACK_STATE);
    wait_idle();
    ready_mode[3] = READY_HIGH;
    timestep(tick + 5, 125, 6, 10);
    wait_idle();
    expect_model(model.move_ready() && model.snapshot_region == 124 && model.counter[REG_MOVES_APPLIED] == 2,
                 "moves on time after the clear");
    timestep(tick + 6, 126, 3, 4);
    remap_read(120);
    remap_read(122);
    remap_read(124);
    wait_idle();
    read_registers();
    wait_idle();

    // a clear while the core still holds its acknowledge makes that acknowledge stray
    fresh_balancer(all_on);
    timestep(tick, 130, 6, 10);
    ack_hold[5] = 1;
    timestep(tick + 1, 131, 6, 10);
    wait_idle();
    register_write(REG_ACK_STATE, 16'h0020);
    register_read(REG_ACK_STATE);
    wait_idle();
    expect_model(model.move_ready() && model.outstanding[5] == 0, "move ready after the clear of core 5");
    ack_hold[5] = 0;
    wait_idle();
    register_read(REG_STRAY_ACKS);
    timestep(tick + 2, 132, 3, 4);
    remap_read(130);
    register_read(REG_MOVES_APPLIED);
    wait_idle();
    expect_model(model.counter[REG_STRAY_ACKS] == 1 && model.counter[REG_MOVES_APPLIED] == 1,
                 "held acknowledge stray after the clear");

    // a router reset just after core 4 takes a marker, whose acknowledge falls in the reset, and a barrier that
    // then completes on its own acknowledges
    fresh_balancer(all_on);
    timestep(tick, 135, 6, 10);
    wait_idle();
    ack_delay[4] = 4;
    begin
      realtime handed_before = last_marker_time[4];
      int waited = 0;
      send(region_event(136, tick + 1));
      while (last_marker_time[4] == handed_before && waited < 400) begin
        @(negedge core_clk);
        waited++;
      end
    end
    core_reset(16, 1);
    ack_delay[4] = 1;
    wait_ready();
    register_write(REG_CONTROL, all_on);
    timestep(tick + 5, 137, 6, 10);
    timestep(tick + 6, 138, 3, 4);
    wait_idle();
    register_read(REG_ACK_STATE);
    register_read(REG_STRAY_ACKS);
    wait_idle();
    expect_model(model.move_ready() && model.snapshot_region == 137 && model.counter[REG_STRAY_ACKS] == 0,
                 "barrier after a router reset completes on its own acknowledges");

    // a host write cancels a move that still waits for acknowledges
    fresh_balancer(all_on);
    timestep(tick, 140, 6, 10);
    ack_hold[1] = 1;
    timestep(tick + 1, 141, 6, 10);
    wait_idle();
    register_read(REG_ACK_STATE);
    remap_write(140, remap_entry(rows[1], 4, 0));
    register_read(REG_ACK_STATE);
    register_read(REG_MOVES_CANCELLED);
    wait_idle();
    expect_model(!model.snapshot_pending && model.counter[REG_MOVES_CANCELLED] == 1, "cancel of a waiting move");
    ack_hold[1] = 0;
    wait_idle();
    timestep(tick + 2, 142, 3, 4);
    remap_read(140);
    register_read(REG_MOVES_APPLIED);
    wait_idle();
    register_read(REG_ACK_STATE);
    wait_idle();

    // a write that pins the hot region on a new replica wins over its move, whether it is the last word of the
    // timestep, the word behind the event that opens the next one, or comes after all cores but core 2 acknowledged
    for (int place = 0; place < 3; place++) begin
      int region = 170 + place;
      logic [15:0] pinned_entry;
      fresh_balancer(all_on);
      ack_hold[2] = place > 0;
      timestep(tick, region, 9, 10, "pin hot");
      pinned_entry = remap_entry(rows[1], (model.least_loaded() + 4) % 8, 1);
      case (place)
        0: remap_write(region, pinned_entry);
        1: begin
          send(region_event(190, tick + 1));
          remap_write(region, pinned_entry);
        end
        default: begin
          timestep(tick + 1, 191, 4, 6, "pin hot");
          wait_idle();
          expect_model(model.snapshot_pending && !model.move_ready() && model.snapshot_region == region &&
                       model.outstanding[2] == 1, "move of the hot region waits for core 2");
          remap_write(region, pinned_entry);
        end
      endcase
      if (place < 2) timestep(tick + 1, 191, 4, 6, "pin hot");
      register_read(REG_MOVES_CANCELLED);
      wait_idle();
      ack_hold[2] = 0;
      wait_idle();
      register_read(REG_ACK_STATE);
      wait_idle();
      expect_model(!model.snapshot_pending && model.counter[REG_MOVES_CANCELLED] == 1,
                   $sformatf("pinning write %0d cancels the move of region %0d", place, region));
      timestep(tick + 2, 192, 3, 4);
      wait_idle();
      timestep(tick + 3, 193, 3, 4);
      remap_read(region);
      remap_read(191);
      register_read(REG_MOVES_APPLIED);
      register_read(REG_MOVES_CANCELLED);
      wait_idle();
      expect_model(model.remap[region] == pinned_entry && model.counter[REG_MOVES_APPLIED] == 1 &&
                   model.counter[REG_MOVES_CANCELLED] == 1, $sformatf("no move of the pinned region %0d", region));
    end

    // a ready move is dropped without a count when balancing is off at its barrier
    fresh_balancer(all_on);
    timestep(tick, 145, 6, 10);
    timestep(tick + 1, 146, 6, 10);
    wait_idle();
    expect_model(model.move_ready() && model.snapshot_region == 145, "move of region 145 ready");
    register_write(REG_CONTROL, CONTROL_ROUTE | CONTROL_REPORT);
    timestep(tick + 2, 147, 3, 4);
    wait_idle();
    register_read(REG_ACK_STATE);
    register_write(REG_CONTROL, all_on);
    wait_idle();
    timestep(tick + 3, 148, 3, 4);
    remap_read(145);
    register_read(REG_MOVES_APPLIED);
    register_read(REG_SNAPSHOTS_SKIPPED);
    wait_idle();
    register_read(REG_ACK_STATE);
    wait_idle();
    expect_model(model.counter[REG_MOVES_APPLIED] == 0 && model.snapshot_pending &&
                 model.remap[145] == base_remap[145], "ready move dropped with balancing off");

    // a move counts when the region already sits on the least-loaded core
    fresh_balancer(all_on);
    remap_write(150, remap_entry(rows[0], 0, 0));
    remap_write(151, remap_entry(rows[0], 3, 1));
    remap_write(152, remap_entry(rows[1], 5, 1));
    wait_idle();
    for (int i = 0; i < 6; i++) send(region_event(150, tick));
    for (int i = 0; i < 7; i++) send(region_event(151, tick));
    for (int i = 0; i < 7; i++) send(region_event(152, tick));
    full_rate("same core");
    send(region_event(151, tick + 1));
    wait_idle();
    expect_model(model.move_ready() && model.snapshot_region == 150 && model.snapshot_core == 0,
                 "move of region 150 onto its own core");
    send(region_event(151, tick + 2));
    remap_read(150);
    register_read(REG_MOVES_APPLIED);
    wait_idle();
    expect_model(model.counter[REG_MOVES_APPLIED] == 1, "move onto the same core counted");

    // the outstanding count of a core that holds its acknowledges saturates at 255
    fresh_balancer(CONTROL_ROUTE);
    ack_hold[0] = 1;
    for (int k = 0; k < 257; k++) send(region_event(160 + k % 4, tick + k));
    full_rate("saturated outstanding", 0);
    wait_idle();
    register_read(REG_ACK_STATE);
    wait_idle();
    expect_model(model.outstanding[0] == 255 && model.markers_handed[0] == 256, "outstanding saturated");
    ack_hold[0] = 0;
    wait_idle();
    register_read(REG_ACK_STATE);
    register_read(REG_STRAY_ACKS);
    wait_idle();
    expect_model(model.outstanding[0] == 0 && model.counter[REG_STRAY_ACKS] == 1, "one stray acknowledge of 256");

    // balancing disabled takes no snapshot
    fresh_balancer(CONTROL_ROUTE | CONTROL_REPORT);
    for (int k = 0; k < 3; k++) timestep(tick + k, 96, 3, 4);
    wait_idle();
    register_read(REG_ACK_STATE);
    register_read(REG_SNAPSHOTS_SKIPPED);
    wait_idle();
    expect_model(!model.snapshot_pending && model.counter[REG_SNAPSHOTS_SKIPPED] == 0,
                 "no snapshot while balancing is disabled");

    // a timestep of pinned regions only gives no move, and its snapshot goes with the acknowledges
    fresh_balancer(all_on);
    for (int r = 200; r < 204; r++) remap_write(r, remap_entry(rows[0], $urandom_range(7), 1));
    wait_idle();
    for (int i = 0; i < 12; i++) send(region_event(200 + i % 4, tick));
    full_rate("pinned only");
    send(region_event(150, tick + 1));
    wait_idle();
    register_read(REG_ACK_STATE);
    wait_idle();
    expect_model(!model.snapshot_pending, "snapshot of a pinned-only timestep released");
    timestep(tick + 2, 97, 4, 4);
    register_read(REG_SNAPSHOTS_SKIPPED);
    register_read(REG_MOVES_APPLIED);
    wait_idle();
    register_read(REG_ACK_STATE);
    wait_idle();
    expect_model(model.counter[REG_SNAPSHOTS_SKIPPED] == 0 && model.counter[REG_MOVES_APPLIED] == 0
                 && model.snapshot_pending && model.snapshot_region == 150, "pinned-only timestep");

    // a move applied earlier is overwritten by a later host write
    timestep(tick + 3, 98, 3, 4);
    remap_write(150, remap_entry(rows[1], 6, 0));
    remap_read(150);
    wait_idle();
    read_registers();
    wait_idle();
  endtask

  // HOST WRITE RIGHT BEHIND A HELD BARRIER
  // Channel 7 is held full, so every event to core 7 waits in C6 and one word taken from the channel lets the
  // pipeline on by one event. The barrier that closes the hot region's timestep is stepped into the ingress
  // register, and a camera reset then empties the ingress FIFO of the event that opened the next timestep. The
  // host's remap write to the hot region is queued behind the barrier, so its last word directly follows the
  // barrier slot, and the move that the snapshot would give once every core acknowledges must be cancelled.
  task automatic step_channel(int channel);
    @(posedge core_clk);
    ready_mode[channel] = READY_HIGH;
    @(posedge core_clk);
    ready_mode[channel] = READY_LOW;
    repeat (16) @(negedge core_clk);
  endtask

  task automatic test_cancel();
    int hot = 37;
    int other = 120;
    int row_hot = 11;
    int row_other = 12;
    int tick = 300;
    int depth = 259;          // queue, output register and prefetch of one channel
    int steps = 24;
    int hot_events = depth + 6 + steps;
    logic [15:0] host_entry = remap_entry(row_hot, 5, 0);
    longint start;

    for (int k = 0; k < 8; k++) begin
      record_write(row_hot, k, record_data(k == 0, 0, $urandom_range(65535), $urandom_range(7), $urandom_range(7)));
      record_write(row_other, k, record_data(k < 3, k, $urandom_range(65535), $urandom_range(7), $urandom_range(7)));
    end
    for (int r = 0; r < 256; r++) base_remap[r] = remap_entry(row_other, $urandom_range(7), 0);
    base_remap[hot] = remap_entry(row_hot, 7, 0);
    fresh_balancer(CONTROL_ROUTE | CONTROL_BALANCE);

    // fill channel 7 and step the barrier into the ingress register
    ready_mode[7] = READY_LOW;
    start = cam_accepted;
    for (int i = 0; i < hot_events; i++) send(region_event(hot, tick));
    send(region_event(other, tick + 1));
    wait_accepted(start + depth);
    repeat (200) @(negedge core_clk);

    // The link takes one word a step. The model must not see the opening event, which the reset loses.
    for (int i = 0; i < steps; i++) begin
      if (cam_accepted == start + hot_events) u_cam.discard = 1;
      step_channel(7);
      if (cam_accepted > start + hot_events) u_cam.discard = 0;
    end
    repeat (40) @(negedge core_clk);
    if (cam_accepted != start + hot_events + 1 || u_cam.discard)
      fail($sformatf("the link took %0d of %0d words while the barrier was stepped", cam_accepted - start,
                     hot_events + 1));

    // camera reset, with the barrier kept and its event lost
    #3.1;
    cam_rst_n = 1'b0;
    repeat (12) @(negedge cam_clk);
    @(posedge cam_clk);
    #0.7;
    cam_rst_n = 1'b1;
    model.camera_reset_release();
    model.barrier();
    model.tick = 10'(tick + 1);
    wait_ready();
    expect_model(model.snapshot_pending && model.snapshot_has_region && model.snapshot_region == hot &&
                 model.snapshot_core != host_entry[11:9], "snapshot of the hot region taken at the held barrier");

    // host write queued behind the barrier, then the channel let go
    remap_write(hot, host_entry);
    wait_sent();
    repeat (40) @(negedge core_clk);
    ready_mode[7] = READY_HIGH;
    wait_idle();
    register_read(REG_ACK_STATE);
    register_read(REG_MOVES_CANCELLED);
    wait_idle();
    expect_model(!model.snapshot_pending && model.counter[REG_MOVES_CANCELLED] == 1,
                 "move of the hot region cancelled");

    // the barrier at which the move would have been applied
    for (int i = 0; i < 4; i++) send(region_event(other, tick + 1));
    send(region_event(other, tick + 2));
    wait_idle();
    remap_read(hot);
    register_read(REG_MOVES_APPLIED);
    register_read(REG_MOVES_CANCELLED);
    register_read(REG_SNAPSHOTS_SKIPPED);
    wait_idle();
    expect_model(model.remap[hot] == host_entry && model.counter[REG_MOVES_APPLIED] == 0 &&
                 model.counter[REG_MOVES_CANCELLED] == 1, "host write kept over the cancelled move");
  endtask

  // CAMERA RESET THAT LOSES THE EVENT OPENING A TIMESTEP
  // Channel 7 is filled and then stepped, as in the cancel case, until the barrier token of the new tick sits in
  // the ingress register and its opening event waits at the head of the ingress FIFO. The camera reset then
  // empties the FIFO. The token is kept, so its markers must reach all eight channels with no further word sent.
  task automatic lose_opening_event(int hot, int spread, int tick);
    int depth = 259;          // queue, output register and prefetch of one channel
    int steps = 24;
    int hot_events = depth + 6 + steps;
    longint start;

    // fill channel 7 and step the barrier into the ingress register
    ready_mode[7] = READY_LOW;
    start = cam_accepted;
    for (int i = 0; i < hot_events; i++) send(region_event(hot, tick));
    send(region_event(spread, tick + 1));
    wait_accepted(start + depth);
    repeat (200) @(negedge core_clk);
    for (int i = 0; i < steps; i++) begin
      if (cam_accepted == start + hot_events) u_cam.discard = 1;
      step_channel(7);
      if (cam_accepted > start + hot_events) u_cam.discard = 0;
    end
    repeat (40) @(negedge core_clk);
    if (cam_accepted != start + hot_events + 1 || u_cam.discard)
      fail($sformatf("the link took %0d of %0d words while the barrier was stepped", cam_accepted - start,
                     hot_events + 1));

    // camera reset with the token held in the ingress register
    #3.1;
    cam_rst_n = 1'b0;
    repeat (12) @(negedge cam_clk);
    @(posedge cam_clk);
    #0.7;
    cam_rst_n = 1'b1;
    model.camera_reset_release();
    model.barrier();
    wait_ready();
    repeat (20) @(negedge core_clk);

    // markers and the held events drain with nothing more on the link
    ready_mode[7] = READY_HIGH;
    wait_idle();
  endtask

  // TICK keeps the tick of the last routed event, while the block's current tick is already the lost event's.
  // The rest of the lost event's timestep therefore opens no barrier, and the next tick closes an empty timestep.
  task automatic test_camreset();
    int hot = 37;
    int spread = 150;
    int row_hot = 21;
    int row_spread = 22;
    int tick = 500;
    logic [15:0] routed;

    wait_idle();
    core_reset(16);
    wait_ready();
    for (int k = 0; k < 8; k++) begin
      record_write(row_hot, k, record_data(k == 0, 0, $urandom_range(65535), $urandom_range(7), $urandom_range(7)));
      record_write(row_spread, k, record_data(1, k, $urandom_range(65535), $urandom_range(7), $urandom_range(7)));
    end
    for (int r = 0; r < 256; r++) begin
      if (r == hot) remap_write(r, remap_entry(row_hot, 7, 0));
      else remap_write(r, remap_entry(row_spread, $urandom_range(7), 0));
    end
    register_write(REG_CONTROL, CONTROL_ROUTE | CONTROL_REPORT);
    for (int i = 0; i < 40; i++) send(random_event(tick));
    wait_idle();

    // rest of the lost timestep
    lose_opening_event(hot, spread, tick);
    routed = model.counter[REG_EVENTS_ROUTED];
    register_read(REG_TICK);
    register_read(REG_EVENTS_ROUTED);
    wait_idle();

    // The model keeps one tick for TICK and for the barrier decision, so it takes the lost event's tick only
    // after TICK has been read.
    model.tick = 10'(tick + 1);
    for (int i = 0; i < 30; i++) send(region_event(spread, tick + 1));
    full_rate("rest of the lost timestep");
    register_read(REG_TICK);
    register_read(REG_EVENTS_ROUTED);
    wait_idle();
    expect_model(model.barriers_written == 1 && model.counter[REG_EVENTS_ROUTED] == routed + 30,
                 "thirty events of the lost tick routed behind its kept barrier");

    // next tick straight after the lost one
    lose_opening_event(hot, spread, tick + 1);
    register_read(REG_TICK);
    wait_idle();
    model.tick = 10'(tick + 2);
    for (int i = 0; i < 30; i++) send(random_event(tick + 3));
    full_rate("tick after the lost one");
    register_read(REG_TICK);
    register_read(REG_EVENTS_ROUTED);
    wait_idle();
    expect_model(model.barriers_written == 3, "empty timestep of the lost tick closed");
  endtask

  // CORE RESET AND BIST START AT EVERY CLOCK PHASE
  // Offsets count from camera edges at multiples of 20 camera cycles. Twenty camera cycles are 23 core cycles
  // within 8 ps, so the offset sets the phase of a fall against both clocks, and the drift moves the core phase
  // a little further from one fall to the next. The extra 0.1 ns keeps every fall off the edges of both clocks
  // at the nominal periods.
  function automatic realtime sweep_delay(realtime offset);
    realtime pattern = 20 * cam_period;
    realtime first = cam_period / 2.0 + 0.1;
    realtime next = first + pattern * ($floor(($realtime - first) / pattern) + 1.0);
    return next + offset - $realtime;
  endfunction

  // Eight regions on two rows of eight targets give every channel a word for each event.
  task automatic busy_tables(ref int rows[$]);
    if (rows.size() == 0) pick_rows(rows, 2);
    foreach (rows[i]) row_pattern(rows[i], ROW_FULL);
    for (int r = 0; r < 8; r++) remap_write(r, remap_entry(rows[r % 2], $urandom_range(7), 0));
  endtask

  // A new tick every 40 events, so markers are on their way at some resets.
  task automatic keep_busy(ref longint count);
    while (cam_queue.size() < 400) begin
      send(region_event($urandom_range(7), 900 + int'(count / 40)));
      count++;
    end
  endtask

  // Routing is enabled again ahead of the waiting events. The word already on offer is the first after the
  // reset, and EVENTS_DROPPED tells whether it was taken.
  task automatic restart_routing(ref int rows[$], input bit tables);
    logic [31:0] waiting[$] = cam_queue;
    cam_queue.delete();
    if (tables) busy_tables(rows);
    register_write(REG_CONTROL, CONTROL_ROUTE);
    register_read(REG_EVENTS_DROPPED);
    cam_queue = {cam_queue, waiting};
  endtask

  task automatic test_corereset();
    int rows[$];
    longint count = 0;
    int waited;

    busy_tables(rows);
    register_write(REG_CONTROL, CONTROL_ROUTE);
    wait_idle();

    // core resets 0.25 ns apart over 68 ns, a little more than one beat of the two clocks
    for (int k = 0; k < 272; k++) begin
      keep_busy(count);
      core_pulse(sweep_delay(0.25 * k), 8 + k % 5);
      restart_routing(rows, 0);

      // every fourth reset is followed by another within 0 to 11 camera cycles of its release
      if (k % 4 == 3) begin
        repeat (k / 4 % 12) @(negedge cam_clk);
        core_pulse(1.3 + 0.5 * (k / 4 % 8), 8);
        restart_routing(rows, 0);
      end
      wait_ready();
      repeat (24) @(negedge cam_clk);
    end

    // BIST starts 9 ns apart
    for (int k = 0; k < 24; k++) begin
      keep_busy(count);
      @(negedge core_clk);
      test_mode = 1'b1;
      repeat (4) @(negedge core_clk);
      #(sweep_delay(9.0 * k));
      bist_start = 1'b1;
      bist_active = 1'b1;
      bist_finished = 0;
      u_cam.discard = 1;
      waited = 0;
      while (bist_done !== 1'b0 && waited < 16) begin
        @(negedge core_clk);
        waited++;
      end
      if (bist_done !== 1'b0) fail("bist_done stayed high after a new start");
      while (bist_done !== 1'b1 && waited < 100000) begin
        @(negedge core_clk);
        waited++;
      end
      if (bist_done !== 1'b1) fail("bist_done never rose");

      // The link stays busy, so the model takes words again as soon as the run ends.
      bist_active = 1'b0;
      bist_finished = 1;
      model.bist_run();
      clear_acks(0);
      u_cam.discard = 0;
      restart_routing(rows, 1);
      repeat (40) @(negedge core_clk);
      bist_start = 1'b0;
      repeat (40) @(negedge core_clk);
      test_mode = 1'b0;
      keep_busy(count);
      wait_ready();
      repeat (24) @(negedge cam_clk);
    end

    wait_sent();
    wait_idle();
    read_registers();
    wait_idle();
  endtask

  // RATE COUNTS
  task automatic test_rate();
    int rows[$];
    int tick = 10;

    // counts after reset read zero, whatever the memory holds
    for (int r = 0; r < 256; r++) rate_read(r);
    wait_idle();

    pick_rows(rows, 5);
    row_pattern(rows[0], ROW_THREE);
    row_pattern(rows[1], ROW_FULL);
    row_pattern(rows[2], ROW_PAIRS);
    row_pattern(rows[3], ROW_SINGLE);
    for (int k = 0; k < 8; k++) record_write(rows[4], k, record_data(k < 7, k, $urandom_range(65535), $urandom_range(7),
                                                                     $urandom_range(7)));
    for (int r = 0; r < 256; r++) remap_write(r, remap_entry(rows[r % 2], $urandom_range(7), r == 50));
    register_write(REG_CONTROL, CONTROL_ROUTE | CONTROL_REPORT);
    wait_idle();

    // back-to-back events to one region, read by the next word
    for (int i = 0; i < 30; i++) send(region_event(40, tick));
    rate_read(40);
    for (int i = 0; i < 40; i++) begin
      int r = i % 3 == 0 ? 41 : 42;
      send(region_event(r, tick));
      if (i % 7 == 0) rate_read(r);
    end
    rate_read(41);
    rate_read(42);
    for (int i = 0; i < 6; i++) send(region_event(50, tick));
    rate_read(50);
    full_rate("back to back");
    wait_idle();

    // routing disabled counts nothing
    register_write(REG_CONTROL, CONTROL_REPORT);
    for (int i = 0; i < 5; i++) send(region_event(40, tick));
    register_write(REG_CONTROL, CONTROL_ROUTE | CONTROL_REPORT);
    rate_read(40);
    wait_idle();

    // across a barrier the first event counts 1
    tick++;
    send(region_event(40, tick));
    rate_read(40);
    send(region_event(40, tick));
    send(region_event(40, tick));
    tick++;
    send(region_event(40, tick));
    send(region_event(40, tick));
    rate_read(40);
    full_rate("across barrier");
    wait_idle();

    // a hit, one idle timestep, a hit again reads 1
    tick++;
    for (int i = 0; i < 50; i++) send(region_event(i % 5 == 4 ? 43 : 44, tick));
    tick++;
    for (int i = 0; i < 20; i++) send(region_event(45, tick));
    rate_read(44);
    tick++;
    send(region_event(44, tick));
    rate_read(44);
    send(region_event(46, tick));
    tick++;
    send(region_event(47, tick));
    full_rate("idle timestep");
    wait_idle();

    // ties go to the region that reached the count first
    tick++;
    for (int i = 0; i < 3; i++) send(region_event(48, tick));
    for (int i = 0; i < 3; i++) send(region_event(49, tick));
    tick++;
    send(region_event(51, tick));
    for (int i = 0; i < 2; i++) send(region_event(52, tick));
    for (int i = 0; i < 3; i++) send(region_event(53, tick));
    send(region_event(52, tick));
    send(region_event(52, tick));
    tick++;
    send(region_event(54, tick));
    full_rate("ties");
    wait_idle();

    // random mix with reads
    for (int i = 0; i < 300; i++) begin
      if (i % 60 == 59) tick++;
      send(region_event($urandom_range(8) + 40, tick));
      if (i % 5 == 0) rate_read($urandom_range(8) + 40);
    end
    full_rate("mix");
    wait_idle();

    // back-to-back patterns behind an event that holds the pipeline for one or seven cycles, at each distance
    remap_write(60, remap_entry(rows[2], $urandom_range(7), 0));
    remap_write(61, remap_entry(rows[3], $urandom_range(7), 0));
    remap_write(62, remap_entry(rows[1], 2, 0));
    remap_write(63, remap_entry(rows[0], 5, 0));
    wait_idle();
    for (int distance = 0; distance < 8; distance++) begin
      for (int kind = 0; kind < 4; kind++) begin
        for (int maker = 60; maker < 62; maker++) begin
          send(region_event(maker, tick));
          for (int k = 0; k < distance; k++) send(region_event(64, tick));
          case (kind)
            0: begin
              send(region_event(62, tick));
              send(region_event(63, tick));
              send(region_event(62, tick));
            end
            1: begin
              send(region_event(62, tick));
              send(region_event(62, tick));
              send(region_event(62, tick));
            end
            2: begin
              send(region_event(62, tick));
              tick++;
              send(region_event(62, tick));
            end
            default: begin
              send(region_event(62, tick));
              send(region_event(maker, tick));
              send(region_event(63, tick));
              send(region_event(62, tick));
            end
          endcase
          rate_read(62);
          rate_read(63);
        end
      end
    end
    full_rate("holds", 0);
    wait_idle();

    // the same patterns while the channels drop ready, so the queues fill and the hold can come anywhere
    for (int n = 0; n < 8; n++) begin
      ready_mode[n] = READY_RANDOM;
      drop_pct[n] = 55;
    end
    for (int i = 0; i < 100; i++) send(region_event(61, tick));
    for (int i = 0; i < 700; i++) begin
      case ($urandom_range(7))
        0: send(region_event(62, tick));
        1: send(region_event(63, tick));
        2: begin
          send(region_event(62, tick));
          send(region_event(63, tick));
          send(region_event(62, tick));
        end
        3: begin
          send(region_event(62, tick));
          send(region_event(62, tick));
          send(region_event(62, tick));
        end
        4: begin
          send(region_event(62, tick));
          tick++;
          send(region_event(62, tick));
        end
        5: send(region_event($urandom_range(60, 61), tick));
        default: rate_read($urandom_range(62, 63));
      endcase
    end
    full_rate("holds under backpressure", 0);
    for (int n = 0; n < 8; n++) ready_mode[n] = READY_HIGH;
    wait_idle();

    // counts, core loads and counters saturate at 16 bits
    remap_write(70, remap_entry(rows[1], $urandom_range(7), 0));
    remap_write(71, remap_entry(rows[4], 0, 0));
    register_write(REG_CONTROL, CONTROL_ROUTE | CONTROL_REPORT | CONTROL_CLEAR);
    wait_idle();
    tick++;
    for (int i = 0; i < 10; i++) send(region_event(71, tick));
    for (int i = 0; i < 65534; i++) send(region_event(70, tick));
    rate_read(70);
    send(region_event(70, tick));
    rate_read(70);
    for (int i = 0; i < 3; i++) send(region_event(70, tick));
    rate_read(70);
    register_read(REG_EVENTS_ROUTED);
    full_rate("saturation");
    expect_model(model.load[0] == 16'hffff && model.load[7] == 16'hffff && model.hot_count == 16'hffff,
                 "loads and the hot count saturated, so the report names core 0");
    tick++;
    send(region_event(72, tick));
    rate_read(70);
    send(region_event(70, tick));
    rate_read(70);
    wait_idle();
    expect_model(model.rate[70] == 16'd1 && model.counter[REG_EVENTS_ROUTED] == 16'hffff, "saturation");

    // a core reset makes every count read zero
    core_reset(20);
    wait_ready();
    for (int r = 0; r < 256; r++) rate_read(r);
    register_write(REG_CONTROL, CONTROL_ROUTE | CONTROL_REPORT);
    send(region_event(40, tick));
    rate_read(40);
    tick++;
    send(region_event(41, tick));
    rate_read(40);
    rate_read(41);
    wait_idle();
    read_registers();
    wait_idle();
  endtask

  // SEC-DED
  task automatic test_ecc();
    int rows[$];
    logic [25:0] single_data[8];
    logic [25:0] double_data[8];
    int tick = 3;
    pick_rows(rows, 3);
    for (int k = 0; k < 8; k++) begin
      single_data[k] = record_data(1, k, $urandom_range(65535), $urandom_range(7), $urandom_range(7));
      double_data[k] = record_data(1, 7 - k, $urandom_range(65535), $urandom_range(7), $urandom_range(7));
      record_raw_write(rows[0], k, ecc_encode(single_data[k]));
      record_write(rows[1], k, double_data[k]);
    end
    row_pattern(rows[2], ROW_FULL);
    for (int r = 0; r < 256; r++) remap_write(r, remap_entry(rows[2], $urandom_range(7), 0));
    remap_write(5, remap_entry(rows[0], 0, 0));
    remap_write(6, remap_entry(rows[1], 3, 0));
    register_write(REG_CONTROL, CONTROL_ROUTE);
    for (int k = 0; k < 8; k++) record_read(rows[0], k);
    send(region_event(5, tick));
    read_registers();
    wait_idle();

    // every single-error position, spread over the lanes
    for (int p = 0; p < 32; p++) begin
      int lane = p % 8;
      logic [31:0] code = ecc_encode(single_data[lane]);
      code[p] = ~code[p];
      record_raw_write(rows[0], lane, code);
      record_read(rows[0], lane);
      send(region_event(5, tick));
      if (p % 8 == 7) register_read(REG_ECC_CORRECTED);
      record_raw_write(rows[0], lane, ecc_encode(single_data[lane]));
    end
    full_rate("single errors");
    wait_idle();
    expect_model(model.counter[REG_ECC_CORRECTED] == 64, "64 corrections");

    // a single error in a record that is not valid
    for (int k = 0; k < 2; k++) begin
      logic [31:0] code = ecc_encode(record_data(0, 2, $urandom_range(65535), 1, 1));
      int p = k == 0 ? 31 : 3;
      code[p] = ~code[p];
      record_raw_write(rows[0], 2, code);
      send(region_event(5, tick));
      record_read(rows[0], 2);
    end
    record_raw_write(rows[0], 2, ecc_encode(single_data[2]));
    send(region_event(5, tick));
    register_read(REG_ECC_CORRECTED);
    wait_idle();

    // double errors in every lane, with c[0] among them
    for (int lane = 0; lane < 8; lane++) begin
      logic [31:0] code = ecc_encode(double_data[lane]);
      int first = lane == 0 ? 0 : $urandom_range(31);
      int second;
      do second = $urandom_range(31); while (second == first);
      code[first] = ~code[first];
      code[second] = ~code[second];
      record_raw_write(rows[1], lane, code);
      record_read(rows[1], lane);
      send(region_event(6, tick));
      register_read(REG_ECC_UNCORRECTABLE);
      record_write(rows[1], lane, double_data[lane]);
      send(region_event(6, tick));
    end
    full_rate("double errors");
    wait_idle();
    expect_model(model.counter[REG_ECC_UNCORRECTABLE] == 16, "16 uncorrectable");

    // two double errors in one row at once, then clear the counters
    begin
      logic [31:0] code = ecc_encode(double_data[1]) ^ 32'h00000600;
      record_raw_write(rows[1], 1, code);
      code = ecc_encode(double_data[6]) ^ 32'h80000001;
      record_raw_write(rows[1], 6, code);
    end
    tick++;
    send(region_event(6, tick));
    wait_idle();
    read_registers();
    register_write(REG_CONTROL, CONTROL_ROUTE | CONTROL_CLEAR);
    read_registers();
    wait_idle();
  endtask

  // BACKPRESSURE
  task automatic test_backpressure();
    int rows[$];
    int full_rows[$];
    int regions_full[$];
    int tick = 500;
    realtime release_time;
    int waited;

    configure_tables(10, -1, rows);
    register_write(REG_CONTROL, CONTROL_ROUTE | CONTROL_REPORT);
    wait_idle();

    // random single-cycle ready drops on every channel and on the status stream
    for (int n = 0; n < 8; n++) begin
      ready_mode[n] = READY_RANDOM;
      drop_pct[n] = 15;
      ack_delay[n] = $urandom_range(1, 5);
    end
    st_ready_mode = READY_RANDOM;
    st_drop_pct = 20;
    cam_gap_pct = 10;
    for (int i = 0; i < 2500; i++) begin
      if (i % 150 == 149) tick++;
      send(random_event(tick));
      case (i % 16)
        3: register_read($urandom_range(2, 15));
        7: remap_read($urandom_range(255));
        11: rate_read($urandom_range(255));
        default: ;
      endcase
    end
    wait_sent();
    wait_idle();
    cam_gap_pct = 0;
    for (int n = 0; n < 8; n++) begin
      ready_mode[n] = READY_HIGH;
      ack_delay[n] = 1;
    end
    st_ready_mode = READY_HIGH;
    read_registers();
    wait_idle();

    // core 3 holds ready low until its queue is full, the others drain
    pick_rows(full_rows, 1);
    row_pattern(full_rows[0], ROW_FULL);
    for (int r = 0; r < 256; r++) remap_write(r, remap_entry(r < 128 ? full_rows[0] : rows[r % 10],
                                                            $urandom_range(7), 0));
    wait_idle();
    ready_mode[3] = READY_LOW;
    for (int i = 0; i < 400; i++) send(region_event($urandom_range(127), tick));
    waited = 0;
    while (stall_run < 64 && waited < 20000) begin
      @(negedge cam_clk);
      waited++;
    end
    if (stall_run < 64) fail("the camera link never backed up with queue 3 held");
    note($sformatf("queue 3 held: the link backed up with %0d words for channel 3", model.channel[3].size()));
    if (model.channel[3].size() < 259)
      fail($sformatf("the link backed up with only %0d words for channel 3, less than a full queue",
                     model.channel[3].size()));
    ready_mode[3] = READY_HIGH;
    wait_idle();

    // barrier against a full queue: no marker leaves before queue 3 has room
    ready_mode[3] = READY_LOW;
    for (int i = 0; i < 259; i++) send(region_event($urandom_range(127), tick));
    tick++;
    for (int i = 0; i < 60; i++) send(region_event($urandom_range(127), tick));
    waited = 0;
    while (stall_run < 64 && waited < 20000) begin
      @(negedge cam_clk);
      waited++;
    end
    ready_mode[3] = READY_HIGH;
    release_time = $realtime;
    wait_idle();
    for (int n = 0; n < 8; n++) begin
      if (last_marker_time[n] < release_time)
        fail($sformatf("the marker left on channel %0d before queue 3 had room", n));
    end

    // an eight-target event followed by events with several targets on one core
    for (int i = 0; i < 300; i++) begin
      int r;
      if (i % 2 == 0) r = $urandom_range(127);
      else r = 128 + $urandom_range(127);
      send(region_event(r, tick));
    end
    wait_sent();
    wait_idle();

    // status FIFO full: reads wait, reports are dropped and counted
    st_ready_mode = READY_LOW;
    model.reports_droppable = 1;
    for (int k = 0; k < 64; k++) begin
      tick++;
      send(region_event(k % 128, tick));
    end
    wait_sent();
    register_read(REG_EVENTS_ROUTED);
    tick++;
    for (int i = 0; i < 8; i++) send(region_event($urandom_range(255), tick));
    repeat (300) @(negedge cam_clk);
    model.reports_droppable = 0;
    st_ready_mode = READY_HIGH;
    wait_idle();
    model.settle_reports();
    if (model.reports_skipped == 0) note("no rate report was dropped with the status stream held");
    register_read(REG_REPORTS_DROPPED);
    read_registers();
    wait_idle();

    // with st_ready low, more reads than the status path holds wait in order and hold the link, the events ahead
    // of them still reach their channels, and every answer arrives once st_ready rises
    begin
      longint first_read = model.seq + 41;
      longint accepted;
      longint words_out = 0;
      longint words_now = 0;
      int skipped_before = model.reports_skipped;
      st_ready_mode = READY_LOW;
      model.reports_droppable = 1;
      tick++;
      for (int i = 0; i < 40; i++) send(random_event(tick));
      for (int i = 0; i < 24; i++) begin
        case (i % 3)
          0: register_read($urandom_range(4, 14));
          1: remap_read($urandom_range(255));
          default: rate_read($urandom_range(255));
        endcase
      end
      for (int i = 0; i < 30; i++) send(random_event(i < 10 ? tick : tick + 1));
      for (int i = 0; i < 8; i++) register_read($urandom_range(2, 14));
      for (int i = 0; i < 20; i++) send(random_event(tick + 1));
      tick++;
      waited = 0;
      while (stall_run < 200 && waited < 20000) begin
        @(negedge cam_clk);
        waited++;
      end
      if (stall_run < 200) fail("reads did not hold the link with the status stream held");
      for (int n = 0; n < 8; n++) begin
        if (model.channel[n].size() > 0 && model.channel[n][0].seq < first_read)
          fail($sformatf("channel %0d still holds a word of an event ahead of the waiting reads", n));
        words_out += channel_words[n];
      end
      accepted = cam_accepted;
      repeat (1000) @(negedge cam_clk);
      for (int n = 0; n < 8; n++) words_now += channel_words[n];
      if (cam_accepted != accepted) fail("the link took words while a read waited for status room");
      if (words_now != words_out) fail("words behind a waiting read reached a channel");
      if (st_valid !== 1'b1) fail("no answer waiting on the held status stream");
      note($sformatf("status stream held: %0d answers waiting, %0d words not yet taken by the link",
                     model.answers.size(), cam_queue.size()));
      expect_model(cam_queue.size() > 0, "reads hold the link before the host has sent every word");
      st_ready_mode = READY_HIGH;
      wait_sent();
      model.reports_droppable = 0;
      wait_idle();
      model.settle_reports();
      note($sformatf("%0d rate reports dropped with the reads waiting", model.reports_skipped - skipped_before));
      register_read(REG_REPORTS_DROPPED);
      register_read(REG_EVENTS_ROUTED);
      wait_idle();
    end
  endtask

  // RESETS
  task automatic test_reset();
    int rows[$];
    int tick = 700;
    int waited;
    longint start;

    pick_rows(rows, 4);
    foreach (rows[i]) row_pattern(rows[i], ROW_FULL);
    for (int r = 0; r < 256; r++) remap_write(r, remap_entry(rows[r % 4], $urandom_range(7), 0));
    register_write(REG_CONTROL, CONTROL_ROUTE | CONTROL_BALANCE);
    for (int i = 0; i < 20; i++) send(random_event(tick));
    wait_idle();

    // camera reset alone in mid-traffic, then a word in the first cycle after it
    model.start_journal();
    start = cam_accepted;
    for (int i = 0; i < 300; i++) send(random_event(tick));
    wait_accepted(start + 120);
    camera_reset(30);
    wait_sent();
    wait_idle();
    read_registers();
    rate_read(0);
    rate_read(255);
    wait_idle();

    // camera reset alone with the ingress FIFO full behind a held queue
    ready_mode[2] = READY_LOW;
    model.start_journal();
    for (int i = 0; i < 400; i++) send(random_event(tick));
    while (stall_run < 32) @(negedge cam_clk);
    note($sformatf("queue 2 held: the link backed up with %0d words for channel 2", model.channel[2].size()));
    camera_reset(20);
    wait_sent();
    wait_idle();
    read_registers();
    wait_idle();

    // core reset alone in mid-traffic; the camera side keeps offering
    start = cam_accepted;
    for (int i = 0; i < 300; i++) send(random_event(tick));
    wait_accepted(start + 150);
    core_reset(24);
    wait_sent();
    wait_idle();
    read_registers();
    for (int i = 0; i < 4; i++) rate_read($urandom_range(255));
    for (int i = 0; i < 4; i++) remap_read($urandom_range(255));
    record_read(rows[0], 3);
    register_write(REG_CONTROL, CONTROL_ROUTE);
    for (int i = 0; i < 100; i++) send(random_event(tick + 1));
    full_rate("after core reset");
    wait_idle();

    // camera reset between a header and its payload
    send(header_word(OP_REMAP_WRITE, 1, 77));
    wait_sent();
    repeat (20) @(negedge cam_clk);
    cam_paused = 1;
    send(payload_word({14'h0, remap_entry(rows[0], 1, 0)}));
    camera_reset(12, 1);
    remap_write(78, remap_entry(rows[1], 2, 0));
    remap_read(77);
    remap_read(78);
    register_read(REG_ORPHAN_PAYLOADS);
    register_read(REG_ABORTED_PACKETS);
    wait_idle();
    expect_model(model.counter[REG_ORPHAN_PAYLOADS] == 1, "orphan after camera reset");

    // the same with the header possibly still in the ingress FIFO
    send(header_word(OP_REGISTER_WRITE, 1, REG_CONTROL));
    start = cam_accepted;
    wait_accepted(start + 1);
    cam_paused = 1;
    send(payload_word(30'h0));
    camera_reset(12, 1);
    send(random_event(tick + 1));
    register_read(REG_CONTROL);
    register_read(REG_ORPHAN_PAYLOADS);
    register_read(REG_ABORTED_PACKETS);
    wait_idle();

    // core reset after a header, then a packet in the first cycle after the release
    send(header_word(OP_REMAP_WRITE, 1, 79));
    wait_sent();
    repeat (20) @(negedge cam_clk);
    cam_paused = 1;
    remap_write(80, remap_entry(rows[2], 4, 1));
    core_reset(16, 0, 1);
    remap_read(79);
    remap_read(80);
    register_read(REG_ORPHAN_PAYLOADS);
    register_read(REG_ABORTED_PACKETS);
    register_read(REG_BAD_PACKETS);
    wait_idle();

    // core reset after a header, then its payload and a packet in the first cycle after the release
    send(header_word(OP_REMAP_WRITE, 1, 81));
    wait_sent();
    repeat (20) @(negedge cam_clk);
    cam_paused = 1;
    send(payload_word({14'h0, remap_entry(rows[3], 5, 0)}));
    remap_write(82, remap_entry(rows[2], 6, 0));
    core_reset(16, 0, 1);
    remap_read(81);
    remap_read(82);
    register_read(REG_ORPHAN_PAYLOADS);
    register_read(REG_ABORTED_PACKETS);
    register_read(REG_BAD_PACKETS);
    wait_idle();
    expect_model(model.counter[REG_ORPHAN_PAYLOADS] == 1 && model.remap[82][11:9] == 3'd6,
                 "orphan and packet after a core reset");

    // an acknowledge from before a core reset is stray afterwards
    register_write(REG_CONTROL, CONTROL_ROUTE);
    ack_hold[1] = 1;
    send(random_event(tick + 2));
    send(random_event(tick + 3));
    wait_idle();
    register_read(REG_ACK_STATE);
    wait_idle();
    core_reset(16, 1);
    wait_ready();
    ack_hold[1] = 0;
    wait_idle();
    register_read(REG_STRAY_ACKS);
    register_read(REG_ACK_STATE);
    wait_idle();
    expect_model(model.counter[REG_STRAY_ACKS] == 1, "stray acknowledge after core reset");

    // resets empty the status FIFO
    st_ready_mode = READY_LOW;
    register_read(REG_TICK);
    register_read(REG_CONTROL);
    wait_sent();
    repeat (40) @(negedge cam_clk);
    if (st_valid !== 1'b1) fail("no answer waiting on the status stream");
    camera_reset(12);
    st_ready_mode = READY_HIGH;
    wait_idle();
    st_ready_mode = READY_LOW;
    register_read(REG_TICK);
    wait_sent();
    repeat (40) @(negedge cam_clk);
    core_reset(16);
    st_ready_mode = READY_HIGH;
    wait_ready();
    read_registers();
    wait_idle();

    // reads that wait for status room when a camera reset starts are dropped and counted
    st_ready_mode = READY_LOW;
    for (int i = 0; i < 48; i++) register_read(REG_TICK);
    waited = 0;
    while (stall_run < 32 && waited < 4000) begin
      @(negedge cam_clk);
      waited++;
    end
    if (stall_run < 32) fail("reads did not back up the link with the status stream held");
    cam_queue.delete();
    model.dropped_unknown = 1;
    camera_reset(12);
    st_ready_mode = READY_HIGH;
    register_read(REG_CONTROL);
    register_read(REG_REPORTS_DROPPED);
    wait_idle();
    if (last_dropped_read < 1) fail("no read was dropped in the camera reset");
    else note($sformatf("%0d reads dropped in the camera reset", last_dropped_read));
    model.counter[REG_REPORTS_DROPPED] = 16'(last_dropped_read);
    model.dropped_unknown = 0;

    // a second reset of either domain while the FIFO sides are still in their release handshake
    for (int k = 0; k < 24; k++) begin
      core_reset(16);
      repeat (k % 12) @(negedge cam_clk);
      if (k < 12) camera_reset(10);
      else core_reset(10);
      wait_ready();
      register_read(REG_TICK);
      wait_idle();
    end

    // both resets overlapping in mid-traffic
    register_write(REG_CONTROL, CONTROL_ROUTE);
    start = cam_accepted;
    for (int i = 0; i < 200; i++) send(random_event(tick + 4));
    wait_accepted(start + 60);
    #3.3;
    cam_rst_n = 1'b0;
    core_reset(30);
    repeat (10) @(negedge cam_clk);
    @(posedge cam_clk);
    #0.7;
    cam_rst_n = 1'b1;
    model.camera_reset_release();
    wait_ready();
    read_registers();
    wait_sent();
    wait_idle();

    // core reset in heavy traffic with table writes of the stored values, then every remap entry and every
    // record in use read back
    register_write(REG_CONTROL, CONTROL_ROUTE | CONTROL_REPORT);
    wait_idle();
    start = cam_accepted;
    for (int i = 0; i < 800; i++) begin
      case (i % 8)
        2: begin
          int r = $urandom_range(255);
          remap_write(r, model.remap[r]);
        end
        5: begin
          int row = rows[$urandom_range(3)];
          int k = $urandom_range(7);
          record_raw_write(row, k, model.record[row * 8 + k]);
        end
        default: send(random_event(tick + 5 + i / 100));
      endcase
    end
    wait_accepted(start + 500);
    core_reset(24);
    wait_ready();
    wait_sent();
    wait_idle();
    for (int r = 0; r < 256; r++) remap_read(r);
    foreach (rows[i]) for (int k = 0; k < 8; k++) record_read(rows[i], k);
    register_write(REG_CONTROL, CONTROL_ROUTE);
    for (int i = 0; i < 200; i++) send(random_event(tick + 20));
    wait_idle();
  endtask

  // LATENCY OF THE EVENT THAT OPENS A TIMESTEP
  // The bound at the ports adds to the specification's 8 core cycles from the core-side ingress register to the
  // queue write: 2 camera cycles for the link register and the FIFO write, 4 core cycles for the two-flop
  // pointer synchronizer, its phase and the ingress register load, and 3 core cycles for the queue read, the
  // prefetch and the channel output register.
  task automatic measure(logic [31:0] word, int channel, output realtime latency, output realtime marker);
    longint start = cam_accepted;
    realtime accepted;
    int waited = 0;
    logic [31:0] expected = '0;
    marker = 0;
    send(word);
    wait_accepted(start + 1);
    accepted = last_accept_time + cam_period / 2.0;
    foreach (model.channel[channel][i]) begin
      if (model.channel[channel][i].word[31] == 1'b0) begin
        expected = model.channel[channel][i].word;
        break;
      end
    end
    while (!(ch_valid[channel] && ch_data[channel] == expected) && waited < 1000) begin
      @(negedge core_clk);
      if (ch_valid[channel] && ch_data[channel][31] && marker == 0) marker = $realtime - core_period / 2.0 - accepted;
      waited++;
    end
    latency = $realtime - core_period / 2.0 - accepted;
  endtask

  task automatic test_latency();
    int rows[$];
    int tick = 40;
    realtime ordinary;
    realtime opening;
    realtime marker;
    realtime bound = 2 * cam_period + 15 * core_period;
    realtime worst_ordinary = 0;
    realtime worst_opening = 0;

    pick_rows(rows, 2);
    row_pattern(rows[0], ROW_FULL);
    row_pattern(rows[1], ROW_SINGLE);
    for (int r = 0; r < 256; r++) remap_write(r, remap_entry(rows[r % 2], r % 8, 0));
    register_write(REG_CONTROL, CONTROL_ROUTE | CONTROL_REPORT);
    send(region_event(0, tick));
    wait_idle();

    // Measurements 200 camera cycles apart see the same clock phase within 0.1 ns.
    for (int phase = 0; phase < 20; phase += 3) begin
      for (int k = 0; k < 2; k++) begin
        int region = k;
        int channel;
        logic [25:0] data;
        bit corrected;
        bit uncorrectable;
        ecc_decode(model.record[int'(model.remap[region][8:0]) * 8], data, corrected, uncorrectable);
        channel = (int'(model.remap[region][11:9]) + int'(data[24:22])) % 8;
        wait (cam_cycle % 200 == 0);
        repeat (phase) @(negedge cam_clk);
        measure(region_event(region, tick), channel, ordinary, marker);
        wait_idle();
        wait (cam_cycle % 200 == 0);
        repeat (phase) @(negedge cam_clk);
        tick++;
        measure(region_event(region, tick), channel, opening, marker);
        wait_idle();
        $display("latency phase %0d region %0d: ordinary %0.2f ns, opening %0.2f ns (%0.1f core cycles more), its marker %0.2f ns",
                 phase, region, ordinary, opening, (opening - ordinary) / core_period, marker);
        if (ordinary > worst_ordinary) worst_ordinary = ordinary;
        if (opening > worst_opening) worst_opening = opening;
      end
    end
    $display("latency worst: ordinary %0.2f ns, opening %0.2f ns, bound %0.2f ns", worst_ordinary, worst_opening,
             bound);
    if (worst_ordinary > bound) fail("an ordinary event reached its channel later than the bound");
    if (worst_opening > bound) fail("the event that opens a timestep reached its channel later than the bound");
    read_registers();
    wait_idle();
  endtask

  // MEMORY BIST
  task automatic test_bist();
    int rows[$];
    int tick = 9;
    int waited = 0;
    longint delivered[8];

    configure_tables(4, ROW_FULL, rows);
    register_write(REG_CONTROL, CONTROL_ROUTE);
    wait_idle();

    // start BIST with words waiting in the queues
    for (int n = 0; n < 4; n++) ready_mode[n] = READY_LOW;
    for (int i = 0; i < 40; i++) send(random_event(tick));
    wait_sent();
    repeat (100) @(negedge core_clk);
    cam_paused = 1;
    test_mode = 1'b1;
    repeat (4) @(negedge core_clk);
    bist_start = 1'b1;
    bist_active = 1'b1;
    u_cam.discard = 1;
    for (int n = 0; n < 8; n++) ready_mode[n] = READY_HIGH;
    while (bist_done !== 1'b1 && waited < 100000) begin
      @(negedge core_clk);
      waited++;
    end
    if (bist_done !== 1'b1) fail("bist_done never rose");
    $display("BIST took %0d core cycles", waited);
    bist_active = 1'b0;
    bist_finished = 1;
    model.bist_run();
    clear_acks(0);
    repeat (40) @(negedge core_clk);
    bist_start = 1'b0;
    repeat (40) @(negedge core_clk);
    test_mode = 1'b0;
    u_cam.discard = 0;
    cam_paused = 0;
    repeat (10) @(negedge cam_clk);
    wait_ready();

    // result, then the tables again
    read_registers();
    wait_idle();
    configure_tables(4, ROW_FULL, rows);
    register_write(REG_CONTROL, CONTROL_ROUTE | CONTROL_REPORT);
    for (int i = 0; i < 100; i++) send(random_event(tick + 1 + i / 50));
    register_read(REG_BIST_RESULT);
    wait_idle();

    // camera reset alone in test mode
    // camera_reset lets the held cores take words only once cam_rst_n is low, and keeps it low until the channels
    // are quiet, so every queued word must leave during the reset.
    test_mode = 1'b1;
    repeat (4) @(negedge core_clk);
    for (int n = 0; n < 8; n++) ready_mode[n] = READY_LOW;
    for (int i = 0; i < 60; i++) send(random_event(tick + 2));
    wait_sent();
    repeat (100) @(negedge core_clk);
    for (int n = 0; n < 8; n++) begin
      expect_model(model.channel[n].size() > 0 && ch_valid[n] === 1'b1, $sformatf("words held in queue %0d", n));
      delivered[n] = channel_words[n];
    end
    camera_reset(30);
    for (int n = 0; n < 8; n++) begin
      if (model.channel[n].size() > 0)
        fail($sformatf("queue %0d stopped draining in a camera reset in test mode (%0d taken, %0d left)", n,
                       channel_words[n] - delivered[n], model.channel[n].size()));
    end
    wait_ready();
    register_read(REG_BIST_RESULT);
    register_read(REG_EVENTS_ROUTED);
    wait_idle();
    test_mode = 1'b0;

    // a core reset clears the result
    core_reset(16);
    wait_ready();
    register_read(REG_BIST_RESULT);
    wait_idle();
  endtask

  // RANDOM TRAFFIC WITH CONFIGURATION
  task automatic test_random();
    int rows[$];
    int tick = $urandom_range(1023);
    int left = 150;
    configure_tables(12, -1, rows);
    register_write(REG_CONTROL, CONTROL_ROUTE | CONTROL_BALANCE | CONTROL_REPORT);
    wait_idle();
    for (int n = 0; n < 8; n++) begin
      ready_mode[n] = READY_RANDOM;
      drop_pct[n] = 5;
      ack_delay[n] = $urandom_range(1, 3);
    end
    st_ready_mode = READY_RANDOM;
    st_drop_pct = 10;
    cam_gap_pct = 5;
    for (int i = 0; i < 3000; i++) begin
      int choice = $urandom_range(99);
      if (left == 0) begin
        tick = (tick + ($urandom_range(3) == 0 ? $urandom_range(2, 900) : 1)) % 1024;
        left = $urandom_range(150, 300);
      end
      left--;
      if (choice < 85) begin
        send(random_event(tick));
      end else if (choice < 88) begin
        remap_write($urandom_range(255), remap_entry(rows[$urandom_range(rows.size() - 1)], $urandom_range(7),
                                                     $urandom_range(15) == 0));
      end else if (choice < 90) begin
        record_write(rows[$urandom_range(rows.size() - 1)], $urandom_range(7),
                     record_data($urandom_range(3) != 0, $urandom_range(7), $urandom_range(65535),
                                 $urandom_range(7), $urandom_range(7)));
      end else if (choice < 93) begin
        register_read($urandom_range(2, 15));
      end else if (choice < 95) begin
        rate_read($urandom_range(255));
      end else if (choice < 97) begin
        remap_read($urandom_range(255));
      end else if (choice < 98) begin
        record_read(rows[$urandom_range(rows.size() - 1)], $urandom_range(7));
      end else if (choice < 99) begin
        send(payload_word({junk14(), remap_entry(rows[$urandom_range(rows.size() - 1)], $urandom_range(7), 0)}));
      end else begin
        send(header_word(OP_REMAP_WRITE, 1, $urandom_range(255)));
      end
    end
    wait_sent();
    wait_idle();
    cam_gap_pct = 0;
    st_ready_mode = READY_HIGH;
    for (int n = 0; n < 8; n++) ready_mode[n] = READY_HIGH;
    read_registers();
    wait_idle();
  endtask

  // MODEL VECTORS
  function automatic bit read_hex(string path, ref logic [31:0] words[$]);
    int fd = $fopen(path, "r");
    string line;
    words.delete();
    if (fd == 0) return 0;
    while ($fgets(line, fd) > 0) begin
      logic [31:0] word;
      if (line.len() >= 2 && line.substr(0, 1) == "//") continue;
      if ($sscanf(line, "%h", word) == 1) words.push_back(word);
    end
    $fclose(fd);
    return 1;
  endfunction

  task automatic test_model();
    string prefix = "tests/cases/model_";
    logic [31:0] stimulus[$];
    logic [31:0] expected[$];
    logic [31:0] counts[$];
    if ($value$plusargs("cases=%s", prefix)) note({"model vectors from ", prefix});
    if (!read_hex({prefix, "counts.hex"}, counts) || counts.size() != 9) begin
      fail({"cannot read nine counts from ", prefix, "counts.hex"});
      return;
    end
    if (!read_hex({prefix, "stim.hex"}, stimulus) || stimulus.size() == 0) begin
      fail({"cannot read ", prefix, "stim.hex"});
      return;
    end
    model.passive = 1;
    for (int n = 0; n < 8; n++) begin
      if (!read_hex($sformatf("%sch%0d.hex", prefix, n), expected)) fail($sformatf("cannot read channel %0d", n));
      if (expected.size() != int'(counts[n])) fail($sformatf("channel %0d file has %0d words, counts say %0d", n,
                                                             expected.size(), counts[n]));
      foreach (expected[i]) begin
        channel_entry_t entry;
        entry.word = expected[i];
        entry.seq = 0;
        model.channel[n].push_back(entry);
        if (expected[i][31]) model.queued_markers[n]++;
      end
    end
    if (!read_hex({prefix, "status.hex"}, expected)) fail("cannot read the status file");
    if (expected.size() != int'(counts[8])) fail($sformatf("status file has %0d words, counts say %0d",
                                                           expected.size(), counts[8]));
    foreach (expected[i]) begin
      status_entry_t entry;
      entry.word = expected[i];
      entry.mask = 32'hffffffff;
      entry.droppable = 0;
      if (expected[i][31:28] == 4'h5) model.reports.push_back(entry);
      else model.answers.push_back(entry);
    end
    note($sformatf("%0d camera words, %0d status words", stimulus.size(), counts[8]));
    foreach (stimulus[i]) send(stimulus[i]);
    wait_sent();
    wait_idle(200000);
  endtask

  // Sign-off takes at most twelve runs, so a run may name several cases, separated by commas, which run in turn.
  function automatic void split_cases(string text, ref string cases[$]);
    int first = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        cases.push_back(text.substr(first, i - 1));
        first = i + 1;
      end
    end
  endfunction

  // RUN
  initial begin
    string name = "workload";
    string cases[$];
    int seed;
    model = new();
    void'($value$plusargs("test=%s", name));
    test_name = name;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    split_cases(name, cases);
    watchdog_ns = 0;
    foreach (cases[i]) begin
      case (cases[i])
        "workload":  watchdog_ns += 400000.0;
        "rate":      watchdog_ns += 2000000.0;
        "bist":      watchdog_ns += 2000000.0;
        "model":     watchdog_ns += 4000000.0;
        "corereset": watchdog_ns += 3000000.0;
        default:     watchdog_ns += 1000000.0;
      endcase
    end
    power_on();
    foreach (cases[i]) begin
      case (cases[i])
        "workload":     test_workload();
        "config":       test_config();
        "barrier":      test_barrier();
        "cancel":       test_cancel();
        "rate":         test_rate();
        "ecc":          test_ecc();
        "backpressure": test_backpressure();
        "reset":        test_reset();
        "camreset":     test_camreset();
        "corereset":    test_corereset();
        "latency":      test_latency();
        "bist":         test_bist();
        "model":        test_model();
        "random":       test_random();
        default:        fail({"unknown test ", cases[i]});
      endcase
    end
    wait_idle();
    $display("FIGURE cycles %0d", core_cycle);
    $display("run %s: %0d camera words, %0d status words, channel words %0d %0d %0d %0d %0d %0d %0d %0d", name,
             cam_accepted, status_words, channel_words[0], channel_words[1], channel_words[2], channel_words[3],
             channel_words[4], channel_words[5], channel_words[6], channel_words[7]);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
