// Reset handshake of one side of an asynchronous FIFO.
module evr_reset_handshake (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       stop,
  input  logic [1:0] peer_state,   // state of the other side, not yet synchronized
  output logic [1:0] state,
  output logic       active,       // transfers allowed at this edge
  output logic       clear         // pointers cleared at this edge
);

  // STATE CODES
  // Bit 1 is halted and bit 0 is cleared. Every step changes one bit, so the other side can read the
  // state through a plain two-flop synchronizer.
  localparam logic [1:0] RUN      = 2'b00;
  localparam logic [1:0] HALT     = 2'b10;
  localparam logic [1:0] CLEARED  = 2'b11;
  localparam logic [1:0] RELEASED = 2'b01;

  logic [1:0] peer;
  logic       peer_halted;
  logic       peer_cleared;
  logic [1:0] state_next;

  evr_sync #(
    .WIDTH (2)
  ) u_peer_sync (
    .clk (clk),
    .d   (peer_state),
    .q   (peer)
  );

  assign peer_halted = peer[1];
  assign peer_cleared = peer[0];

  // NEXT STATE
  // A side clears its pointers in HALT while it sees the other side halted. A side runs again only after
  // it is out of reset itself and has seen the other side out of reset with its pointers cleared.
  always_comb begin
    state_next = state;
    case (state)
      RUN: begin
        if (stop || peer_halted) begin
          state_next = HALT;
        end
      end
      HALT: begin
        if (peer_halted) begin
          state_next = CLEARED;
        end
      end
      CLEARED: begin
        if (!stop && peer_cleared) begin
          state_next = RELEASED;
        end
      end
      default: begin
        if (stop || peer == HALT) begin
          state_next = CLEARED;
        end else if (!peer_halted) begin
          state_next = RUN;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= HALT;
    end else begin
      state <= state_next;
    end
  end

  // OUTPUTS
  assign active = (state == RUN) && !stop && !peer_halted;
  // A side in reset goes on clearing while its view of the other side still shows it halted, though
  // the other side may be in RELEASED or RUN by then. Its pointer is zero then, so nothing moves.
  assign clear = (state == HALT) && peer_halted;

endmodule
