// ---------------------------------------------------------------------------
// btk_tb_host.sv: register port host for the testbench
// ---------------------------------------------------------------------------
module btk_tb_host (
  input  logic        clock,
  input  logic        rst_cfg_n,
  input  logic        rst_trk_n,
  input  longint      trk_cycle,
  input  int          boundaries,
  input  longint      boundary_cycle,
  output logic        cfg_req,
  output logic        cfg_write,
  output logic [11:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_ack,
  input  logic [31:0] cfg_rdata,
  input  logic        hold,
  output int          errors
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int QUEUE_DEPTH = 64;
  localparam int TIMEOUT_CYCLES = 200;
  localparam int RESET_ACTS = 4;
  localparam int ACK_RISE_CYCLES = 9;
  localparam int ACK_AFTER_RESET_CYCLES = 15;
  localparam int ACK_FALL_CYCLES = 2;

  localparam logic [7:0] ACCESS_WRITE = 8'h01;
  localparam logic [7:0] ACCESS_ALTERNATE = 8'h08;
  localparam logic [7:0] ACCESS_TIMED = 8'h10;
  localparam logic [7:0] ACCESS_UNCHECKED = 8'h20;
  localparam logic [7:0] ACCESS_IN_RESET = 8'h40;

  typedef enum logic [1:0] {
    HOST_IDLE,
    HOST_WAIT_ACK,
    HOST_WAIT_RELEASE
  } host_state_t;

  logic [127:0] queue [0:QUEUE_DEPTH-1];
  int           head = 0;
  int           tail = 0;
  logic [127:0] job;
  host_state_t  state = HOST_IDLE;
  int           waited;
  int           reset_edges = 0;
  logic         reset_seen = 1'b0;
  logic [31:0]  noise = 32'h9E3779B9;
  int           reads = 0;
  longint       cfg_cycle = 0;
  longint       raised;
  longint       lowered;
  longint       last_rise = -1000;
  logic         pins_seen = 1'b0;

  int           requests = 0;
  int           finished = 0;
  logic [31:0]  read_data [0:4095];

  initial begin
    errors = 0;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
  end

  function automatic int completed();
    return finished;
  endfunction

  task automatic push(input logic [127:0] op);
    wait (tail - head < QUEUE_DEPTH);
    queue[tail % QUEUE_DEPTH] = op;
    tail = tail + 1;
  endtask

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 20)
      $display("BENCH FAIL: %0t host: %s", $time, message);
  endtask

  function automatic logic ready_to_start(input logic [127:0] op);
    if ((op[119:112] & ACCESS_TIMED) == 0)
      return 1'b1;
    if (boundaries < int'(op[31:0]))
      return 1'b0;
    return trk_cycle >= boundary_cycle + longint'(op[63:32]);
  endfunction

  // Request fields are random while no request is up.
  task automatic drive_idle();
    noise = noise ^ (noise << 13);
    noise = noise ^ (noise >> 17);
    noise = noise ^ (noise << 5);
    cfg_req <= 1'b0;
    cfg_write <= noise[0];
    cfg_addr <= noise[27:16];
    cfg_wdata <= ~noise;
  endtask

  task automatic try_start();
    if (head != tail && ready_to_start(queue[head % QUEUE_DEPTH])) begin
      job = queue[head % QUEUE_DEPTH];
      head = head + 1;
      cfg_req <= 1'b1;
      cfg_write <= (job[119:112] & ACCESS_WRITE) != 0;
      cfg_addr <= job[107:96];
      cfg_wdata <= job[95:64];
      requests = requests + 1;
      raised = cfg_cycle;
      waited = 0;
      state = HOST_WAIT_ACK;
    end else begin
      drive_idle();
    end
  endtask

  task automatic check_read();
    logic [31:0] mask;
    logic [31:0] value;
    mask = job[63:32];
    value = cfg_rdata & mask;
    reads = reads + 1;
    if ((job[119:112] & ACCESS_WRITE) == 0)
      read_data[job[107:96]] = cfg_rdata;
    if ((job[119:112] & ACCESS_UNCHECKED) != 0)
      return;
    if ((job[119:112] & ACCESS_WRITE) != 0) begin
      if (cfg_rdata != 0)
        fail($sformatf("write %03x: cfg_rdata %08x, expected 0", job[107:96], cfg_rdata));
      return;
    end
    if (value == job[31:0])
      return;
    if ((job[119:112] & ACCESS_ALTERNATE) != 0 && value == (job[95:64] & mask))
      return;
    if ((job[119:112] & ACCESS_ALTERNATE) != 0)
      fail($sformatf("read %03x: expected %08x or %08x (mask %08x), got %08x", job[107:96], job[31:0],
                     job[95:64] & mask, mask, cfg_rdata));
    else
      fail($sformatf("read %03x: expected %08x (mask %08x), got %08x", job[107:96], job[31:0], mask,
                     cfg_rdata));
  endtask

  // ---------------------------------------------------------------------------
  // Four-phase handshake at the falling edge of clk_cfg
  // ---------------------------------------------------------------------------
  // Acknowledge bounds from the edge that captures the request, and from the end of a reset
  function automatic logic ack_late();
    if (!rst_trk_n)
      return 1'b0;
    return cfg_cycle >= raised + ACK_RISE_CYCLES && cfg_cycle >= last_rise + ACK_AFTER_RESET_CYCLES;
  endfunction

  always @(posedge clock) begin
    cfg_cycle <= cfg_cycle + 1;
    if (!rst_cfg_n) begin
      reset_edges = reset_edges + 1;
      if (reset_edges >= RESET_ACTS)
        reset_seen = 1'b1;
    end else begin
      reset_edges = 0;
    end
  end

  logic previous_trk_n = 1'b0;
  logic previous_cfg_n = 1'b0;

  always @(negedge clock) begin
    if ((rst_trk_n && !previous_trk_n) || (rst_cfg_n && !previous_cfg_n))
      last_rise = cfg_cycle;
    previous_trk_n = rst_trk_n;
    previous_cfg_n = rst_cfg_n;

    // The testbench holds the port idle and unjudged through a scan burst.
    if (hold) begin
      if (state != HOST_IDLE)
        fail($sformatf("access %03x in flight at a scan burst", job[107:96]));
      state = HOST_IDLE;
      drive_idle();
    end else if (!rst_cfg_n) begin
      // A request in flight is dropped, except one raised in reset to test the release.
      if (state != HOST_IDLE && (job[119:112] & ACCESS_IN_RESET) == 0) begin
        if ((job[119:112] & ACCESS_UNCHECKED) == 0)
          fail($sformatf("access %03x cut by rst_cfg_n", job[107:96]));
        finished = finished + 1;
        state = HOST_IDLE;
      end
      if (state == HOST_IDLE && head != tail && (queue[head % QUEUE_DEPTH][119:112] & ACCESS_IN_RESET) != 0)
        try_start();
      else if (state == HOST_IDLE)
        drive_idle();
      if (reset_edges >= RESET_ACTS && cfg_ack)
        fail("cfg_ack high in reset");
    end else begin
      case (state)
        HOST_IDLE: begin
          if (reset_seen && cfg_ack)
            fail("cfg_ack high with no request");
          try_start();
        end
        HOST_WAIT_ACK: begin
          waited = waited + 1;
          if (cfg_ack) begin
            check_read();
            cfg_req <= 1'b0;
            lowered = cfg_cycle;
            waited = 0;
            state = HOST_WAIT_RELEASE;
          end else if (ack_late() && waited < TIMEOUT_CYCLES) begin
            fail($sformatf("no cfg_ack for access %03x within %0d cycles", job[107:96], ACK_RISE_CYCLES));
            waited = TIMEOUT_CYCLES;
          end else if (waited >= TIMEOUT_CYCLES + 20) begin
            fail($sformatf("no cfg_ack for access %03x, request dropped", job[107:96]));
            cfg_req <= 1'b0;
            lowered = cfg_cycle;
            waited = 0;
            state = HOST_WAIT_RELEASE;
          end
        end
        HOST_WAIT_RELEASE: begin
          if (!cfg_ack) begin
            finished = finished + 1;
            state = HOST_IDLE;
            try_start();
          end else if (cfg_cycle == lowered + ACK_FALL_CYCLES) begin
            fail($sformatf("cfg_ack still high %0d cycles after cfg_req fell, access %03x", ACK_FALL_CYCLES,
                           job[107:96]));
          end else if (cfg_cycle > lowered + TIMEOUT_CYCLES) begin
            fail($sformatf("cfg_ack stuck high after access %03x", job[107:96]));
            finished = finished + 1;
            state = HOST_IDLE;
          end
        end
        default: state = HOST_IDLE;
      endcase
    end
  end

endmodule
