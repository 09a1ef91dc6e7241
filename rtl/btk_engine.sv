// ---------------------------------------------------------------------------
// btk_engine.sv: Kalman phase and rate engine with state bank
// ---------------------------------------------------------------------------

module btk_engine #(
  parameter int ENGINE_INDEX   = 0,
  parameter int MEASURE_OFFSET = 14
) (
  input  logic        clock,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        scan_shift,

  input  logic        pass_start,
  input  logic [7:0]  pass_sets_current,
  input  logic [7:0]  pass_sets_previous,
  input  logic [15:0] pass_q_phase,
  input  logic [15:0] pass_q_rate,
  input  logic [15:0] pass_r,
  input  logic [15:0] pass_p11_init,
  input  logic [16:0] pass_mag_threshold,
  input  logic [9:0]  pass_lead,
  input  logic        pass_fresh,

  input  logic        measure_valid,
  input  logic [7:0]  measure_element,
  input  logic [15:0] measure_phase,
  input  logic [16:0] measure_magnitude,
  input  logic        measure_overflow,

  output logic        track_valid,
  output logic [7:0]  track_element,
  output logic [23:0] track_phase,
  output logic        track_weak,
  output logic        track_overflow
);

  // -------------------------------------------------------------------------
  // Schedule constants
  // -------------------------------------------------------------------------
  // Element j of a pass starts at cycle 8j after the engine's own start and
  // takes its measurement at cycle 8j + MEASURE_STEP. The start or the
  // measurement is delayed so that the arrival meets that step, and engine 1
  // stays exactly one cycle behind engine 0.
  localparam int          MEASURE_STEP  = 14;
  localparam int          START_DELAY   = ((MEASURE_OFFSET > MEASURE_STEP) ? MEASURE_OFFSET - MEASURE_STEP : 0) + ENGINE_INDEX;
  localparam int          MEASURE_DELAY = (MEASURE_OFFSET < MEASURE_STEP) ? MEASURE_STEP - MEASURE_OFFSET : 0;
  localparam logic [10:0] LAST_CYCLE    = 11'd1047;
  localparam logic        ENGINE_BIT    = 1'(ENGINE_INDEX);

  // -------------------------------------------------------------------------
  // Clock gate
  // -------------------------------------------------------------------------
  logic engine_clock;
  logic gate_enable;
  logic start;
  logic start_pending;
  logic running;

  assign gate_enable = reset | pass_start | start_pending | running;

  btk_clock_gate u_gate (
    .clock       (clock),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clock (engine_clock)
  );

  // -------------------------------------------------------------------------
  // Start alignment
  // -------------------------------------------------------------------------
  if (START_DELAY > 0) begin : g_start_delay
    logic [START_DELAY-1:0] start_line;

    always_ff @(posedge engine_clock) begin
      if (reset) begin
        start_line <= '0;
      end else begin
        start_line <= {start_line, pass_start};
      end
    end

    assign start         = start_line[START_DELAY-1];
    assign start_pending = |start_line;
  end else begin : g_start_direct
    assign start         = pass_start;
    assign start_pending = 1'b0;
  end

  // -------------------------------------------------------------------------
  // Pass sequencer
  // -------------------------------------------------------------------------
  // cycle counts from the start cycle, which the idle value 0 already
  // represents, so the start pulse needs no decode of its own. slot is the
  // one-hot copy of cycle[2:0].
  logic [10:0] cycle;
  logic [10:0] next_cycle;
  logic [7:0]  frame;
  logic [7:0]  slot;
  logic [7:0]  next_slot;
  logic        next_running;
  logic        active;
  logic        write_window;

  assign active       = start | running;
  assign frame        = cycle[10:3];
  assign write_window = (frame >= 8'd2) && (frame <= 8'd129);

  always_comb begin
    next_running = running;
    next_cycle   = cycle;
    next_slot    = slot;
    if (start) begin
      next_running = 1'b1;
      next_cycle   = 11'd1;
      next_slot    = 8'd2;
    end else if (running && (cycle == LAST_CYCLE)) begin
      next_running = 1'b0;
      next_cycle   = '0;
      next_slot    = 8'd1;
    end else if (running) begin
      next_cycle   = cycle + 11'd1;
      next_slot    = {slot[6:0], slot[7]};
    end
  end

  // Operand selects are registered per multiplier port, so that no slot
  // flop drives every operand multiplexer.
  logic [7:0] select_a0;
  logic [3:0] select_b0;
  logic [4:0] select_a1;
  logic [4:0] select_b1;

  always_ff @(posedge engine_clock) begin
    if (reset) begin
      running   <= 1'b0;
      cycle     <= '0;
      slot      <= 8'd1;
      select_a0 <= 8'd1;
      select_b0 <= 4'd1;
      select_a1 <= 5'd1;
      select_b1 <= 5'd1;
    end else begin
      running   <= next_running;
      cycle     <= next_cycle;
      slot      <= next_slot;
      select_a0 <= next_slot;
      select_b0 <= {next_slot[5], next_slot[2] | next_slot[3] | next_slot[4] | next_slot[6], next_slot[1] | next_slot[7], next_slot[0]};
      select_a1 <= {next_slot[4:1], next_slot[0] | next_slot[7]};
      select_b1 <= {next_slot[7], next_slot[4:2], next_slot[0] | next_slot[1]};
    end
  end

  // -------------------------------------------------------------------------
  // Pass constants
  // -------------------------------------------------------------------------
  // The pass inputs are captured at the start and the sums formed a cycle
  // later, so no input port reaches an adder or a multiplier operand.
  logic [7:0]  sets_current;
  logic [7:0]  sets_previous;
  logic [15:0] noise_q_phase;
  logic [15:0] noise_q_rate;
  logic [15:0] noise_r;
  logic [9:0]  lead_sets;
  logic [16:0] mag_threshold;
  logic [15:0] p11_initial;
  logic        fresh;
  logic        start_settle;
  logic [8:0]  half_sets;
  logic [15:0] noise_r_floor;
  logic [16:0] noise_r_top;
  logic [16:0] noise_qr;

  always_ff @(posedge engine_clock) begin
    if (start) begin
      sets_current  <= pass_sets_current;
      sets_previous <= pass_sets_previous;
      noise_q_phase <= pass_q_phase;
      noise_q_rate  <= pass_q_rate;
      noise_r       <= pass_r;
      lead_sets     <= pass_lead;
      mag_threshold <= pass_mag_threshold;
      p11_initial   <= pass_p11_init;
      fresh         <= pass_fresh;
    end
  end

  always_ff @(posedge engine_clock) begin
    if (reset) begin
      start_settle <= 1'b0;
    end else begin
      start_settle <= start;
    end
  end

  always_ff @(posedge engine_clock) begin
    if (start_settle) begin
      half_sets     <= {1'b0, sets_current} + {1'b0, sets_previous};
      noise_r_floor <= (noise_r == 16'd0) ? 16'd1 : noise_r;
      noise_r_top   <= 17'd65535 + {1'b0, noise_r};
      noise_qr      <= {1'b0, noise_q_phase} + {1'b0, noise_r};
    end
  end

  // -------------------------------------------------------------------------
  // Measurement alignment
  // -------------------------------------------------------------------------
  logic        measured_valid;
  logic [7:0]  measured_element;
  logic [15:0] measured_phase;
  logic [16:0] measured_magnitude;
  logic        measured_overflow;

  if (MEASURE_DELAY > 0) begin : g_measure_delay
    logic [MEASURE_DELAY-1:0] valid_line;
    logic [7:0]               element_line [MEASURE_DELAY];
    logic [15:0]              phase_line [MEASURE_DELAY];
    logic [16:0]              magnitude_line [MEASURE_DELAY];
    logic [MEASURE_DELAY-1:0] overflow_line;

    always_ff @(posedge engine_clock) begin
      valid_line[0]     <= measure_valid;
      element_line[0]   <= measure_element;
      phase_line[0]     <= measure_phase;
      magnitude_line[0] <= measure_magnitude;
      overflow_line[0]  <= measure_overflow;
      for (int i = 1; i < MEASURE_DELAY; i++) begin
        valid_line[i]     <= valid_line[i-1];
        element_line[i]   <= element_line[i-1];
        phase_line[i]     <= phase_line[i-1];
        magnitude_line[i] <= magnitude_line[i-1];
        overflow_line[i]  <= overflow_line[i-1];
      end
    end

    assign measured_valid     = valid_line[MEASURE_DELAY-1];
    assign measured_element   = element_line[MEASURE_DELAY-1];
    assign measured_phase     = phase_line[MEASURE_DELAY-1];
    assign measured_magnitude = magnitude_line[MEASURE_DELAY-1];
    assign measured_overflow  = overflow_line[MEASURE_DELAY-1];
  end else begin : g_measure_direct
    assign measured_valid     = measure_valid;
    assign measured_element   = measure_element;
    assign measured_phase     = measure_phase;
    assign measured_magnitude = measure_magnitude;
    assign measured_overflow  = measure_overflow;
  end

  // The extractor's frame must line up with the engine's own schedule.
  always_ff @(posedge engine_clock) begin
    if (!reset && running && slot[6] && (frame >= 8'd1) && (frame <= 8'd128)) begin
      assert (measured_valid && (measured_element == {7'(frame - 8'd1), ENGINE_BIT}));
    end
  end

  // -------------------------------------------------------------------------
  // State bank
  // -------------------------------------------------------------------------
  logic        bank_write_n;
  logic [8:0]  bank_address;
  logic [31:0] bank_write_data;
  logic [31:0] bank_dout;
  logic [31:0] bank_read;

  logic [23:0] theta_new;
  logic [17:0] omega_new;
  logic [15:0] p00_new;
  logic [15:0] p01_new;
  logic [15:0] p11_new;

  // Chip select stays low in function mode, so the port reads word 3 of
  // element 0 whenever it has nothing else to do. That is the first read of
  // a pass, which can then be taken on the edge right after pass_start. It
  // is held inactive while scan data shifts (design review B1). Port 1 is
  // unused: its clock is tied low and its chip select inactive (B2).
  btk_sram_512x32 u_bank (
    .clk0   (engine_clock),
    .csb0   (scan_shift),
    .web0   (bank_write_n),
    .wmask0 (4'hF),
    .addr0  (bank_address),
    .din0   (bank_write_data),
    .dout0  (bank_dout),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

  // Read data is valid only after the macro's falling edge, so it goes
  // straight into a flop with no logic ahead of it.
  always_ff @(posedge engine_clock) begin
    bank_read <= bank_dout;
  end

  // Port schedule, one access per cycle for the next edge but one
  logic        next_write_n;
  logic [8:0]  next_address;
  logic [31:0] next_write_data;
  logic [7:0]  read_element;
  logic [6:0]  write_element;
  logic        read_window;

  assign read_element  = slot[7] ? frame + 8'd1 : frame;
  assign write_element = 7'(frame - 8'd2);
  assign read_window   = ~read_element[7];

  always_comb begin
    next_write_n    = 1'b1;
    next_address    = {7'd0, 2'd3};
    next_write_data = {8'd0, theta_new};
    if (active) begin
      if (read_window && slot[7]) begin
        next_address = {read_element[6:0], 2'd3};
      end
      if (read_window && slot[0]) begin
        next_address = {read_element[6:0], 2'd2};
      end
      if (read_window && slot[1]) begin
        next_address = {read_element[6:0], 2'd1};
      end
      if (read_window && slot[2]) begin
        next_address = {read_element[6:0], 2'd0};
      end
      if (write_window && slot[3]) begin
        next_write_n    = 1'b0;
        next_address    = {write_element, 2'd0};
        next_write_data = {8'd0, theta_new};
      end
      if (write_window && slot[4]) begin
        next_write_n    = 1'b0;
        next_address    = {write_element, 2'd1};
        next_write_data = {14'd0, omega_new};
      end
      if (write_window && slot[5]) begin
        next_write_n    = 1'b0;
        next_address    = {write_element, 2'd2};
        next_write_data = {p01_new, p00_new};
      end
      if (write_window && slot[6]) begin
        next_write_n    = 1'b0;
        next_address    = {write_element, 2'd3};
        next_write_data = {16'd0, p11_new};
      end
    end
  end

  always_ff @(posedge engine_clock) begin
    if (reset) begin
      bank_write_n <= 1'b1;
      bank_address <= {7'd0, 2'd3};
    end else begin
      bank_write_n <= next_write_n;
      bank_address <= next_address;
    end
  end

  always_ff @(posedge engine_clock) begin
    bank_write_data <= next_write_data;
  end

  // -------------------------------------------------------------------------
  // Multipliers
  // -------------------------------------------------------------------------
  logic signed [17:0] operand_a [2];
  logic signed [17:0] operand_b [2];
  logic               increment [2];
  logic signed [35:0] product [2];

  btk_mult18 u_multiplier0 (
    .clock     (engine_clock),
    .operand_a (operand_a[0]),
    .operand_b (operand_b[0]),
    .increment (increment[0]),
    .product   (product[0])
  );

  btk_mult18 u_multiplier1 (
    .clock     (engine_clock),
    .operand_a (operand_a[1]),
    .operand_b (operand_b[1]),
    .increment (increment[1]),
    .product   (product[1])
  );

  // -------------------------------------------------------------------------
  // Element datapath, by cycle of the element
  // -------------------------------------------------------------------------
  // Element j's cycle c falls in slot c mod 8 of frame j + c / 8. Values that
  // live longer than one frame move down a chain of copies in their slot.
  logic [15:0] p11_predicted [3];
  logic [16:0] p11_sum;
  logic [15:0] p01_read;
  logic [16:0] p00_base;
  logic [16:0] variance_base;
  logic [15:0] p01_predicted [2];
  logic [21:0] p01_sum;
  logic [15:0] rate_step;
  logic [17:0] omega_read [2];
  logic [23:0] theta_read;
  logic [21:0] p00_partial;
  logic [16:0] variance_partial;
  logic [22:0] p00_sum;
  logic [16:0] variance_sum;
  logic [15:0] p00_predicted [2];
  logic [16:0] variance;
  logic [4:0]  variance_msb;
  logic [16:0] divisor;
  logic [16:0] seed;
  logic [4:0]  gain_shift;
  logic [16:0] normalized;
  logic [16:0] reciprocal_seed;
  logic [23:0] theta_predicted [2];
  logic [16:0] reciprocal_hold;
  logic [35:0] phase_gain_full;
  logic [35:0] rate_gain_full;
  logic [15:0] phase_gain;
  logic [17:0] rate_gain;
  logic [23:0] innovation_full;
  logic [17:0] innovation;
  logic [15:0] update_phase;
  logic [16:0] update_magnitude;
  logic        update_weak;
  logic        update_overflow;
  logic [23:0] omega_sum;
  logic [20:0] p01_update_sum;
  logic [18:0] p11_update_sum;

  // cycle 2: P11 read, A = D2*P11 issued on multiplier 0
  assign p11_sum = {1'b0, bank_read[15:0]} + {1'b0, noise_q_rate};

  always_ff @(posedge engine_clock) begin
    if (slot[2]) begin
      p11_predicted[0] <= p11_sum[16] ? 16'hFFFF : p11_sum[15:0];
      p11_predicted[1] <= p11_predicted[0];
      p11_predicted[2] <= p11_predicted[1];
    end
  end

  // cycle 3: P01 and P00 read, C = D2*P01 issued on multiplier 0
  always_ff @(posedge engine_clock) begin
    if (slot[3]) begin
      p01_read      <= bank_read[31:16];
      p00_base      <= {1'b0, bank_read[15:0]} + {1'b0, noise_q_phase};
      variance_base <= {1'b0, bank_read[15:0]} + noise_qr;
    end
  end

  // cycle 4: A back, Pp01 and X, B = D2*X issued on multiplier 0, omega read
  assign p01_sum   = {{6{p01_read[15]}}, p01_read} + {2'b0, product[0][24:5]};
  assign rate_step = (|product[0][35:21]) ? 16'hFFFF : product[0][20:5];

  always_ff @(posedge engine_clock) begin
    if (slot[4]) begin
      if (!p01_sum[21] && (|p01_sum[20:15])) begin
        p01_predicted[0] <= 16'h7FFF;
      end else begin
        p01_predicted[0] <= p01_sum[15:0];
      end
      p01_predicted[1] <= p01_predicted[0];
      omega_read[0]    <= bank_read[17:0];
      omega_read[1]    <= omega_read[0];
    end
  end

  // cycle 5: C back, theta read
  always_ff @(posedge engine_clock) begin
    if (slot[5]) begin
      p00_partial      <= {5'd0, p00_base} + product[0][25:4];
      variance_partial <= variance_base + product[0][20:4];
      theta_read       <= bank_read[23:0];
    end
  end

  // cycle 6: B back, Pp00 and S = Pp00 + r, D2*omega issued on multiplier 0
  assign p00_sum      = {p00_partial[21], p00_partial} + {3'd0, product[0][24:5]};
  assign variance_sum = variance_partial + product[0][21:5];

  always_ff @(posedge engine_clock) begin
    if (slot[6]) begin
      if (p00_sum[22] || (p00_sum == 23'd0)) begin
        p00_predicted[0] <= 16'd0;
        variance         <= {1'b0, noise_r_floor};
      end else if (|p00_sum[21:16]) begin
        p00_predicted[0] <= 16'hFFFF;
        variance         <= noise_r_top;
      end else begin
        p00_predicted[0] <= p00_sum[15:0];
        variance         <= variance_sum;
      end
      p00_predicted[1] <= p00_predicted[0];
    end
  end

  // cycle 7: normalize S and look up the seed
  always_comb begin
    variance_msb = 5'd0;
    for (int position = 1; position < 17; position++) begin
      if (variance[position]) begin
        variance_msb = 5'(position);
      end
    end
  end

  assign divisor = variance << (5'd16 - variance_msb);

  btk_recip_seed u_seed (
    .index (divisor[15:10]),
    .seed  (seed)
  );

  always_ff @(posedge engine_clock) begin
    if (slot[7]) begin
      gain_shift      <= variance_msb;
      normalized      <= divisor;
      reciprocal_seed <= seed;
    end
  end

  // cycle 8: thp back, y = m*x0 issued on multiplier 0
  always_ff @(posedge engine_clock) begin
    if (slot[0]) begin
      theta_predicted[0] <= theta_read + product[0][25:2];
      theta_predicted[1] <= theta_predicted[0];
    end
  end

  // cycle 10: y back, x1 = x0*(2^17 - y) issued on multiplier 1 as x0*(~y + 1)
  // cycle 12: x1 back, K0 raw issued on multiplier 1, x1 held
  // cycle 13: K1 raw issued on multiplier 0
  always_ff @(posedge engine_clock) begin
    if (slot[4]) begin
      reciprocal_hold <= product[1][32:16];
    end
  end

  // cycle 14: K0 back and the measurement
  assign phase_gain_full = product[1] >>> gain_shift;
  assign innovation_full = {measured_phase, 8'd0} - theta_predicted[0];

  always_ff @(posedge engine_clock) begin
    if (slot[6]) begin
      phase_gain       <= (|phase_gain_full[35:16]) ? 16'hFFFF : phase_gain_full[15:0];
      innovation       <= innovation_full[23:6];
      update_phase     <= measured_phase;
      update_magnitude <= measured_magnitude;
      update_overflow  <= measured_overflow;
    end
  end

  // cycle 15: K1 back, magnitude compare, K0*Pp00 and K0*nu issued
  // cycle 16: K1*nu issued on multiplier 1
  assign rate_gain_full = product[0] >>> gain_shift;

  always_ff @(posedge engine_clock) begin
    if (slot[7]) begin
      update_weak <= update_overflow | (update_magnitude < mag_threshold);
      if (rate_gain_full[35:17] != {19{rate_gain_full[35]}}) begin
        rate_gain <= {rate_gain_full[35], {17{~rate_gain_full[35]}}};
      end else begin
        rate_gain <= rate_gain_full[17:0];
      end
    end
  end

  // cycle 17: K0*nu and K0*Pp00 back, theta and P00 chosen, P01u and P11u issued
  always_ff @(posedge engine_clock) begin
    if (slot[1]) begin
      if (fresh) begin
        theta_new <= {update_phase, 8'd0};
        p00_new   <= noise_r;
      end else if (update_weak) begin
        theta_new <= theta_predicted[1];
        p00_new   <= p00_predicted[1];
      end else begin
        theta_new <= theta_predicted[1] + product[1][33:10];
        p00_new   <= p00_predicted[1] - product[0][31:16];
      end
    end
  end

  // cycle 18: K1*nu back, omega chosen
  assign omega_sum = {{6{omega_read[1][17]}}, omega_read[1]} + {product[1][35], product[1][35:13]};

  always_ff @(posedge engine_clock) begin
    if (slot[2]) begin
      if (fresh) begin
        omega_new <= 18'd0;
      end else if (update_weak) begin
        omega_new <= omega_read[1];
      end else if (omega_sum[23:17] != {7{omega_sum[23]}}) begin
        omega_new <= {omega_sum[23], {17{~omega_sum[23]}}};
      end else begin
        omega_new <= omega_sum[17:0];
      end
    end
  end

  // cycle 19: K0*Pp01 and K1*Pp01 back, P01 and P11 chosen, lead issued on multiplier 1
  assign p01_update_sum = {{5{p01_predicted[1][15]}}, p01_predicted[1]} - {product[0][35], product[0][35:16]};
  assign p11_update_sum = {3'd0, p11_predicted[2]} - product[1][34:16];

  always_ff @(posedge engine_clock) begin
    if (slot[3]) begin
      if (fresh) begin
        p01_new <= 16'd0;
        p11_new <= p11_initial;
      end else if (update_weak) begin
        p01_new <= p01_predicted[1];
        p11_new <= p11_predicted[2];
      end else begin
        if (p01_update_sum[20:15] != {6{p01_update_sum[20]}}) begin
          p01_new <= {p01_update_sum[20], {15{~p01_update_sum[20]}}};
        end else begin
          p01_new <= p01_update_sum[15:0];
        end
        if (p11_update_sum[18]) begin
          p11_new <= 16'd0;
        end else if (|p11_update_sum[17:16]) begin
          p11_new <= 16'hFFFF;
        end else begin
          p11_new <= p11_update_sum[15:0];
        end
      end
    end
  end

  // cycle 21: lead back, track out
  always_ff @(posedge engine_clock) begin
    if (reset) begin
      track_valid <= 1'b0;
    end else begin
      track_valid <= running && write_window && slot[5];
    end
  end

  // The engine's own element bit is a constant, not a register
  logic [6:0] track_slot;
  assign track_element = {track_slot, ENGINE_BIT};

  always_ff @(posedge engine_clock) begin
    if (slot[5]) begin
      track_slot     <= write_element;
      track_phase    <= theta_new + product[1][24:1];
      track_weak     <= update_weak;
      track_overflow <= update_overflow;
    end
  end

  // -------------------------------------------------------------------------
  // Operand selection, bound by the left-edge method
  // -------------------------------------------------------------------------
  // Multiplier 0 issues y, P01u, A, C, B, K1, thp and P00u in slots 0 to 7.
  // Multiplier 1 issues K1*nu, P11u, x1, lead, K0 and K0*nu in slots 0 to 4
  // and 7, and idles in slots 5 and 6.
  always_comb begin
    operand_a[0] = ({18{select_a0[0]}} & {1'b0, normalized})
                 | ({18{select_a0[1]}} & {{2{p01_predicted[1][15]}}, p01_predicted[1]})
                 | ({18{select_a0[2]}} & {2'b0, bank_read[15:0]})
                 | ({18{select_a0[3]}} & {{2{bank_read[31]}}, bank_read[31:16]})
                 | ({18{select_a0[4]}} & {2'b0, rate_step})
                 | ({18{select_a0[5]}} & {1'b0, reciprocal_hold})
                 | ({18{select_a0[6]}} & omega_read[0])
                 | ({18{select_a0[7]}} & {2'b0, p00_predicted[1]});
    operand_b[0] = ({18{select_b0[0]}} & {1'b0, reciprocal_seed})
                 | ({18{select_b0[1]}} & {2'b0, phase_gain})
                 | ({18{select_b0[2]}} & {9'd0, half_sets})
                 | ({18{select_b0[3]}} & {{2{p01_predicted[1][15]}}, p01_predicted[1]});
    increment[0] = 1'b0;
  end

  always_comb begin
    operand_a[1] = ({18{select_a1[0]}} & innovation)
                 | ({18{select_a1[1]}} & {{2{p01_predicted[1][15]}}, p01_predicted[1]})
                 | ({18{select_a1[2]}} & {1'b0, reciprocal_seed})
                 | ({18{select_a1[3]}} & omega_new)
                 | ({18{select_a1[4]}} & {1'b0, product[1][32:16]});
    operand_b[1] = ({18{select_b1[0]}} & rate_gain)
                 | ({18{select_b1[1]}} & {1'b0, ~product[0][32:16]})
                 | ({18{select_b1[2]}} & {8'd0, lead_sets})
                 | ({18{select_b1[3]}} & {2'b0, p00_predicted[0]})
                 | ({18{select_b1[4]}} & {2'b0, phase_gain});
    increment[1] = select_b1[1];
  end

endmodule
