// Formal harness of the core clock domain around the balancer's cancel paths.
// With REL11 defined it reads release 1.1's RTL, which has no cancel1: the signal is then held at 0 here, and
// only the fill_cancel0 properties and the invariants of the ingress register and the slots are checked.
module evr_core_formal
  import evr_pkg::*;
(
  input  logic        clk,
  input  logic        pin_rst_n,
  input  logic        soft_reset,
  input  logic        ing_valid,
  input  logic [31:0] ing_data,
  input  logic        ing_flush,
  input  logic [4:0]  st_free,
  input  logic        st_down,
  input  logic [7:0]  ch_ready,
  input  logic [7:0]  ch_ack
);

  // RESET
  logic stop;
  logic rst_n;

  evr_reset_sync u_reset (
    .clk          (clk),
    .pin_rst_n    (pin_rst_n),
    .test_mode    (1'b0),
    .scan_enable  (1'b0),
    .soft_reset   (soft_reset),
    .stop         (stop),
    .rst_n        (rst_n),
    .domain_rst_n ()
  );

  // CORE
  logic ing_pop;

  evr_core u_core (
    .core_clk    (clk),
    .rst_n       (rst_n),
    .stop        (stop),
    .scan_enable (1'b0),
    .ing_valid   (ing_valid),
    .ing_data    (ing_data),
    .ing_flush   (ing_flush),
    .ing_pop     (ing_pop),
    .st_push     (),
    .st_word     (),
    .st_free     (st_free),
    .st_down     (st_down),
    .ch_valid    (),
    .ch_data     (),
    .ch_ready    (ch_ready),
    .ch_ack      (ch_ack),
    .bist_en     (1'b0),
    .bist_men    (1'b0),
    .bist_wen    (1'b0),
    .bist_ren    (1'b0),
    .bist_port   (1'b0),
    .bist_addr   (9'd0),
    .bist_data   (1'b0),
    .bist_check  (1'b0),
    .bist_expect (1'b0),
    .bist_clear  (1'b0),
    .bist_fails  (),
    .bist_result (16'd0)
  );

  // INGRESS FIFO, CORE SIDE
  // The head word stays until it is popped, unless the core side is flushed by a reset of either domain.
  logic        head_valid_q;
  logic [31:0] head_data_q;
  logic        head_pop_q;

  always_ff @(posedge clk) begin
    head_valid_q <= ing_valid;
    head_data_q <= ing_data;
    head_pop_q <= ing_pop;
  end

  always_comb begin
    if (stop || !rst_n) assume (ing_flush);
    if (ing_flush) assume (!ing_valid);
`ifndef FAULT_HEAD
    if (head_valid_q && !head_pop_q && !ing_flush) assume (ing_valid && ing_data == head_data_q);
`endif
  end

  // PIPELINE VIEW
  slot_t c0;
  slot_t c1;
  slot_t c2;
  logic  advance;
  logic  load;
  logic  packet_open;
  logic  [9:0] tick;
  logic  tick_known;

  assign c0 = u_core.c0;
  assign c1 = u_core.c1;
  assign c2 = u_core.c2;
  assign advance = u_core.advance;
  assign load = u_core.u_issue.load;
  assign packet_open = u_core.u_issue.packet_open;
  assign tick = u_core.u_issue.tick;
  assign tick_known = u_core.u_issue.tick_known;

  logic c0_barrier;
  logic c1_barrier;
  logic c2_barrier;
  logic c0_remap_write;
  logic c1_remap_write;

  assign c0_barrier = c0.kind == KIND_BARRIER;
  assign c1_barrier = c1.kind == KIND_BARRIER;
  assign c2_barrier = c2.kind == KIND_BARRIER;
  assign c0_remap_write = is_command(c0, OP_REMAP_WRITE);
  assign c1_remap_write = is_command(c1, OP_REMAP_WRITE);

  // FLUSH TAGS
  // A slot is tagged when the ingress FIFO was flushed after the load of the slot ahead of it.
  logic flush_seen;
  logic c0_after_flush;
  logic c1_after_flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_seen <= 1'b0;
      c0_after_flush <= 1'b0;
      c1_after_flush <= 1'b0;
    end else begin
      if (load) begin
        flush_seen <= 1'b0;
        c0_after_flush <= flush_seen || ing_flush;
      end else if (ing_flush) begin
        flush_seen <= 1'b1;
      end
      if (advance) begin
        c1_after_flush <= c0_after_flush;
      end
    end
  end

  // BALANCER VIEW
  logic cancel1;
  logic fill_cancel0;
  logic pending;
  logic known;
  logic move_valid;
  logic need_clear;
  logic move_ready;
  logic take;
  logic balance_enable;

`ifdef REL11
  assign cancel1 = 1'b0;
`else
  assign cancel1 = u_core.u_balancer.cancel1;
`endif
  assign fill_cancel0 = u_core.u_balancer.fill_cancel0;
  assign pending = u_core.u_balancer.pending;
  assign known = u_core.u_balancer.known;
  assign move_valid = u_core.u_balancer.move_valid;
  assign need_clear = u_core.u_balancer.need_clear;
  assign move_ready = u_core.u_balancer.move_ready;
  assign take = u_core.u_balancer.take;
  assign balance_enable = u_core.u_balancer.balance_enable;

  // OTHERWISE READY MOVES
  // The flag marks a move that the signal cancelled while no later snapshot has been taken. The cover below
  // then asks for a barrier in C0 at which every term of move_ready but pending holds, with balancing on, so
  // that the move would have been applied there.
  logic cancel1_hit;
  logic fill_hit;
  logic ready_but_pending;

  assign ready_but_pending = advance && c0_barrier && balance_enable && known && move_valid && need_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cancel1_hit <= 1'b0;
      fill_hit <= 1'b0;
    end else if (advance && take) begin
      cancel1_hit <= 1'b0;
      fill_hit <= 1'b0;
    end else begin
      if (cancel1) cancel1_hit <= 1'b1;
      if (fill_cancel0) fill_hit <= 1'b1;
    end
  end

  // PROPERTIES
  // Checks start once the core logic has been reset.
  logic reset_done = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) reset_done <= 1'b1;
  end

`ifdef COVER_CANCEL1
  always_comb begin
    if (reset_done) begin
      cover (cancel1);
      cover (cancel1_hit && ready_but_pending);
    end
  end
`endif

`ifdef COVER_FILL
  always_comb begin
    if (reset_done) begin
      cover (fill_cancel0);
      cover (fill_hit && ready_but_pending);
    end
  end
`endif

`ifdef PROVE
  always_comb begin
    if (reset_done) begin
      // ingress register
      assert (!flush_seen || !packet_open);
      if (c0_barrier && !flush_seen) begin
        assert (head_valid_q && !head_data_q[31] && !head_pop_q);
        assert (tick_known && head_data_q[9:0] == tick);
      end

      // slot behind a barrier
      if (c1_barrier) assert (!c0_remap_write);
      if (c1_barrier && !c0_after_flush) assert (!packet_open);
      if (c2_barrier) assert (!c1_remap_write);
      if (c2_barrier && c0_remap_write) assert (c1_after_flush);

      // taken barriers in C1 and C2
      if (c1_barrier && c1.taken) assert (pending && !known);
      if (c2_barrier && c2.taken) assert (pending && !known);
      assert (!(c1_barrier && c1.taken && c2_barrier && c2.taken));

      // the two signals
`ifndef REL11
      assert (!cancel1);
`endif
      if (fill_cancel0) assert (c1_after_flush && !move_ready);
    end
  end
`endif

`ifdef FAULT_HEAD
  always_comb begin
    if (reset_done) assert (!cancel1);
  end
`endif

`ifdef FAULT_FILL
  always_comb begin
    if (reset_done) assert (!fill_cancel0);
  end
`endif

`ifdef FAULT_FILL_READY
  always_comb begin
    if (reset_done) assert (!(fill_hit && ready_but_pending));
  end
`endif

endmodule
