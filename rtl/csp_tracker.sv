// Drift tracker: collects the partitions' correlation reports per entry and
// turns each complete set of eight into a round decision. Each partition has one
// register set for its latest report. The sets are served round-robin, one report
// a cycle: a header stage checks the entry and records which partitions reported,
// and four field stages then add the sums into the entry's collection one field
// after the other, each field before the partition's next report can replace it.
// The engine issues the decisions of complete entries in slot order, three
// vectors each through a pipelined CORDIC, and hands REFRESH or the loop deltas
// to the sequencer.
module csp_tracker #(
  parameter int STREAMS = 8
) (
  input  logic                   clk_core,
  input  logic                   core_rst,
  input  logic                   scan_en,

  // Reports after the top's return stages
  input  logic [7:0]             corr_valid,
  input  logic [7:0]             corr_first,
  input  logic [40*8-1:0]        corr_data,

  // Table and loop settings
  input  logic [2*STREAMS-1:0]   entry_state,
  input  logic [STREAMS-1:0]     entry_loop_fresh,
  input  logic [4:0]             kp_phase,
  input  logic [4:0]             ki_phase,
  input  logic [4:0]             kp_slope,
  input  logic [4:0]             ki_slope,
  input  logic [15:0]            corr_floor,

  // Extent raise
  output logic                   ext_valid,
  output logic [3:0]             ext_slot,
  output logic [8:0]             ext_value,

  // Round result to the sequencer
  output logic                   round_valid,
  output logic                   round_refresh,
  output logic [3:0]             round_slot,
  output logic [23:0]            round_phase,
  output logic [23:0]            round_slope,
  output logic [23:0]            round_phase_rate,
  output logic [23:0]            round_slope_rate,
  input  logic                   round_ready,

  // TICK, and the replies that dispatch ends on each lane
  input  logic [7:0]             reply_end,
  input  logic                   tick_arrived,
  output logic                   tick_owed
);

  localparam int PARTITIONS = 8;
  localparam int INDEX_BITS = $clog2(STREAMS);
  localparam logic [1:0] STATE_OPEN = 2'd1;

  // Report header: slot [3:0], round [11:4], complete [12], extent [21:13]
  typedef struct packed {
    logic [8:0] extent;
    logic       complete;
    logic [7:0] round;
    logic [3:0] slot;
  } header_t;

  logic [STREAMS-1:0] entry_open;

  for (genvar s = 0; s < STREAMS; s++) begin : g_open
    assign entry_open[s] = entry_state[2*s +: 2] == STATE_OPEN;
  end

  function automatic logic slot_flag(input logic [STREAMS-1:0] flags, input logic [3:0] slot);
    logic flag;
    flag = 1'b0;
    for (int s = 0; s < STREAMS; s++)
      if (slot == 4'(s))
        flag = flags[s];
    return flag;
  endfunction

  //--------------------------------------------------------------------------
  // Report registers
  //--------------------------------------------------------------------------

  // A set is taken by a new report only once the header stage has freed it. A
  // report that waits for its entry's decision keeps the set, and a newer report
  // of that partition is lost.
  logic [STREAMS-1:0]              complete;
  logic                            head_valid;
  logic [2:0]                      head_partition;
  logic                            head_free;

  logic [PARTITIONS-1:0][2:0]      beat_count;
  logic [PARTITIONS-1:0]           pending;
  logic [PARTITIONS-1:0]           taking;
  logic [PARTITIONS-1:0]           header_load;
  logic [PARTITIONS-1:0]           freeing;
  logic [PARTITIONS-1:0][3:0]      report_slot;
  header_t                         headers [PARTITIONS];
  logic [39:0]                     sums    [PARTITIONS][4];

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_input
    logic [39:0] beat;
    logic        header_clk;
    header_t     held_header;

    assign beat = corr_data[40*p +: 40];
    assign freeing[p] = head_free && (head_partition == 3'(p));
    assign header_load[p] = corr_valid[p] && corr_first[p] && (!pending[p] || freeing[p]);

    csp_clock_gate u_header_gate (
      .clk         (clk_core),
      .enable      (header_load[p]),
      .test_enable (scan_en),
      .gated_clk   (header_clk)
    );

    always_ff @(posedge header_clk) begin
      held_header <= beat[21:0];
    end

    for (genvar k = 0; k < 4; k++) begin : g_sum
      logic        sum_load;
      logic        sum_clk;
      logic [39:0] value;

      assign sum_load = corr_valid[p] && !corr_first[p] && taking[p]
          && (beat_count[p] == 3'(k + 1));

      csp_clock_gate u_sum_gate (
        .clk         (clk_core),
        .enable      (sum_load),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
      );

      always_ff @(posedge sum_clk) begin
        value <= beat;
      end

      assign sums[p][k] = value;
    end

    assign headers[p] = held_header;
    assign report_slot[p] = header_load[p] ? beat[3:0] : held_header.slot;

    always_ff @(posedge clk_core) begin
      if (core_rst) begin
        beat_count[p] <= 3'd0;
        pending[p] <= 1'b0;
        taking[p] <= 1'b0;
      end else begin
        if (corr_valid[p] && corr_first[p]) begin
          beat_count[p] <= 3'd1;
          taking[p] <= header_load[p];
        end else if (corr_valid[p] && (beat_count[p] != 3'd0)) begin
          beat_count[p] <= (beat_count[p] == 3'd4) ? 3'd0 : beat_count[p] + 3'd1;
        end

        if (header_load[p]) begin
          pending[p] <= 1'b1;
        end else if (freeing[p]) begin
          pending[p] <= 1'b0;
        end
      end
    end
  end

  //--------------------------------------------------------------------------
  // Arbitration
  //--------------------------------------------------------------------------

  // A report asks to be served from the cycle its header arrives. With one grant
  // a cycle, every partition is served within eight cycles, before its next
  // report can start. A report for a complete entry is turned back by the header
  // stage and asks again, until the engine has released the entry.
  logic [PARTITIONS-1:0] request;

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      request[p] = header_load[p] || (pending[p] && !(head_valid && (head_partition == 3'(p))));
    end
  end

  logic [2:0]            pointer;
  logic [PARTITIONS-1:0] above_pointer;
  logic                  grant_valid;
  logic [2:0]            grant;

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      above_pointer[p] = request[p] && (3'(p) >= pointer);
    end

    grant_valid = |request;
    grant = 3'd0;
    for (int p = PARTITIONS - 1; p >= 0; p--) begin
      if (request[p]) begin
        grant = 3'(p);
      end
    end
    if (|above_pointer) begin
      for (int p = PARTITIONS - 1; p >= 0; p--) begin
        if (above_pointer[p]) begin
          grant = 3'(p);
        end
      end
    end
  end

  logic [3:0] head_slot;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      head_valid <= 1'b0;
      pointer <= 3'd0;
    end else begin
      head_valid <= grant_valid;
      if (grant_valid) begin
        pointer <= grant + 3'd1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    head_partition <= grant;
    head_slot <= report_slot[grant];
  end

  //--------------------------------------------------------------------------
  // Header stage
  //--------------------------------------------------------------------------

  logic [STREAMS-1:0][7:0] reported;
  logic [STREAMS-1:0]      empty;
  logic [STREAMS-1:0][7:0] first_round;
  logic [STREAMS-1:0]      round_differs;
  logic [STREAMS-1:0]      any_cut;
  logic [STREAMS-1:0]      repeated;

  // The slot comes from its own register, head_slot
  /* verilator lint_off UNUSEDSIGNAL */
  header_t                 header;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                    head_open;
  logic                    head_complete;
  logic                    head_add;
  logic                    head_empty;

  for (genvar s = 0; s < STREAMS; s++) begin : g_complete
    assign complete[s] = &reported[s];
  end

  assign header = headers[head_partition];
  assign head_open = slot_flag(entry_open, head_slot);
  assign head_complete = slot_flag(complete, head_slot);
  assign head_empty = slot_flag(empty, head_slot);

  // A report that finds its entry complete stays in its set
  assign head_add = head_valid && head_open && !head_complete;
  assign head_free = head_valid && !(head_open && head_complete);

  assign ext_valid = head_add;
  assign ext_slot = head_slot;
  assign ext_value = header.extent;

  //--------------------------------------------------------------------------
  // Field stages
  //--------------------------------------------------------------------------

  // Stage k adds sum k (lower real, lower imaginary, upper real, upper
  // imaginary) of the report into the entry's collection. The first report of
  // a collection replaces the old sums.
  logic [3:0]                  field_valid;
  logic [3:0][2:0]             field_partition;
  logic [3:0][STREAMS-1:0]     field_entry;
  logic [3:0]                  field_first;
  logic [STREAMS-1:0]          head_entry;
  logic [39:0]                 collection [STREAMS][4];
  logic [39:0]                 field_sum  [4];

  // Entries travel one-hot, for the wide selects and write enables of each stage
  for (genvar s = 0; s < STREAMS; s++) begin : g_head_entry
    assign head_entry[s] = head_slot == 4'(s);
  end

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      field_valid <= '0;
    end else begin
      field_valid <= {field_valid[2:0], head_add};
    end
  end

  always_ff @(posedge clk_core) begin
    field_partition <= {field_partition[2:0], head_partition};
    field_entry <= {field_entry[2:0], head_entry};
    field_first <= {field_first[2:0], head_empty};
  end

  for (genvar k = 0; k < 4; k++) begin : g_field
    logic [39:0] previous;

    always_comb begin
      previous = '0;
      for (int s = 0; s < STREAMS; s++)
        previous = previous | (collection[s][k] & {40{field_entry[k][s]}});
    end

    assign field_sum[k] = (field_first[k] ? 40'd0 : previous) + sums[field_partition[k]][k];
  end

  // Entries whose sums are still on their way are not decided yet
  logic [STREAMS-1:0] adding;

  always_comb begin
    adding = '0;
    for (int k = 0; k < 4; k++)
      adding = adding | (field_entry[k] & {STREAMS{field_valid[k]}});
  end

  //--------------------------------------------------------------------------
  // Round engine
  //--------------------------------------------------------------------------

  // A decision sends three vectors through the CORDIC in consecutive slots: the
  // sum of both halves for the phase error, then the lower and the upper half
  // for the slope error. The next decision follows in the slot after, so the
  // CORDIC holds up to two decisions, and results come back in issue order.
  typedef enum logic [1:0] {
    KIND_SUM,
    KIND_LOWER,
    KIND_UPPER
  } kind_t;

  // CORDIC tag: flag for the sum is REFRESH and for a half that it is zero,
  // and zero marks a result without loop update (fresh loop or weak vector)
  typedef struct packed {
    kind_t      kind;
    logic [3:0] slot;
    logic       flag;
    logic       zero;
  } vector_tag_t;

  typedef enum logic [2:0] {
    ISSUE_IDLE,
    ISSUE_CLASSIFY,
    ISSUE_SUM,
    ISSUE_LOWER,
    ISSUE_UPPER
  } issue_t;

  issue_t                issue;
  logic [INDEX_BITS-1:0] issue_slot;
  logic [STREAMS-1:0]    inflight;
  logic [STREAMS-1:0]    owed;
  logic [STREAMS-1:0]    release_mask;
  logic                  slot_end;
  logic                  vec_valid;
  kind_t                 vec_kind;
  logic [3:0]            vec_slot;
  logic                  vec_refresh;
  logic                  vec_fresh;
  logic [39:0]           vec_x;
  logic [39:0]           vec_y;
  vector_tag_t           vec_tag;
  logic                  cordic_done;
  logic [23:0]           cordic_angle;
  vector_tag_t           done_tag;

  // Lowest complete entry, among those that a waiting TICK needs if any
  logic [STREAMS-1:0]    candidate;
  logic [STREAMS-1:0]    candidate_owed;
  logic [STREAMS-1:0]    choice;
  logic                  pick_valid;
  logic [INDEX_BITS-1:0] pick_slot;

  assign candidate = complete & entry_open & ~adding & ~inflight;
  assign candidate_owed = candidate & owed;
  assign choice = (|candidate_owed) ? candidate_owed : candidate;

  always_comb begin
    pick_valid = 1'b0;
    pick_slot = '0;
    for (int s = STREAMS - 1; s >= 0; s--) begin
      if (choice[s]) begin
        pick_valid = 1'b1;
        pick_slot = INDEX_BITS'(s);
      end
    end
  end

  // Collection of the entry being issued
  logic [39:0] issue_lower_real;
  logic [39:0] issue_lower_imag;
  logic [39:0] issue_upper_real;
  logic [39:0] issue_upper_imag;
  logic        issue_differs;
  logic        issue_skip;
  logic        issue_loop_fresh;
  logic        issue_open;

  always_comb begin
    issue_lower_real = '0;
    issue_lower_imag = '0;
    issue_upper_real = '0;
    issue_upper_imag = '0;
    issue_differs = 1'b0;
    issue_skip = 1'b0;
    issue_loop_fresh = 1'b0;
    issue_open = 1'b0;
    for (int s = 0; s < STREAMS; s++) begin
      if (issue_slot == INDEX_BITS'(s)) begin
        issue_lower_real = collection[s][0];
        issue_lower_imag = collection[s][1];
        issue_upper_real = collection[s][2];
        issue_upper_imag = collection[s][3];
        issue_differs = round_differs[s];
        issue_skip = any_cut[s] || repeated[s];
        issue_loop_fresh = entry_loop_fresh[s];
        issue_open = entry_open[s];
      end
    end
  end

  // A round with a cut or repeated report is dropped without a result
  logic issue_drop;

  assign issue_drop = (issue == ISSUE_CLASSIFY) && issue_open && !issue_differs && issue_skip;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      issue <= ISSUE_IDLE;
    end else if ((issue != ISSUE_IDLE) && !issue_open) begin
      issue <= ISSUE_IDLE;
    end else begin
      case (issue)
        ISSUE_IDLE: begin
          if (pick_valid) begin
            issue <= ISSUE_CLASSIFY;
          end
        end

        ISSUE_CLASSIFY: begin
          issue <= issue_drop ? ISSUE_IDLE : ISSUE_SUM;
        end

        ISSUE_SUM: begin
          if (slot_end) begin
            issue <= ISSUE_LOWER;
          end
        end

        ISSUE_LOWER: begin
          if (slot_end) begin
            issue <= ISSUE_UPPER;
          end
        end

        ISSUE_UPPER: begin
          if (slot_end) begin
            issue <= ISSUE_IDLE;
          end
        end

        default: issue <= ISSUE_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk_core) begin
    if (issue == ISSUE_IDLE) begin
      issue_slot <= pick_slot;
    end
  end

  // Vector for the CORDIC, loaded at a slot end and held through the next slot
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      vec_valid <= 1'b0;
    end else if (slot_end) begin
      vec_valid <= issue_open && ((issue == ISSUE_SUM) || (issue == ISSUE_LOWER) || (issue == ISSUE_UPPER));
    end
  end

  always_ff @(posedge clk_core) begin
    if (slot_end) begin
      vec_slot <= 4'(issue_slot);
      vec_refresh <= issue_differs;
      vec_fresh <= issue_loop_fresh;
      case (issue)
        ISSUE_LOWER: begin
          vec_kind <= KIND_LOWER;
          vec_x <= issue_lower_real;
          vec_y <= issue_lower_imag;
        end

        ISSUE_UPPER: begin
          vec_kind <= KIND_UPPER;
          vec_x <= issue_upper_real;
          vec_y <= issue_upper_imag;
        end

        default: begin
          vec_kind <= KIND_SUM;
          vec_x <= issue_lower_real + issue_upper_real;
          vec_y <= issue_lower_imag + issue_upper_imag;
        end
      endcase
    end
  end

  // Floor test on the summed vector: |v| <= floor * 2^16
  logic [39:0] floor_scaled;
  logic [39:0] magnitude_x;
  logic [39:0] magnitude_y;
  logic        weak_x;
  logic        weak_y;
  logic        vec_zero;

  assign floor_scaled = {8'd0, corr_floor, 16'd0};
  assign magnitude_x = vec_x[39] ? ~vec_x : vec_x;
  assign magnitude_y = vec_y[39] ? ~vec_y : vec_y;
  assign weak_x = vec_x[39] ? (magnitude_x < floor_scaled) : (magnitude_x <= floor_scaled);
  assign weak_y = vec_y[39] ? (magnitude_y < floor_scaled) : (magnitude_y <= floor_scaled);
  assign vec_zero = (vec_x == 40'd0) && (vec_y == 40'd0);

  // The CORDIC takes the tag at the end of the slot, after these tests
  assign vec_tag.kind = vec_kind;
  assign vec_tag.slot = vec_slot;
  assign vec_tag.flag = (vec_kind == KIND_SUM) ? vec_refresh : vec_zero;
  assign vec_tag.zero = vec_fresh || (weak_x && weak_y);

  csp_cordic #(
    .TAG_BITS ($bits(vector_tag_t))
  ) u_cordic (
    .clk       (clk_core),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .slot_end  (slot_end),
    .vec_valid (vec_valid),
    .vec_x     (vec_x),
    .vec_y     (vec_y),
    .vec_tag   (vec_tag),
    .done      (cordic_done),
    .angle     (cordic_angle),
    .done_tag  (done_tag)
  );

  // Results, in the order sum, lower, upper of each decision
  logic [23:0] error_phase;
  logic [23:0] error_slope;
  logic [23:0] angle_lower;
  logic        lower_zero;
  logic        result_refresh;
  logic        result_zero;
  logic        finish;
  logic [3:0]  finish_slot;
  logic        finish_live;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      finish <= 1'b0;
    end else begin
      finish <= cordic_done && (done_tag.kind == KIND_UPPER);
    end
  end

  always_ff @(posedge clk_core) begin
    if (cordic_done) begin
      case (done_tag.kind)
        KIND_SUM: begin
          error_phase <= cordic_angle;
          result_refresh <= done_tag.flag;
          result_zero <= done_tag.zero;
        end

        KIND_LOWER: begin
          angle_lower <= cordic_angle;
          lower_zero <= done_tag.flag;
        end

        default: begin
          error_slope <= (lower_zero || done_tag.flag) ? 24'd0 : cordic_angle - angle_lower;
          finish_slot <= done_tag.slot;
        end
      endcase
    end
  end

  // A decision for an entry closed on the way is dropped. A slot closed and
  // opened again cannot be in flight once more by then, since its new round
  // needs a reply that starts at least 64 clk_phy cycles after the OPEN.
  assign finish_live = slot_flag(inflight, finish_slot);

  // Results come 18 cycles apart at the closest, and the sequencer takes one
  // within 4 + STREAMS cycles, so one register is enough.
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      round_valid <= 1'b0;
    end else if (finish && finish_live) begin
      round_valid <= 1'b1;
    end else if (round_ready) begin
      round_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (finish) begin
      round_slot <= finish_slot;
      round_refresh <= result_refresh;
      if (result_refresh || result_zero) begin
        round_phase <= 24'd0;
        round_phase_rate <= 24'd0;
        round_slope <= 24'd0;
        round_slope_rate <= 24'd0;
      end else begin
        round_phase <= $signed(error_phase) >>> kp_phase;
        round_phase_rate <= $signed(error_phase) >>> ki_phase;
        round_slope <= $signed(error_slope) >>> kp_slope;
        round_slope_rate <= $signed(error_slope) >>> ki_slope;
      end
    end
  end

  // An entry is released when the sequencer takes its result, or at once when
  // its round is dropped
  for (genvar s = 0; s < STREAMS; s++) begin : g_release
    assign release_mask[s] = (issue_drop && (issue_slot == INDEX_BITS'(s)))
        || (round_valid && round_ready && (round_slot == 4'(s)));
  end

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      inflight <= '0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        if (!entry_open[s] || release_mask[s]) begin
          inflight[s] <= 1'b0;
        end else if ((issue == ISSUE_IDLE) && pick_valid && (pick_slot == INDEX_BITS'(s))) begin
          inflight[s] <= 1'b1;
        end
      end
    end
  end

  //--------------------------------------------------------------------------
  // Collections
  //--------------------------------------------------------------------------

  for (genvar s = 0; s < STREAMS; s++) begin : g_collection
    logic add;

    assign add = head_add && (head_slot == 4'(s));

    for (genvar k = 0; k < 4; k++) begin : g_sum
      logic        write;
      logic        sum_clk;
      logic [39:0] value;

      assign write = field_valid[k] && field_entry[k][s];

      csp_clock_gate u_sum_gate (
        .clk         (clk_core),
        .enable      (write),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
      );

      always_ff @(posedge sum_clk) begin
        value <= field_sum[k];
      end

      assign collection[s][k] = value;
    end

    // Sums of an empty collection are replaced by the next report, so only the
    // mask is cleared
    always_ff @(posedge clk_core) begin
      if (core_rst) begin
        reported[s] <= 8'd0;
        empty[s] <= 1'b1;
      end else if (!entry_open[s]) begin
        reported[s] <= 8'd0;
        empty[s] <= 1'b1;
      end else if (release_mask[s]) begin
        reported[s] <= 8'd0;
        empty[s] <= 1'b1;
      end else if (add) begin
        reported[s] <= (empty[s] ? 8'd0 : reported[s]) | (8'd1 << head_partition);
        empty[s] <= 1'b0;
      end
    end

    always_ff @(posedge clk_core) begin
      if (core_rst) begin
        first_round[s] <= 8'd0;
        round_differs[s] <= 1'b0;
        any_cut[s] <= 1'b0;
        repeated[s] <= 1'b0;
      end else if (add) begin
        if (empty[s]) begin
          first_round[s] <= header.round;
          round_differs[s] <= 1'b0;
          any_cut[s] <= !header.complete;
          repeated[s] <= 1'b0;
        end else begin
          round_differs[s] <= round_differs[s] || (header.round != first_round[s]);
          any_cut[s] <= any_cut[s] || !header.complete;
          repeated[s] <= repeated[s] || reported[s][head_partition];
        end
      end
    end
  end

  //--------------------------------------------------------------------------
  // Decisions owed to a TICK
  //--------------------------------------------------------------------------

  // A TICK that reaches the table waits for the decisions of the entries whose
  // rounds are complete, or whose reports have reached the tracker. Reports of
  // replies that ended up to REPORT_CYCLES before it are still on their way,
  // so their entries join the set for that long after the TICK arrives.
  // Reports that come later belong to the round that the TICK starts.
  localparam logic [4:0] REPORT_CYCLES = 5'd24;

  logic [4:0]         report_due;
  logic [4:0]         tick_window;
  logic               collecting;
  logic               window_open;
  logic [STREAMS-1:0] heading;
  logic [STREAMS-1:0] waiting;
  logic [STREAMS-1:0] present;
  logic [STREAMS-1:0] owing;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      report_due <= 5'd0;
      tick_window <= 5'd0;
    end else begin
      if (|reply_end) begin
        report_due <= REPORT_CYCLES;
      end else if (report_due != 5'd0) begin
        report_due <= report_due - 5'd1;
      end

      if (tick_arrived) begin
        tick_window <= report_due;
      end else if (tick_window != 5'd0) begin
        tick_window <= tick_window - 5'd1;
      end
    end
  end

  assign window_open = tick_arrived ? (report_due != 5'd0) : (tick_window != 5'd0);
  assign collecting = tick_arrived || window_open;

  always_comb begin
    waiting = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int s = 0; s < STREAMS; s++) begin
        if ((pending[p] || header_load[p]) && (report_slot[p] == 4'(s))) begin
          waiting[s] = 1'b1;
        end
      end
    end
  end

  assign heading = head_add ? head_entry : '0;
  assign present = complete | adding | heading | waiting;
  assign owing = collecting ? (owed | present) : owed;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      owed <= '0;
    end else begin
      owed <= owing & present & entry_open & ~release_mask;
    end
  end

  // A TICK with nothing owed goes ahead in the cycle it arrives
  assign tick_owed = window_open || (|(owing & entry_open));

endmodule
