`timescale 1ns/1ps

// Scan shift bench for the routed csp_ant netlist
module csp_ant_scan_tb;
  import scan_chains::*;

  localparam real PERIOD = 10.0;

  logic              clk_core = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] done;
  logic [CHAINS-1:0] passed;

  always #(PERIOD / 2) clk_core = !clk_core;

  // Shift mode, resets inactive, functional inputs idle
  csp_ant dut (
    .clk_core       (clk_core),
    .rst_core_n     (1'b1),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .tone_valid     (1'b0),
    .tone_first     (1'b0),
    .tone_last      (1'b0),
    .tone_cut       (1'b0),
    .tone_known     (1'b0),
    .tone_slot      (4'd0),
    .tone_index     (12'd0),
    .tone_data      (32'd0),
    .tone_cmd_valid (1'b0),
    .tone_cmd_op    (3'd0),
    .tone_cmd_slot  (4'd0),
    .tone_cmd_data  (64'd0),
    .rd_req_valid   (1'b0),
    .rd_req_slot    (4'd0),
    .rd_req_word    (8'd0),
    .corr_valid     (),
    .corr_first     (),
    .corr_data      (),
    .rd_resp_valid  (),
    .rd_resp_stale  (),
    .rd_resp_data   ()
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
      $display("SCAN PASS: %0d chains of csp_ant shifted intact", CHAINS);
    end else begin
      $error("scan shift failed");
      $display("SCAN FAIL: chains done %b, passed %b", done, passed);
    end
    $finish;
  end

endmodule
