// ---------------------------------------------------------------------------
// btk_mult18.sv: two-stage 18x18 signed Booth multiplier
// ---------------------------------------------------------------------------

module btk_mult18 (
  input  logic               clock,
  input  logic signed [17:0] operand_a,
  input  logic signed [17:0] operand_b,
  input  logic               increment,
  output logic signed [35:0] product
);

  // -------------------------------------------------------------------------
  // Radix-4 Booth digits of operand_b
  // -------------------------------------------------------------------------
  // increment enters as the bit below operand_b, so the product is
  // operand_a * (operand_b + increment).
  logic [18:0] recode;
  logic [8:0]  digit_one;
  logic [8:0]  digit_two;
  logic [8:0]  digit_negative;

  assign recode = {operand_b, increment};

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      digit_one[i]      = recode[2*i+1] ^ recode[2*i];
      digit_two[i]      = (recode[2*i+2] & ~recode[2*i+1] & ~recode[2*i]) | (~recode[2*i+2] & recode[2*i+1] & recode[2*i]);
      digit_negative[i] = recode[2*i+2] & ~(recode[2*i+1] & recode[2*i]);
    end
  end

  // -------------------------------------------------------------------------
  // Partial products
  // -------------------------------------------------------------------------
  logic [18:0] magnitude [9];
  logic [18:0] partial [9];

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      magnitude[i] = ({19{digit_one[i]}} & {operand_a[17], operand_a}) | ({19{digit_two[i]}} & {operand_a, 1'b0});
      partial[i]   = magnitude[i] ^ {19{digit_negative[i]}};
    end
  end

  // Sign extension is folded into constant ones ({~s, s, s} on row 0 and
  // {1, ~s} above), and each negation's +1 sits in the gap of the next row.
  // The top digit's +1 has no gap and makes a tenth row of one bit.
  logic [35:0] row [10];

  always_comb begin
    row[0] = {15'd0, ~partial[0][18], partial[0][18], partial[0][18], partial[0][17:0]};
    for (int i = 1; i < 9; i++) begin
      row[i] = 36'({1'b1, ~partial[i][18], partial[i][17:0], 1'b0, digit_negative[i-1]}) << (2*i - 2);
    end
    row[9] = 36'(digit_negative[8]) << 16;
  end

  // -------------------------------------------------------------------------
  // Carry-save tree, five levels of 3:2 counters
  // -------------------------------------------------------------------------
  logic [35:0] level1_sum [3];
  logic [35:0] level1_carry [3];
  logic [35:0] level2_sum [2];
  logic [35:0] level2_carry [2];
  logic [35:0] level3_sum;
  logic [35:0] level3_carry;
  logic [35:0] level4_sum;
  logic [35:0] level4_carry;
  logic [35:0] tree_sum;
  logic [35:0] tree_carry;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      level1_sum[i]   = row[3*i] ^ row[3*i+1] ^ row[3*i+2];
      level1_carry[i] = ((row[3*i] & row[3*i+1]) | (row[3*i] & row[3*i+2]) | (row[3*i+1] & row[3*i+2])) << 1;
    end
  end

  assign level2_sum[0]   = level1_sum[0] ^ level1_carry[0] ^ level1_sum[1];
  assign level2_carry[0] = ((level1_sum[0] & level1_carry[0]) | (level1_sum[0] & level1_sum[1]) | (level1_carry[0] & level1_sum[1])) << 1;
  assign level2_sum[1]   = level1_carry[1] ^ level1_sum[2] ^ level1_carry[2];
  assign level2_carry[1] = ((level1_carry[1] & level1_sum[2]) | (level1_carry[1] & level1_carry[2]) | (level1_sum[2] & level1_carry[2])) << 1;

  assign level3_sum   = level2_sum[0] ^ level2_carry[0] ^ level2_sum[1];
  assign level3_carry = ((level2_sum[0] & level2_carry[0]) | (level2_sum[0] & level2_sum[1]) | (level2_carry[0] & level2_sum[1])) << 1;

  assign level4_sum   = level3_sum ^ level3_carry ^ level2_carry[1];
  assign level4_carry = ((level3_sum & level3_carry) | (level3_sum & level2_carry[1]) | (level3_carry & level2_carry[1])) << 1;

  assign tree_sum   = level4_sum ^ level4_carry ^ row[9];
  assign tree_carry = ((level4_sum & level4_carry) | (level4_sum & row[9]) | (level4_carry & row[9])) << 1;

  // -------------------------------------------------------------------------
  // Stage registers and final add
  // -------------------------------------------------------------------------
  logic [35:0] stage_sum;
  logic [35:0] stage_carry;

  always_ff @(posedge clock) begin
    stage_sum   <= tree_sum;
    stage_carry <= tree_carry;
    product     <= signed'(stage_sum + stage_carry);
  end

endmodule
