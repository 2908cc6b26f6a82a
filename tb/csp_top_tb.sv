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
  // spare, and a report reaches the tracker well within REPORT_CYCLES of its
  // reply's last beat at the pins.
  localparam int PIN_TO_TABLE_CYCLES = 16;
  localparam int COMMAND_CYCLES = 3;
  localparam int OPEN_WAIT_CYCLES = 80;
  localparam int DECISION_CYCLES = 130;
  localparam int REPORT_CYCLES = 80;
  localparam int RELEASE_PHY_CYCLES = 8;
  localparam int HEADER_SPACING_CYCLES = 160;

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
  longint last_config_cycle = 0;
  longint stall_cycles = 0;
  bit     count_stalls = 1'b0;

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
  // two or more configuration words sit behind one of them.
  typedef struct {
    realtime taken_by;
    longint  words_before;
  } command_t;

  command_t commands_waiting[$];
  longint   config_words = 0;
  realtime  table_free_by = 0.0;
  realtime  tracker_idle_by = 0.0;
  int       decisions_seen = 0;

  function automatic void forget_commands();
    commands_waiting.delete();
    table_free_by = 0.0;
    tracker_idle_by = 0.0;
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
    if (code == PKT_TICK) begin
      if (tracker_idle_by > start) start = tracker_idle_by;
      cycles += SLOTS;
    end
    if (code == PKT_OPEN && open_may_wait) cycles += OPEN_WAIT_CYCLES;
    table_free_by = start + cycles * core_period_ns;
    commands_waiting.push_back('{taken_by: table_free_by, words_before: config_words});
  endfunction

  // Every decision of the model is one of the tracker's, taken one at a time.
  function automatic void note_decisions();
    int total;
    realtime earliest;
    total = 0;
    foreach (model.decisions[i]) total += model.decisions[i];
    for (; decisions_seen < total; decisions_seen++) begin
      earliest = $realtime + REPORT_CYCLES * core_period_ns;
      if (tracker_idle_by < earliest) tracker_idle_by = earliest;
      tracker_idle_by += DECISION_CYCLES * core_period_ns;
    end
  endfunction

  function automatic bit lane0_hold_allowed();
    while (commands_waiting.size() > 0 &&
           $realtime > commands_waiting[0].taken_by + RELEASE_PHY_CYCLES * PHY_PERIOD_NS)
      void'(commands_waiting.pop_front());
    foreach (commands_waiting[i])
      if (config_words - commands_waiting[i].words_before >= 2) return 1'b1;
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
      config_words++;
      if (model.packets_applied != applied) note_command(model.packet_words[0][31:24], !slot_free);
      if (beat.last) last_config_cycle = phy_cycle;
    end else begin
      model.lane_beat(lane, beat.tag, beat.tone, beat.data, beat.last);
    end
    note_decisions();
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
    if (count_stalls && stalled && !any_reset_pin() &&
        $realtime > phy_side_release + READY_RISE_CYCLES * PHY_PERIOD_NS)
      stall_cycles++;
  end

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
  // The generator is a class because Verilator would otherwise inline a copy
  // of it at every call site, which made the build take ten minutes.
  typedef struct {
    real amplitude;
    real phase;
    real slope;
    real phase_step;
    real slope_step;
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
      channel.noise = noise;
      channels[tag] = channel;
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

  function automatic tones_t full_tones();
    return source.band(1992, 1992, 5);
  endfunction

  function automatic tones_t short_tones(input int count);
    return source.band(count / 2, count - count / 2, 24);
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

  function automatic void accept_request(input logic [15:0] tag);
    csp_egress_q_t beats;
    beats = model.request(tag);
    if (verbose) $display("%t request %h: %0d beats expected", $realtime, tag, beats.size());
    foreach (beats[i]) egress_expected.push_back(beats[i]);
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
    if (!missed)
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

  // Protocol monitors
  // ing_ready: low within four clk_phy cycles of a reset pin, high again within
  // sixteen of the release, and high at every other time, except on lane 0
  // behind a waiting configuration command.
  always @(posedge clk_phy) begin
    realtime now;
    now = $realtime;
    if (any_reset_pin() && now - phy_side_assert >= (READY_FALL_CYCLES + 1) * PHY_PERIOD_NS) begin
      `CHECK(ing_ready == '0, ("ing_ready %b during reset", ing_ready))
    end else if (!any_reset_pin() &&
                 now - phy_side_release >= (READY_RISE_CYCLES + 1) * PHY_PERIOD_NS) begin
      `CHECK(ing_ready[7:1] == '1, ("ing_ready %b low outside reset", ing_ready))
      `CHECK(ing_ready[0] || lane0_hold_allowed(),
             ("ing_ready[0] low with fewer than two configuration words behind a waiting command"))
    end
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
  endtask

  // The first rounds of a rotating channel, and a weak round
  task automatic test_second_reply();
    logic [15:0] e = 16'h1301;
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
  endtask

  task automatic run_test(input string name);
    if (name != "reset_min") power_on_reset();
    case (name)
      "workload":      test_workload();
      "configuration": test_configuration();
      "table_gap":     test_table_gap();
      "reset_traffic": test_reset_traffic();
      "reset_min":     test_reset_min();
      "close_reopen":  test_close_reopen();
      "short_lane":    test_short_lane();
      "egress_edges":  test_egress_edges();
      "second_reply":  test_second_reply();
      "missed_rounds": test_missed_rounds();
      "inject":        test_inject();
      "framing":       test_framing();
      default: `CHECK(0, ("unknown test %s", name))
    endcase
    wait_lanes_idle();
    wait_core(50);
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
    real watchdog_us;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("phase_ps=%d", phy_phase_ps)) phy_phase_ps = 0;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 1.176;
    if (!$value$plusargs("watchdog_us=%f", watchdog_us))
      watchdog_us = test_name == "workload" ? 150.0 : 60.0;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("error_limit=%d", error_limit)) error_limit = 20;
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

    run_test(test_name);

    `CHECK(egress_expected.size() == 0 && !response_active,
           ("%0d egress beats still expected at the end", egress_expected.size()))
    finish_run();
  end

endmodule
