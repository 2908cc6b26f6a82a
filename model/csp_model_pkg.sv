// Bit-exact transaction model of the channel sounding processor
package csp_model_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  // API
  //
  //   rotate(phase, slope, k, xi, xq, yi, yq)    de-rotate one tone
  //   sat14(v)                                    clamp to [-8192, 8191]
  //   secded_encode(d) / secded_decode(c, d, status)   status 0 clean, 1 corrected, 2 double
  //   cordic_angle(x, y)                          angle of (x, y) in 2^-24 turns
  //   sine(n), group_value(sum), update_group(h, m, gain)
  //   report_beats(report, beats)                 the five corr_data beats of a report
  //
  //   csp_ant_model ant = new(STREAMS);
  //     Call, for each cycle that has them and in this order: ant.cut(), ant.beat(...),
  //     ant.command(...). ant.reset() is the partition reset.
  //     ant.reports is the queue of expected reports in order of the closes.
  //     ant.check_report(beats, message) pops the next expected report and compares it
  //     with the five observed corr_data beats (1 on a match). Reports marked removable
  //     (queued when an OPEN or ABORT of their slot came, or every report when
  //     lossy_reports is set) may be missing. ant.required_reports() counts the
  //     expected reports that must still come.
  //     ant.read(slot, word, data, stale) is the readout as of now. ant.busy(slot) is
  //     1 while a reply is open on the slot, when the read data may be either the old
  //     or the new word.
  //     ant.fresh(slot), ant.extent(slot), ant.codeword(slot, word) for directed checks.
  //
  //   csp_top_model top = new(STREAMS);
  //     top.lane_beat(lane, tag, index, data, last) for each beat that dispatch takes,
  //     lane by lane in arrival order. Lane 0 beats with tag 0xFFFF are configuration.
  //     top.send_packet(words) sends one packet on lane 0 (ing_last on its final word).
  //     Packet builders: open_packet, close_packet, tick_packet, gains_packet,
  //     loop_packet, inject_packet.
  //     top.settle() frees every draining slot (call once 64 clk_core cycles have passed).
  //     top.phy_reset() is rst_phy_n alone, top.core_reset() is rst_core_n.
  //     top.request(tag) returns the expected egress beats, evaluated at the request.
  //     top.lanes[i] are the partition models, top.entries[s] the entry table,
  //     top.slot_of(tag) is the open slot of a tag or -1.
  //     The tracker decides, and sends its commands to the lanes, inside the call that
  //     brings the eighth report of a round, so a lane's next reply must be given after
  //     that call. top.last_decision[s] and top.decisions[] count the DECIDE_* outcomes,
  //     and packets_applied and packets_rejected count configuration packets.

  localparam int RD_LATENCY = 7;
  localparam int MAX_SLOTS  = 16;
  localparam int LANES      = 8;
  localparam int BANK_WORDS = 256;
  localparam int MAX_BEATS  = 4096;
  localparam real PI = 3.14159265358979323846;

  // partition command codes
  localparam int CMD_CONTEXT = 0;
  localparam int CMD_OPEN    = 1;
  localparam int CMD_ABORT   = 2;
  localparam int CMD_REFRESH = 3;
  localparam int CMD_INJECT  = 4;

  // configuration packet codes
  localparam logic [7:0] PKT_OPEN   = 8'h01;
  localparam logic [7:0] PKT_CLOSE  = 8'h02;
  localparam logic [7:0] PKT_TICK   = 8'h03;
  localparam logic [7:0] PKT_GAINS  = 8'h04;
  localparam logic [7:0] PKT_LOOP   = 8'h05;
  localparam logic [7:0] PKT_INJECT = 8'h06;

  localparam logic [15:0] CONFIG_TAG = 16'hFFFF;

  // entry states
  localparam logic [1:0] ENTRY_FREE     = 2'd0;
  localparam logic [1:0] ENTRY_OPEN     = 2'd1;
  localparam logic [1:0] ENTRY_DRAINING = 2'd2;

  // tracker decisions
  localparam int DECIDE_REFRESH = 0;
  localparam int DECIDE_SKIP    = 1;
  localparam int DECIDE_FIRST   = 2;
  localparam int DECIDE_WEAK    = 3;
  localparam int DECIDE_UPDATE  = 4;

  typedef struct packed {
    logic [3:0]  slot;
    logic [7:0]  round;
    logic        complete;
    logic [8:0]  extent;
    logic [39:0] lower_real;
    logic [39:0] lower_imag;
    logic [39:0] upper_real;
    logic [39:0] upper_imag;
    logic        removable;
  } csp_report_t;

  typedef struct packed {
    logic [223:0] data;
    logic         stale;
    logic         last;
  } csp_egress_beat_t;

  typedef csp_egress_beat_t csp_egress_q_t[$];
  typedef logic [31:0] csp_words_t[$];

  typedef struct packed {
    logic [1:0]  state;
    logic [15:0] tag;
    logic [7:0]  lifetime;
    logic [7:0]  age;
    logic [7:0]  round;
    logic [8:0]  extent_max;
    logic        loop_fresh;
    logic [23:0] phase;
    logic [23:0] slope;
    logic [23:0] phase_rate;
    logic [23:0] slope_rate;
  } csp_entry_t;

  // Tables
  typedef int sine_table_t[1024];
  typedef int atan_table_t[24];

  function automatic int round_real(input real v);
    if (v >= 0.0) return $rtoi(v + 0.5);
    return -$rtoi(0.5 - v);
  endfunction

  function automatic sine_table_t make_sine_table();
    sine_table_t values;
    for (int n = 0; n < 1024; n++)
      values[n] = round_real(8191.0 * $sin(2.0 * PI * n / 1024.0));
    return values;
  endfunction

  function automatic atan_table_t make_atan_table();
    atan_table_t values;
    for (int i = 0; i < 24; i++)
      values[i] = round_real($atan(1.0 / (2.0 ** i)) / (2.0 * PI) * 16777216.0);
    return values;
  endfunction

  sine_table_t sine_table = make_sine_table();
  atan_table_t atan_table = make_atan_table();

  function automatic int sine(input int n);
    return sine_table[n & 1023];
  endfunction

  function automatic int cordic_step(input int i);
    return atan_table[i];
  endfunction

  // Arithmetic
  function automatic logic signed [13:0] sat14(input longint v);
    if (v > 8191) return 14'sd8191;
    if (v < -8192) return -14'sd8192;
    return 14'(v);
  endfunction

  function automatic void rotate(input logic [23:0] phase, input logic [23:0] slope,
                                 input logic signed [11:0] k,
                                 input logic signed [15:0] xi, input logic signed [15:0] xq,
                                 output logic signed [17:0] yi, output logic signed [17:0] yq);
    longint product;
    logic [23:0] theta;
    int n;
    longint s, c;

    product = longint'($signed(slope)) * longint'(k);
    theta = phase + 24'(product);
    n = int'(theta[23:14]);
    s = longint'(sine(n));
    c = longint'(sine(n + 256));
    yi = 18'((longint'(xi) * c + longint'(xq) * s + 4096) >>> 13);
    yq = 18'((longint'(xq) * c - longint'(xi) * s + 4096) >>> 13);
  endfunction

  function automatic logic signed [13:0] group_value(input longint sum);
    return sat14((sum + 16) >>> 5);
  endfunction

  function automatic logic signed [13:0] update_group(input logic signed [13:0] h,
                                                       input logic signed [13:0] m,
                                                       input logic [7:0] gain);
    longint difference;
    difference = longint'(m) - longint'(h);
    return sat14(longint'(h) + ((difference * longint'(gain) + 128) >>> 8));
  endfunction

  function automatic longint magnitude_of(input logic signed [39:0] v);
    return v < 0 ? -longint'(v) : longint'(v);
  endfunction

  // Positions whose index has bit i set, for check bit 2^i and the syndrome
  localparam logic [63:0] SYNDROME_MASK [6] = '{
    64'hAAAA_AAAA_AAAA_AAAA, 64'hCCCC_CCCC_CCCC_CCCC, 64'hF0F0_F0F0_F0F0_F0F0,
    64'hFF00_FF00_FF00_FF00, 64'hFFFF_0000_FFFF_0000, 64'hFFFF_FFFF_0000_0000
  };

  function automatic logic [63:0] secded_encode(input logic [56:0] d);
    logic [63:0] c;

    // data bits fill the positions that are not powers of two
    c = {d[56:26], 1'b0, d[25:11], 1'b0, d[10:4], 1'b0, d[3:1], 1'b0, d[0], 3'b000};
    c[1]  = ^(c & SYNDROME_MASK[0]);
    c[2]  = ^(c & SYNDROME_MASK[1]);
    c[4]  = ^(c & SYNDROME_MASK[2]);
    c[8]  = ^(c & SYNDROME_MASK[3]);
    c[16] = ^(c & SYNDROME_MASK[4]);
    c[32] = ^(c & SYNDROME_MASK[5]);
    c[0]  = ^c[63:1];
    return c;
  endfunction

  function automatic void secded_decode(input logic [63:0] c, output logic [56:0] d,
                                        output int status);
    logic [5:0] syndrome;
    logic [63:0] fixed;

    syndrome = {^(c & SYNDROME_MASK[5]), ^(c & SYNDROME_MASK[4]), ^(c & SYNDROME_MASK[3]),
                ^(c & SYNDROME_MASK[2]), ^(c & SYNDROME_MASK[1]), ^(c & SYNDROME_MASK[0])};
    fixed = c;
    if (^c) begin
      fixed[syndrome] = ~fixed[syndrome];
      status = 1;
    end else if (syndrome != 0) begin
      status = 2;
    end else begin
      status = 0;
    end
    d = {fixed[63:33], fixed[31:17], fixed[15:9], fixed[7:5], fixed[3]};
  endfunction

  function automatic bit cordic_in_range(input longint v);
    return v >= -(64'sd1 << 22) && v <= (64'sd1 << 22) - 1;
  endfunction

  function automatic logic [23:0] cordic_angle(input logic signed [39:0] x,
                                               input logic signed [39:0] y);
    longint x_wide, y_wide, x_next, y_next;
    logic [23:0] z;
    int shift;

    x_wide = longint'(x);
    y_wide = longint'(y);

    // normalise
    shift = 0;
    while (!(cordic_in_range(x_wide >>> shift) && cordic_in_range(y_wide >>> shift))) shift++;
    x_wide = x_wide >>> shift;
    y_wide = y_wide >>> shift;

    // pre-rotate
    if (x_wide < 0) begin
      x_wide = -x_wide;
      y_wide = -y_wide;
      z = 24'h800000;
    end else begin
      z = 24'h0;
    end

    // iterate
    for (int i = 0; i < 24; i++) begin
      if (y_wide >= 0) begin
        x_next = x_wide + (y_wide >>> i);
        y_next = y_wide - (x_wide >>> i);
        z = z + 24'(cordic_step(i));
      end else begin
        x_next = x_wide - (y_wide >>> i);
        y_next = y_wide + (x_wide >>> i);
        z = z - 24'(cordic_step(i));
      end
      x_wide = x_next;
      y_wide = y_next;
    end
    return z;
  endfunction

  function automatic void report_beats(input csp_report_t report, output logic [39:0] beats[5]);
    beats[0] = {18'd0, report.extent, report.complete, report.round, report.slot};
    beats[1] = report.lower_real;
    beats[2] = report.lower_imag;
    beats[3] = report.upper_real;
    beats[4] = report.upper_imag;
  endfunction

  function automatic string report_text(input csp_report_t report);
    return $sformatf("slot %0d round %0d complete %0d extent %0d sums %0d %0d %0d %0d",
                     report.slot, report.round, report.complete, report.extent,
                     $signed(report.lower_real), $signed(report.lower_imag),
                     $signed(report.upper_real), $signed(report.upper_imag));
  endfunction

  function automatic logic [63:0] context_data(input logic [23:0] phase, input logic [23:0] slope,
                                               input logic [7:0] round, input logic [7:0] gain);
    return {gain, round, slope, phase};
  endfunction

  // Packet builders
  function automatic csp_words_t open_packet(input logic [15:0] tag, input logic [7:0] lifetime);
    csp_words_t words;
    words.push_back({PKT_OPEN, 8'd1, tag});
    words.push_back({24'd0, lifetime});
    return words;
  endfunction

  function automatic csp_words_t close_packet(input logic [15:0] tag);
    csp_words_t words;
    words.push_back({PKT_CLOSE, 8'd0, tag});
    return words;
  endfunction

  function automatic csp_words_t tick_packet();
    csp_words_t words;
    words.push_back({PKT_TICK, 8'd0, 16'd0});
    return words;
  endfunction

  function automatic csp_words_t gains_packet(input logic [7:0] gains[8]);
    csp_words_t words;
    words.push_back({PKT_GAINS, 8'd2, 16'd0});
    words.push_back({gains[3], gains[2], gains[1], gains[0]});
    words.push_back({gains[7], gains[6], gains[5], gains[4]});
    return words;
  endfunction

  function automatic csp_words_t loop_packet(input logic [4:0] kp_phase, input logic [4:0] ki_phase,
                                             input logic [4:0] kp_slope, input logic [4:0] ki_slope,
                                             input logic [15:0] floor);
    csp_words_t words;
    words.push_back({PKT_LOOP, 8'd2, 16'd0});
    words.push_back({3'd0, ki_slope, 3'd0, kp_slope, 3'd0, ki_phase, 3'd0, kp_phase});
    words.push_back({16'd0, floor});
    return words;
  endfunction

  function automatic csp_words_t inject_packet(input logic [15:0] tag, input logic [7:0] word,
                                               input logic [5:0] bit0, input bit enable0,
                                               input logic [5:0] bit1, input bit enable1,
                                               input logic [7:0] lane_mask);
    csp_words_t words;
    words.push_back({PKT_INJECT, 8'd1, tag});
    words.push_back({lane_mask, 1'b0, enable1, bit1, 1'b0, enable0, bit0, word});
    return words;
  endfunction

  // Partition
  class csp_ant_model;
    int streams;

    // slot state and banks
    bit          slot_fresh[MAX_SLOTS];
    int          slot_extent[MAX_SLOTS];
    logic [23:0] slot_phase[MAX_SLOTS];
    logic [23:0] slot_slope[MAX_SLOTS];
    logic [7:0]  slot_gain[MAX_SLOTS];
    logic [7:0]  slot_round[MAX_SLOTS];
    logic [63:0] bank[MAX_SLOTS][BANK_WORDS];

    // error injection
    bit          inject_armed;
    int          inject_slot;
    int          inject_word;
    logic [5:0]  inject_bit0;
    logic [5:0]  inject_bit1;
    bit          inject_enable0;
    bit          inject_enable1;

    // open reply
    bit          reply_open;
    bit          reply_known;
    int          reply_slot;
    bit          reply_refreshed;
    int          reply_beats;
    logic [23:0] reply_phase;
    logic [23:0] reply_slope;
    logic [7:0]  reply_gain;
    logic [7:0]  reply_round;
    bit          reply_fresh;
    int          reply_extent;
    longint      group_sum_i;
    longint      group_sum_q;
    bit          group_lower;
    logic signed [13:0] word_group_i[2];
    logic signed [13:0] word_group_q[2];
    bit          word_group_lower[2];
    logic [39:0] sum_lower_real;
    logic [39:0] sum_lower_imag;
    logic [39:0] sum_upper_real;
    logic [39:0] sum_upper_imag;

    // expected reports
    csp_report_t reports[$];
    bit          lossy_reports;

    // statistics
    int words_fresh;
    int words_tracked;
    int words_double;
    int words_corrected;

    function new(int stream_count = 8);
      streams = stream_count;
      for (int s = 0; s < MAX_SLOTS; s++)
        for (int w = 0; w < BANK_WORDS; w++) bank[s][w] = '0;
      lossy_reports = 0;
      reset();
    endfunction

    function void reset();
      for (int s = 0; s < MAX_SLOTS; s++) begin
        slot_fresh[s]  = 1;
        slot_extent[s] = 0;
        slot_phase[s]  = '0;
        slot_slope[s]  = '0;
        slot_gain[s]   = '0;
        slot_round[s]  = '0;
      end
      inject_armed = 0;
      reply_open = 0;
      reply_known = 0;
      reply_slot = 0;
      reports.delete();
      words_fresh = 0;
      words_tracked = 0;
      words_double = 0;
      words_corrected = 0;
    endfunction

    function bit valid_slot(int slot);
      return slot >= 0 && slot < streams;
    endfunction

    // Inputs
    function void cut();
      if (reply_open) close(0);
    endfunction

    function void beat(bit first, bit last, bit known, int slot, logic signed [11:0] index,
                       logic [31:0] data);
      logic signed [17:0] yi, yq;
      int position;

      if (first) begin
        if (reply_open) close(0);
        open_reply(known && valid_slot(slot), slot);
      end else if (!reply_open) begin
        return;
      end

      // beat 4096 ends the reply as cut and is dropped
      if (reply_beats == MAX_BEATS) begin
        close(0);
        return;
      end

      if (reply_known) begin
        position = reply_beats % 8;
        rotate(reply_phase, reply_slope, index, data[31:16], data[15:0], yi, yq);
        if (position == 0) begin
          group_sum_i = 0;
          group_sum_q = 0;
          group_lower = index < 0;
        end
        group_sum_i += longint'(yi);
        group_sum_q += longint'(yq);
        if (position == 7) finish_group(reply_beats / 8);
      end
      reply_beats++;

      if (last) close(1);
    endfunction

    function void command(int op, int slot, logic [63:0] data);
      if (!valid_slot(slot)) return;
      case (op)
        CMD_CONTEXT: load_context(slot, data);
        CMD_OPEN: begin
          load_context(slot, data);
          slot_fresh[slot] = 1;
          slot_extent[slot] = 0;
          abort(slot);
        end
        CMD_ABORT: abort(slot);
        CMD_REFRESH: begin
          slot_fresh[slot] = 1;
          if (reply_open && reply_known && reply_slot == slot) reply_refreshed = 1;
        end
        CMD_INJECT: begin
          inject_armed   = 1;
          inject_slot    = slot;
          inject_word    = int'(data[7:0]);
          inject_bit0    = data[13:8];
          inject_enable0 = data[14];
          inject_bit1    = data[21:16];
          inject_enable1 = data[22];
        end
        default: ;
      endcase
    endfunction

    // Readout
    function void read(int slot, int word, output logic [55:0] data, output bit stale);
      logic [56:0] decoded;
      int status;

      data = '0;
      stale = 1;
      if (!valid_slot(slot) || word < 0 || word >= slot_extent[slot]) return;
      secded_decode(bank[slot][word], decoded, status);
      if (status == 2) return;
      data = decoded[55:0];
      stale = slot_fresh[slot] || busy(slot);
    endfunction

    function bit busy(int slot);
      return reply_open && reply_known && reply_slot == slot;
    endfunction

    function bit fresh(int slot);
      return slot_fresh[slot];
    endfunction

    function int extent(int slot);
      return slot_extent[slot];
    endfunction

    function logic [63:0] codeword(int slot, int word);
      return bank[slot][word];
    endfunction

    // Report checking
    function bit check_report(input logic [39:0] beats[5], output string message);
      logic [39:0] expected[5];
      csp_report_t report;

      while (reports.size() > 0) begin
        report = reports.pop_front();
        report_beats(report, expected);
        if (expected == beats) begin
          message = "";
          return 1;
        end
        if (!report.removable) begin
          message = $sformatf("report mismatch: expected %s, got beats %h %h %h %h %h",
                              report_text(report), beats[0], beats[1], beats[2], beats[3], beats[4]);
          return 0;
        end
      end
      message = $sformatf("unexpected report, beats %h %h %h %h %h",
                          beats[0], beats[1], beats[2], beats[3], beats[4]);
      return 0;
    endfunction

    function int required_reports();
      int count;
      count = 0;
      foreach (reports[i]) if (!reports[i].removable) count++;
      return count;
    endfunction

    // Internals
    function void load_context(int slot, logic [63:0] data);
      slot_phase[slot] = data[23:0];
      slot_slope[slot] = data[47:24];
      slot_round[slot] = data[55:48];
      slot_gain[slot]  = data[63:56];
    endfunction

    function void abort(int slot);
      if (reply_open && reply_known && reply_slot == slot) reply_open = 0;
      foreach (reports[i]) if (int'(reports[i].slot) == slot) reports[i].removable = 1;
    endfunction

    function void open_reply(bit known, int slot);
      reply_open = 1;
      reply_known = known;
      reply_slot = slot;
      reply_refreshed = 0;
      reply_beats = 0;
      sum_lower_real = '0;
      sum_lower_imag = '0;
      sum_upper_real = '0;
      sum_upper_imag = '0;
      if (known) begin
        reply_phase  = slot_phase[slot];
        reply_slope  = slot_slope[slot];
        reply_gain   = slot_gain[slot];
        reply_round  = slot_round[slot];
        reply_fresh  = slot_fresh[slot];
        reply_extent = slot_extent[slot];
      end
    endfunction

    function void finish_group(int group);
      int half;
      half = group % 2;
      word_group_i[half] = group_value(group_sum_i);
      word_group_q[half] = group_value(group_sum_q);
      word_group_lower[half] = group_lower;
      if (half == 1) update_word(group / 2);
    endfunction

    function void update_word(int word);
      logic [56:0] stored;
      logic [56:0] next;
      logic [63:0] encoded;
      int status;
      logic signed [13:0] new_i[2];
      logic signed [13:0] new_q[2];

      secded_decode(bank[reply_slot][word], stored, status);

      if (reply_fresh || word >= reply_extent || status == 2) begin
        new_i = word_group_i;
        new_q = word_group_q;
        words_fresh++;
        if (!reply_fresh && word < reply_extent) words_double++;
      end else begin
        words_tracked++;
        if (status == 1) words_corrected++;
        for (int half = 0; half < 2; half++) begin
          logic signed [13:0] old_i, old_q;
          logic [39:0] corr_real, corr_imag;
          old_i = stored[28 * half + 14 +: 14];
          old_q = stored[28 * half +: 14];
          new_i[half] = update_group(old_i, word_group_i[half], reply_gain);
          new_q[half] = update_group(old_q, word_group_q[half], reply_gain);
          corr_real = 40'(longint'(old_i) * word_group_i[half] + longint'(old_q) * word_group_q[half]);
          corr_imag = 40'(longint'(old_i) * word_group_q[half] - longint'(old_q) * word_group_i[half]);
          if (word_group_lower[half]) begin
            sum_lower_real += corr_real;
            sum_lower_imag += corr_imag;
          end else begin
            sum_upper_real += corr_real;
            sum_upper_imag += corr_imag;
          end
        end
      end

      next = {1'b0, new_i[1], new_q[1], new_i[0], new_q[0]};
      encoded = secded_encode(next);
      if (inject_armed && inject_slot == reply_slot && inject_word == word) begin
        if (inject_enable0) encoded[inject_bit0] = ~encoded[inject_bit0];
        if (inject_enable1) encoded[inject_bit1] = ~encoded[inject_bit1];
        inject_armed = 0;
      end
      bank[reply_slot][word] = encoded;
    endfunction

    function void close(bit complete);
      csp_report_t report;
      int words;

      reply_open = 0;
      if (!reply_known) return;

      words = reply_beats / 16;
      if (words > slot_extent[reply_slot]) slot_extent[reply_slot] = words;
      if (complete && !reply_refreshed) slot_fresh[reply_slot] = 0;

      report.slot       = 4'(reply_slot);
      report.round      = reply_round;
      report.complete   = complete;
      report.extent     = 9'(slot_extent[reply_slot]);
      report.lower_real = sum_lower_real;
      report.lower_imag = sum_lower_imag;
      report.upper_real = sum_upper_real;
      report.upper_imag = sum_upper_imag;
      report.removable  = lossy_reports;
      reports.push_back(report);
    endfunction
  endclass

  // Top
  class csp_top_model;
    int streams;
    csp_ant_model lanes[LANES];
    csp_entry_t   entries[MAX_SLOTS];
    int           drain_order[MAX_SLOTS];
    int           drain_count;

    // settings
    logic [7:0]  gains[8];
    logic [4:0]  kp_phase;
    logic [4:0]  ki_phase;
    logic [4:0]  kp_slope;
    logic [4:0]  ki_slope;
    logic [15:0] floor;

    // tracker collections
    logic [7:0]  seen_lanes[MAX_SLOTS];
    logic [7:0]  first_round[MAX_SLOTS];
    bit          round_differed[MAX_SLOTS];
    bit          any_cut[MAX_SLOTS];
    bit          repeated[MAX_SLOTS];
    logic [39:0] total_lower_real[MAX_SLOTS];
    logic [39:0] total_lower_imag[MAX_SLOTS];
    logic [39:0] total_upper_real[MAX_SLOTS];
    logic [39:0] total_upper_imag[MAX_SLOTS];
    int          last_decision[MAX_SLOTS];
    int          decisions[5];

    // dispatch
    bit                 lane_open[LANES];
    bit                 lane_dropping[LANES];
    logic [15:0]        lane_tag[LANES];
    bit                 lane_known[LANES];
    int                 lane_slot[LANES];
    logic signed [11:0] lane_index[LANES];

    // configuration decoder
    typedef enum int {DECODE_HEADER, DECODE_ARGUMENTS, DECODE_SKIP} decode_state_t;
    decode_state_t decode_state;
    logic [31:0]   packet_words[$];
    int            packet_length;
    int            packets_applied;
    int            packets_rejected;

    function new(int stream_count = 8);
      streams = stream_count;
      foreach (lanes[i]) lanes[i] = new(streams);
      core_reset();
    endfunction

    function void core_reset();
      foreach (lanes[i]) lanes[i].reset();
      for (int s = 0; s < MAX_SLOTS; s++) begin
        entries[s] = '0;
        clear_collection(s);
        last_decision[s] = -1;
      end
      drain_count = 0;
      gains = '{8'd32, 8'd64, 8'd96, 8'd128, 8'd160, 8'd192, 8'd224, 8'd255};
      kp_phase = 5'd1;
      ki_phase = 5'd4;
      kp_slope = 5'd12;
      ki_slope = 5'd15;
      floor = 16'd1;
      foreach (decisions[i]) decisions[i] = 0;
      foreach (lane_open[i]) begin
        lane_open[i] = 0;
        lane_dropping[i] = 0;
      end
      decode_state = DECODE_HEADER;
      packet_words.delete();
      packets_applied = 0;
      packets_rejected = 0;
    endfunction

    // rst_phy_n alone
    function void phy_reset();
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_open[lane]) begin
          lanes[lane].cut();
          collect(lane);
          lane_open[lane] = 0;
          lane_dropping[lane] = 1;
        end
      end
      cut_packet();
    endfunction

    function void settle();
      for (int s = 0; s < MAX_SLOTS; s++)
        if (entries[s].state == ENTRY_DRAINING) entries[s].state = ENTRY_FREE;
    endfunction

    function int slot_of(logic [15:0] tag);
      for (int s = 0; s < streams; s++)
        if (entries[s].state == ENTRY_OPEN && entries[s].tag == tag) return s;
      return -1;
    endfunction

    // Ingress
    function void lane_beat(int lane, logic [15:0] tag, logic signed [11:0] index,
                            logic [31:0] data, bit last);
      int slot;
      bit known;
      bit first;

      // configuration beat
      if (lane == 0 && tag == CONFIG_TAG) begin
        if (lane_open[0]) begin
          lanes[0].cut();
          collect(0);
          lane_open[0] = 0;
        end
        lane_dropping[0] = 0;
        config_word(data, last);
        return;
      end
      if (lane == 0) cut_packet();

      slot = slot_of(tag);
      known = slot >= 0;

      // remainder of a flushed reply
      if (lane_dropping[lane]) begin
        if (tag == lane_tag[lane] && index > lane_index[lane]) begin
          lane_index[lane] = index;
          if (last) lane_dropping[lane] = 0;
          return;
        end
        lane_dropping[lane] = 0;
      end

      first = !lane_open[lane] || tag != lane_tag[lane] || known != lane_known[lane]
              || (known && slot != lane_slot[lane]) || !(index > lane_index[lane]);
      lanes[lane].beat(first, last, known, known ? slot : 0, index, data);
      collect(lane);

      lane_open[lane]  = !last;
      lane_tag[lane]   = tag;
      lane_known[lane] = known;
      lane_slot[lane]  = slot;
      lane_index[lane] = index;
    endfunction

    function void send_packet(csp_words_t words);
      foreach (words[i]) lane_beat(0, CONFIG_TAG, 12'sd0, words[i], i == words.size() - 1);
    endfunction

    // Egress
    function csp_egress_q_t request(logic [15:0] tag);
      csp_egress_q_t beats;
      csp_egress_beat_t beat;
      int slot;
      int words;
      bit aged;

      slot = slot_of(tag);
      if (slot < 0 || entries[slot].extent_max == 0) begin
        beat.data = '0;
        beat.stale = 1;
        beat.last = 1;
        beats.push_back(beat);
        return beats;
      end

      words = int'(entries[slot].extent_max);
      aged = entries[slot].age > entries[slot].lifetime;
      for (int group = 0; group < 2 * words; group++) begin
        beat.data = '0;
        beat.stale = aged;
        beat.last = group == 2 * words - 1;
        for (int lane = 0; lane < LANES; lane++) begin
          logic [55:0] word_data;
          bit stale;
          lanes[lane].read(slot, group / 2, word_data, stale);
          beat.data[28 * lane +: 28] = word_data[28 * (group % 2) +: 28];
          if (stale) beat.stale = 1;
        end
        beats.push_back(beat);
      end
      return beats;
    endfunction

    // Configuration decoder
    function int expected_length(logic [7:0] code);
      case (code)
        PKT_OPEN:   return 1;
        PKT_CLOSE:  return 0;
        PKT_TICK:   return 0;
        PKT_GAINS:  return 2;
        PKT_LOOP:   return 2;
        PKT_INJECT: return 1;
        default:    return -1;
      endcase
    endfunction

    function void cut_packet();
      if (decode_state == DECODE_ARGUMENTS) begin
        decode_state = DECODE_SKIP;
        packets_rejected++;
      end
    endfunction

    function void reject(bit last);
      packets_rejected++;
      decode_state = last ? DECODE_HEADER : DECODE_SKIP;
    endfunction

    function void config_word(logic [31:0] word, bit last);
      case (decode_state)
        DECODE_SKIP: if (last) decode_state = DECODE_HEADER;

        DECODE_HEADER: begin
          packet_words.delete();
          packet_words.push_back(word);
          packet_length = expected_length(word[31:24]);
          if (packet_length < 0 || int'(word[23:16]) != packet_length) reject(last);
          else if (packet_length == 0) begin
            if (last) apply_packet();
            else reject(last);
          end else if (last) reject(last);
          else decode_state = DECODE_ARGUMENTS;
        end

        DECODE_ARGUMENTS: begin
          packet_words.push_back(word);
          if (packet_words.size() - 1 < packet_length) begin
            if (last) reject(last);
          end else if (last) begin
            apply_packet();
            decode_state = DECODE_HEADER;
          end else begin
            reject(last);
          end
        end
      endcase
    endfunction

    function void apply_packet();
      logic [31:0] header;
      logic [15:0] tag;
      int slot;

      header = packet_words[0];
      tag = header[15:0];
      packets_applied++;
      case (header[31:24])
        PKT_OPEN:   open_entry(tag, packet_words[1][7:0]);
        PKT_CLOSE: begin
          slot = slot_of(tag);
          if (slot >= 0) begin
            entries[slot].state = ENTRY_DRAINING;
            drain_order[slot] = drain_count++;
            clear_collection(slot);
            broadcast(CMD_ABORT, slot, '0);
          end
        end
        PKT_TICK:   tick();
        PKT_GAINS: begin
          for (int i = 0; i < 4; i++) begin
            gains[i]     = packet_words[1][8 * i +: 8];
            gains[i + 4] = packet_words[2][8 * i +: 8];
          end
        end
        PKT_LOOP: begin
          kp_phase = packet_words[1][4:0];
          ki_phase = packet_words[1][12:8];
          kp_slope = packet_words[1][20:16];
          ki_slope = packet_words[1][28:24];
          floor    = packet_words[2][15:0];
        end
        PKT_INJECT: begin
          slot = slot_of(tag);
          if (slot >= 0)
            for (int lane = 0; lane < LANES; lane++)
              if (packet_words[1][24 + lane])
                lanes[lane].command(CMD_INJECT, slot, {41'd0, packet_words[1][22:16], 1'b0,
                                                       packet_words[1][14:0]});
        end
        default: ;
      endcase
    endfunction

    // Entry table
    function void open_entry(logic [15:0] tag, logic [7:0] lifetime);
      int slot;
      int oldest;

      if (tag == CONFIG_TAG) return;
      for (int s = 0; s < streams; s++)
        if (entries[s].state != ENTRY_FREE && entries[s].tag == tag) return;

      slot = -1;
      for (int s = streams - 1; s >= 0; s--)
        if (entries[s].state == ENTRY_FREE) slot = s;

      // table full: wait for the draining slot that frees first
      if (slot < 0) begin
        oldest = -1;
        for (int s = 0; s < streams; s++)
          if (entries[s].state == ENTRY_DRAINING && (oldest < 0 || drain_order[s] < drain_order[oldest]))
            oldest = s;
        if (oldest < 0) return;
        slot = oldest;
      end

      entries[slot] = '0;
      entries[slot].state = ENTRY_OPEN;
      entries[slot].tag = tag;
      entries[slot].lifetime = lifetime;
      entries[slot].loop_fresh = 1;
      clear_collection(slot);
      broadcast(CMD_OPEN, slot, context_data(24'd0, 24'd0, 8'd0, gains[0]));
    endfunction

    function void tick();
      for (int s = 0; s < streams; s++) begin
        if (entries[s].state != ENTRY_OPEN) continue;
        if (entries[s].age != 8'd255) entries[s].age++;
        entries[s].round++;
        entries[s].phase += entries[s].phase_rate;
        entries[s].slope += entries[s].slope_rate;
        send_context(s);
      end
    endfunction

    function void send_context(int slot);
      int age_index;
      age_index = entries[slot].age > 7 ? 7 : int'(entries[slot].age);
      broadcast(CMD_CONTEXT, slot, context_data(entries[slot].phase, entries[slot].slope,
                                                entries[slot].round, gains[age_index]));
    endfunction

    function void broadcast(int op, int slot, logic [63:0] data);
      foreach (lanes[lane]) lanes[lane].command(op, slot, data);
    endfunction

    // Tracker
    function void clear_collection(int slot);
      seen_lanes[slot] = '0;
      first_round[slot] = '0;
      round_differed[slot] = 0;
      any_cut[slot] = 0;
      repeated[slot] = 0;
      total_lower_real[slot] = '0;
      total_lower_imag[slot] = '0;
      total_upper_real[slot] = '0;
      total_upper_imag[slot] = '0;
    endfunction

    function void collect(int lane);
      csp_report_t report;
      int slot;

      while (lanes[lane].reports.size() > 0) begin
        report = lanes[lane].reports.pop_front();
        slot = int'(report.slot);
        if (slot >= streams || entries[slot].state != ENTRY_OPEN) continue;

        if (int'(report.extent) > int'(entries[slot].extent_max))
          entries[slot].extent_max = report.extent;
        if (seen_lanes[slot][lane]) repeated[slot] = 1;
        if (seen_lanes[slot] == '0) first_round[slot] = report.round;
        else if (report.round != first_round[slot]) round_differed[slot] = 1;
        if (!report.complete) any_cut[slot] = 1;
        total_lower_real[slot] += report.lower_real;
        total_lower_imag[slot] += report.lower_imag;
        total_upper_real[slot] += report.upper_real;
        total_upper_imag[slot] += report.upper_imag;
        seen_lanes[slot][lane] = 1;

        if (seen_lanes[slot] == 8'hFF) begin
          decide(slot);
          clear_collection(slot);
        end
      end
    endfunction

    virtual function void decide(int slot);
      logic signed [39:0] sum_real, sum_imag;
      longint magnitude, limit;
      logic signed [23:0] error_phase, error_slope;

      if (round_differed[slot]) begin
        note_decision(slot, DECIDE_REFRESH);
        broadcast(CMD_REFRESH, slot, '0);
        return;
      end
      if (any_cut[slot] || repeated[slot]) begin
        note_decision(slot, DECIDE_SKIP);
        return;
      end

      entries[slot].age = '0;
      sum_real = total_lower_real[slot] + total_upper_real[slot];
      sum_imag = total_lower_imag[slot] + total_upper_imag[slot];
      magnitude = magnitude_of(sum_real);
      if (magnitude_of(sum_imag) > magnitude) magnitude = magnitude_of(sum_imag);
      limit = longint'(floor) << 16;

      if (entries[slot].loop_fresh) begin
        entries[slot].loop_fresh = 0;
        note_decision(slot, DECIDE_FIRST);
      end else if (magnitude <= limit) begin
        note_decision(slot, DECIDE_WEAK);
      end else begin
        error_phase = cordic_angle(sum_real, sum_imag);
        error_slope = slope_error(slot);
        entries[slot].phase      += 24'(error_phase >>> kp_phase);
        entries[slot].phase_rate += 24'(error_phase >>> ki_phase);
        entries[slot].slope      += 24'(error_slope >>> kp_slope);
        entries[slot].slope_rate += 24'(error_slope >>> ki_slope);
        note_decision(slot, DECIDE_UPDATE);
      end
      send_context(slot);
    endfunction

    function logic [23:0] slope_error(int slot);
      if ((total_lower_real[slot] == '0 && total_lower_imag[slot] == '0) ||
          (total_upper_real[slot] == '0 && total_upper_imag[slot] == '0))
        return 24'd0;
      return cordic_angle(total_upper_real[slot], total_upper_imag[slot])
             - cordic_angle(total_lower_real[slot], total_lower_imag[slot]);
    endfunction

    function void note_decision(int slot, int decision);
      last_decision[slot] = decision;
      decisions[decision]++;
    endfunction
  endclass

endpackage
