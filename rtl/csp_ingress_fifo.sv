// Ingress FIFO for one lane, 8 entries, clk_phy in and clk_core out.
// Pointers cross as 4-bit Gray counts through two-flop synchronisers. Each entry is
// written on its own gated clk_phy, and the read side takes the head through a
// multiplexer only once the synchronised write pointer shows the entry as written.
module csp_ingress_fifo (
  input  logic        clk_phy,
  input  logic        clk_core,
  input  logic        scan_en,
  input  logic        wr_run,
  input  logic        wr_flush,
  input  logic        rd_rst,

  input  logic        ing_valid,
  input  logic [31:0] ing_data,
  input  logic [11:0] ing_tone,
  input  logic [15:0] ing_tag,
  input  logic        ing_last,
  output logic        ing_ready,

  input  logic        rd_take,
  output logic        rd_valid,
  output logic [31:0] rd_data,
  output logic [11:0] rd_tone,
  output logic [15:0] rd_tag,
  output logic        rd_last
);

  localparam int DEPTH = 8;
  localparam int WIDTH = 61;

  logic [3:0]       wr_ptr;
  logic [3:0]       wr_ptr_step;
  logic [3:0]       wr_gray;
  logic [3:0]       rd_gray_sync;
  logic [3:0]       rd_ptr_sync;
  logic             push;
  logic [3:0]       fill;

  logic [3:0]       rd_ptr;
  logic [3:0]       rd_ptr_next;
  logic [3:0]       rd_gray;
  logic [3:0]       wr_gray_sync;
  logic             pop;

  logic [DEPTH-1:0] entry_clk;
  logic [WIDTH-1:0] entry [DEPTH];
  logic [WIDTH-1:0] head;

  // Write pointer
  assign push        = ing_valid & ing_ready;
  assign wr_ptr_step = wr_ptr + 4'd1;

  always_ff @(posedge clk_phy) begin
    if (wr_flush) begin
      wr_ptr  <= '0;
      wr_gray <= '0;
    end else if (push) begin
      wr_ptr  <= wr_ptr_step;
      wr_gray <= wr_ptr_step ^ (wr_ptr_step >> 1);
    end
  end

  // Free space seen from the write side
  csp_sync #(.WIDTH(4)) u_rd_gray_sync (
    .clk      (clk_phy),
    .async_in (rd_gray),
    .sync_out (rd_gray_sync)
  );

  assign rd_ptr_sync[3] = rd_gray_sync[3];
  assign rd_ptr_sync[2] = rd_ptr_sync[3] ^ rd_gray_sync[2];
  assign rd_ptr_sync[1] = rd_ptr_sync[2] ^ rd_gray_sync[1];
  assign rd_ptr_sync[0] = rd_ptr_sync[1] ^ rd_gray_sync[0];

  // The fill is formed from registers alone, so the ing_valid pin only picks
  // between the two comparisons on its way to ing_ready.
  assign fill = wr_ptr - rd_ptr_sync;

  always_ff @(posedge clk_phy) begin
    ing_ready <= wr_run & (push ? (fill != 4'd7) : (fill != 4'd8));
  end

  // Storage
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    csp_clock_gate u_gate (
      .clk         (clk_phy),
      .enable      (push && (wr_ptr[2:0] == index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[index])
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clk[index]) begin
      stored <= {ing_last, ing_tag, ing_tone, ing_data};
    end

    assign entry[index] = stored;
  end

  // Read side
  csp_sync #(.WIDTH(4)) u_wr_gray_sync (
    .clk      (clk_core),
    .async_in (wr_gray),
    .sync_out (wr_gray_sync)
  );

  assign rd_valid    = !rd_rst && (rd_gray != wr_gray_sync);
  assign pop         = rd_take & rd_valid;
  assign rd_ptr_next = rd_ptr + 4'd1;

  always_ff @(posedge clk_core) begin
    if (rd_rst) begin
      rd_ptr  <= '0;
      rd_gray <= '0;
    end else if (pop) begin
      rd_ptr  <= rd_ptr_next;
      rd_gray <= rd_ptr_next ^ (rd_ptr_next >> 1);
    end
  end

  assign head = entry[rd_ptr[2:0]];
  assign {rd_last, rd_tag, rd_tone, rd_data} = head;

endmodule
