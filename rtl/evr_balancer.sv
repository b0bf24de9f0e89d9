// Barrier acknowledges, snapshot of the hottest region and core loads, and the move to the least-loaded core.
module evr_balancer (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_enable,
  input  logic            advance,
  input  logic            balance_enable,   // CONTROL.balance_enable as seen by the C0 slot

  // C0
  input  logic            c0_barrier,
  input  logic            c0_remap_write,
  input  logic [7:0]      c0_region,
  output logic            apply,            // the C0 barrier writes the move into the remap table
  output logic [7:0]      move_region,
  output logic [2:0]      move_core,
  output logic            take,
  output logic            skip,
  output logic            cancel0,
  input  logic [7:0]      ack_clear,        // ACK_STATE write in C0

  // C2
  input  logic            c2_taken,
  input  logic            hot_movable,      // the hot region exists and no host write blocked it
  input  logic [7:0]      hot_region,

  // C6 and C7
  input  logic            retire_barrier,
  input  logic            retire_taken,
  input  logic [7:0]      event_grant,
  input  logic            marker_written,
  output logic [2:0]      least_loaded,

  // Channels
  input  logic [7:0]      ch_ack,
  input  logic [7:0]      marker_handed,
  output logic [7:0]      stray,
  output logic [7:0]      outstanding_any,
  output logic            snapshot_pending,
  output logic            move_ready
);

  // ACKNOWLEDGE INPUTS
  // Acknowledges and hand-overs are both taken one cycle late, so an acknowledge still meets the count from before
  // the hand-over of its own edge.
  logic [7:0] ack_registered;
  logic [7:0] handed_registered;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_registered <= '0;
      handed_registered <= '0;
    end else begin
      ack_registered <= ch_ack;
      handed_registered <= marker_handed;
    end
  end

  // MARKER COUNTS
  logic [7:0][7:0] outstanding;
  logic [7:0][8:0] queued;
  logic [7:0][9:0] need;
  logic [3:0]      in_flight;
  logic [7:0]      ack_valid;

  always_comb begin
    for (int core = 0; core < 8; core++) begin
      outstanding_any[core] = outstanding[core] != 8'd0;
    end
  end

  assign ack_valid = ack_registered & outstanding_any;
  assign stray = ack_registered & ~outstanding_any;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= 4'd0;
    end else begin
      in_flight <= in_flight + {3'd0, advance && c0_barrier} - {3'd0, marker_written};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
      queued <= '0;
    end else begin
      for (int core = 0; core < 8; core++) begin
        logic [7:0] remaining;
        remaining = ack_clear[core] ? 8'd0 : outstanding[core] - {7'd0, ack_valid[core]};
        if (remaining != 8'hFF) begin
          outstanding[core] <= remaining + {7'd0, handed_registered[core]};
        end else begin
          outstanding[core] <= remaining;
        end
        queued[core] <= queued[core] + {8'd0, marker_written} - {8'd0, handed_registered[core]};
      end
    end
  end

  // SNAPSHOT STATE
  logic       pending;
  logic       known;
  logic       move_valid;
  logic       need_clear;
  logic       release_ready;
  logic       release_empty;
  logic       fill_cancel0;
  logic       own_cancel0;
  logic       pending_after;

  assign need_clear = need == '0;
  assign move_ready = pending && known && move_valid && need_clear;
  assign release_empty = pending && known && !move_valid && need_clear;
  assign snapshot_pending = pending;

  // A ready move is dropped without a count when balancing is off at its barrier.
  assign release_ready = c0_barrier && move_ready;
  assign apply = release_ready && balance_enable;

  // A remap write to the pending region cancels the move. A write that passed C0 before the barrier ahead of it
  // had its hot region is checked when that region is known.
  assign own_cancel0 = c0_remap_write && pending && known && move_valid && c0_region == move_region;
  assign fill_cancel0 = advance && c2_taken && hot_movable && c0_remap_write && c0_region == hot_region;
  assign cancel0 = own_cancel0 || fill_cancel0;

  assign pending_after = pending && !release_ready && !release_empty && !cancel0;
  assign take = c0_barrier && balance_enable && !pending_after;
  assign skip = c0_barrier && balance_enable && pending_after;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      known <= 1'b0;
      move_valid <= 1'b0;
    end else if (advance && take) begin
      pending <= 1'b1;
      known <= 1'b0;
      move_valid <= 1'b0;
    end else begin
      if ((advance && (release_ready || cancel0)) || release_empty) begin
        pending <= 1'b0;
      end
      if (advance && c2_taken) begin
        known <= 1'b1;
        move_valid <= hot_movable;
      end
    end
  end

  // NEED COUNTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      need <= '0;
    end else begin
      for (int core = 0; core < 8; core++) begin
        if (advance && take) begin
          logic [7:0] outstanding_kept;
          outstanding_kept = ack_clear[core] ? 8'd0 : outstanding[core] - {7'd0, ack_valid[core]};
          need[core] <= {6'd0, in_flight} + 10'd1 + {1'b0, queued[core]} + {2'b00, outstanding_kept};
        end else if (ack_clear[core] && need[core] > {2'b00, outstanding[core]}) begin
          need[core] <= need[core] - {2'b00, outstanding[core]};
        end else if (ack_clear[core]) begin
          need[core] <= 10'd0;
        end else if (ack_valid[core] && need[core] != 10'd0) begin
          need[core] <= need[core] - 10'd1;
        end
      end
    end
  end

  // MOVE
  logic snapshot_clk;

  evr_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      ((advance && c2_taken) || retire_taken),
    .scan_enable (scan_enable),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      move_region <= 8'd0;
      move_core <= 3'd0;
    end else begin
      if (advance && c2_taken) begin
        move_region <= hot_region;
      end
      if (retire_taken) begin
        move_core <= least_loaded;
      end
    end
  end

  // CORE LOADS
  logic [7:0][15:0] loads;

  for (genvar core = 0; core < 8; core++) begin : gen_load
    logic        load_clk;
    logic [15:0] load;

    assign loads[core] = load;

    evr_clock_gate u_load_gate (
      .clk         (clk),
      .enable      (event_grant[core] || retire_barrier),
      .scan_enable (scan_enable),
      .gated_clk   (load_clk)
    );

    always_ff @(posedge load_clk or negedge rst_n) begin
      if (!rst_n) begin
        load <= 16'd0;
      end else if (retire_barrier) begin
        load <= 16'd0;
      end else if (load != 16'hFFFF) begin
        load <= load + 16'd1;
      end
    end
  end

  // LEAST-LOADED CORE
  // A pairwise tree keeps the lower index on a tie.
  logic [3:0][15:0] level1_load;
  logic [3:0][2:0]  level1_core;
  logic [1:0][15:0] level2_load;
  logic [1:0][2:0]  level2_core;

  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      if (loads[2 * pair + 1] < loads[2 * pair]) begin
        level1_load[pair] = loads[2 * pair + 1];
        level1_core[pair] = {2'(pair), 1'b1};
      end else begin
        level1_load[pair] = loads[2 * pair];
        level1_core[pair] = {2'(pair), 1'b0};
      end
    end
    for (int pair = 0; pair < 2; pair++) begin
      if (level1_load[2 * pair + 1] < level1_load[2 * pair]) begin
        level2_load[pair] = level1_load[2 * pair + 1];
        level2_core[pair] = level1_core[2 * pair + 1];
      end else begin
        level2_load[pair] = level1_load[2 * pair];
        level2_core[pair] = level1_core[2 * pair];
      end
    end
    if (level2_load[1] < level2_load[0]) begin
      least_loaded = level2_core[1];
    end else begin
      least_loaded = level2_core[0];
    end
  end

endmodule
