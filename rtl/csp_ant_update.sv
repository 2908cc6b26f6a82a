// Update loop of one bank word and the correlation sums
//
// A word starts when its second group is complete: we read the word at
// frame cycle 0, correct it at 2, run both groups through their lanes from
// 3 to 6, encode at 7 and write it back at 8. Tracking words add conj(h) * m
// of each group to the lower or upper sums at cycle 5. The sums restart with
// the first word of every reply.
module csp_ant_update (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  gate_test,

  input  logic                  word_new,
  input  logic [3:0]            word_slot,
  input  logic [7:0]            word_index,
  input  logic [7:0]            word_gain,
  input  logic                  word_fresh,
  input  logic                  word_first,
  input  logic                  word_lower_a,
  input  logic                  word_lower_b,

  input  logic                  word_done,
  input  logic [27:0]           group_a,
  input  logic [27:0]           group_b,

  input  logic [55:0]           read_data,
  input  logic                  read_double_error,

  input  logic                  inject_valid,
  input  logic [3:0]            inject_slot,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [22:0]           inject_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                  write_next,
  output logic [63:0]           write_code,
  output logic                  word_busy,
  output logic [3:0][39:0]      sums
);

  // Frame cycles 0 to 8
  logic [8:0] frame_q;
  logic       live_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_q <= '0;
      live_q <= 1'b0;
    end else begin
      frame_q <= {frame_q[7:0], word_done};
      if (word_new) begin
        live_q <= 1'b1;
      end else if (frame_q[8]) begin
        live_q <= 1'b0;
      end
    end
  end

  assign word_busy = word_new | live_q;

  // Both groups
  logic        tracking;
  logic [27:0] corrected_a;
  logic [27:0] corrected_b;
  logic [28:0] real_a;
  logic [28:0] imag_a;
  logic [28:0] real_b;
  logic [28:0] imag_b;
  logic [27:0] updated_a;
  logic [27:0] updated_b;

  assign tracking = ~(word_fresh | read_double_error);
  assign corrected_a = read_data[27:0];
  assign corrected_b = read_data[55:28];

  csp_ant_update_lane u_lane_a (
    .clk            (clk),
    .gate_test      (gate_test),
    .stage_subtract (frame_q[3]),
    .stage_multiply (frame_q[4]),
    .stage_final    (frame_q[5]),
    .stage_saturate (frame_q[6]),
    .measured       (group_a),
    .stored         (corrected_a),
    .tracking       (tracking),
    .gain           (word_gain),
    .corr_real      (real_a),
    .corr_imag      (imag_a),
    .updated        (updated_a)
  );

  csp_ant_update_lane u_lane_b (
    .clk            (clk),
    .gate_test      (gate_test),
    .stage_subtract (frame_q[3]),
    .stage_multiply (frame_q[4]),
    .stage_final    (frame_q[5]),
    .stage_saturate (frame_q[6]),
    .measured       (group_b),
    .stored         (corrected_b),
    .tracking       (tracking),
    .gain           (word_gain),
    .corr_real      (real_b),
    .corr_imag      (imag_b),
    .updated        (updated_b)
  );

  // Correlation sums: lower real, lower imaginary, upper real, upper imaginary
  logic [1:0] tracking_q;

  always_ff @(posedge clk) begin
    if (frame_q[3]) begin
      tracking_q[0] <= tracking;
    end
    if (frame_q[4]) begin
      tracking_q[1] <= tracking_q[0];
    end
  end

  logic [3:0][39:0] sums_q;
  logic [3:0][39:0] part_a;
  logic [3:0][39:0] part_b;
  logic             take_a_lower;
  logic             take_a_upper;
  logic             take_b_lower;
  logic             take_b_upper;
  logic             sums_clk;

  assign take_a_lower = tracking_q[1] & word_lower_a;
  assign take_a_upper = tracking_q[1] & ~word_lower_a;
  assign take_b_lower = tracking_q[1] & word_lower_b;
  assign take_b_upper = tracking_q[1] & ~word_lower_b;

  assign part_a[0] = take_a_lower ? 40'(signed'(real_a)) : 40'd0;
  assign part_a[1] = take_a_lower ? 40'(signed'(imag_a)) : 40'd0;
  assign part_a[2] = take_a_upper ? 40'(signed'(real_a)) : 40'd0;
  assign part_a[3] = take_a_upper ? 40'(signed'(imag_a)) : 40'd0;
  assign part_b[0] = take_b_lower ? 40'(signed'(real_b)) : 40'd0;
  assign part_b[1] = take_b_lower ? 40'(signed'(imag_b)) : 40'd0;
  assign part_b[2] = take_b_upper ? 40'(signed'(real_b)) : 40'd0;
  assign part_b[3] = take_b_upper ? 40'(signed'(imag_b)) : 40'd0;

  csp_clock_gate u_sums_gate (
    .clk         (clk),
    .enable      (frame_q[5]),
    .test_enable (gate_test),
    .gated_clk   (sums_clk)
  );

  for (genvar sum = 0; sum < 4; sum++) begin : g_sum
    always_ff @(posedge sums_clk) begin
      sums_q[sum] <= (word_first ? 40'd0 : sums_q[sum]) + part_a[sum] + part_b[sum];
    end
  end

  assign sums = sums_q;

  // Armed error injection
  logic       inject_armed_q;
  logic [3:0] inject_slot_q;
  logic [7:0] inject_word_q;
  logic [5:0] inject_bit_0_q;
  logic       inject_enable_0_q;
  logic [5:0] inject_bit_1_q;
  logic       inject_enable_1_q;
  logic       inject_hit;

  assign inject_hit = inject_armed_q & (inject_slot_q == word_slot) & (inject_word_q == word_index);

  always_ff @(posedge clk) begin
    if (reset) begin
      inject_armed_q <= 1'b0;
    end else if (inject_valid) begin
      inject_armed_q <= 1'b1;
    end else if (frame_q[7] && inject_hit) begin
      inject_armed_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (inject_valid) begin
      inject_slot_q <= inject_slot;
      inject_word_q <= inject_data[7:0];
      inject_bit_0_q <= inject_data[13:8];
      inject_enable_0_q <= inject_data[14];
      inject_bit_1_q <= inject_data[21:16];
      inject_enable_1_q <= inject_data[22];
    end
  end

  // Encode
  logic [63:0] code;
  logic [63:0] flips;

  csp_secded_enc u_encode (
    .data ({1'b0, updated_b, updated_a}),
    .code (code)
  );

  assign flips = inject_hit ? (({63'd0, inject_enable_0_q} << inject_bit_0_q) | ({63'd0, inject_enable_1_q} << inject_bit_1_q)) : 64'd0;

  assign write_next = frame_q[7];
  assign write_code = code ^ flips;

endmodule
