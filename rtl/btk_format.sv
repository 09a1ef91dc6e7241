// ---------------------------------------------------------------------------
// btk_format.sv: command formatter with calibration add
// ---------------------------------------------------------------------------

module btk_format #(
  parameter int ENGINES = 2
) (
  input  logic                     clock,
  input  logic                     reset,
  input  logic                     test_enable,

  // engine track buses
  input  logic [ENGINES-1:0]       track_valid,
  input  logic [ENGINES-1:0][7:0]  track_element,
  input  logic [ENGINES-1:0][23:0] track_phase,

  // interval boundary from the sample front end
  input  logic                     boundary,

  // calibration table port 1
  output logic                     cal_read_enable,
  output logic [7:0]               cal_read_address,
  input  logic [15:0]              cal_read_offset,

  // command port
  output logic                     cmd_valid,
  output logic                     cmd_boundary,
  output logic [7:0]               cmd_element,
  output logic [11:0]              cmd_phase
);

  localparam int INDEX_WIDTH = (ENGINES > 1) ? $clog2(ENGINES) : 1;

  // The rounding term 2^11 of the 24-bit sum is bit 3 of its upper 16 bits,
  // and the offset has no bits below bit 8, so only track bits 23:8 are kept.
  localparam logic [15:0] ROUNDING = 16'd8;

  // ===========================================================================
  // Clock gate
  // ===========================================================================

  logic                     gated_clock;
  logic                     enable;

  logic [ENGINES-1:0]       slot_valid;
  logic [ENGINES-1:0][7:0]  slot_element;
  logic [ENGINES-1:0][15:0] slot_track;

  logic                     read_valid;
  logic [7:0]               read_element;
  logic [15:0]              read_track;
  logic [15:0]              issue_track;

  logic                     capture_valid;
  logic [7:0]               capture_element;
  logic [15:0]              capture_track;
  logic [15:0]              capture_offset;

  logic                     boundary_delayed;

  assign enable = reset
               || (|track_valid)
               || (|slot_valid)
               || cal_read_enable
               || read_valid
               || capture_valid
               || cmd_valid
               || boundary
               || boundary_delayed
               || cmd_boundary;

  btk_clock_gate u_gate (
    .clock       (clock),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clock (gated_clock)
  );

  // ===========================================================================
  // Round-robin arbitration
  // ===========================================================================

  // Each engine offers at most one track in 8 cycles, and a track that loses
  // the arbitration waits in its engine's slot and wins in the next cycle,
  // so one slot per engine never overflows.
  logic [ENGINES-1:0]       request;
  logic [ENGINES-1:0][15:0] track_high;
  logic [ENGINES-1:0][7:0]  offer_element;
  logic [ENGINES-1:0][15:0] offer_track;
  logic [ENGINES-1:0]       granted;
  logic                     grant_valid;
  logic [INDEX_WIDTH-1:0]   grant_index;
  logic [INDEX_WIDTH-1:0]   last_grant;

  for (genvar m = 0; m < ENGINES; m++) begin : g_offer
    assign track_high[m]    = track_phase[m][23:8];
    assign request[m]       = slot_valid[m] || track_valid[m];
    assign offer_element[m] = slot_valid[m] ? slot_element[m] : track_element[m];
    assign offer_track[m]   = slot_valid[m] ? slot_track[m] : track_high[m];
  end

  always_comb begin
    grant_valid = 1'b0;
    grant_index = last_grant;
    for (int step = 1; step <= ENGINES; step++) begin
      if (!grant_valid && request[(int'(last_grant) + step) % ENGINES]) begin
        grant_valid = 1'b1;
        grant_index = INDEX_WIDTH'((int'(last_grant) + step) % ENGINES);
      end
    end
  end

  always_comb begin
    for (int m = 0; m < ENGINES; m++) begin
      granted[m] = grant_valid && (int'(grant_index) == m);
    end
  end

  // Waiting slots
  always_ff @(posedge gated_clock) begin
    if (reset) begin
      slot_valid <= '0;
      last_grant <= '0;
    end else begin
      for (int m = 0; m < ENGINES; m++) begin
        if (slot_valid[m] && !granted[m]) begin
          slot_valid[m] <= 1'b1;
        end else begin
          slot_valid[m] <= track_valid[m] && !(granted[m] && !slot_valid[m]);
        end
      end

      if (grant_valid) begin
        last_grant <= grant_index;
      end
    end
  end

  always_ff @(posedge gated_clock) begin
    for (int m = 0; m < ENGINES; m++) begin
      if (!(slot_valid[m] && !granted[m])) begin
        slot_element[m] <= track_element[m];
        slot_track[m]   <= track_high[m];
      end
    end
  end

  // ===========================================================================
  // Calibration read
  // ===========================================================================

  // The address flop drives port 1, the macro captures it at the next edge,
  // and the word is taken at the data pins one edge later.
  always_ff @(posedge gated_clock) begin
    if (reset) begin
      cal_read_enable <= 1'b0;
      read_valid      <= 1'b0;
      capture_valid   <= 1'b0;
    end else begin
      cal_read_enable <= grant_valid;
      read_valid      <= cal_read_enable;
      capture_valid   <= read_valid;
    end
  end

  always_ff @(posedge gated_clock) begin
    cal_read_address <= offer_element[grant_index];
    issue_track      <= offer_track[grant_index];
    read_element     <= cal_read_address;
    read_track       <= issue_track;
    capture_element  <= read_element;
    capture_track    <= read_track;
    capture_offset   <= cal_read_offset;
  end

  // ===========================================================================
  // Calibration add and output
  // ===========================================================================

  logic [11:0] command_next;

  assign command_next = 12'((capture_track + capture_offset + ROUNDING) >> 4);

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= capture_valid;
    end
  end

  always_ff @(posedge gated_clock) begin
    if (capture_valid) begin
      cmd_element <= capture_element;
      cmd_phase   <= command_next;
    end
  end

  // ===========================================================================
  // Boundary
  // ===========================================================================

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      boundary_delayed <= 1'b0;
      cmd_boundary     <= 1'b0;
    end else begin
      boundary_delayed <= boundary;
      cmd_boundary     <= boundary_delayed;
    end
  end

endmodule
