// Reset synchronizer giving a stop request ahead of the logic reset.
module evr_reset_sync #(
  parameter bit WAIT_PEER = 1'b0   // hold the logic reset until the other domain has stopped
) (
  input  logic clk,
  input  logic pin_rst_n,
  input  logic test_mode,
  input  logic scan_enable,
  input  logic soft_reset,
  input  logic peer_stopped,      // the other domain refuses transfers for this request, synchronized here
  output logic stop,
  output logic rst_n,
  output logic domain_rst_n       // pin reset alone, without the soft request
);

  (* keep *)
  logic pin_meta_q;
  logic pin_sync_q;
  logic request;
  logic stop_q;
  logic hold_q;
  logic soft_stop_q;
  logic soft_hold_q;
  logic peer_ready;
  logic peer_linger;

  // PIN SAMPLING
  // The pin is sampled on assertion as well as on release, so no flop here has an asynchronous clear.
  always_ff @(posedge clk) begin
    pin_meta_q <= pin_rst_n;
    pin_sync_q <= pin_meta_q;
  end

  // PEER ACKNOWLEDGE
  // With WAIT_PEER the logic reset begins only once the other domain reports that it refuses transfers,
  // and stop falls only after that report has gone again, so that the next request never meets an
  // acknowledge left over from the last one. While stop stays high the FIFO handshake keeps the other
  // side halted, so an acknowledge seen then still means that the other side refuses transfers.
  assign peer_ready = WAIT_PEER ? peer_stopped : 1'b1;
  assign peer_linger = WAIT_PEER ? peer_stopped : 1'b0;

  // STOP AND HOLD
  // Stop rises at least one cycle before the logic reset and falls at least one cycle after it, so every
  // port and macro is idle on both sides of the reset.
  assign request = ~pin_sync_q | soft_reset;

  always_ff @(posedge clk) begin
    stop_q <= request | hold_q | (stop_q & peer_linger);
    hold_q <= request & stop_q & (peer_ready | hold_q);
  end

  // SOFT REQUEST IN TEST MODE
  always_ff @(posedge clk) begin
    soft_stop_q <= soft_reset | soft_hold_q | (soft_stop_q & peer_linger);
    soft_hold_q <= soft_reset & soft_stop_q & (peer_ready | soft_hold_q);
  end

  // OUTPUTS
  // In test mode the pin drives the reset directly. The soft request still applies for the memory
  // test, except during scan shift, when the reset must follow the pin alone.
  assign stop = test_mode ? (~pin_rst_n | soft_stop_q) : stop_q;
  assign rst_n = test_mode ? (pin_rst_n & ~(soft_hold_q & ~scan_enable)) : ~hold_q;
  assign domain_rst_n = test_mode ? pin_rst_n : pin_sync_q;

endmodule
