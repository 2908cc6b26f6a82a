`timescale 1ns/1ps

// Scan shift bench for the routed csp_top netlist, flat with its eight partitions
module csp_top_scan_tb;
  import scan_chains::*;

  // Both clocks shift at 10 ns in phase. No chain crosses between them, so the phase is free.
  localparam real PERIOD = 10.0;

  logic              clk_core = 1'b0;
  logic              clk_phy = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] done;
  logic [CHAINS-1:0] passed;

  always #(PERIOD / 2) begin
    clk_core = !clk_core;
    clk_phy = !clk_phy;
  end

  // Shift mode, resets inactive, functional inputs idle
  csp_top dut (
    .clk_core     (clk_core),
    .clk_phy      (clk_phy),
    .rst_core_n   (1'b1),
    .rst_phy_n    (1'b1),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .ing_valid    (8'd0),
    .ing_ready    (),
    .ing_data     (256'd0),
    .ing_tone     (96'd0),
    .ing_tag      (128'd0),
    .ing_last     (8'd0),
    .we_req_valid (1'b0),
    .we_req_ready (),
    .we_req_tag   (16'd0),
    .we_egr_valid (),
    .we_egr_ready (1'b0),
    .we_egr_data  (),
    .we_egr_stale (),
    .we_egr_last  ()
  );

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    scan_chain_check #(
      .CHAIN    (chain),
      .LENGTH   (LENGTH[chain]),
      .INVERTED (INVERTED[chain])
    ) u_check (
      .clk      (clk_core),
      .scan_in  (scan_in[chain]),
      .scan_out (scan_out[chain]),
      .done     (done[chain]),
      .passed   (passed[chain])
    );
  end

  // Every chain done, or a time-out well past the longest flush
  initial begin
    fork
      wait (&done);
      #(PERIOD * (5 * LONGEST + 100));
    join_any
    @(posedge clk_core);
    if (&passed) begin
      $display("SCAN PASS: %0d chains of csp_top shifted intact", CHAINS);
    end else begin
      $error("scan shift failed");
      $display("SCAN FAIL: chains done %b, passed %b", done, passed);
    end
    $finish;
  end

endmodule
