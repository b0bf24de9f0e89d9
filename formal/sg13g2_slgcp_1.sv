// Clock gating cell of the kit as an open gate, for the single-clock formal model.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic SCE,
  input  logic CLK
);

  // verilator lint_off UNUSEDSIGNAL
  logic unused;
  // verilator lint_on UNUSEDSIGNAL

  assign unused = GATE | SCE;
  assign GCLK = CLK;

endmodule
