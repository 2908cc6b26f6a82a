// Shift check of one scan chain against its traced length and polarity
module scan_chain_check #(
  parameter int CHAIN    = 0,
  parameter int LENGTH   = 1,
  parameter bit INVERTED = 1'b0
) (
  input  logic clk,
  output logic scan_in,
  input  logic scan_out,
  output logic done,
  output logic passed
);

  // Pattern: zeros, a walking one, zeros, then 0011 repeated, each part longer than the chain.
  // The zeros before the walking one and the 0011 phase differ from chain to chain, so two
  // chains of equal length that are swapped also fail.
  localparam int FILL  = LENGTH + 4 + 3 * CHAIN;
  localparam int GAP   = LENGTH + 4;
  localparam int RUN   = LENGTH + 8;
  localparam int TOTAL = FILL + 1 + GAP + RUN;
  localparam int SHOWN = 5;

  int shifts = 0;
  int compared = 0;
  int mismatches = 0;
  int ones_in_place = 0;

  function automatic logic pattern(int position);
    if (position < FILL)
      return 1'b0;
    if (position == FILL)
      return 1'b1;
    if (position <= FILL + GAP)
      return 1'b0;
    if (position < TOTAL)
      return ((position - FILL - GAP - 1 + CHAIN) % 4) >= 2;
    return 1'b0;
  endfunction

  initial begin
    scan_in = pattern(0);
    done = 1'b0;
  end

  always @(posedge clk)
    shifts <= shifts + 1;

  // Compare, then drive the next bit, both away from the rising edge
  always @(negedge clk) begin
    if (!done && shifts >= LENGTH) begin
      automatic logic expected = pattern(shifts - LENGTH) ^ INVERTED;
      if (scan_out !== expected) begin
        if (mismatches < SHOWN)
          $display("chain %0d: after %0d shifts, pattern bit %0d: expected %b, scan_out %b",
                   CHAIN, shifts, shifts - LENGTH, expected, scan_out);
        mismatches++;
      end else if (pattern(shifts - LENGTH)) begin
        ones_in_place++;
      end
      compared++;
      if (shifts - LENGTH == TOTAL - 1)
        done = 1'b1;
    end
    scan_in = pattern(shifts);
  end

  function automatic int ones_expected();
    int count = 0;
    for (int position = 0; position < TOTAL; position++)
      count += pattern(position);
    return count;
  endfunction

  assign passed = done && mismatches == 0 && compared == TOTAL;

  final
    $display("chain %0d: %0d flops, %s, %0d of %0d bits compared, %0d of %0d ones in place, %0d mismatches: %s",
             CHAIN, LENGTH, INVERTED ? "inverted" : "true", compared, TOTAL, ones_in_place, ones_expected(), mismatches,
             passed ? "PASS" : "FAIL");

endmodule
