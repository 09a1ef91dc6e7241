// ---------------------------------------------------------------------------
// miter_engine.sv: Kalman engine against its mutant
// ---------------------------------------------------------------------------

module miter_engine #(
  parameter int ENGINE_INDEX = 0
) (
  input logic        clock,
  input logic        reset,
  input logic        test_enable,
  input logic        scan_shift,

  input logic        pass_start,
  input logic [7:0]  pass_sets_current,
  input logic [7:0]  pass_sets_previous,
  input logic [15:0] pass_q_phase,
  input logic [15:0] pass_q_rate,
  input logic [15:0] pass_r,
  input logic [15:0] pass_p11_init,
  input logic [16:0] pass_mag_threshold,
  input logic [9:0]  pass_lead,
  input logic        pass_fresh,

  input logic        measure_valid,
  input logic [7:0]  measure_element,
  input logic [15:0] measure_phase,
  input logic [16:0] measure_magnitude,
  input logic        measure_overflow
);

  localparam int MEASURE_OFFSET = 14;

  // Function mode
  always_comb begin
    assume (!test_enable && !scan_shift);
  end

  // ===========================================================================
  // Both copies
  // ===========================================================================

  typedef struct packed {
    logic        track_valid;
    logic [7:0]  track_element;
    logic [23:0] track_phase;
    logic        track_weak;
    logic        track_overflow;
  } engine_outputs_t;

  // Bank pins and the engine's clock gate enable
  typedef struct packed {
    logic        csb0;
    logic        web0;
    logic [3:0]  wmask0;
    logic [8:0]  addr0;
    logic [31:0] din0;
    logic        csb1;
    logic        gate_enable;
  } engine_inner_t;

  engine_outputs_t gold;
  engine_outputs_t mutant;
  engine_inner_t   gold_inner;
  engine_inner_t   mutant_inner;

  btk_engine #(
    .ENGINE_INDEX   (ENGINE_INDEX),
    .MEASURE_OFFSET (MEASURE_OFFSET)
  ) u_gold (
    .clock              (clock),
    .reset              (reset),
    .test_enable        (test_enable),
    .scan_shift         (scan_shift),
    .pass_start         (pass_start),
    .pass_sets_current  (pass_sets_current),
    .pass_sets_previous (pass_sets_previous),
    .pass_q_phase       (pass_q_phase),
    .pass_q_rate        (pass_q_rate),
    .pass_r             (pass_r),
    .pass_p11_init      (pass_p11_init),
    .pass_mag_threshold (pass_mag_threshold),
    .pass_lead          (pass_lead),
    .pass_fresh         (pass_fresh),
    .measure_valid      (measure_valid),
    .measure_element    (measure_element),
    .measure_phase      (measure_phase),
    .measure_magnitude  (measure_magnitude),
    .measure_overflow   (measure_overflow),
    .track_valid        (gold.track_valid),
    .track_element      (gold.track_element),
    .track_phase        (gold.track_phase),
    .track_weak         (gold.track_weak),
    .track_overflow     (gold.track_overflow)
  );

  btk_engine_mutant #(
    .ENGINE_INDEX   (ENGINE_INDEX),
    .MEASURE_OFFSET (MEASURE_OFFSET)
  ) u_mutant (
    .clock              (clock),
    .reset              (reset),
    .test_enable        (test_enable),
    .scan_shift         (scan_shift),
    .pass_start         (pass_start),
    .pass_sets_current  (pass_sets_current),
    .pass_sets_previous (pass_sets_previous),
    .pass_q_phase       (pass_q_phase),
    .pass_q_rate        (pass_q_rate),
    .pass_r             (pass_r),
    .pass_p11_init      (pass_p11_init),
    .pass_mag_threshold (pass_mag_threshold),
    .pass_lead          (pass_lead),
    .pass_fresh         (pass_fresh),
    .measure_valid      (measure_valid),
    .measure_element    (measure_element),
    .measure_phase      (measure_phase),
    .measure_magnitude  (measure_magnitude),
    .measure_overflow   (measure_overflow),
    .track_valid        (mutant.track_valid),
    .track_element      (mutant.track_element),
    .track_phase        (mutant.track_phase),
    .track_weak         (mutant.track_weak),
    .track_overflow     (mutant.track_overflow)
  );

  assign gold_inner = {u_gold.u_bank.u_sram.csb0, u_gold.u_bank.u_sram.web0, u_gold.u_bank.u_sram.wmask0,
                       u_gold.u_bank.u_sram.addr0, u_gold.u_bank.u_sram.din0, u_gold.u_bank.u_sram.csb1,
                       u_gold.gate_enable};
  assign mutant_inner = {u_mutant.u_bank.u_sram.csb0, u_mutant.u_bank.u_sram.web0, u_mutant.u_bank.u_sram.wmask0,
                         u_mutant.u_bank.u_sram.addr0, u_mutant.u_bank.u_sram.din0, u_mutant.u_bank.u_sram.csb1,
                         u_mutant.gate_enable};

  // ===========================================================================
  // Reader of the mutated register
  // ===========================================================================

`ifdef READER_91
  // noise_qr is read by variance_base alone. Its copies must agree with the
  // sequencer and pass constants that decide when it loads.
  always_comb begin
    assert (u_mutant.running == u_gold.running);
    assert (u_mutant.cycle == u_gold.cycle);
    assert (u_mutant.slot == u_gold.slot);
    assert (u_mutant.start_settle == u_gold.start_settle);
    assert (u_mutant.noise_q_phase == u_gold.noise_q_phase);
    assert (u_mutant.noise_r == u_gold.noise_r);
    assert (u_mutant.bank_read == u_gold.bank_read);
    assert (u_mutant.variance_base == u_gold.variance_base);
  end

  if (ENGINE_INDEX > 0) begin : g_start_line
    always_comb begin
      assert (u_mutant.g_start_delay.start_line == u_gold.g_start_delay.start_line);
    end
  end
`elsif READER_93
  // gain_shift is read by the two gain shifts alone. The mutant loads the
  // msb of the variance in every cycle, and the RTL copy must already hold
  // that value in every slot but 7.
  always_comb begin
    if (u_gold.running) begin
      assert (u_gold.slot == 8'd1 << u_gold.cycle[2:0]);
    end else begin
      assert (u_gold.slot[7:1] == 7'd0);
    end
    if (!u_gold.slot[7]) begin
      assert (u_gold.gain_shift == u_gold.variance_msb);
    end
  end

  // Passes never overlap while sets keep their 80-cycle spacing, because an
  // interval of at least 16 sets outlasts a pass.
  always_comb begin
    assume (!(pass_start && u_gold.running));
  end

  // Not an interface rule. A reset taking effect in slot 6 loads the
  // variance and stops the pass before the slot 7 load of gain_shift.
`ifndef ANY_RESET
  always_comb begin
    assume (!(reset && u_gold.slot[6]));
  end
`endif
`elsif CUT_93
  // The proof script feeds the mutant's gain shifts from the RTL copy, so
  // the variance behind the mutant's own gain_shift must agree too.
  always_comb begin
    assert (u_mutant.variance == u_gold.variance);
    assert (gold == mutant);
    assert (gold_inner == mutant_inner);
  end
`else

  // ===========================================================================
  // Equal outputs
  // ===========================================================================

  always_comb begin
    assert (gold == mutant);
    assert (gold_inner == mutant_inner);
  end
`endif

endmodule
