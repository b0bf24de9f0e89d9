// Camera side of a core reset: stops the camera link before the core logic is reset.
module evr_link_stop (
  input  logic clk,                 // cam_clk
  input  logic rst_n,               // camera logic reset
  input  logic test_mode,
  input  logic core_pin_rst_n,      // core reset pin, asynchronous here
  input  logic core_soft_reset,     // memory test request of the core domain, from a core_clk flop
  output logic link_stop,           // refuse camera words from the next edge on
  output logic stopped              // to the core domain: the link refuses words for its request
);

  logic pin_sync;
  logic soft_sync;
  logic request;
  logic stopped_n_q;

  // The core reset pin and the memory test request each pass a two-flop synchronizer of this domain, so
  // cam_ready falls without waiting for the core domain. In test mode the pin reaches the core flops
  // directly and only the memory test request is ordered.
  evr_sync #(
    .WIDTH (1)
  ) u_pin_sync (
    .clk (clk),
    .d   (core_pin_rst_n),
    .q   (pin_sync)
  );

  evr_sync #(
    .WIDTH (1)
  ) u_soft_sync (
    .clk (clk),
    .d   (core_soft_reset),
    .q   (soft_sync)
  );

  assign request = (~pin_sync & ~test_mode) | soft_sync;
  assign link_stop = request;

  // The acknowledge rises at the edge at which the link register last takes a word, since the ready flag
  // falls at the same edge. A camera domain in reset refuses every word, so it acknowledges at once, also
  // with its clock stopped. The flop keeps the inverse so that its reset gives the acknowledge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stopped_n_q <= 1'b0;
    end else begin
      stopped_n_q <= ~request;
    end
  end

  assign stopped = ~stopped_n_q;

endmodule
