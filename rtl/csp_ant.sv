// Antenna partition of the channel sounding processor
//
// Beats run from the pin registers through the framer, rotator and grouper
// to the update loop, which reads, updates and writes back one bank word
// every 16 beats. Readouts share the banks' read path, and reply closes come
// back as reports once the correlation sums hold their last word. Every
// input is registered at its pin and every output comes from a register.
module csp_ant #(
  parameter int STREAMS = 12
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out,

  input  logic        tone_valid,
  input  logic        tone_first,
  input  logic        tone_last,
  input  logic        tone_known,
  input  logic        tone_cut,
  input  logic [3:0]  tone_slot,
  input  logic [11:0] tone_index,
  input  logic [31:0] tone_data,
  input  logic        tone_cmd_valid,
  input  logic [2:0]  tone_cmd_op,
  input  logic [3:0]  tone_cmd_slot,
  input  logic [63:0] tone_cmd_data,

  input  logic        rd_req_valid,
  input  logic [3:0]  rd_req_slot,
  input  logic [7:0]  rd_req_word,
  output logic        rd_resp_valid,
  output logic [55:0] rd_resp_data,
  output logic        rd_resp_stale,

  output logic        corr_valid,
  output logic        corr_first,
  output logic [39:0] corr_data
);

  localparam int RECORD_WIDTH = 23;

  // Chains are stitched after synthesis
  assign scan_out = 4'd0;

  logic gate_test;

  assign gate_test = scan_en | test_mode;

  // Reset
  logic reset_n_q;
  logic reset;

  always_ff @(posedge clk_core) begin
    reset_n_q <= rst_core_n;
  end

  assign reset = ~reset_n_q;

  // Pin registers
  logic        tone_valid_q;
  logic        tone_first_q;
  logic        tone_last_q;
  logic        tone_known_q;
  logic        tone_cut_q;
  logic [3:0]  tone_slot_q;
  logic [11:0] tone_index_q;
  logic [31:0] tone_data_q;
  logic        cmd_valid_q;
  logic [2:0]  cmd_op_q;
  logic [3:0]  cmd_slot_q;
  logic [63:0] cmd_data_q;
  logic        request_valid_q;
  logic [3:0]  request_slot_q;
  logic [7:0]  request_word_q;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      tone_valid_q <= 1'b0;
      tone_cut_q <= 1'b0;
      cmd_valid_q <= 1'b0;
      request_valid_q <= 1'b0;
    end else begin
      tone_valid_q <= tone_valid;
      tone_cut_q <= tone_cut;
      cmd_valid_q <= tone_cmd_valid;
      request_valid_q <= rd_req_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    tone_first_q <= tone_first;
    tone_last_q <= tone_last;
    tone_known_q <= tone_known;
    tone_slot_q <= tone_slot;
    tone_index_q <= tone_index;
    tone_data_q <= tone_data;
    cmd_op_q <= tone_cmd_op;
    cmd_slot_q <= tone_cmd_slot;
    cmd_data_q <= tone_cmd_data;
    request_slot_q <= rd_req_slot;
    request_word_q <= rd_req_word;
  end

  // Framing and slot state
  logic                          beat_valid;
  logic                          beat_first;
  logic [3:0]                    beat_position;
  logic [12:0]                   beat_step;
  logic [31:0]                   beat_data;
  logic [23:0]                   reply_phase;
  logic [23:0]                   reply_slope;
  logic                          word_new;
  logic [3:0]                    word_slot;
  logic [7:0]                    word_index;
  logic [7:0]                    word_gain;
  logic                          word_fresh;
  logic                          word_beyond;
  logic                          word_first;
  logic                          word_lower_a;
  logic                          word_lower_b;
  logic [1:0]                    record_valid;
  logic [1:0][RECORD_WIDTH-1:0]  record;
  logic                          purge_valid;
  logic [3:0]                    purge_slot;
  logic                          inject_valid;
  logic [3:0]                    inject_slot;
  logic [22:0]                   inject_data;
  logic [STREAMS-1:0]            slot_fresh;
  logic [STREAMS-1:0][8:0]       slot_extent;
  logic                          reply_open;
  logic [3:0]                    reply_slot;

  csp_ant_framer #(
    .STREAMS      (STREAMS),
    .RECORD_WIDTH (RECORD_WIDTH)
  ) u_framer (
    .clk           (clk_core),
    .reset         (reset),
    .gate_test     (gate_test),
    .tone_valid    (tone_valid_q),
    .tone_first    (tone_first_q),
    .tone_last     (tone_last_q),
    .tone_known    (tone_known_q),
    .tone_cut      (tone_cut_q),
    .tone_slot     (tone_slot_q),
    .tone_index    (tone_index_q),
    .tone_data     (tone_data_q),
    .cmd_valid     (cmd_valid_q),
    .cmd_op        (cmd_op_q),
    .cmd_slot      (cmd_slot_q),
    .cmd_data      (cmd_data_q),
    .beat_valid    (beat_valid),
    .beat_first    (beat_first),
    .beat_position (beat_position),
    .beat_step     (beat_step),
    .beat_data     (beat_data),
    .reply_phase   (reply_phase),
    .reply_slope   (reply_slope),
    .word_new      (word_new),
    .word_slot     (word_slot),
    .word_index    (word_index),
    .word_gain     (word_gain),
    .word_fresh    (word_fresh),
    .word_beyond   (word_beyond),
    .word_first    (word_first),
    .word_lower_a  (word_lower_a),
    .word_lower_b  (word_lower_b),
    .record_valid  (record_valid),
    .record        (record),
    .purge_valid   (purge_valid),
    .purge_slot    (purge_slot),
    .inject_valid  (inject_valid),
    .inject_slot   (inject_slot),
    .inject_data   (inject_data),
    .slot_fresh    (slot_fresh),
    .slot_extent   (slot_extent),
    .reply_open    (reply_open),
    .reply_slot    (reply_slot)
  );

  // Rotator and grouper
  logic               y_valid;
  logic [3:0]         y_position;
  logic signed [17:0] y_i;
  logic signed [17:0] y_q;
  logic               word_done;
  logic [27:0]        group_a;
  logic [27:0]        group_b;

  csp_ant_rotator u_rotator (
    .clk           (clk_core),
    .reset         (reset),
    .gate_test     (gate_test),
    .beat_valid    (beat_valid),
    .beat_first    (beat_first),
    .beat_position (beat_position),
    .beat_step     (beat_step),
    .beat_data     (beat_data),
    .reply_phase   (reply_phase),
    .reply_slope   (reply_slope),
    .y_valid       (y_valid),
    .y_position    (y_position),
    .y_i           (y_i),
    .y_q           (y_q)
  );

  csp_ant_grouper u_grouper (
    .clk        (clk_core),
    .gate_test  (gate_test),
    .y_valid    (y_valid),
    .y_position (y_position),
    .y_i        (y_i),
    .y_q        (y_q),
    .word_done  (word_done),
    .group_a    (group_a),
    .group_b    (group_b)
  );

  // Update loop
  logic             write_next;
  logic [63:0]      write_code;
  logic             word_busy;
  logic [3:0][39:0] sums;
  logic [55:0]      read_data;
  logic             read_double_error;

  csp_ant_update u_update (
    .clk               (clk_core),
    .reset             (reset),
    .gate_test         (gate_test),
    .word_new          (word_new),
    .word_slot         (word_slot),
    .word_index        (word_index),
    .word_gain         (word_gain),
    .word_fresh        (word_fresh),
    .word_first        (word_first),
    .word_lower_a      (word_lower_a),
    .word_lower_b      (word_lower_b),
    .word_done         (word_done),
    .group_a           (group_a),
    .group_b           (group_b),
    .read_data         (read_data),
    .read_double_error (read_double_error),
    .inject_valid      (inject_valid),
    .inject_slot       (inject_slot),
    .inject_data       (inject_data),
    .write_next        (write_next),
    .write_code        (write_code),
    .word_busy         (word_busy),
    .sums              (sums)
  );

  // Banks
  logic       readout_read;
  logic [3:0] readout_slot;
  logic [7:0] readout_word;

  // Fresh words never read their bank, so uninitialised contents are never used.
  // The readout still keeps clear of that cycle, which keeps its latency fixed.
  logic update_read;

  assign update_read = word_done & ~word_fresh;

  csp_ant_store #(
    .STREAMS (STREAMS)
  ) u_store (
    .clk               (clk_core),
    .reset             (reset),
    .gate_test         (gate_test),
    .update_read       (update_read),
    .update_write      (write_next),
    .update_slot       (word_slot),
    .update_word       (word_index),
    .update_code       (write_code),
    .readout_read      (readout_read),
    .readout_slot      (readout_slot),
    .readout_word      (readout_word),
    .read_data         (read_data),
    .read_double_error (read_double_error)
  );

  // Readout
  csp_ant_readout #(
    .STREAMS (STREAMS)
  ) u_readout (
    .clk               (clk_core),
    .reset             (reset),
    .request_valid     (request_valid_q),
    .request_slot      (request_slot_q),
    .request_word      (request_word_q),
    .update_read_next  (word_done),
    .update_write_next (write_next),
    .update_slot       (word_slot),
    .slot_fresh        (slot_fresh),
    .slot_extent       (slot_extent),
    .reply_open        (reply_open),
    .reply_slot        (reply_slot),
    .word_busy         (word_busy),
    .word_slot         (word_slot),
    .word_index        (word_index),
    .word_beyond       (word_beyond),
    .read              (readout_read),
    .read_slot         (readout_slot),
    .read_word         (readout_word),
    .read_data         (read_data),
    .read_double_error (read_double_error),
    .resp_valid        (rd_resp_valid),
    .resp_data         (rd_resp_data),
    .resp_stale        (rd_resp_stale)
  );

  // Reports
  csp_ant_report #(
    .RECORD_WIDTH (RECORD_WIDTH)
  ) u_report (
    .clk          (clk_core),
    .reset        (reset),
    .gate_test    (gate_test),
    .record_valid (record_valid),
    .record       (record),
    .purge_valid  (purge_valid),
    .purge_slot   (purge_slot),
    .sums         (sums),
    .corr_valid   (corr_valid),
    .corr_first   (corr_first),
    .corr_data    (corr_data)
  );

endmodule
