// Banks of the partition, one per slot, with the shared read and decode path
//
// Every bank input comes straight from a register. A read issued in cycle A
// (its address at the bank) gives corrected data in a register three cycles
// later, at A+3, for the update or the readout, whichever issued it. The
// readout never reads in a cycle in which the update reads any bank or
// writes the same bank, so one read path serves both.
module csp_ant_store #(
  parameter int STREAMS = 8
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        gate_test,

  input  logic        update_read,
  input  logic        update_write,
  input  logic [3:0]  update_slot,
  input  logic [7:0]  update_word,
  input  logic [63:0] update_code,

  input  logic        readout_read,
  input  logic [3:0]  readout_slot,
  input  logic [7:0]  readout_word,

  output logic [55:0] read_data,
  output logic        read_double_error
);

  // Bank ports
  logic [STREAMS-1:0]       ce_q;
  logic [STREAMS-1:0]       we_q;
  logic [7:0]               addr_q [STREAMS];
  logic [63:0]              wdata_q;
  logic [STREAMS-1:0][63:0] rdata;
  logic                     wdata_clk;

  for (genvar slot = 0; slot < STREAMS; slot++) begin : g_bank
    logic update_hit;
    logic readout_hit;

    assign update_hit = (update_read | update_write) & (update_slot == 4'(slot));
    assign readout_hit = readout_read & (readout_slot == 4'(slot));

    always_ff @(posedge clk) begin
      if (reset) begin
        ce_q[slot] <= 1'b0;
        we_q[slot] <= 1'b0;
      end else begin
        ce_q[slot] <= update_hit | readout_hit;
        we_q[slot] <= update_write & (update_slot == 4'(slot));
      end
    end

    always_ff @(posedge clk) begin
      if (update_hit) begin
        addr_q[slot] <= update_word;
      end else if (readout_hit) begin
        addr_q[slot] <= readout_word;
      end
    end

    csp_bank u_bank (
      .clk   (clk),
      .ce    (ce_q[slot]),
      .we    (we_q[slot]),
      .addr  (addr_q[slot]),
      .wdata (wdata_q),
      .rdata (rdata[slot])
    );
  end

  csp_clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (update_write),
    .test_enable (gate_test),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    wdata_q <= update_code;
  end

  // Read data register
  logic [STREAMS-1:0] select_q;
  logic               captured_q;
  logic [63:0]        selected;
  logic [63:0]        code_q;
  logic               code_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      select_q <= '0;
      captured_q <= 1'b0;
    end else begin
      select_q <= ce_q & ~we_q;
      captured_q <= |select_q;
    end
  end

  always_comb begin
    selected = '0;
    for (int slot = 0; slot < STREAMS; slot++) begin
      selected |= {64{select_q[slot]}} & rdata[slot];
    end
  end

  csp_clock_gate u_code_gate (
    .clk         (clk),
    .enable      (|select_q),
    .test_enable (gate_test),
    .gated_clk   (code_clk)
  );

  always_ff @(posedge code_clk) begin
    code_q <= selected;
  end

  // Decode and correct, dropping the spare bit d[56]
  /* verilator lint_off UNUSEDSIGNAL */
  logic [56:0] decoded;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        double_error;
  logic        decoded_clk;

  csp_secded_dec u_decode (
    .code         (code_q),
    .data         (decoded),
    .double_error (double_error)
  );

  csp_clock_gate u_decoded_gate (
    .clk         (clk),
    .enable      (captured_q),
    .test_enable (gate_test),
    .gated_clk   (decoded_clk)
  );

  always_ff @(posedge decoded_clk) begin
    read_data <= decoded[55:0];
    read_double_error <= double_error;
  end

endmodule
