`timescale 1ns/1ps

module evr_crossing_checks #(
  parameter int    WIDTH = 1,
  parameter string NAME = "crossing"
) (
  input logic             clk,      // source clock of the register
  input logic             rst_n,
  input logic             start,    // checks begin one edge after start is seen high
  input logic             jump,     // the edge may move several bits
  input logic [WIDTH-1:0] value     // register that feeds a synchronizer
);

  import evr_tb_pkg::*;

  bit               armed;
  logic [WIDTH-1:0] previous;
  logic             previous_jump;

  // ONE-BIT STEPS
  // Each edge judges the step made at the edge before it, so that both values were sampled at
  // source edges. The reset sets armed low at once, so an asynchronous reset is never judged.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else begin
      if (armed && $isunknown(value)) begin
        fail($sformatf("%m: %s is %b after the reset release", NAME, value));
        $error("%s is unknown after the reset release", NAME);
      end else if (armed && !previous_jump && $countones(previous ^ value) > 1) begin
        fail($sformatf("%m: %s stepped from %b to %b in one edge", NAME, previous, value));
        $error("%s changed %0d bits in one edge", NAME, $countones(previous ^ value));
      end
      armed <= armed || start === 1'b1;
      previous <= value;
      previous_jump <= jump;
    end
  end

endmodule

// POINTERS
// A clear moves several pointer bits in one edge, while the other side is halted, so that edge is
// not judged. The pointer holds no reset, so its checks begin at the first clear.
bind evr_async_fifo evr_crossing_checks #(
  .WIDTH ($bits(write_gray_q)),
  .NAME  ("write_gray_q")
) u_write_pointer_check (
  .clk   (write_clk),
  .rst_n (write_rst_n),
  .start (write_clear),
  .jump  (write_clear),
  .value (write_gray_q)
);

bind evr_async_fifo evr_crossing_checks #(
  .WIDTH ($bits(read_gray_q)),
  .NAME  ("read_gray_q")
) u_read_pointer_check (
  .clk   (read_clk),
  .rst_n (read_rst_n),
  .start (read_clear),
  .jump  (read_clear),
  .value (read_gray_q)
);

// HANDSHAKE STATES
bind evr_reset_handshake evr_crossing_checks #(
  .WIDTH (2),
  .NAME  ("state")
) u_state_check (
  .clk   (clk),
  .rst_n (rst_n),
  .start (1'b1),
  .jump  (1'b0),
  .value (state)
);

// CAMERA LINK BEFORE THE CORE LOGIC RESET
// No word may be taken at the camera link while the core logic is in reset. At a rising edge the handshake
// still shows the values from before the edge. In test mode core_rst_n reaches the core flops at once through the
// bypass, so a pin reset there is left out, while the memory test's soft reset is still checked.
module evr_link_order_check (
  input logic cam_clk,
  input logic cam_valid,
  input logic cam_ready,
  input logic core_rst_n,
  input logic test_mode,
  input logic core_logic_rst_n
);

  import evr_tb_pkg::*;

  always @(posedge cam_clk) begin
    if (core_logic_rst_n === 1'b0 && cam_valid === 1'b1 && cam_ready === 1'b1 &&
        !(test_mode === 1'b1 && core_rst_n === 1'b0)) begin
      fail("the camera link took a word while the core logic was in reset");
    end
  end

endmodule

bind evr evr_link_order_check u_link_order_check (
  .cam_clk          (cam_clk),
  .cam_valid        (cam_valid),
  .cam_ready        (cam_ready),
  .core_rst_n       (core_rst_n),
  .test_mode        (test_mode),
  .core_logic_rst_n (core_logic_rst_n)
);
