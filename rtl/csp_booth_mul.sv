// Signed radix-4 Booth multiplier, sum of TERMS products, carry-save output
//
// We recode each b operand into radix-4 digits, select 0, a or 2a per digit
// and reduce all rows with a tree of 3:2 compressors. The result register
// holds the two carry-save vectors, and the caller does the final add in the
// next stage. A set negate bit subtracts that term's product, and BIAS plus
// addend are folded into the tree, all modulo 2^OUT_WIDTH.
module csp_booth_mul #(
  parameter int     A_WIDTH   = 16,
  parameter int     B_WIDTH   = 14,
  parameter int     TERMS     = 1,
  parameter int     OUT_WIDTH = 30,
  parameter longint BIAS      = 0
) (
  input  logic                            clk,
  input  logic                            enable,
  input  logic                            test_enable,
  input  logic [TERMS-1:0][A_WIDTH-1:0]   a,
  input  logic [TERMS-1:0][B_WIDTH-1:0]   b,
  input  logic [TERMS-1:0]                negate,
  input  logic [OUT_WIDTH-1:0]            addend,
  output logic [OUT_WIDTH-1:0]            sum,
  output logic [OUT_WIDTH-1:0]            carry
);

  localparam int B_EXTENDED = B_WIDTH + (B_WIDTH % 2);
  localparam int DIGITS     = B_EXTENDED / 2;
  localparam int ROW_WIDTH  = A_WIDTH + 1;
  localparam int ROWS       = TERMS * DIGITS + TERMS + 2;

  // Each row is stored with its sign bit inverted, which turns the sign
  // extension of every row into one constant that is added once.
  function automatic logic [OUT_WIDTH-1:0] correction();
    logic [OUT_WIDTH-1:0] value;
    value = OUT_WIDTH'(BIAS);
    for (int term = 0; term < TERMS; term++) begin
      for (int digit = 0; digit < DIGITS; digit++) begin
        value = value - (OUT_WIDTH'(1) << (ROW_WIDTH - 1 + 2 * digit));
      end
    end
    return value;
  endfunction

  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = (count / 3) * 2 + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    for (int step = 0; step < 64; step++) begin
      if (count > 2) begin
        count = (count / 3) * 2 + count % 3;
        levels++;
      end
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [OUT_WIDTH-1:0] tree [LEVELS+1][ROWS] /* verilator split_var */;

  // Partial products
  for (genvar term = 0; term < TERMS; term++) begin : g_term
    logic [B_EXTENDED:0]   recode;
    logic [OUT_WIDTH-1:0]  neg_row;
    logic [ROW_WIDTH-1:0]  single;
    logic [ROW_WIDTH-1:0]  double;

    assign recode = {{(B_EXTENDED - B_WIDTH){b[term][B_WIDTH-1]}}, b[term], 1'b0};
    assign single = {a[term][A_WIDTH-1], a[term]};
    assign double = {a[term], 1'b0};

    for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
      logic                 take_one;
      logic                 take_two;
      logic                 negative;
      logic [ROW_WIDTH-1:0] selected;
      logic [ROW_WIDTH-1:0] row;

      assign take_one = recode[2*digit+1] ^ recode[2*digit];
      assign take_two = (recode[2*digit+2] & ~recode[2*digit+1] & ~recode[2*digit])
                      | (~recode[2*digit+2] & recode[2*digit+1] & recode[2*digit]);
      assign negative = recode[2*digit+2] ^ negate[term];
      assign selected = ({ROW_WIDTH{take_one}} & single) | ({ROW_WIDTH{take_two}} & double);
      assign row = selected ^ {~negative, {(ROW_WIDTH - 1){negative}}};
      assign tree[0][term * DIGITS + digit] = OUT_WIDTH'({{OUT_WIDTH{1'b0}}, row} << (2 * digit));
      if (2 * digit < OUT_WIDTH) begin : g_neg
        assign neg_row[2*digit] = negative;
      end
      if (2 * digit + 1 < OUT_WIDTH) begin : g_gap
        assign neg_row[2*digit+1] = 1'b0;
      end
    end

    if (2 * DIGITS < OUT_WIDTH) begin : g_neg_top
      assign neg_row[OUT_WIDTH-1:2*DIGITS] = '0;
    end

    assign tree[0][TERMS * DIGITS + term] = neg_row;
  end

  assign tree[0][ROWS-2] = correction();
  assign tree[0][ROWS-1] = addend;

  // Reduction tree
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int IN_ROWS  = rows_at(level);
    localparam int GROUPS   = IN_ROWS / 3;
    localparam int OUT_ROWS = rows_at(level + 1);

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [OUT_WIDTH-1:0] x;
      logic [OUT_WIDTH-1:0] y;
      logic [OUT_WIDTH-1:0] z;
      /* verilator lint_off UNUSEDSIGNAL */
      logic [OUT_WIDTH-1:0] majority;
      /* verilator lint_on UNUSEDSIGNAL */

      assign x = tree[level][3*group];
      assign y = tree[level][3*group+1];
      assign z = tree[level][3*group+2];
      assign majority = (x & y) | (x & z) | (y & z);
      assign tree[level+1][2*group] = x ^ y ^ z;
      assign tree[level+1][2*group+1] = {majority[OUT_WIDTH-2:0], 1'b0};
    end

    for (genvar rest = 3 * GROUPS; rest < IN_ROWS; rest++) begin : g_pass
      assign tree[level+1][2*GROUPS+rest-3*GROUPS] = tree[level][rest];
    end

    for (genvar unused = OUT_ROWS; unused < ROWS; unused++) begin : g_fill
      assign tree[level+1][unused] = '0;
    end
  end

  // Carry-save result
  logic gated_clk;

  csp_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    sum <= tree[LEVELS][0];
    carry <= tree[LEVELS][1];
  end

endmodule
