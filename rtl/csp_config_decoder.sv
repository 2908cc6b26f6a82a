// Configuration packet decoder for the lane 0 words that dispatch hands over.
// Words pass an eight-entry skid buffer, which keeps taking words while a command waits.
// cfg_hold rises once six words are queued, and the buffer then takes the two words still
// in dispatch's pipeline. The parser checks each packet's code, length and last word and
// issues a command only for a whole, well-formed packet. A malformed or cut packet is
// dropped up to and including the next word with ing_last.
module csp_config_decoder (
  input  logic        clk_core,
  input  logic        core_rst,

  input  logic        cfg_beat_valid,
  input  logic [31:0] cfg_beat_data,
  input  logic        cfg_beat_last,
  input  logic        cfg_beat_cut,
  output logic        cfg_hold,

  output logic        cfg_valid,
  output logic [2:0]  cfg_op,
  output logic [15:0] cfg_tag,
  output logic [31:0] cfg_arg0,
  output logic [31:0] cfg_arg1,
  input  logic        cfg_ready
);

  localparam int SKID_DEPTH = 8;
  // Queued words at which lane 0 is held: a registered hold lets two more words in
  localparam int HOLD_LEVEL = SKID_DEPTH - 2;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] ARGS = 2'd1;
  localparam logic [1:0] SKIP = 2'd2;

  logic [33:0] skid [SKID_DEPTH];
  logic [2:0]  skid_wr;
  logic [2:0]  skid_rd;
  logic [3:0]  skid_count;
  logic [3:0]  skid_count_next;
  logic        cut_waiting;
  logic        skid_push;
  logic        skid_pop;

  logic        word_cut;
  logic        word_last;
  logic [31:0] word;
  logic [7:0]  code;
  logic [7:0]  length;
  logic [1:0]  expected_length;
  logic        code_known;
  logic        header_good;

  logic [1:0]  state;
  logic [1:0]  parse_state;
  logic        two_args;
  logic        arg_index;
  logic        issue;

  // Skid buffer, entries are {cut before the word, last, word}
  assign skid_push = cfg_beat_valid;
  assign skid_pop  = (skid_count != 4'd0) && !cfg_valid;

  assign skid_count_next = skid_count + {3'd0, skid_push} - {3'd0, skid_pop};

  always_ff @(posedge clk_core) begin
    if (skid_push)
      skid[skid_wr] <= {cut_waiting | cfg_beat_cut, cfg_beat_last, cfg_beat_data};
  end

  // A cut with no word is held until the next word, which it precedes.
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      skid_wr     <= '0;
      skid_rd     <= '0;
      skid_count  <= '0;
      cut_waiting <= 1'b0;
    end else begin
      skid_wr     <= skid_wr + {2'b0, skid_push};
      skid_rd     <= skid_rd + {2'b0, skid_pop};
      skid_count  <= skid_count_next;
      cut_waiting <= (cut_waiting | cfg_beat_cut) & !skid_push;
    end
  end

  // Hold lane 0 only before the skid can overflow. A TICK waits for the tracker for
  // at most about 18 STREAMS + 75 cycles, which is less than two packet spacings, so
  // only one packet of at most three words queues behind it, and lane 0's tones keep
  // flowing.
  always_ff @(posedge clk_core) begin
    if (core_rst)
      cfg_hold <= 1'b0;
    else
      cfg_hold <= skid_count_next >= 4'(HOLD_LEVEL);
  end

  // Header check
  assign {word_cut, word_last, word} = skid[skid_rd];
  assign code   = word[31:24];
  assign length = word[23:16];

  always_comb begin
    code_known      = 1'b1;
    expected_length = 2'd0;
    case (code)
      8'h01:   expected_length = 2'd1;
      8'h02:   expected_length = 2'd0;
      8'h03:   expected_length = 2'd0;
      8'h04:   expected_length = 2'd2;
      8'h05:   expected_length = 2'd2;
      8'h06:   expected_length = 2'd1;
      default: code_known = 1'b0;
    endcase
  end

  assign header_good = code_known && (length == {6'd0, expected_length});

  // Parser
  // A cut moves a packet in progress to SKIP before its next word is looked at.
  assign parse_state = (word_cut && state != IDLE) ? SKIP : state;

  always_comb begin
    issue = 1'b0;
    case (parse_state)
      IDLE:    issue = header_good && expected_length == 2'd0 && word_last;
      ARGS:    issue = (arg_index == two_args) && word_last;
      default: issue = 1'b0;
    endcase
  end

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      state <= IDLE;
    end else if (skid_pop) begin
      case (parse_state)
        IDLE: begin
          if (!header_good || expected_length == 2'd0)
            state <= word_last ? IDLE : SKIP;
          else
            state <= word_last ? IDLE : ARGS;
        end
        ARGS: begin
          if (arg_index == two_args)
            state <= word_last ? IDLE : SKIP;
          else
            state <= word_last ? IDLE : ARGS;
        end
        default: state <= word_last ? IDLE : SKIP;
      endcase
    end
  end

  // Packet fields, loaded straight into the command registers
  always_ff @(posedge clk_core) begin
    if (skid_pop && parse_state == IDLE) begin
      cfg_op    <= code[2:0];
      cfg_tag   <= word[15:0];
      cfg_arg0  <= '0;
      cfg_arg1  <= '0;
      two_args  <= expected_length[1];
      arg_index <= 1'b0;
    end else if (skid_pop && parse_state == ARGS) begin
      if (arg_index)
        cfg_arg1 <= word;
      else
        cfg_arg0 <= word;
      arg_index <= 1'b1;
    end
  end

  // Command hand-shake
  always_ff @(posedge clk_core) begin
    if (core_rst)
      cfg_valid <= 1'b0;
    else if (cfg_valid)
      cfg_valid <= !cfg_ready;
    else
      cfg_valid <= skid_pop && issue;
  end

endmodule
