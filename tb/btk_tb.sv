// ---------------------------------------------------------------------------
// btk_tb.sv: self-checking top-level testbench
// ---------------------------------------------------------------------------
module btk_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_OPS = 8192;
  localparam int MAX_PASSES = 48;
  localparam int ELEMENTS = 256;
  localparam int RESET_ACTS = 4;
  localparam int RESET_RELEASE = 4;
  localparam int BOUNDARY_DELAY = 2;
  localparam int COMMAND_OFFSET = 33;
  localparam int BUBBLE_OFFSET = 2;
  localparam int FRAMES = 128;
  localparam int DRAIN_CYCLES = 4000;

  // Extractor read of element 0 of a pass, in edges after the boundary edge
  localparam int READ_OFFSET = 8;

  localparam int UPDATE_LIMIT = 1264;
  localparam int SET_LIMIT = 80;
  localparam int LATENCY_LIMIT = 32;

  localparam logic [7:0] OP_CONFIG = 8'h01;
  localparam logic [7:0] OP_SET = 8'h02;
  localparam logic [7:0] OP_ELEMENT = 8'h03;
  localparam logic [7:0] OP_REGISTER = 8'h04;
  localparam logic [7:0] OP_CAL_LOAD = 8'h05;
  localparam logic [7:0] OP_WAIT = 8'h06;
  localparam logic [7:0] OP_SYNC = 8'h07;
  localparam logic [7:0] OP_DRAIN = 8'h08;
  localparam logic [7:0] OP_RESET = 8'h09;
  localparam logic [7:0] OP_WAIT_RESET = 8'h0A;
  localparam logic [7:0] OP_TEST_MODE = 8'h0C;
  localparam logic [7:0] OP_END = 8'h0F;

  localparam logic [7:0] ACCESS_WRITE = 8'h01;
  localparam logic [7:0] ACCESS_CONCURRENT = 8'h02;
  localparam logic [7:0] ACCESS_NOWAIT = 8'h04;
  localparam logic [7:0] ACCESS_UNCHECKED = 8'h20;
  localparam logic [7:0] ACCESS_IN_RESET = 8'h40;

  localparam logic [7:0] RESET_TRK = 8'h01;
  localparam logic [7:0] RESET_CFG = 8'h02;
  localparam logic [7:0] RESET_CONCURRENT = 8'h04;
  localparam logic [7:0] RESET_NOWAIT = 8'h08;
  localparam logic [7:0] RESET_AT_ACCESS = 8'h10;

  localparam logic [3:0] PASS_MAY_CUT = 4'h1;
  localparam logic [3:0] PASS_MEASURE = 4'h2;
  localparam logic [3:0] COMMAND_ALTERNATE = 4'h1;

  // ---------------------------------------------------------------------------
  // Pins
  // ---------------------------------------------------------------------------
  logic        clk_trk = 1'b0;
  logic        rst_trk_n = 1'b0;
  logic        smp_valid;
  logic        smp_first;
  logic        smp_ready;
  logic [31:0] smp_elem_i;
  logic [31:0] smp_elem_q;
  logic [15:0] smp_ref_i;
  logic [15:0] smp_ref_q;
  logic        cmd_valid;
  logic        cmd_boundary;
  logic [7:0]  cmd_element;
  logic [11:0] cmd_phase;
  logic        clk_cfg = 1'b0;
  logic        rst_cfg_n = 1'b0;
  logic        cfg_req;
  logic        cfg_write;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic [7:0]  scan_out;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;

  btk dut (
    .clk_trk      (clk_trk),
    .rst_trk_n    (rst_trk_n),
    .smp_valid    (smp_valid),
    .smp_first    (smp_first),
    .smp_ready    (smp_ready),
    .smp_elem_i   (smp_elem_i),
    .smp_elem_q   (smp_elem_q),
    .smp_ref_i    (smp_ref_i),
    .smp_ref_q    (smp_ref_q),
    .cmd_valid    (cmd_valid),
    .cmd_boundary (cmd_boundary),
    .cmd_element  (cmd_element),
    .cmd_phase    (cmd_phase),
    .clk_cfg      (clk_cfg),
    .rst_cfg_n    (rst_cfg_n),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (8'h00),
    .scan_out     (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Drivers
  // ---------------------------------------------------------------------------
  longint cycle = 0;
  int     boundaries;
  longint boundary_cycle;
  int     set_cycles;
  int     stream_errors;
  int     host_errors;
  logic   scan_hold = 1'b0;

  btk_tb_stream u_stream (
    .clock          (clk_trk),
    .cycle          (cycle),
    .smp_ready      (smp_ready),
    .smp_valid      (smp_valid),
    .smp_first      (smp_first),
    .smp_elem_i     (smp_elem_i),
    .smp_elem_q     (smp_elem_q),
    .smp_ref_i      (smp_ref_i),
    .smp_ref_q      (smp_ref_q),
    .boundaries     (boundaries),
    .boundary_cycle (boundary_cycle),
    .set_cycles     (set_cycles),
    .errors         (stream_errors)
  );

  btk_tb_host u_host (
    .clock          (clk_cfg),
    .rst_cfg_n      (rst_cfg_n),
    .rst_trk_n      (rst_trk_n),
    .trk_cycle      (cycle),
    .boundaries     (boundaries),
    .boundary_cycle (boundary_cycle),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .hold           (scan_hold),
    .errors         (host_errors)
  );

  // ---------------------------------------------------------------------------
  // Run data
  // ---------------------------------------------------------------------------
  string        test;
  string        folder;
  real          trk_period = 12.0;
  real          cfg_period = 40.0;
  real          cfg_phase = 3.0;
  longint       watchdog = 100000;
  int           scan_cycles = 1000;
  int           passes;
  int           errors = 0;
  int           pushed = 0;
  logic         verbose = 1'b0;

  logic [127:0] ops [0:MAX_OPS-1];
  logic [3:0]   pass_flags [0:MAX_PASSES-1];
  logic [19:0]  commands [0:ELEMENTS*MAX_PASSES-1];
  logic [71:0]  elements [0:ELEMENTS-1];

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 20)
      $display("BENCH FAIL: %0t cycle %0d: %s", $time, cycle, message);
  endtask

  function automatic int total_errors();
    return errors + stream_errors + host_errors;
  endfunction

  // ---------------------------------------------------------------------------
  // Run files and clocks
  // ---------------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("period_ns=%f", trk_period))
      trk_period = 12.0;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("scan=%d", scan_cycles))
      scan_cycles = 1000;
    folder = {"tests/cases/", test, "/"};
    for (int index = 0; index < MAX_OPS; index++)
      ops[index] = '0;
    $readmemh({folder, "ops.hex"}, ops);
    if (ops[0][127:120] != OP_CONFIG) begin
      $display("BENCH FAIL: no run data in %s", folder);
      $finish;
    end
    passes = int'(ops[0][111:96]);
    watchdog = longint'(ops[0][63:32]);
    cfg_period = real'(ops[0][31:16]) / 1000.0;
    cfg_phase = real'(ops[0][15:0]) / 1000.0;
    $readmemh({folder, "passes.hex"}, pass_flags, 0, passes - 1);
    $readmemh({folder, "commands.hex"}, commands, 0, ELEMENTS * passes - 1);
    $readmemh({folder, "elements.hex"}, elements);
    $display("run %s: clk_trk %0.3f ns, clk_cfg %0.3f ns, %0d passes", test, trk_period, cfg_period, passes);
  end

  initial begin
    #1;
    forever begin
      #(trk_period / 2.0) clk_trk = ~clk_trk;
    end
  end

  initial begin
    #1;
    #(cfg_phase);
    forever begin
      #(cfg_period / 2.0) clk_cfg = ~clk_cfg;
    end
  end

  always @(posedge clk_trk) begin
    cycle <= cycle + 1;
    if (cycle == watchdog) begin
      $display("BENCH FAIL: watchdog at cycle %0d", cycle);
      $finish;
    end
  end

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  typedef enum logic [1:0] {
    RESET_IDLE,
    RESET_ARMED,
    RESET_ASSERTED
  } reset_state_t;

  reset_state_t reset_state = RESET_ASSERTED;
  logic         reset_trk_on = 1'b1;
  logic         reset_cfg_on = 1'b1;
  logic         reset_at_access;
  logic         reset_cfg_unit;
  logic         reset_started;
  int           reset_delay;
  int           reset_count;
  int           reset_trk_cycles = 1 << 30;
  int           reset_cfg_cycles = 1 << 30;
  logic         power_up = 1'b1;
  int           reset_request_mark;
  int           held_trk_edges = 0;
  int           held_cfg_edges = 0;
  int           trk_low_edges = 0;
  int           trk_high_edges = 0;
  int           trk_resets = 0;

  always @(posedge clk_trk) begin
    if (reset_state == RESET_ASSERTED)
      held_trk_edges <= held_trk_edges + 1;
    if (!rst_trk_n) begin
      trk_low_edges <= trk_low_edges + 1;
      trk_high_edges <= 0;
    end else begin
      trk_low_edges <= 0;
      trk_high_edges <= trk_high_edges + 1;
    end
  end

  always @(posedge clk_cfg) begin
    if (reset_state == RESET_ASSERTED)
      held_cfg_edges <= held_cfg_edges + 1;
  end

  task automatic arm_reset(input logic [127:0] op);
    reset_trk_on = (op[119:112] & RESET_TRK) != 0;
    reset_cfg_on = (op[119:112] & RESET_CFG) != 0;
    reset_at_access = (op[119:112] & RESET_AT_ACCESS) != 0;
    reset_trk_cycles = int'(op[95:80]);
    reset_cfg_cycles = int'(op[79:64]);
    reset_delay = int'(op[63:48]);
    reset_cfg_unit = op[40];
    reset_request_mark = u_host.requests;
    reset_started = 1'b0;
    reset_count = 0;
    reset_state = RESET_ARMED;
  endtask

  // Called at a falling edge of the clock that counts the delay.
  task automatic reset_step();
    if (!reset_started && (!reset_at_access || u_host.requests != reset_request_mark))
      reset_started = 1'b1;
    else if (reset_started)
      reset_count = reset_count + 1;
    if (reset_started && reset_count >= reset_delay) begin
      if (reset_trk_on) begin
        rst_trk_n = 1'b0;
        trk_resets = trk_resets + 1;
      end
      if (reset_cfg_on)
        rst_cfg_n = 1'b0;
      held_trk_edges = 0;
      held_cfg_edges = 0;
      reset_state = RESET_ASSERTED;
    end
  endtask

  // A reset is held until it has seen its minimum number of edges of both clocks.
  always @(negedge clk_trk) begin
    if (reset_state == RESET_ARMED && !reset_cfg_unit)
      reset_step();
    else if (reset_state == RESET_ASSERTED && held_trk_edges >= reset_trk_cycles
             && held_cfg_edges >= reset_cfg_cycles) begin
      if (!rst_trk_n)
        monitor_reset_end();
      rst_trk_n = 1'b1;
      rst_cfg_n = 1'b1;
      reset_state = RESET_IDLE;
    end
  end

  always @(negedge clk_cfg) begin
    if (reset_state == RESET_ARMED && reset_cfg_unit)
      reset_step();
  end

  // ---------------------------------------------------------------------------
  // Command monitor
  // ---------------------------------------------------------------------------
  int     next_command = 0;
  int     pulses = 0;
  longint pass_boundary [0:MAX_PASSES-1];
  int     seen_boundaries = 0;
  int     update_cycles = 0;
  int     latency_cycles = 0;
  int     measured_passes = 0;
  int     old_offsets = 0;
  int     new_offsets = 0;
  logic   checks_on = 1'b0;
  logic   reset_since_boundary = 1'b0;
  logic   previous_trk_n = 1'b0;
  int     bubble_boundaries = 0;

  // Commands of a pass cut by rst_trk_n are forgiven only where the case allows it.
  task automatic monitor_reset_end();
    while (next_command < ELEMENTS * seen_boundaries) begin
      if ((pass_flags[next_command / ELEMENTS] & PASS_MAY_CUT) == 0) begin
        fail($sformatf("rst_trk_n cut pass %0d at element %0d", next_command / ELEMENTS,
                       next_command % ELEMENTS));
        break;
      end
      next_command = ELEMENTS * (next_command / ELEMENTS + 1);
    end
    if (pulses < seen_boundaries) begin
      if ((pass_flags[seen_boundaries - 1] & PASS_MAY_CUT) == 0)
        fail("rst_trk_n cut a cmd_boundary pulse");
      pulses = seen_boundaries;
    end
  endtask

  function automatic logic drained();
    return next_command == ELEMENTS * u_stream.boundaries && pulses == u_stream.boundaries;
  endfunction

  always @(negedge clk_trk) begin
    logic [19:0] expected;
    logic [11:0] alternate;
    int          pass;
    int          element;
    int          latency;
    logic        bubble;
    int          acts;
    int          release_edges;

    if (verbose && seen_boundaries < boundaries)
      $display("cycle %0d: boundary %0d accepted at edge %0d", cycle, seen_boundaries, boundary_cycle);
    if (verbose && cmd_boundary)
      $display("cycle %0d: cmd_boundary", cycle);
    if (verbose && rst_trk_n != previous_trk_n)
      $display("cycle %0d: rst_trk_n %0d", cycle, rst_trk_n);
    previous_trk_n = rst_trk_n;
    while (seen_boundaries < boundaries) begin
      if (seen_boundaries < MAX_PASSES)
        pass_boundary[seen_boundaries] = boundary_cycle;
      seen_boundaries = seen_boundaries + 1;
    end

    if (!rst_trk_n && trk_low_edges >= RESET_ACTS)
      checks_on = 1'b1;
    if (!rst_trk_n)
      reset_since_boundary = 1'b1;
    if (seen_boundaries > bubble_boundaries) begin
      bubble_boundaries = seen_boundaries;
      reset_since_boundary = 1'b0;
    end

    // The reset takes effect at the third or fourth edge after either pin edge, or at the first in
    // test_mode, where the synchronizers pass the pin through.
    acts = test_mode ? 1 : RESET_ACTS;
    release_edges = test_mode ? 1 : RESET_RELEASE;
    if (scan_hold || !checks_on || (!rst_trk_n && trk_low_edges < acts)
        || (rst_trk_n && trk_high_edges == release_edges - 1)) begin
    end else if (!rst_trk_n || trk_high_edges < release_edges - 1) begin
      if (smp_ready)
        fail("smp_ready high in reset");
      if (cmd_valid)
        fail("cmd_valid high in reset");
      if (cmd_boundary)
        fail("cmd_boundary high in reset");
    end else begin

      // one bubble in each frame of a pass
      if (seen_boundaries > 0 && !reset_since_boundary) begin
        latency = int'(cycle - pass_boundary[seen_boundaries - 1]) - BUBBLE_OFFSET;
        bubble = latency >= 0 && latency < 8 * FRAMES && latency % 8 == 0;
      end else begin
        bubble = 1'b0;
      end
      if (smp_ready == bubble)
        fail($sformatf("smp_ready %0d, expected %0d", smp_ready, !bubble));
      if (cmd_valid && cmd_boundary)
        fail("cmd_valid and cmd_boundary high together");

      // boundary pulses
      if (cmd_boundary) begin
        if (pulses >= seen_boundaries) begin
          fail("cmd_boundary with no boundary accepted");
        end else begin
          latency = int'(cycle - pass_boundary[pulses]);
          if (latency != BOUNDARY_DELAY)
            fail($sformatf("cmd_boundary of pass %0d %0d cycles after its boundary, expected %0d", pulses,
                           latency, BOUNDARY_DELAY));
          pulses = pulses + 1;
        end
      end

      // commands
      if (cmd_valid) begin
        pass = next_command / ELEMENTS;
        if (next_command >= ELEMENTS * passes) begin
          fail($sformatf("extra command element %0d phase %03x", cmd_element, cmd_phase));
        end else if (pass >= seen_boundaries) begin
          fail($sformatf("command element %0d phase %03x before the boundary of pass %0d", cmd_element,
                         cmd_phase, pass));
        end else begin
          expected = commands[next_command];
          element = next_command % ELEMENTS;
          alternate = expected[15:4] + 12'(expected[3:0]);
          if (pass >= pulses)
            fail($sformatf("command of pass %0d before its cmd_boundary", pass));
          if (seen_boundaries > pass + 1)
            fail($sformatf("command of pass %0d after the next boundary", pass));
          latency = int'(cycle - pass_boundary[pass]) - (COMMAND_OFFSET + 8 * (element >> 1) + element % 2);
          if (latency != 0 && latency != 1)
            fail($sformatf("pass %0d element %0d: command in cycle b+%0d, expected b+%0d or one later", pass, element,
                           int'(cycle - pass_boundary[pass]), COMMAND_OFFSET + 8 * (element >> 1) + element % 2));
          if (int'(cmd_element) != element)
            fail($sformatf("pass %0d command %0d: element expected %0d, got %0d", pass, element, element,
                           cmd_element));
          else if (cmd_phase != expected[15:4] && !((expected[19:16] & COMMAND_ALTERNATE) != 0
                                                    && cmd_phase == alternate))
            fail($sformatf("pass %0d element %0d: phase expected %03x%s, got %03x", pass, element,
                           expected[15:4],
                           (expected[19:16] & COMMAND_ALTERNATE) != 0 ? $sformatf(" or %03x", alternate) : "",
                           cmd_phase));
          if ((expected[19:16] & COMMAND_ALTERNATE) != 0 && int'(cmd_element) == element) begin
            if (cmd_phase == expected[15:4])
              old_offsets = old_offsets + 1;
            else if (cmd_phase == alternate)
              new_offsets = new_offsets + 1;
            if (verbose)
              $display("cycle %0d: element %0d took the %s offset", cycle, element,
                       cmd_phase == expected[15:4] ? "old" : "new");
          end
          if ((pass_flags[pass] & PASS_MEASURE) != 0) begin
            latency = int'(cycle - (pass_boundary[pass] + READ_OFFSET + 8 * (element >> 1)));
            if (latency > latency_cycles)
              latency_cycles = latency;
            if (element == ELEMENTS - 1) begin
              measured_passes = measured_passes + 1;
              if (int'(cycle - pass_boundary[pass]) > update_cycles)
                update_cycles = int'(cycle - pass_boundary[pass]);
            end
          end
          next_command = next_command + 1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------
  task automatic wait_trk(input int cycles);
    repeat (cycles) @(negedge clk_trk);
  endtask

  task automatic wait_stream();
    while (!u_stream.is_idle())
      @(negedge clk_trk);
  endtask

  task automatic wait_host();
    while (u_host.completed() != pushed)
      @(negedge clk_trk);
  endtask

  task automatic register_access(input logic [127:0] op);
    if ((op[119:112] & ACCESS_CONCURRENT) == 0)
      wait_stream();
    if ((op[119:112] & ACCESS_IN_RESET) != 0)
      while (rst_cfg_n)
        @(negedge clk_trk);
    u_host.push(op);
    pushed = pushed + 1;
    if ((op[119:112] & ACCESS_NOWAIT) == 0)
      wait_host();
  endtask

  task automatic cal_load();
    logic [127:0] op;
    wait_stream();
    for (int element = 0; element < ELEMENTS; element++) begin
      op = '0;
      op[127:120] = OP_REGISTER;
      op[119:112] = ACCESS_WRITE;
      op[107:96] = 12'h100 + 12'(element);
      op[95:64] = elements[element][31:0];
      u_host.push(op);
      pushed = pushed + 1;
    end
    wait_host();
  endtask

  // ---------------------------------------------------------------------------
  // Scan shift burst
  // ---------------------------------------------------------------------------
  localparam int SCAN_RESET_TRK = 20;
  localparam int SCAN_RESET_CFG = 6;
  localparam int SCAN_RESET_LEAD = 2;

  task automatic cal_reads(input logic check);
    logic [127:0] op;
    for (int element = 0; element < ELEMENTS; element++) begin
      op = '0;
      op[127:120] = OP_REGISTER;
      op[119:112] = check ? 8'h00 : ACCESS_UNCHECKED;
      op[107:96] = 12'h100 + 12'(element);
      op[63:32] = 32'hFFFF_FFFF;
      op[31:0] = u_host.read_data[12'h100 + element];
      u_host.push(op);
      pushed = pushed + 1;
    end
    wait_host();
  endtask

  // Entering test_mode starts a burst of scan_cycles with scan_en high (+scan=0
  // skips it). On a netlist the shift flushes every chain with the zeros on
  // scan_in, so scan_cycles must cover the longest chain. Both resets fall
  // before scan_en does, so that the first capture edge also resets the
  // scrambled state. The ports carry no function until the resets end, and
  // are not judged.
  task automatic scan_burst();
    cal_reads(1'b0);
    while (reset_state != RESET_IDLE)
      @(negedge clk_trk);
    scan_hold = 1'b1;
    scan_en = 1'b1;
    wait_trk(scan_cycles);

    rst_trk_n = 1'b0;
    rst_cfg_n = 1'b0;
    trk_resets = trk_resets + 1;
    wait_trk(SCAN_RESET_LEAD);
    scan_en = 1'b0;

    reset_trk_cycles = SCAN_RESET_TRK;
    reset_cfg_cycles = SCAN_RESET_CFG;
    held_trk_edges = 0;
    held_cfg_edges = 0;
    reset_state = RESET_ASSERTED;
    while (reset_state != RESET_IDLE)
      @(negedge clk_trk);
    scan_hold = 1'b0;

    cal_reads(1'b1);
    $display("scan burst: %0d clk_trk cycles with scan_en high, %0d calibration words read back", scan_cycles,
             ELEMENTS);
  endtask

  task automatic drain();
    int waited;
    wait_stream();
    waited = 0;
    while (!drained() && waited < DRAIN_CYCLES) begin
      @(negedge clk_trk);
      waited = waited + 1;
    end
    if (!drained())
      fail($sformatf("commands missing: %0d of %0d seen, %0d of %0d boundary pulses", next_command,
                     ELEMENTS * seen_boundaries, pulses, seen_boundaries));
  endtask

  task automatic finish_run();
    wait_stream();
    wait_host();
    drain();
    if (seen_boundaries != passes)
      fail($sformatf("%0d boundaries accepted, the case has %0d", seen_boundaries, passes));
    if (next_command != ELEMENTS * passes)
      fail($sformatf("%0d commands seen, %0d expected", next_command, ELEMENTS * passes));
    if (measured_passes > 0) begin
      $display("FIGURE update_cycles %0d", update_cycles);
      $display("FIGURE set_cycles %0d", set_cycles);
      $display("FIGURE latency_cycles %0d", latency_cycles);
      if (update_cycles > UPDATE_LIMIT)
        fail($sformatf("update_cycles %0d over %0d", update_cycles, UPDATE_LIMIT));
      if (set_cycles > SET_LIMIT)
        fail($sformatf("set_cycles %0d over %0d", set_cycles, SET_LIMIT));
      if (latency_cycles > LATENCY_LIMIT)
        fail($sformatf("latency_cycles %0d over %0d", latency_cycles, LATENCY_LIMIT));
    end
    $display("run %s: %0d commands, %0d boundaries, %0d accesses, %0d rst_trk_n, cycle %0d", test,
             next_command, seen_boundaries, u_host.completed(), trk_resets, cycle);
    if (old_offsets + new_offsets > 0)
      $display("offset written during its pass: %0d commands used the old offset, %0d the new", old_offsets,
               new_offsets);
    if (total_errors() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", total_errors());
    $finish;
  endtask

  initial begin
    logic [127:0] op;
    int           index;
    logic [31:0]  gap_seed;
    #0.5;
    if (!$value$plusargs("seed=%d", gap_seed))
      gap_seed = 0;
    u_stream.load(folder);
    u_stream.seed(ops[0][95:64], gap_seed);
    index = 1;
    forever begin
      op = ops[index];
      index = index + 1;
      if (verbose)
        $display("cycle %0d: operation %0d %032x", cycle, index - 1, op);
      case (op[127:120])
        OP_SET, OP_ELEMENT: u_stream.push(op);
        OP_REGISTER: register_access(op);
        OP_CAL_LOAD: cal_load();
        OP_WAIT: wait_trk(int'(op[31:0]));
        OP_SYNC: begin
          wait_stream();
          wait_host();
        end
        OP_DRAIN: drain();
        OP_RESET: if (power_up) begin
          // Both pins are low from time 0, so the first reset only sets its length.
          reset_trk_cycles = int'(op[95:80]);
          reset_cfg_cycles = int'(op[79:64]);
          power_up = 1'b0;
          while (reset_state != RESET_IDLE)
            @(negedge clk_trk);
        end else begin
          wait_stream();
          if ((op[119:112] & RESET_CONCURRENT) == 0)
            wait_host();
          while (reset_state != RESET_IDLE)
            @(negedge clk_trk);
          arm_reset(op);
          if ((op[119:112] & RESET_NOWAIT) == 0)
            while (reset_state != RESET_IDLE)
              @(negedge clk_trk);
        end
        OP_WAIT_RESET: begin
          while (reset_state != RESET_IDLE)
            @(negedge clk_trk);
        end
        OP_TEST_MODE: begin
          wait_stream();
          wait_host();
          test_mode = op[0];
          if (op[0] && scan_cycles > 0)
            scan_burst();
        end
        OP_END: begin
          finish_run();
          break;
        end
        default: begin
          $display("BENCH FAIL: unknown operation %032x at %0d", op, index - 1);
          $finish;
          break;
        end
      endcase
      if (power_up) begin
        reset_trk_cycles = 16;
        reset_cfg_cycles = 6;
        power_up = 1'b0;
      end
      if (total_errors() > 20) begin
        $display("BENCH FAIL: stopped after %0d errors", total_errors());
        $finish;
        break;
      end
    end
  end

endmodule
