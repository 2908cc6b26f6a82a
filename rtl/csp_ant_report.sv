// Report queue: turns reply closes into five-beat reports on the corr pins
//
// A close leaves a record in a small FIFO, and a count of the records runs
// down a delay line as long as the path from the pins to the correlation
// sums. When the count comes out, the last word of that reply has been
// accumulated, so we take the sums and queue the report. The queue holds two
// reports and sends them with at least three idle cycles in between.
module csp_ant_report #(
  parameter int RECORD_WIDTH = 23,
  parameter int SUMS_DELAY   = 12
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          gate_test,

  input  logic [1:0]                    record_valid,
  input  logic [1:0][RECORD_WIDTH-1:0]  record,
  input  logic                          purge_valid,
  input  logic [3:0]                    purge_slot,

  input  logic [3:0][39:0]              sums,

  output logic                          corr_valid,
  output logic                          corr_first,
  output logic [39:0]                   corr_data
);

  localparam int DEPTH = 8;

  // Record FIFO
  logic [RECORD_WIDTH-1:0] entry_q [DEPTH];
  logic [DEPTH-1:0]        entry_live_q;
  logic [2:0]              write_q;
  logic [2:0]              read_q;
  logic [3:0]              used_q;
  logic [1:0]              written;
  logic                    write_first;
  logic                    write_second;
  logic [1:0][RECORD_WIDTH-1:0] ordered;
  logic                    pop;

  // An old and a new record in one cycle are written in that order
  assign ordered[0] = record_valid[0] ? record[0] : record[1];
  assign ordered[1] = record[1];
  assign write_first = (record_valid != 2'b00) & (used_q < 4'(DEPTH + (pop ? 1 : 0)));
  assign write_second = (record_valid == 2'b11) & (used_q + 4'd1 < 4'(DEPTH + (pop ? 1 : 0)));
  assign written = {1'b0, write_first} + {1'b0, write_second};

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic first_here;
    logic second_here;
    logic popped_here;
    logic purged_here;

    assign first_here = write_first & (write_q == 3'(index));
    assign second_here = write_second & (write_q + 3'd1 == 3'(index));
    assign popped_here = pop & (read_q == 3'(index));
    assign purged_here = purge_valid & (entry_q[index][3:0] == purge_slot);

    always_ff @(posedge clk) begin
      if (reset) begin
        entry_live_q[index] <= 1'b0;
      end else if (first_here || second_here) begin
        entry_live_q[index] <= 1'b1;
      end else if (popped_here || purged_here) begin
        entry_live_q[index] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (first_here) begin
        entry_q[index] <= ordered[0];
      end else if (second_here) begin
        entry_q[index] <= ordered[1];
      end
    end
  end

  // Release count, aligned with the correlation sums
  logic [1:0] delay_q [SUMS_DELAY];
  logic [3:0] due_q;
  logic [3:0] due;

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 0; stage < SUMS_DELAY; stage++) begin
        delay_q[stage] <= '0;
      end
    end else begin
      delay_q[0] <= written;
      for (int stage = 1; stage < SUMS_DELAY; stage++) begin
        delay_q[stage] <= delay_q[stage-1];
      end
    end
  end

  assign due = due_q + {2'b00, delay_q[SUMS_DELAY-1]};
  assign pop = due != 4'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_q <= '0;
      read_q <= '0;
      used_q <= '0;
      due_q <= '0;
    end else begin
      write_q <= write_q + 3'(written);
      read_q <= read_q + (pop ? 3'd1 : 3'd0);
      used_q <= used_q + {2'b00, written} - (pop ? 4'd1 : 4'd0);
      due_q <= due - (pop ? 4'd1 : 4'd0);
    end
  end

  // Released report: {sums, extent, complete, round, slot}
  localparam int REPORT_WIDTH = 22 + 160;

  logic [RECORD_WIDTH-1:0] head;
  logic                    release_report;
  logic [REPORT_WIDTH-1:0] released;

  assign head = entry_q[read_q];
  assign release_report = pop & entry_live_q[read_q] & ~(purge_valid & (head[3:0] == purge_slot));
  assign released = {head[22] ? sums : 160'd0, head[21:0]};

  // Queue of two reports
  logic [REPORT_WIDTH-1:0] head_q;
  logic [REPORT_WIDTH-1:0] next_q;
  logic [1:0]              queue_live_q;
  logic                    sending_q;
  logic [2:0]              beat_q;
  logic [1:0]              gap_q;
  logic                    last_beat;
  logic                    keep_head;
  logic                    keep_next;
  logic                    head_load;
  logic                    next_load;
  logic                    head_from_next;
  logic                    head_clk;
  logic                    next_clk;
  logic                    head_purged;

  assign last_beat = sending_q & (beat_q == 3'd4);
  assign head_purged = purge_valid & ~sending_q & (head_q[3:0] == purge_slot);
  assign keep_head = queue_live_q[0] & ~last_beat & ~head_purged;
  assign keep_next = queue_live_q[1] & ~(purge_valid & (next_q[3:0] == purge_slot));
  assign head_from_next = ~keep_head & keep_next;
  assign head_load = head_from_next | (~keep_head & release_report);
  assign next_load = release_report & (keep_head ^ keep_next);

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_live_q <= '0;
    end else begin
      queue_live_q[0] <= keep_head | keep_next | release_report;
      queue_live_q[1] <= (keep_head & keep_next) | (release_report & (keep_head ^ keep_next));
    end
  end

  csp_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (gate_test),
    .gated_clk   (head_clk)
  );

  csp_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (next_load),
    .test_enable (gate_test),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= head_from_next ? next_q : released;
  end

  always_ff @(posedge next_clk) begin
    next_q <= released;
  end

  // Sender
  logic        start;
  logic [39:0] beat_data;

  assign start = ~sending_q & (gap_q == 2'd0) & queue_live_q[0] & ~head_purged;

  always_comb begin
    case (beat_q)
      3'd1: beat_data = head_q[61:22];
      3'd2: beat_data = head_q[101:62];
      3'd3: beat_data = head_q[141:102];
      3'd4: beat_data = head_q[181:142];
      default: beat_data = {18'd0, head_q[21:0]};
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sending_q <= 1'b0;
      beat_q <= '0;
      gap_q <= '0;
      corr_valid <= 1'b0;
      corr_first <= 1'b0;
    end else begin
      corr_valid <= start | sending_q;
      corr_first <= start;
      if (start) begin
        sending_q <= 1'b1;
        beat_q <= 3'd1;
      end else if (last_beat) begin
        sending_q <= 1'b0;
        beat_q <= 3'd0;
        gap_q <= 2'd3;
      end else if (sending_q) begin
        beat_q <= beat_q + 3'd1;
      end else if (gap_q != 2'd0) begin
        gap_q <= gap_q - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start || sending_q) begin
      corr_data <= beat_data;
    end
  end

endmodule
