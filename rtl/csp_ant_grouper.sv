// Tone grouper: averages eight de-rotated beats into one 14-bit I/Q pair
module csp_ant_grouper (
  input  logic               clk,
  input  logic               gate_test,

  input  logic               y_valid,
  input  logic [3:0]         y_position,
  input  logic signed [17:0] y_i,
  input  logic signed [17:0] y_q,

  output logic               word_done,
  output logic [27:0]        group_a,
  output logic [27:0]        group_b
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

  // Running sums, started at 16 for the rounding
  logic               sum_clk;
  logic signed [20:0] sum_i_q;
  logic signed [20:0] sum_q_q;
  logic signed [20:0] total_i;
  logic signed [20:0] total_q;
  logic               group_start;
  logic               group_end;

  assign group_start = y_position[2:0] == 3'd0;
  assign group_end = y_position[2:0] == 3'd7;
  assign total_i = (group_start ? 21'sd16 : sum_i_q) + 21'(y_i);
  assign total_q = (group_start ? 21'sd16 : sum_q_q) + 21'(y_q);

  csp_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (y_valid),
    .test_enable (gate_test),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_i_q <= total_i;
    sum_q_q <= total_q;
  end

  // Group values, I above Q
  logic [27:0] group_value;
  logic        load_a;
  logic        load_b;
  logic        group_a_clk;
  logic        group_b_clk;

  assign group_value = {saturate(total_i[20:5]), saturate(total_q[20:5])};
  assign load_a = y_valid & group_end & ~y_position[3];
  assign load_b = y_valid & group_end & y_position[3];
  assign word_done = load_b;

  csp_clock_gate u_group_a_gate (
    .clk         (clk),
    .enable      (load_a),
    .test_enable (gate_test),
    .gated_clk   (group_a_clk)
  );

  csp_clock_gate u_group_b_gate (
    .clk         (clk),
    .enable      (load_b),
    .test_enable (gate_test),
    .gated_clk   (group_b_clk)
  );

  always_ff @(posedge group_a_clk) begin
    group_a <= group_value;
  end

  always_ff @(posedge group_b_clk) begin
    group_b <= group_value;
  end

endmodule
