// Entry table and command sequencer. The table keeps every entry's state,
// tag, prediction and loop state, and the gains and loop settings. All
// changes to it go through one sequencer, which takes configuration commands
// and the tracker's round results one at a time, writes the table and places
// the matching partition command on the command outputs three cycles later,
// two cycles after the change shows in the view, behind every beat that
// dispatch matched against the old table.
module csp_entry_table #(
  parameter int STREAMS = 8
) (
  input  logic                 clk_core,
  input  logic                 core_rst,
  input  logic                 scan_en,

  // Configuration commands
  input  logic                 cfg_valid,
  input  logic [2:0]           cfg_op,
  input  logic [15:0]          cfg_tag,
  input  logic [31:0]          cfg_arg0,
  input  logic [31:0]          cfg_arg1,
  output logic                 cfg_ready,

  // Tracker
  output logic                 tick_arrived,
  input  logic                 tick_owed,
  input  logic                 round_valid,
  input  logic                 round_refresh,
  input  logic [3:0]           round_slot,
  input  logic [23:0]          round_phase,
  input  logic [23:0]          round_slope,
  input  logic [23:0]          round_phase_rate,
  input  logic [23:0]          round_slope_rate,
  output logic                 round_ready,
  input  logic                 ext_valid,
  input  logic [3:0]           ext_slot,
  input  logic [8:0]           ext_value,
  output logic [STREAMS-1:0]   entry_loop_fresh,
  output logic [4:0]           kp_phase,
  output logic [4:0]           ki_phase,
  output logic [4:0]           kp_slope,
  output logic [4:0]           ki_slope,
  output logic [15:0]          corr_floor,

  // Table view
  output logic [2*STREAMS-1:0] entry_state,
  output logic [16*STREAMS-1:0] entry_tag,
  output logic [9*STREAMS-1:0] entry_extent,
  output logic [STREAMS-1:0]   entry_aged,

  // Partition commands
  output logic [7:0]           cmd_valid,
  output logic [2:0]           cmd_op,
  output logic [3:0]           cmd_slot,
  output logic [63:0]          cmd_data
);

  localparam int INDEX_BITS = $clog2(STREAMS);

  localparam logic [1:0] STATE_FREE     = 2'd0;
  localparam logic [1:0] STATE_OPEN     = 2'd1;
  localparam logic [1:0] STATE_DRAINING = 2'd2;

  localparam logic [2:0] CFG_OPEN   = 3'd1;
  localparam logic [2:0] CFG_CLOSE  = 3'd2;
  localparam logic [2:0] CFG_TICK   = 3'd3;
  localparam logic [2:0] CFG_GAINS  = 3'd4;
  localparam logic [2:0] CFG_LOOP   = 3'd5;
  localparam logic [2:0] CFG_INJECT = 3'd6;

  localparam logic [2:0] CMD_CONTEXT = 3'd0;
  localparam logic [2:0] CMD_OPEN    = 3'd1;
  localparam logic [2:0] CMD_ABORT   = 3'd2;
  localparam logic [2:0] CMD_REFRESH = 3'd3;
  localparam logic [2:0] CMD_INJECT  = 3'd4;

  // The slot is free again 64 cycles after the CLOSE shows in the view
  localparam logic [5:0] DRAIN_CYCLES = 6'd63;

  typedef struct packed {
    logic [7:0]  age;
    logic [7:0]  round;
    logic        loop_fresh;
    logic [23:0] phase;
    logic [23:0] slope;
    logic [23:0] phase_rate;
    logic [23:0] slope_rate;
  } context_t;

  //--------------------------------------------------------------------------
  // Storage
  //--------------------------------------------------------------------------

  logic [1:0]  state      [STREAMS];
  logic [5:0]  drain      [STREAMS];
  logic [15:0] tag        [STREAMS];
  logic [7:0]  lifetime   [STREAMS];
  logic [8:0]  extent     [STREAMS];
  context_t    contexts   [STREAMS];
  logic [7:0]  gains      [8];

  // Sequencer write port
  logic                  write_open;
  logic                  write_close;
  logic                  write_update;
  logic                  write_gains;
  logic                  write_loop;
  logic [INDEX_BITS-1:0] free_slot;
  logic [INDEX_BITS-1:0] hit_slot;
  logic [INDEX_BITS-1:0] target_slot;
  context_t              advanced;
  context_t              current;
  logic [7:0]            current_lifetime;
  context_t              context_write;
  logic                  aged_write;
  logic                  extent_above;

  function automatic logic slot_open(input logic [1:0] entry [STREAMS], input logic [3:0] slot);
    return (32'(slot) < STREAMS) && (entry[slot[INDEX_BITS-1:0]] == STATE_OPEN);
  endfunction

  for (genvar s = 0; s < STREAMS; s++) begin : g_entry
    logic        opened;
    logic        closed;
    logic        updated;
    logic        identity_clk;
    logic        context_clk;
    logic        raise;
    context_t    held;
    logic        held_aged;
    logic [15:0] held_tag;
    logic [7:0]  held_lifetime;

    assign opened = write_open && (free_slot == INDEX_BITS'(s));
    assign closed = write_close && (hit_slot == INDEX_BITS'(s));
    assign updated = write_update && (target_slot == INDEX_BITS'(s));
    assign raise = ext_valid && (ext_slot == 4'(s)) && (state[s] == STATE_OPEN) && extent_above;

    always_ff @(posedge clk_core) begin
      if (core_rst) begin
        state[s] <= STATE_FREE;
        drain[s] <= 6'd0;
        extent[s] <= 9'd0;
      end else begin
        if (opened) begin
          state[s] <= STATE_OPEN;
        end else if (closed) begin
          state[s] <= STATE_DRAINING;
          drain[s] <= DRAIN_CYCLES;
        end else if (state[s] == STATE_DRAINING) begin
          if (drain[s] == 6'd0) begin
            state[s] <= STATE_FREE;
          end
          drain[s] <= drain[s] - 6'd1;
        end

        if (opened) begin
          extent[s] <= 9'd0;
        end else if (raise) begin
          extent[s] <= ext_value;
        end
      end
    end

    csp_clock_gate u_identity_gate (
      .clk         (clk_core),
      .enable      (opened),
      .test_enable (scan_en),
      .gated_clk   (identity_clk)
    );

    always_ff @(posedge identity_clk) begin
      held_tag <= cfg_tag;
      held_lifetime <= cfg_arg0[7:0];
    end

    assign tag[s] = held_tag;
    assign lifetime[s] = held_lifetime;

    csp_clock_gate u_context_gate (
      .clk         (clk_core),
      .enable      (opened || updated),
      .test_enable (scan_en),
      .gated_clk   (context_clk)
    );

    always_ff @(posedge context_clk) begin
      held <= context_write;
      held_aged <= aged_write;
    end

    assign contexts[s] = held;

    // View
    assign entry_state[2*s +: 2] = state[s];
    assign entry_tag[16*s +: 16] = tag[s];
    assign entry_extent[9*s +: 9] = extent[s];
    assign entry_aged[s] = (state[s] == STATE_OPEN) && held_aged;
    assign entry_loop_fresh[s] = held.loop_fresh;
  end

  // Extent raise, compared once for the reported slot
  always_comb begin
    extent_above = 1'b0;
    for (int slot = 0; slot < STREAMS; slot++)
      if (ext_slot == 4'(slot))
        extent_above = ext_value > extent[slot];
  end

  // Context write, shared by all entries
  // The aged flag is kept with the context, since age and lifetime change only
  // when the context is written. An opened entry has age 0 and is not aged.
  assign context_write = advanced;
  assign aged_write = advanced.age > current_lifetime;

  // Gains and loop settings
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      gains[0] <= 8'd32;
      gains[1] <= 8'd64;
      gains[2] <= 8'd96;
      gains[3] <= 8'd128;
      gains[4] <= 8'd160;
      gains[5] <= 8'd192;
      gains[6] <= 8'd224;
      gains[7] <= 8'd255;
      kp_phase <= 5'd1;
      ki_phase <= 5'd4;
      kp_slope <= 5'd12;
      ki_slope <= 5'd15;
      corr_floor <= 16'd1;
    end else begin
      if (write_gains) begin
        for (int k = 0; k < 4; k++) begin
          gains[k] <= cfg_arg0[8*k +: 8];
          gains[k+4] <= cfg_arg1[8*k +: 8];
        end
      end
      if (write_loop) begin
        kp_phase <= cfg_arg0[4:0];
        ki_phase <= cfg_arg0[12:8];
        kp_slope <= cfg_arg0[20:16];
        ki_slope <= cfg_arg0[28:24];
        corr_floor <= cfg_arg1[15:0];
      end
    end
  end

  //--------------------------------------------------------------------------
  // Tag lookup, registered for the execute cycle
  //--------------------------------------------------------------------------

  logic                  hit_open;
  logic                  hit_live;
  logic                  free_any;
  logic                  drain_any;

  always_ff @(posedge clk_core) begin
    hit_open <= 1'b0;
    hit_slot <= '0;
    hit_live <= 1'b0;
    free_any <= 1'b0;
    free_slot <= '0;
    drain_any <= 1'b0;
    for (int s = STREAMS - 1; s >= 0; s--) begin
      if ((state[s] == STATE_OPEN) && (tag[s] == cfg_tag)) begin
        hit_open <= 1'b1;
        hit_slot <= INDEX_BITS'(s);
      end
      if ((state[s] != STATE_FREE) && (tag[s] == cfg_tag)) begin
        hit_live <= 1'b1;
      end
      if (state[s] == STATE_FREE) begin
        free_any <= 1'b1;
        free_slot <= INDEX_BITS'(s);
      end
      if (state[s] == STATE_DRAINING) begin
        drain_any <= 1'b1;
      end
    end
  end

  //--------------------------------------------------------------------------
  // Tick and round arithmetic
  //--------------------------------------------------------------------------

  typedef enum logic [2:0] {
    SEQ_IDLE,
    SEQ_ROUND,
    SEQ_LOOKUP,
    SEQ_EXECUTE,
    SEQ_TICK
  } sequencer_t;

  sequencer_t            sequencer;
  sequencer_t            sequencer_next;
  logic [INDEX_BITS-1:0] read_slot;
  logic [7:0]            advanced_gain;
  logic                  target_open;

  // The entry to change is read one cycle ahead: the round result's slot
  // while idle, the next slot of a tick walk otherwise
  always_comb begin
    if (sequencer == SEQ_IDLE) begin
      read_slot = round_slot[INDEX_BITS-1:0];
    end else if (sequencer == SEQ_TICK) begin
      read_slot = target_slot + INDEX_BITS'(1);
    end else begin
      read_slot = '0;
    end
  end

  // The same adders serve a tick, a round update and an OPEN. The operands are
  // registered with the context read, and for an OPEN the context is read as
  // zero and nothing is added, so the adders see no select on either side.
  logic        ticking;
  logic        updating;
  logic [23:0] phase_step;
  logic [23:0] slope_step;
  logic [23:0] phase_rate_step;
  logic [23:0] slope_rate_step;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      ticking <= 1'b0;
      updating <= 1'b0;
    end else begin
      ticking <= sequencer_next == SEQ_TICK;
      updating <= sequencer_next == SEQ_ROUND;
    end
  end

  always_ff @(posedge clk_core) begin
    target_slot <= read_slot;
    phase_step <= '0;
    slope_step <= '0;
    phase_rate_step <= '0;
    slope_rate_step <= '0;
    if (sequencer == SEQ_LOOKUP) begin
      current <= '0;
    end else begin
      for (int slot = 0; slot < STREAMS; slot++) begin
        if (read_slot == INDEX_BITS'(slot)) begin
          current <= contexts[slot];
          current_lifetime <= lifetime[slot];
          if (sequencer_next == SEQ_TICK) begin
            phase_step <= contexts[slot].phase_rate;
            slope_step <= contexts[slot].slope_rate;
          end
        end
      end
    end
    if (sequencer_next == SEQ_ROUND) begin
      phase_step <= round_phase;
      slope_step <= round_slope;
      phase_rate_step <= round_phase_rate;
      slope_rate_step <= round_slope_rate;
    end
  end

  always_comb begin
    target_open = 1'b0;
    for (int slot = 0; slot < STREAMS; slot++)
      if (target_slot == INDEX_BITS'(slot))
        target_open = state[slot] == STATE_OPEN;
  end

  always_comb begin
    advanced = current;
    advanced.phase = current.phase + phase_step;
    advanced.slope = current.slope + slope_step;
    advanced.phase_rate = current.phase_rate + phase_rate_step;
    advanced.slope_rate = current.slope_rate + slope_rate_step;
    if (ticking) begin
      advanced.age = (current.age == 8'd255) ? 8'd255 : current.age + 8'd1;
      advanced.round = current.round + 8'd1;
    end else begin
      advanced.age = 8'd0;
      advanced.loop_fresh = !updating;
    end
    advanced_gain = gains[(advanced.age > 8'd7) ? 3'd7 : advanced.age[2:0]];
  end

  //--------------------------------------------------------------------------
  // Sequencer
  //--------------------------------------------------------------------------

  // A TICK is shown to the tracker once, as it reaches the sequencer, and
  // waits for the round decisions that the tracker owes it
  logic tick_noted;

  assign tick_arrived = cfg_valid && (cfg_op == CFG_TICK) && !tick_noted;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      tick_noted <= 1'b0;
    end else if (cfg_ready) begin
      tick_noted <= 1'b0;
    end else if (tick_arrived) begin
      tick_noted <= 1'b1;
    end
  end

  logic [7:0]  next_valid;
  logic [2:0]  next_op;
  logic [3:0]  next_slot;
  logic [63:0] next_data;

  always_comb begin
    sequencer_next = sequencer;
    cfg_ready = 1'b0;
    round_ready = 1'b0;
    write_open = 1'b0;
    write_close = 1'b0;
    write_update = 1'b0;
    write_gains = 1'b0;
    write_loop = 1'b0;
    next_valid = 8'h00;
    next_op = CMD_CONTEXT;
    next_slot = 4'(target_slot);
    next_data = {advanced_gain, advanced.round, advanced.slope, advanced.phase};

    case (sequencer)
      SEQ_IDLE: begin
        if (round_valid) begin
          sequencer_next = SEQ_ROUND;
        end else if (cfg_valid && !((cfg_op == CFG_TICK) && tick_owed)) begin
          sequencer_next = SEQ_LOOKUP;
        end
      end

      // Round results for an entry that is no longer open are dropped
      SEQ_ROUND: begin
        sequencer_next = SEQ_IDLE;
        round_ready = 1'b1;
        if (slot_open(state, round_slot)) begin
          next_valid = 8'hFF;
          if (round_refresh) begin
            next_op = CMD_REFRESH;
            next_data = 64'd0;
          end else begin
            write_update = 1'b1;
          end
        end
      end

      SEQ_LOOKUP: begin
        sequencer_next = SEQ_EXECUTE;
      end

      SEQ_EXECUTE: begin
        sequencer_next = SEQ_IDLE;
        cfg_ready = 1'b1;
        case (cfg_op)
          CFG_OPEN: begin
            if ((cfg_tag == 16'hFFFF) || hit_live) begin
              // Refused
            end else if (free_any) begin
              write_open = 1'b1;
              next_valid = 8'hFF;
              next_op = CMD_OPEN;
              next_slot = 4'(free_slot);
              next_data = {gains[0], 56'd0};
            end else if (drain_any) begin
              // Wait for the draining slot and look again
              cfg_ready = 1'b0;
            end
          end

          CFG_CLOSE: begin
            if (hit_open) begin
              write_close = 1'b1;
              next_valid = 8'hFF;
              next_op = CMD_ABORT;
              next_slot = 4'(hit_slot);
              next_data = 64'd0;
            end
          end

          CFG_TICK: begin
            cfg_ready = 1'b0;
            sequencer_next = SEQ_TICK;
          end

          CFG_GAINS: begin
            write_gains = 1'b1;
          end

          CFG_LOOP: begin
            write_loop = 1'b1;
          end

          CFG_INJECT: begin
            if (hit_open) begin
              next_valid = cfg_arg0[31:24];
              next_op = CMD_INJECT;
              next_slot = 4'(hit_slot);
              next_data = {41'd0, cfg_arg0[22:16], 1'b0, cfg_arg0[14:0]};
            end
          end

          default: ;
        endcase
      end

      SEQ_TICK: begin
        if (target_open) begin
          write_update = 1'b1;
          next_valid = 8'hFF;
        end
        if (target_slot == INDEX_BITS'(STREAMS - 1)) begin
          cfg_ready = 1'b1;
          sequencer_next = SEQ_IDLE;
        end
      end

      default: sequencer_next = SEQ_IDLE;
    endcase
  end

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      sequencer <= SEQ_IDLE;
    end else begin
      sequencer <= sequencer_next;
    end
  end

  //--------------------------------------------------------------------------
  // Command delay
  //--------------------------------------------------------------------------

  // Two stages ahead of the output register keep each command two cycles
  // behind its table change, level with dispatch's lane outputs
  logic [7:0]  delay_valid [2];
  logic [2:0]  delay_op    [2];
  logic [3:0]  delay_slot  [2];
  logic [63:0] delay_data  [2];

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      delay_valid[0] <= 8'h00;
      delay_valid[1] <= 8'h00;
      cmd_valid <= 8'h00;
    end else begin
      delay_valid[0] <= next_valid;
      delay_valid[1] <= delay_valid[0];
      cmd_valid <= delay_valid[1];
    end
  end

  always_ff @(posedge clk_core) begin
    delay_op[0] <= next_op;
    delay_slot[0] <= next_slot;
    delay_data[0] <= next_data;
    delay_op[1] <= delay_op[0];
    delay_slot[1] <= delay_slot[0];
    delay_data[1] <= delay_data[0];
    cmd_op <= delay_op[1];
    cmd_slot <= delay_slot[1];
    cmd_data <= delay_data[1];
  end

endmodule
