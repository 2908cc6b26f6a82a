// Readout and egress engine, serving one weight engine request at a time.
// The request is registered at the pins and its tag is looked up in the next cycle.
// The entry's words are then requested from all partitions at most every other cycle
// while the egress FIFO has room for every word in flight. Each response word fills
// one FIFO entry and leaves as two beats, and a miss, an unwritten entry or a close
// ends with one zero, stale, last beat.
module csp_readout #(
  parameter int STREAMS = 8
) (
  input  logic                   clk_core,
  input  logic                   core_rst,
  input  logic                   scan_en,

  input  logic                   we_req_valid,
  output logic                   we_req_ready,
  input  logic [15:0]            we_req_tag,
  output logic                   we_egr_valid,
  input  logic                   we_egr_ready,
  output logic [223:0]           we_egr_data,
  output logic                   we_egr_stale,
  output logic                   we_egr_last,

  input  logic [2*STREAMS-1:0]   entry_state,
  input  logic [16*STREAMS-1:0]  entry_tag,
  input  logic [9*STREAMS-1:0]   entry_extent,
  input  logic [STREAMS-1:0]     entry_aged,

  output logic                   rd_req_valid,
  output logic [3:0]             rd_req_slot,
  output logic [7:0]             rd_req_word,
  input  logic                   rd_resp_valid,
  input  logic [56*8-1:0]        rd_resp_data,
  input  logic [7:0]             rd_resp_stale
);

  localparam logic [1:0] ENTRY_OPEN = 2'd1;
  localparam int         ENTRIES    = 8;

  localparam logic [1:0] IDLE   = 2'd0;
  localparam logic [1:0] FETCH  = 2'd1;
  localparam logic [1:0] FINISH = 2'd2;
  localparam logic [1:0] DRAIN  = 2'd3;

  logic [1:0]         state;
  logic [1:0]         state_next;
  logic               request_taken;
  logic [15:0]        request_tag;
  logic               lookup;
  logic [STREAMS-1:0] read_match;

  logic [STREAMS-1:0] match;
  logic               hit;
  logic [3:0]         match_slot;
  logic [8:0]         match_extent;
  logic               match_aged;

  logic [8:0]         extent;
  logic [7:0]         last_word;
  logic               aged;
  logic [8:0]         next_word;
  logic [7:0]         received;
  logic [3:0]         in_flight;
  logic               slot_open;
  logic               credit;
  logic               issue;
  logic               response;
  logic               short_end;

  logic               push;
  logic               push_single;
  logic               push_last;
  logic               pop;
  logic               load;
  logic [2:0]         write_pointer;
  logic [2:0]         read_pointer;
  logic [3:0]         used;
  logic               half;

  logic [ENTRIES-1:0] entry_clk;
  logic [450:0]       entry [ENTRIES];
  logic [450:0]       head;
  logic               head_single;
  logic               head_last;
  logic               head_stale;
  logic [447:0]       head_data;
  logic [223:0]       beat_data;
  logic               output_clk;

  // Request pin registers
  // The tag is sampled at every edge, so it holds the accepted tag in the cycle
  // after the transfer, which is the look-up cycle.
  always_ff @(posedge clk_core) begin
    if (core_rst)
      request_taken <= 1'b0;
    else
      request_taken <= we_req_valid & we_req_ready;
  end

  always_ff @(posedge clk_core) begin
    request_tag <= we_req_tag;
  end

  assign lookup = (state == IDLE) && request_taken;

  // Tag look-up
  for (genvar slot = 0; slot < STREAMS; slot++) begin : g_match
    assign match[slot] = (entry_state[2*slot +: 2] == ENTRY_OPEN) && (entry_tag[16*slot +: 16] == request_tag);
  end

  always_comb begin
    match_slot   = '0;
    match_extent = '0;
    match_aged   = 1'b0;
    for (int slot = 0; slot < STREAMS; slot++) begin
      if (match[slot]) begin
        match_slot   = match_slot | slot[3:0];
        match_extent = match_extent | entry_extent[9*slot +: 9];
        match_aged   = match_aged | entry_aged[slot];
      end
    end
  end

  assign hit = |match;

  // Request sequencing
  always_comb begin
    slot_open = 1'b0;
    for (int slot = 0; slot < STREAMS; slot++)
      if (read_match[slot] && entry_state[2*slot +: 2] == ENTRY_OPEN)
        slot_open = 1'b1;
  end
  assign credit    = ({1'b0, in_flight} + {1'b0, used}) < 5'(ENTRIES);
  assign issue     = (state == FETCH) && slot_open && (next_word != extent) && credit && !rd_req_valid;
  assign response  = rd_resp_valid && (in_flight != 4'd0);
  assign short_end = (next_word != extent) || (extent == 9'd0);

  always_comb begin
    state_next = state;
    case (state)
      IDLE:    if (request_taken) state_next = FETCH;
      FETCH:   if (!slot_open || next_word == extent) state_next = FINISH;
      FINISH:  if (in_flight == 4'd0 && (!short_end || used != 4'(ENTRIES))) state_next = DRAIN;
      DRAIN:   if (we_egr_valid && we_egr_ready && we_egr_last) state_next = IDLE;
      default: state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      state        <= IDLE;
      we_req_ready <= 1'b0;
      rd_req_valid <= 1'b0;
      next_word    <= '0;
      received     <= '0;
      in_flight    <= '0;
    end else begin
      state        <= state_next;
      we_req_ready <= (state_next == IDLE) && !(we_req_valid && we_req_ready);
      rd_req_valid <= issue;
      if (state == IDLE) begin
        next_word <= '0;
        received  <= '0;
      end else begin
        next_word <= next_word + {8'd0, issue};
        received  <= received + {7'd0, response};
      end
      in_flight <= in_flight + {3'd0, issue} - {3'd0, response};
    end
  end

  always_ff @(posedge clk_core) begin
    if (lookup) begin
      read_match  <= match;
      rd_req_slot <= match_slot;
      extent      <= hit ? match_extent : 9'd0;
      aged        <= match_aged;
    end
    if (state == FETCH)
      last_word <= 8'(extent - 9'd1);
    if (issue)
      rd_req_word <= next_word[7:0];
  end

  // Egress FIFO writes, one entry per word or per single closing beat
  // A miss or an unwritten entry reaches FINISH with extent zero and ends the same way
  // as a close, with one single-beat entry.
  assign push_single = (state == FINISH) && in_flight == 4'd0 && short_end && used != 4'(ENTRIES);
  assign push        = response || push_single;
  assign push_last   = received == last_word;

  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic [450:0] stored;

    csp_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (push && (write_pointer == index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[index])
    );

    always_ff @(posedge entry_clk[index]) begin
      stored <= {push_single, push_last, push_single || aged || (|rd_resp_stale), rd_resp_data};
    end

    assign entry[index] = stored;
  end

  // Egress FIFO reads, two beats per word entry
  assign head = entry[read_pointer];
  assign {head_single, head_last, head_stale, head_data} = head;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    assign beat_data[28*lane +: 28] = head_single ? 28'd0 :
                                      half ? head_data[56*lane + 28 +: 28] : head_data[56*lane +: 28];
  end

  assign load = (used != 4'd0) && (!we_egr_valid || we_egr_ready);
  assign pop  = load && (head_single || half);

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      used          <= '0;
      half          <= 1'b0;
      we_egr_valid  <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {2'd0, push};
      read_pointer  <= read_pointer + {2'd0, pop};
      used          <= used + {3'd0, push} - {3'd0, pop};
      if (load)
        half <= !pop;
      if (load)
        we_egr_valid <= 1'b1;
      else if (we_egr_ready)
        we_egr_valid <= 1'b0;
    end
  end

  // Output register
  csp_clock_gate u_output_gate (
    .clk         (clk_core),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    we_egr_data  <= beat_data;
    we_egr_stale <= head_stale;
    we_egr_last  <= head_single || (head_last && half);
  end

endmodule
