// Pipelined vectoring CORDIC: angle of a 40-bit vector in 2^-24 turns.
// Work is paced by slots of six cycles. A vector and its tag are loaded at the
// end of a slot and held through the next, in which the normalising shift is
// chosen and applied. Four iteration stages then take one slot each, six
// iterations a stage and one iteration a cycle, so a new vector can enter every
// slot. The angle comes out with done, five slots after the vector was loaded.
module csp_cordic #(
  parameter int TAG_BITS = 8
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // Loaded when slot_end is high, held for the next slot
  output logic                slot_end,
  input  logic                vec_valid,
  input  logic [39:0]         vec_x,
  input  logic [39:0]         vec_y,
  input  logic [TAG_BITS-1:0] vec_tag,

  output logic                done,
  output logic [23:0]         angle,
  output logic [TAG_BITS-1:0] done_tag
);

  localparam int STAGES = 4;
  localparam int STEPS = 6;

  // Slot pacing
  logic [2:0] count;

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 3'd0;
    end else begin
      count <= slot_end ? 3'd0 : count + 3'd1;
    end
  end

  assign slot_end = count == 3'(STEPS - 1);

  //--------------------------------------------------------------------------
  // Normalise
  //--------------------------------------------------------------------------

  // Both x >>> n and y >>> n fit in 23 signed bits
  function automatic logic fits(input logic [39:0] value, input int n);
    logic [39:0] upper;
    upper = $signed(value) >>> (22 + n);
    return (upper == '0) || (upper == '1);
  endfunction

  // Smallest normalising shift, 17 always fits
  logic [16:0] fitting;
  logic [4:0]  smallest;
  logic [4:0]  shift;

  always_comb begin
    smallest = 5'd17;
    for (int n = 16; n >= 0; n--) begin
      if (fitting[n]) begin
        smallest = 5'(n);
      end
    end
  end

  logic [22:0] scaled_x;
  logic [22:0] scaled_y;
  logic [22:0] normal_x;
  logic [22:0] normal_y;
  logic        negate;

  assign scaled_x = 23'($signed(vec_x) >>> shift);
  assign scaled_y = 23'($signed(vec_y) >>> shift);

  // Fit test, shift choice and shift in the first three cycles of the slot
  always_ff @(posedge clk) begin
    if (count == 3'd0) begin
      for (int n = 0; n < 17; n++) begin
        fitting[n] <= fits(vec_x, n) && fits(vec_y, n);
      end
    end

    if (count == 3'd1) begin
      shift <= smallest;
    end

    // A vector in the left half plane is stored inverted, and the pre-rotation
    // into stage 0 only adds the one that completes the negation.
    if (count == 3'd2) begin
      negate <= scaled_x[22];
      normal_x <= scaled_x ^ {23{scaled_x[22]}};
      normal_y <= scaled_y ^ {23{scaled_x[22]}};
    end
  end

  //--------------------------------------------------------------------------
  // Iteration stages
  //--------------------------------------------------------------------------

  // Pre-rotated vector from the normaliser
  logic [25:0] rotated_x;
  logic [25:0] rotated_y;
  logic [23:0] rotated_z;

  assign rotated_x = 26'($signed(normal_x)) + 26'(negate);
  assign rotated_y = 26'($signed(normal_y)) + 26'(negate);
  assign rotated_z = {negate, 23'd0};

  logic [STAGES-1:0]               stage_valid;
  logic [STAGES-1:0][TAG_BITS-1:0] stage_tag;
  logic [STAGES-1:0][25:0]         next_x;
  logic [STAGES-1:0][25:0]         next_y;
  logic [STAGES-1:0][23:0]         next_z;

  for (genvar k = 0; k < STAGES; k++) begin : g_stage
    logic                feed_valid;
    logic [TAG_BITS-1:0] feed_tag;
    logic [25:0]         feed_x;
    logic [25:0]         feed_y;
    logic [23:0]         feed_z;
    logic                valid;
    logic [TAG_BITS-1:0] tag;
    logic [25:0]         x;
    logic [25:0]         y;
    logic [23:0]         z;
    logic [25:0]         term_x;
    logic [25:0]         term_y;
    logic [23:0]         step;
    logic                negative;
    logic                load;
    logic                stage_clk;

    if (k == 0) begin : g_first
      assign feed_valid = vec_valid;
      assign feed_tag = vec_tag;
      assign feed_x = rotated_x;
      assign feed_y = rotated_y;
      assign feed_z = rotated_z;
    end else begin : g_later
      assign feed_valid = stage_valid[k-1];
      assign feed_tag = stage_tag[k-1];
      assign feed_x = next_x[k-1];
      assign feed_y = next_y[k-1];
      assign feed_z = next_z[k-1];
    end

    // Operands of iteration STEPS * k + count, shifts by constants
    always_comb begin
      term_x = '0;
      term_y = '0;
      for (int c = 0; c < STEPS; c++) begin
        if (count == 3'(c)) begin
          term_x = $signed(x) >>> (STEPS * k + c);
          term_y = $signed(y) >>> (STEPS * k + c);
        end
      end
    end

    csp_cordic_rom u_rom (
      .index (5'(STEPS * k) + 5'(count)),
      .angle (step)
    );

    // A subtracted operand is inverted and takes its carry into the adder
    assign negative = y[25];
    assign next_x[k] = x + (term_y ^ {26{negative}}) + 26'(negative);
    assign next_y[k] = y + (term_x ^ {26{!negative}}) + 26'(!negative);
    assign next_z[k] = z + (step ^ {24{negative}}) + 24'(negative);

    // The registers run only while they hold a vector or take one
    assign load = slot_end ? feed_valid : valid;

    csp_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      if (slot_end) begin
        x <= feed_x;
        y <= feed_y;
        z <= feed_z;
        tag <= feed_tag;
      end else begin
        x <= next_x[k];
        y <= next_y[k];
        z <= next_z[k];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        valid <= 1'b0;
      end else if (slot_end) begin
        valid <= feed_valid;
      end
    end

    assign stage_valid[k] = valid;
    assign stage_tag[k] = tag;
  end

  //--------------------------------------------------------------------------
  // Result
  //--------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
    end else begin
      done <= slot_end && stage_valid[STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    if (slot_end && stage_valid[STAGES-1]) begin
      angle <= next_z[STAGES-1];
      done_tag <= stage_tag[STAGES-1];
    end
  end

endmodule
