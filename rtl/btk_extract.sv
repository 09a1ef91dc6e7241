// ---------------------------------------------------------------------------
// btk_extract.sv: update pass sequencer and phase extractor
// ---------------------------------------------------------------------------

module btk_extract (
  input  logic        clock,
  input  logic        reset,
  input  logic        test_enable,

  // sample front end
  input  logic        boundary,
  input  logic        open_half,
  output logic        bubble,

  // lane reads
  output logic [3:0]  read_enable,
  output logic [7:0]  read_address,
  input  logic [31:0] read_data_0,
  input  logic [31:0] read_data_1,
  input  logic [31:0] read_data_2,
  input  logic [31:0] read_data_3,

  // engines
  output logic        pass_start,
  output logic        measure_valid_0,
  output logic [7:0]  measure_element_0,
  output logic [15:0] measure_phase_0,
  output logic [16:0] measure_magnitude_0,
  output logic        measure_overflow_0,
  output logic        measure_valid_1,
  output logic [7:0]  measure_element_1,
  output logic [15:0] measure_phase_1,
  output logic [16:0] measure_magnitude_1,
  output logic        measure_overflow_1
);

  // Frame phases, counted from the cycle after the boundary
  localparam logic [2:0]  BUBBLE_PHASE = 3'd0;
  localparam logic [2:0]  ISSUE_PHASE  = 3'd5;
  localparam logic [10:0] START_CYCLE  = 11'd4;
  localparam logic [10:0] LAST_CYCLE   = 11'd1039;

  // -------------------------------------------------------------------------
  // Clock gate
  // -------------------------------------------------------------------------
  logic extract_clock;
  logic running;

  btk_clock_gate u_clock_gate (
    .clock       (clock),
    .enable      (reset | boundary | running),
    .test_enable (test_enable),
    .gated_clock (extract_clock)
  );

  // -------------------------------------------------------------------------
  // Pass sequencer
  // -------------------------------------------------------------------------
  logic [10:0] pass_cycle;
  logic        finished_half;
  logic        reading;
  logic [6:0]  frame;
  logic [2:0]  phase;

  // The pass keeps running for 16 cycles after the last read to drain the
  // pipeline, so every valid flop is 0 when the gate closes.
  always_ff @(posedge extract_clock) begin
    if (reset) begin
      running    <= 1'b0;
      pass_cycle <= 11'd0;
    end else if (boundary) begin
      running    <= 1'b1;
      pass_cycle <= 11'd0;
    end else if (running) begin
      running    <= (pass_cycle != LAST_CYCLE);
      pass_cycle <= pass_cycle + 11'd1;
    end
  end

  always_ff @(posedge extract_clock) begin
    if (boundary) begin
      finished_half <= open_half;
    end
  end

  assign reading = running & ~pass_cycle[10];
  assign frame   = pass_cycle[9:3];
  assign phase   = pass_cycle[2:0];

  // The beat blocked here would be written to port 0 in the read slot
  assign bubble = reading & (phase == BUBBLE_PHASE);

  // -------------------------------------------------------------------------
  // Read issue
  // -------------------------------------------------------------------------
  logic issue;
  logic issue_upper;
  logic pass_start_local;

  assign issue = reading & (phase == ISSUE_PHASE);

  // Frame f reads elements 2f and 2f+1, from lanes 0 and 1 or lanes 2 and 3
  always_ff @(posedge extract_clock) begin
    if (reset) begin
      read_enable <= 4'b0000;
    end else if (issue) begin
      read_enable <= frame[0] ? 4'b1100 : 4'b0011;
    end else begin
      read_enable <= 4'b0000;
    end
  end

  always_ff @(posedge extract_clock) begin
    read_address <= {1'b0, finished_half, frame[6:1]};
    issue_upper  <= frame[0];
  end

  always_ff @(posedge extract_clock) begin
    if (reset) begin
      pass_start_local <= 1'b0;
      pass_start       <= 1'b0;
    end else begin
      pass_start_local <= running & ~boundary & (pass_cycle == START_CYCLE);
      pass_start       <= pass_start_local;
    end
  end

  // -------------------------------------------------------------------------
  // Read data transport
  // -------------------------------------------------------------------------
  logic        macro_valid;
  logic        macro_upper;
  logic        lane_valid;
  logic        lane_upper;
  logic        transport_valid;
  logic        transport_upper;
  logic        hold_valid;
  logic [31:0] transport_data_0;
  logic [31:0] transport_data_1;
  logic [31:0] transport_data_2;
  logic [31:0] transport_data_3;
  logic [31:0] hold_sum;

  always_ff @(posedge extract_clock) begin
    if (reset) begin
      macro_valid     <= 1'b0;
      lane_valid      <= 1'b0;
      transport_valid <= 1'b0;
      hold_valid      <= 1'b0;
    end else begin
      macro_valid     <= |read_enable;
      lane_valid      <= macro_valid;
      transport_valid <= lane_valid;
      hold_valid      <= transport_valid;
    end
  end

  always_ff @(posedge extract_clock) begin
    macro_upper     <= issue_upper;
    lane_upper      <= macro_upper;
    transport_upper <= lane_upper;
  end

  // Lanes 0 and 3 sit up to half the outline away, so every lane's data
  // takes one registered step to keep the four paths alike.
  always_ff @(posedge extract_clock) begin
    transport_data_0 <= read_data_0;
    transport_data_1 <= read_data_1;
    transport_data_2 <= read_data_2;
    transport_data_3 <= read_data_3;
  end

  // -------------------------------------------------------------------------
  // Entry in engine order
  // -------------------------------------------------------------------------
  logic        entry_valid;
  logic [31:0] entry_sum;

  always_ff @(posedge extract_clock) begin
    hold_sum <= transport_upper ? transport_data_3 : transport_data_1;
  end

  assign entry_valid = transport_valid | hold_valid;

  always_comb begin
    if (transport_valid) begin
      entry_sum = transport_upper ? transport_data_2 : transport_data_0;
    end else begin
      entry_sum = hold_sum;
    end
  end

  // -------------------------------------------------------------------------
  // Quadrant stage
  // -------------------------------------------------------------------------
  logic signed [15:0] entry_i;
  logic signed [15:0] entry_q;
  logic               entry_negative;
  logic signed [16:0] folded_i;
  logic signed [16:0] folded_q;

  logic               stage_valid    [9];
  logic signed [20:0] stage_x        [9];
  logic signed [20:0] stage_y        [9];
  logic        [15:0] stage_z        [9];
  logic               stage_overflow [9];

  assign entry_i        = entry_sum[15:0];
  assign entry_q        = entry_sum[31:16];
  assign entry_negative = entry_i[15];

  // Negating -32768 needs the seventeenth bit
  assign folded_i = entry_negative ? -17'(entry_i) : 17'(entry_i);
  assign folded_q = entry_negative ? -17'(entry_q) : 17'(entry_q);

  always_ff @(posedge extract_clock) begin
    if (reset) begin
      stage_valid[0] <= 1'b0;
    end else begin
      stage_valid[0] <= entry_valid;
    end
  end

  // Two guard bits below the sum
  always_ff @(posedge extract_clock) begin
    stage_x[0]        <= {folded_i[16], folded_i[16], folded_i, 2'b00};
    stage_y[0]        <= {folded_q[16], folded_q[16], folded_q, 2'b00};
    stage_z[0]        <= entry_negative ? 16'h8000 : 16'h0000;
    stage_overflow[0] <= (entry_i == 16'sh8000) | (entry_q == 16'sh8000);
  end

  // -------------------------------------------------------------------------
  // Iterations, two a stage
  // -------------------------------------------------------------------------
  for (genvar s = 0; s < 8; s++) begin : g_iteration
    btk_cordic_stage #(
      .STEP (2 * s)
    ) u_stage (
      .clock        (extract_clock),
      .reset        (reset),
      .valid_in     (stage_valid[s]),
      .x_in         (stage_x[s]),
      .y_in         (stage_y[s]),
      .z_in         (stage_z[s]),
      .overflow_in  (stage_overflow[s]),
      .valid_out    (stage_valid[s + 1]),
      .x_out        (stage_x[s + 1]),
      .y_out        (stage_y[s + 1]),
      .z_out        (stage_z[s + 1]),
      .overflow_out (stage_overflow[s + 1])
    );
  end

  // -------------------------------------------------------------------------
  // Output stage
  // -------------------------------------------------------------------------
  logic        output_valid;
  logic [7:0]  output_element;
  logic [15:0] output_phase;
  logic [16:0] output_magnitude;
  logic        output_overflow;
  logic [7:0]  element_count;

  // Sums leave in element order, so a count names them
  always_ff @(posedge extract_clock) begin
    if (reset || boundary) begin
      element_count <= 8'd0;
    end else if (stage_valid[8]) begin
      element_count <= element_count + 8'd1;
    end
  end

  always_ff @(posedge extract_clock) begin
    if (reset) begin
      output_valid <= 1'b0;
    end else begin
      output_valid <= stage_valid[8];
    end
  end

  // Magnitude drops the guard bits and keeps the CORDIC gain
  always_ff @(posedge extract_clock) begin
    output_element   <= element_count;
    output_phase     <= stage_z[8];
    output_magnitude <= stage_x[8][18:2];
    output_overflow  <= stage_overflow[8];
  end

  // -------------------------------------------------------------------------
  // Engine transport
  // -------------------------------------------------------------------------
  always_ff @(posedge extract_clock) begin
    if (reset) begin
      measure_valid_0 <= 1'b0;
      measure_valid_1 <= 1'b0;
    end else begin
      measure_valid_0 <= output_valid & ~output_element[0];
      measure_valid_1 <= output_valid & output_element[0];
    end
  end

  always_ff @(posedge extract_clock) begin
    measure_element_0   <= output_element;
    measure_phase_0     <= output_phase;
    measure_magnitude_0 <= output_magnitude;
    measure_overflow_0  <= output_overflow;
    measure_element_1   <= output_element;
    measure_phase_1     <= output_phase;
    measure_magnitude_1 <= output_magnitude;
    measure_overflow_1  <= output_overflow;
  end

endmodule
