// Reply framing, slot state and context copy of the antenna partition
//
// We take the registered tone bus and act on a cut, a beat and a command in
// that order within one cycle. A known beat goes on to the rotator with its
// step in tone index, the beat that completes a bank word leaves a word
// descriptor for the update, and every close of a known reply leaves a
// report record. At most two replies close in one cycle: the open one and a
// new one-beat reply.
module csp_ant_framer #(
  parameter int STREAMS = 8,
  parameter int RECORD_WIDTH = 23
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          gate_test,

  input  logic                          tone_valid,
  input  logic                          tone_first,
  input  logic                          tone_last,
  input  logic                          tone_known,
  input  logic                          tone_cut,
  input  logic [3:0]                    tone_slot,
  input  logic [11:0]                   tone_index,
  input  logic [31:0]                   tone_data,
  input  logic                          cmd_valid,
  input  logic [2:0]                    cmd_op,
  input  logic [3:0]                    cmd_slot,
  input  logic [63:0]                   cmd_data,

  output logic                          beat_valid,
  output logic                          beat_first,
  output logic [3:0]                    beat_position,
  output logic [12:0]                   beat_step,
  output logic [31:0]                   beat_data,
  output logic [23:0]                   reply_phase,
  output logic [23:0]                   reply_slope,

  output logic                          word_new,
  output logic [3:0]                    word_slot,
  output logic [7:0]                    word_index,
  output logic [7:0]                    word_gain,
  output logic                          word_fresh,
  output logic                          word_beyond,
  output logic                          word_first,
  output logic                          word_lower_a,
  output logic                          word_lower_b,

  output logic [1:0]                    record_valid,
  output logic [1:0][RECORD_WIDTH-1:0]  record,
  output logic                          purge_valid,
  output logic [3:0]                    purge_slot,

  output logic                          inject_valid,
  output logic [3:0]                    inject_slot,
  output logic [22:0]                   inject_data,

  output logic [STREAMS-1:0]            slot_fresh,
  output logic [STREAMS-1:0][8:0]       slot_extent,
  output logic                          reply_open,
  output logic [3:0]                    reply_slot
);

  localparam logic [2:0] OP_CONTEXT = 3'd0;
  localparam logic [2:0] OP_OPEN    = 3'd1;
  localparam logic [2:0] OP_ABORT   = 3'd2;
  localparam logic [2:0] OP_REFRESH = 3'd3;
  localparam logic [2:0] OP_INJECT  = 3'd4;

  // Open reply
  logic        open_q;
  logic        known_q;
  logic [3:0]  slot_q;
  logic [12:0] count_q;
  logic [11:0] index_q;
  logic        spoiled_q;
  logic        lower_a_q;
  logic        lower_b_q;

  // Copy latched at the first beat
  logic [23:0] phase_q;
  logic [23:0] slope_q;
  logic [7:0]  round_q;
  logic [7:0]  gain_q;
  logic        fresh_q;
  logic [8:0]  extent_q;

  // Per-slot state
  logic [STREAMS-1:0]       slot_fresh_q;
  logic [STREAMS-1:0][8:0]  slot_extent_q;

  // Cut, then the open reply's beat or close
  logic        cut_close;
  logic        open_after_cut;
  logic        at_limit;
  logic        new_beat;
  logic        next_beat;
  logic        beat_taken;
  logic        old_cut;
  logic        old_complete;
  logic        old_close;
  logic [8:0]  old_words;
  logic [8:0]  old_extent;

  assign cut_close = tone_cut & open_q;
  assign open_after_cut = open_q & ~tone_cut;
  assign at_limit = count_q[12];
  assign new_beat = tone_valid & tone_first;
  assign next_beat = tone_valid & ~tone_first & open_after_cut & ~at_limit;
  assign beat_taken = new_beat | next_beat;

  assign old_cut = cut_close | (tone_valid & open_after_cut & (tone_first | at_limit));
  assign old_complete = next_beat & tone_last;
  assign old_close = old_cut | old_complete;
  assign old_words = old_complete ? 9'((count_q + 13'd1) >> 4) : count_q[12:4];
  assign old_extent = (old_words > extent_q) ? old_words : extent_q;

  // New reply
  logic        slot_ok;
  logic        new_known;
  logic [63:0] new_context;
  logic [8:0]  slot_extent_now;
  logic [8:0]  new_extent;
  logic        new_fresh;
  logic        new_close;

  assign slot_ok = tone_slot < 4'(STREAMS);
  assign new_known = tone_known & slot_ok;
  assign new_extent = (old_close & known_q & (slot_q == tone_slot)) ? old_extent : slot_extent_now;
  assign new_close = new_beat & tone_last;

  // Beat in its reply
  logic [3:0]  beat_number;
  logic        beat_known;
  logic        word_done;

  assign beat_number = new_beat ? 4'd0 : count_q[3:0];
  assign beat_known = new_beat ? new_known : known_q;
  assign word_done = next_beat & known_q & (count_q[3:0] == 4'd15);

  // Command, acting after the beat
  logic        cmd_ok;
  logic        cmd_context;
  logic        cmd_open;
  logic        cmd_abort;
  logic        cmd_refresh;
  logic        cmd_inject;
  logic        cmd_purge;
  logic        open_mid;
  logic [3:0]  slot_mid;
  logic        abort_hit;

  assign cmd_ok = cmd_valid & (cmd_slot < 4'(STREAMS));
  assign cmd_context = cmd_ok & (cmd_op == OP_CONTEXT);
  assign cmd_open = cmd_ok & (cmd_op == OP_OPEN);
  assign cmd_abort = cmd_ok & (cmd_op == OP_ABORT);
  assign cmd_refresh = cmd_ok & (cmd_op == OP_REFRESH);
  assign cmd_inject = cmd_ok & (cmd_op == OP_INJECT);
  assign cmd_purge = cmd_open | cmd_abort;

  assign open_mid = beat_taken ? ~tone_last : (open_after_cut & ~(tone_valid & at_limit));
  assign slot_mid = new_beat ? tone_slot : slot_q;
  assign abort_hit = cmd_purge & open_mid & (slot_mid == cmd_slot);

  // Reply state
  always_ff @(posedge clk) begin
    if (reset) begin
      open_q <= 1'b0;
      count_q <= '0;
    end else begin
      open_q <= open_mid & ~abort_hit;
      if (new_beat) begin
        count_q <= 13'd1;
      end else if (next_beat) begin
        count_q <= count_q + 13'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      known_q <= 1'b0;
      spoiled_q <= 1'b0;
    end else if (new_beat) begin
      known_q <= new_known;
      spoiled_q <= cmd_refresh & (cmd_slot == tone_slot);
    end else if (cmd_refresh && cmd_slot == slot_q) begin
      spoiled_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (new_beat) begin
      slot_q <= tone_slot;
    end
    if (beat_taken) begin
      index_q <= tone_index;
    end
    if (beat_taken && beat_number == 4'd0) begin
      lower_a_q <= tone_index[11];
    end
    if (beat_taken && beat_number == 4'd8) begin
      lower_b_q <= tone_index[11];
    end
  end

  // Latched copy
  logic latch_clk;

  csp_clock_gate u_latch_gate (
    .clk         (clk),
    .enable      (new_beat),
    .test_enable (gate_test),
    .gated_clk   (latch_clk)
  );

  always_ff @(posedge latch_clk) begin
    phase_q <= new_context[23:0];
    slope_q <= new_context[47:24];
    round_q <= new_context[55:48];
    gain_q <= new_context[63:56];
    fresh_q <= new_fresh;
    extent_q <= new_extent;
  end

  // Context copy, one gated group per slot, cleared by the reset
  logic [STREAMS-1:0][63:0] context_q;
  logic [63:0]              context_next;

  assign context_next = reset ? 64'd0 : cmd_data;

  for (genvar slot = 0; slot < STREAMS; slot++) begin : g_context
    logic        load;
    logic        context_clk;
    logic [63:0] context_slot_q;

    assign load = reset | ((cmd_context | cmd_open) & (cmd_slot == 4'(slot)));

    csp_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (gate_test),
      .gated_clk   (context_clk)
    );

    always_ff @(posedge context_clk) begin
      context_slot_q <= context_next;
    end

    assign context_q[slot] = context_slot_q;
  end

  // State of the slot a new reply opens on
  always_comb begin
    new_context = '0;
    new_fresh = 1'b0;
    slot_extent_now = '0;
    for (int slot = 0; slot < STREAMS; slot++) begin
      if (tone_slot == 4'(slot)) begin
        new_context = context_q[slot];
        new_fresh = slot_fresh_q[slot];
        slot_extent_now = slot_extent_q[slot];
      end
    end
  end

  // Fresh flag and extent
  for (genvar slot = 0; slot < STREAMS; slot++) begin : g_slot
    logic old_here;
    logic new_here;
    logic cmd_here;

    assign old_here = known_q & (slot_q == 4'(slot));
    assign new_here = new_known & (tone_slot == 4'(slot));
    assign cmd_here = cmd_slot == 4'(slot);

    always_ff @(posedge clk) begin
      if (reset) begin
        slot_fresh_q[slot] <= 1'b1;
        slot_extent_q[slot] <= '0;
      end else if (cmd_open && cmd_here) begin
        slot_fresh_q[slot] <= 1'b1;
        slot_extent_q[slot] <= '0;
      end else begin
        if (old_close && old_here) begin
          slot_extent_q[slot] <= old_extent;
        end
        if (cmd_refresh && cmd_here) begin
          slot_fresh_q[slot] <= 1'b1;
        end else if ((old_complete && old_here && !spoiled_q) || (new_close && new_here)) begin
          slot_fresh_q[slot] <= 1'b0;
        end
      end
    end
  end

  assign slot_fresh = slot_fresh_q;
  assign slot_extent = slot_extent_q;
  assign reply_open = open_q & known_q;
  assign reply_slot = slot_q;

  // Beats to the rotator
  logic [12:0] step;

  assign step = new_beat ? {tone_index[11], tone_index} : {tone_index[11], tone_index} - {index_q[11], index_q};

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= beat_taken & beat_known;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_taken && beat_known) begin
      beat_first <= new_beat;
      beat_position <= beat_number;
      beat_step <= step;
      beat_data <= tone_data;
    end
  end

  assign reply_phase = phase_q;
  assign reply_slope = slope_q;

  // Word descriptor
  always_ff @(posedge clk) begin
    if (reset) begin
      word_new <= 1'b0;
    end else begin
      word_new <= word_done;
    end
  end

  always_ff @(posedge clk) begin
    if (word_done) begin
      word_slot <= slot_q;
      word_index <= count_q[11:4];
      word_gain <= gain_q;
      word_fresh <= fresh_q | ({1'b0, count_q[11:4]} >= extent_q);
      word_beyond <= {1'b0, count_q[11:4]} >= extent_q;
      word_first <= count_q[11:4] == 8'd0;
      word_lower_a <= lower_a_q;
      word_lower_b <= lower_b_q;
    end
  end

  // Report records: {has words, extent, complete, round, slot}
  logic old_record;
  logic new_record;

  assign old_record = old_close & known_q & ~(cmd_purge & (cmd_slot == slot_q));
  assign new_record = new_close & new_known & ~(cmd_purge & (cmd_slot == tone_slot));

  always_ff @(posedge clk) begin
    if (reset) begin
      record_valid <= '0;
      purge_valid <= 1'b0;
      inject_valid <= 1'b0;
    end else begin
      record_valid <= {new_record, old_record};
      purge_valid <= cmd_purge;
      inject_valid <= cmd_inject;
    end
  end

  always_ff @(posedge clk) begin
    if (old_record) begin
      record[0] <= {old_words != 9'd0, old_extent, old_complete, round_q, slot_q};
    end
    if (new_record) begin
      record[1] <= {1'b0, new_extent, 1'b1, new_context[55:48], tone_slot};
    end
    if (cmd_purge || cmd_inject) begin
      purge_slot <= cmd_slot;
      inject_slot <= cmd_slot;
      inject_data <= cmd_data[22:0];
    end
  end

endmodule
