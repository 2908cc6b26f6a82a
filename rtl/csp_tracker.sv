// Drift tracker: collects the partitions' correlation reports per entry and
// turns each complete set of eight into a round decision. Each partition has one
// register set for its latest report. The sets are served round-robin, one report
// a cycle: a header stage checks the entry and records which partitions reported,
// and four field stages then add the sums into the entry's collection one field
// after the other, each field before the partition's next report can replace it.
// One engine decides the rounds of complete entries in slot order, runs the
// CORDIC for the loop errors and hands REFRESH or the loop deltas to the sequencer.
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

  output logic                   busy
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

  typedef enum logic [3:0] {
    ENGINE_IDLE,
    ENGINE_CLASSIFY,
    ENGINE_FLOOR,
    ENGINE_WEIGH,
    ENGINE_RUN_SUM,
    ENGINE_RUN_LOWER,
    ENGINE_RUN_UPPER,
    ENGINE_SHIFT,
    ENGINE_REQUEST
  } engine_t;

  engine_t     engine;
  logic [INDEX_BITS-1:0] engine_slot;
  logic        engine_release;
  logic [39:0] vec_x;
  logic [39:0] vec_y;
  logic        cordic_start;
  logic        cordic_done;
  logic [23:0] cordic_angle;
  logic [23:0] error_phase;
  logic [23:0] error_slope;
  logic [23:0] angle_lower;
  logic        lower_zero;
  logic        upper_zero;
  logic        below_floor;

  // Lowest complete entry
  logic       pick_valid;
  logic [INDEX_BITS-1:0] pick_slot;

  always_comb begin
    pick_valid = 1'b0;
    pick_slot = '0;
    for (int s = STREAMS - 1; s >= 0; s--) begin
      if (complete[s] && entry_open[s] && !adding[s]) begin
        pick_valid = 1'b1;
        pick_slot = INDEX_BITS'(s);
      end
    end
  end

  // Collection of the entry in the engine
  logic [39:0] engine_lower_real;
  logic [39:0] engine_lower_imag;
  logic [39:0] engine_upper_real;
  logic [39:0] engine_upper_imag;
  logic        engine_abort;

  logic        engine_differs;
  logic        engine_skip;
  logic        engine_loop_fresh;

  always_comb begin
    engine_lower_real = '0;
    engine_lower_imag = '0;
    engine_upper_real = '0;
    engine_upper_imag = '0;
    engine_differs = 1'b0;
    engine_skip = 1'b0;
    engine_loop_fresh = 1'b0;
    for (int s = 0; s < STREAMS; s++) begin
      if (engine_slot == INDEX_BITS'(s)) begin
        engine_lower_real = collection[s][0];
        engine_lower_imag = collection[s][1];
        engine_upper_real = collection[s][2];
        engine_upper_imag = collection[s][3];
        engine_differs = round_differs[s];
        engine_skip = any_cut[s] || repeated[s];
        engine_loop_fresh = entry_loop_fresh[s];
      end
    end
  end

  assign engine_abort = (engine != ENGINE_IDLE) && !slot_flag(entry_open, 4'(engine_slot));

  // Floor test on the summed vector: |v| <= floor * 2^16
  logic [39:0] floor_scaled;
  logic [39:0] magnitude_x;
  logic [39:0] magnitude_y;
  logic        weak_x;
  logic        weak_y;

  assign floor_scaled = {8'd0, corr_floor, 16'd0};
  assign magnitude_x = vec_x[39] ? ~vec_x : vec_x;
  assign magnitude_y = vec_y[39] ? ~vec_y : vec_y;
  assign weak_x = vec_x[39] ? (magnitude_x < floor_scaled) : (magnitude_x <= floor_scaled);
  assign weak_y = vec_y[39] ? (magnitude_y < floor_scaled) : (magnitude_y <= floor_scaled);

  csp_cordic u_cordic (
    .clk   (clk_core),
    .rst   (core_rst),
    .start (cordic_start),
    .vec_x (vec_x),
    .vec_y (vec_y),
    .done  (cordic_done),
    .angle (cordic_angle)
  );

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      engine <= ENGINE_IDLE;
      cordic_start <= 1'b0;
      round_valid <= 1'b0;
    end else begin
      cordic_start <= 1'b0;
      if (engine_abort) begin
        engine <= ENGINE_IDLE;
        round_valid <= 1'b0;
      end else begin
        case (engine)
          ENGINE_IDLE: begin
            if (pick_valid) begin
              engine <= ENGINE_CLASSIFY;
            end
          end

          ENGINE_CLASSIFY: begin
            if (engine_differs) begin
              engine <= ENGINE_REQUEST;
              round_valid <= 1'b1;
            end else if (engine_skip) begin
              engine <= ENGINE_IDLE;
            end else if (engine_loop_fresh) begin
              engine <= ENGINE_REQUEST;
              round_valid <= 1'b1;
            end else begin
              engine <= ENGINE_FLOOR;
            end
          end

          ENGINE_FLOOR: begin
            engine <= ENGINE_WEIGH;
          end

          ENGINE_WEIGH: begin
            if (below_floor) begin
              engine <= ENGINE_REQUEST;
              round_valid <= 1'b1;
            end else begin
              engine <= ENGINE_RUN_SUM;
              cordic_start <= 1'b1;
            end
          end

          ENGINE_RUN_SUM: begin
            if (cordic_done) begin
              engine <= ENGINE_RUN_LOWER;
              cordic_start <= 1'b1;
            end
          end

          ENGINE_RUN_LOWER: begin
            if (cordic_done) begin
              engine <= ENGINE_RUN_UPPER;
              cordic_start <= 1'b1;
            end
          end

          ENGINE_RUN_UPPER: begin
            if (cordic_done) begin
              engine <= ENGINE_SHIFT;
            end
          end

          ENGINE_SHIFT: begin
            engine <= ENGINE_REQUEST;
            round_valid <= 1'b1;
          end

          ENGINE_REQUEST: begin
            if (round_ready) begin
              engine <= ENGINE_IDLE;
              round_valid <= 1'b0;
            end
          end

          default: engine <= ENGINE_IDLE;
        endcase
      end
    end
  end

  assign engine_release = !engine_abort && (
      ((engine == ENGINE_CLASSIFY) && !engine_differs && engine_skip)
      || ((engine == ENGINE_REQUEST) && round_ready));

  // Engine datapath
  always_ff @(posedge clk_core) begin
    case (engine)
      ENGINE_IDLE: begin
        engine_slot <= pick_slot;
        round_slot <= 4'(pick_slot);
      end

      ENGINE_CLASSIFY: begin
        round_refresh <= engine_differs;
        round_phase <= 24'd0;
        round_phase_rate <= 24'd0;
        round_slope <= 24'd0;
        round_slope_rate <= 24'd0;
        vec_x <= engine_lower_real + engine_upper_real;
        vec_y <= engine_lower_imag + engine_upper_imag;
      end

      ENGINE_FLOOR: begin
        below_floor <= weak_x && weak_y;
      end

      ENGINE_RUN_SUM: begin
        if (cordic_done) begin
          error_phase <= cordic_angle;
          vec_x <= engine_lower_real;
          vec_y <= engine_lower_imag;
          lower_zero <= (engine_lower_real == 40'd0) && (engine_lower_imag == 40'd0);
        end
      end

      ENGINE_RUN_LOWER: begin
        if (cordic_done) begin
          angle_lower <= cordic_angle;
          vec_x <= engine_upper_real;
          vec_y <= engine_upper_imag;
          upper_zero <= (engine_upper_real == 40'd0) && (engine_upper_imag == 40'd0);
        end
      end

      ENGINE_RUN_UPPER: begin
        if (cordic_done) begin
          error_slope <= (lower_zero || upper_zero) ? 24'd0 : cordic_angle - angle_lower;
        end
      end

      ENGINE_SHIFT: begin
        round_phase <= $signed(error_phase) >>> kp_phase;
        round_phase_rate <= $signed(error_phase) >>> ki_phase;
        round_slope <= $signed(error_slope) >>> kp_slope;
        round_slope_rate <= $signed(error_slope) >>> ki_slope;
      end

      default: ;
    endcase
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
      end else if (engine_release && (engine_slot == INDEX_BITS'(s))) begin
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

  // A TICK waits for everything that could still change a prediction
  logic receiving;

  always_comb begin
    receiving = 1'b0;
    for (int p = 0; p < PARTITIONS; p++) begin
      receiving = receiving || (beat_count[p] != 3'd0);
    end
  end

  assign busy = receiving || (|pending) || head_valid || (|field_valid) || (|complete)
      || (engine != ENGINE_IDLE);

endmodule
