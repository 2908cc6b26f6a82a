`timescale 1ns/1ps

// Four-state check after reset: every register starts unknown, both resets are
// held for their minimum length with every input at a known idle value, and
// after release no control output of the top or of any partition may be
// unknown. With +skip_reset the resets are never asserted, which must fail.
module csp_top_xcheck_tb;

  localparam real CORE_PERIOD = 1.176;
  localparam real PHY_PERIOD  = 1.5625;

  logic         clk_core = 1'b0;
  logic         clk_phy = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_phy_n = 1'b0;
  logic [7:0]   ing_ready;
  logic         we_req_ready;
  logic         we_egr_valid;
  logic [223:0] we_egr_data;
  logic         we_egr_stale;
  logic         we_egr_last;
  logic [5:0]   scan_out;
  int           errors = 0;

  always #(CORE_PERIOD / 2) clk_core = !clk_core;
  always #(PHY_PERIOD / 2) clk_phy = !clk_phy;

  csp_top dut (
    .clk_core     (clk_core),
    .clk_phy      (clk_phy),
    .rst_core_n   (rst_core_n),
    .rst_phy_n    (rst_phy_n),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (6'd0),
    .scan_out     (scan_out),
    .ing_valid    (8'd0),
    .ing_ready    (ing_ready),
    .ing_data     (256'd0),
    .ing_tone     (96'd0),
    .ing_tag      (128'd0),
    .ing_last     (8'd0),
    .we_req_valid (1'b0),
    .we_req_ready (we_req_ready),
    .we_req_tag   (16'd0),
    .we_egr_valid (we_egr_valid),
    .we_egr_ready (1'b1),
    .we_egr_data  (we_egr_data),
    .we_egr_stale (we_egr_stale),
    .we_egr_last  (we_egr_last)
  );

  // Control outputs, top and partitions
  task automatic check_known(input string when);
    if ($isunknown(ing_ready)) begin
      $error("%s: ing_ready is %b", when, ing_ready);
      errors++;
    end
    if ($isunknown({we_req_ready, we_egr_valid})) begin
      $error("%s: we_req_ready %b, we_egr_valid %b", when, we_req_ready, we_egr_valid);
      errors++;
    end
    if (we_egr_valid === 1'b1 && $isunknown({we_egr_stale, we_egr_last})) begin
      $error("%s: egress flags unknown with valid high", when);
      errors++;
    end
  endtask

  task automatic check_partition(input int index, input logic rd_valid, input logic corr_valid, input logic corr_first);
    if ($isunknown({rd_valid, corr_valid, corr_first})) begin
      $error("partition %0d: rd_resp_valid %b, corr_valid %b, corr_first %b", index, rd_valid, corr_valid, corr_first);
      errors++;
    end
  endtask

  initial begin
    // Both pins low for the minimum length, or never with +skip_reset
    if ($test$plusargs("skip_reset")) begin
      rst_core_n = 1'b1;
      rst_phy_n = 1'b1;
    end else begin
      #100;
      rst_core_n = 1'b1;
      rst_phy_n = 1'b1;
    end

    repeat (200) @(posedge clk_core);

    for (int cycle = 0; cycle < 50; cycle++) begin
      @(negedge clk_core);
      check_known($sformatf("cycle %0d after release", 200 + cycle));
    end
    check_partition(0, dut.u_ant0.rd_resp_valid, dut.u_ant0.corr_valid, dut.u_ant0.corr_first);
    check_partition(1, dut.u_ant1.rd_resp_valid, dut.u_ant1.corr_valid, dut.u_ant1.corr_first);
    check_partition(2, dut.u_ant2.rd_resp_valid, dut.u_ant2.corr_valid, dut.u_ant2.corr_first);
    check_partition(3, dut.u_ant3.rd_resp_valid, dut.u_ant3.corr_valid, dut.u_ant3.corr_first);
    check_partition(4, dut.u_ant4.rd_resp_valid, dut.u_ant4.corr_valid, dut.u_ant4.corr_first);
    check_partition(5, dut.u_ant5.rd_resp_valid, dut.u_ant5.corr_valid, dut.u_ant5.corr_first);
    check_partition(6, dut.u_ant6.rd_resp_valid, dut.u_ant6.corr_valid, dut.u_ant6.corr_first);
    check_partition(7, dut.u_ant7.rd_resp_valid, dut.u_ant7.corr_valid, dut.u_ant7.corr_first);

    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d unknown control outputs", errors);
    $finish;
  end

endmodule
