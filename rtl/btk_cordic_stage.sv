// ---------------------------------------------------------------------------
// btk_cordic_stage.sv: two vectoring CORDIC iterations, registered
// ---------------------------------------------------------------------------

module btk_cordic_stage #(
  parameter int STEP = 0
) (
  input  logic               clock,
  input  logic               reset,
  input  logic               valid_in,
  input  logic signed [20:0] x_in,
  input  logic signed [20:0] y_in,
  input  logic        [15:0] z_in,
  input  logic               overflow_in,
  output logic               valid_out,
  output logic signed [20:0] x_out,
  output logic signed [20:0] y_out,
  output logic        [15:0] z_out,
  output logic               overflow_out
);

  // Arc tangent of 2^-i in turns * 2^16
  function automatic logic [15:0] angle(input int iteration);
    case (iteration)
      0:       return 16'd8192;
      1:       return 16'd4836;
      2:       return 16'd2555;
      3:       return 16'd1297;
      4:       return 16'd651;
      5:       return 16'd326;
      6:       return 16'd163;
      7:       return 16'd81;
      8:       return 16'd41;
      9:       return 16'd20;
      10:      return 16'd10;
      11:      return 16'd5;
      12:      return 16'd3;
      13:      return 16'd1;
      14:      return 16'd1;
      default: return 16'd0;
    endcase
  endfunction

  localparam logic [15:0] ANGLE_FIRST  = angle(STEP);
  localparam logic [15:0] ANGLE_SECOND = angle(STEP + 1);

  // -------------------------------------------------------------------------
  // Iteration STEP
  // -------------------------------------------------------------------------
  logic               rotate_first;
  logic signed [20:0] x_middle;
  logic signed [20:0] y_middle;
  logic        [15:0] z_middle;

  assign rotate_first = ~y_in[20];
  assign x_middle     = rotate_first ? x_in + (y_in >>> STEP) : x_in - (y_in >>> STEP);
  assign y_middle     = rotate_first ? y_in - (x_in >>> STEP) : y_in + (x_in >>> STEP);
  assign z_middle     = rotate_first ? z_in + ANGLE_FIRST : z_in - ANGLE_FIRST;

  // -------------------------------------------------------------------------
  // Iteration STEP + 1
  // -------------------------------------------------------------------------
  logic               rotate_second;
  logic signed [20:0] x_next;
  logic signed [20:0] y_next;
  logic        [15:0] z_next;

  assign rotate_second = ~y_middle[20];
  assign x_next        = rotate_second ? x_middle + (y_middle >>> (STEP + 1)) : x_middle - (y_middle >>> (STEP + 1));
  assign y_next        = rotate_second ? y_middle - (x_middle >>> (STEP + 1)) : y_middle + (x_middle >>> (STEP + 1));
  assign z_next        = rotate_second ? z_middle + ANGLE_SECOND : z_middle - ANGLE_SECOND;

  // -------------------------------------------------------------------------
  // Stage register
  // -------------------------------------------------------------------------
  always_ff @(posedge clock) begin
    if (reset) begin
      valid_out <= 1'b0;
    end else begin
      valid_out <= valid_in;
    end
  end

  always_ff @(posedge clock) begin
    x_out        <= x_next;
    y_out        <= y_next;
    z_out        <= z_next;
    overflow_out <= overflow_in;
  end

endmodule
