// Reset controller for the ingress FIFOs and the core domain.
// The clk_phy write side stops accepting first, the clk_core read side is reset once
// that stop has crossed, and the core logic only resets behind it. Release runs in the
// same order, and the write side restarts once the read side's release has crossed back.
// In test_mode the synchronisers are bypassed and the pins drive the outputs directly.
module csp_reset_ctrl (
  input  logic clk_core,
  input  logic clk_phy,
  input  logic rst_core_n,
  input  logic rst_phy_n,
  input  logic test_mode,
  output logic wr_run,
  output logic wr_flush,
  output logic rd_rst,
  output logic core_rst
);

  // Write side states as {run, stop_or_flush, flush}
  localparam logic [2:0] RUN   = 3'b100;
  localparam logic [2:0] STOP  = 3'b010;
  localparam logic [2:0] FLUSH = 3'b011;
  localparam logic [2:0] WAIT  = 3'b000;

  logic core_req;
  logic core_req_phy;
  logic phy_req;
  logic rd_rst_sync;
  logic rd_rst_phy;
  logic [2:0] state;
  logic       stopped;
  logic [2:0] state_next;
  logic request_phy;
  logic pins_idle;

  // Pin synchronisers
  // The core pin is also sampled straight into clk_phy, so that ing_ready falls
  // within four clk_phy cycles for either pin.
  csp_sync #(.WIDTH(1)) u_core_req (
    .clk      (clk_core),
    .async_in (!rst_core_n),
    .sync_out (core_req)
  );

  csp_sync #(.WIDTH(1)) u_core_req_phy (
    .clk      (clk_phy),
    .async_in (!rst_core_n),
    .sync_out (core_req_phy)
  );

  csp_sync #(.WIDTH(1)) u_phy_req (
    .clk      (clk_phy),
    .async_in (!rst_phy_n),
    .sync_out (phy_req)
  );

  // Hand-shake between the FIFO sides
  csp_sync #(.WIDTH(1)) u_rd_rst (
    .clk      (clk_core),
    .async_in (stopped),
    .sync_out (rd_rst_sync)
  );

  csp_sync #(.WIDTH(1)) u_rd_rst_phy (
    .clk      (clk_phy),
    .async_in (rd_rst_sync),
    .sync_out (rd_rst_phy)
  );

  // Write side state machine
  assign request_phy = phy_req | core_req_phy;

  always_comb begin
    case (state)
      RUN:     state_next = request_phy ? STOP : RUN;
      STOP:    state_next = rd_rst_phy ? FLUSH : STOP;
      FLUSH:   state_next = request_phy ? FLUSH : WAIT;
      WAIT: begin
        if (request_phy)
          state_next = STOP;
        else if (!rd_rst_phy)
          state_next = RUN;
        else
          state_next = WAIT;
      end
      default: state_next = STOP;
    endcase
  end

  // The stopped flag rises one cycle after wr_run falls, on the same edge as the
  // FIFOs' ing_ready registers. Without that cycle a fast clk_core could see rd_rst
  // while ing_ready is still high.
  always_ff @(posedge clk_phy) begin
    state   <= state_next;
    stopped <= state[1];
  end

  // Outputs
  assign pins_idle = rst_core_n & rst_phy_n;

  assign wr_run   = test_mode ? pins_idle  : state[2];
  assign wr_flush = test_mode ? !pins_idle : state[0];
  assign rd_rst   = test_mode ? !pins_idle : rd_rst_sync;
  assign core_rst = test_mode ? !rst_core_n : (core_req & rd_rst_sync);

endmodule
