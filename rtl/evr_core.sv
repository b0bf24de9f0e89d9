// Core-domain pipeline of the event router: ingress register to channel outputs, with the 14 memories.
module evr_core
  import evr_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic             stop,
  input  logic             scan_enable,

  // Ingress FIFO, core side
  input  logic             ing_valid,
  input  logic [31:0]      ing_data,
  input  logic             ing_flush,
  output logic             ing_pop,

  // Status FIFO, core side
  output logic             st_push,
  output logic [31:0]      st_word,
  input  logic [4:0]       st_free,
  input  logic             st_down,

  // Channels
  output logic [7:0]       ch_valid,
  output logic [7:0][31:0] ch_data,
  input  logic [7:0]       ch_ready,
  input  logic [7:0]       ch_ack,

  // Memory BIST
  input  logic             bist_en,
  input  logic             bist_men,
  input  logic             bist_wen,
  input  logic             bist_ren,
  input  logic             bist_port,
  input  logic [8:0]       bist_addr,
  input  logic             bist_data,
  input  logic             bist_check,
  input  logic             bist_expect,
  input  logic             bist_clear,
  output logic [13:0]      bist_fails,
  input  logic [15:0]      bist_result
);

  // Every event reads its eight records in one pass, so the lane count is fixed at eight.
  initial begin
    assert (LANES == 8) else $error("evr_core supports LANES = 8 only");
  end

  // HOLD
  // The hold is registered in C6 one cycle ahead. It stops C0 to C6 and the read ports of the remap table, the rate
  // table and the banks, which keep DOUT through the idle cycle.
  logic hold;
  logic advance;

  assign advance = !hold;

  // PIPELINE SLOTS
  slot_t c0;
  slot_t c1;
  slot_t c2;
  slot_t c3;
  slot_t c4;
  slot_t c5;
  slot_t c6;

  // CONTROL WRITES STILL IN THE PIPELINE
  // CONTROL is written when its slot leaves C6. The head and the C0 barrier take the value of the youngest write
  // ahead of them, so the word after a write sees the new value.
  logic route_enable;
  logic balance_enable;
  logic report_enable;
  logic route_enable_head;
  logic balance_enable_c0;

  function automatic logic control_write(slot_t slot);
    return is_command(slot, OP_REGISTER_WRITE) && slot.operand[3:0] == REG_CONTROL;
  endfunction

  always_comb begin
    route_enable_head = route_enable;
    balance_enable_c0 = balance_enable;
    if (control_write(c6)) begin
      route_enable_head = c6.word[0];
      balance_enable_c0 = c6.word[1];
    end
    if (control_write(c5)) begin
      route_enable_head = c5.word[0];
      balance_enable_c0 = c5.word[1];
    end
    if (control_write(c4)) begin
      route_enable_head = c4.word[0];
      balance_enable_c0 = c4.word[1];
    end
    if (control_write(c3)) begin
      route_enable_head = c3.word[0];
      balance_enable_c0 = c3.word[1];
    end
    if (control_write(c2)) begin
      route_enable_head = c2.word[0];
      balance_enable_c0 = c2.word[1];
    end
    if (control_write(c1)) begin
      route_enable_head = c1.word[0];
      balance_enable_c0 = c1.word[1];
    end
    if (control_write(c0)) begin
      route_enable_head = c0.word[0];
    end
  end

  // C0 INGRESS REGISTER
  evr_issue u_issue (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .stop         (stop),
    .advance      (advance),
    .route_enable (route_enable_head),
    .ing_valid    (ing_valid),
    .ing_data     (ing_data),
    .ing_flush    (ing_flush),
    .ing_pop      (ing_pop),
    .slot         (c0)
  );

  // C0 REMAP AND RATE ADDRESSES
  logic       c0_event;
  logic       c0_barrier;
  logic       c0_remap_write;
  logic       c0_remap_read;
  logic       c0_rate_read;
  logic [7:0] c0_region;

  assign c0_event = c0.kind == KIND_EVENT;
  assign c0_barrier = c0.kind == KIND_BARRIER;
  assign c0_remap_write = is_command(c0, OP_REMAP_WRITE);
  assign c0_remap_read = is_command(c0, OP_REMAP_READ);
  assign c0_rate_read = is_command(c0, OP_RATE_READ);
  assign c0_region = c0_event ? event_region(c0.word) : c0.operand[7:0];

  logic       move_apply;
  logic [7:0] move_region;
  logic [2:0] move_core;
  logic       snapshot_take;
  logic       snapshot_skip;
  logic       cancel0;

  logic        remap_men;
  logic        remap_wen;
  logic        remap_ren;
  logic [7:0]  remap_addr;
  logic [15:0] remap_din;
  logic [15:0] remap_bm;
  logic [15:0] remap_dout;

  // A move writes only the replica bits through the bit mask.
  assign remap_men = advance && (c0_event || c0_remap_read || c0_remap_write || move_apply);
  assign remap_wen = c0_remap_write || move_apply;
  assign remap_ren = c0_event || c0_remap_read;
  assign remap_addr = move_apply ? move_region : c0_region;
  assign remap_din = move_apply ? {4'd0, move_core, 9'd0} : c0.word[15:0];
  assign remap_bm = move_apply ? 16'h0E00 : 16'hFFFF;

  logic        rate_read_men;
  logic [15:0] rate_read_dout;

  assign rate_read_men = advance && (c0_event || c0_rate_read);

  // ACK_STATE is read and written in C0, in step with the snapshot decisions of the barrier slot.
  logic [7:0]  ack_clear;
  logic [7:0]  outstanding_any;
  logic        snapshot_pending;
  logic        move_ready;
  logic        ack_state_write;

  assign ack_state_write = is_command(c0, OP_REGISTER_WRITE) && c0.operand[3:0] == REG_ACK_STATE;
  assign ack_clear = advance && ack_state_write ? c0.word[7:0] : 8'd0;

  slot_t c0_out;

  always_comb begin
    c0_out = c0;
    if (is_command(c0, OP_REGISTER_READ) && c0.operand[3:0] == REG_ACK_STATE) begin
      c0_out.word = {16'd0, 6'd0, move_ready, snapshot_pending, outstanding_any};
    end
    c0_out.applied = move_apply;
    c0_out.taken = snapshot_take;
    c0_out.skipped = snapshot_skip;
    c0_out.cancelled = cancel0;
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      c1 <= '0;
    end else if (advance) begin
      c1 <= c0_out;
    end
  end

  // C1 RECORD ENCODE
  logic [31:0] record_code;
  slot_t       c1_out;

  evr_secded_enc u_encoder (
    .data (c1.word[25:0]),
    .code (record_code)
  );

  always_comb begin
    c1_out = c1;
    if (is_command(c1, OP_RECORD_WRITE)) begin
      c1_out.word = record_code;
    end
  end

  logic [7:0] c1_region;
  logic [7:0] c2_region;

  assign c1_region = c1.kind == KIND_EVENT ? event_region(c1.word) : c1.operand[7:0];

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      c2 <= '0;
      c2_region <= 8'd0;
    end else if (advance) begin
      c2 <= c1_out;
      c2_region <= c1_region;
    end
  end

  // C2 CAPTURE BESIDE THE REMAP AND RATE MACROS
  logic        capture_clk;
  logic [15:0] remap_entry;
  logic [15:0] rate_stored;

  evr_clock_gate u_capture_gate (
    .clk         (core_clk),
    .enable      (advance),
    .scan_enable (scan_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    remap_entry <= remap_dout;
    rate_stored <= rate_read_dout;
  end

  // C2 RATE COUNT
  logic       c2_event;
  logic       c2_barrier;
  logic       c2_record_write;
  logic       c2_record_read;

  assign c2_event = c2.kind == KIND_EVENT;
  assign c2_barrier = c2.kind == KIND_BARRIER;
  assign c2_record_write = is_command(c2, OP_RECORD_WRITE) || is_command(c2, OP_RECORD_RAW_WRITE);
  assign c2_record_read = is_command(c2, OP_RECORD_READ);

  logic        rate_write_men;
  logic [7:0]  rate_write_addr;
  logic [15:0] rate_write_din;
  logic [15:0] rate_count;
  logic        hot_valid;
  logic [7:0]  hot_region;
  logic [15:0] hot_count;
  logic        hot_blocked;
  logic        hot_movable;

  evr_rate u_rate_count (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .advance       (advance),
    .count_event   (c2_event),
    .restart       (c2_barrier),
    .host_write    (is_command(c2, OP_REMAP_WRITE)),
    .region        (c2_region),
    .next_region   (c1_region),
    .pinned        (remap_entry[12]),
    .stored        (rate_stored),
    .write_enable  (rate_write_men),
    .write_address (rate_write_addr),
    .write_data    (rate_write_din),
    .count         (rate_count),
    .hot_valid     (hot_valid),
    .hot_region    (hot_region),
    .hot_count     (hot_count),
    .hot_blocked   (hot_blocked)
  );

  assign hot_movable = hot_valid && !hot_blocked;

  // C2 BANK ADDRESS
  logic [8:0]  bank_addr;
  logic [3:0]  bank_men;
  logic        bank_wen;
  logic        bank_ren;
  logic [63:0] bank_din;
  logic [63:0] bank_bm;

  assign bank_addr = c2_event ? remap_entry[8:0] : c2.operand[11:3];
  assign bank_wen = c2_record_write;
  assign bank_ren = !c2_record_write;
  assign bank_din = {c2.word, c2.word};
  assign bank_bm = c2.operand[0] ? {32'hFFFF_FFFF, 32'd0} : {32'd0, 32'hFFFF_FFFF};

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_men[bank] = advance && (c2_event || c2_record_read || (c2_record_write && c2.operand[2:1] == 2'(bank)));
    end
  end

  // C2 ANSWERS
  slot_t c2_out;

  always_comb begin
    c2_out = c2;
    if (is_command(c2, OP_REMAP_READ)) begin
      c2_out.word = {8'd0, c2.operand[7:0], remap_entry};
    end
    if (is_command(c2, OP_RATE_READ)) begin
      c2_out.word = {8'd0, c2.operand[7:0], rate_count};
    end
    if (c2_barrier) begin
      c2_out.word = {4'd0, hot_valid, 3'd0, hot_region, hot_count};
      c2_out.cancelled = c2.taken && hot_blocked;
    end
  end

  logic [2:0] c3_replica;
  logic [2:0] c4_replica;
  logic [2:0] c5_replica;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      c3 <= '0;
      c4 <= '0;
    end else if (advance) begin
      c3 <= c2_out;
      c4 <= c3;
    end
  end

  always_ff @(posedge capture_clk) begin
    c3_replica <= remap_entry[11:9];
    c4_replica <= c3_replica;
    c5_replica <= c4_replica;
  end

  // C4 CAPTURE BESIDE THE BANKS
  // The memory test also compares these registers and the remap capture register, so they must load during its
  // soft reset. They have no reset, and the soft reset keeps the hold low, so their clock runs.
  logic [3:0][63:0] bank_dout;
  logic [3:0][63:0] bank_data;

  for (genvar bank = 0; bank < 4; bank++) begin : gen_bank_capture
    logic bank_clk;

    evr_clock_gate u_bank_gate (
      .clk         (core_clk),
      .enable      (advance),
      .scan_enable (scan_enable),
      .gated_clk   (bank_clk)
    );

    logic [63:0] captured;

    always_ff @(posedge bank_clk) begin
      captured <= bank_dout[bank];
    end

    assign bank_data[bank] = captured;
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      c5 <= '0;
    end else if (advance) begin
      c5 <= c4;
    end
  end

  // C4 TO C6 LANES
  logic             c5_event;
  logic [7:0][25:0] lane_data5;
  logic [7:0]       lane_corrected5;
  logic [7:0]       lane_uncorrectable5;
  logic [7:0]       lane_valid5;
  logic [7:0][2:0]  lane_core5;
  logic [7:0]       lane_valid6;
  logic [7:0][2:0]  lane_core6;
  logic [7:0][15:0] lane_address6;

  assign c5_event = c5.kind == KIND_EVENT;

  for (genvar lane = 0; lane < 8; lane++) begin : gen_lane
    evr_lane u_lane (
      .clk            (core_clk),
      .rst_n          (rst_n),
      .scan_enable    (scan_enable),
      .advance        (advance),
      .code           (bank_data[lane / 2][32 * (lane % 2) +: 32]),
      .event5         (c5_event),
      .x_local        (c5.word[26:21]),
      .y_local        (c5.word[16:11]),
      .polarity       (c5.word[10]),
      .replica        (c5_replica),
      .data5          (lane_data5[lane]),
      .corrected5     (lane_corrected5[lane]),
      .uncorrectable5 (lane_uncorrectable5[lane]),
      .valid5         (lane_valid5[lane]),
      .core5          (lane_core5[lane]),
      .valid6         (lane_valid6[lane]),
      .core6          (lane_core6[lane]),
      .address6       (lane_address6[lane])
    );
  end

  // C5 ERROR COUNTS AND RECORD ANSWER
  logic       c5_record_read;
  logic [2:0] c5_lane;
  logic [3:0] corrected_count5;
  logic [3:0] uncorrectable_count5;
  slot_t      c5_out;

  assign c5_record_read = is_command(c5, OP_RECORD_READ);
  assign c5_lane = c5.operand[2:0];

  always_comb begin
    corrected_count5 = '0;
    uncorrectable_count5 = '0;
    if (c5_event) begin
      for (int lane = 0; lane < 8; lane++) begin
        corrected_count5 = corrected_count5 + {3'd0, lane_corrected5[lane]};
        uncorrectable_count5 = uncorrectable_count5 + {3'd0, lane_uncorrectable5[lane]};
      end
    end
    if (c5_record_read) begin
      corrected_count5 = {3'd0, lane_corrected5[c5_lane]};
      uncorrectable_count5 = {3'd0, lane_uncorrectable5[c5_lane]};
    end
  end

  always_comb begin
    c5_out = c5;
    if (c5_record_read) begin
      c5_out.word = {4'd0, lane_uncorrectable5[c5_lane], lane_corrected5[c5_lane], lane_data5[c5_lane]};
    end
  end

  logic [3:0] corrected_count6;
  logic [3:0] uncorrectable_count6;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      c6 <= '0;
      corrected_count6 <= 4'd0;
      uncorrectable_count6 <= 4'd0;
    end else if (advance) begin
      c6 <= c5_out;
      corrected_count6 <= corrected_count5;
      uncorrectable_count6 <= uncorrectable_count5;
    end
  end

  // C6 CROSSBAR PASSES AND HOLD
  logic             c6_barrier;
  logic             retire;
  logic [7:0][8:0]  queue_used;
  logic [1:0]       st_pending;
  logic [7:0]       event_grant;
  logic [7:0]       write_valid;
  logic [7:0][31:0] write_word;

  assign c6_barrier = c6.kind == KIND_BARRIER;
  assign retire = advance;

  evr_crossbar u_crossbar (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .valid5      (lane_valid5),
    .core5       (lane_core5),
    .barrier5    (c5.kind == KIND_BARRIER),
    .read5       (is_read(c5)),
    .valid6      (lane_valid6),
    .core6       (lane_core6),
    .address6    (lane_address6),
    .barrier6    (c6_barrier),
    .read6       (is_read(c6)),
    .push6       (is_read(c6) || c6_barrier),
    .tick6       (c6_barrier ? c6.operand[9:0] : c6.word[9:0]),
    .used        (queue_used),
    .st_free     (st_free),
    .st_down     (st_down),
    .st_pending  (st_pending),
    .hold        (hold),
    .event_grant (event_grant),
    .write_valid (write_valid),
    .write_word  (write_word)
  );

  // C6 REGISTERS AND BALANCER
  logic [15:0] register_value;
  logic [7:0]  stray;
  logic [2:0]  least_loaded;
  logic [7:0]  marker_handed;
  logic        report_dropped;

  evr_config u_config (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .scan_enable       (scan_enable),
    .retire            (retire),
    .slot              (c6),
    .ecc_corrected     (corrected_count6),
    .ecc_uncorrectable (uncorrectable_count6),
    .report_dropped    (report_dropped),
    .stray             (stray),
    .bist_result       (bist_result),
    .read_value        (register_value),
    .route_enable      (route_enable),
    .balance_enable    (balance_enable),
    .report_enable     (report_enable)
  );

  evr_balancer u_balancer (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_enable      (scan_enable),
    .advance          (advance),
    .balance_enable   (balance_enable_c0),
    .c0_barrier       (c0_barrier),
    .c0_remap_write   (c0_remap_write),
    .c0_region        (c0.operand[7:0]),
    .apply            (move_apply),
    .move_region      (move_region),
    .move_core        (move_core),
    .take             (snapshot_take),
    .skip             (snapshot_skip),
    .cancel0          (cancel0),
    .c2_taken         (c2_barrier && c2.taken),
    .hot_movable      (hot_movable),
    .hot_region       (hot_region),
    .retire_barrier   (retire && c6_barrier),
    .retire_taken     (retire && c6_barrier && c6.taken),
    .event_grant      (event_grant),
    .marker_written   (write_valid[0] && write_word[0][31]),
    .ack_clear        (ack_clear),
    .least_loaded     (least_loaded),
    .ch_ack           (ch_ack),
    .marker_handed    (marker_handed),
    .stray            (stray),
    .outstanding_any  (outstanding_any),
    .snapshot_pending (snapshot_pending),
    .move_ready       (move_ready)
  );

  // C6 STATUS WORD
  // A read waits in C6 for room, so only a rate report can find none. Words pushed in the last two cycles may not
  // show in st_free yet.
  logic        answer6;
  logic        report6;
  logic        report_room;
  logic        push;
  logic [31:0] status_word;
  logic        st_push_previous;

  assign answer6 = is_read(c6);
  assign report6 = c6_barrier && report_enable;
  assign st_pending = {1'b0, st_push} + {1'b0, st_push_previous};
  assign report_room = !st_down && st_free > {3'd0, st_pending};
  assign push = retire && !stop && ((answer6 && !st_down) || (report6 && report_room));
  assign report_dropped = retire && ((answer6 && st_down) || (report6 && !report_room));

  always_comb begin
    case (c6.opcode)
      OP_REGISTER_READ: status_word = {TAG_REGISTER, 8'd0, c6.operand[3:0], register_value};
      OP_REMAP_READ:    status_word = {TAG_REMAP, c6.word[27:0]};
      OP_RECORD_READ:   status_word = {TAG_RECORD, c6.word[27:0]};
      default:          status_word = {TAG_RATE, c6.word[27:0]};
    endcase
    if (c6_barrier) begin
      status_word = {TAG_REPORT, c6.word[27], least_loaded, c6.word[23:0]};
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      st_push <= 1'b0;
      st_push_previous <= 1'b0;
      st_word <= 32'd0;
    end else begin
      st_push <= push;
      st_push_previous <= st_push;
      if (push) begin
        st_word <= status_word;
      end
    end
  end

  // C7 QUEUES AND CHANNELS
  logic [7:0]       queue_write_men;
  logic [7:0][7:0]  queue_write_addr;
  logic [7:0][31:0] queue_write_din;
  logic [7:0]       queue_read_men;
  logic [7:0][7:0]  queue_read_addr;
  logic [7:0][31:0] queue_read_dout;

  for (genvar core = 0; core < 8; core++) begin : gen_queue
    evr_queue_ctrl u_queue_ctrl (
      .clk           (core_clk),
      .rst_n         (rst_n),
      .stop          (stop),
      .scan_enable   (scan_enable),
      .write_valid   (write_valid[core]),
      .write_word    (write_word[core]),
      .used          (queue_used[core]),
      .a_men         (queue_write_men[core]),
      .a_addr        (queue_write_addr[core]),
      .a_din         (queue_write_din[core]),
      .b_men         (queue_read_men[core]),
      .b_addr        (queue_read_addr[core]),
      .b_dout        (queue_read_dout[core]),
      .ch_valid      (ch_valid[core]),
      .ch_data       (ch_data[core]),
      .ch_ready      (ch_ready[core]),
      .marker_handed (marker_handed[core])
    );
  end

  // MEMORIES
  // verilator lint_off PINCONNECTEMPTY
  evr_sram_1p #(
    .DEPTH (256),
    .WIDTH (16)
  ) u_remap (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .stop        (stop),
    .a_men       (remap_men),
    .a_wen       (remap_wen),
    .a_ren       (remap_ren),
    .a_addr      (remap_addr),
    .a_din       (remap_din),
    .a_bm        (remap_bm),
    .a_dout      (remap_dout),
    .a_captured  (remap_entry),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_port   (bist_port),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fails[0])
  );

  evr_sram_2p #(
    .DEPTH (256),
    .WIDTH (16)
  ) u_rate (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .stop        (stop),
    .a_men       (rate_read_men),
    .a_wen       (1'b0),
    .a_ren       (1'b1),
    .a_addr      (c0_region),
    .a_din       (16'd0),
    .a_bm        (16'd0),
    .a_dout      (rate_read_dout),
    .b_men       (rate_write_men),
    .b_wen       (1'b1),
    .b_ren       (1'b0),
    .b_addr      (rate_write_addr),
    .b_din       (rate_write_din),
    .b_bm        (16'hFFFF),
    .b_dout      (),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_port   (bist_port),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fails[1])
  );

  evr_sram_1p #(
    .DEPTH (512),
    .WIDTH (64)
  ) u_bank0 (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .stop        (stop),
    .a_men       (bank_men[0]),
    .a_wen       (bank_wen),
    .a_ren       (bank_ren),
    .a_addr      (bank_addr),
    .a_din       (bank_din),
    .a_bm        (bank_bm),
    .a_dout      (bank_dout[0]),
    .a_captured  (bank_data[0]),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_port   (bist_port),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fails[2])
  );

  evr_sram_1p #(
    .DEPTH (512),
    .WIDTH (64)
  ) u_bank1 (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .stop        (stop),
    .a_men       (bank_men[1]),
    .a_wen       (bank_wen),
    .a_ren       (bank_ren),
    .a_addr      (bank_addr),
    .a_din       (bank_din),
    .a_bm        (bank_bm),
    .a_dout      (bank_dout[1]),
    .a_captured  (bank_data[1]),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_port   (bist_port),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fails[3])
  );

  evr_sram_1p #(
    .DEPTH (512),
    .WIDTH (64)
  ) u_bank2 (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .stop        (stop),
    .a_men       (bank_men[2]),
    .a_wen       (bank_wen),
    .a_ren       (bank_ren),
    .a_addr      (bank_addr),
    .a_din       (bank_din),
    .a_bm        (bank_bm),
    .a_dout      (bank_dout[2]),
    .a_captured  (bank_data[2]),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_port   (bist_port),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fails[4])
  );

  evr_sram_1p #(
    .DEPTH (512),
    .WIDTH (64)
  ) u_bank3 (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .stop        (stop),
    .a_men       (bank_men[3]),
    .a_wen       (bank_wen),
    .a_ren       (bank_ren),
    .a_addr      (bank_addr),
    .a_din       (bank_din),
    .a_bm        (bank_bm),
    .a_dout      (bank_dout[3]),
    .a_captured  (bank_data[3]),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_port   (bist_port),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fails[5])
  );

  evr_sram_2p #(
    .DEPTH (256),
    .WIDTH (32)
  ) u_queue0 (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .stop        (stop),
    .a_men       (queue_write_men[0]),
    .a_wen       (1'b1),
    .a_ren       (1'b0),
    .a_addr      (queue_write_addr[0]),
    .a_din       (queue_write_din[0]),
    .a_bm        (32'hFFFF_FFFF),
    .a_dout      (),
    .b_men       (queue_read_men[0]),
    .b_wen       (1'b0),
    .b_ren       (1'b1),
    .b_addr      (queue_read_addr[0]),
    .b_din       (32'd0),
    .b_bm        (32'd0),
    .b_dout      (queue_read_dout[0]),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_port   (bist_port),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fails[6])
  );

  evr_sram_2p #(
    .DEPTH (256),
    .WIDTH (32)
  ) u_queue1 (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .stop        (stop),
    .a_men       (queue_write_men[1]),
    .a_wen       (1'b1),
    .a_ren       (1'b0),
    .a_addr      (queue_write_addr[1]),
    .a_din       (queue_write_din[1]),
    .a_bm        (32'hFFFF_FFFF),
    .a_dout      (),
    .b_men       (queue_read_men[1]),
    .b_wen       (1'b0),
    .b_ren       (1'b1),
    .b_addr      (queue_read_addr[1]),
    .b_din       (32'd0),
    .b_bm        (32'd0),
    .b_dout      (queue_read_dout[1]),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_port   (bist_port),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fails[7])
  );

  evr_sram_2p #(
    .DEPTH (256),
    .WIDTH (32)
  ) u_queue2 (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .stop        (stop),
    .a_men       (queue_write_men[2]),
    .a_wen       (1'b1),
    .a_ren       (1'b0),
    .a_addr      (queue_write_addr[2]),
    .a_din       (queue_write_din[2]),
    .a_bm        (32'hFFFF_FFFF),
    .a_dout      (),
    .b_men       (queue_read_men[2]),
    .b_wen       (1'b0),
    .b_ren       (1'b1),
    .b_addr      (queue_read_addr[2]),
    .b_din       (32'd0),
    .b_bm        (32'd0),
    .b_dout      (queue_read_dout[2]),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_port   (bist_port),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fails[8])
  );

  evr_sram_2p #(
    .DEPTH (256),
    .WIDTH (32)
  ) u_queue3 (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .stop        (stop),
    .a_men       (queue_write_men[3]),
    .a_wen       (1'b1),
    .a_ren       (1'b0),
    .a_addr      (queue_write_addr[3]),
    .a_din       (queue_write_din[3]),
    .a_bm        (32'hFFFF_FFFF),
    .a_dout      (),
    .b_men       (queue_read_men[3]),
    .b_wen       (1'b0),
    .b_ren       (1'b1),
    .b_addr      (queue_read_addr[3]),
    .b_din       (32'd0),
    .b_bm        (32'd0),
    .b_dout      (queue_read_dout[3]),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_port   (bist_port),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fails[9])
  );

  evr_sram_2p #(
    .DEPTH (256),
    .WIDTH (32)
  ) u_queue4 (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .stop        (stop),
    .a_men       (queue_write_men[4]),
    .a_wen       (1'b1),
    .a_ren       (1'b0),
    .a_addr      (queue_write_addr[4]),
    .a_din       (queue_write_din[4]),
    .a_bm        (32'hFFFF_FFFF),
    .a_dout      (),
    .b_men       (queue_read_men[4]),
    .b_wen       (1'b0),
    .b_ren       (1'b1),
    .b_addr      (queue_read_addr[4]),
    .b_din       (32'd0),
    .b_bm        (32'd0),
    .b_dout      (queue_read_dout[4]),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_port   (bist_port),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fails[10])
  );

  evr_sram_2p #(
    .DEPTH (256),
    .WIDTH (32)
  ) u_queue5 (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .stop        (stop),
    .a_men       (queue_write_men[5]),
    .a_wen       (1'b1),
    .a_ren       (1'b0),
    .a_addr      (queue_write_addr[5]),
    .a_din       (queue_write_din[5]),
    .a_bm        (32'hFFFF_FFFF),
    .a_dout      (),
    .b_men       (queue_read_men[5]),
    .b_wen       (1'b0),
    .b_ren       (1'b1),
    .b_addr      (queue_read_addr[5]),
    .b_din       (32'd0),
    .b_bm        (32'd0),
    .b_dout      (queue_read_dout[5]),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_port   (bist_port),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fails[11])
  );

  evr_sram_2p #(
    .DEPTH (256),
    .WIDTH (32)
  ) u_queue6 (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .stop        (stop),
    .a_men       (queue_write_men[6]),
    .a_wen       (1'b1),
    .a_ren       (1'b0),
    .a_addr      (queue_write_addr[6]),
    .a_din       (queue_write_din[6]),
    .a_bm        (32'hFFFF_FFFF),
    .a_dout      (),
    .b_men       (queue_read_men[6]),
    .b_wen       (1'b0),
    .b_ren       (1'b1),
    .b_addr      (queue_read_addr[6]),
    .b_din       (32'd0),
    .b_bm        (32'd0),
    .b_dout      (queue_read_dout[6]),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_port   (bist_port),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fails[12])
  );

  evr_sram_2p #(
    .DEPTH (256),
    .WIDTH (32)
  ) u_queue7 (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .stop        (stop),
    .a_men       (queue_write_men[7]),
    .a_wen       (1'b1),
    .a_ren       (1'b0),
    .a_addr      (queue_write_addr[7]),
    .a_din       (queue_write_din[7]),
    .a_bm        (32'hFFFF_FFFF),
    .a_dout      (),
    .b_men       (queue_read_men[7]),
    .b_wen       (1'b0),
    .b_ren       (1'b1),
    .b_addr      (queue_read_addr[7]),
    .b_din       (32'd0),
    .b_bm        (32'd0),
    .b_dout      (queue_read_dout[7]),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_port   (bist_port),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fails[13])
  );
  // verilator lint_on PINCONNECTEMPTY

endmodule
