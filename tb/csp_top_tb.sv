`timescale 1ns/1ps

// Self-checking testbench of csp_top. Eight lane drivers send replies and
// configuration packets on clk_phy, and a weight-engine driver requests
// readouts on clk_core with back-pressure. Every beat that a lane accepts and
// every request that the dut takes also goes to the transaction model, whose
// egress beats are the expected response, and monitors check the ready,
// reset and egress rules in every cycle. Each +test=NAME is one scenario.
module csp_top_tb;
  import csp_model_pkg::*;

  // Must match the default STREAMS of csp_top, which the bench does not override.
  localparam int SLOTS = 12;
  localparam int LANES = 8;

  localparam real         PHY_PERIOD_NS = 1.5625;
  localparam longint      GAP_CYCLES = 64;
  localparam int          DRAIN_CYCLES = 64;
  localparam int          RESET_MIN_CYCLES = 64;
  localparam logic [15:0] FILLER_TAG = 16'h7A5E;

  // Reset and hand-shake limits
  localparam int READY_FALL_CYCLES = 4;
  localparam int READY_RISE_CYCLES = 16;
  // The core reset follows the pin through the write side's stop and two
  // crossings. We give it 16 clk_core cycles before we_ outputs must be low.
  localparam int CORE_RESET_GRACE = 16;
  // A finished response must free the request port within this many cycles.
  localparam longint REQUEST_READY_CYCLES = 16;

  // Configuration command times, in clk_core cycles unless named otherwise.
  // The table's own times come from the interface. Pin to table covers the
  // FIFO crossing, the read, dispatch and the decoder with a few cycles to
  // spare. A TICK collects reports for REPORT_WINDOW_CYCLES after it reaches
  // the table, which covers every reply that closed before its word, so we
  // take a report to be in REPORT_CYCLES after its reply's last beat.
  localparam int PIN_TO_TABLE_CYCLES = 16;
  localparam int COMMAND_CYCLES = 3;
  localparam int OPEN_WAIT_CYCLES = 80;
  localparam int REPORT_WINDOW_CYCLES = 24;
  localparam int REPORT_CYCLES = PIN_TO_TABLE_CYCLES + REPORT_WINDOW_CYCLES;
  localparam int RELEASE_PHY_CYCLES = 8;
  localparam int HEADER_SPACING_CYCLES = 160;
  // The tracker starts a decision every DECISION_CYCLES, and the last of N
  // decisions is written at most 18 N + DECISION_END_CYCLES after their
  // reports are in.
  localparam int DECISION_CYCLES = 18;
  localparam int DECISION_END_CYCLES = 50;
  // Replies of the round a TICK starts must begin this long after the last
  // reply of the round before it closed on every lane.
  localparam longint ROUND_GAP_CYCLES = 256;

  // Ports
  logic         clk_core = 1'b0;
  logic         clk_phy = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_phy_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [5:0]   scan_in = '0;
  logic [5:0]   scan_out;
  logic [7:0]   ing_valid = '0;
  logic [7:0]   ing_ready;
  logic [255:0] ing_data = '0;
  logic [95:0]  ing_tone = '0;
  logic [127:0] ing_tag = '0;
  logic [7:0]   ing_last = '0;
  logic         we_req_valid = 1'b0;
  logic         we_req_ready;
  logic [15:0]  we_req_tag = '0;
  logic         we_egr_valid;
  logic         we_egr_ready = 1'b0;
  logic [223:0] we_egr_data;
  logic         we_egr_stale;
  logic         we_egr_last;

  csp_top dut (
    .clk_core     (clk_core),
    .clk_phy      (clk_phy),
    .rst_core_n   (rst_core_n),
    .rst_phy_n    (rst_phy_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .ing_valid    (ing_valid),
    .ing_ready    (ing_ready),
    .ing_data     (ing_data),
    .ing_tone     (ing_tone),
    .ing_tag      (ing_tag),
    .ing_last     (ing_last),
    .we_req_valid (we_req_valid),
    .we_req_ready (we_req_ready),
    .we_req_tag   (we_req_tag),
    .we_egr_valid (we_egr_valid),
    .we_egr_ready (we_egr_ready),
    .we_egr_data  (we_egr_data),
    .we_egr_stale (we_egr_stale),
    .we_egr_last  (we_egr_last)
  );

  // Run state
  csp_top_model model;

  string  test_name = "";
  int     error_count = 0;
  int     error_limit = 20;
  bit     verbose = 1'b0;
  real    core_period_ns = 1.176;
  int     phy_phase_ps = 0;
  int     phy_stretch_ps = 0;
  longint phy_cycle = 0;
  longint core_cycle = 0;

  `define CHECK(condition, message) \
    begin \
      if (!(condition)) begin \
        error_count++; \
        $error message; \
        if (error_count >= error_limit) finish_run(); \
      end \
    end

  // Clocks
  task automatic run_core_clock();
    forever begin
      #(core_period_ns / 2.0) clk_core = 1'b1;
      #(core_period_ns / 2.0) clk_core = 1'b0;
    end
  endtask

  // 1.5625 ns is not a whole number of picoseconds, so the low phase
  // alternates 781 and 782 ps. A stretch request lengthens one low phase once
  // to move clk_phy against clk_core.
  task automatic run_phy_clock();
    bit long_low = 1'b0;
    #(0.4 + phy_phase_ps / 1000.0);
    forever begin
      clk_phy = 1'b1;
      #0.781;
      clk_phy = 1'b0;
      #(long_low ? 0.782 : 0.781);
      long_low = !long_low;
      if (phy_stretch_ps != 0) begin
        #(phy_stretch_ps / 1000.0);
        phy_stretch_ps = 0;
      end
    end
  endtask

  always @(posedge clk_phy) phy_cycle <= phy_cycle + 1;
  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  task automatic wait_phy(input int cycles);
    repeat (cycles) @(posedge clk_phy);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // Reset pins and their windows
  realtime phy_side_assert = 0.0;   // first pin low while both were high
  realtime phy_side_release = 0.0;  // last pin high again
  realtime core_pin_assert = 0.0;
  realtime core_pin_release = 0.0;

  function automatic bit any_reset_pin();
    return !rst_core_n || !rst_phy_n;
  endfunction

  task automatic set_reset_pins(input bit core_low, input bit phy_low);
    bit was_any;
    was_any = any_reset_pin();
    if (core_low && rst_core_n) begin
      core_pin_assert = $realtime;
      model.core_reset();
      forget_commands();
    end
    if (!core_low && !rst_core_n) core_pin_release = $realtime;
    if (phy_low && rst_phy_n && rst_core_n && !core_low) model.phy_reset();
    rst_core_n = !core_low;
    rst_phy_n = !phy_low;
    if (!was_any && any_reset_pin()) phy_side_assert = $realtime;
    if (was_any && !any_reset_pin()) phy_side_release = $realtime;
  endtask

  // Pulse one or both pins for a number of clk_phy periods, starting at an
  // offset in picoseconds from now so that edges fall anywhere in a cycle.
  task automatic reset_pulse(input bit core, input bit phy, input int cycles,
                             input int offset_ps = 0);
    #(offset_ps / 1000.0);
    set_reset_pins(core, phy);
    #(cycles * PHY_PERIOD_NS);
    set_reset_pins(1'b0, 1'b0);
  endtask

  task automatic wait_ready_after_reset();
    wait_phy(READY_RISE_CYCLES + 2);
    wait_core(READY_RISE_CYCLES + 2);
  endtask

  // Ingress lanes
  typedef struct {
    logic [31:0] data;
    logic [11:0] tone;
    logic [15:0] tag;
    bit          last;
    longint      not_before;  // earliest clk_phy cycle of the transfer
  } beat_t;

  beat_t  lane_queue[LANES][$];
  beat_t  lane_beat_shown[LANES];
  bit     lane_showing[LANES] = '{default: 1'b0};
  bit     lane_shows_filler[LANES] = '{default: 1'b0};
  int     lane_gap_percent[LANES] = '{default: 0};
  bit     lane_filler[LANES] = '{default: 1'b0};
  int     filler_count[LANES] = '{default: 0};
  longint lane_accepted[LANES] = '{default: 0};
  longint lane_closed[LANES] = '{default: 0};
  longint last_config_cycle = 0;
  longint stall_cycles = 0;
  longint lane0_stall_cycles = 0;
  longint lane0_first_stall = -1;
  bit     count_stalls = 1'b0;
  bit     lane0_must_flow = 1'b0;

  function automatic beat_t filler_beat(input int lane);
    beat_t beat;
    beat.tag = FILLER_TAG;
    beat.tone = 12'(filler_count[lane] * 8 - 256);
    beat.data = {16'(filler_count[lane] * 97), 16'(lane * 1031 - filler_count[lane])};
    beat.last = filler_count[lane] == 63;
    beat.not_before = 0;
    filler_count[lane] = (filler_count[lane] + 1) % 64;
    return beat;
  endfunction

  // Configuration commands that the table may not have taken yet. Each one
  // gets the latest time the table can take it, from the command times of
  // the interface, chained in packet order. Lane 0 may be held only while
  // six or more configuration words sit behind one of them.
  localparam int LANE0_HOLD_WORDS = 6;

  typedef struct {
    realtime taken_by;
    longint  words_before;
  } command_t;

  command_t commands_waiting[$];
  longint   config_words = 0;
  longint   tick_cycle = 0;
  longint   tick_close_cycle = 0;
  int       tick_updates = 0;
  realtime  table_free_by = 0.0;
  realtime  reports_in_by = 0.0;
  realtime  decision_start_by = 0.0;
  realtime  decided_by = 0.0;
  int       decisions_seen = 0;

  function automatic void forget_commands();
    commands_waiting.delete();
    table_free_by = 0.0;
    reports_in_by = 0.0;
    decision_start_by = 0.0;
    decided_by = 0.0;
    decisions_seen = 0;
  endfunction

  function automatic bit table_has_free_slot();
    for (int slot = 0; slot < SLOTS; slot++)
      if (model.entries[slot].state == ENTRY_FREE) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void note_command(input logic [7:0] code, input bit open_may_wait);
    realtime start;
    int cycles;
    start = $realtime + PIN_TO_TABLE_CYCLES * core_period_ns;
    if (table_free_by > start) start = table_free_by;
    cycles = COMMAND_CYCLES;

    // A TICK waits only for the reports and decisions noted before its word.
    // Those noted later belong to the round that it starts.
    if (code == PKT_TICK) begin
      if (reports_in_by > start) start = reports_in_by;
      if (decided_by > start) start = decided_by;
      cycles += SLOTS;
    end
    if (code == PKT_OPEN && open_may_wait) cycles += OPEN_WAIT_CYCLES;
    table_free_by = start + cycles * core_period_ns;
    commands_waiting.push_back('{taken_by: table_free_by, words_before: config_words});
  endfunction

  // Every decision of the model is one of the tracker's, started in the same
  // order once its reports are in
  function automatic void note_decisions();
    int total;
    realtime start;
    total = 0;
    foreach (model.decisions[i]) total += model.decisions[i];
    for (; decisions_seen < total; decisions_seen++) begin
      start = $realtime + REPORT_CYCLES * core_period_ns;
      if (decision_start_by > start) start = decision_start_by;
      decision_start_by = start + DECISION_CYCLES * core_period_ns;
      decided_by = decision_start_by + DECISION_END_CYCLES * core_period_ns;
    end
  endfunction

  function automatic bit lane0_hold_allowed();
    while (commands_waiting.size() > 0 &&
           $realtime > commands_waiting[0].taken_by + RELEASE_PHY_CYCLES * PHY_PERIOD_NS)
      void'(commands_waiting.pop_front());
    foreach (commands_waiting[i])
      if (config_words - commands_waiting[i].words_before >= LANE0_HOLD_WORDS) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void accept_beat(input int lane, input beat_t beat);
    int applied;
    bit slot_free;
    lane_accepted[lane]++;
    if (lane == 0 && beat.tag == CONFIG_TAG) begin
      applied = model.packets_applied;
      slot_free = table_has_free_slot();
      model.lane_beat(lane, beat.tag, beat.tone, beat.data, beat.last);
      note_decisions();
      config_words++;
      if (model.packets_applied != applied) begin
        note_command(model.packet_words[0][31:24], !slot_free);
        if (model.packet_words[0][31:24] == PKT_TICK) begin
          tick_cycle = phy_cycle;
          tick_close_cycle = last_close();
          tick_updates = model.decisions[DECIDE_UPDATE];
        end
      end
      if (beat.last) last_config_cycle = phy_cycle;
    end else begin
      model.lane_beat(lane, beat.tag, beat.tone, beat.data, beat.last);
      note_decisions();
      if (beat.last) lane_closed[lane] = phy_cycle;

      // a TICK may wait for this reply's report even when it decides nothing
      if (beat.last && model.lane_known[lane])
        reports_in_by = $realtime + REPORT_CYCLES * core_period_ns;
    end
  endfunction

  always @(posedge clk_phy) begin
    bit stalled;
    stalled = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (ing_valid[lane] && ing_ready[lane]) begin
        accept_beat(lane, lane_beat_shown[lane]);
        lane_showing[lane] = 1'b0;
      end else if (ing_valid[lane]) begin
        stalled = 1'b1;
      end

      if (!lane_showing[lane]) begin
        if (lane_queue[lane].size() > 0) begin
          if (lane_queue[lane][0].not_before <= phy_cycle + 1 &&
              $urandom_range(99) >= lane_gap_percent[lane]) begin
            lane_beat_shown[lane] = lane_queue[lane].pop_front();
            lane_showing[lane] = 1'b1;
            lane_shows_filler[lane] = 1'b0;
          end
        end else if (lane_filler[lane]) begin
          lane_beat_shown[lane] = filler_beat(lane);
          lane_showing[lane] = 1'b1;
          lane_shows_filler[lane] = 1'b1;
        end
      end

      ing_valid[lane] <= lane_showing[lane];
      if (lane_showing[lane]) begin
        ing_data[32 * lane +: 32] <= lane_beat_shown[lane].data;
        ing_tone[12 * lane +: 12] <= lane_beat_shown[lane].tone;
        ing_tag[16 * lane +: 16]  <= lane_beat_shown[lane].tag;
        ing_last[lane]            <= lane_beat_shown[lane].last;
      end
    end
    if (count_stalls && !any_reset_pin() &&
        $realtime > phy_side_release + READY_RISE_CYCLES * PHY_PERIOD_NS) begin
      if (stalled) stall_cycles++;
      if (ing_valid[0] && !ing_ready[0]) begin
        if (lane0_first_stall < 0) begin
          lane0_first_stall = phy_cycle;
          `CHECK(!lane0_must_flow,
                 ("ing_ready[0] low with lane 0 valid from clk_phy cycle %0d, with packet headers at least %0d cycles apart",
                  phy_cycle, HEADER_SPACING_CYCLES))
        end
        lane0_stall_cycles++;
      end
    end
  end

  // Cycle of the latest reply close over all lanes
  function automatic longint last_close();
    longint latest;
    latest = 0;
    foreach (lane_closed[lane]) if (lane_closed[lane] > latest) latest = lane_closed[lane];
    return latest;
  endfunction

  function automatic bit lanes_idle();
    for (int lane = 0; lane < LANES; lane++)
      if (lane_queue[lane].size() > 0 || (lane_showing[lane] && !lane_shows_filler[lane]))
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_lanes_idle(input int limit_cycles = 200000);
    int waited;
    waited = 0;
    while (!lanes_idle()) begin
      @(posedge clk_phy);
      waited++;
      `CHECK(waited < limit_cycles, ("lanes still busy after %0d clk_phy cycles", waited))
    end
  endtask

  task automatic stop_filler();
    for (int lane = 0; lane < LANES; lane++) lane_filler[lane] = 1'b0;
    wait_lanes_idle();
    wait_phy(2);
  endtask

  task automatic start_filler();
    for (int lane = 0; lane < LANES; lane++) lane_filler[lane] = 1'b1;
  endtask

  // Configuration packets on lane 0
  function automatic void push_word(input logic [31:0] word, input bit last,
                                    input longint not_before = 0);
    beat_t beat;
    beat.data = word;
    beat.tone = 12'h000;
    beat.tag = CONFIG_TAG;
    beat.last = last;
    beat.not_before = not_before;
    lane_queue[0].push_back(beat);
  endfunction

  function automatic void push_packet(input csp_words_t words);
    foreach (words[i]) push_word(words[i], i == words.size() - 1);
  endfunction

  task automatic send_packet(input csp_words_t words);
    push_packet(words);
    wait_lanes_idle();
  endtask

  task automatic open_tag(input logic [15:0] tag, input logic [7:0] lifetime = 8'd8);
    send_packet(open_packet(tag, lifetime));
  endtask

  task automatic close_tag(input logic [15:0] tag);
    send_packet(close_packet(tag));
  endtask

  task automatic tick();
    send_packet(tick_packet());
  endtask

  task automatic set_loop(input int kp_phase, input int ki_phase, input int kp_slope,
                          input int ki_slope, input int floor);
    send_packet(loop_packet(5'(kp_phase), 5'(ki_phase), 5'(kp_slope), 5'(ki_slope), 16'(floor)));
  endtask

  // Table-change gap after the last packet
  task automatic wait_gap();
    while (phy_cycle < last_config_cycle + GAP_CYCLES + 2) @(posedge clk_phy);
  endtask

  // Drain of a closed entry
  task automatic wait_drain();
    wait_phy(4);
    wait_core(DRAIN_CYCLES + 24);
    model.settle();
  endtask

  // Stations and replies
  // A station-stream's channel on one lane: tone k of round r arrives as
  // amplitude * exp(j 2 pi (phase + r * phase_step + k * (slope + r * slope_step))).
  // A lane spread turns lane i by a further r * spread * (i - 3.5), so that
  // every lane pulls the summed correlation its own way.
  // The generator is a class because Verilator would otherwise inline a copy
  // of it at every call site, which made the build take ten minutes.
  typedef struct {
    real amplitude;
    real phase;
    real slope;
    real phase_step;
    real slope_step;
    real spread;
    int  noise;
  } channel_t;

  typedef int tones_t[$];
  typedef beat_t beats_t[$];

  class reply_source;
    channel_t channels[logic [15:0]];

    function void define(input logic [15:0] tag, input real amplitude, input real phase_step,
                         input real slope_step, input int noise);
      channel_t channel;
      channel.amplitude = amplitude;
      channel.phase = real'($urandom_range(999)) / 1000.0;
      channel.slope = (real'($urandom_range(200)) - 100.0) * 1.0e-6;
      channel.phase_step = phase_step;
      channel.slope_step = slope_step;
      channel.spread = 0.0;
      channel.noise = noise;
      channels[tag] = channel;
    endfunction

    function void spread_lanes(input logic [15:0] tag, input real turns);
      channels[tag].spread = turns;
    endfunction

    function logic [15:0] clamp16(input real value);
      if (value > 32767.0) return 16'h7FFF;
      if (value < -32768.0) return 16'h8000;
      return 16'(int'(value));
    endfunction

    function logic [31:0] sample(input logic [15:0] tag, input int lane, input int round,
                                 input int tone);
      channel_t channel;
      real turns;
      real noise_i;
      real noise_q;
      if (!channels.exists(tag)) define(tag, 9000.0, 0.0, 0.0, 40);
      channel = channels[tag];
      turns = channel.phase + 0.137 * lane + round * channel.phase_step
              + round * channel.spread * (lane - 3.5)
              + tone * (channel.slope + round * channel.slope_step);
      turns = turns - $floor(turns);
      noise_i = real'($urandom_range(2 * channel.noise)) - channel.noise;
      noise_q = real'($urandom_range(2 * channel.noise)) - channel.noise;
      return {clamp16(channel.amplitude * $cos(2.0 * 3.14159265358979 * turns) + noise_i),
              clamp16(channel.amplitude * $sin(2.0 * 3.14159265358979 * turns) + noise_q)};
    endfunction

    // Beats first_beat onwards of a reply, `beats` of them (all when negative)
    function beats_t reply(input int lane, input logic [15:0] tag, input int round,
                           input tones_t tones, input bit last, input longint at,
                           input int first_beat, input int beats);
      beats_t result;
      beat_t beat;
      int stop;
      stop = beats < 0 ? tones.size() : first_beat + beats;
      for (int b = first_beat; b < stop; b++) begin
        beat.tag = tag;
        beat.tone = 12'(tones[b]);
        beat.data = sample(tag, lane, round, tones[b]);
        beat.last = last && b == tones.size() - 1;
        beat.not_before = b == first_beat ? at : 0;
        result.push_back(beat);
      end
      return result;
    endfunction

    // Tone plan: `lower` tones ending at -inner and `upper` tones from +inner
    function tones_t band(input int lower, input int upper, input int inner);
      tones_t tones;
      for (int k = inner + lower - 1; k >= inner; k--) tones.push_back(-k);
      for (int k = inner; k < inner + upper; k++) tones.push_back(k);
      return tones;
    endfunction
  endclass

  reply_source source = new();

  function automatic void define_station(input logic [15:0] tag, input real amplitude,
                                         input real phase_step = 0.0, input real slope_step = 0.0,
                                         input int noise = 40);
    source.define(tag, amplitude, phase_step, slope_step, noise);
  endfunction

  function automatic void spread_station(input logic [15:0] tag, input real turns);
    source.spread_lanes(tag, turns);
  endfunction

  function automatic tones_t full_tones();
    return source.band(1992, 1992, 5);
  endfunction

  function automatic tones_t short_tones(input int count);
    return source.band(count / 2, count - count / 2, 24);
  endfunction

  // Tones -count/2 to count/2 - 1
  function automatic tones_t centre_tones(input int count);
    tones_t tones;
    for (int k = -(count / 2); k < count - count / 2; k++) tones.push_back(k);
    return tones;
  endfunction

  // Queue a reply on one lane. `first_beat` and `beats` pick part of the tone
  // plan, `at` holds its first beat back until that clk_phy cycle.
  function automatic void push_reply(input int lane, input logic [15:0] tag, input int round,
                                     input tones_t tones, input bit last = 1'b1,
                                     input longint at = 0, input int first_beat = 0,
                                     input int beats = -1);
    beats_t reply_beats;
    reply_beats = source.reply(lane, tag, round, tones, last, at, first_beat, beats);
    foreach (reply_beats[i]) lane_queue[lane].push_back(reply_beats[i]);
  endfunction

  function automatic void push_reply_all(input logic [15:0] tag, input int round,
                                         input tones_t tones, input longint at = 0);
    for (int lane = 0; lane < LANES; lane++) push_reply(lane, tag, round, tones, 1'b1, at);
  endfunction

  // Every entry once on every lane, back to back, lane i starting with entry i.
  // Each entry's collection then completes only near the end of the round.
  function automatic void push_rotated(input logic [15:0] tags[$], input int round,
                                       input tones_t tones, input longint at = 0);
    for (int lane = 0; lane < LANES; lane++)
      for (int i = 0; i < tags.size(); i++)
        push_reply(lane, tags[(lane + i) % tags.size()], round, tones, 1'b1, i == 0 ? at : 0);
  endfunction

  // Planned traffic at the full rate. Each lane has its next free clk_phy
  // cycle, and gaps are filled with replies of an unknown tag.
  longint plan_free[LANES];

  function automatic void plan_start(input longint at);
    foreach (plan_free[lane]) plan_free[lane] = at;
  endfunction

  function automatic void plan_fill(input int lane, input longint end_cycle);
    int beats;
    while (plan_free[lane] < end_cycle) begin
      beats = end_cycle - plan_free[lane] > 16 ? 16 : int'(end_cycle - plan_free[lane]);
      push_reply(lane, FILLER_TAG, 0, centre_tones(beats), 1'b1, plan_free[lane]);
      plan_free[lane] += beats;
    end
  endfunction

  function automatic void plan_reply(input int lane, input logic [15:0] tag, input int round,
                                     input tones_t tones);
    push_reply(lane, tag, round, tones, 1'b1, plan_free[lane]);
    plan_free[lane] += tones.size();
  endfunction

  function automatic void plan_packet(input csp_words_t words, input longint at);
    plan_fill(0, at);
    foreach (words[i]) push_word(words[i], i == words.size() - 1, i == 0 ? at : 0);
    plan_free[0] = at + words.size();
  endfunction

  // Lane 0's replies back to back, with packet k at first_at + k * spacing. A
  // reply that would run into the next packet goes behind it.
  function automatic void plan_lane0(input logic [15:0] order[$], input int round,
                                     input tones_t tones, input csp_words_t packets[$],
                                     input longint first_at, input longint spacing);
    int next;
    next = 0;
    foreach (order[i]) begin
      while (next < packets.size() && plan_free[0] + tones.size() > first_at + next * spacing) begin
        plan_packet(packets[next], first_at + next * spacing);
        next++;
      end
      plan_reply(0, order[i], round, tones);
    end
    for (; next < packets.size(); next++) plan_packet(packets[next], first_at + next * spacing);
  endfunction

  // One beat of another tag, to cut a reply
  function automatic void push_cutter(input int lane);
    beat_t beat;
    beat.tag = FILLER_TAG;
    beat.tone = 12'h000;
    beat.data = 32'h0001_0001;
    beat.last = 1'b1;
    beat.not_before = 0;
    lane_queue[lane].push_back(beat);
  endfunction

  // Complete replies of one entry on every lane, then its reports and decision
  task automatic round_all(input logic [15:0] tag, input int round, input tones_t tones);
    wait_gap();
    push_reply_all(tag, round, tones);
    wait_lanes_idle();
    settle();
  endtask

  task automatic settle();
    wait_phy(16);
    wait_core(400);
  endtask

  // Weight-engine requests and egress
  csp_egress_beat_t egress_expected[$];
  bit          request_pending = 1'b0;
  logic [15:0] request_tag_pending = '0;
  bit          response_active = 1'b0;
  int          responses_accepted = 0;
  int          responses_done = 0;
  int          response_beats = 0;
  int          egress_ready_percent = 100;
  bit          egress_hold = 1'b0;
  longint      response_end_cycle = 0;

  // Tolerances for the directed cases
  bit          close_may_end = 1'b0;    // a CLOSE may end the response early
  int          close_beat_limit = 0;    // most beats before that ending
  bit          lanes_may_miss = 1'b0;   // a lane may read as never written
  bit          data_is_free = 1'b0;     // words may be read before or after their write-back
  int          closed_responses = 0;
  longint      egress_checked = 0;

  // Groups read during a reply that differ from the model at the request.
  // Each must be its word from before the reply or from after it.
  typedef struct {
    int          beat;
    int          lane;
    logic [27:0] group;
  } free_read_t;

  csp_egress_q_t free_before;
  free_read_t    free_reads[$];

  // A response that runs across the end of a reply is taken as it comes and
  // checked once the reply has closed on every lane.
  bit            straddle = 1'b0;
  csp_egress_q_t straddle_seen;

  // A captured response is kept whole, to be compared with the model by the
  // scenario, which can then say what went wrong in one message.
  bit            capture = 1'b0;
  csp_egress_q_t captured;
  csp_egress_q_t capture_expected;

  function automatic void accept_request(input logic [15:0] tag);
    csp_egress_q_t beats;
    beats = straddle ? free_before : model.request(tag);
    if (verbose) $display("%t request %h: %0d beats expected", $realtime, tag, beats.size());
    if (capture) begin
      capture_expected = beats;
      captured.delete();
    end else begin
      foreach (beats[i]) egress_expected.push_back(beats[i]);
    end
    response_active = 1'b1;
    response_beats = 0;
    responses_accepted++;
  endfunction

  // A core reset abandons the response without a last beat. A request still
  // waiting stays up and is taken after the release.
  function automatic void abandon_response();
    egress_expected.delete();
    response_active = 1'b0;
    responses_done = responses_accepted;
  endfunction

  function automatic void end_response();
    response_active = 1'b0;
    responses_done++;
    response_end_cycle = core_cycle;
    close_may_end = 1'b0;
    lanes_may_miss = 1'b0;
    data_is_free = 1'b0;
    straddle = 1'b0;
    capture = 1'b0;
  endfunction

  function automatic string lane_groups(input logic [223:0] data);
    string text;
    text = "";
    for (int lane = LANES - 1; lane >= 0; lane--)
      text = {text, $sformatf(" %07h", data[28 * lane +: 28])};
    return text;
  endfunction

  function automatic void check_egress_beat();
    csp_egress_beat_t expected;
    bit missed;
    bit closing_beat;

    if (capture && response_active) begin
      captured.push_back('{data: we_egr_data, stale: we_egr_stale, last: we_egr_last});
      response_beats++;
      egress_checked++;
      if (we_egr_last) end_response();
      return;
    end

    `CHECK(egress_expected.size() > 0,
           ("egress beat with no response expected: data%s stale %b last %b",
            lane_groups(we_egr_data), we_egr_stale, we_egr_last))
    if (egress_expected.size() == 0) return;
    expected = egress_expected.pop_front();
    closing_beat = we_egr_last && we_egr_stale && we_egr_data == '0 && !expected.last;

    // A CLOSE of the entry ends the response with one zero, stale, last beat.
    if (close_may_end && closing_beat) begin
      `CHECK(response_beats <= close_beat_limit,
             ("response ran %0d beats past its CLOSE, at most %0d expected",
              response_beats, close_beat_limit))
      closed_responses++;
      egress_expected.delete();
      end_response();
      return;
    end

    // A reply inside the table-change gap may have missed every lane.
    if (lanes_may_miss && closing_beat && response_beats == 0) begin
      egress_expected.delete();
      end_response();
      return;
    end

    missed = 1'b0;
    if (lanes_may_miss) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (we_egr_data[28 * lane +: 28] != expected.data[28 * lane +: 28]) begin
          `CHECK(we_egr_data[28 * lane +: 28] == '0,
                 ("egress beat %0d lane %0d: %07h is neither the stored group %07h nor zero",
                  response_beats, lane, we_egr_data[28 * lane +: 28],
                  expected.data[28 * lane +: 28]))
          missed = 1'b1;
        end
      end
      `CHECK(we_egr_stale || !missed,
             ("egress beat %0d: a lane read zero but the beat is not stale", response_beats))
    end else if (straddle) begin
      straddle_seen.push_back('{data: we_egr_data, stale: we_egr_stale, last: we_egr_last});
    end else if (!data_is_free) begin
      `CHECK(we_egr_data == expected.data,
             ("egress beat %0d data mismatch\n  expected%s\n  got     %s",
              response_beats, lane_groups(expected.data), lane_groups(we_egr_data)))
    end else begin
      for (int lane = 0; lane < LANES; lane++)
        if (we_egr_data[28 * lane +: 28] != expected.data[28 * lane +: 28])
          free_reads.push_back('{beat: response_beats, lane: lane,
                                 group: we_egr_data[28 * lane +: 28]});
    end
    if (!missed && !straddle)
      `CHECK(we_egr_stale == expected.stale,
             ("egress beat %0d: stale %b, expected %b", response_beats, we_egr_stale,
              expected.stale))
    `CHECK(we_egr_last == expected.last,
           ("egress beat %0d: last %b, expected %b", response_beats, we_egr_last, expected.last))
    response_beats++;
    egress_checked++;
    if (close_may_end)
      `CHECK(response_beats <= close_beat_limit,
             ("response still running %0d beats after its CLOSE", response_beats))
    if (expected.last) begin
      egress_expected.delete();
      end_response();
    end
  endfunction

  logic         egress_streaming = 1'b0;
  logic         egress_was_stalled = 1'b0;
  logic [225:0] egress_stalled_beat = '0;

  // The weight-engine side in one block, so that the checks see the state of
  // the previous edge: reset rules, request port, egress beats, then drives.
  always @(posedge clk_core) begin
    realtime now;
    bit in_core_reset;
    bit checking;
    bit next_ready;
    now = $realtime;
    in_core_reset = !rst_core_n && now - core_pin_assert >= CORE_RESET_GRACE * core_period_ns;
    // Between the pin and the core reset a response may still run or stop.
    checking = rst_core_n || in_core_reset;

    if (in_core_reset) begin
      `CHECK(!we_req_ready, ("we_req_ready high during core reset"))
      `CHECK(!we_egr_valid, ("we_egr_valid high during core reset"))
      if (response_active || egress_expected.size() > 0) abandon_response();
    end else if (rst_core_n &&
                 now - core_pin_release >= (READY_RISE_CYCLES + 1) * core_period_ns) begin
      if (response_active)
        `CHECK(!we_req_ready, ("we_req_ready high while a response is in progress"))
      else if (core_cycle - response_end_cycle > REQUEST_READY_CYCLES)
        `CHECK(we_req_ready, ("we_req_ready low with no response in progress"))
    end

    // request hand-shake
    if (we_req_valid && we_req_ready && checking) begin
      `CHECK(!response_active, ("request accepted while a response is in progress"))
      accept_request(we_req_tag);
      request_pending = 1'b0;
    end

    // egress beats
    if (checking && rst_core_n) begin
      if (egress_streaming)
        `CHECK(we_egr_valid, ("egress gap after beat %0d while we_egr_ready stayed high",
                              response_beats))
      if (egress_was_stalled) begin
        `CHECK(we_egr_valid, ("we_egr_valid fell before its beat was taken"))
        `CHECK(!we_egr_valid || {we_egr_data, we_egr_stale, we_egr_last} == egress_stalled_beat,
               ("egress beat changed while held by back-pressure"))
      end
      if (we_egr_valid && we_egr_ready) check_egress_beat();
    end
    egress_was_stalled = rst_core_n && we_egr_valid && !we_egr_ready;
    egress_stalled_beat = {we_egr_data, we_egr_stale, we_egr_last};

    next_ready = !egress_hold && $urandom_range(99) < egress_ready_percent;
    egress_streaming = checking && rst_core_n && we_egr_valid && we_egr_ready && next_ready
                       && response_active && !close_may_end;
    we_req_valid <= request_pending;
    we_req_tag <= request_tag_pending;
    we_egr_ready <= next_ready;
  end

  // A request keeps the same gap after a packet as a reply does.
  task automatic request(input logic [15:0] tag, input bit wait_done = 1'b1);
    int waited;
    wait_gap();
    request_tag_pending = tag;
    request_pending = 1'b1;
    waited = 0;
    while (request_pending) begin
      @(posedge clk_core);
      waited++;
      `CHECK(waited < 4000, ("request for tag %h not accepted in %0d cycles", tag, waited))
    end
    if (wait_done) wait_responses();
  endtask

  task automatic wait_responses();
    int waited;
    waited = 0;
    while (request_pending || responses_done < responses_accepted) begin
      @(posedge clk_core);
      waited++;
      `CHECK(waited < 20000, ("response not finished after %0d cycles, %0d beats seen",
                              waited, response_beats))
    end
  endtask

  task automatic read_entry(input logic [15:0] tag);
    request(tag);
  endtask

  typedef struct {
    int         beats;
    int         expected;
    logic [7:0] lanes_off;
    int         stale_off;
  } comparison_t;

  task automatic read_compared(input logic [15:0] tag, output comparison_t result);
    capture = 1'b1;
    request(tag);
    capture = 1'b0;
    result.beats = captured.size();
    result.expected = capture_expected.size();
    result.lanes_off = '0;
    result.stale_off = 0;
    if (result.beats != result.expected) return;
    for (int beat = 0; beat < result.beats; beat++) begin
      for (int lane = 0; lane < LANES; lane++)
        if (captured[beat].data[28 * lane +: 28] != capture_expected[beat].data[28 * lane +: 28])
          result.lanes_off[lane] = 1'b1;
      if (captured[beat].stale != capture_expected[beat].stale) result.stale_off++;
    end
  endtask

  function automatic bit comparison_clean(input comparison_t result);
    return result.beats == result.expected && result.lanes_off == '0 && result.stale_off == 0;
  endfunction

  function automatic string comparison_text(input comparison_t result);
    string text;
    if (result.beats == 1 && captured[0].data == '0 && captured[0].stale)
      text = "one beat, zero, stale, last (nothing stored)";
    else
      text = $sformatf("%0d beats", result.beats);
    text = {text, $sformatf(" against %0d from the model", result.expected)};
    if (result.lanes_off != '0) text = {text, $sformatf(", data off on lanes %b", result.lanes_off)};
    if (result.stale_off != 0)
      text = {text, $sformatf(", %0d beats with the wrong stale bit", result.stale_off)};
    return text;
  endfunction

  task automatic check_free_reads(input logic [15:0] tag);
    csp_egress_q_t after;
    after = model.request(tag);
    foreach (free_reads[i]) begin
      int beat;
      int lane;
      beat = free_reads[i].beat;
      lane = free_reads[i].lane;
      `CHECK(beat < after.size() && beat < free_before.size() &&
             (free_reads[i].group == after[beat].data[28 * lane +: 28] ||
              free_reads[i].group == free_before[beat].data[28 * lane +: 28]),
             ("egress beat %0d lane %0d during a reply: %07h is neither the word before nor after it",
              beat, lane, free_reads[i].group))
    end
    free_reads.delete();
  endtask

  // A lane's beats turn current once its reply's last write-back is done, and
  // stay current. A current beat must carry the words after the reply, and a
  // stale one each word from before or after it.
  task automatic check_straddle(input logic [15:0] tag);
    csp_egress_q_t after;
    bit            settled;
    after = model.request(tag);
    settled = 1'b0;
    `CHECK(straddle_seen.size() == after.size(),
           ("response across a reply: %0d beats, %0d expected", straddle_seen.size(), after.size()))
    foreach (straddle_seen[beat]) begin
      if (beat >= after.size() || beat >= free_before.size()) break;
      if (!straddle_seen[beat].stale) begin
        `CHECK(straddle_seen[beat].data == after[beat].data && !after[beat].stale,
               ("egress beat %0d across a reply is current but not the word after it\n  expected%s\n  got     %s",
                beat, lane_groups(after[beat].data), lane_groups(straddle_seen[beat].data)))
        settled = 1'b1;
      end else begin
        `CHECK(!settled, ("egress beat %0d across a reply is stale after a current beat", beat))
        for (int lane = 0; lane < LANES; lane++)
          `CHECK(straddle_seen[beat].data[28 * lane +: 28] == after[beat].data[28 * lane +: 28] ||
                 straddle_seen[beat].data[28 * lane +: 28] == free_before[beat].data[28 * lane +: 28],
                 ("egress beat %0d lane %0d across a reply: %07h is neither the word before nor after it",
                  beat, lane, straddle_seen[beat].data[28 * lane +: 28]))
      end
    end
    straddle_seen.delete();
  endtask

  // Protocol monitors
  // ing_ready: low within four clk_phy cycles of a reset pin, high again within
  // sixteen of the release, and high at every other time, except on lane 0
  // behind a waiting configuration command. A hold of lane 0 is reported at
  // its first cycle only, so that a long one leaves room for the scenario's
  // own figures under the error limit.
  bit lane0_hold_seen = 1'b0;

  always @(posedge clk_phy) begin
    realtime now;
    bit held;
    now = $realtime;
    held = 1'b0;
    if (any_reset_pin() && now - phy_side_assert >= (READY_FALL_CYCLES + 1) * PHY_PERIOD_NS) begin
      `CHECK(ing_ready == '0, ("ing_ready %b during reset", ing_ready))
    end else if (!any_reset_pin() &&
                 now - phy_side_release >= (READY_RISE_CYCLES + 1) * PHY_PERIOD_NS) begin
      `CHECK(ing_ready[7:1] == '1, ("ing_ready %b low outside reset", ing_ready))
      held = !ing_ready[0] && !lane0_hold_allowed();
      if (!lane0_hold_seen)
        `CHECK(!held, ("ing_ready[0] low from clk_phy cycle %0d with fewer than %0d configuration words behind a waiting command",
                       phy_cycle, LANE0_HOLD_WORDS))
    end
    lane0_hold_seen = held;
  end

  // Scenario helpers
  task automatic power_on_reset(input int cycles = 80);
    set_reset_pins(1'b1, 1'b1);
    phy_side_assert = 0.0;
    core_pin_assert = 0.0;
    #(cycles * PHY_PERIOD_NS + 0.3);
    set_reset_pins(1'b0, 1'b0);
    wait_ready_after_reset();
  endtask

  task automatic open_tags(input logic [15:0] tags[$], input logic [7:0] lifetime = 8'd8);
    foreach (tags[i]) push_packet(open_packet(tags[i], lifetime));
    wait_lanes_idle();
  endtask

  task automatic read_all(input logic [15:0] tags[$]);
    foreach (tags[i]) read_entry(tags[i]);
  endtask

  function automatic logic [15:0] tag_of(input int index);
    return 16'h0A00 + 16'(index);
  endfunction

  // Scenarios
  task automatic wait_accepted(input int lane, input longint count);
    longint target;
    target = lane_accepted[lane] + count;
    while (lane_accepted[lane] < target) @(posedge clk_phy);
  endtask

  function automatic void expect_decision(input logic [15:0] tag, input int decision,
                                          input string what);
    int slot;
    slot = model.slot_of(tag);
    `CHECK(slot >= 0 && model.last_decision[slot] == decision,
           ("bench scenario: %s of tag %h should end in tracker decision %0d, the model took %0d",
            what, tag, decision, slot >= 0 ? model.last_decision[slot] : -2))
  endfunction

  // Sustained traffic on every lane at the full clk_phy rate
  task automatic test_workload();
    logic [15:0] tags[$];
    int rounds;
    int full_entries;

    if (!$value$plusargs("rounds=%d", rounds)) rounds = 3;
    if (!$value$plusargs("full=%d", full_entries)) full_entries = 3;
    for (int e = 0; e < SLOTS; e++) begin
      tags.push_back(tag_of(e));
      define_station(tag_of(e), 5000.0 + 600.0 * e, 0.011 * e, 1.0e-6 * e);
    end
    egress_ready_percent = 85;
    count_stalls = 1'b1;
    start_filler();

    // the MAC spaces its packet headers so that lane 0 is never held
    foreach (tags[e]) begin
      send_packet(open_packet(tags[e], 8'd8));
      wait_phy(HEADER_SPACING_CYCLES);
    end

    for (int round = 0; round < rounds; round++) begin
      if (round > 0) begin
        // shift clk_phy against clk_core for the next round
        phy_stretch_ps = 173 + 389 * round;
        tick();
      end
      wait_gap();
      for (int e = 0; e < SLOTS; e++)
        for (int lane = 0; lane < LANES; lane++)
          push_reply(lane, tags[e], round, e < full_entries ? full_tones() : short_tones(64));
      wait_lanes_idle();
      settle();
      read_all(tags);
    end

    count_stalls = 1'b0;
    $display("FIGURE ingress_stall_cycles %0d", stall_cycles);
    `CHECK(stall_cycles == 0, ("%0d ingress stall cycles in sustained traffic", stall_cycles))
    stop_filler();
  endtask

  // Every opcode, malformed and cut packets, refused and waiting OPENs
  task automatic test_configuration();
    logic [15:0] a = 16'h0C01;
    logic [15:0] b = 16'h0C02;
    logic [15:0] c = 16'h0C03;
    logic [15:0] d = 16'h0C04;
    logic [15:0] others[$];
    logic [7:0]  gains[8];
    tones_t      tones;

    tones = short_tones(32);
    gains = '{8'd40, 8'd90, 8'd150, 8'd200, 8'd250, 8'd255, 8'd16, 8'd8};
    egress_ready_percent = 70;

    // Station a turns by more than a quarter turn a round, and kp_slope 0
    // makes its predicted slope sweep the sine table. Station b clips at full
    // scale, and once its prediction turns, its groups saturate.
    define_station(a, 9000.0, 0.35, 3.0e-4);
    define_station(b, 46000.0, 0.125, 0.0);

    // settings, entries, refused OPENs
    send_packet(gains_packet(gains));
    set_loop(2, 5, 0, 3, 3);
    open_tag(a, 8'd3);
    open_tag(b);
    open_tag(a, 8'd0);
    open_tag(CONFIG_TAG);

    // unknown codes
    push_word({8'h07, 8'd0, c}, 1'b1);
    push_word({8'h00, 8'd1, c}, 1'b0);
    push_word(32'd8, 1'b1);

    // wrong lengths
    push_word({PKT_OPEN, 8'd2, c}, 1'b0);
    push_word(32'd8, 1'b0);
    push_word(32'd8, 1'b1);
    push_word({PKT_CLOSE, 8'd1, a}, 1'b0);
    push_word(32'd0, 1'b1);

    // last before the argument
    push_word({PKT_OPEN, 8'd1, c}, 1'b1);

    // no last on the final word; the TICK and CLOSE behind it are skipped
    push_word({PKT_OPEN, 8'd1, c}, 1'b0);
    push_word(32'd8, 1'b0);
    push_word({PKT_TICK, 8'd0, 16'd0}, 1'b0);
    push_word({PKT_CLOSE, 8'd0, a}, 1'b1);
    push_word({PKT_TICK, 8'd0, 16'd0}, 1'b0);
    push_word({PKT_CLOSE, 8'd0, a}, 1'b1);
    wait_lanes_idle();
    `CHECK(model.packets_rejected == 7,
           ("bench scenario: the model rejected %0d packets, 7 expected", model.packets_rejected))

    // last on the first argument of GAINS
    push_word({PKT_GAINS, 8'd2, 16'd0}, 1'b0);
    push_word(32'h0101_0101, 1'b1);
    wait_lanes_idle();
    `CHECK(model.packets_rejected == 8,
           ("bench scenario: the model rejected %0d packets, 8 expected", model.packets_rejected))

    // a packet cut by a reply beat on lane 0
    push_word({PKT_OPEN, 8'd1, c}, 1'b0);
    push_reply(0, FILLER_TAG, 0, short_tones(16));
    push_word(32'd8, 1'b1);

    // INJECT and CLOSE of tags that are not open
    push_packet(inject_packet(c, 8'd0, 6'd3, 1'b1, 6'd5, 1'b1, 8'hFF));
    push_packet(close_packet(d));
    wait_lanes_idle();

    // round 0, then rounds with the new gains and loop settings
    for (int round = 0; round < 4; round++) begin
      if (round > 0) tick();
      wait_gap();
      for (int lane = 0; lane < LANES; lane++) begin
        push_reply(lane, a, round, short_tones(256));
        push_reply(lane, b, round, tones);
        if (round == 0) push_reply(lane, c, round, tones);
      end
      wait_lanes_idle();
      settle();
      read_entry(a);
      read_entry(b);
      if (round == 0) begin
        read_entry(c);
        read_entry(d);
        read_entry(CONFIG_TAG);
      end
    end

    // a single error is corrected
    send_packet(inject_packet(a, 8'd1, 6'd9, 1'b1, 6'd0, 1'b0, 8'h3C));
    tick();
    round_all(a, 4, short_tones(256));
    read_entry(a);

    // a full table refuses an OPEN
    for (int e = 0; e < SLOTS - 2; e++) others.push_back(tag_of(e));
    open_tags(others);
    open_tag(d);
    round_all(d, 0, tones);
    read_entry(d);

    // an OPEN waits for the slot of a CLOSE, and the settings packets queued
    // behind it fill the decoder and the FIFO, holding lane 0
    push_packet(close_packet(b));
    push_packet(open_packet(d, 8'd4));
    repeat (3) begin
      push_packet(loop_packet(5'd2, 5'd5, 5'd0, 5'd3, 16'd3));
      push_packet(gains_packet(gains));
    end
    push_reply(0, FILLER_TAG, 0, short_tones(64));
    wait_lanes_idle();
    wait_core(120);
    wait_phy(READY_RISE_CYCLES + 2);
    model.settle();
    `CHECK(model.slot_of(d) == 1, ("bench scenario: the model gave tag %h slot %0d, not 1",
                                   d, model.slot_of(d)))
    round_all(d, 0, tones);
    read_entry(d);
    read_entry(b);
    read_entry(a);

    // every slot refuses its own tag while it drains, then takes a tag that
    // differs from it in bit 15 alone
    for (int e = 0; e < SLOTS - 2; e++) push_packet(close_packet(tag_of(e)));
    for (int e = 0; e < SLOTS - 2; e++) push_packet(open_packet(tag_of(e), 8'd8));
    wait_lanes_idle();

    // the queued commands go first, then the slots drain
    wait_core(2 * SLOTS * COMMAND_CYCLES + PIN_TO_TABLE_CYCLES);
    wait_drain();
    for (int e = 0; e < SLOTS - 2; e++) push_packet(open_packet(tag_of(e) ^ 16'h8000, 8'd8));
    wait_lanes_idle();
    `CHECK(model.slot_of(tag_of(SLOTS - 3) ^ 16'h8000) == SLOTS - 1,
           ("bench scenario: the model gave tag %h slot %0d, not %0d", tag_of(SLOTS - 3) ^ 16'h8000,
            model.slot_of(tag_of(SLOTS - 3) ^ 16'h8000), SLOTS - 1))
    wait_gap();
    for (int e = 0; e < SLOTS - 2; e++) push_reply_all(tag_of(e) ^ 16'h8000, 0, short_tones(32));
    wait_lanes_idle();
    settle();
    for (int e = 0; e < SLOTS - 2; e++) read_entry(tag_of(e) ^ 16'h8000);
    read_entry(tag_of(0));
  endtask

  // Table changes at the edge of the 64-cycle gap and one cycle inside it
  task automatic test_table_gap();
    logic [15:0] p = 16'h0D01;
    logic [15:0] q = 16'h0D02;
    logic [15:0] r = 16'h0D03;
    logic [15:0] s = 16'h0D04;
    logic [15:0] t = 16'h0D05;

    // leave slot 0 written further than the next entries will write
    open_tag(p);
    round_all(p, 0, short_tones(128));
    close_tag(p);
    wait_drain();

    // OPEN exactly 64 cycles ahead of the replies
    open_tag(q);
    push_reply_all(q, 0, short_tones(64), last_config_cycle + GAP_CYCLES);
    wait_lanes_idle();
    settle();
    read_entry(q);

    // TICK exactly 64 cycles ahead
    tick();
    push_reply_all(q, 1, short_tones(64), last_config_cycle + GAP_CYCLES);
    wait_lanes_idle();
    settle();
    expect_decision(q, DECIDE_UPDATE, "the round after a TICK at the gap");
    read_entry(q);
    close_tag(q);
    wait_drain();

    // OPEN one cycle inside the gap: each lane may see the old or the new table
    open_tag(r);
    push_reply_all(r, 0, short_tones(64), last_config_cycle + GAP_CYCLES - 1);
    wait_lanes_idle();
    settle();
    lanes_may_miss = 1'b1;
    read_entry(r);
    close_tag(r);
    wait_drain();

    // CLOSE one cycle inside the gap, then a new entry in the same slot
    open_tag(s);
    round_all(s, 0, short_tones(128));
    close_tag(s);
    push_reply_all(s, 1, short_tones(64), last_config_cycle + GAP_CYCLES - 1);
    wait_lanes_idle();
    settle();
    read_entry(s);
    wait_drain();
    open_tag(t);
    push_reply_all(t, 0, short_tones(32), last_config_cycle + GAP_CYCLES);
    wait_lanes_idle();
    settle();
    read_entry(t);

    // in test mode the pins reset both sides directly: rst_phy_n keeps the
    // table, rst_core_n empties it
    test_mode = 1'b1;
    reset_pulse(1'b0, 1'b1, RESET_MIN_CYCLES, 250);
    wait_ready_after_reset();
    test_mode = 1'b0;
    read_entry(t);
    test_mode = 1'b1;
    reset_pulse(1'b1, 1'b0, RESET_MIN_CYCLES, 610);
    wait_ready_after_reset();
    test_mode = 1'b0;
    read_entry(t);
    open_tag(t);
    round_all(t, 0, short_tones(32));
    read_entry(t);
  endtask

  // Each reset alone in mid-traffic
  task automatic test_reset_traffic();
    logic [15:0] e = 16'h0E01;
    logic [15:0] f = 16'h0E02;
    logic [15:0] previous;
    tones_t      tones;

    // rst_phy_n in mid-reply after the lanes have drained: the reply is cut
    // after three words and none of its remainder is stored
    tones = short_tones(128);
    open_tag(e);
    round_all(e, 0, tones);
    tick();
    wait_gap();
    for (int lane = 0; lane < LANES; lane++) push_reply(lane, e, 1, tones, 1'b1, 0, 0, 48);
    wait_lanes_idle();
    wait_phy(24);
    fork
      reset_pulse(1'b0, 1'b1, RESET_MIN_CYCLES, 321);
    join_none
    wait_phy(READY_FALL_CYCLES + 4);
    for (int lane = 0; lane < LANES; lane++) push_reply(lane, e, 1, tones, 1'b1, 0, 48);
    wait_lanes_idle();
    settle();
    expect_decision(e, DECIDE_SKIP, "a reply cut by rst_phy_n");
    read_entry(e);

    // rst_phy_n during a configuration packet drops it
    push_word({PKT_OPEN, 8'd1, f}, 1'b0);
    wait_lanes_idle();
    wait_phy(24);
    fork
      reset_pulse(1'b0, 1'b1, RESET_MIN_CYCLES + 3, 777);
    join_none
    wait_phy(READY_FALL_CYCLES + 4);
    push_word(32'd8, 1'b1);
    wait_lanes_idle();
    round_all(f, 0, short_tones(32));
    read_entry(f);

    // rst_phy_n during a readout leaves the response running
    egress_ready_percent = 40;
    request(e, 1'b0);
    wait_core(20);
    reset_pulse(1'b0, 1'b1, RESET_MIN_CYCLES, 55);
    wait_responses();
    egress_ready_percent = 100;

    // rst_phy_n in full traffic, at eight points of a transfer; a fresh
    // entry each time, then a complete reply that rewrites every word
    close_tag(e);
    previous = e;
    for (int i = 0; i < 8; i++) begin
      logic [15:0] tag;
      tag = 16'h0E10 + 16'(i);
      wait_drain();
      open_tag(tag);
      wait_gap();
      for (int lane = 0; lane < LANES; lane++) lane_gap_percent[lane] = i % 2 == 1 ? 20 : 0;
      push_reply_all(tag, 0, short_tones(256));
      wait_accepted(0, 24 + 7 * i);
      reset_pulse(1'b0, 1'b1, RESET_MIN_CYCLES + i, 197 * i);
      wait_lanes_idle();
      for (int lane = 0; lane < LANES; lane++) lane_gap_percent[lane] = 0;
      push_reply_all(tag, 0, short_tones(256));
      wait_lanes_idle();
      settle();
      expect_decision(tag, DECIDE_FIRST, "a complete reply after a cut one");
      read_entry(tag);
      close_tag(tag);
    end
    wait_drain();

    // rst_core_n in full traffic and during a readout, at several points
    send_packet(gains_packet('{8'd7, 8'd200, 8'd13, 8'd250, 8'd1, 8'd2, 8'd3, 8'd4}));
    set_loop(6, 9, 3, 7, 40000);
    for (int i = 0; i < 4; i++) begin
      logic [15:0] tag;
      tag = 16'h0E20 + 16'(i);
      open_tag(tag);
      round_all(tag, 0, short_tones(128));
      push_reply_all(tag, 1, short_tones(256));
      wait_accepted(3, 40 + 11 * i);
      egress_ready_percent = 30;
      request(tag, 1'b0);
      wait_core(5 * i);
      reset_pulse(1'b1, 1'b0, RESET_MIN_CYCLES + 2 * i, 263 * i);
      wait_lanes_idle();
      wait_ready_after_reset();
      egress_ready_percent = 100;
      read_entry(tag);
      open_tag(tag);
      round_all(tag, 0, short_tones(64));
      read_entry(tag);
      close_tag(tag);
      wait_drain();
    end

    // the gains and loop settings are back at their reset values
    open_tag(16'h0E30);
    for (int round = 0; round < 4; round++) begin
      if (round > 0) tick();
      round_all(16'h0E30, round, short_tones(128));
    end
    expect_decision(16'h0E30, DECIDE_UPDATE, "a round after a core reset");
    read_entry(16'h0E30);
  endtask

  // Both resets at their minimum length, alone and together, with an access
  // held for the first cycle after each
  task automatic hold_accesses(input logic [15:0] open_tag_value, input logic [15:0] read_tag);
    push_packet(open_packet(open_tag_value, 8'd8));
    request_tag_pending = read_tag;
    request_pending = 1'b1;
  endtask

  task automatic test_reset_min();
    logic [15:0] a = 16'h1101;
    logic [15:0] b = 16'h1102;
    logic [15:0] c = 16'h1103;
    logic [15:0] d = 16'h1104;
    tones_t      tones;

    tones = short_tones(64);

    // both pins from power-up, with an OPEN and a request waiting
    set_reset_pins(1'b1, 1'b1);
    phy_side_assert = 0.0;
    core_pin_assert = 0.0;
    wait_phy(8);
    hold_accesses(a, a);
    #(RESET_MIN_CYCLES * PHY_PERIOD_NS - ($realtime - 0.0));
    set_reset_pins(1'b0, 1'b0);
    wait_lanes_idle();
    wait_responses();
    round_all(a, 0, tones);
    read_entry(a);

    // rst_phy_n alone, a reply's first beat waiting on every lane
    tick();
    wait_gap();
    fork
      reset_pulse(1'b0, 1'b1, RESET_MIN_CYCLES, 411);
    join_none
    wait_phy(8);
    push_reply_all(a, 1, tones);
    wait_lanes_idle();
    settle();
    expect_decision(a, DECIDE_UPDATE, "the round after rst_phy_n");
    read_entry(a);

    // rst_core_n alone, an OPEN and a request waiting
    fork
      reset_pulse(1'b1, 1'b0, RESET_MIN_CYCLES, 1003);
    join_none
    wait_phy(8);
    hold_accesses(b, a);
    wait_lanes_idle();
    wait_responses();
    round_all(b, 0, tones);
    read_entry(b);
    read_entry(a);

    // rst_phy_n again just after a release, while the write side waits
    fork
      begin
        reset_pulse(1'b0, 1'b1, RESET_MIN_CYCLES, 230);
        #(3 * PHY_PERIOD_NS);
        reset_pulse(1'b0, 1'b1, RESET_MIN_CYCLES, 0);
      end
    join_none
    wait_phy(8);
    push_reply_all(b, 1, tones);
    wait_lanes_idle();
    wait_phy(RESET_MIN_CYCLES);
    settle();
    read_entry(b);

    // both together, released together
    fork
      reset_pulse(1'b1, 1'b1, RESET_MIN_CYCLES, 91);
    join_none
    wait_phy(8);
    hold_accesses(c, b);
    wait_lanes_idle();
    wait_responses();
    round_all(c, 0, tones);
    read_entry(c);

    // both together, rst_core_n released 10 clk_phy cycles after rst_phy_n
    #0.517;
    set_reset_pins(1'b1, 1'b1);
    wait_phy(8);
    hold_accesses(d, c);
    #((RESET_MIN_CYCLES - 8) * PHY_PERIOD_NS);
    set_reset_pins(1'b1, 1'b0);
    #(10 * PHY_PERIOD_NS);
    set_reset_pins(1'b0, 1'b0);
    wait_lanes_idle();
    wait_responses();
    round_all(d, 0, tones);
    read_entry(d);
    read_entry(c);
  endtask

  // Close and reopen after a reply and during a stalled readout; replacing a
  // station in a full table
  task automatic test_close_reopen();
    logic [15:0] a = 16'h0F01;
    logic [15:0] b = 16'h0F02;
    logic [15:0] x = 16'h0F03;
    logic [15:0] y = 16'h0F04;
    logic [15:0] others[$];
    int taken;

    // CLOSE right behind a reply; the OPEN behind it is refused while draining
    open_tag(a);
    round_all(a, 0, short_tones(128));
    wait_gap();
    push_reply_all(a, 0, short_tones(128));
    push_packet(close_packet(a));
    push_packet(open_packet(a, 8'd8));
    wait_lanes_idle();
    round_all(a, 1, short_tones(64));
    read_entry(a);
    wait_drain();
    open_tag(a);
    round_all(a, 2, short_tones(32));
    read_entry(a);

    // CLOSE at several points of the tracker's work on a round; the reopened
    // entry must not see any of it
    close_tag(a);
    wait_drain();
    for (int i = 0; i < 4; i++) begin
      longint start;
      open_tag(a);
      round_all(a, 0, short_tones(64));
      tick();
      wait_gap();
      start = phy_cycle;
      push_reply_all(a, 1, short_tones(64));
      push_word({PKT_CLOSE, 8'd0, a}, 1'b1, start + 64 + 12 + 20 * i);
      wait_lanes_idle();
      wait_drain();
      open_tag(a);
      round_all(a, 0, short_tones(64));
      tick();
      round_all(a, 1, short_tones(64));
      read_entry(a);
      close_tag(a);
      wait_drain();
    end
    open_tag(a);

    // CLOSE during a readout held by back-pressure
    open_tag(b);
    round_all(b, 0, short_tones(512));
    egress_ready_percent = 100;
    request(b, 1'b0);
    while (response_beats < 5) @(posedge clk_core);
    egress_hold = 1'b1;
    wait_core(60);
    taken = response_beats;
    close_beat_limit = taken + 20;
    close_may_end = 1'b1;
    close_tag(b);
    wait_core(20);
    egress_hold = 1'b0;
    wait_responses();
    `CHECK(closed_responses == 1, ("the readout of a closed entry did not end with a closing beat"))
    wait_drain();
    open_tag(b);
    round_all(b, 1, short_tones(32));
    read_entry(b);

    // full table: close x during its held readout, open y, y replies 64 cycles later
    for (int e = 0; e < SLOTS - 3; e++) others.push_back(tag_of(e));
    open_tags(others);
    open_tag(x);
    round_all(x, 0, short_tones(512));
    request(x, 1'b0);
    while (response_beats < 3) @(posedge clk_core);
    egress_hold = 1'b1;
    wait_core(40);
    close_beat_limit = response_beats + 20;
    close_may_end = 1'b1;
    push_packet(close_packet(x));
    push_packet(open_packet(y, 8'd8));
    wait_lanes_idle();
    push_reply_all(y, 0, short_tones(64), last_config_cycle + GAP_CYCLES);
    wait_core(30);
    egress_hold = 1'b0;
    wait_responses();
    `CHECK(closed_responses == 2,
           ("the readout of a replaced entry did not end with a closing beat"))
    wait_lanes_idle();
    settle();
    model.settle();
    read_entry(y);
    read_entry(x);
    read_entry(a);
  endtask

  // A first reply cut short on one lane, then a full reply
  task automatic test_short_lane();
    logic [15:0] e = 16'h1001;
    tones_t      tones;

    tones = short_tones(1024);
    open_tag(e);
    wait_gap();
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane == 3) begin
        push_reply(lane, e, 0, tones, 1'b0, 0, 0, 500);
        push_cutter(lane);
      end else begin
        push_reply(lane, e, 0, tones);
      end
    end
    wait_lanes_idle();
    settle();
    expect_decision(e, DECIDE_SKIP, "a round with one short lane");
    read_entry(e);

    round_all(e, 0, tones);
    expect_decision(e, DECIDE_FIRST, "the first complete round");
    read_entry(e);
    tick();
    round_all(e, 1, tones);
    read_entry(e);
  endtask

  // Requests around the first reply, back-pressure, and lifetime
  task automatic test_egress_edges();
    logic [15:0] e = 16'h1201;
    logic [15:0] l = 16'h1202;
    logic [15:0] w = 16'h1203;
    tones_t      tones;
    int          done_before;

    tones = short_tones(1024);
    read_entry(16'h1234);
    read_entry(CONFIG_TAG);

    // before and during the first reply
    open_tag(e);
    read_entry(e);
    wait_gap();
    push_reply_all(e, 0, tones);
    wait_accepted(0, 300);
    read_entry(e);
    wait_lanes_idle();
    settle();

    // back-pressure patterns and requests back to back
    egress_ready_percent = 50;
    read_entry(e);
    egress_ready_percent = 100;
    read_entry(e);
    egress_hold = 1'b1;
    request(e, 1'b0);
    wait_core(100);
    egress_hold = 1'b0;
    done_before = responses_done;
    request(e);
    `CHECK(responses_done == done_before + 2, ("requests back to back: %0d responses, 2 expected",
                                              responses_done - done_before))
    egress_ready_percent = 10;
    read_entry(e);
    egress_ready_percent = 100;

    // during the second reply every beat is stale, and each group is its
    // word from before or after the write-back
    tick();
    wait_gap();
    free_before = model.request(e);
    push_reply_all(e, 1, tones);
    wait_accepted(0, 200);
    data_is_free = 1'b1;
    read_entry(e);
    wait_lanes_idle();
    settle();
    check_free_reads(e);
    read_entry(e);

    // lifetime 1: stale from the second TICK until the next complete round
    open_tag(l, 8'd1);
    round_all(l, 0, short_tones(64));
    read_entry(l);
    tick();
    read_entry(l);
    tick();
    read_entry(l);
    read_entry(e);
    round_all(l, 2, short_tones(64));
    read_entry(l);

    // requests that run across the end of a reply: a word is stale until the
    // reply's last write-back, and its data is then the new word. One lane's
    // reply ends well after the others, so that its staleness alone decides
    // the beats. Weak rounds keep the prediction still while the station
    // turns, so that every word changes.
    define_station(w, 9000.0, 0.05);
    open_tag(w);
    set_loop(1, 4, 12, 15, 65535);
    round_all(w, 0, short_tones(64));
    for (int round = 1; round <= 2 * LANES + 4; round++) begin
      int late;
      int offset;
      late = round % LANES;
      if (round > 2 * LANES) offset = 16 + 4 * (round - 2 * LANES);
      else offset = (round / LANES + round) % 2 == 0 ? 9 : 12;
      free_before = model.request(w);
      for (int lane = 0; lane < LANES; lane++)
        push_reply(lane, w, round, short_tones(64), 1'b1, lane == late ? phy_cycle + 40 : 0);
      wait_accepted(late, 56);
      wait_core(offset);
      straddle = 1'b1;
      request_tag_pending = w;
      request_pending = 1'b1;
      wait_responses();
      wait_lanes_idle();
      settle();
      check_straddle(w);
    end
    set_loop(1, 4, 12, 15, 1);
    read_entry(w);
  endtask

  // The first rounds of a rotating channel, and a weak round
  task automatic test_second_reply();
    logic [15:0] e = 16'h1301;
    logic [15:0] upper = 16'h1302;
    logic [15:0] lower = 16'h1303;
    logic [15:0] aged = 16'h1304;
    tones_t      tones;

    tones = short_tones(128);
    define_station(e, 9000.0, 0.031, 2.0e-6);
    open_tag(e);
    round_all(e, 0, tones);
    expect_decision(e, DECIDE_FIRST, "the first round");
    read_entry(e);
    for (int round = 1; round < 3; round++) begin
      tick();
      round_all(e, round, tones);
      expect_decision(e, DECIDE_UPDATE, "a strong round");
      read_entry(e);
    end

    // a complete round below the floor leaves the prediction on its trajectory
    set_loop(1, 4, 12, 15, 65535);
    tick();
    round_all(e, 3, tones);
    expect_decision(e, DECIDE_WEAK, "a round below the floor");
    read_entry(e);
    set_loop(1, 4, 12, 15, 1);
    for (int round = 4; round < 6; round++) begin
      tick();
      round_all(e, round, tones);
      expect_decision(e, DECIDE_UPDATE, "a strong round");
      read_entry(e);
    end

    // replies in one band only leave the slope error at zero
    define_station(upper, 9000.0, 0.04, 3.0e-6);
    define_station(lower, 9000.0, -0.03, -2.0e-6);
    open_tag(upper);
    open_tag(lower);
    for (int round = 0; round < 3; round++) begin
      if (round > 0) tick();
      wait_gap();
      push_reply_all(upper, round, source.band(0, 96, 24));
      push_reply_all(lower, round, source.band(96, 0, 24));
      wait_lanes_idle();
      settle();
      read_entry(upper);
      read_entry(lower);
    end
    expect_decision(upper, DECIDE_UPDATE, "a round in the upper band");
    expect_decision(lower, DECIDE_UPDATE, "a round in the lower band");

    // 256 rounds without a reply: the age stops at 255, so the entry is stale
    // past a lifetime of 254 and its next update takes the gain for age 7
    define_station(aged, 9000.0, 0.001);
    open_tag(aged, 8'd254);
    round_all(aged, 0, short_tones(64));
    read_entry(aged);
    wait_gap();
    for (int round = 0; round < 256; round++)
      push_word({PKT_TICK, 8'd0, 16'd0}, 1'b1, phy_cycle + 12 * (round + 1));
    wait_lanes_idle();
    read_entry(aged);
    round_all(aged, 256, short_tones(64));
    read_entry(aged);
  endtask

  // A round of every slot is skipped, for a cut reply (even slots) or a lane
  // replying twice (odd slots), and two complete rounds follow. The entries
  // have lifetime 0, so after a TICK each reads stale until a complete round
  // of it is decided, and a skipped round leaves it stale.
  task automatic skip_every_slot();
    logic [15:0] tags[$];
    tones_t      tones;
    longint      start;
    longint      at;
    int          lane;
    comparison_t result;

    tones = centre_tones(16);
    for (int e = 0; e < SLOTS; e++) begin
      tags.push_back(tag_of(e));
      define_station(tag_of(e), 8000.0 - 250.0 * e, 0.023 + 0.0053 * e, 1.2e-4);
    end
    open_tags(tags, 8'd0);
    wait_gap();
    foreach (tags[e]) push_reply_all(tags[e], 0, tones);
    wait_lanes_idle();
    settle();
    tick();

    // The cut reply or both replies of lane e % 8 go first, so that the
    // repeat reaches the tracker before the other seven lanes complete the
    // round. A second reply after them would count towards the next round.
    wait_gap();
    start = phy_cycle + 4;
    foreach (tags[e]) begin
      lane = e % LANES;
      if (e % 2 == 0) begin
        push_reply(lane, tags[e], 1, tones, 1'b0, start, 0, tones.size() / 2);
        push_cutter(lane);
      end else begin
        push_reply(lane, tags[e], 1, tones, 1'b1, start);
        push_reply(lane, tags[e], 1, tones);
      end
    end
    for (lane = 0; lane < LANES; lane++) begin
      at = start + 96;
      foreach (tags[e]) begin
        if (e % LANES == lane) continue;
        push_reply(lane, tags[e], 1, tones, 1'b1, at);
        at = 0;
      end
    end
    wait_lanes_idle();
    settle();
    foreach (tags[e])
      expect_decision(tags[e], DECIDE_SKIP, e % 2 == 0 ? "a round with a cut lane"
                                                       : "a round with a lane replying twice");

    // round 1 again, then round 2 after a TICK
    for (int round = 1; round < 3; round++) begin
      if (round > 1) tick();
      wait_gap();
      foreach (tags[e]) push_reply_all(tags[e], round, tones);
      wait_lanes_idle();
      settle();
      foreach (tags[e]) begin
        expect_decision(tags[e], DECIDE_UPDATE, "a complete round after a skipped one");
        read_compared(tags[e], result);
        `CHECK(comparison_clean(result),
               ("missed_rounds: after complete round %0d, which followed a round skipped for a %s, slot %0d (tag %h) reads %s; the tracker did not decide the entry as the model does",
                round, e % 2 == 0 ? "cut lane" : "lane replying twice", model.slot_of(tags[e]),
                tags[e], comparison_text(result)))
      end
    end

    foreach (tags[e]) push_packet(close_packet(tags[e]));
    wait_lanes_idle();
    wait_drain();
  endtask

  // Skipped rounds of a rotating channel, and lanes in different rounds
  task automatic cut_round(input logic [15:0] tag, input int round, input tones_t tones,
                           input int cut_lane);
    wait_gap();
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane == cut_lane) begin
        push_reply(lane, tag, round, tones, 1'b0, 0, 0, tones.size() / 2);
        push_cutter(lane);
      end else begin
        push_reply(lane, tag, round, tones);
      end
    end
    wait_lanes_idle();
    settle();
  endtask

  task automatic test_missed_rounds();
    logic [15:0] e = 16'h1401;
    tones_t      tones;

    skip_every_slot();

    tones = short_tones(128);
    define_station(e, 9000.0, 0.043, -1.5e-6);
    open_tag(e);
    for (int round = 0; round < 3; round++) begin
      if (round > 0) tick();
      round_all(e, round, tones);
    end
    read_entry(e);

    // one skipped round
    tick();
    cut_round(e, 3, tones, 2);
    expect_decision(e, DECIDE_SKIP, "a round with a cut lane");
    read_entry(e);
    tick();
    round_all(e, 4, tones);
    expect_decision(e, DECIDE_UPDATE, "the round after a skipped one");
    read_entry(e);

    // two skipped rounds
    tick();
    cut_round(e, 5, tones, 5);
    tick();
    cut_round(e, 6, tones, 1);
    expect_decision(e, DECIDE_SKIP, "a round with a cut lane");
    tick();
    round_all(e, 7, tones);
    expect_decision(e, DECIDE_UPDATE, "the round after two skipped ones");
    read_entry(e);

    // lanes 1 to 3 start before a TICK, the others after it
    tick();
    wait_gap();
    for (int lane = 1; lane < 4; lane++) push_reply(lane, e, 8, short_tones(512));
    wait_accepted(1, 80);
    tick();
    for (int lane = 0; lane < LANES; lane++)
      if (lane == 0 || lane > 3)
        push_reply(lane, e, 9, tones, 1'b1, last_config_cycle + GAP_CYCLES);
    wait_lanes_idle();
    settle();
    expect_decision(e, DECIDE_REFRESH, "lanes in different rounds");
    read_entry(e);
    tick();
    round_all(e, 10, tones);
    read_entry(e);
    tick();
    round_all(e, 11, tones);
    read_entry(e);

    // rounds that differ and have a cut lane, decided while the next replies
    // of the other lanes close: those replies count towards the next round
    for (int attempt = 0; attempt < 3; attempt++) begin
      longint start;
      int     gap;
      int     round;
      int     first;
      gap = 3 + 3 * attempt;
      round = 12 + 2 * attempt;
      tick();
      wait_gap();
      start = phy_cycle + 8;
      push_reply(3, e, round, short_tones(512), 1'b1, start);
      push_word({PKT_TICK, 8'd0, 16'd0}, 1'b1, start + 16);
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane == 3) continue;
        if (lane == 4) begin
          push_reply(lane, e, round + 1, tones, 1'b0, start + 84, 0, 64);
          push_cutter(lane);
          first = 65;
        end else begin
          push_reply(lane, e, round + 1, tones, 1'b1, start + 84);
          first = tones.size();
        end

        // ends gap cycles after lane 3's reply
        push_reply(lane, e, round + 1, short_tones(428 + gap - first));
      end
      wait_lanes_idle();
      settle();
      expect_decision(e, DECIDE_REFRESH, "lanes in different rounds with a cut lane");
      push_reply(3, e, round + 1, tones);
      wait_lanes_idle();
      settle();
      expect_decision(e, DECIDE_UPDATE, "a round whose replies waited for a decision");
      read_entry(e);
    end
    tick();
    round_all(e, 18, tones);
    read_entry(e);
  endtask

  // Error injection through INJECT packets
  function automatic logic [5:0] data_position(input int index);
    int count;
    count = 0;
    for (int position = 1; position < 64; position++) begin
      if ((position & (position - 1)) == 0) continue;
      if (count == index) return 6'(position);
      count++;
    end
    return 6'd0;
  endfunction

  task automatic test_inject();
    logic [15:0] e = 16'h1501;
    tones_t      tones;
    int          double_before;

    tones = short_tones(128);
    open_tag(e);
    round_all(e, 0, tones);

    // one injection per lane into word 2
    push_packet(inject_packet(e, 8'd2, data_position(0),  1'b1, data_position(20), 1'b1, 8'h01));
    push_packet(inject_packet(e, 8'd2, data_position(30), 1'b1, data_position(50), 1'b1, 8'h02));
    push_packet(inject_packet(e, 8'd2, 6'd1,              1'b1, 6'd32,             1'b1, 8'h04));
    push_packet(inject_packet(e, 8'd2, 6'd0,              1'b1, 6'd8,              1'b1, 8'h08));
    push_packet(inject_packet(e, 8'd2, data_position(5),  1'b1, data_position(40), 1'b1, 8'h10));
    push_packet(inject_packet(e, 8'd2, data_position(10), 1'b1, 6'd2,              1'b0, 8'h20));
    push_packet(inject_packet(e, 8'd2, 6'd3,              1'b0, 6'd16,             1'b1, 8'h40));
    push_packet(inject_packet(e, 8'd2, 6'd63,             1'b1, data_position(27), 1'b1, 8'h80));
    tick();
    round_all(e, 1, tones);
    read_entry(e);

    // the double errors make word 2 fresh for the next update
    double_before = model.lanes[0].words_double;
    tick();
    round_all(e, 2, tones);
    `CHECK(model.lanes[0].words_double == double_before + 1,
           ("bench scenario: lane 0 should update one word with a double error"))
    read_entry(e);

    // a later INJECT replaces an armed one; the last word and both enables off
    send_packet(inject_packet(e, 8'd3, data_position(1), 1'b1, data_position(2), 1'b1, 8'hFF));
    send_packet(inject_packet(e, 8'd7, data_position(55), 1'b1, data_position(28), 1'b1, 8'hF0));
    send_packet(inject_packet(e, 8'd5, 6'd4, 1'b0, 6'd6, 1'b0, 8'h0F));
    tick();
    round_all(e, 3, tones);
    read_entry(e);
    tick();
    round_all(e, 4, tones);
    read_entry(e);
  endtask

  // Replies without last, a configuration beat inside a reply, unknown tags,
  // and the longest rising reply
  task automatic test_framing();
    logic [15:0] a = 16'h1601;
    logic [15:0] b = 16'h1602;
    logic [15:0] c = 16'h1603;
    logic [15:0] d = 16'h1604;
    logic [15:0] f = 16'h1605;
    logic [15:0] g = 16'h1606;
    logic [7:0]  gains[8];
    tones_t      tones;
    tones_t      longest;

    tones = short_tones(64);
    gains = '{8'd32, 8'd64, 8'd96, 8'd128, 8'd160, 8'd192, 8'd224, 8'd255};
    for (int k = -2048; k < 2048; k++) longest.push_back(k);
    open_tag(a);
    open_tag(b);
    open_tag(c);
    open_tag(d);

    // a reply without last, then another tag's reply
    wait_gap();
    for (int lane = 0; lane < LANES; lane++) begin
      push_reply(lane, a, 0, tones, 1'b0);
      push_reply(lane, b, 0, tones);
    end
    wait_lanes_idle();
    settle();
    expect_decision(a, DECIDE_SKIP, "a reply without last");
    expect_decision(b, DECIDE_FIRST, "a reply after a cut one");
    read_entry(a);
    read_entry(b);

    // the same tag again from its first tone
    for (int lane = 0; lane < LANES; lane++) begin
      push_reply(lane, a, 1, tones, 1'b0);
      push_reply(lane, a, 2, tones);
    end
    wait_lanes_idle();
    settle();
    read_entry(a);

    // a configuration packet inside lane 0's reply; the rest starts a new reply
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane == 0) begin
        push_reply(lane, c, 0, short_tones(128), 1'b1, 0, 0, 40);
        push_packet(gains_packet(gains));
        push_reply(lane, c, 0, short_tones(128), 1'b1, 0, 40);
      end else begin
        push_reply(lane, c, 0, short_tones(128));
      end
    end
    wait_lanes_idle();
    settle();
    read_entry(c);

    // a one-beat complete reply right behind a cut one closes both in one cycle
    for (int lane = 0; lane < LANES; lane++) begin
      push_reply(lane, a, 4, tones, 1'b0);
      push_reply(lane, b, 4, short_tones(1));
    end
    wait_lanes_idle();
    settle();
    read_entry(a);
    read_entry(b);

    // two eight-beat replies back to back queue two reports at once
    for (int lane = 0; lane < LANES; lane++) begin
      push_reply(lane, a, 3, short_tones(8));
      push_reply(lane, b, 3, short_tones(8));
    end
    wait_lanes_idle();
    settle();
    read_entry(a);
    read_entry(b);

    // unknown tags, and the configuration tag on lanes 1 to 7
    for (int lane = 1; lane < LANES; lane++) begin
      push_reply(lane, CONFIG_TAG, 0, tones);
      push_reply(lane, 16'h2BAD, 0, tones);
    end
    push_reply(0, 16'h2BAD, 0, tones);
    wait_lanes_idle();
    settle();
    read_entry(a);
    read_entry(b);
    read_entry(c);

    // 4,096 rising tones without last, then a short complete reply
    for (int lane = 0; lane < LANES; lane++) begin
      push_reply(lane, d, 0, longest, 1'b0);
      push_reply(lane, d, 0, tones);
    end
    wait_lanes_idle();
    settle();
    read_entry(d);

    // a complete reply with a one-beat reply right behind it: the second
    // report is queued while the first leaves, and the first keeps its sums
    define_station(f, 9000.0, 0.02);
    spread_station(f, 0.03);
    open_tag(f);
    open_tag(g);
    round_all(f, 0, tones);
    for (int round = 1; round < 3; round++) begin
      tick();
      wait_gap();
      for (int lane = 0; lane < LANES; lane++) begin
        push_reply(lane, f, round, tones);
        push_reply(lane, g, round, short_tones(1));
      end
      wait_lanes_idle();
      settle();
      expect_decision(f, DECIDE_UPDATE, "a round with a one-beat reply behind it");
      read_entry(f);
      read_entry(g);
    end
    tick();
    round_all(f, 3, tones);
    read_entry(f);
  endtask

  // Until the tracker has written every decision noted so far
  task automatic wait_decided();
    while ($realtime < decided_by) @(posedge clk_core);
  endtask

  // Rounds 0 to rounds-1 of every entry in rotated order. Each TICK comes as
  // soon as the round before it must be decided, and then does not wait, so
  // its round is de-rotated with the new prediction only if the decisions
  // kept to their time.
  task automatic warm_up(input logic [15:0] tags[$], input int rounds);
    for (int round = 0; round < rounds; round++) begin
      if (round > 0) tick();
      wait_gap();
      push_rotated(tags, round, centre_tones(16));
      wait_lanes_idle();
      wait_decided();
    end
  endtask

  // Round `round` of 16-beat replies closes together on every lane, a TICK
  // follows tick_offset clk_phy cycles after the last close with the packets
  // `behind` right after it, and round + 1 starts next_offset cycles after
  // the close. Every entry must then read back as the model gives it.
  task automatic tick_after_round(input logic [15:0] tags[$], input int round,
                                  input longint tick_offset, input longint next_offset,
                                  input csp_words_t behind[$]);
    longint      start;
    longint      closed;
    int          updates_before;
    comparison_t result;
    int          entries_off;

    tick();
    wait_gap();
    updates_before = model.decisions[DECIDE_UPDATE];
    start = phy_cycle + 4;
    closed = start + 16 * tags.size() - 1;
    push_rotated(tags, round, centre_tones(16), start);
    push_word({PKT_TICK, 8'd0, 16'd0}, 1'b1, closed + tick_offset);
    foreach (behind[i]) push_packet(behind[i]);
    push_rotated(tags, round + 1, short_tones(64), closed + next_offset);
    wait_lanes_idle();
    settle();

    `CHECK(tick_close_cycle == closed && tick_cycle == closed + tick_offset,
           ("bench scenario: round %0d closed at clk_phy cycle %0d and the TICK came at %0d, planned %0d and %0d",
            round, tick_close_cycle, tick_cycle, closed, closed + tick_offset))
    `CHECK(tick_updates - updates_before == tags.size(),
           ("bench scenario: the model took %0d loop updates of round %0d before the TICK, %0d expected",
            tick_updates - updates_before, round, tags.size()))

    entries_off = 0;
    foreach (tags[e]) begin
      read_compared(tags[e], result);
      if (!comparison_clean(result)) entries_off++;
      `CHECK(comparison_clean(result),
             ("tick_round: TICK %0d cycles after the close of round %0d: tag %h reads %s; round %0d was not de-rotated with the prediction after round %0d's decisions and the TICK",
              tick_offset, round, tags[e], comparison_text(result), round + 1, round))
    end
    $display("tick_round: TICK %0d cycles after the last close, round %0d from %0d cycles after it: %0d of %0d entries differ from the model",
             tick_offset, round + 1, next_offset, entries_off, tags.size());
  endtask

  // A TICK after a round whose twelve loop updates come together: 257 cycles
  // after the close as the MAC sends it, then right after the close and 192
  // cycles after it. The settings packets behind the early TICK hold lane 0
  // while it waits, so lane 0 must be free again by the TICK's latest time.
  task automatic test_tick_round();
    logic [15:0] tags[$];
    logic [7:0]  gains[8];
    csp_words_t  no_packets[$];
    csp_words_t  settings[$];

    for (int e = 0; e < SLOTS; e++) begin
      tags.push_back(tag_of(e));
      define_station(tag_of(e), 9000.0 - 250.0 * e, 0.021 + 0.0057 * e, 1.5e-4);
    end

    // settings packets that change nothing, 16 words in all
    gains = '{8'd32, 8'd64, 8'd96, 8'd128, 8'd160, 8'd192, 8'd224, 8'd255};
    repeat (2) begin
      settings.push_back(gains_packet(gains));
      settings.push_back(loop_packet(5'd1, 5'd4, 5'd12, 5'd15, 16'd1));
      settings.push_back(inject_packet(tags[0], 8'd0, 6'd3, 1'b1, 6'd5, 1'b1, 8'h00));
    end

    open_tags(tags, 8'd255);
    warm_up(tags, 2);
    tick_after_round(tags, 2, ROUND_GAP_CYCLES + 1, ROUND_GAP_CYCLES + 1 + GAP_CYCLES,
                     no_packets);
    tick_after_round(tags, 4, 1, ROUND_GAP_CYCLES, settings);
    tick_after_round(tags, 6, ROUND_GAP_CYCLES - GAP_CYCLES, ROUND_GAP_CYCLES, no_packets);
  endtask

  // An OPEN 160 cycles behind a TICK that follows a round of eleven entries,
  // after one to three rounds and with the TICK 256 cycles or one cycle after
  // the last close. Each trial starts from a reset of both sides. The eleven
  // entries have lifetime 0, so that each reads stale after the TICK only if
  // its last round was decided before it.
  task automatic test_open_behind_tick();
    logic [15:0] tags[$];
    logic [15:0] x = 16'h0BEE;
    longint      closed;
    longint      offsets[2] = '{ROUND_GAP_CYCLES, 1};
    comparison_t result;
    int          trials_off;
    int          entries_off;

    for (int e = 0; e < SLOTS - 1; e++) begin
      tags.push_back(tag_of(e));
      define_station(tag_of(e), 8500.0 - 200.0 * e, 0.017 + 0.0061 * e, -1.0e-4);
    end
    define_station(x, 7000.0, 0.05);
    trials_off = 0;
    entries_off = 0;

    for (int rounds = 1; rounds <= 3; rounds++) begin
      foreach (offsets[i]) begin
        if (rounds > 1 || i > 0) begin
          reset_pulse(1'b1, 1'b1, RESET_MIN_CYCLES + 8, 137 * (rounds + i));
          wait_ready_after_reset();
        end
        open_tags(tags, 8'd0);
        warm_up(tags, rounds - 1);
        if (rounds > 1) tick();
        wait_gap();

        // last round and TICK. A TICK right after the close queues behind
        // lane 0's last reply.
        push_rotated(tags, rounds - 1, centre_tones(16), phy_cycle + 4);
        if (offsets[i] == 1) push_packet(tick_packet());
        wait_lanes_idle();
        closed = last_close();
        if (offsets[i] != 1) push_word({PKT_TICK, 8'd0, 16'd0}, 1'b1, closed + offsets[i]);
        wait_lanes_idle();
        `CHECK(last_config_cycle == closed + offsets[i],
               ("bench scenario: the TICK was taken %0d cycles after the last close, not %0d",
                last_config_cycle - closed, offsets[i]))

        // OPEN header 160 cycles after the TICK, X's reply 64 after its last word
        push_word({PKT_OPEN, 8'd1, x}, 1'b0, last_config_cycle + HEADER_SPACING_CYCLES);
        push_word(32'd8, 1'b1);
        wait_lanes_idle();
        push_reply_all(x, 0, short_tones(64), last_config_cycle + GAP_CYCLES);
        wait_lanes_idle();
        settle();

        read_compared(x, result);
        if (!comparison_clean(result)) trials_off++;
        `CHECK(comparison_clean(result),
               ("open_behind_tick: %0d rounds, TICK %0d cycles after the close: tag %h reads %s; the OPEN behind the TICK was not in force 64 cycles after its last word",
                rounds, offsets[i], x, comparison_text(result)))

        foreach (tags[e]) begin
          read_compared(tags[e], result);
          if (!comparison_clean(result)) entries_off++;
          `CHECK(comparison_clean(result),
                 ("open_behind_tick: %0d rounds, TICK %0d cycles after the close: tag %h reads %s; its rounds and the TICK did not act as the model gives them",
                  rounds, offsets[i], tags[e], comparison_text(result)))
        end
      end
    end
    $display("open_behind_tick: %0d of %0d trials lost the reply of the new tag, %0d of %0d readouts of the other entries differ from the model",
             trials_off, 3 * $size(offsets), entries_off, 3 * $size(offsets) * tags.size());
  endtask

  // Packet headers 160 cycles apart while the tracker decides ten loop
  // updates, then sustained traffic with a TICK in every fourth packet slot
  task automatic test_packet_spacing();
    logic [15:0] tags[$];
    logic [15:0] known[$];
    logic [15:0] others[$];
    logic [7:0]  gains[8];
    csp_words_t  opens[$];
    csp_words_t  settings[$];
    longint      start;
    longint      ticked;
    longint      frame;
    int          round;

    for (int e = 0; e < 10; e++) begin
      tags.push_back(tag_of(e));
      define_station(tag_of(e), 9000.0 - 300.0 * e, 0.019 + 0.0049 * e, 1.0e-4);
    end
    for (int e = 0; e < 4; e++) begin
      others.push_back(16'h0B10 + 16'(e));
      opens.push_back(open_packet(others[e], 8'd255));
    end

    // settings packets that change nothing
    gains = '{8'd32, 8'd64, 8'd96, 8'd128, 8'd160, 8'd192, 8'd224, 8'd255};
    settings.push_back(gains_packet(gains));
    settings.push_back(loop_packet(5'd1, 5'd4, 5'd12, 5'd15, 16'd1));
    settings.push_back(inject_packet(tags[0], 8'd0, 6'd3, 1'b1, 6'd5, 1'b1, 8'h00));

    open_tags(tags, 8'd255);
    warm_up(tags, 2);
    tick();
    wait_gap();
    lane0_stall_cycles = 0;
    lane0_first_stall = -1;
    count_stalls = 1'b1;
    lane0_must_flow = 1'b1;

    // round 2 completes together, the TICK follows 256 cycles after its last
    // close, and lane 0 carries the four OPENs between its 80-beat replies
    start = phy_cycle + 4;
    plan_start(start);
    for (int lane = 0; lane < LANES; lane++)
      for (int i = 0; i < tags.size(); i++)
        plan_reply(lane, tags[(lane + i) % tags.size()], 2, centre_tones(16));
    ticked = start + 16 * tags.size() - 1 + ROUND_GAP_CYCLES;
    plan_packet(tick_packet(), ticked);
    plan_fill(0, ticked + GAP_CYCLES);
    plan_lane0(tags, 3, short_tones(80), opens, ticked + HEADER_SPACING_CYCLES,
               HEADER_SPACING_CYCLES);
    for (int lane = 1; lane < LANES; lane++) begin
      plan_fill(lane, ticked + GAP_CYCLES);
      for (int i = 0; i < tags.size(); i++)
        plan_reply(lane, tags[(lane + i) % tags.size()], 3, short_tones(80));
    end

    // The first two OPENs fill the table and join the rounds. The other two are refused.
    known = tags;
    for (int e = 0; e < 2; e++) known.push_back(others[e]);

    // sustained 16-beat replies, one packet every 160 cycles, every fourth a
    // TICK, the first 256 cycles after the last close of round 3
    frame = plan_free[0] - 1 + ROUND_GAP_CYCLES;
    for (int lane = 1; lane < LANES; lane++)
      if (plan_free[lane] - 1 + ROUND_GAP_CYCLES > frame)
        frame = plan_free[lane] - 1 + ROUND_GAP_CYCLES;
    for (round = 4; round < 7; round++) begin
      plan_packet(tick_packet(), frame);
      plan_fill(0, frame + GAP_CYCLES);
      plan_lane0(known, round, centre_tones(16), settings, frame + HEADER_SPACING_CYCLES,
                 HEADER_SPACING_CYCLES);
      for (int lane = 1; lane < LANES; lane++) begin
        plan_fill(lane, frame + GAP_CYCLES);
        for (int i = 0; i < known.size(); i++)
          plan_reply(lane, known[(lane + i) % known.size()], round, centre_tones(16));
      end
      frame += 4 * HEADER_SPACING_CYCLES;
      for (int lane = 0; lane < LANES; lane++) plan_fill(lane, frame);
    end
    wait_lanes_idle();
    count_stalls = 1'b0;
    lane0_must_flow = 1'b0;

    // A stall puts lane 0 behind the plan, and its rounds then differ from the other lanes'
    if (lane0_stall_cycles == 0)
      foreach (known[e]) expect_decision(known[e], DECIDE_UPDATE, "the last sustained round");
    `CHECK(model.slot_of(others[3]) < 0,
           ("bench scenario: the fourth OPEN should find the table full"))

    $display("packet_spacing: ing_valid[0] high with ing_ready[0] low for %0d clk_phy cycles",
             lane0_stall_cycles);
    `CHECK(lane0_stall_cycles == 0,
           ("packet_spacing: lane 0 stalled for %0d clk_phy cycles from cycle %0d, with packet headers %0d cycles apart",
            lane0_stall_cycles, lane0_first_stall, HEADER_SPACING_CYCLES))
  endtask

  // A TICK one to four cycles after a round whose loop updates all come at its
  // end, one packet 160 cycles behind the TICK, and a 200-beat reply of an
  // unknown tag behind that packet on lane 0. The packet is GAINS, LOOP, or an
  // OPEN into the slot of an entry closed before the round. Lane 0 must flow
  // while the TICK waits, and the next round must read back as the model gives it.
  task automatic test_early_tick();
    logic [15:0] tags[$];
    logic [15:0] opened;
    logic [7:0]  gains[8];
    csp_words_t  behind;
    string       kind;
    longint      start;
    longint      closed;
    longint      ticked;
    longint      packet_end;
    int          round;
    int          decided;
    int          updates_before;
    int          trials_held;
    int          entries_off;
    int          readouts;
    comparison_t result;

    for (int e = 0; e < SLOTS; e++) begin
      tags.push_back(tag_of(e));
      define_station(tag_of(e), 9000.0 - 250.0 * e, 0.023 + 0.0053 * e, 1.2e-4);
    end
    gains = '{8'd32, 8'd64, 8'd96, 8'd128, 8'd160, 8'd192, 8'd224, 8'd255};
    trials_held = 0;
    entries_off = 0;
    readouts = 0;

    open_tags(tags, 8'd255);
    warm_up(tags, 2);
    round = 2;

    for (int trial = 0; trial < 12; trial++) begin
      // packet behind the TICK, settings at their reset values
      case (trial % 3)
        0: begin
          kind = "GAINS";
          behind = gains_packet(gains);
        end
        1: begin
          kind = "LOOP";
          behind = loop_packet(5'd1, 5'd4, 5'd12, 5'd15, 16'd1);
        end
        default: begin
          kind = "OPEN";
          opened = 16'h0C00 + 16'(trial);
          define_station(opened, 8000.0, 0.031, -0.8e-4);
          behind = open_packet(opened, 8'd255);
          close_tag(tags.pop_front());
          wait_drain();
        end
      endcase

      // shift clk_phy against clk_core, so that the TICK meets the decisions at another phase
      phy_stretch_ps = 211 + 157 * trial;
      tick();
      wait_gap();
      lane0_stall_cycles = 0;
      lane0_first_stall = -1;
      count_stalls = 1'b1;

      updates_before = model.decisions[DECIDE_UPDATE];
      decided = tags.size();
      start = phy_cycle + 4;
      closed = start + 16 * tags.size() - 1;
      ticked = closed + 1 + trial / 3;
      push_rotated(tags, round, centre_tones(16), start);
      push_word({PKT_TICK, 8'd0, 16'd0}, 1'b1, ticked);
      foreach (behind[i])
        push_word(behind[i], i == behind.size() - 1, i == 0 ? ticked + HEADER_SPACING_CYCLES : 0);
      push_reply(0, FILLER_TAG, 0, centre_tones(200));

      // An opened tag's reply starts 64 cycles after the OPEN's last word, ahead of the round
      packet_end = ticked + HEADER_SPACING_CYCLES + behind.size() - 1;
      if (kind == "OPEN") push_reply_all(opened, round + 1, short_tones(64), packet_end + GAP_CYCLES);
      push_rotated(tags, round + 1, short_tones(64), closed + ROUND_GAP_CYCLES);
      if (kind == "OPEN") tags.push_back(opened);
      wait_lanes_idle();
      count_stalls = 1'b0;
      settle();

      `CHECK(tick_close_cycle == closed && tick_cycle == ticked && last_config_cycle == packet_end,
             ("bench scenario: round %0d closed at clk_phy cycle %0d, the TICK came at %0d and the %s packet ended at %0d, planned %0d, %0d and %0d",
              round, tick_close_cycle, tick_cycle, kind, last_config_cycle, closed, ticked, packet_end))
      `CHECK(tick_updates - updates_before == decided,
             ("bench scenario: the model took %0d loop updates of round %0d before the TICK, %0d expected",
              tick_updates - updates_before, round, decided))

      if (lane0_stall_cycles != 0) trials_held++;
      `CHECK(lane0_stall_cycles == 0,
             ("early_tick: %s 160 cycles behind a TICK %0d cycles after the close: lane 0 stalled for %0d clk_phy cycles from cycle %0d",
              kind, ticked - closed, lane0_stall_cycles, lane0_first_stall))

      foreach (tags[e]) begin
        read_compared(tags[e], result);
        readouts++;
        if (!comparison_clean(result)) entries_off++;
        `CHECK(comparison_clean(result),
               ("early_tick: %s 160 cycles behind a TICK %0d cycles after the close: tag %h reads %s; %s",
                kind, ticked - closed, tags[e], comparison_text(result),
                tags[e] == opened && kind == "OPEN" ?
                  "the OPEN was not in force 64 cycles after its last word" :
                  $sformatf("round %0d was not de-rotated with round %0d's decisions and the TICK",
                            round + 1, round)))
      end
      round += 2;
    end
    $display("early_tick: lane 0 held in %0d of 12 trials, %0d of %0d readouts differ from the model",
             trials_held, entries_off, readouts);
  endtask

  task automatic run_test(input string name, input bit power_up);
    if (power_up && name != "reset_min") power_on_reset();
    case (name)
      "workload":         test_workload();
      "configuration":    test_configuration();
      "table_gap":        test_table_gap();
      "reset_traffic":    test_reset_traffic();
      "reset_min":        test_reset_min();
      "close_reopen":     test_close_reopen();
      "short_lane":       test_short_lane();
      "egress_edges":     test_egress_edges();
      "second_reply":     test_second_reply();
      "missed_rounds":    test_missed_rounds();
      "inject":           test_inject();
      "framing":          test_framing();
      "tick_round":       test_tick_round();
      "open_behind_tick": test_open_behind_tick();
      "packet_spacing":   test_packet_spacing();
      "early_tick":       test_early_tick();
      default: `CHECK(0, ("unknown test %s", name))
    endcase
    wait_lanes_idle();
    wait_core(50);
  endtask

  // A run may hold several tests separated by commas, since the sign-off
  // takes at most twelve runs. Each test after the first starts from a reset
  // of both sides instead of from power-up, so reset_min can only come first.
  task automatic run_tests(input string names);
    int first;
    first = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i < names.len() && names.getc(i) != ",") continue;
      if (first > 0) begin
        `CHECK(egress_expected.size() == 0 && !response_active,
               ("%0d egress beats still expected at the end of a test", egress_expected.size()))
        reset_pulse(1'b1, 1'b1, RESET_MIN_CYCLES + 16);
        wait_ready_after_reset();
        egress_ready_percent = 100;
      end
      run_test(names.substr(first, i - 1), first == 0);
      first = i + 1;
    end
  endtask

  // Run
  function automatic void finish_run();
    longint beats;
    beats = 0;
    for (int lane = 0; lane < LANES; lane++) beats += lane_accepted[lane];
    $display("csp_top_tb: %0d lane beats, %0d responses, %0d egress beats checked, %0d errors",
             beats, responses_done, egress_checked, error_count);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endfunction

  initial begin
    int seed;
    int tests;
    real watchdog_us;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    tests = 1;
    for (int i = 0; i < test_name.len(); i++) if (test_name.getc(i) == ",") tests++;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("phase_ps=%d", phy_phase_ps)) phy_phase_ps = 0;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 1.176;
    if (!$value$plusargs("watchdog_us=%f", watchdog_us))
      watchdog_us = test_name == "workload" ? 150.0 : 60.0 * tests;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("error_limit=%d", error_limit)) error_limit = 20 * tests;
    void'($urandom(seed));
    $display("csp_top_tb: test %s, seed %0d, clk_core %.3f ns", test_name, seed, core_period_ns);

    model = new(SLOTS);
    fork
      run_core_clock();
      run_phy_clock();
      begin
        #(watchdog_us * 1000.0);
        `CHECK(0, ("watchdog: %s still running after %.0f us", test_name, watchdog_us))
        finish_run();
      end
    join_none

    run_tests(test_name);

    `CHECK(egress_expected.size() == 0 && !response_active,
           ("%0d egress beats still expected at the end", egress_expected.size()))
    finish_run();
  end

endmodule
