// De-rotator: multiplies each beat by exp(-j 2 pi theta)
//
// The phase accumulator starts at phase + slope * k on a reply's first beat
// and then advances by slope times the step in tone index, so one product
// per beat covers the gaps in the tone plan. The top ten bits of theta
// address a quarter-wave sine table, and two dual-term Booth products give
// yI and yQ. The beat leaves five cycles after it enters.
module csp_ant_rotator (
  input  logic               clk,
  input  logic               reset,
  input  logic               gate_test,

  input  logic               beat_valid,
  input  logic               beat_first,
  input  logic [3:0]         beat_position,
  input  logic [12:0]        beat_step,
  input  logic [31:0]        beat_data,
  input  logic [23:0]        reply_phase,
  input  logic [23:0]        reply_slope,

  output logic               y_valid,
  output logic [3:0]         y_position,
  output logic signed [17:0] y_i,
  output logic signed [17:0] y_q
);

  // Control pipeline
  logic [5:2]       valid_q;
  logic [3:0]       position_q [5:2];
  logic             first_q;
  logic [31:0]      data_q [4:2];

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[4:2], beat_valid};
    end
  end

  always_ff @(posedge clk) begin
    position_q[2] <= beat_position;
    position_q[3] <= position_q[2];
    position_q[4] <= position_q[3];
    position_q[5] <= position_q[4];
    first_q <= beat_first;
  end

  // The sample waits for its table values
  logic data_clk;

  csp_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (beat_valid | valid_q[2] | valid_q[3]),
    .test_enable (gate_test),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q[2] <= beat_data;
    data_q[3] <= data_q[2];
    data_q[4] <= data_q[3];
  end

  // Phase advance, with the reply's phase added on its first beat
  logic [23:0] advance_sum;
  logic [23:0] advance_carry;

  csp_booth_mul #(
    .A_WIDTH   (24),
    .B_WIDTH   (13),
    .TERMS     (1),
    .OUT_WIDTH (24)
  ) u_advance (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (gate_test),
    .a           (reply_slope),
    .b           (beat_step),
    .negate      (1'b0),
    .addend      (beat_first ? reply_phase : 24'd0),
    .sum         (advance_sum),
    .carry       (advance_carry)
  );

  // Phase accumulator
  logic [23:0] theta_q;
  logic [23:0] theta_base;

  assign theta_base = first_q ? 24'd0 : theta_q;

  always_ff @(posedge clk) begin
    if (valid_q[2]) begin
      theta_q <= advance_sum + advance_carry + theta_base;
    end
  end

  // Table lookup
  logic [9:0]  turn;
  logic [7:0]  offset;
  logic [8:0]  sin_index;
  logic [8:0]  cos_index;
  logic [12:0] sin_value;
  logic [12:0] cos_value;
  logic [12:0] sin_q;
  logic [12:0] cos_q;
  logic        sin_negative_q;
  logic        cos_negative_q;

  assign turn = theta_q[23:14];
  assign offset = turn[7:0];
  assign sin_index = turn[8] ? 9'd256 - {1'b0, offset} : {1'b0, offset};
  assign cos_index = turn[8] ? {1'b0, offset} : 9'd256 - {1'b0, offset};

  csp_ant_sincos_rom u_sin (
    .index (sin_index),
    .value (sin_value)
  );

  csp_ant_sincos_rom u_cos (
    .index (cos_index),
    .value (cos_value)
  );

  always_ff @(posedge clk) begin
    if (valid_q[3]) begin
      sin_q <= sin_value;
      cos_q <= cos_value;
      sin_negative_q <= turn[9];
      cos_negative_q <= turn[9] ^ turn[8];
    end
  end

  // yI = xI C + xQ S and yQ = xQ C - xI S, rounded at bit 13
  logic [15:0] x_i;
  logic [15:0] x_q;
  logic [30:0] rotated_i_sum;
  logic [30:0] rotated_i_carry;
  logic [30:0] rotated_q_sum;
  logic [30:0] rotated_q_carry;

  assign x_i = data_q[4][31:16];
  assign x_q = data_q[4][15:0];

  csp_booth_mul #(
    .A_WIDTH   (16),
    .B_WIDTH   (14),
    .TERMS     (2),
    .OUT_WIDTH (31),
    .BIAS      (4096)
  ) u_rotate_i (
    .clk         (clk),
    .enable      (valid_q[4]),
    .test_enable (gate_test),
    .a           ({x_q, x_i}),
    .b           ({{1'b0, sin_q}, {1'b0, cos_q}}),
    .negate      ({sin_negative_q, cos_negative_q}),
    .addend      (31'd0),
    .sum         (rotated_i_sum),
    .carry       (rotated_i_carry)
  );

  csp_booth_mul #(
    .A_WIDTH   (16),
    .B_WIDTH   (14),
    .TERMS     (2),
    .OUT_WIDTH (31),
    .BIAS      (4096)
  ) u_rotate_q (
    .clk         (clk),
    .enable      (valid_q[4]),
    .test_enable (gate_test),
    .a           ({x_i, x_q}),
    .b           ({{1'b0, sin_q}, {1'b0, cos_q}}),
    .negate      ({~sin_negative_q, cos_negative_q}),
    .addend      (31'd0),
    .sum         (rotated_q_sum),
    .carry       (rotated_q_carry)
  );

  // Final add
  /* verilator lint_off UNUSEDSIGNAL */
  logic [30:0] rotated_i;
  logic [30:0] rotated_q;
  /* verilator lint_on UNUSEDSIGNAL */

  assign rotated_i = rotated_i_sum + rotated_i_carry;
  assign rotated_q = rotated_q_sum + rotated_q_carry;

  always_ff @(posedge clk) begin
    if (reset) begin
      y_valid <= 1'b0;
    end else begin
      y_valid <= valid_q[5];
    end
  end

  always_ff @(posedge clk) begin
    if (valid_q[5]) begin
      y_position <= position_q[5];
      y_i <= rotated_i[30:13];
      y_q <= rotated_q[30:13];
    end
  end

endmodule
