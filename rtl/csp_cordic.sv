// Iterative vectoring CORDIC: angle of a 40-bit vector in 2^-24 turns.
// A start pulse samples which shifts bring both components into 23 bits, the
// next three cycles pick the smallest, normalise and pre-rotate into the right
// half plane, and 24 iterations follow. Each iteration takes two cycles, the
// shifts in the first and the additions in the second, since the shifter and
// the adders do not fit one cycle. The angle is valid with done, 52 cycles
// after start; vec_x and vec_y must hold for the first three.
module csp_cordic (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [39:0] vec_x,
  input  logic [39:0] vec_y,
  output logic        done,
  output logic [23:0] angle
);

  typedef enum logic [2:0] {
    IDLE,
    SELECT,
    NORMALISE,
    ROTATE,
    ITERATE
  } phase_t;

  phase_t      phase;
  phase_t      phase_next;
  logic        normalising;
  logic        rotating;
  logic        iterating;
  logic        adding;
  logic [4:0]  shift;
  logic [4:0]  iteration;
  logic [25:0] x;
  logic [25:0] y;
  logic [23:0] z;
  logic [23:0] step;
  logic [23:0] table_step;

  // Both x >>> n and y >>> n fit in 23 signed bits
  function automatic logic fits(input logic [39:0] value, input int n);
    logic [39:0] upper;
    upper = $signed(value) >>> (22 + n);
    return (upper == '0) || (upper == '1);
  endfunction

  // Smallest normalising shift, 17 always fits
  logic [16:0] fitting;
  logic [4:0]  smallest;

  always_comb begin
    smallest = 5'd17;
    for (int n = 16; n >= 0; n--) begin
      if (fitting[n]) begin
        smallest = 5'(n);
      end
    end
  end

  // Normalise into registers of their own, which keeps the shifter apart
  // from the iteration adders
  logic [22:0] scaled_x;
  logic [22:0] scaled_y;
  logic [22:0] normal_x;
  logic [22:0] normal_y;
  logic        negate;
  logic        negative;

  assign scaled_x = 23'($signed(vec_x) >>> shift);
  assign scaled_y = 23'($signed(vec_y) >>> shift);

  // Micro-rotation operands
  logic [25:0] term_x;
  logic [25:0] term_y;
  logic [25:0] shifted_x;
  logic [25:0] shifted_y;

  assign term_x = $signed(x) >>> iteration;
  assign term_y = $signed(y) >>> iteration;

  csp_cordic_rom u_rom (
    .index (iteration),
    .angle (table_step)
  );

  // Sequence
  always_comb begin
    phase_next = phase;
    if (start) begin
      phase_next = SELECT;
    end else begin
      case (phase)
        SELECT: phase_next = NORMALISE;
        NORMALISE: phase_next = ROTATE;
        ROTATE: phase_next = ITERATE;
        ITERATE: begin
          if (adding && (iteration == 5'd23)) begin
            phase_next = IDLE;
          end
        end
        default: phase_next = IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= IDLE;
      normalising <= 1'b0;
      rotating <= 1'b0;
      iterating <= 1'b0;
      adding <= 1'b0;
      done <= 1'b0;
    end else begin
      phase <= phase_next;
      normalising <= (phase_next == NORMALISE);
      rotating <= (phase_next == ROTATE);
      iterating <= (phase_next == ITERATE);
      adding <= iterating && !adding;
      done <= (phase == ITERATE) && (phase_next == IDLE);
    end
  end

  // Datapath
  always_ff @(posedge clk) begin
    if (start) begin
      for (int n = 0; n < 17; n++) begin
        fitting[n] <= fits(vec_x, n) && fits(vec_y, n);
      end
    end

    if (phase == SELECT) begin
      shift <= smallest;
    end

    // A vector in the left half plane is stored inverted, and the pre-rotation
    // only adds the one that completes the negation.
    if (normalising) begin
      negate <= scaled_x[22];
      normal_x <= scaled_x ^ {23{scaled_x[22]}};
      normal_y <= scaled_y ^ {23{scaled_x[22]}};
    end

    // A subtracted operand is stored inverted and takes its carry in the add
    // cycle, so the adders see no select. y keeps its sign between the cycles.
    if (iterating && !adding) begin
      shifted_x <= term_x ^ {26{!y[25]}};
      shifted_y <= term_y ^ {26{y[25]}};
      step <= table_step ^ {24{y[25]}};
      negative <= y[25];
    end

    if (rotating) begin
      iteration <= 5'd0;
      x <= 26'($signed(normal_x)) + 26'(negate);
      y <= 26'($signed(normal_y)) + 26'(negate);
      z <= {negate, 23'd0};
    end else if (adding) begin
      iteration <= iteration + 5'd1;
      x <= x + shifted_y + 26'(negative);
      y <= y + shifted_x + 26'(!negative);
      z <= z + step + 24'(negative);
    end
  end

  assign angle = z;

endmodule
