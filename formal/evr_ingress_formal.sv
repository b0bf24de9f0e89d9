// Formal harness of the ingress FIFO as the core side sees it, with both resets and unrelated clocks.
module evr_ingress_formal #(
  parameter int DEPTH = 4
) (
  input  logic        cam_clk,
  input  logic        core_clk,
  input  logic        cam_pin_rst_n,
  input  logic        core_pin_rst_n,
  input  logic        cam_valid,
  input  logic [31:0] cam_data,
  input  logic        read_pop
);

  // RESETS
  logic cam_stop;
  logic cam_rst_n;
  logic core_stop;
  logic core_rst_n;
  logic link_stop;
  logic link_stopped;
  logic link_stopped_core;

  evr_reset_sync u_cam_reset (
    .clk          (cam_clk),
    .pin_rst_n    (cam_pin_rst_n),
    .test_mode    (1'b0),
    .scan_enable  (1'b0),
    .soft_reset   (1'b0),
    .peer_stopped (1'b0),
    .stop         (cam_stop),
    .rst_n        (cam_rst_n),
    .domain_rst_n ()
  );

  evr_reset_sync #(
    .WAIT_PEER (1'b1)
  ) u_core_reset (
    .clk          (core_clk),
    .pin_rst_n    (core_pin_rst_n),
    .test_mode    (1'b0),
    .scan_enable  (1'b0),
    .soft_reset   (1'b0),
    .peer_stopped (link_stopped_core),
    .stop         (core_stop),
    .rst_n        (core_rst_n),
    .domain_rst_n ()
  );

  evr_link_stop u_link_stop (
    .clk             (cam_clk),
    .rst_n           (cam_rst_n),
    .test_mode       (1'b0),
    .core_pin_rst_n  (core_pin_rst_n),
    .core_soft_reset (1'b0),
    .link_stop       (link_stop),
    .stopped         (link_stopped)
  );

  evr_sync #(
    .WIDTH (1)
  ) u_link_stopped_sync (
    .clk (core_clk),
    .d   (link_stopped),
    .q   (link_stopped_core)
  );

  // CLOCKS
  // Each clock has at most two rising edges between two rising edges of the other (115 MHz against 100 MHz
  // leaves one or two).
  (* gclk *) logic step;
  logic       cam_clk_q;
  logic       core_clk_q;
  logic       cam_rise;
  logic       core_rise;
  logic [1:0] core_rises_since_cam = 2'd0;
  logic [1:0] cam_rises_since_core = 2'd0;

  assign cam_rise = cam_clk && !cam_clk_q;
  assign core_rise = core_clk && !core_clk_q;

  always_ff @(posedge step) begin
    cam_clk_q <= cam_clk;
    core_clk_q <= core_clk;
    if (cam_rise) core_rises_since_cam <= {1'b0, core_rise};
    else if (core_rise && core_rises_since_cam != 2'd3) core_rises_since_cam <= core_rises_since_cam + 2'd1;
    if (core_rise) cam_rises_since_core <= {1'b0, cam_rise};
    else if (cam_rise && cam_rises_since_core != 2'd3) cam_rises_since_core <= cam_rises_since_core + 2'd1;
  end

  always_comb begin
    assume (core_rises_since_cam != 2'd3);
    assume (cam_rises_since_core != 2'd3);
  end

  // A reset pin, once seen low, stays low for eight cycles of its own clock.
  logic [3:0] cam_low_edges = 4'd0;
  logic [3:0] core_low_edges = 4'd0;

  always_ff @(posedge cam_clk) begin
    if (cam_pin_rst_n) cam_low_edges <= 4'd0;
    else if (cam_low_edges != 4'd8) cam_low_edges <= cam_low_edges + 4'd1;
  end

  always_ff @(posedge core_clk) begin
    if (core_pin_rst_n) core_low_edges <= 4'd0;
    else if (core_low_edges != 4'd8) core_low_edges <= core_low_edges + 4'd1;
  end

  always_comb begin
    if (cam_low_edges != 4'd0 && cam_low_edges != 4'd8) assume (!cam_pin_rst_n);
    if (core_low_edges != 4'd0 && core_low_edges != 4'd8) assume (!core_pin_rst_n);
  end

  // DATA
  // The FIFO moves words without looking at them, so two data bits are enough to see a word overwritten.
`ifdef NARROW_DATA
  always_comb assume (cam_data[31:2] == 30'd0);
`endif

  // LINK AND FIFO
  logic                    link_push;
  logic [31:0]             link_word;
  logic                    write_active;
  logic [$clog2(DEPTH):0]  write_level;
  logic                    read_valid;
  logic [31:0]             read_data;
  logic                    read_active;

  evr_link_in #(
    .DEPTH (DEPTH)
  ) u_link_in (
    .clk         (cam_clk),
    .rst_n       (cam_rst_n),
    .cam_valid   (cam_valid),
    .cam_data    (cam_data),
    .cam_ready   (),
    .link_stop   (link_stop),
    .fifo_active (write_active),
`ifdef FAULT_LEVEL
    .fifo_level  (write_level == '0 ? write_level : write_level - 1'b1),
`else
    .fifo_level  (write_level),
`endif
    .fifo_push   (link_push),
    .fifo_data   (link_word)
  );

  evr_async_fifo #(
    .WIDTH (32),
    .DEPTH (DEPTH)
  ) u_ingress (
    .write_clk    (cam_clk),
    .write_rst_n  (cam_rst_n),
    .write_stop   (cam_stop),
    .write_push   (link_push),
    .write_data   (link_word),
    .write_active (write_active),
    .write_level  (write_level),
    .read_clk     (core_clk),
    .read_rst_n   (core_rst_n),
    .read_stop    (core_stop),
    .read_pop     (read_pop),
    .read_valid   (read_valid),
    .read_data    (read_data),
    .read_active  (read_active)
  );

  // POWER-UP
  // Checks start after both logic resets have been low together for three edges of each clock, which flushes
  // every synchronizer with the reset states of the other side.
  logic [1:0] cam_edges = 2'd0;
  logic [1:0] core_edges = 2'd0;
  logic       both_reset;
  logic       powered = 1'b0;

  assign both_reset = !cam_rst_n && !core_rst_n;

  always_ff @(posedge cam_clk) begin
    if (!both_reset) cam_edges <= 2'd0;
    else if (cam_edges != 2'd3) cam_edges <= cam_edges + 2'd1;
  end

  always_ff @(posedge core_clk) begin
    if (!both_reset) core_edges <= 2'd0;
    else if (core_edges != 2'd3) core_edges <= core_edges + 2'd1;
  end

  always_ff @(posedge core_clk) begin
    if (cam_edges == 2'd3 && core_edges == 2'd3) powered <= 1'b1;
  end

  // CORE SIDE RULES
  logic        head_valid_q;
  logic [31:0] head_data_q;
  logic        head_pop_q;
  logic        checking;

  assign checking = powered;

  always_ff @(posedge core_clk) begin
    head_valid_q <= read_valid;
    head_data_q <= read_data;
    head_pop_q <= read_pop;
    if (checking) begin
      if (core_stop || !core_rst_n) assert (!read_active);
      if (!read_active) assert (!read_valid);
      if (head_valid_q && !head_pop_q && read_active) assert (read_valid && read_data == head_data_q);
    end
  end

endmodule
