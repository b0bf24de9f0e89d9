// Clock gating cell of the kit as a black box, for the RTL equivalence check (formal/rtl_equiv.tcl): both
// sides instantiate it alike, so its function does not enter the comparison.
(* blackbox *)
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic SCE,
  input  logic CLK
);
endmodule
