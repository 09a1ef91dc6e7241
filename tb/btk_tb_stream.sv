// ---------------------------------------------------------------------------
// btk_tb_stream.sv: sample stream driver for the testbench
// ---------------------------------------------------------------------------
module btk_tb_stream (
  input  logic        clock,
  input  longint      cycle,
  input  logic        smp_ready,
  output logic        smp_valid,
  output logic        smp_first,
  output logic [31:0] smp_elem_i,
  output logic [31:0] smp_elem_q,
  output logic [15:0] smp_ref_i,
  output logic [15:0] smp_ref_q,
  output int          boundaries,
  output longint      boundary_cycle,
  output int          set_cycles,
  output int          errors
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int QUEUE_DEPTH = 4;
  localparam int STUCK_CYCLES = 2000;

  localparam logic [7:0] OP_SET = 8'h02;
  localparam logic [7:0] OP_ELEMENT = 8'h03;
  localparam logic [7:0] SET_MEASURE = 8'h01;
  localparam logic [7:0] SET_WITHDRAW = 8'h02;

  // ---------------------------------------------------------------------------
  // Tables and queue
  // ---------------------------------------------------------------------------
  logic        [71:0]  elements [0:255];
  logic        [7:0]   amplitude [0:255];
  logic        [15:0]  phase0 [0:255];
  logic        [15:0]  rate [0:255];
  logic signed [7:0]   cosine [0:255];

  logic        [127:0] queue [0:QUEUE_DEPTH-1];
  int                  head = 0;
  int                  tail = 0;

  logic                verbose = 1'b0;
  logic        [31:0]  noise_state = 32'h1;
  logic        [31:0]  gap_state = 32'h2545F491;

  task automatic load(input string folder);
    verbose = $test$plusargs("verbose");
    $readmemh({folder, "elements.hex"}, elements);
    $readmemh("tests/cases/cosine.hex", cosine);
    for (int element = 0; element < 256; element++) begin
      amplitude[element] = elements[element][71:64];
      phase0[element] = elements[element][63:48];
      rate[element] = elements[element][47:32];
    end
  endtask

  task automatic seed(input logic [31:0] noise, input logic [31:0] gaps);
    noise_state = noise;
    gap_state = (gaps == 0) ? 32'h2545F491 : gaps;
  endtask

  task automatic push(input logic [127:0] op);
    wait (tail - head < QUEUE_DEPTH);
    queue[tail % QUEUE_DEPTH] = op;
    tail = tail + 1;
  endtask

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic logic [7:0] clamp8(input int value);
    if (value > 127)
      return 8'sd127;
    if (value < -128)
      return 8'h80;
    return value[7:0];
  endfunction

  // ---------------------------------------------------------------------------
  // Sample synthesis, bit for bit as the case generator
  // ---------------------------------------------------------------------------
  function automatic logic [15:0] element_sample(input int element, input logic [15:0] set_number,
                                                 input logic [31:0] word, input int bits);
    logic [15:0] phase;
    logic [7:0]  index;
    int          sample_i;
    int          sample_q;
    int          mask;
    int          half;
    phase = phase0[element] + rate[element] * set_number;
    index = phase[15:8];
    sample_i = (int'(amplitude[element]) * int'(cosine[index])) >>> 7;
    sample_q = (int'(amplitude[element]) * int'(cosine[8'(index + 8'd192)])) >>> 7;
    if (bits > 0) begin
      mask = (1 << bits) - 1;
      half = 1 << (bits - 1);
      sample_i = sample_i + int'((word >> 4) & mask) - half;
      sample_q = sample_q + int'((word >> 20) & mask) - half;
    end
    return {clamp8(sample_q), clamp8(sample_i)};
  endfunction

  // ---------------------------------------------------------------------------
  // Set state
  // ---------------------------------------------------------------------------
  logic          active = 1'b0;
  logic [127:0]  current;
  int            offered;
  logic          prepared;
  logic          transfer = 1'b0;
  int            gap;
  int            waited;
  logic          was_offered;
  longint        first_offer;
  longint        previous_first = -100000;
  logic          first_seen;
  logic [31:0]   beat_i;
  logic [31:0]   beat_q;

  logic [15:0]   period;
  logic [15:0]   set_number;
  int            count;
  int            start_group;
  int            first_at;
  int            boundary_at;
  int            noise_bits;
  int            gap_rate;
  int            stretch;
  logic [7:0]    set_flags;

  initial begin
    boundaries = 0;
    boundary_cycle = 0;
    set_cycles = 0;
    errors = 0;
    smp_valid = 1'b0;
    smp_first = 1'b0;
    smp_elem_i = '0;
    smp_elem_q = '0;
    smp_ref_i = '0;
    smp_ref_q = '0;
  end

  // Read directly by the sequencer, which runs in the same time step as the pushes.
  function automatic logic is_idle();
    return !active && (head == tail);
  endfunction

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 20)
      $display("BENCH FAIL: %0t cycle %0d stream: %s", $time, cycle, message);
  endtask

  task automatic apply_element(input logic [127:0] op);
    int element;
    element = int'(op[103:96]);
    amplitude[element] = op[95:88];
    phase0[element] = op[87:72];
    rate[element] = op[71:56];
  endtask

  task automatic start_set(input logic [127:0] op);
    current = op;
    set_flags = op[119:112];
    period = op[111:96];
    set_number = op[95:80];
    count = int'(op[47:40]);
    start_group = int'(op[39:32]);
    first_at = (op[31:24] == 8'hFF) ? -1 : int'(op[31:24]);
    boundary_at = int'(op[23:16]);
    noise_bits = int'(op[15:12]);
    gap_rate = int'(op[11:8]);
    stretch = int'(op[7:0]);
    active = 1'b1;
    offered = 0;
    prepared = 1'b0;
    first_seen = 1'b0;
    was_offered = 1'b0;
  endtask

  task automatic prepare_beat();
    int group;
    logic [15:0] sample;
    group = (start_group + offered) % 64;
    for (int slot = 0; slot < 4; slot++) begin
      noise_state = xorshift(noise_state);
      sample = element_sample(4 * group + slot, set_number, noise_state, noise_bits);
      beat_i[8*slot +: 8] = sample[7:0];
      beat_q[8*slot +: 8] = sample[15:8];
    end
    gap = 0;
    if (offered > 0 && gap_rate > 0) begin
      gap_state = xorshift(gap_state);
      if (int'(gap_state[3:0]) < gap_rate)
        gap = 1 + int'(gap_state[5:4]);
    end
    if (offered > 0 && offered % 4 == 0 && offered / 4 <= stretch)
      gap = gap + 1;
    prepared = 1'b1;
    waited = 0;
  endtask

  // Idle cycles carry random data, so a beat taken without smp_valid is caught by the model compare.
  task automatic drive_idle();
    gap_state = xorshift(gap_state);
    smp_valid <= 1'b0;
    smp_first <= gap_state[0];
    smp_elem_i <= gap_state;
    smp_elem_q <= ~gap_state;
    smp_ref_i <= gap_state[31:16];
    smp_ref_q <= gap_state[15:0];
  endtask

  // ---------------------------------------------------------------------------
  // Drive at the falling edge, transfer at the next rising edge
  // ---------------------------------------------------------------------------
  always @(negedge clock) begin
    if (transfer) begin
      if (offered + 1 == boundary_at) begin
        boundaries = boundaries + 1;
        boundary_cycle = cycle;
      end
      offered = offered + 1;
      prepared = 1'b0;
      was_offered = 1'b0;
      if (offered == count) begin
        active = 1'b0;
        if ((set_flags & SET_MEASURE) != 0 && count == 64 && first_at == 0)
          if (int'(cycle - first_offer) > set_cycles)
            set_cycles = int'(cycle - first_offer);
      end
    end
    transfer = 1'b0;

    while (!active && head != tail && queue[head % QUEUE_DEPTH][127:120] == OP_ELEMENT) begin
      apply_element(queue[head % QUEUE_DEPTH]);
      head = head + 1;
    end
    if (!active && head != tail && queue[head % QUEUE_DEPTH][127:120] == OP_SET)
      if (cycle + 1 >= previous_first + longint'(queue[head % QUEUE_DEPTH][111:96])) begin
        start_set(queue[head % QUEUE_DEPTH]);
        head = head + 1;
      end

    if (active) begin
      if (!prepared)
        prepare_beat();
      if (gap > 0) begin
        gap = gap - 1;
        drive_idle();
      end else if ((set_flags & SET_WITHDRAW) != 0 && was_offered && !gap_state[7]) begin
        gap_state = xorshift(gap_state);
        was_offered = 1'b0;
        drive_idle();
      end else begin
        smp_valid <= 1'b1;
        smp_first <= (offered == first_at);
        smp_elem_i <= beat_i;
        smp_elem_q <= beat_q;
        smp_ref_i <= current[79:64];
        smp_ref_q <= current[63:48];
        if (!first_seen) begin
          if (verbose)
            $display("cycle %0d: set %0d offered, %0d beats from group %0d", cycle + 1, set_number, count,
                     start_group);
          first_seen = 1'b1;
          first_offer = cycle + 1;
          previous_first = cycle + 1;
        end
        was_offered = 1'b1;
        transfer = smp_ready;
        if (!smp_ready) begin
          gap_state = xorshift(gap_state);
          waited = waited + 1;
          if (waited == STUCK_CYCLES)
            fail($sformatf("beat %0d of set %0d not accepted in %0d cycles", offered, set_number, STUCK_CYCLES));
        end
      end
    end else begin
      drive_idle();
    end
  end

endmodule
