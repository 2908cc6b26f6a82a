// One group of a bank word through the update and the correlation products
//
// The lane takes the measured group m and the stored group h at frame cycle
// 3 and returns h' = sat14(h + ((m - h) * G + 128) >>> 8) at cycle 7, along
// with conj(h) * m at cycle 5. A fresh word enters with its measurement as
// the base and a gain of zero, so it leaves as h' = m.
module csp_ant_update_lane (
  input  logic        clk,
  input  logic        gate_test,

  input  logic        stage_subtract,
  input  logic        stage_multiply,
  input  logic        stage_final,
  input  logic        stage_saturate,

  input  logic [27:0] measured,
  input  logic [27:0] stored,
  input  logic        tracking,
  input  logic [7:0]  gain,

  output logic [28:0] corr_real,
  output logic [28:0] corr_imag,
  output logic [27:0] updated
);

  function automatic logic [13:0] saturate(logic signed [15:0] value);
    if (value > 16'sd8191) begin
      return 14'h1fff;
    end else if (value < -16'sd8192) begin
      return 14'h2000;
    end else begin
      return value[13:0];
    end
  endfunction

  logic [13:0] m_i;
  logic [13:0] m_q;
  logic [13:0] h_i;
  logic [13:0] h_q;

  assign m_i = measured[27:14];
  assign m_q = measured[13:0];
  assign h_i = stored[27:14];
  assign h_q = stored[13:0];

  // Subtract
  logic        subtract_clk;
  logic [14:0] delta_i_q;
  logic [14:0] delta_q_q;
  logic [8:0]  gain_q;
  logic [27:0] base_subtract_q;
  logic [27:0] base_multiply_q;
  logic [27:0] base_final_q;

  csp_clock_gate u_subtract_gate (
    .clk         (clk),
    .enable      (stage_subtract),
    .test_enable (gate_test),
    .gated_clk   (subtract_clk)
  );

  always_ff @(posedge subtract_clk) begin
    delta_i_q <= {m_i[13], m_i} - {h_i[13], h_i};
    delta_q_q <= {m_q[13], m_q} - {h_q[13], h_q};
    gain_q <= tracking ? {1'b0, gain} : 9'd0;
    base_subtract_q <= tracking ? stored : measured;
  end

  // conj(h) * m as two dual-term products
  logic [28:0] real_sum;
  logic [28:0] real_carry;
  logic [28:0] imag_sum;
  logic [28:0] imag_carry;

  csp_booth_mul #(
    .A_WIDTH   (14),
    .B_WIDTH   (14),
    .TERMS     (2),
    .OUT_WIDTH (29)
  ) u_corr_real (
    .clk         (clk),
    .enable      (stage_subtract),
    .test_enable (gate_test),
    .a           ({h_q, h_i}),
    .b           ({m_q, m_i}),
    .negate      (2'b00),
    .addend      (29'd0),
    .sum         (real_sum),
    .carry       (real_carry)
  );

  csp_booth_mul #(
    .A_WIDTH   (14),
    .B_WIDTH   (14),
    .TERMS     (2),
    .OUT_WIDTH (29)
  ) u_corr_imag (
    .clk         (clk),
    .enable      (stage_subtract),
    .test_enable (gate_test),
    .a           ({h_q, h_i}),
    .b           ({m_i, m_q}),
    .negate      (2'b10),
    .addend      (29'd0),
    .sum         (imag_sum),
    .carry       (imag_carry)
  );

  // Gain products, with the rounding constant in the tree
  logic [23:0] step_i_sum;
  logic [23:0] step_i_carry;
  logic [23:0] step_q_sum;
  logic [23:0] step_q_carry;

  csp_booth_mul #(
    .A_WIDTH   (15),
    .B_WIDTH   (9),
    .TERMS     (1),
    .OUT_WIDTH (24),
    .BIAS      (128)
  ) u_step_i (
    .clk         (clk),
    .enable      (stage_multiply),
    .test_enable (gate_test),
    .a           (delta_i_q),
    .b           (gain_q),
    .negate      (1'b0),
    .addend      (24'd0),
    .sum         (step_i_sum),
    .carry       (step_i_carry)
  );

  csp_booth_mul #(
    .A_WIDTH   (15),
    .B_WIDTH   (9),
    .TERMS     (1),
    .OUT_WIDTH (24),
    .BIAS      (128)
  ) u_step_q (
    .clk         (clk),
    .enable      (stage_multiply),
    .test_enable (gate_test),
    .a           (delta_q_q),
    .b           (gain_q),
    .negate      (1'b0),
    .addend      (24'd0),
    .sum         (step_q_sum),
    .carry       (step_q_carry)
  );

  // Final adds
  logic        multiply_clk;
  logic        final_clk;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0] step_i;
  logic [23:0] step_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] shift_i_q;
  logic [15:0] shift_q_q;

  assign step_i = step_i_sum + step_i_carry;
  assign step_q = step_q_sum + step_q_carry;

  csp_clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      (stage_multiply),
    .test_enable (gate_test),
    .gated_clk   (multiply_clk)
  );

  always_ff @(posedge multiply_clk) begin
    corr_real <= real_sum + real_carry;
    corr_imag <= imag_sum + imag_carry;
    base_multiply_q <= base_subtract_q;
  end

  csp_clock_gate u_final_gate (
    .clk         (clk),
    .enable      (stage_final),
    .test_enable (gate_test),
    .gated_clk   (final_clk)
  );

  always_ff @(posedge final_clk) begin
    shift_i_q <= step_i[23:8];
    shift_q_q <= step_q[23:8];
    base_final_q <= base_multiply_q;
  end

  // Add and saturate
  logic [15:0] sum_i;
  logic [15:0] sum_q;
  logic        saturate_clk;

  assign sum_i = {{2{base_final_q[27]}}, base_final_q[27:14]} + shift_i_q;
  assign sum_q = {{2{base_final_q[13]}}, base_final_q[13:0]} + shift_q_q;

  csp_clock_gate u_saturate_gate (
    .clk         (clk),
    .enable      (stage_saturate),
    .test_enable (gate_test),
    .gated_clk   (saturate_clk)
  );

  always_ff @(posedge saturate_clk) begin
    updated <= {saturate(sum_i), saturate(sum_q)};
  end

endmodule
