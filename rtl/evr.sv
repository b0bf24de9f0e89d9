// Event router and core balancer, block top.
module evr (
  // camera link and status stream
  input  logic        cam_clk,
  input  logic        cam_rst_n,
  input  logic        cam_valid,
  input  logic [31:0] cam_data,
  output logic        cam_ready,
  output logic        st_valid,
  output logic [31:0] st_data,
  input  logic        st_ready,

  // core clock and channels
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        ch0_valid,
  output logic [31:0] ch0_data,
  input  logic        ch0_ready,
  input  logic        ch0_ack,
  output logic        ch1_valid,
  output logic [31:0] ch1_data,
  input  logic        ch1_ready,
  input  logic        ch1_ack,
  output logic        ch2_valid,
  output logic [31:0] ch2_data,
  input  logic        ch2_ready,
  input  logic        ch2_ack,
  output logic        ch3_valid,
  output logic [31:0] ch3_data,
  input  logic        ch3_ready,
  input  logic        ch3_ack,
  output logic        ch4_valid,
  output logic [31:0] ch4_data,
  input  logic        ch4_ready,
  input  logic        ch4_ack,
  output logic        ch5_valid,
  output logic [31:0] ch5_data,
  input  logic        ch5_ready,
  input  logic        ch5_ack,
  output logic        ch6_valid,
  output logic [31:0] ch6_data,
  input  logic        ch6_ready,
  input  logic        ch6_ack,
  output logic        ch7_valid,
  output logic [31:0] ch7_data,
  input  logic        ch7_ready,
  input  logic        ch7_ack,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  scan_in,      // stitched after placement
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out,
  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail
);

  localparam int FIFO_DEPTH = 16;

  logic                        cam_stop;
  logic                        cam_logic_rst_n;
  logic                        core_stop;
  logic                        core_logic_rst_n;
  logic                        core_domain_rst_n;
  logic                        soft_reset;
  logic                        link_stop;
  logic                        link_stopped;
  logic                        link_stopped_core;

  logic                        link_push;
  logic [31:0]                 link_word;
  logic                        ingress_write_active;
  logic [$clog2(FIFO_DEPTH):0] ingress_level;
  logic                        ing_valid;
  logic [31:0]                 ing_data;
  logic                        ing_pop;
  logic                        ingress_read_active;

  logic                        st_push;
  logic [31:0]                 st_word;
  logic                        status_write_active;
  logic [$clog2(FIFO_DEPTH):0] status_level;
  logic [4:0]                  st_free_q;
  logic                        status_read_valid;
  logic [31:0]                 status_read_data;
  logic                        status_pop;
  logic                        status_read_active;

  logic [7:0]                  ch_valid;
  logic [7:0][31:0]            ch_data;
  logic [7:0]                  ch_ready;
  logic [7:0]                  ch_ack;

  logic                        bist_en;
  logic                        bist_men;
  logic                        bist_wen;
  logic                        bist_ren;
  logic                        bist_port;
  logic [8:0]                  bist_addr;
  logic                        bist_data;
  logic                        bist_check;
  logic                        bist_expect;
  logic                        bist_clear;
  logic [13:0]                 bist_fails;
  logic [15:0]                 bist_result;

  // RESETS
  // A core reset stops the camera link first: the camera domain samples the core reset pin (and the memory
  // test's request) itself, refuses words, and reports it back, and only then is the core logic reset.
  evr_reset_sync u_cam_reset (
    .clk          (cam_clk),
    .pin_rst_n    (cam_rst_n),
    .test_mode    (test_mode),
    .scan_enable  (scan_en),
    .soft_reset   (1'b0),
    .peer_stopped (1'b0),
    .stop         (cam_stop),
    .rst_n        (cam_logic_rst_n),
    // verilator lint_off PINCONNECTEMPTY
    .domain_rst_n ()
    // verilator lint_on PINCONNECTEMPTY
  );

  evr_reset_sync #(
    .WAIT_PEER (1'b1)
  ) u_core_reset (
    .clk          (core_clk),
    .pin_rst_n    (core_rst_n),
    .test_mode    (test_mode),
    .scan_enable  (scan_en),
    .soft_reset   (soft_reset),
    .peer_stopped (link_stopped_core),
    .stop         (core_stop),
    .rst_n        (core_logic_rst_n),
    .domain_rst_n (core_domain_rst_n)
  );

  evr_link_stop u_link_stop (
    .clk             (cam_clk),
    .rst_n           (cam_logic_rst_n),
    .test_mode       (test_mode),
    .core_pin_rst_n  (core_rst_n),
    .core_soft_reset (soft_reset),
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

  // CAMERA LINK AND INGRESS FIFO
  evr_link_in #(
    .DEPTH (FIFO_DEPTH)
  ) u_link_in (
    .clk         (cam_clk),
    .rst_n       (cam_logic_rst_n),
    .cam_valid   (cam_valid),
    .cam_data    (cam_data),
    .cam_ready   (cam_ready),
    .link_stop   (link_stop),
    .fifo_active (ingress_write_active),
    .fifo_level  (ingress_level),
    .fifo_push   (link_push),
    .fifo_data   (link_word)
  );

  evr_async_fifo #(
    .WIDTH (32),
    .DEPTH (FIFO_DEPTH)
  ) u_ingress (
    .write_clk    (cam_clk),
    .write_rst_n  (cam_logic_rst_n),
    .write_stop   (cam_stop),
    .write_push   (link_push),
    .write_data   (link_word),
    .write_active (ingress_write_active),
    .write_level  (ingress_level),
    .read_clk     (core_clk),
    .read_rst_n   (core_logic_rst_n),
    .read_stop    (core_stop),
    .read_pop     (ing_pop),
    .read_valid   (ing_valid),
    .read_data    (ing_data),
    .read_active  (ingress_read_active)
  );

  // STATUS FIFO AND STATUS STREAM
  evr_async_fifo #(
    .WIDTH (32),
    .DEPTH (FIFO_DEPTH)
  ) u_status (
    .write_clk    (core_clk),
    .write_rst_n  (core_logic_rst_n),
    .write_stop   (core_stop),
    .write_push   (st_push),
    .write_data   (st_word),
    .write_active (status_write_active),
    .write_level  (status_level),
    .read_clk     (cam_clk),
    .read_rst_n   (cam_logic_rst_n),
    .read_stop    (cam_stop),
    .read_pop     (status_pop),
    .read_valid   (status_read_valid),
    .read_data    (status_read_data),
    .read_active  (status_read_active)
  );

  // Free entries count every word pushed up to this edge, so the core adds only its answers in flight.
  always_ff @(posedge core_clk or negedge core_logic_rst_n) begin
    if (!core_logic_rst_n) begin
      st_free_q <= 5'd0;
    end else if (status_write_active) begin
      st_free_q <= 5'(FIFO_DEPTH) - status_level - 5'(st_push);
    end else begin
      st_free_q <= 5'd0;
    end
  end

  evr_status_out u_status_out (
    .clk         (cam_clk),
    .rst_n       (cam_logic_rst_n),
    .fifo_active (status_read_active),
    .fifo_valid  (status_read_valid),
    .fifo_data   (status_read_data),
    .fifo_pop    (status_pop),
    .st_ready    (st_ready),
    .st_valid    (st_valid),
    .st_data     (st_data)
  );

  // CHANNELS
  assign ch0_valid = ch_valid[0];
  assign ch0_data = ch_data[0];
  assign ch1_valid = ch_valid[1];
  assign ch1_data = ch_data[1];
  assign ch2_valid = ch_valid[2];
  assign ch2_data = ch_data[2];
  assign ch3_valid = ch_valid[3];
  assign ch3_data = ch_data[3];
  assign ch4_valid = ch_valid[4];
  assign ch4_data = ch_data[4];
  assign ch5_valid = ch_valid[5];
  assign ch5_data = ch_data[5];
  assign ch6_valid = ch_valid[6];
  assign ch6_data = ch_data[6];
  assign ch7_valid = ch_valid[7];
  assign ch7_data = ch_data[7];
  assign ch_ready = {ch7_ready, ch6_ready, ch5_ready, ch4_ready, ch3_ready, ch2_ready, ch1_ready, ch0_ready};
  assign ch_ack = {ch7_ack, ch6_ack, ch5_ack, ch4_ack, ch3_ack, ch2_ack, ch1_ack, ch0_ack};

  // CORE
  evr_core u_core (
    .core_clk    (core_clk),
    .rst_n       (core_logic_rst_n),
    .stop        (core_stop),
    .scan_enable (scan_en),
    .ing_valid   (ing_valid),
    .ing_data    (ing_data),
    .ing_pop     (ing_pop),
    .ing_flush   (~ingress_read_active),
    .st_push     (st_push),
    .st_word     (st_word),
    .st_free     (st_free_q),
    .st_down     (~status_write_active),
    .ch_valid    (ch_valid),
    .ch_data     (ch_data),
    .ch_ready    (ch_ready),
    .ch_ack      (ch_ack),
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
    .bist_fails  (bist_fails),
    .bist_result (bist_result)
  );

  // MEMORY TEST
  evr_bist_seq u_bist (
    .clk         (core_clk),
    .rst_n       (core_domain_rst_n),
    .test_mode   (test_mode),
    .scan_enable (scan_en),
    .bist_start  (bist_start),
    .fails       (bist_fails),
    .soft_reset  (soft_reset),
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
    .done        (bist_done),
    .fail        (bist_fail),
    .result      (bist_result)
  );

  // SCAN
  // The chains are stitched after placement, so scan_out is tied low here.
  assign scan_out = 8'd0;

endmodule
