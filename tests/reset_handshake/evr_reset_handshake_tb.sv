`timescale 1ns/1ps

module evr_reset_handshake_tb;

  localparam int DEPTH = 16;
  localparam int OFFSETS = 7;
  localparam int PHASES = 20;
  localparam int LATE_PHASES = 80;
  localparam logic [1:0] RUN = 2'b00;
  localparam logic [1:0] HALT = 2'b10;
  localparam logic [1:0] CLEARED = 2'b11;
  localparam logic [1:0] RELEASED = 2'b01;

  // CLOCKS AND RESET PINS
  logic cam_clk = 1'b0;
  logic core_clk = 1'b0;
  logic cam_rst_n = 1'b0;
  logic core_rst_n = 1'b0;

  always #5.0 cam_clk = ~cam_clk;

  // The core clock starts 0.25 ns late. With periods of 10 ns and 8.696 ns no edge of one clock then
  // meets an edge of the other, so no flop samples a state in the time step in which it changes.
  initial begin
    #0.25;
    forever #4.348 core_clk = ~core_clk;
  end

  // CORE PIN SKEW
  // The input bound lets core_rst_n reach one of its two synchronizers up to 8 ns after the other. A positive
  // skew delays it at the core, a negative one at the camera. The pin changes at a falling core_clk edge, so
  // 6 ns late at the core moves its sample there by one cycle. The logic reset can then follow stop by a
  // single edge, which is the only way a core side still steps from RELEASED to HALT.
  realtime core_pin_skew = 0.0;
  logic    core_pin_at_core = 1'b0;
  logic    core_pin_at_cam = 1'b0;

  always @(core_rst_n) begin
    core_pin_at_core <= #(core_pin_skew > 0.0 ? core_pin_skew : 0.0) core_rst_n;
    core_pin_at_cam <= #(core_pin_skew < 0.0 ? -core_pin_skew : 0.0) core_rst_n;
  end

  // RESETS AND FIFOS AS IN THE BLOCK
  logic        cam_stop;
  logic        cam_logic_rst_n;
  logic        core_stop;
  logic        core_logic_rst_n;
  logic        link_stop;
  logic        link_stopped;
  logic        link_stopped_core;

  logic        ingress_push = 1'b0;
  logic [31:0] ingress_data = '0;
  logic        ingress_write_active;
  logic [4:0]  ingress_level;
  logic        ingress_pop = 1'b0;
  logic        ingress_read_valid;
  logic [31:0] ingress_read_data;
  logic        ingress_read_active;

  logic        status_push = 1'b0;
  logic [31:0] status_data = '0;
  logic        status_write_active;
  logic [4:0]  status_level;
  logic        status_pop = 1'b0;
  logic        status_read_valid;
  logic [31:0] status_read_data;
  logic        status_read_active;

  evr_reset_sync u_cam_reset (
    .clk          (cam_clk),
    .pin_rst_n    (cam_rst_n),
    .test_mode    (1'b0),
    .scan_enable  (1'b0),
    .soft_reset   (1'b0),
    .peer_stopped (1'b0),
    .stop         (cam_stop),
    .rst_n        (cam_logic_rst_n),
    .domain_rst_n ()
  );

  evr_reset_sync #(
    .WAIT_PEER (1'b1)
  ) u_core_reset (
    .clk          (core_clk),
    .pin_rst_n    (core_pin_at_core),
    .test_mode    (1'b0),
    .scan_enable  (1'b0),
    .soft_reset   (1'b0),
    .peer_stopped (link_stopped_core),
    .stop         (core_stop),
    .rst_n        (core_logic_rst_n),
    .domain_rst_n ()
  );

  evr_link_stop u_link_stop (
    .clk             (cam_clk),
    .rst_n           (cam_logic_rst_n),
    .test_mode       (1'b0),
    .core_pin_rst_n  (core_pin_at_cam),
    .core_soft_reset (1'b0),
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

  evr_async_fifo #(
    .WIDTH (32),
    .DEPTH (DEPTH)
  ) u_ingress (
    .write_clk    (cam_clk),
    .write_rst_n  (cam_logic_rst_n),
    .write_stop   (cam_stop),
    .write_push   (ingress_push),
    .write_data   (ingress_data),
    .write_active (ingress_write_active),
    .write_level  (ingress_level),
    .read_clk     (core_clk),
    .read_rst_n   (core_logic_rst_n),
    .read_stop    (core_stop),
    .read_pop     (ingress_pop),
    .read_valid   (ingress_read_valid),
    .read_data    (ingress_read_data),
    .read_active  (ingress_read_active)
  );

  evr_async_fifo #(
    .WIDTH (32),
    .DEPTH (DEPTH)
  ) u_status (
    .write_clk    (core_clk),
    .write_rst_n  (core_logic_rst_n),
    .write_stop   (core_stop),
    .write_push   (status_push),
    .write_data   (status_data),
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

  // SIDES
  // Side 2 * fifo is the write side and 2 * fifo + 1 the read side, and the peer of side s is s ^ 1.
  // Sides 0 and 3 run on cam_clk, sides 1 and 2 on core_clk.
  logic [3:0]      side_clk;
  logic [3:0]      side_stop;
  logic [3:0]      side_rst_n;
  logic [3:0][1:0] side_state;
  logic [3:0][1:0] side_meta;      // first synchronizer stage
  logic [3:0][1:0] side_view;      // the peer's state as the handshake sees it
  logic [3:0]      side_active;
  logic [3:0]      side_clear;
  logic [3:0][8:0] side_pointer;   // Gray pointer and index
  logic [3:0]      side_request;
  logic [3:0]      side_accept;

  assign side_clk = {cam_clk, core_clk, core_clk, cam_clk};
  assign side_stop = {cam_stop, core_stop, core_stop, cam_stop};
  assign side_rst_n = {cam_logic_rst_n, core_logic_rst_n, core_logic_rst_n, cam_logic_rst_n};

  assign side_state[0] = u_ingress.u_write_handshake.state;
  assign side_state[1] = u_ingress.u_read_handshake.state;
  assign side_state[2] = u_status.u_write_handshake.state;
  assign side_state[3] = u_status.u_read_handshake.state;
  assign side_meta[0] = u_ingress.u_write_handshake.u_peer_sync.meta_q;
  assign side_meta[1] = u_ingress.u_read_handshake.u_peer_sync.meta_q;
  assign side_meta[2] = u_status.u_write_handshake.u_peer_sync.meta_q;
  assign side_meta[3] = u_status.u_read_handshake.u_peer_sync.meta_q;
  assign side_view[0] = u_ingress.u_write_handshake.peer;
  assign side_view[1] = u_ingress.u_read_handshake.peer;
  assign side_view[2] = u_status.u_write_handshake.peer;
  assign side_view[3] = u_status.u_read_handshake.peer;
  assign side_pointer[0] = {u_ingress.write_gray_q, u_ingress.write_index_q};
  assign side_pointer[1] = {u_ingress.read_gray_q, u_ingress.read_index_q};
  assign side_pointer[2] = {u_status.write_gray_q, u_status.write_index_q};
  assign side_pointer[3] = {u_status.read_gray_q, u_status.read_index_q};
  assign side_active = {status_read_active, status_write_active, ingress_read_active, ingress_write_active};
  assign side_clear = {u_status.read_clear, u_status.write_clear, u_ingress.read_clear, u_ingress.write_clear};
  assign side_request = {status_pop, status_push, ingress_pop, ingress_push};
  assign side_accept = side_request & {status_read_valid, status_write_active, ingress_read_valid, ingress_write_active};

  logic [1:0]       fifo_read_valid;
  logic [1:0][31:0] fifo_read_data;

  assign fifo_read_valid = {status_read_valid, ingress_read_valid};
  assign fifo_read_data = {status_read_data, ingress_read_data};

  string side_name [4] = '{"ingress write side", "ingress read side", "status write side", "status read side"};

  // ERRORS
  int    errors = 0;
  string first_error = "";
  string run_name = "power-up";

  task automatic error(string text);
    if (errors < 20) $display("ERROR %s: %s", run_name, text);
    if (errors == 0) first_error = {run_name, ": ", text};
    errors++;
  endtask

  function automatic string state_name(logic [1:0] code);
    case (code)
      RUN: return "RUN";
      HALT: return "HALT";
      CLEARED: return "CLEARED";
      RELEASED: return "RELEASED";
      default: return $sformatf("%b", code);
    endcase
  endfunction

  // GLITCH
  // The glitch goes into the first synchronizer stage at the edge that samples the peer's step from
  // RELEASED to HALT, as a metastable stage settling to 00 or 11 would leave it. The force is released
  // at once, so the stage keeps the value until its next edge and the handshake sees it for exactly
  // one cycle. HALT as the glitch code means no glitch.
  logic [1:0] glitch_code = HALT;
  bit         arming = 1'b0;
  bit [3:0]   armed = '0;
  int         window [4] = '{0, 0, 0, 0};
  bit [3:0]   halted_since = '0;
  logic [1:0] glitch_state [4];
  int         covered [4][4][4];    // side, glitch code, state in the glitch cycle
  int         steps = 0;
  int         glitches = 0;

  task automatic deposit_glitch(int side);
    case (side)
      0: begin
        force u_ingress.u_write_handshake.u_peer_sync.meta_q = glitch_code;
        release u_ingress.u_write_handshake.u_peer_sync.meta_q;
      end
      1: begin
        force u_ingress.u_read_handshake.u_peer_sync.meta_q = glitch_code;
        release u_ingress.u_read_handshake.u_peer_sync.meta_q;
      end
      2: begin
        force u_status.u_write_handshake.u_peer_sync.meta_q = glitch_code;
        release u_status.u_write_handshake.u_peer_sync.meta_q;
      end
      default: begin
        force u_status.u_read_handshake.u_peer_sync.meta_q = glitch_code;
        release u_status.u_read_handshake.u_peer_sync.meta_q;
      end
    endcase
  endtask

  // TRAFFIC AND SCOREBOARD
  // Words carry their write count. A clear on either side empties the FIFO, so every word written
  // before it is dropped, and each word read must be the next one written after the last clear.
  bit          checking = 1'b0;
  bit          writing = 1'b0;
  bit          reading = 1'b0;
  int unsigned written [2] = '{0, 0};
  int unsigned expected [2] = '{0, 0};
  int unsigned moved [2] = '{0, 0};
  int          clears [4] = '{0, 0, 0, 0};
  int          idle_clears = 0;
  bit [1:0]    holding = '0;
  bit [1:0]    hold_halted = '0;
  bit [1:0]    written_in_hold = '0;
  logic [31:0] held_data [2];

  // Readers take three words in four cycles, so the FIFOs fill.
  int unsigned cam_cycles = 0;
  int unsigned core_cycles = 0;

  always @(negedge cam_clk) begin
    cam_cycles++;
    ingress_push = writing && ingress_level < 5'(DEPTH);
    ingress_data = written[0];
    status_pop = reading && cam_cycles % 4 != 0;
  end

  always @(negedge core_clk) begin
    core_cycles++;
    status_push = writing && status_level < 5'(DEPTH);
    status_data = written[1];
    ingress_pop = reading && core_cycles % 4 != 0;
  end

  // CAMERA LINK READY
  // The ready flag of evr_link_in without its room term, which can only lower it. No word may be taken at
  // the camera link while the core logic is in reset.
  logic link_ready_q = 1'b0;
  int   link_edges_in_core_reset = 0;

  always @(posedge cam_clk) begin
    if (checking && link_ready_q && cam_logic_rst_n === 1'b1 && core_logic_rst_n !== 1'b1) begin
      error("the camera link was ready while the core logic was in reset");
    end
    if (checking && core_logic_rst_n !== 1'b1) link_edges_in_core_reset++;
    if (cam_logic_rst_n !== 1'b1) link_ready_q <= 1'b0;
    else link_ready_q <= ingress_write_active & ~link_stop;
  end

  // CHECKS AT EACH EDGE OF A SIDE
  for (genvar s = 0; s < 4; s++) begin : g_side
    localparam int FIFO = s / 2;
    localparam int PEER = s ^ 1;
    localparam bit READER = s % 2;

    logic [1:0] state_before;

    always @(posedge side_clk[s]) begin
      state_before = side_state[s];

      if (checking) begin
        // own reset
        if (side_accept[s] && (side_stop[s] !== 1'b0 || side_rst_n[s] !== 1'b1)) begin
          error($sformatf("%s moved a word while its domain is in reset", side_name[s]));
        end

        // A clear of a pointer that is already zero moves no bit, so only a moving clear needs the
        // peer halted. A side in reset clears at every edge while it still sees its peer halted.
        if (side_clear[s] === 1'b1) begin
          clears[s]++;
          expected[FIFO] = written[FIFO];
          if (side_state[PEER][1] !== 1'b1 && side_pointer[s] !== '0) begin
            error($sformatf("%s cleared its pointer from %h while the %s was in %s", side_name[s],
                            side_pointer[s], side_name[PEER], state_name(side_state[PEER])));
          end else if (side_state[PEER][1] !== 1'b1) begin
            idle_clears++;
          end
        end

        // words
        if (side_accept[s] && !READER) begin
          written[FIFO]++;
          if (holding[FIFO]) written_in_hold[FIFO] = 1'b1;
        end
        if (side_accept[s] && READER) begin
          if (expected[FIFO] == written[FIFO]) begin
            error($sformatf("%s gave %0d with no word left to read", side_name[s], fifo_read_data[FIFO]));
          end else if (fifo_read_data[FIFO] !== expected[FIFO]) begin
            error($sformatf("%s gave %0d where %0d was due", side_name[s], fifo_read_data[FIFO], expected[FIFO]));
          end
          expected[FIFO] = fifo_read_data[FIFO] + 1;
          moved[FIFO]++;
        end

        // read outputs held from the step until the read side runs again
        if (READER && holding[FIFO]) begin
          if (side_state[s][1] === 1'b1) hold_halted[FIFO] = 1'b1;
          if (hold_halted[FIFO] && side_state[s] === RUN) begin
            holding[FIFO] = 1'b0;
          end else begin
            if (fifo_read_valid[FIFO] !== 1'b0) begin
              error($sformatf("%s raised read_valid before the handshake completed", side_name[s]));
            end
            if (!written_in_hold[FIFO] && fifo_read_data[FIFO] !== held_data[FIFO]) begin
              error($sformatf("%s changed read_data from %0d to %0d with no word written", side_name[s],
                              held_data[FIFO], fifo_read_data[FIFO]));
            end
          end
        end
      end

      // Glitch window, one step an edge. The state in the glitch cycle follows from the view before
      // it, so a side that is in RUN then may still move a word if the glitch reads as running.
      case (window[s])
        1: begin
          window[s] = 2;
        end
        2: begin
          glitch_state[s] = side_state[s];
          if (side_view[s] !== glitch_code) begin
            error($sformatf("%s saw %b in the glitch cycle instead of %b", side_name[s], side_view[s], glitch_code));
          end
          if (!(glitch_code == RUN && side_state[s] == RUN)) begin
            if (side_accept[s]) begin
              error($sformatf("%s in %s moved a word in the glitch cycle", side_name[s], state_name(side_state[s])));
            end else if (side_active[s] !== 1'b0) begin
              error($sformatf("%s in %s was active in the glitch cycle", side_name[s], state_name(side_state[s])));
            end
          end
          window[s] = 3;
        end
        3: begin
          if (side_view[s] !== HALT) begin
            error($sformatf("%s saw %b in the cycle after the glitch", side_name[s], side_view[s]));
          end
          if (side_accept[s]) begin
            error($sformatf("%s in %s moved a word in the cycle after the glitch", side_name[s],
                            state_name(side_state[s])));
          end else if (side_active[s] !== 1'b0) begin
            error($sformatf("%s in %s was active in the cycle after the glitch", side_name[s],
                            state_name(side_state[s])));
          end
          halted_since[s] = side_state[s][1];
          window[s] = 4;
        end
        4: begin
          if (side_state[s][1] === 1'b1) halted_since[s] = 1'b1;
          if (halted_since[s] && side_state[s] === RUN) begin
            window[s] = 5;
          end else if (side_accept[s]) begin
            error($sformatf("%s in %s moved a word after the glitch", side_name[s], state_name(side_state[s])));
          end else if (side_active[s] !== 1'b0) begin
            error($sformatf("%s in %s was active after the glitch", side_name[s], state_name(side_state[s])));
          end
        end
        default: ;
      endcase
    end

    // The state before the edge that applies the reset tells whether the step has two bits.
    always @(negedge side_rst_n[s]) begin
      if (arming && state_before == RELEASED) begin
        armed[PEER] = 1'b1;
        holding[FIFO] = 1'b1;
        hold_halted[FIFO] = 1'b0;
        written_in_hold[FIFO] = 1'b0;
        held_data[FIFO] = fifo_read_data[FIFO];
        steps++;
      end
    end

    always @(negedge side_clk[s]) begin
      if (armed[s] && side_meta[s] == HALT && side_view[s] != HALT) begin
        armed[s] = 1'b0;
        window[s] = 1;
        if (glitch_code != HALT) begin
          deposit_glitch(s);
          glitches++;
        end
      end
    end
  end

  // SEQUENCE
  task automatic wait_cycles(bit core, int cycles);
    repeat (cycles) begin
      if (core) @(negedge core_clk);
      else @(negedge cam_clk);
    end
  endtask

  task automatic pulse_pin(bit core, int cycles);
    wait_cycles(core, 1);
    if (core) core_rst_n = 1'b0;
    else cam_rst_n = 1'b0;
    wait_cycles(core, cycles);
    if (core) core_rst_n = 1'b1;
    else cam_rst_n = 1'b1;
  endtask

  task automatic wait_complete();
    int cycles = 0;
    while (!(side_state === '0 && side_active === 4'hF) && cycles < 200) begin
      @(negedge cam_clk);
      cycles++;
    end
    if (cycles == 200) error("the handshake did not complete within 200 cam_clk cycles");
  endtask

  task automatic drain();
    int cycles = 0;
    writing = 1'b0;
    while ((expected[0] != written[0] || expected[1] != written[1]) && cycles < 200) begin
      @(negedge cam_clk);
      cycles++;
    end
    for (int fifo = 0; fifo < 2; fifo++) begin
      if (expected[fifo] != written[fifo]) begin
        error($sformatf("%s lost %0d words", side_name[2 * fifo], written[fifo] - expected[fifo]));
      end
    end
    writing = 1'b1;
  endtask

  // Each run starts where a core_clk edge follows a cam_clk edge within 0.5 ns. Every cycle of phase
  // then moves the other clock by 1.304 ns against the domain that is reset, and 20 of them cover its
  // period in steps of about 0.43 ns.
  task automatic align_clocks();
    realtime cam_edge;
    do begin
      @(posedge cam_clk);
      cam_edge = $realtime;
      @(posedge core_clk);
    end while ($realtime - cam_edge > 0.5);
  endtask

  // The first reset leaves the domain's sides in CLEARED and then RELEASED, and the second one, after
  // the offset, gives the step under test.
  task automatic run_case(bit core, realtime skew, logic [1:0] code, int offset, int phase);
    string seen = "";
    string domain = "cam";
    string glitch = "no glitch";

    if (core && skew > 0.0) domain = $sformatf("core (pin %.1f ns late at the core)", skew);
    else if (core && skew < 0.0) domain = $sformatf("core (pin %.1f ns late at the camera)", -skew);
    else if (core) domain = "core";
    if (code != HALT) glitch = $sformatf("glitch %b", code);
    glitch_code = code;
    core_pin_skew = skew;
    run_name = $sformatf("%s reset, %s, offset %0d, phase %0d", domain, glitch, offset, phase);
    clears = '{0, 0, 0, 0};
    moved = '{0, 0};

    align_clocks();
    wait_cycles(!core, phase);
    pulse_pin(core, 10);
    arming = 1'b1;
    wait_cycles(core, offset);
    pulse_pin(core, 10);
    wait_cycles(core, 4);
    arming = 1'b0;
    wait_complete();
    repeat (60) @(negedge cam_clk);

    for (int side = 0; side < 4; side++) begin
      if (armed[side]) error($sformatf("%s never sampled the step", side_name[side]));
      if (window[side] != 0 && window[side] != 5) error($sformatf("%s did not run again", side_name[side]));
      if (window[side] == 5) begin
        covered[side][code][glitch_state[side]]++;
        seen = {seen, $sformatf(", %s in %s", side_name[side], state_name(glitch_state[side]))};
      end
      if (clears[side] == 0) error($sformatf("%s never cleared its pointer", side_name[side]));
      window[side] = 0;
    end
    if (holding != 0) error("a read side did not run again");
    armed = '0;
    holding = '0;
    if (seen == "") seen = ", no step from RELEASED";
    $display("RUN %s: %s", run_name, seen.substr(2, seen.len() - 1));

    drain();
    if (moved[0] < 16 || moved[1] < 16) error($sformatf("only %0d and %0d words moved", moved[0], moved[1]));
  endtask

  // COVERAGE
  // A side on core_clk always samples a RELEASED peer on cam_clk, which lasts at least 10 ns, so it is
  // in RUN when the step arrives. A side in CLEARED never meets the step, because its peer spends at
  // least two of its own cycles in CLEARED and RELEASED, longer than one cycle of either clock.
  logic [1:0] glitch_codes [2] = '{RUN, CLEARED};

  task automatic check_coverage();
    if (link_edges_in_core_reset == 0) error("the camera link was never checked in a core logic reset");
    for (int side = 0; side < 4; side++) begin
      foreach (glitch_codes[index]) begin
        $display("COVER %s glitch %b: RELEASED %0d RUN %0d CLEARED %0d", side_name[side], glitch_codes[index],
                 covered[side][glitch_codes[index]][RELEASED], covered[side][glitch_codes[index]][RUN],
                 covered[side][glitch_codes[index]][CLEARED]);
        if (covered[side][glitch_codes[index]][RUN] == 0) begin
          error($sformatf("%s never met glitch %b in RUN", side_name[side], glitch_codes[index]));
        end
        if ((side == 0 || side == 3) && covered[side][glitch_codes[index]][RELEASED] == 0) begin
          error($sformatf("%s never met glitch %b in RELEASED", side_name[side], glitch_codes[index]));
        end
      end
    end
  endtask

  task automatic finish();
    if (errors == 0) begin
      $display("PASS reset_handshake %0d steps from RELEASED, %0d with a glitch, %0d clears of a zero pointer %s, %0d %s",
               steps, glitches, idle_clears, "beside a peer not halted", link_edges_in_core_reset,
               "cam_clk edges in a core logic reset with the camera link checked, 0 errors");
    end else begin
      $display("FAIL reset_handshake %0d errors, first: %s", errors, first_error);
    end
    $finish;
  endtask

  logic [1:0] codes [3] = '{HALT, RUN, CLEARED};
  realtime    skews [3] = '{0.0, 6.0, -6.0};

  initial begin
    repeat (10) @(negedge cam_clk);
    cam_rst_n = 1'b1;
    core_rst_n = 1'b1;
    wait_complete();
    checking = 1'b1;
    writing = 1'b1;
    reading = 1'b1;
    repeat (60) @(negedge cam_clk);
    drain();

    // Only a narrow band of phases gives a step from RELEASED with the pin late at the core, so those runs
    // sweep 80 phases, about 0.15 ns apart.
    for (int core = 0; core < 2; core++) begin
      for (int skew = 0; skew < (core ? 3 : 1); skew++) begin
        foreach (codes[code]) begin
          for (int offset = 0; offset < OFFSETS; offset++) begin
            for (int phase = 0; phase < (skews[skew] > 0.0 ? LATE_PHASES : PHASES); phase++) begin
              run_case(1'(core), skews[skew], codes[code], offset, phase);
            end
          end
        end
      end
    end
    check_coverage();
    finish();
  end

  initial begin
    #10ms;
    error("the bench ran into its time limit");
    finish();
  end

endmodule
