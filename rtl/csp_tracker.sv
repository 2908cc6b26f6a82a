// Drift tracker: collects the partitions' correlation reports per entry and
// turns each complete set of eight into a round decision. Every partition has
// an assembly register and a one-message buffer, and the buffers are served
// round-robin into the entries' collections through four shared adders. One
// engine decides the rounds of complete entries in slot order, runs the CORDIC
// for the loop errors and hands REFRESH or the loop deltas to the sequencer.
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

  typedef struct packed {
    header_t     header;
    logic [39:0] lower_real;
    logic [39:0] lower_imag;
    logic [39:0] upper_real;
    logic [39:0] upper_imag;
  } message_t;

  function automatic logic is_open(input logic [2*STREAMS-1:0] state, input logic [3:0] slot);
    return (32'(slot) < STREAMS) && (state[2*slot +: 2] == STATE_OPEN);
  endfunction

  //--------------------------------------------------------------------------
  // Assembly and input buffers
  //--------------------------------------------------------------------------

  logic [PARTITIONS-1:0][2:0] beat_count;
  logic [PARTITIONS-1:0]      buffer_full;
  logic [PARTITIONS-1:0]      buffer_load;
  logic [PARTITIONS-1:0]      buffer_free;
  logic [PARTITIONS-1:0][3:0] pending_slot;
  message_t                   buffer [PARTITIONS];

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_input
    logic [39:0] beat;
    logic        header_load;
    logic [2:0]  sum_load;
    logic        header_clk;
    logic [2:0]  sum_clk;
    logic        buffer_clk;
    header_t     held_header;
    logic [39:0] held_sum [3];
    message_t    stored;

    assign beat = corr_data[40*p +: 40];
    assign header_load = corr_valid[p] && corr_first[p];

    // A full buffer keeps its message, so a newer one that finds it full is lost
    assign buffer_load[p] = corr_valid[p] && !corr_first[p] && (beat_count[p] == 3'd4)
        && (!buffer_full[p] || buffer_free[p]);

    for (genvar k = 0; k < 3; k++) begin : g_sum
      logic [39:0] value;

      assign sum_load[k] = corr_valid[p] && !corr_first[p] && (beat_count[p] == 3'(k + 1));

      csp_clock_gate u_sum_gate (
        .clk         (clk_core),
        .enable      (sum_load[k]),
        .test_enable (scan_en),
        .gated_clk   (sum_clk[k])
      );

      always_ff @(posedge sum_clk[k]) begin
        value <= beat;
      end

      assign held_sum[k] = value;
    end

    csp_clock_gate u_header_gate (
      .clk         (clk_core),
      .enable      (header_load),
      .test_enable (scan_en),
      .gated_clk   (header_clk)
    );

    always_ff @(posedge header_clk) begin
      held_header <= beat[21:0];
    end

    csp_clock_gate u_buffer_gate (
      .clk         (clk_core),
      .enable      (buffer_load[p]),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      stored <= {held_header, held_sum[0], held_sum[1], held_sum[2], beat};
    end

    assign buffer[p] = stored;
    assign pending_slot[p] = buffer_full[p] ? stored.header.slot : held_header.slot;

    always_ff @(posedge clk_core) begin
      if (core_rst) begin
        beat_count[p] <= 3'd0;
        buffer_full[p] <= 1'b0;
      end else begin
        if (header_load) begin
          beat_count[p] <= 3'd1;
        end else if (corr_valid[p] && (beat_count[p] != 3'd0)) begin
          beat_count[p] <= (beat_count[p] == 3'd4) ? 3'd0 : beat_count[p] + 3'd1;
        end

        if (buffer_load[p]) begin
          buffer_full[p] <= 1'b1;
        end else if (buffer_free[p]) begin
          buffer_full[p] <= 1'b0;
        end
      end
    end
  end

  //--------------------------------------------------------------------------
  // Arbitration
  //--------------------------------------------------------------------------

  logic [STREAMS-1:0][7:0] reported;
  logic [STREAMS-1:0]      empty;
  logic [STREAMS-1:0]      complete;

  for (genvar s = 0; s < STREAMS; s++) begin : g_complete
    assign complete[s] = &reported[s];
  end

  logic       stage_valid;
  logic [2:0] stage_partition;
  logic [3:0] stage_slot;

  // A message asks to be served from the cycle its last beat arrives, so that
  // the buffer is read in the cycle after; eight partitions reporting at once
  // are then all served before their next reports can land. A report for a
  // complete entry waits until the engine has released the entry.
  logic [PARTITIONS-1:0] request;

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      logic [3:0] slot;
      logic       held;
      slot = pending_slot[p];
      held = 1'b0;
      if (32'(slot) < STREAMS) begin
        held = complete[slot[INDEX_BITS-1:0]];
      end
      request[p] = (buffer_full[p] || buffer_load[p]) && !held
          && !(stage_valid && (stage_partition == 3'(p)));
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

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      stage_valid <= 1'b0;
      pointer <= 3'd0;
    end else begin
      stage_valid <= grant_valid;
      if (grant_valid) begin
        pointer <= grant + 3'd1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    stage_partition <= grant;
    stage_slot <= pending_slot[grant];
  end

  //--------------------------------------------------------------------------
  // Collections
  //--------------------------------------------------------------------------

  logic [INDEX_BITS-1:0]   stage_index;
  message_t                message;
  logic                    message_open;
  logic                    message_add;
  logic                    message_empty;

  logic [STREAMS-1:0][7:0] first_round;
  logic [STREAMS-1:0]      round_differs;
  logic [STREAMS-1:0]      any_cut;
  logic [STREAMS-1:0]      repeated;
  logic [39:0]             sum_lower_real [STREAMS];
  logic [39:0]             sum_lower_imag [STREAMS];
  logic [39:0]             sum_upper_real [STREAMS];
  logic [39:0]             sum_upper_imag [STREAMS];

  assign stage_index = stage_slot[INDEX_BITS-1:0];
  assign message = buffer[stage_partition];
  assign message_open = is_open(entry_state, stage_slot);

  // A message that finds its entry complete stays in its buffer
  assign message_add = stage_valid && message_open && !complete[stage_index];
  assign message_empty = empty[stage_index];

  always_comb begin
    buffer_free = '0;
    buffer_free[stage_partition] = stage_valid && !(message_open && complete[stage_index]);
  end

  // Shared adders, written back to the message's entry
  logic [39:0] added_lower_real;
  logic [39:0] added_lower_imag;
  logic [39:0] added_upper_real;
  logic [39:0] added_upper_imag;

  assign added_lower_real = (message_empty ? 40'd0 : sum_lower_real[stage_index]) + message.lower_real;
  assign added_lower_imag = (message_empty ? 40'd0 : sum_lower_imag[stage_index]) + message.lower_imag;
  assign added_upper_real = (message_empty ? 40'd0 : sum_upper_real[stage_index]) + message.upper_real;
  assign added_upper_imag = (message_empty ? 40'd0 : sum_upper_imag[stage_index]) + message.upper_imag;

  assign ext_valid = message_add;
  assign ext_slot = stage_slot;
  assign ext_value = message.header.extent;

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
      if (complete[s] && is_open(entry_state, 4'(s))) begin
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

  assign engine_lower_real = sum_lower_real[engine_slot];
  assign engine_lower_imag = sum_lower_imag[engine_slot];
  assign engine_upper_real = sum_upper_real[engine_slot];
  assign engine_upper_imag = sum_upper_imag[engine_slot];
  assign engine_abort = (engine != ENGINE_IDLE) && !is_open(entry_state, 4'(engine_slot));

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
            if (round_differs[engine_slot]) begin
              engine <= ENGINE_REQUEST;
              round_valid <= 1'b1;
            end else if (any_cut[engine_slot] || repeated[engine_slot]) begin
              engine <= ENGINE_IDLE;
            end else if (entry_loop_fresh[engine_slot]) begin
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
      ((engine == ENGINE_CLASSIFY) && !round_differs[engine_slot]
          && (any_cut[engine_slot] || repeated[engine_slot]))
      || ((engine == ENGINE_REQUEST) && round_ready));

  // Engine datapath
  always_ff @(posedge clk_core) begin
    case (engine)
      ENGINE_IDLE: begin
        engine_slot <= pick_slot;
        round_slot <= 4'(pick_slot);
      end

      ENGINE_CLASSIFY: begin
        round_refresh <= round_differs[engine_slot];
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
  // Collection registers
  //--------------------------------------------------------------------------

  for (genvar s = 0; s < STREAMS; s++) begin : g_collection
    logic        add;
    logic        sum_clk;
    logic [39:0] lower_real;
    logic [39:0] lower_imag;
    logic [39:0] upper_real;
    logic [39:0] upper_imag;

    assign add = message_add && (stage_index == INDEX_BITS'(s));

    csp_clock_gate u_sum_gate (
      .clk         (clk_core),
      .enable      (add),
      .test_enable (scan_en),
      .gated_clk   (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
      lower_real <= added_lower_real;
      lower_imag <= added_lower_imag;
      upper_real <= added_upper_real;
      upper_imag <= added_upper_imag;
    end

    assign sum_lower_real[s] = lower_real;
    assign sum_lower_imag[s] = lower_imag;
    assign sum_upper_real[s] = upper_real;
    assign sum_upper_imag[s] = upper_imag;

    // Sums of an empty collection read as zero, so only the mask is cleared
    always_ff @(posedge clk_core) begin
      if (core_rst) begin
        reported[s] <= 8'd0;
        empty[s] <= 1'b1;
      end else if (!is_open(entry_state, 4'(s))) begin
        reported[s] <= 8'd0;
        empty[s] <= 1'b1;
      end else if (engine_release && (engine_slot == INDEX_BITS'(s))) begin
        reported[s] <= 8'd0;
        empty[s] <= 1'b1;
      end else if (add) begin
        reported[s] <= (message_empty ? 8'd0 : reported[s]) | (8'd1 << stage_partition);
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
        if (message_empty) begin
          first_round[s] <= message.header.round;
          round_differs[s] <= 1'b0;
          any_cut[s] <= !message.header.complete;
          repeated[s] <= 1'b0;
        end else begin
          round_differs[s] <= round_differs[s] || (message.header.round != first_round[s]);
          any_cut[s] <= any_cut[s] || !message.header.complete;
          repeated[s] <= repeated[s] || reported[s][stage_partition];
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

  assign busy = receiving || (|buffer_full) || stage_valid || (|complete)
      || (engine != ENGINE_IDLE);

endmodule
