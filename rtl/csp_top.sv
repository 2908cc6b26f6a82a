// Channel sounding processor top: spine logic and the eight antenna partitions
module csp_top #(
  parameter int STREAMS = 12
) (
  // Clocks, resets and test
  input  logic           clk_core,
  input  logic           clk_phy,
  input  logic           rst_core_n,
  input  logic           rst_phy_n,
  input  logic           scan_en,
  input  logic           test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]     scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [5:0]     scan_out,

  // Ingress
  input  logic [7:0]     ing_valid,
  output logic [7:0]     ing_ready,
  input  logic [255:0]   ing_data,
  input  logic [95:0]    ing_tone,
  input  logic [127:0]   ing_tag,
  input  logic [7:0]     ing_last,

  // Weight engine
  input  logic           we_req_valid,
  output logic           we_req_ready,
  input  logic [15:0]    we_req_tag,
  output logic           we_egr_valid,
  input  logic           we_egr_ready,
  output logic [223:0]   we_egr_data,
  output logic           we_egr_stale,
  output logic           we_egr_last
);

  localparam int LANES = 8;

  //--------------------------------------------------------------------------
  // Resets
  //--------------------------------------------------------------------------

  logic wr_run;
  logic wr_flush;
  logic rd_rst;
  logic core_rst;

  csp_reset_ctrl u_reset_ctrl (
    .clk_core   (clk_core),
    .clk_phy    (clk_phy),
    .rst_core_n (rst_core_n),
    .rst_phy_n  (rst_phy_n),
    .test_mode  (test_mode),
    .wr_run     (wr_run),
    .wr_flush   (wr_flush),
    .rd_rst     (rd_rst),
    .core_rst   (core_rst)
  );

  //--------------------------------------------------------------------------
  // Ingress lanes
  //--------------------------------------------------------------------------

  logic [LANES-1:0]    fifo_take;
  logic [LANES-1:0]    fifo_valid;
  logic [32*LANES-1:0] fifo_data;
  logic [12*LANES-1:0] fifo_tone;
  logic [16*LANES-1:0] fifo_tag;
  logic [LANES-1:0]    fifo_last;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    csp_ingress_fifo u_fifo (
      .clk_phy   (clk_phy),
      .clk_core  (clk_core),
      .scan_en   (scan_en),
      .wr_run    (wr_run),
      .wr_flush  (wr_flush),
      .rd_rst    (rd_rst),
      .ing_valid (ing_valid[lane]),
      .ing_data  (ing_data[32*lane +: 32]),
      .ing_tone  (ing_tone[12*lane +: 12]),
      .ing_tag   (ing_tag[16*lane +: 16]),
      .ing_last  (ing_last[lane]),
      .ing_ready (ing_ready[lane]),
      .rd_take   (fifo_take[lane]),
      .rd_valid  (fifo_valid[lane]),
      .rd_data   (fifo_data[32*lane +: 32]),
      .rd_tone   (fifo_tone[12*lane +: 12]),
      .rd_tag    (fifo_tag[16*lane +: 16]),
      .rd_last   (fifo_last[lane])
    );
  end

  //--------------------------------------------------------------------------
  // Dispatch and configuration
  //--------------------------------------------------------------------------

  logic [2*STREAMS-1:0]  entry_state;
  logic [16*STREAMS-1:0] entry_tag;
  logic [9*STREAMS-1:0]  entry_extent;
  logic [STREAMS-1:0]    entry_aged;

  logic [LANES-1:0]      lane_valid;
  logic [LANES-1:0]      lane_first;
  logic [LANES-1:0]      lane_last;
  logic [LANES-1:0]      lane_known;
  logic [LANES-1:0]      lane_cut;
  logic [4*LANES-1:0]    lane_slot;
  logic [12*LANES-1:0]   lane_index;
  logic [32*LANES-1:0]   lane_data;

  logic                  cfg_beat_valid;
  logic [31:0]           cfg_beat_data;
  logic                  cfg_beat_last;
  logic                  cfg_beat_cut;
  logic                  cfg_hold;
  logic                  cfg_valid;
  logic [2:0]            cfg_op;
  logic [15:0]           cfg_tag;
  logic [31:0]           cfg_arg0;
  logic [31:0]           cfg_arg1;
  logic                  cfg_ready;

  csp_dispatch #(
    .STREAMS (STREAMS)
  ) u_dispatch (
    .clk_core       (clk_core),
    .core_rst       (core_rst),
    .rd_rst         (rd_rst),
    .rd_valid       (fifo_valid),
    .rd_data        (fifo_data),
    .rd_tone        (fifo_tone),
    .rd_tag         (fifo_tag),
    .rd_last        (fifo_last),
    .rd_take        (fifo_take),
    .entry_state    (entry_state),
    .entry_tag      (entry_tag),
    .cfg_hold       (cfg_hold),
    .lane_valid     (lane_valid),
    .lane_first     (lane_first),
    .lane_last      (lane_last),
    .lane_known     (lane_known),
    .lane_cut       (lane_cut),
    .lane_slot      (lane_slot),
    .lane_index     (lane_index),
    .lane_data      (lane_data),
    .cfg_beat_valid (cfg_beat_valid),
    .cfg_beat_data  (cfg_beat_data),
    .cfg_beat_last  (cfg_beat_last),
    .cfg_beat_cut   (cfg_beat_cut)
  );

  csp_config_decoder u_config_decoder (
    .clk_core       (clk_core),
    .core_rst       (core_rst),
    .cfg_beat_valid (cfg_beat_valid),
    .cfg_beat_data  (cfg_beat_data),
    .cfg_beat_last  (cfg_beat_last),
    .cfg_beat_cut   (cfg_beat_cut),
    .cfg_hold       (cfg_hold),
    .cfg_valid      (cfg_valid),
    .cfg_op         (cfg_op),
    .cfg_tag        (cfg_tag),
    .cfg_arg0       (cfg_arg0),
    .cfg_arg1       (cfg_arg1),
    .cfg_ready      (cfg_ready)
  );

  //--------------------------------------------------------------------------
  // Entry table, sequencer and tracker
  //--------------------------------------------------------------------------

  logic                 tick_arrived;
  logic                 tick_owed;
  logic                 round_valid;
  logic                 round_refresh;
  logic [3:0]           round_slot;
  logic [23:0]          round_phase;
  logic [23:0]          round_slope;
  logic [23:0]          round_phase_rate;
  logic [23:0]          round_slope_rate;
  logic                 round_ready;
  logic                 ext_valid;
  logic [3:0]           ext_slot;
  logic [8:0]           ext_value;
  logic [STREAMS-1:0]   entry_loop_fresh;
  logic [4:0]           kp_phase;
  logic [4:0]           ki_phase;
  logic [4:0]           kp_slope;
  logic [4:0]           ki_slope;
  logic [15:0]          corr_floor;

  logic [LANES-1:0]     cmd_valid;
  logic [2:0]           cmd_op;
  logic [3:0]           cmd_slot;
  logic [63:0]          cmd_data;

  logic [LANES-1:0]     report_valid;
  logic [LANES-1:0]     report_first;
  logic [40*LANES-1:0]  report_data;

  csp_entry_table #(
    .STREAMS (STREAMS)
  ) u_entry_table (
    .clk_core         (clk_core),
    .core_rst         (core_rst),
    .scan_en          (scan_en),
    .cfg_valid        (cfg_valid),
    .cfg_op           (cfg_op),
    .cfg_tag          (cfg_tag),
    .cfg_arg0         (cfg_arg0),
    .cfg_arg1         (cfg_arg1),
    .cfg_ready        (cfg_ready),
    .tick_arrived     (tick_arrived),
    .tick_owed        (tick_owed),
    .round_valid      (round_valid),
    .round_refresh    (round_refresh),
    .round_slot       (round_slot),
    .round_phase      (round_phase),
    .round_slope      (round_slope),
    .round_phase_rate (round_phase_rate),
    .round_slope_rate (round_slope_rate),
    .round_ready      (round_ready),
    .ext_valid        (ext_valid),
    .ext_slot         (ext_slot),
    .ext_value        (ext_value),
    .entry_loop_fresh (entry_loop_fresh),
    .kp_phase         (kp_phase),
    .ki_phase         (ki_phase),
    .kp_slope         (kp_slope),
    .ki_slope         (ki_slope),
    .corr_floor       (corr_floor),
    .entry_state      (entry_state),
    .entry_tag        (entry_tag),
    .entry_extent     (entry_extent),
    .entry_aged       (entry_aged),
    .cmd_valid        (cmd_valid),
    .cmd_op           (cmd_op),
    .cmd_slot         (cmd_slot),
    .cmd_data         (cmd_data)
  );

  csp_tracker #(
    .STREAMS (STREAMS)
  ) u_tracker (
    .clk_core         (clk_core),
    .core_rst         (core_rst),
    .scan_en          (scan_en),
    .corr_valid       (report_valid),
    .corr_first       (report_first),
    .corr_data        (report_data),
    .entry_state      (entry_state),
    .entry_loop_fresh (entry_loop_fresh),
    .kp_phase         (kp_phase),
    .ki_phase         (ki_phase),
    .kp_slope         (kp_slope),
    .ki_slope         (ki_slope),
    .corr_floor       (corr_floor),
    .ext_valid        (ext_valid),
    .ext_slot         (ext_slot),
    .ext_value        (ext_value),
    .round_valid      (round_valid),
    .round_refresh    (round_refresh),
    .round_slot       (round_slot),
    .round_phase      (round_phase),
    .round_slope      (round_slope),
    .round_phase_rate (round_phase_rate),
    .round_slope_rate (round_slope_rate),
    .round_ready      (round_ready),
    .reply_end        (lane_valid & lane_last & lane_known),
    .tick_arrived     (tick_arrived),
    .tick_owed        (tick_owed)
  );

  //--------------------------------------------------------------------------
  // Readout and egress
  //--------------------------------------------------------------------------

  logic                 read_valid;
  logic [3:0]           read_slot;
  logic [7:0]           read_word;
  logic                 response_valid;
  logic [56*LANES-1:0]  response_data;
  logic [LANES-1:0]     response_stale;

  csp_readout #(
    .STREAMS (STREAMS)
  ) u_readout (
    .clk_core      (clk_core),
    .core_rst      (core_rst),
    .scan_en       (scan_en),
    .we_req_valid  (we_req_valid),
    .we_req_ready  (we_req_ready),
    .we_req_tag    (we_req_tag),
    .we_egr_valid  (we_egr_valid),
    .we_egr_ready  (we_egr_ready),
    .we_egr_data   (we_egr_data),
    .we_egr_stale  (we_egr_stale),
    .we_egr_last   (we_egr_last),
    .entry_state   (entry_state),
    .entry_tag     (entry_tag),
    .entry_extent  (entry_extent),
    .entry_aged    (entry_aged),
    .rd_req_valid  (read_valid),
    .rd_req_slot   (read_slot),
    .rd_req_word   (read_word),
    .rd_resp_valid (response_valid),
    .rd_resp_data  (response_data),
    .rd_resp_stale (response_stale)
  );

  //--------------------------------------------------------------------------
  // Per-partition register stages
  //--------------------------------------------------------------------------

  // Partition pins
  logic [LANES-1:0]        ant_rst_n;
  logic [LANES-1:0]        ant_tone_valid;
  logic [LANES-1:0]        ant_tone_first;
  logic [LANES-1:0]        ant_tone_last;
  logic [LANES-1:0]        ant_tone_known;
  logic [LANES-1:0]        ant_tone_cut;
  logic [LANES-1:0][3:0]   ant_tone_slot;
  logic [LANES-1:0][11:0]  ant_tone_index;
  logic [LANES-1:0][31:0]  ant_tone_data;
  logic [LANES-1:0]        ant_cmd_valid;
  logic [LANES-1:0][2:0]   ant_cmd_op;
  logic [LANES-1:0][3:0]   ant_cmd_slot;
  logic [LANES-1:0][63:0]  ant_cmd_data;
  logic [LANES-1:0]        ant_rd_req_valid;
  logic [LANES-1:0][3:0]   ant_rd_req_slot;
  logic [LANES-1:0][7:0]   ant_rd_req_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0]        ant_rd_resp_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LANES-1:0][55:0]  ant_rd_resp_data;
  logic [LANES-1:0]        ant_rd_resp_stale;
  logic [LANES-1:0]        ant_corr_valid;
  logic [LANES-1:0]        ant_corr_first;
  logic [LANES-1:0][39:0]  ant_corr_data;

  // Shared first stage of the broadcast buses
  // The command bus and the readout request go to every partition alike, so one
  // register set feeds the second stages next to the partitions. A command keeps
  // its per-partition valid for the INJECT mask.
  logic [LANES-1:0] cmd_valid_shared;
  logic [2:0]       cmd_op_shared;
  logic [3:0]       cmd_slot_shared;
  logic [63:0]      cmd_data_shared;
  logic             req_valid_shared;
  logic [3:0]       req_slot_shared;
  logic [7:0]       req_word_shared;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      cmd_valid_shared <= '0;
      req_valid_shared <= 1'b0;
    end else begin
      cmd_valid_shared <= cmd_valid;
      req_valid_shared <= read_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    cmd_op_shared   <= cmd_op;
    cmd_slot_shared <= cmd_slot;
    cmd_data_shared <= cmd_data;
    req_slot_shared <= read_slot;
    req_word_shared <= read_word;
  end

  // Response valid
  // All partitions answer in the same cycle, so only partition 0's valid is
  // carried back.
  logic [1:0] resp_valid;

  always_ff @(posedge clk_core) begin
    if (core_rst)
      resp_valid <= '0;
    else
      resp_valid <= {resp_valid[0], ant_rd_resp_valid[0]};
  end

  assign response_valid = resp_valid[1];

  // Per-partition stages, the second placed next to the partition
  for (genvar part = 0; part < LANES; part++) begin : g_part
    logic        tone_valid [2];
    logic        tone_first [2];
    logic        tone_last  [2];
    logic        tone_known [2];
    logic        tone_cut   [2];
    logic [3:0]  tone_slot  [2];
    logic [11:0] tone_index [2];
    logic [31:0] tone_data  [2];
    logic        cmd_valid_stage;
    logic [2:0]  cmd_op_stage;
    logic [3:0]  cmd_slot_stage;
    logic [63:0] cmd_data_stage;
    logic        req_valid;
    logic [3:0]  req_slot;
    logic [7:0]  req_word;
    logic [55:0] resp_data  [2];
    logic        resp_stale [2];
    logic        report_valid_stage [2];
    logic        report_first_stage [2];
    logic [39:0] report_data_stage  [2];
    logic        rst_n;

    // Control
    always_ff @(posedge clk_core) begin
      if (core_rst) begin
        tone_valid[0] <= 1'b0;
        tone_valid[1] <= 1'b0;
        tone_cut[0] <= 1'b0;
        tone_cut[1] <= 1'b0;
        cmd_valid_stage <= 1'b0;
        req_valid <= 1'b0;
        report_valid_stage[0] <= 1'b0;
        report_valid_stage[1] <= 1'b0;
      end else begin
        tone_valid[0] <= lane_valid[part];
        tone_valid[1] <= tone_valid[0];
        tone_cut[0] <= lane_cut[part];
        tone_cut[1] <= tone_cut[0];
        cmd_valid_stage <= cmd_valid_shared[part];
        req_valid <= req_valid_shared;
        report_valid_stage[0] <= ant_corr_valid[part];
        report_valid_stage[1] <= report_valid_stage[0];
      end
    end

    // Data
    always_ff @(posedge clk_core) begin
      tone_first[0] <= lane_first[part];
      tone_last[0] <= lane_last[part];
      tone_known[0] <= lane_known[part];
      tone_slot[0] <= lane_slot[4*part +: 4];
      tone_index[0] <= lane_index[12*part +: 12];
      tone_data[0] <= lane_data[32*part +: 32];
      resp_data[0] <= ant_rd_resp_data[part];
      resp_stale[0] <= ant_rd_resp_stale[part];
      report_first_stage[0] <= ant_corr_first[part];
      report_data_stage[0] <= ant_corr_data[part];

      tone_first[1] <= tone_first[0];
      tone_last[1] <= tone_last[0];
      tone_known[1] <= tone_known[0];
      tone_slot[1] <= tone_slot[0];
      tone_index[1] <= tone_index[0];
      tone_data[1] <= tone_data[0];
      cmd_op_stage <= cmd_op_shared;
      cmd_slot_stage <= cmd_slot_shared;
      cmd_data_stage <= cmd_data_shared;
      req_slot <= req_slot_shared;
      req_word <= req_word_shared;
      resp_data[1] <= resp_data[0];
      resp_stale[1] <= resp_stale[0];
      report_first_stage[1] <= report_first_stage[0];
      report_data_stage[1] <= report_data_stage[0];
    end

    // Partition reset, registered again at the partition pin
    always_ff @(posedge clk_core) begin
      rst_n <= !core_rst;
    end

    assign ant_rst_n[part] = rst_n;
    assign ant_tone_valid[part] = tone_valid[1];
    assign ant_tone_first[part] = tone_first[1];
    assign ant_tone_last[part] = tone_last[1];
    assign ant_tone_known[part] = tone_known[1];
    assign ant_tone_cut[part] = tone_cut[1];
    assign ant_tone_slot[part] = tone_slot[1];
    assign ant_tone_index[part] = tone_index[1];
    assign ant_tone_data[part] = tone_data[1];
    assign ant_cmd_valid[part] = cmd_valid_stage;
    assign ant_cmd_op[part] = cmd_op_stage;
    assign ant_cmd_slot[part] = cmd_slot_stage;
    assign ant_cmd_data[part] = cmd_data_stage;
    assign ant_rd_req_valid[part] = req_valid;
    assign ant_rd_req_slot[part] = req_slot;
    assign ant_rd_req_word[part] = req_word;

    assign response_data[56*part +: 56] = resp_data[1];
    assign response_stale[part] = resp_stale[1];
    assign report_valid[part] = report_valid_stage[1];
    assign report_first[part] = report_first_stage[1];
    assign report_data[40*part +: 40] = report_data_stage[1];
  end

  //--------------------------------------------------------------------------
  // Partitions
  //--------------------------------------------------------------------------

  logic [LANES-1:0][3:0] ant_scan_out;

  csp_ant u_ant0 (
    .clk_core       (clk_core),
    .rst_core_n     (ant_rst_n[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3:0]),
    .scan_out       (ant_scan_out[0]),
    .tone_valid     (ant_tone_valid[0]),
    .tone_first     (ant_tone_first[0]),
    .tone_last      (ant_tone_last[0]),
    .tone_known     (ant_tone_known[0]),
    .tone_cut       (ant_tone_cut[0]),
    .tone_slot      (ant_tone_slot[0]),
    .tone_index     (ant_tone_index[0]),
    .tone_data      (ant_tone_data[0]),
    .tone_cmd_valid (ant_cmd_valid[0]),
    .tone_cmd_op    (ant_cmd_op[0]),
    .tone_cmd_slot  (ant_cmd_slot[0]),
    .tone_cmd_data  (ant_cmd_data[0]),
    .rd_req_valid   (ant_rd_req_valid[0]),
    .rd_req_slot    (ant_rd_req_slot[0]),
    .rd_req_word    (ant_rd_req_word[0]),
    .rd_resp_valid  (ant_rd_resp_valid[0]),
    .rd_resp_data   (ant_rd_resp_data[0]),
    .rd_resp_stale  (ant_rd_resp_stale[0]),
    .corr_valid     (ant_corr_valid[0]),
    .corr_first     (ant_corr_first[0]),
    .corr_data      (ant_corr_data[0])
  );

  csp_ant u_ant1 (
    .clk_core       (clk_core),
    .rst_core_n     (ant_rst_n[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (ant_scan_out[0]),
    .scan_out       (ant_scan_out[1]),
    .tone_valid     (ant_tone_valid[1]),
    .tone_first     (ant_tone_first[1]),
    .tone_last      (ant_tone_last[1]),
    .tone_known     (ant_tone_known[1]),
    .tone_cut       (ant_tone_cut[1]),
    .tone_slot      (ant_tone_slot[1]),
    .tone_index     (ant_tone_index[1]),
    .tone_data      (ant_tone_data[1]),
    .tone_cmd_valid (ant_cmd_valid[1]),
    .tone_cmd_op    (ant_cmd_op[1]),
    .tone_cmd_slot  (ant_cmd_slot[1]),
    .tone_cmd_data  (ant_cmd_data[1]),
    .rd_req_valid   (ant_rd_req_valid[1]),
    .rd_req_slot    (ant_rd_req_slot[1]),
    .rd_req_word    (ant_rd_req_word[1]),
    .rd_resp_valid  (ant_rd_resp_valid[1]),
    .rd_resp_data   (ant_rd_resp_data[1]),
    .rd_resp_stale  (ant_rd_resp_stale[1]),
    .corr_valid     (ant_corr_valid[1]),
    .corr_first     (ant_corr_first[1]),
    .corr_data      (ant_corr_data[1])
  );

  csp_ant u_ant2 (
    .clk_core       (clk_core),
    .rst_core_n     (ant_rst_n[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (ant_scan_out[1]),
    .scan_out       (ant_scan_out[2]),
    .tone_valid     (ant_tone_valid[2]),
    .tone_first     (ant_tone_first[2]),
    .tone_last      (ant_tone_last[2]),
    .tone_known     (ant_tone_known[2]),
    .tone_cut       (ant_tone_cut[2]),
    .tone_slot      (ant_tone_slot[2]),
    .tone_index     (ant_tone_index[2]),
    .tone_data      (ant_tone_data[2]),
    .tone_cmd_valid (ant_cmd_valid[2]),
    .tone_cmd_op    (ant_cmd_op[2]),
    .tone_cmd_slot  (ant_cmd_slot[2]),
    .tone_cmd_data  (ant_cmd_data[2]),
    .rd_req_valid   (ant_rd_req_valid[2]),
    .rd_req_slot    (ant_rd_req_slot[2]),
    .rd_req_word    (ant_rd_req_word[2]),
    .rd_resp_valid  (ant_rd_resp_valid[2]),
    .rd_resp_data   (ant_rd_resp_data[2]),
    .rd_resp_stale  (ant_rd_resp_stale[2]),
    .corr_valid     (ant_corr_valid[2]),
    .corr_first     (ant_corr_first[2]),
    .corr_data      (ant_corr_data[2])
  );

  csp_ant u_ant3 (
    .clk_core       (clk_core),
    .rst_core_n     (ant_rst_n[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (ant_scan_out[2]),
    .scan_out       (ant_scan_out[3]),
    .tone_valid     (ant_tone_valid[3]),
    .tone_first     (ant_tone_first[3]),
    .tone_last      (ant_tone_last[3]),
    .tone_known     (ant_tone_known[3]),
    .tone_cut       (ant_tone_cut[3]),
    .tone_slot      (ant_tone_slot[3]),
    .tone_index     (ant_tone_index[3]),
    .tone_data      (ant_tone_data[3]),
    .tone_cmd_valid (ant_cmd_valid[3]),
    .tone_cmd_op    (ant_cmd_op[3]),
    .tone_cmd_slot  (ant_cmd_slot[3]),
    .tone_cmd_data  (ant_cmd_data[3]),
    .rd_req_valid   (ant_rd_req_valid[3]),
    .rd_req_slot    (ant_rd_req_slot[3]),
    .rd_req_word    (ant_rd_req_word[3]),
    .rd_resp_valid  (ant_rd_resp_valid[3]),
    .rd_resp_data   (ant_rd_resp_data[3]),
    .rd_resp_stale  (ant_rd_resp_stale[3]),
    .corr_valid     (ant_corr_valid[3]),
    .corr_first     (ant_corr_first[3]),
    .corr_data      (ant_corr_data[3])
  );

  csp_ant u_ant4 (
    .clk_core       (clk_core),
    .rst_core_n     (ant_rst_n[4]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (ant_scan_out[3]),
    .scan_out       (ant_scan_out[4]),
    .tone_valid     (ant_tone_valid[4]),
    .tone_first     (ant_tone_first[4]),
    .tone_last      (ant_tone_last[4]),
    .tone_known     (ant_tone_known[4]),
    .tone_cut       (ant_tone_cut[4]),
    .tone_slot      (ant_tone_slot[4]),
    .tone_index     (ant_tone_index[4]),
    .tone_data      (ant_tone_data[4]),
    .tone_cmd_valid (ant_cmd_valid[4]),
    .tone_cmd_op    (ant_cmd_op[4]),
    .tone_cmd_slot  (ant_cmd_slot[4]),
    .tone_cmd_data  (ant_cmd_data[4]),
    .rd_req_valid   (ant_rd_req_valid[4]),
    .rd_req_slot    (ant_rd_req_slot[4]),
    .rd_req_word    (ant_rd_req_word[4]),
    .rd_resp_valid  (ant_rd_resp_valid[4]),
    .rd_resp_data   (ant_rd_resp_data[4]),
    .rd_resp_stale  (ant_rd_resp_stale[4]),
    .corr_valid     (ant_corr_valid[4]),
    .corr_first     (ant_corr_first[4]),
    .corr_data      (ant_corr_data[4])
  );

  csp_ant u_ant5 (
    .clk_core       (clk_core),
    .rst_core_n     (ant_rst_n[5]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (ant_scan_out[4]),
    .scan_out       (ant_scan_out[5]),
    .tone_valid     (ant_tone_valid[5]),
    .tone_first     (ant_tone_first[5]),
    .tone_last      (ant_tone_last[5]),
    .tone_known     (ant_tone_known[5]),
    .tone_cut       (ant_tone_cut[5]),
    .tone_slot      (ant_tone_slot[5]),
    .tone_index     (ant_tone_index[5]),
    .tone_data      (ant_tone_data[5]),
    .tone_cmd_valid (ant_cmd_valid[5]),
    .tone_cmd_op    (ant_cmd_op[5]),
    .tone_cmd_slot  (ant_cmd_slot[5]),
    .tone_cmd_data  (ant_cmd_data[5]),
    .rd_req_valid   (ant_rd_req_valid[5]),
    .rd_req_slot    (ant_rd_req_slot[5]),
    .rd_req_word    (ant_rd_req_word[5]),
    .rd_resp_valid  (ant_rd_resp_valid[5]),
    .rd_resp_data   (ant_rd_resp_data[5]),
    .rd_resp_stale  (ant_rd_resp_stale[5]),
    .corr_valid     (ant_corr_valid[5]),
    .corr_first     (ant_corr_first[5]),
    .corr_data      (ant_corr_data[5])
  );

  csp_ant u_ant6 (
    .clk_core       (clk_core),
    .rst_core_n     (ant_rst_n[6]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (ant_scan_out[5]),
    .scan_out       (ant_scan_out[6]),
    .tone_valid     (ant_tone_valid[6]),
    .tone_first     (ant_tone_first[6]),
    .tone_last      (ant_tone_last[6]),
    .tone_known     (ant_tone_known[6]),
    .tone_cut       (ant_tone_cut[6]),
    .tone_slot      (ant_tone_slot[6]),
    .tone_index     (ant_tone_index[6]),
    .tone_data      (ant_tone_data[6]),
    .tone_cmd_valid (ant_cmd_valid[6]),
    .tone_cmd_op    (ant_cmd_op[6]),
    .tone_cmd_slot  (ant_cmd_slot[6]),
    .tone_cmd_data  (ant_cmd_data[6]),
    .rd_req_valid   (ant_rd_req_valid[6]),
    .rd_req_slot    (ant_rd_req_slot[6]),
    .rd_req_word    (ant_rd_req_word[6]),
    .rd_resp_valid  (ant_rd_resp_valid[6]),
    .rd_resp_data   (ant_rd_resp_data[6]),
    .rd_resp_stale  (ant_rd_resp_stale[6]),
    .corr_valid     (ant_corr_valid[6]),
    .corr_first     (ant_corr_first[6]),
    .corr_data      (ant_corr_data[6])
  );

  csp_ant u_ant7 (
    .clk_core       (clk_core),
    .rst_core_n     (ant_rst_n[7]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (ant_scan_out[6]),
    .scan_out       (ant_scan_out[7]),
    .tone_valid     (ant_tone_valid[7]),
    .tone_first     (ant_tone_first[7]),
    .tone_last      (ant_tone_last[7]),
    .tone_known     (ant_tone_known[7]),
    .tone_cut       (ant_tone_cut[7]),
    .tone_slot      (ant_tone_slot[7]),
    .tone_index     (ant_tone_index[7]),
    .tone_data      (ant_tone_data[7]),
    .tone_cmd_valid (ant_cmd_valid[7]),
    .tone_cmd_op    (ant_cmd_op[7]),
    .tone_cmd_slot  (ant_cmd_slot[7]),
    .tone_cmd_data  (ant_cmd_data[7]),
    .rd_req_valid   (ant_rd_req_valid[7]),
    .rd_req_slot    (ant_rd_req_slot[7]),
    .rd_req_word    (ant_rd_req_word[7]),
    .rd_resp_valid  (ant_rd_resp_valid[7]),
    .rd_resp_data   (ant_rd_resp_data[7]),
    .rd_resp_stale  (ant_rd_resp_stale[7]),
    .corr_valid     (ant_corr_valid[7]),
    .corr_first     (ant_corr_first[7]),
    .corr_data      (ant_corr_data[7])
  );

  // Top chains 4 and 5 are stitched after synthesis
  assign scan_out = {2'b00, ant_scan_out[7]};

endmodule
