// Readout of one bank word with a fixed latency of seven cycles at the pins
//
// A request normally reads its bank in the cycle after the pin register.
// When the update reads any bank or writes this one in that cycle, the read
// waits one cycle, and the result then skips the spare register at the end,
// so the response always leaves at the same time. The slot state is sampled
// in the cycle of the read.
module csp_ant_readout #(
  parameter int STREAMS = 8
) (
  input  logic                    clk,
  input  logic                    reset,

  input  logic                    request_valid,
  input  logic [3:0]              request_slot,
  input  logic [7:0]              request_word,

  input  logic                    update_read_next,
  input  logic                    update_write_next,
  input  logic [3:0]              update_slot,

  input  logic [STREAMS-1:0]      slot_fresh,
  input  logic [STREAMS-1:0][8:0] slot_extent,
  input  logic                    reply_open,
  input  logic [3:0]              reply_slot,
  input  logic                    word_busy,
  input  logic [3:0]              word_slot,
  input  logic [7:0]              word_index,
  input  logic                    word_beyond,

  output logic                    read,
  output logic [3:0]              read_slot,
  output logic [7:0]              read_word,

  input  logic [55:0]             read_data,
  input  logic                    read_double_error,

  output logic                    resp_valid,
  output logic [55:0]             resp_data,
  output logic                    resp_stale
);

  // Arbitration
  logic       held_q;
  logic [3:0] held_slot_q;
  logic [7:0] held_word_q;
  logic       conflict;
  logic       issue;
  logic       delayed;
  logic [3:0] issue_slot;
  logic [7:0] issue_word;

  assign conflict = update_read_next | (update_write_next & (update_slot == request_slot));
  assign issue = held_q | (request_valid & ~conflict);
  assign delayed = held_q;
  assign issue_slot = held_q ? held_slot_q : request_slot;
  assign issue_word = held_q ? held_word_q : request_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      held_q <= 1'b0;
    end else begin
      held_q <= request_valid & conflict & ~held_q;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      held_slot_q <= request_slot;
      held_word_q <= request_word;
    end
  end

  assign read = issue & (issue_slot < 4'(STREAMS));
  assign read_slot = issue_slot;
  assign read_word = issue_word;

  // Bank read cycle: sample the slot state
  logic       access_q;
  logic       access_delayed_q;
  logic [3:0] access_slot_q;
  logic [7:0] access_word_q;
  logic       slot_ok;
  logic       fresh_now;
  logic [8:0] extent_now;
  logic       beyond;
  logic       unsettled;

  always_ff @(posedge clk) begin
    if (reset) begin
      access_q <= 1'b0;
    end else begin
      access_q <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      access_delayed_q <= delayed;
      access_slot_q <= issue_slot;
      access_word_q <= issue_word;
    end
  end

  assign slot_ok = access_slot_q < 4'(STREAMS);

  always_comb begin
    fresh_now = 1'b0;
    extent_now = '0;
    for (int slot = 0; slot < STREAMS; slot++) begin
      if (access_slot_q == 4'(slot)) begin
        fresh_now = slot_fresh[slot];
        extent_now = slot_extent[slot];
      end
    end
  end

  // A word past the old extent reads as beyond it until its write-back
  assign beyond = ~slot_ok
                | ({1'b0, access_word_q} >= extent_now)
                | (word_busy & word_beyond & (word_slot == access_slot_q) & (word_index == access_word_q));
  assign unsettled = fresh_now
                   | (reply_open & (reply_slot == access_slot_q))
                   | (word_busy & (word_slot == access_slot_q));

  // Wait for the corrected word
  logic [3:1] track_q;
  logic [3:1] track_delayed_q;
  logic [3:1] track_beyond_q;
  logic [3:1] track_unsettled_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      track_q <= '0;
    end else begin
      track_q <= {track_q[2:1], access_q};
    end
  end

  always_ff @(posedge clk) begin
    track_delayed_q <= {track_delayed_q[2:1], access_delayed_q};
    track_beyond_q <= {track_beyond_q[2:1], beyond};
    track_unsettled_q <= {track_unsettled_q[2:1], unsettled};
  end

  // Result, and the spare register that a waiting read skips
  logic        empty;
  logic        result_stale;
  logic [55:0] result_data;
  logic        spare_q;
  logic        spare_stale_q;
  logic [55:0] spare_data_q;

  assign empty = track_beyond_q[3] | read_double_error;
  assign result_stale = empty | track_unsettled_q[3];
  assign result_data = empty ? 56'd0 : read_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      spare_q <= 1'b0;
    end else begin
      spare_q <= track_q[3] & ~track_delayed_q[3];
    end
  end

  always_ff @(posedge clk) begin
    if (track_q[3] && !track_delayed_q[3]) begin
      spare_stale_q <= result_stale;
      spare_data_q <= result_data;
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (reset) begin
      resp_valid <= 1'b0;
    end else begin
      resp_valid <= spare_q | (track_q[3] & track_delayed_q[3]);
    end
  end

  always_ff @(posedge clk) begin
    if (spare_q) begin
      resp_stale <= spare_stale_q;
      resp_data <= spare_data_q;
    end else if (track_q[3]) begin
      resp_stale <= result_stale;
      resp_data <= result_data;
    end
  end

endmodule
