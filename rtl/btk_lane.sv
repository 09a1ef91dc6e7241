// ---------------------------------------------------------------------------
// btk_lane.sv: correlator lane and its accumulator bank
// ---------------------------------------------------------------------------

module btk_lane #(
  parameter int LANE = 0
) (
  input  logic        clock,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        scan_shift,

  // beat bus
  input  logic        beat_valid,
  input  logic [5:0]  beat_index,
  input  logic [31:0] beat_elem_i,
  input  logic [31:0] beat_elem_q,
  input  logic [15:0] beat_ref_i,
  input  logic [15:0] beat_ref_q,
  input  logic        beat_half,
  input  logic        beat_fresh,
  input  logic [3:0]  beat_shift,

  // extractor reads
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data
);

  localparam logic signed [15:0] OVERFLOW_CODE = 16'sh8000;

  // -------------------------------------------------------------------------
  // Sum update with the sticky overflow code
  // -------------------------------------------------------------------------
  function automatic logic signed [15:0] accumulate(input logic signed [15:0] old,
                                                    input logic signed [24:0] product);
    logic signed [25:0] total;
    total = 26'(old) + 26'(product);
    if ((old == OVERFLOW_CODE) || (total < -26'sd32767) || (total > 26'sd32767)) begin
      return OVERFLOW_CODE;
    end
    return total[15:0];
  endfunction

  // -------------------------------------------------------------------------
  // Clock gate
  // -------------------------------------------------------------------------
  logic lane_clock;
  logic gate_enable;
  logic product_valid;
  logic scaled_valid;
  logic write_valid;
  logic forward_valid_1;
  logic forward_valid_2;
  logic read_pending;

  assign gate_enable = reset
                     | beat_valid
                     | product_valid
                     | scaled_valid
                     | write_valid
                     | forward_valid_1
                     | forward_valid_2
                     | read_enable
                     | read_pending;

  btk_clock_gate u_clock_gate (
    .clock       (clock),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clock (lane_clock)
  );

  // -------------------------------------------------------------------------
  // Bank
  // -------------------------------------------------------------------------
  logic        port0_select_n;
  logic        port0_write_n;
  logic [7:0]  port0_address;
  logic [31:0] port0_write_data;
  logic [31:0] port0_read_data;
  logic        port1_select_n;
  logic [7:0]  port1_address;
  logic [31:0] port1_read_data;

  // Both chip selects are held inactive while scan data shifts, so that a
  // shift never writes or reads the bank (design review B1).
  btk_sram_256x32 u_bank (
    .clk0   (lane_clock),
    .csb0   (port0_select_n | scan_shift),
    .web0   (port0_write_n),
    .wmask0 (4'hF),
    .addr0  (port0_address),
    .din0   (port0_write_data),
    .dout0  (port0_read_data),
    .clk1   (lane_clock),
    .csb1   (port1_select_n | scan_shift),
    .addr1  (port1_address),
    .dout1  (port1_read_data)
  );

  // First set of an interval writes without reading
  assign port1_select_n = ~(beat_valid & ~beat_fresh);
  assign port1_address  = {1'b0, beat_half, beat_index};

  // -------------------------------------------------------------------------
  // Booth rows and carry-save compression
  // -------------------------------------------------------------------------
  // Digit of a radix-4 Booth recoding is negative
  function automatic logic booth_negate(input logic [2:0] bits, input logic subtract);
    return ((bits[2] ^ bits[1]) | (bits[1] ^ bits[0])) & (bits[2] ^ subtract);
  endfunction

  // Row of a radix-4 Booth multiply, in place. The two's complement increment
  // of the row below goes into this row's free low bits.
  function automatic logic [24:0] booth_row(input logic [7:0]  sample,
                                            input logic [15:0] reference,
                                            input logic        subtract,
                                            input int          digit);
    logic [8:0]  extended;
    logic [2:0]  bits;
    logic        one;
    logic        two;
    logic [16:0] magnitude;
    logic [16:0] row;
    logic [24:0] placed;

    extended  = {sample, 1'b0};
    bits      = extended[2*digit +: 3];
    one       = bits[1] ^ bits[0];
    two       = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    magnitude = one ? {reference[15], reference} : (two ? {reference, 1'b0} : 17'd0);
    row       = booth_negate(bits, subtract) ? ~magnitude : magnitude;
    placed    = 25'({{8{row[16]}}, row} << (2 * digit));

    if (digit > 0) begin
      placed[2*digit-2] = booth_negate(extended[2*digit-2 +: 3], subtract);
    end
    return placed;
  endfunction

  function automatic logic [49:0] carry_save(input logic [24:0] a,
                                             input logic [24:0] b,
                                             input logic [24:0] c);
    logic [24:0] sum;
    logic [24:0] carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {sum, carry};
  endfunction

  // Sum of two 8x16 products as a carry-save pair, modulo 2^25
  function automatic logic [49:0] product_pair(input logic [7:0]  sample_a,
                                               input logic [15:0] reference_a,
                                               input logic [7:0]  sample_b,
                                               input logic [15:0] reference_b,
                                               input logic        subtract_b);
    logic [24:0] rows [9];
    logic [49:0] level_1 [3];
    logic [49:0] level_2 [2];
    logic [49:0] level_3;
    logic [49:0] level_4;
    logic        top_a;
    logic        top_b;

    for (int digit = 0; digit < 4; digit++) begin
      rows[digit]     = booth_row(sample_a, reference_a, 1'b0, digit);
      rows[digit + 4] = booth_row(sample_b, reference_b, subtract_b, digit);
    end
    // The top rows have no row above for their increments
    top_a   = booth_negate(sample_a[7:5], 1'b0);
    top_b   = booth_negate(sample_b[7:5], subtract_b);
    rows[8] = {17'd0, top_a & top_b, top_a ^ top_b, 6'd0};

    level_1[0] = carry_save(rows[0], rows[1], rows[2]);
    level_1[1] = carry_save(rows[3], rows[4], rows[5]);
    level_1[2] = carry_save(rows[6], rows[7], rows[8]);
    level_2[0] = carry_save(level_1[0][49:25], level_1[0][24:0], level_1[1][49:25]);
    level_2[1] = carry_save(level_1[1][24:0], level_1[2][49:25], level_1[2][24:0]);
    level_3    = carry_save(level_2[0][49:25], level_2[0][24:0], level_2[1][49:25]);
    level_4    = carry_save(level_3[49:25], level_3[24:0], level_2[1][24:0]);
    return level_4;
  endfunction

  // -------------------------------------------------------------------------
  // Products
  // -------------------------------------------------------------------------
  logic [7:0]  sample_i;
  logic [7:0]  sample_q;

  assign sample_i = beat_elem_i[8*LANE +: 8];
  assign sample_q = beat_elem_q[8*LANE +: 8];

  logic [24:0] product_sum_i;
  logic [24:0] product_carry_i;
  logic [24:0] product_sum_q;
  logic [24:0] product_carry_q;
  logic        product_fresh;
  logic [6:0]  product_address;
  logic [3:0]  product_shift;

  always_ff @(posedge lane_clock) begin
    if (reset) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= beat_valid;
    end
  end

  // Both multiplies and the complex add are reduced to carry-save form here,
  // so the carry-propagate add falls in the next stage with the scaling.
  always_ff @(posedge lane_clock) begin
    {product_sum_i, product_carry_i} <= product_pair(sample_i, beat_ref_i, sample_q, beat_ref_q, 1'b0);
    {product_sum_q, product_carry_q} <= product_pair(sample_q, beat_ref_i, sample_i, beat_ref_q, 1'b1);
    product_fresh   <= beat_fresh;
    product_address <= {beat_half, beat_index};
    product_shift   <= beat_shift;
  end

  // -------------------------------------------------------------------------
  // Carry-propagate add and scaling
  // -------------------------------------------------------------------------
  logic signed [24:0] conjugate_i;
  logic signed [24:0] conjugate_q;
  logic signed [24:0] scaled_i;
  logic signed [24:0] scaled_q;
  logic               scaled_fresh;
  logic [6:0]         scaled_address;
  logic [31:0]        stored_sum;

  assign conjugate_i = product_sum_i + product_carry_i;
  assign conjugate_q = product_sum_q + product_carry_q;

  always_ff @(posedge lane_clock) begin
    if (reset) begin
      scaled_valid <= 1'b0;
    end else begin
      scaled_valid <= product_valid;
    end
  end

  always_ff @(posedge lane_clock) begin
    scaled_i       <= conjugate_i >>> product_shift;
    scaled_q       <= conjugate_q >>> product_shift;
    scaled_fresh   <= product_fresh;
    scaled_address <= product_address;
  end

  // Port 1 read data arrives late in the cycle, so it goes straight into a flop
  always_ff @(posedge lane_clock) begin
    stored_sum <= port1_read_data;
  end

  // -------------------------------------------------------------------------
  // Accumulate
  // -------------------------------------------------------------------------
  logic [6:0]  write_address;
  logic [31:0] write_sum;
  logic [6:0]  forward_address_1;
  logic [31:0] forward_sum_1;
  logic [6:0]  forward_address_2;
  logic [31:0] forward_sum_2;
  logic [31:0] old_sum;
  logic [31:0] new_sum;

  // A port 1 read misses the three writes still in flight behind it. An early
  // smp_first can repeat an address that soon, so those sums are forwarded,
  // newest first.
  always_comb begin
    if (scaled_fresh) begin
      old_sum = 32'd0;
    end else if (write_valid && (write_address == scaled_address)) begin
      old_sum = write_sum;
    end else if (forward_valid_1 && (forward_address_1 == scaled_address)) begin
      old_sum = forward_sum_1;
    end else if (forward_valid_2 && (forward_address_2 == scaled_address)) begin
      old_sum = forward_sum_2;
    end else begin
      old_sum = stored_sum;
    end
  end

  assign new_sum[15:0]  = accumulate(old_sum[15:0], scaled_i);
  assign new_sum[31:16] = accumulate(old_sum[31:16], scaled_q);

  always_ff @(posedge lane_clock) begin
    if (reset) begin
      write_valid     <= 1'b0;
      forward_valid_1 <= 1'b0;
      forward_valid_2 <= 1'b0;
    end else begin
      write_valid     <= scaled_valid;
      forward_valid_1 <= write_valid;
      forward_valid_2 <= forward_valid_1;
    end
  end

  always_ff @(posedge lane_clock) begin
    write_address     <= scaled_address;
    write_sum         <= new_sum;
    forward_address_1 <= write_address;
    forward_sum_1     <= write_sum;
    forward_address_2 <= forward_address_1;
    forward_sum_2     <= forward_sum_1;
  end

  // -------------------------------------------------------------------------
  // Port 0 write and extractor read
  // -------------------------------------------------------------------------
  assign port0_select_n   = ~(write_valid | read_enable);
  assign port0_write_n    = ~write_valid;
  assign port0_address    = write_valid ? {1'b0, write_address} : read_address;
  assign port0_write_data = write_sum;

  always_ff @(posedge lane_clock) begin
    if (reset) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_enable;
    end
  end

  always_ff @(posedge lane_clock) begin
    read_data <= port0_read_data;
  end

  // The bubble must have freed port 0 in the read slot
  always_ff @(posedge lane_clock) begin
    if (!reset) begin
      assert (!(write_valid && read_enable));
    end
  end

endmodule
