// Dispatch of the eight ingress lanes onto the partitions' tone buses.
// Every lane pops its FIFO whenever a beat is there, looks the tag up among the open
// entries one cycle later and frames the replies, so each beat leaves exactly two
// cycles after its pop. Lane 0 also separates the configuration words for the decoder.
// A read-side flush cuts every open reply, and the rest of that reply is dropped.
module csp_dispatch #(
  parameter int STREAMS = 8
) (
  input  logic                   clk_core,
  input  logic                   core_rst,
  input  logic                   rd_rst,

  input  logic [7:0]             rd_valid,
  input  logic [32*8-1:0]        rd_data,
  input  logic [12*8-1:0]        rd_tone,
  input  logic [16*8-1:0]        rd_tag,
  input  logic [7:0]             rd_last,
  output logic [7:0]             rd_take,

  input  logic [2*STREAMS-1:0]   entry_state,
  input  logic [16*STREAMS-1:0]  entry_tag,
  input  logic                   cfg_hold,

  output logic [7:0]             lane_valid,
  output logic [7:0]             lane_first,
  output logic [7:0]             lane_last,
  output logic [7:0]             lane_known,
  output logic [7:0]             lane_cut,
  output logic [4*8-1:0]         lane_slot,
  output logic [12*8-1:0]        lane_index,
  output logic [32*8-1:0]        lane_data,

  output logic                   cfg_beat_valid,
  output logic [31:0]            cfg_beat_data,
  output logic                   cfg_beat_last,
  output logic                   cfg_beat_cut
);

  localparam logic [1:0]  ENTRY_OPEN = 2'd1;
  localparam logic [15:0] CONFIG_TAG = 16'hFFFF;

  logic               rd_rst_q;
  logic               flush;
  logic [STREAMS-1:0] entry_open;

  logic [7:0]         stage_valid;
  logic [7:0]         stage_last;
  logic [32*8-1:0]    stage_data;
  logic [12*8-1:0]    stage_tone;
  logic [16*8-1:0]    stage_tag;

  logic [7:0]         config_word;
  logic [7:0]         tone_word;
  logic               config_open;

  // Pop
  assign rd_take[0] = rd_valid[0] & !rd_rst & !cfg_hold;
  assign rd_take[7:1] = rd_valid[7:1] & {7{!rd_rst}};

  // Flush marker
  // No beat is popped while rd_rst is high, so the marker takes an empty slot of the
  // pipeline and lands behind every beat popped before the flush.
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      rd_rst_q <= 1'b1;
      flush    <= 1'b0;
    end else begin
      rd_rst_q <= rd_rst;
      flush    <= rd_rst & !rd_rst_q;
    end
  end

  // Stage 1 capture
  always_ff @(posedge clk_core) begin
    if (core_rst)
      stage_valid <= '0;
    else
      stage_valid <= rd_take;
  end

  always_ff @(posedge clk_core) begin
    stage_last <= rd_last;
    stage_data <= rd_data;
    stage_tone <= rd_tone;
    stage_tag  <= rd_tag;
  end

  for (genvar slot = 0; slot < STREAMS; slot++) begin : g_open
    assign entry_open[slot] = entry_state[2*slot +: 2] == ENTRY_OPEN;
  end

  // Lanes
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic [15:0]        tag;
    logic [11:0]        tone;
    logic [STREAMS-1:0] match;
    logic               known;
    logic [3:0]         slot;
    logic               rising;
    logic               same_tag;
    logic               continues;
    logic               first;

    logic               open;
    logic               dropping;
    logic [15:0]        prev_tag;
    logic [11:0]        prev_tone;
    logic               prev_known;
    logic [3:0]         prev_slot;

    assign tag  = stage_tag[16*lane +: 16];
    assign tone = stage_tone[12*lane +: 12];

    // Table look-up
    for (genvar entry = 0; entry < STREAMS; entry++) begin : g_match
      assign match[entry] = entry_open[entry] && (entry_tag[16*entry +: 16] == tag);
    end

    always_comb begin
      slot = '0;
      for (int entry = 0; entry < STREAMS; entry++)
        if (match[entry])
          slot = slot | entry[3:0];
    end

    assign known = |match;

    // Framing
    assign rising    = $signed(tone) > $signed(prev_tone);
    assign same_tag  = tag == prev_tag;
    assign continues = same_tag && rising;
    // Open tags are unique, so the slot and known flag stand for the whole match
    assign first     = !open || !continues || ({known, slot} != {prev_known, prev_slot});

    if (lane == 0) begin : g_config
      assign config_word[lane] = stage_valid[lane] && (tag == CONFIG_TAG);
    end else begin : g_tone
      assign config_word[lane] = 1'b0;
    end

    assign tone_word[lane] = stage_valid[lane] && !config_word[lane] && !(dropping && continues);

    always_ff @(posedge clk_core) begin
      if (core_rst) begin
        open     <= 1'b0;
        dropping <= 1'b0;
      end else if (flush) begin
        open     <= 1'b0;
        dropping <= dropping | open;
      end else if (config_word[lane]) begin
        open     <= 1'b0;
        dropping <= 1'b0;
      end else if (stage_valid[lane]) begin
        open     <= tone_word[lane] && !stage_last[lane];
        dropping <= dropping && continues && !stage_last[lane];
      end
    end

    always_ff @(posedge clk_core) begin
      if (stage_valid[lane]) begin
        prev_tag   <= tag;
        prev_tone  <= tone;
        prev_known <= known;
        prev_slot  <= slot;
      end
    end

    // Output registers
    always_ff @(posedge clk_core) begin
      if (core_rst) begin
        lane_valid[lane] <= 1'b0;
        lane_first[lane] <= 1'b0;
        lane_last[lane]  <= 1'b0;
        lane_known[lane] <= 1'b0;
        lane_cut[lane]   <= 1'b0;
      end else begin
        lane_valid[lane] <= tone_word[lane];
        lane_first[lane] <= first;
        lane_last[lane]  <= stage_last[lane];
        lane_known[lane] <= known;
        lane_cut[lane]   <= open && (flush || config_word[lane]);
      end
    end

    always_ff @(posedge clk_core) begin
      lane_slot[4*lane +: 4]   <= slot;
      lane_index[12*lane +: 12] <= tone;
      lane_data[32*lane +: 32]  <= stage_data[32*lane +: 32];
    end
  end

  // Configuration words to the decoder
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      config_open    <= 1'b0;
      cfg_beat_valid <= 1'b0;
      cfg_beat_last  <= 1'b0;
      cfg_beat_cut   <= 1'b0;
    end else begin
      if (flush)
        config_open <= 1'b0;
      else if (stage_valid[0])
        config_open <= config_word[0] && !stage_last[0];
      cfg_beat_valid <= config_word[0];
      cfg_beat_last  <= stage_last[0];
      cfg_beat_cut   <= config_open && (flush || (stage_valid[0] && !config_word[0]));
    end
  end

  always_ff @(posedge clk_core) begin
    cfg_beat_data <= stage_data[31:0];
  end

endmodule
