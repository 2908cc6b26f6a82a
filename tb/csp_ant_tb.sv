`timescale 1ns/1ps

// Self-checking testbench of the antenna partition csp_ant. One process drives
// the tone bus, the commands and the readout requests at the falling edge and
// hands the same cycle to the reference model in csp_model_pkg, which predicts
// every report and every readout. Readouts are judged against every state the
// model held while the partition may still lag it, so only the orderings that
// the specification leaves free are tolerated. Each run is picked with
// +test=NAME and ends with BENCH PASS or BENCH FAIL.
module csp_ant_tb;
  import csp_model_pkg::*;

  // The partition is instantiated with its default slot count, which this must match.
  localparam int STREAMS = 12;
  localparam int SETTLE = 48;
  localparam int CLOSE_SPACING = 24;
  localparam int FOREVER = 32'h7fffffff;

  typedef struct packed {
    bit          first;
    bit          last;
    bit          known;
    logic [3:0]  slot;
    logic [11:0] index;
    logic [31:0] data;
  } beat_t;

  typedef struct packed {
    logic [2:0]  op;
    logic [3:0]  slot;
    logic [63:0] data;
  } command_t;

  typedef struct packed {
    int         cycle;
    logic [3:0] slot;
    logic [7:0] word;
  } readout_t;

  typedef struct packed {
    int  start;
    int  extent;
    bit  fresh;
    bit  busy;
  } slot_state_t;

  typedef struct packed {
    int          start;
    logic [55:0] data;
    bit          double_error;
  } word_state_t;

  // Clock and pins
  real  period_ns = 1.176;
  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [3:0]  scan_in = '0;
  logic [3:0]  scan_out;
  logic        tone_valid = 1'b0;
  logic        tone_first = 1'b0;
  logic        tone_last = 1'b0;
  logic        tone_known = 1'b0;
  logic        tone_cut = 1'b0;
  logic [3:0]  tone_slot = '0;
  logic [11:0] tone_index = '0;
  logic [31:0] tone_data = '0;
  logic        tone_cmd_valid = 1'b0;
  logic [2:0]  tone_cmd_op = '0;
  logic [3:0]  tone_cmd_slot = '0;
  logic [63:0] tone_cmd_data = '0;
  logic        rd_req_valid = 1'b0;
  logic [3:0]  rd_req_slot = '0;
  logic [7:0]  rd_req_word = '0;
  logic        rd_resp_valid;
  logic [55:0] rd_resp_data;
  logic        rd_resp_stale;
  logic        corr_valid;
  logic        corr_first;
  logic [39:0] corr_data;

  csp_ant dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .tone_valid     (tone_valid),
    .tone_first     (tone_first),
    .tone_last      (tone_last),
    .tone_known     (tone_known),
    .tone_cut       (tone_cut),
    .tone_slot      (tone_slot),
    .tone_index     (tone_index),
    .tone_data      (tone_data),
    .tone_cmd_valid (tone_cmd_valid),
    .tone_cmd_op    (tone_cmd_op),
    .tone_cmd_slot  (tone_cmd_slot),
    .tone_cmd_data  (tone_cmd_data),
    .rd_req_valid   (rd_req_valid),
    .rd_req_slot    (rd_req_slot),
    .rd_req_word    (rd_req_word),
    .rd_resp_valid  (rd_resp_valid),
    .rd_resp_data   (rd_resp_data),
    .rd_resp_stale  (rd_resp_stale),
    .corr_valid     (corr_valid),
    .corr_first     (corr_first),
    .corr_data      (corr_data)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // Bench state
  csp_ant_model ant;
  string test_name = "workload";
  int    errors = 0;
  int    pin_cycle = 0;
  longint unsigned random_state = 64'h9e3779b97f4a7c15;

  // requests for the coming cycle, posted by the test processes
  bit       reset_pending = 1'b0;
  bit       cut_pending = 1'b0;
  bit       beat_pending = 1'b0;
  bit       command_pending = 1'b0;
  bit       readout_pending = 1'b0;
  beat_t    beat_next = '0;
  command_t command_next = '0;
  readout_t readout_next = '0;
  bit       junk_when_idle = 1'b0;

  // reset bookkeeping in pin cycles
  int reset_first = 0;
  int reset_last = 0;

  // monitors
  readout_t    readouts[$];

  // The histories are sized for 16 slots rather than STREAMS. Verilator 5.046 drops a
  // push_back through a variable index into an array of queues whose size is not a power of two.
  slot_state_t slot_history[MAX_SLOTS][$];
  word_state_t word_history[MAX_SLOTS][BANK_WORDS][$];
  int          last_close_cycle = -1000;
  int          close_before_last = -1000;
  int          inject_used_cycle = -1000;
  int          last_first_cycle = 0;
  logic [39:0] report_beats_seen[5];
  int          report_beat_count = 0;
  int          report_count = 0;
  int          report_start_cycle = -1000;
  int          report_end_cycle = -1000;
  int          readouts_checked = 0;
  int          readouts_strict = 0;
  int          readouts_stale_forced = 0;

  function automatic void fail(string message);
    errors++;
    $error("[cycle %0d] %s", pin_cycle, message);
  endfunction

  // Random numbers
  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // Tone samples
  localparam int SAMPLE_CHANNEL = 0;
  localparam int SAMPLE_RANDOM  = 1;
  localparam int SAMPLE_FIXED   = 2;

  int          sample_mode = SAMPLE_CHANNEL;
  real         channel_amplitude = 9000.0;
  real         channel_delay = 0.0003;
  real         channel_offset = 0.1;
  real         channel_echo = 0.3;
  real         channel_echo_delay = 0.0011;
  int          channel_noise = 32;
  logic [23:0] channel_phase = '0;
  int          channel_slope = 0;
  logic [31:0] fixed_sample = '0;

  function automatic int clamp16(real value);
    if (value > 32767.0) return 32767;
    if (value < -32768.0) return -32768;
    return int'(value);
  endfunction

  // The rotation by channel_phase and channel_slope is the one that the context undoes.
  function automatic logic [31:0] tone_sample(logic signed [11:0] k);
    real         rotation, angle, echo_angle, sample_i, sample_q;
    logic [23:0] theta;
    int          noise_i, noise_q;

    if (sample_mode == SAMPLE_RANDOM) return random32();
    if (sample_mode == SAMPLE_FIXED) return fixed_sample;

    theta = channel_phase + 24'(channel_slope * int'(k));
    rotation = 2.0 * PI * real'(theta) / 16777216.0;
    angle = 2.0 * PI * (channel_delay * k + channel_offset) + rotation;
    echo_angle = 2.0 * PI * (channel_echo_delay * k + 1.7 * channel_offset) + rotation;
    noise_i = channel_noise > 0 ? random_range(-channel_noise, channel_noise) : 0;
    noise_q = channel_noise > 0 ? random_range(-channel_noise, channel_noise) : 0;
    sample_i = channel_amplitude * ($cos(angle) + channel_echo * $cos(echo_angle)) + noise_i;
    sample_q = channel_amplitude * ($sin(angle) + channel_echo * $sin(echo_angle)) + noise_q;
    return {16'(clamp16(sample_i)), 16'(clamp16(sample_q))};
  endfunction

  function automatic void set_channel(real amplitude, real delay, real offset, real echo,
                                      logic [23:0] phase, int slope);
    sample_mode = SAMPLE_CHANNEL;
    channel_amplitude = amplitude;
    channel_delay = delay;
    channel_offset = offset;
    channel_echo = echo;
    channel_phase = phase;
    channel_slope = slope;
  endfunction

  // Readout history
  function automatic word_state_t word_state_now(int slot, int word);
    word_state_t state;
    logic [56:0] decoded;
    int status;

    secded_decode(ant.codeword(slot, word), decoded, status);
    state.start = pin_cycle;
    state.data = decoded[55:0];
    state.double_error = status == 2;
    return state;
  endfunction

  function automatic slot_state_t slot_state_now(int slot);
    slot_state_t state;
    state.start = pin_cycle;
    state.extent = ant.extent(slot);
    state.fresh = ant.fresh(slot);
    state.busy = ant.busy(slot);
    return state;
  endfunction

  function automatic void restart_history();
    for (int s = 0; s < STREAMS; s++) begin
      slot_history[s].delete();
      slot_history[s].push_back(slot_state_now(s));
      for (int w = 0; w < BANK_WORDS; w++) begin
        word_history[s][w].delete();
        word_history[s][w].push_back(word_state_now(s, w));
      end
    end
  endfunction

  // The banks keep their contents through a reset, so only the slot states restart.
  function automatic void restart_slot_history();
    for (int s = 0; s < STREAMS; s++) begin
      slot_history[s].delete();
      slot_history[s].push_back(slot_state_now(s));
      for (int w = 0; w < BANK_WORDS; w++)
        while (word_history[s][w].size() > 1) void'(word_history[s][w].pop_front());
    end
  endfunction

  function automatic void note_word(int slot, int word);
    word_state_t state;
    state = word_state_now(slot, word);
    if (word_history[slot][word][$].data == state.data &&
        word_history[slot][word][$].double_error == state.double_error) return;
    word_history[slot][word].push_back(state);
    while (word_history[slot][word].size() > 2 &&
           word_history[slot][word][1].start < pin_cycle - 2 * SETTLE)
      void'(word_history[slot][word].pop_front());
  endfunction

  function automatic void note_slots();
    slot_state_t state;
    for (int s = 0; s < STREAMS; s++) begin
      state = slot_state_now(s);
      if (slot_history[s][$].extent == state.extent && slot_history[s][$].fresh == state.fresh &&
          slot_history[s][$].busy == state.busy) continue;
      slot_history[s].push_back(state);
      while (slot_history[s].size() > 2 && slot_history[s][1].start < pin_cycle - 2 * SETTLE)
        void'(slot_history[s].pop_front());
    end
  endfunction

  // Every answer that the partition may still give for a request: each word
  // content inside the window, with each extent that the model held at the same
  // time. The end of a reply and the fresh flag need not change in the same cycle
  // as the extent inside the partition, so the stale cause is any seen in the window.
  function automatic bit readout_matches(readout_t request, logic [55:0] data, bit stale,
                                         output string expected);
    bit stale_causes[$];
    int earliest, combinations, slot, word;
    bit matched, always_busy;

    slot = int'(request.slot);
    word = int'(request.word);
    expected = "";
    if (slot >= STREAMS) begin
      expected = " (zero, stale 1)";
      readouts_strict++;
      return data == '0 && stale;
    end

    earliest = request.cycle - SETTLE;
    always_busy = 1;
    for (int i = 0; i < slot_history[slot].size(); i++) begin
      bit cause;
      if (history_end(slot_history[slot], i) <= earliest) continue;
      if (!slot_history[slot][i].busy) always_busy = 0;
      cause = slot_history[slot][i].fresh || slot_history[slot][i].busy;
      if (!(cause inside {stale_causes})) stale_causes.push_back(cause);
    end

    matched = 0;
    combinations = 0;
    for (int i = 0; i < slot_history[slot].size(); i++) begin
      int slot_end;
      slot_end = history_end(slot_history[slot], i);
      if (slot_end <= earliest) continue;
      for (int j = 0; j < word_history[slot][word].size(); j++) begin
        int word_end;
        word_end = word_history_end(word_history[slot][word], j);
        if (word_end <= earliest || word_end <= slot_history[slot][i].start ||
            slot_end <= word_history[slot][word][j].start) continue;
        foreach (stale_causes[c]) begin
          logic [55:0] expected_data;
          bit expected_stale;
          if (word >= slot_history[slot][i].extent || word_history[slot][word][j].double_error) begin
            expected_data = '0;
            expected_stale = 1;
          end else begin
            expected_data = word_history[slot][word][j].data;
            expected_stale = stale_causes[c];
          end
          combinations++;
          expected = {expected, $sformatf(" (%h, stale %0d)", expected_data, expected_stale)};
          if (expected_data == data && expected_stale == stale) matched = 1;
        end
      end
    end
    if (combinations == 1) readouts_strict++;
    if (always_busy) readouts_stale_forced++;
    return matched;
  endfunction

  function automatic int history_end(slot_state_t history[$], int i);
    return i + 1 < history.size() ? history[i + 1].start : FOREVER;
  endfunction

  function automatic int word_history_end(word_state_t history[$], int j);
    return j + 1 < history.size() ? history[j + 1].start : FOREVER;
  endfunction

  // Driver and model, once per cycle
  function automatic void drive_idle();
    tone_valid = 0;
    tone_first = 0;
    tone_last = 0;
    tone_known = 0;
    tone_cut = 0;
    tone_cmd_valid = 0;
    rd_req_valid = 0;
    if (junk_when_idle) begin
      tone_slot = 4'(random32());
      tone_index = 12'(random32());
      tone_data = random32();
      tone_cmd_op = 3'(random32());
      tone_cmd_slot = 4'(random32());
      tone_cmd_data = {random32(), random32()};
      rd_req_slot = 4'(random32());
      rd_req_word = 8'(random32());
    end else begin
      tone_slot = '0;
      tone_index = '0;
      tone_data = '0;
      tone_cmd_op = '0;
      tone_cmd_slot = '0;
      tone_cmd_data = '0;
      rd_req_slot = '0;
      rd_req_word = '0;
    end
  endfunction

  function automatic void apply_cycle();
    int reports_before;

    drive_idle();
    if (reset_pending) begin
      if (reset_last != pin_cycle - 1) reset_first = pin_cycle;
      reset_last = pin_cycle;
      rst_core_n = 0;
      if (cut_pending || beat_pending || command_pending || readout_pending)
        fail("stimulus posted during reset");
      reset_pending = 0;
      cut_pending = 0;
      beat_pending = 0;
      command_pending = 0;
      readout_pending = 0;
      readouts.delete();
      report_beat_count = 0;
      if (pin_cycle == reset_first) begin
        ant.reset();
        restart_slot_history();
      end
      return;
    end
    rst_core_n = 1;

    reports_before = ant.reports.size();

    if (cut_pending) begin
      tone_cut = 1;
      ant.cut();
    end

    if (beat_pending) begin
      bit completes_word, armed;
      int word_slot, word;
      tone_valid = 1;
      tone_first = beat_next.first;
      tone_last = beat_next.last;
      tone_known = beat_next.known;
      tone_slot = beat_next.slot;
      tone_index = beat_next.index;
      tone_data = beat_next.data;
      if (beat_next.first) last_first_cycle = pin_cycle;
      completes_word = !beat_next.first && ant.reply_open && ant.reply_known &&
                       ant.reply_beats % 16 == 15 && ant.reply_beats < MAX_BEATS;
      word_slot = ant.reply_slot;
      word = ant.reply_beats / 16;
      armed = ant.inject_armed;
      ant.beat(beat_next.first, beat_next.last, beat_next.known, int'(beat_next.slot),
               beat_next.index, beat_next.data);
      if (completes_word && word_slot < STREAMS) note_word(word_slot, word);
      if (armed && !ant.inject_armed) inject_used_cycle = pin_cycle;
    end

    if (command_pending) begin
      tone_cmd_valid = 1;
      tone_cmd_op = command_next.op;
      tone_cmd_slot = command_next.slot;
      tone_cmd_data = command_next.data;
      ant.command(int'(command_next.op), int'(command_next.slot), command_next.data);
    end

    if (readout_pending) begin
      rd_req_valid = 1;
      rd_req_slot = readout_next.slot;
      rd_req_word = readout_next.word;
      readout_next.cycle = pin_cycle;
      if (readouts.size() > 0 && readouts[$].cycle == pin_cycle - 1)
        fail("bench error: readouts in consecutive cycles");
      readouts.push_back(readout_next);
    end

    if (ant.reports.size() > reports_before) begin
      close_before_last = ant.reports.size() > reports_before + 1 ? pin_cycle : last_close_cycle;
      last_close_cycle = pin_cycle;
    end
    cut_pending = 0;
    beat_pending = 0;
    command_pending = 0;
    readout_pending = 0;
    note_slots();
  endfunction

  // Output checks
  function automatic void check_readout();
    readout_t request;
    string expected;
    bit due;

    due = readouts.size() > 0 && readouts[0].cycle + RD_LATENCY == pin_cycle;
    if (readouts.size() > 0 && readouts[0].cycle + RD_LATENCY < pin_cycle) begin
      fail("bench error: readout request left unchecked");
      void'(readouts.pop_front());
    end
    if ($isunknown(rd_resp_valid)) begin
      fail("rd_resp_valid unknown");
      return;
    end
    if (!due) begin
      if (rd_resp_valid)
        fail("rd_resp_valid without a request 7 cycles earlier");
      return;
    end

    request = readouts.pop_front();
    if (!rd_resp_valid) begin
      fail($sformatf("no response 7 cycles after the readout of slot %0d word %0d",
                     request.slot, request.word));
      return;
    end
    readouts_checked++;
    if (!readout_matches(request, rd_resp_data, rd_resp_stale, expected))
      fail($sformatf("readout of slot %0d word %0d: got %h stale %0d, expected one of%s",
                     request.slot, request.word, rd_resp_data, rd_resp_stale, expected));
  endfunction

  function automatic void check_report();
    string message;

    if ($isunknown(corr_valid)) begin
      fail("corr_valid unknown");
      return;
    end
    if (!corr_valid) begin
      if (report_beat_count != 0) begin
        fail($sformatf("report stopped after %0d beats", report_beat_count));
        report_beat_count = 0;
      end
      return;
    end

    if (corr_first) begin
      if (report_beat_count != 0) fail($sformatf("new report after %0d beats", report_beat_count));
      if (pin_cycle - report_end_cycle < 4)
        fail($sformatf("only %0d idle cycles between reports", pin_cycle - report_end_cycle - 1));
      report_beat_count = 0;
      report_start_cycle = pin_cycle;
    end else if (report_beat_count == 0) begin
      fail("report beat without corr_first");
      return;
    end

    report_beats_seen[report_beat_count] = corr_data;
    report_beat_count++;
    if (report_beat_count < 5) return;

    report_beat_count = 0;
    report_end_cycle = pin_cycle;
    report_count++;
    if (!ant.check_report(report_beats_seen, message)) fail(message);
  endfunction

  function automatic void check_outputs();
    if (pin_cycle <= reset_last + 2) begin
      if (pin_cycle >= reset_first + 2 && (rd_resp_valid !== 1'b0 || corr_valid !== 1'b0))
        fail("rd_resp_valid or corr_valid not low in reset");
      report_beat_count = 0;
      return;
    end
    check_readout();
    check_report();
  endfunction

  always @(negedge clk_core) begin
    pin_cycle++;
    apply_cycle();
    check_outputs();
  end

  // Stimulus primitives, called just after a rising edge
  task automatic next_cycle();
    @(posedge clk_core);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  function automatic void post_beat(bit first, bit last, bit known, int slot, int index,
                                    logic [31:0] data);
    beat_next.first = first;
    beat_next.last = last;
    beat_next.known = known;
    beat_next.slot = 4'(slot);
    beat_next.index = 12'(index);
    beat_next.data = data;
    beat_pending = 1;
  endfunction

  function automatic void post_command(int op, int slot, logic [63:0] data);
    command_next.op = 3'(op);
    command_next.slot = 4'(slot);
    command_next.data = data;
    command_pending = 1;
  endfunction

  // ABORT or OPEN by turns, both of which purge the slot's reports
  function automatic void post_purge(int slot, int turn);
    if (turn % 2 == 0) post_command(CMD_ABORT, slot, '0);
    else post_command(CMD_OPEN, slot, context_data(24'h0, 24'h0, 8'd83, 8'd16));
  endfunction

  function automatic void post_readout(int slot, int word);
    readout_next.slot = 4'(slot);
    readout_next.word = 8'(word);
    readout_pending = 1;
  endfunction

  task automatic put_beat(bit first, bit last, bit known, int slot, int index);
    post_beat(first, last, known, slot, index, tone_sample(12'(index)));
    next_cycle();
  endtask

  task automatic put_command(int op, int slot, logic [63:0] data);
    post_command(op, slot, data);
    next_cycle();
  endtask

  task automatic put_cut();
    cut_pending = 1;
    next_cycle();
  endtask

  task automatic reset_core(int cycles);
    repeat (cycles) begin
      reset_pending = 1;
      next_cycle();
    end
    // the partition resets once more on the edge after its pin register sees the release
    next_cycle();
  endtask

  // A report that finds the two-entry queue full is dropped, so no three closes
  // fall within CLOSE_SPACING cycles. Two closes may come back to back.
  task automatic space_close();
    while (pin_cycle + 1 - close_before_last < CLOSE_SPACING) next_cycle();
  endtask

  task automatic send_reply(int slot, bit known, int first_index, int beats, bit with_last = 1,
                            bit skip_zero = 0);
    int index;
    index = first_index;
    for (int b = 0; b < beats; b++) begin
      if (skip_zero && index == 0) index++;
      if (b == 0 || (with_last && b == beats - 1)) space_close();
      put_beat(b == 0, with_last && b == beats - 1, known, slot, index);
      index++;
    end
  endtask

  task automatic read_words(int slot, int first, int count, int spacing = 2);
    for (int w = first; w < first + count; w++) begin
      post_readout(slot, w);
      idle(spacing);
    end
  endtask

  task automatic open_slot(int slot, logic [23:0] phase, int slope, int round, int gain);
    put_command(CMD_OPEN, slot, context_data(phase, 24'(slope), 8'(round), 8'(gain)));
  endtask

  task automatic load_context(int slot, logic [23:0] phase, int slope, int round, int gain);
    put_command(CMD_CONTEXT, slot, context_data(phase, 24'(slope), 8'(round), 8'(gain)));
  endtask

  task automatic wait_report(int count_before, int limit = 400);
    int waited;
    waited = 0;
    while (report_count <= count_before && waited < limit) begin
      next_cycle();
      waited++;
    end
    if (report_count <= count_before) fail("expected report did not arrive");
  endtask

  // Waits until the model expects nothing more, then a little longer for strays.
  task automatic drain();
    int waited;
    waited = 0;
    while ((ant.required_reports() > 0 || readouts.size() > 0) && waited < 600) begin
      next_cycle();
      waited++;
    end
    if (ant.required_reports() > 0)
      fail($sformatf("%0d expected reports never arrived, next: %s", ant.required_reports(),
                     report_text(ant.reports[0])));
    idle(SETTLE);
  endtask

  task automatic read_all(int slot, int words);
    idle(SETTLE);
    read_words(slot, 0, words);
  endtask

  function automatic int position_of_data(int data_bit);
    int j;
    j = 0;
    for (int position = 1; position < 64; position++)
      if ((position & (position - 1)) != 0) begin
        if (j == data_bit) return position;
        j++;
      end
    return 63;
  endfunction

  function automatic logic [63:0] inject_data(int word, int bit0, bit enable0, int bit1, bit enable1);
    return {41'd0, enable1, 6'(bit1), 1'b0, enable0, 6'(bit0), 8'(word)};
  endfunction

  // Runs
  task automatic run_workload();
    int reports_before, first_cycle;

    open_slot(2, 24'h0, 0, 5, 64);
    idle(4);

    set_channel(9000.0, 0.00037, 0.21, 0.35, 24'h0, 0);
    channel_echo_delay = 0.0011;
    reports_before = report_count;
    send_reply(2, 1, -1992, 3984, 1, 1);
    first_cycle = last_first_cycle;
    wait_report(reports_before, 300);
    if (report_count > reports_before) begin
      $display("FIGURE reply_cycles %0d", report_end_cycle - first_cycle);
      if (report_end_cycle - first_cycle > 4100)
        fail($sformatf("reply took %0d cycles, over 4100", report_end_cycle - first_cycle));
    end
    read_all(2, BANK_WORDS);

    // same channel seen through the predicted rotation
    load_context(2, 24'h3a5c10, 2113, 6, 96);
    idle(4);
    set_channel(9000.0, 0.00037, 0.21, 0.35, 24'h3a5c10, 2113);
    reports_before = report_count;
    send_reply(2, 1, -1992, 3984, 1, 1);
    wait_report(reports_before, 300);
    read_all(2, BANK_WORDS);
  endtask

  task automatic run_tracking();
    int gains[4][4] = '{'{0, 1, 128, 255}, '{255, 0, 1, 128}, '{64, 200, 17, 250}, '{32, 96, 224, 160}};
    logic [23:0] phases[4] = '{24'h0, 24'h200000, 24'h200000, 24'h5a0000};
    int first_index[4] = '{-128, -132, -128, -64};
    logic [31:0] step_samples[10] = '{32'h80008000, 32'h7fff7fff, 32'h80008000, 32'h7fff7fff,
                                      32'h80008000, 32'h7fff7fff, 32'h80007fff, 32'h7fff8000,
                                      32'h80008000, 32'h58007fff};
    int step_gains[10] = '{0, 160, 255, 200, 255, 255, 255, 176, 255, 224};

    for (int s = 0; s < 4; s++) open_slot(s, 24'h0, 0, 0, 0);
    for (int round = 0; round < 4; round++) begin
      for (int s = 0; s < 4; s++) begin
        if (round > 0) load_context(s, phases[s], round * 100 * (s - 1), round, gains[s][round]);
        case (s)
          0: set_channel(7000.0 + 500.0 * round, 0.0004, 0.1 * round, 0.3, '0, 0);
          1: begin
            sample_mode = SAMPLE_RANDOM;
          end
          2: begin
            sample_mode = SAMPLE_FIXED;
            fixed_sample = round % 2 == 0 ? {16'sh7fff, 16'sh7fff} : {16'sh8000, 16'sh8000};
          end
          default: set_channel(12000.0, -0.0007, 0.37 + 0.05 * round, 0.6, phases[s], 0);
        endcase
        send_reply(s, 1, first_index[s], 256 + 16 * s);
      end
      drain();
      for (int s = 0; s < 4; s++) read_words(s, 0, 18 + s);
    end

    // full-scale steps up at high gains, between full steps down
    open_slot(5, 24'h0, 0, 0, 0);
    sample_mode = SAMPLE_FIXED;
    foreach (step_samples[i]) begin
      if (i > 0) load_context(5, 24'h0, 0, i, step_gains[i]);
      fixed_sample = step_samples[i];
      send_reply(5, 1, -16, 32);
      drain();
      read_words(5, 0, 3);
    end
  endtask

  task automatic run_readout();
    open_slot(1, 24'h0, 0, 1, 0);
    open_slot(5, 24'h0, 0, 1, 0);
    set_channel(8000.0, 0.0005, 0.3, 0.2, '0, 0);
    send_reply(5, 1, -128, 256);
    set_channel(8000.0, 0.0002, 0.6, 0.4, '0, 0);
    send_reply(1, 1, -256, 512);
    drain();
    load_context(1, 24'h010000, 300, 2, 128);
    idle(2);

    // same slot while its reply updates it
    set_channel(8500.0, 0.0002, 0.65, 0.4, 24'h010000, 300);
    fork
      send_reply(1, 1, -256, 512);
      for (int pass = 0; pass < 9; pass++) read_words(1, 0, 34, 2 + pass % 2);
    join
    drain();
    read_all(1, 34);

    // other slots at full rate during a reply
    load_context(5, 24'h001000, -40, 2, 200);
    set_channel(8000.0, 0.0005, 0.35, 0.2, 24'h001000, -40);
    fork
      send_reply(5, 1, -128, 256);
      for (int pass = 0; pass < 4; pass++) begin
        read_words(1, 0, 32);
        read_words(9 + pass, pass, 2);
        read_words(0, 0, 2);
      end
    join
    drain();
    read_all(5, 18);

    // a reopened slot reads zero beyond its extent, at every distance from the close
    sample_mode = SAMPLE_RANDOM;
    for (int offset = 1; offset <= 12; offset++) begin
      open_slot(1, 24'h0, 0, 3, 0);
      send_reply(1, 1, -16, 16);
      idle(SETTLE);
      send_reply(1, 1, -16, 48);
      idle(offset - 1);
      post_readout(1, 2);
      idle(2);
      post_readout(1, 1);
      idle(SETTLE);
    end
    drain();
    read_all(1, 4);

    // a refreshed slot keeps its data, stale
    put_command(CMD_REFRESH, 5, '0);
    read_all(5, 17);
    for (int w = 0; w < 256; w += 17) begin
      post_readout(w % 16, w);
      idle(2 + w % 3);
    end
  endtask

  task automatic run_commands();
    int reports_before;

    // CONTEXT during a reply
    open_slot(3, 24'h0, 0, 10, 0);
    set_channel(9000.0, 0.0003, 0.15, 0.3, '0, 0);
    send_reply(3, 1, -160, 320);
    load_context(3, 24'h100000, 150, 11, 128);
    set_channel(9000.0, 0.0003, 0.17, 0.3, 24'h100000, 150);
    fork
      send_reply(3, 1, -160, 320);
      begin
        idle(100);
        load_context(3, 24'h7f0000, -900, 12, 255);
      end
    join
    set_channel(9000.0, 0.0003, 0.19, 0.3, 24'h7f0000, -900);
    send_reply(3, 1, -160, 320);
    drain();
    read_all(3, 21);

    // ABORT during a reply drops its report and its later beats
    load_context(3, 24'h0, 0, 13, 64);
    set_channel(9000.0, 0.0003, 0.2, 0.3, '0, 0);
    reports_before = report_count;
    fork
      send_reply(3, 1, -256, 512);
      begin
        idle(203);
        put_command(CMD_ABORT, 3, '0);
      end
    join
    drain();
    if (report_count != reports_before) fail("a report came for an aborted reply");
    read_all(3, 33);

    // ABORT of other slots, and of slot 15 beyond STREAMS, leaves the reply alone
    reports_before = report_count;
    fork
      send_reply(3, 1, -256, 300);
      begin
        idle(50);
        put_command(CMD_ABORT, 11, '0);
        idle(50);
        put_command(CMD_ABORT, 4, '0);
        idle(50);
        put_command(CMD_ABORT, 15, '0);
      end
    join
    drain();
    if (report_count != reports_before + 1) fail("ABORT of another slot lost the report");
    read_all(3, 21);

    // OPEN during a reply aborts it and empties the slot
    fork
      send_reply(3, 1, -256, 512);
      begin
        idle(300);
        open_slot(3, 24'h123456, 77, 20, 32);
      end
    join
    drain();
    read_all(3, 33);
    set_channel(9000.0, 0.0003, 0.21, 0.3, 24'h123456, 77);
    send_reply(3, 1, -64, 128);
    drain();
    read_all(3, 9);

    // REFRESH after a reply, then during one
    put_command(CMD_REFRESH, 3, '0);
    read_all(3, 9);
    send_reply(3, 1, -64, 128);
    drain();
    read_all(3, 9);
    fork
      send_reply(3, 1, -64, 128);
      begin
        idle(50);
        put_command(CMD_REFRESH, 3, '0);
      end
    join
    drain();
    read_all(3, 9);
    send_reply(3, 1, -64, 128);
    drain();
    read_all(3, 9);

    // a waiting report is removed by ABORT or OPEN of its own slot only
    open_slot(4, 24'h0, 0, 80, 16);
    open_slot(5, 24'h0, 0, 81, 16);
    for (int variant = 0; variant < 4; variant++) begin
      drain();
      reports_before = report_count;
      send_reply(4, 1, -16, 32);
      send_reply(5, 1, 3, 1);
      while (report_beat_count == 0) next_cycle();
      idle(1);
      case (variant)
        0: put_command(CMD_ABORT, 5, '0);
        1: put_command(CMD_OPEN, 5, context_data(24'h0, 24'h0, 8'd82, 8'd16));
        2: put_command(CMD_ABORT, 3, '0);
        default: put_command(CMD_REFRESH, 5, '0);
      endcase
      idle(40);
      if (report_count - reports_before != (variant < 2 ? 1 : 2))
        fail($sformatf("%0d reports after two closes and a command of variant %0d",
                       report_count - reports_before, variant));
    end

    // An ABORT or OPEN removes the report of a close until the report starts to
    // leave. The report is queued 13 cycles after the close, so a command up to
    // then must remove it, and one after its first beat must not.
    for (int offset = 0; offset <= 20; offset++) begin
      int close_cycle, command_cycle;
      drain();
      reports_before = report_count;
      send_reply(4, 1, -16, 31, 0);
      space_close();
      if (offset == 0) post_purge(4, offset);
      put_beat(0, 1, 1, 4, 15);
      close_cycle = pin_cycle;
      if (offset > 0) begin
        idle(offset - 1);
        post_purge(4, offset);
        next_cycle();
      end
      command_cycle = pin_cycle;
      idle(40);
      if (offset <= 13 && report_count != reports_before)
        fail($sformatf("a report left although its slot was purged %0d cycles after the close",
                       offset));
      if (report_start_cycle > close_cycle && report_start_cycle <= command_cycle &&
          report_count != reports_before + 1)
        fail($sformatf("a report was lost to a purge %0d cycles after the close, once it had started",
                       offset));
    end

    // Slots beyond STREAMS alias nothing. Slot 13 is beyond STREAMS at every
    // allowed value, and lands on slot 5 if its top bit is lost or on slot 1 if it wraps at 12.
    open_slot(1, 24'h0, 0, 29, 100);
    open_slot(5, 24'h0, 0, 30, 100);
    set_channel(7000.0, -0.0004, 0.5, 0.3, '0, 0);
    send_reply(1, 1, -64, 128);
    send_reply(5, 1, -64, 128);
    drain();
    put_command(CMD_OPEN, 13, context_data(24'h400000, 24'h0, 8'd99, 8'd1));
    put_command(CMD_REFRESH, 13, '0);
    put_command(CMD_CONTEXT, 13, context_data(24'h400000, 24'h0, 8'd98, 8'd2));
    put_command(CMD_INJECT, 13, inject_data(0, 5, 1, 9, 1));
    for (int op = 5; op < 8; op++) put_command(op, 5, context_data(24'h400000, 24'h0, 8'd97, 8'd3));
    send_reply(13, 1, -64, 128);
    send_reply(15, 1, -64, 64);
    drain();
    read_all(1, 9);
    read_words(5, 0, 9);
    read_words(13, 0, 9);
    fork
      send_reply(5, 1, -64, 128);
      begin
        idle(40);
        put_command(CMD_ABORT, 13, '0);
      end
    join
    drain();
    read_all(5, 9);
  endtask

  task automatic run_inject();
    int cases[$];
    int high_words[2] = '{8'ha5, 8'h5a};
    int bit0, bit1, slot, word;
    bit enable0, enable1;

    for (int s = 0; s < STREAMS; s++) open_slot(s, 24'h0, 0, 0, 128);
    sample_mode = SAMPLE_RANDOM;
    for (int s = 0; s < STREAMS; s++) send_reply(s, 1, -32, 64);
    drain();

    // singles everywhere, then doubles within each group, the check bits and across them
    for (int p = 0; p < 64; p++) cases.push_back(p * 64 + p);
    cases.push_back(position_of_data(0) * 64 + position_of_data(27));
    cases.push_back(position_of_data(3) * 64 + position_of_data(14));
    cases.push_back(position_of_data(28) * 64 + position_of_data(55));
    cases.push_back(position_of_data(31) * 64 + position_of_data(42));
    cases.push_back(1 * 64 + 32);
    cases.push_back(2 * 64 + 16);
    cases.push_back(4 * 64 + 8);
    cases.push_back(0 * 64 + 4);
    cases.push_back(0 * 64 + position_of_data(20));
    cases.push_back(position_of_data(50) * 64 + 0);
    cases.push_back(8 * 64 + position_of_data(40));
    cases.push_back(63 * 64 + 62);

    foreach (cases[i]) begin
      slot = i % STREAMS;
      word = (i / STREAMS) % 4;
      bit0 = cases[i] / 64;
      bit1 = cases[i] % 64;
      enable0 = 1;
      enable1 = bit0 != bit1;
      // a single error, alternately through either enable
      if (bit0 == bit1 && i % 2 == 1) begin
        enable0 = 0;
        enable1 = 1;
      end
      put_command(CMD_INJECT, slot, inject_data(word, bit0, enable0, bit1, enable1));
      send_reply(slot, 1, -32, 64);
      idle(SETTLE);
      read_words(slot, 0, 5);
    end

    // a later INJECT of the same slot replaces the armed one
    put_command(CMD_INJECT, 2, inject_data(1, position_of_data(4), 1, position_of_data(9), 1));
    put_command(CMD_INJECT, 2, inject_data(3, position_of_data(30), 1, position_of_data(33), 1));
    put_command(CMD_INJECT, 2, inject_data(2, 0, 0, 0, 0));
    send_reply(2, 1, -32, 64);

    // every double-error word is rewritten as fresh
    for (int s = 0; s < STREAMS; s++) send_reply(s, 1, -32, 64);
    drain();
    for (int s = 0; s < STREAMS; s++) read_words(s, 0, 5);

    // doubles in full-length replies at two words that differ in every bit of the word number
    foreach (high_words[i]) begin
      put_command(CMD_INJECT, 6, inject_data(high_words[i], position_of_data(7), 1,
                                             position_of_data(44), 1));
      send_reply(6, 1, -2048, 4096);
      drain();
      foreach (high_words[j]) read_words(6, high_words[j] - 1, 3);
    end
  endtask

  task automatic run_framing();
    int reports_before, reports_seen;

    for (int s = 0; s < 4; s++) open_slot(s, 24'h0, 0, s + 40, 100);
    set_channel(8000.0, 0.0003, 0.4, 0.3, '0, 0);

    // tone_first without last cuts the open reply
    send_reply(0, 1, -20, 40, 0);
    send_reply(1, 1, -24, 48);
    drain();
    read_all(0, 4);
    read_words(1, 0, 4);

    // tone_cut alone, and with nothing open
    send_reply(2, 1, -35, 70, 0);
    idle(3);
    space_close();
    put_cut();
    idle(20);
    put_cut();
    drain();
    read_all(2, 6);

    // cut, beat and command in one cycle act in that order
    send_reply(0, 1, -50, 100, 0);
    space_close();
    cut_pending = 1;
    post_command(CMD_CONTEXT, 3, context_data(24'h0, 24'h0, 8'd77, 8'd50));
    put_beat(1, 0, 1, 3, -40);
    for (int b = 1; b < 80; b++) put_beat(0, b == 79, 1, 3, -40 + b);
    send_reply(3, 1, -40, 80, 0);
    space_close();
    cut_pending = 1;
    put_beat(0, 1, 1, 3, 40);
    send_reply(0, 1, -40, 33);
    drain();
    read_all(0, 7);
    read_words(3, 0, 6);

    // a CONTEXT in the cycle of its own slot's first beat comes after it, on every slot
    for (int s = 0; s < STREAMS; s++) begin
      load_context(s, 24'h0c0000 * s, 40 * s - 200, 20 + s, 16 * s + 40);
      set_channel(7000.0, 0.0002, 0.05 * s, 0.3, 24'h0c0000 * s, 40 * s - 200);
      space_close();
      post_command(CMD_CONTEXT, s, context_data(24'h800000 ^ (24'h0c0000 * s), 24'(200 - 40 * s),
                                                8'(120 + s), 8'(250 - 16 * s)));
      put_beat(1, 0, 1, s, -16);
      for (int b = 1; b < 32; b++) put_beat(0, b == 31, 1, s, -16 + b);
      drain();
      read_words(s, 0, 3);
    end

    // unknown replies by tone_known or by a slot beyond STREAMS
    reports_before = report_count;
    send_reply(0, 0, -40, 96);
    send_reply(12, 1, -40, 96);
    send_reply(0, 0, -40, 40, 0);
    send_reply(2, 0, 100, 64);
    drain();
    if (report_count != reports_before) fail("an unknown reply was reported");
    read_all(0, 7);
    read_words(2, 0, 6);

    // partial last word dropped, beats and last with no reply open
    send_reply(1, 1, -60, 16 * 5 + 7);
    for (int b = 0; b < 20; b++) put_beat(0, 0, 1, 1, b);
    space_close();
    put_beat(0, 1, 1, 1, 40);
    send_reply(1, 1, -8, 16 * 3 + 15, 0);
    idle(5);
    space_close();
    put_cut();
    drain();
    read_all(1, 8);

    // single-beat replies, one of them closing two replies at once
    send_reply(2, 1, 5, 1);
    send_reply(2, 1, 6, 1, 0);
    space_close();
    put_cut();
    send_reply(0, 1, -20, 40, 0);
    space_close();
    put_beat(1, 1, 1, 2, 7);
    drain();
    read_all(2, 6);

    // a close together with ABORT or OPEN of another slot keeps its report
    reports_before = report_count;
    space_close();
    post_command(CMD_ABORT, 3, '0);
    put_beat(1, 1, 1, 2, 9);
    space_close();
    post_command(CMD_OPEN, 0, context_data(24'h0, 24'h0, 8'd90, 8'd100));
    put_beat(1, 1, 1, 1, 9);
    drain();
    if (report_count != reports_before + 2)
      fail($sformatf("%0d reports from two closes beside commands of other slots",
                     report_count - reports_before));

    // Two closes in one cycle, a cut and a single-beat reply, eight times spaced
    // and eight times right behind a third close. With three closes a turn the pair
    // falls at every position of any close queue up to eight deep. In the tight
    // case only the third report may be dropped.
    for (int turn = 0; turn < 16; turn++) begin
      send_reply(turn % 4, 1, 5, 1);
      if (turn < 8) begin
        send_reply((turn + 1) % 4, 1, -20, 30, 0);
        while (pin_cycle + 1 - last_close_cycle < CLOSE_SPACING) next_cycle();
      end else begin
        put_beat(1, 0, 1, (turn + 1) % 4, -20);
      end
      put_beat(1, 1, 1, (turn + 2) % 4, 30 + turn);
      if (turn >= 8) ant.reports[$].removable = 1;
    end
    drain();
    ant.reports.delete();

    // a burst of closes may overflow the report queue, but the first two always leave
    drain();
    ant.lossy_reports = 1;
    reports_before = report_count;
    for (int b = 0; b < 6; b++) put_beat(1, 1, 1, b % 4, b);
    idle(80);
    reports_seen = report_count - reports_before;
    if (reports_seen < 2) fail($sformatf("only %0d reports left a burst of six closes", reports_seen));
    ant.lossy_reports = 0;
    ant.reports.delete();
    drain();

    // beat 4096 closes the reply as cut, and the rest with its last is dropped
    open_slot(1, 24'h0, 0, 50, 255);
    sample_mode = SAMPLE_RANDOM;
    send_reply(1, 1, -2048, 4100);
    drain();
    read_all(1, BANK_WORDS);
    send_reply(1, 1, -2048, 4096);
    drain();
    read_words(1, 240, 16);
    read_words(1, 0, 2);
  endtask

  task automatic run_reset();
    for (int s = 0; s < 3; s++) open_slot(s, 24'h010203 * s, s, 60 + s, 128);
    set_channel(9000.0, 0.0003, 0.4, 0.3, '0, 0);
    for (int s = 0; s < 3; s++) send_reply(s, 1, -64, 128);
    drain();

    // in mid-traffic, with a report just queued and readouts in flight
    fork
      begin
        send_reply(1, 1, -16, 32);
        send_reply(0, 1, -64, 100, 0);
      end
      for (int w = 0; w < 60; w++) begin
        post_readout(2, w % 8);
        idle(2);
      end
    join
    reset_core(4);

    // first cycle after reset: a beat that opens a reply, a command and a readout
    post_command(CMD_CONTEXT, 1, context_data(24'h0, 24'h0, 8'd33, 8'd200));
    post_readout(2, 0);
    put_beat(1, 0, 1, 0, -32);
    for (int b = 1; b < 64; b++) put_beat(0, b == 63, 1, 0, -32 + b);
    send_reply(1, 1, -32, 64);
    send_reply(2, 1, -16, 32);
    drain();
    for (int s = 0; s < 3; s++) read_words(s, 0, 9);

    // a report on its way out
    send_reply(0, 1, -32, 64);
    while (report_beat_count == 0) next_cycle();
    idle(1);
    reset_core(4);
    post_readout(0, 0);
    next_cycle();
    idle(40);
    read_words(0, 0, 5);

    // a command alone, then a long reset while idle
    reset_core(5);
    open_slot(2, 24'h0, 0, 70, 10);
    send_reply(2, 1, -16, 48);
    drain();
    read_words(2, 0, 4);
    reset_core(64);
    read_words(2, 0, 4);

    // a cut reply keeps the fresh flag that the reset set, so its words read stale
    for (int s = 0; s < 3; s++) begin
      send_reply(s, 1, -16, 40, 0);
      space_close();
      put_cut();
    end
    drain();
    for (int s = 0; s < 3; s++) read_words(s, 0, 3);
    send_reply(2, 1, -16, 48);
    drain();
    read_words(2, 0, 4);
  endtask

  task automatic run_random(int seed, int operations);
    int slot, beats, first_index;
    bit known, with_last;

    random_state = 64'h9e3779b97f4a7c15 ^ (longint'(seed) << 17) ^ longint'(seed);
    void'(random32());
    junk_when_idle = 1;
    for (int s = 0; s < STREAMS; s++)
      open_slot(s, 24'(random32()), random_range(-3000, 3000), random_range(0, 255), random_range(0, 255));

    for (int operation = 0; operation < operations; operation++) begin
      slot = random_range(0, 99) < 93 ? random_range(0, STREAMS - 1) : random_range(STREAMS, 15);
      known = random_range(0, 99) < 90;
      with_last = random_range(0, 99) < 80;
      case (random_range(0, 9))
        0: beats = random_range(1, 20);
        1, 2: beats = random_range(16, 300);
        3: beats = random_range(300, 1000);
        default: beats = 16 * random_range(1, 24);
      endcase
      first_index = random_range(-2048, 2047 - beats);
      if (random_range(0, 2) == 0) begin
        sample_mode = SAMPLE_RANDOM;
      end else begin
        set_channel(real'(random_range(1000, 16000)), real'(random_range(-900, 900)) * 1.0e-6,
                    real'(random_range(0, 999)) * 1.0e-3, 0.3, ant.slot_phase[slot % 16],
                    int'($signed(ant.slot_slope[slot % 16])));
      end

      fork
        send_reply(slot, known, first_index, beats, with_last);
        random_commands(beats);
        random_readouts(beats);
      join
      if (random_range(0, 9) == 0) begin
        space_close();
        put_cut();
      end
      idle(random_range(0, 6));
    end
    drain();
    for (int s = 0; s < STREAMS; s++) read_words(s, 0, ant.extent(s) + 1);
  endtask

  task automatic random_commands(int cycles);
    int slot, op, word;
    int elapsed;

    elapsed = 0;
    while (elapsed < cycles) begin
      spacing_wait(random_range(10, 400), elapsed, cycles);
      if (elapsed >= cycles) break;
      slot = random_range(0, 99) < 95 ? random_range(0, STREAMS - 1) : random_range(STREAMS, 15);
      op = random_range(0, 99);
      if (op < 45) begin
        post_command(CMD_CONTEXT, slot, context_data(24'(random32()), 24'(random_range(-3000, 3000)),
                                                     8'(random32()), 8'(random32())));
      end else if (op < 60) begin
        post_command(CMD_REFRESH, slot, '0);
      end else if (op < 72) begin
        post_command(CMD_ABORT, slot, '0);
      end else if (op < 80) begin
        post_command(CMD_OPEN, slot, context_data(24'(random32()), 24'(random_range(-3000, 3000)),
                                                  8'(random32()), 8'(random32())));
      end else if (op < 95) begin
        // An INJECT replaces the armed one, so it waits until the last one has surely
        // reached the bank, and it avoids a word that is being written.
        word = random_range(0, 20);
        if (!ant.inject_armed && pin_cycle - inject_used_cycle > SETTLE && slot < STREAMS &&
            inject_safe(slot, word))
          post_command(CMD_INJECT, slot, inject_data(word, random_range(0, 63), random_range(0, 1),
                                                     random_range(0, 63), random_range(0, 1)));
      end else begin
        post_command(random_range(5, 7), slot, {random32(), random32()});
      end
      next_cycle();
      elapsed++;
    end
  endtask

  function automatic bit inject_safe(int slot, int word);
    if (ant.busy(slot)) return 16 * word > ant.reply_beats + 32;
    return slot_history[slot][$].start < pin_cycle - SETTLE &&
           word_history[slot][word][$].start < pin_cycle - SETTLE;
  endfunction

  task automatic spacing_wait(int cycles, inout int elapsed, input int limit);
    repeat (cycles) begin
      if (elapsed >= limit) break;
      next_cycle();
      elapsed++;
    end
  endtask

  task automatic random_readouts(int cycles);
    int elapsed, slot, word;

    elapsed = 0;
    while (elapsed < cycles) begin
      slot = random_range(0, 99) < 96 ? random_range(0, STREAMS - 1) : random_range(STREAMS, 15);
      word = random_range(0, 99) < 85 ? random_range(0, ant.extent(slot % 16) + 1) : random_range(0, 255);
      post_readout(slot, word % 256);
      idle(2);
      elapsed += 2;
      spacing_wait(random_range(0, 10), elapsed, cycles);
    end
  endtask

  // Watchdog
  initial begin
    int limit_cycles;
    limit_cycles = 120000;
    #1;
    forever begin
      @(posedge clk_core);
      if (pin_cycle > limit_cycles) begin
        fail("watchdog: the run did not finish");
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // Main
  initial begin
    int seed;

    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    ant = new(STREAMS);
    restart_history();
    rst_core_n = 0;

    reset_core(8);

    case (test_name)
      "workload": run_workload();
      "tracking": run_tracking();
      "readout":  run_readout();
      "commands": run_commands();
      "inject":   run_inject();
      "framing":  run_framing();
      "reset":    run_reset();
      "random":   run_random(seed, 200);
      default:    fail($sformatf("unknown test %s", test_name));
    endcase
    drain();

    $display("%s: %0d cycles, %0d reports, %0d readouts (%0d with one answer, %0d stale by an open reply), %0d words tracked, %0d fresh, %0d double",
             test_name, pin_cycle, report_count, readouts_checked, readouts_strict,
             readouts_stale_forced, ant.words_tracked, ant.words_fresh, ant.words_double);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
