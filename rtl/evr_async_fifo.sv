// Asynchronous FIFO with Gray pointers and a reset handshake between its two sides.
module evr_async_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 16
) (
  // write side
  input  logic                   write_clk,
  input  logic                   write_rst_n,
  input  logic                   write_stop,
  input  logic                   write_push,
  input  logic [WIDTH-1:0]       write_data,
  output logic                   write_active,
  output logic [$clog2(DEPTH):0] write_level,   // words held, as seen by the write side

  // read side
  input  logic                   read_clk,
  input  logic                   read_rst_n,
  input  logic                   read_stop,
  input  logic                   read_pop,
  output logic                   read_valid,
  output logic [WIDTH-1:0]       read_data,
  output logic                   read_active
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  logic [1:0]            write_state;
  logic                  write_clear;
  logic                  write_accept;
  logic [INDEX_BITS-1:0] write_index_q;
  logic [INDEX_BITS:0]   write_binary;
  logic [INDEX_BITS:0]   write_binary_next;
  (* keep *)
  logic [INDEX_BITS:0]   write_gray_q;
  logic [INDEX_BITS:0]   write_gray_synced;

  logic [1:0]            read_state;
  logic                  read_clear;
  logic                  read_accept;
  logic [INDEX_BITS-1:0] read_index_q;
  logic [INDEX_BITS:0]   read_binary;
  logic [INDEX_BITS:0]   read_binary_next;
  (* keep *)
  logic [INDEX_BITS:0]   read_gray_q;
  logic [INDEX_BITS:0]   read_gray_synced;
  logic [INDEX_BITS:0]   read_binary_synced;

  logic [WIDTH-1:0]      storage_q [DEPTH];

  // WRITE SIDE
  evr_reset_handshake u_write_handshake (
    .clk        (write_clk),
    .rst_n      (write_rst_n),
    .stop       (write_stop),
    .peer_state (read_state),
    .state      (write_state),
    .active     (write_active),
    .clear      (write_clear)
  );

  // The binary count keeps only its index bits and takes its top bit from the Gray pointer. A binary
  // top bit would equal the Gray one, and synthesis would merge the two flops under either name.
  // A clear that changes the pointer moves several bits at once. The other side is halted then, and
  // it runs again only after it has seen this side released, which happens at least one cycle after
  // the clear. A side in reset also clears while its lagging view still shows the other side halted,
  // so it can clear when the other side is already released or running. Its pointer is zero in that
  // case, so nothing moves.
  assign write_accept = write_push & write_active;
  assign write_binary = {write_gray_q[INDEX_BITS], write_index_q};
  assign write_binary_next = write_binary + (INDEX_BITS + 1)'(write_accept);

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_index_q <= '0;
      write_gray_q <= '0;
    end else begin
      write_index_q <= write_binary_next[INDEX_BITS-1:0];
      write_gray_q <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_accept) begin
      storage_q[write_index_q] <= write_data;
    end
  end

  // fill level against the read pointer
  evr_sync #(
    .WIDTH (INDEX_BITS + 1)
  ) u_read_pointer_sync (
    .clk (write_clk),
    .d   (read_gray_q),
    .q   (read_gray_synced)
  );

  always_comb begin
    for (int i = 0; i <= INDEX_BITS; i++) begin
      read_binary_synced[i] = ^(read_gray_synced >> i);
    end
  end

  assign write_level = write_binary - read_binary_synced;

  // READ SIDE
  evr_reset_handshake u_read_handshake (
    .clk        (read_clk),
    .rst_n      (read_rst_n),
    .stop       (read_stop),
    .peer_state (write_state),
    .state      (read_state),
    .active     (read_active),
    .clear      (read_clear)
  );

  evr_sync #(
    .WIDTH (INDEX_BITS + 1)
  ) u_write_pointer_sync (
    .clk (read_clk),
    .d   (write_gray_q),
    .q   (write_gray_synced)
  );

  assign read_valid = read_active & (read_gray_q != write_gray_synced);
  assign read_accept = read_pop & read_valid;
  assign read_binary = {read_gray_q[INDEX_BITS], read_index_q};
  assign read_binary_next = read_binary + (INDEX_BITS + 1)'(read_accept);
  // The head word was written in the other clock domain before its pointer passed the synchronizer,
  // so it is stable when read here.
  assign read_data = storage_q[read_index_q];

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_index_q <= '0;
      read_gray_q <= '0;
    end else begin
      read_index_q <= read_binary_next[INDEX_BITS-1:0];
      read_gray_q <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

endmodule
