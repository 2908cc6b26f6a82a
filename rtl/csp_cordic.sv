// Iterative vectoring CORDIC: angle of a 40-bit vector in 2^-24 turns.
// A start pulse samples which shifts bring both components into 23 bits, the
// next three cycles pick the smallest, normalise and pre-rotate into the right
// half plane, and 24 iterations follow, one per cycle. The angle is valid with
// done, 28 cycles after start; vec_x and vec_y must hold for the first three.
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
  logic [4:0]  shift;
  logic [4:0]  iteration;
  logic [25:0] x;
  logic [25:0] y;
  logic [23:0] z;
  logic [23:0] step;
  logic [23:0] next_step;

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

  assign scaled_x = 23'($signed(vec_x) >>> shift);
  assign scaled_y = 23'($signed(vec_y) >>> shift);

  // One micro-rotation
  logic [25:0] shifted_x;
  logic [25:0] shifted_y;

  assign shifted_x = $signed(x) >>> iteration;
  assign shifted_y = $signed(y) >>> iteration;

  // The step of the next iteration is looked up a cycle ahead
  logic [4:0] next_iteration;

  assign next_iteration = iterating ? iteration + 5'd1 : 5'd0;

  csp_cordic_rom u_rom (
    .index (next_iteration),
    .angle (next_step)
  );

  // Registered copies of the phase drive the wide datapath selects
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
          if (iteration == 5'd23) begin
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
      done <= 1'b0;
    end else begin
      phase <= phase_next;
      normalising <= (phase_next == NORMALISE);
      rotating <= (phase_next == ROTATE);
      iterating <= (phase_next == ITERATE);
      done <= (phase == ITERATE) && (phase_next == IDLE);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      for (int n = 0; n < 17; n++) begin
        fitting[n] <= fits(vec_x, n) && fits(vec_y, n);
      end
    end

    if (phase == SELECT) begin
      shift <= smallest;
    end

    step <= next_step;

    if (normalising) begin
      normal_x <= scaled_x;
      normal_y <= scaled_y;
    end

    if (rotating) begin
      iteration <= 5'd0;
      if (normal_x[22]) begin
        x <= -26'($signed(normal_x));
        y <= -26'($signed(normal_y));
        z <= 24'h800000;
      end else begin
        x <= 26'($signed(normal_x));
        y <= 26'($signed(normal_y));
        z <= 24'h000000;
      end
    end else if (iterating) begin
      iteration <= iteration + 5'd1;
      if (!y[25]) begin
        x <= x + shifted_y;
        y <= y - shifted_x;
        z <= z + step;
      end else begin
        x <= x - shifted_y;
        y <= y + shifted_x;
        z <= z - step;
      end
    end
  end

  assign angle = z;

endmodule
