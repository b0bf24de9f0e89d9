// Camera link register and ready flag in front of the ingress FIFO.
module evr_link_in #(
  parameter int DEPTH = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   cam_valid,
  input  logic [31:0]            cam_data,
  output logic                   cam_ready,
  input  logic                   link_stop,    // a core reset is on its way: refuse words
  input  logic                   fifo_active,
  input  logic [$clog2(DEPTH):0] fifo_level,
  output logic                   fifo_push,
  output logic [31:0]            fifo_data
);

  localparam int SUM_BITS = $clog2(DEPTH) + 2;

  logic                valid_q;
  logic                offered_q;   // cam_ready was high at the edge that loaded the link register
  logic [31:0]         data_q;
  logic                ready_q;
  logic [SUM_BITS-1:0] claimed;

  // LINK REGISTER
  // The link pins go straight into flops. Whether the word was taken is known from the ready flag
  // of that edge, so no gate sits between a pin and its flop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      offered_q <= 1'b0;
    end else begin
      valid_q <= cam_valid;
      offered_q <= ready_q;
    end
  end

  always_ff @(posedge clk) begin
    data_q <= cam_data;
  end

  assign fifo_push = valid_q & offered_q;
  assign fifo_data = data_q;

  // READY FLAG
  // Ready for the next edge needs room for the word in the link register and for one more word
  // taken at the edge now ahead, because the pin is not looked at before the flop. A core reset on its
  // way drops the flag before the core logic is reset.
  assign claimed = SUM_BITS'(fifo_level) + SUM_BITS'(fifo_push) + SUM_BITS'(ready_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= fifo_active & ~link_stop & (claimed < SUM_BITS'(DEPTH));
    end
  end

  assign cam_ready = ready_q;

endmodule
