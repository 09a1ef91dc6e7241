// ---------------------------------------------------------------------------
// gate_tb.sv: clock, reset and scan stimulus for gate netlists
// ---------------------------------------------------------------------------
module gate_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_PATTERN = 65536;

  // Run settings
  real trk_period;
  real cfg_period;
  real cfg_phase;
  real run_ns;
  real trk_reset_ns = 0.0;
  real cfg_reset_ns = 0.0;
  int  shift = 0;
  int  pattern_words = 0;
  string pattern_file;
  string sample_file;

  logic [7:0] pattern [0:MAX_PATTERN-1];
  int trk_edges = 0;
  int cfg_edges = 0;
  int samples;

  logic clk_trk = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_trk_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = 8'h00;

  wire        smp_ready;
  wire        cmd_valid;
  wire [7:0]  cmd_element;
  wire [11:0] cmd_phase;
  wire        cmd_boundary;
  wire        cfg_ack;
  wire [31:0] cfg_rdata;
  wire [7:0]  scan_out;

  // Idle sample stream and register port
  btk dut (
    .clk_trk      (clk_trk),
    .rst_trk_n    (rst_trk_n),
    .smp_valid    (1'b0),
    .smp_first    (1'b0),
    .smp_ready    (smp_ready),
    .smp_elem_i   (32'h0),
    .smp_elem_q   (32'h0),
    .smp_ref_i    (16'h0),
    .smp_ref_q    (16'h0),
    .cmd_valid    (cmd_valid),
    .cmd_element  (cmd_element),
    .cmd_phase    (cmd_phase),
    .cmd_boundary (cmd_boundary),
    .clk_cfg      (clk_cfg),
    .rst_cfg_n    (rst_cfg_n),
    .cfg_req      (1'b0),
    .cfg_write    (1'b0),
    .cfg_addr     (12'h0),
    .cfg_wdata    (32'h0),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Chip selects of every SRAM, gathered by scripts/scan_shift.py
  `include "sram_selects.vh"

  // =========================================================================
  // Settings
  // =========================================================================

  initial begin
    if (!$value$plusargs("trk_period=%f", trk_period) || !$value$plusargs("cfg_period=%f", cfg_period) ||
        !$value$plusargs("cfg_phase=%f", cfg_phase) || !$value$plusargs("run=%f", run_ns) ||
        !$value$plusargs("samples=%s", sample_file)) begin
      $display("gate_tb: +trk_period, +cfg_period, +cfg_phase, +run and +samples are needed");
      $finish;
    end
    void'($value$plusargs("trk_reset=%f", trk_reset_ns));
    void'($value$plusargs("cfg_reset=%f", cfg_reset_ns));
    void'($value$plusargs("shift=%d", shift));
    samples = $fopen(sample_file, "w");
    if (samples == 0) begin
      $display("gate_tb: cannot write %s", sample_file);
      $finish;
    end
    if ($value$plusargs("pattern=%s", pattern_file)) begin
      void'($value$plusargs("words=%d", pattern_words));
      $readmemb(pattern_file, pattern, 0, pattern_words - 1);
    end

    // Shift holds both resets inactive and leaves every clock gate open.
    scan_en = shift != 0;
    test_mode = shift != 0;
    rst_trk_n = trk_reset_ns <= 0.0;
    rst_cfg_n = cfg_reset_ns <= 0.0;
    scan_in = pattern_words > 0 ? pattern[0] : 8'h00;
  end

  // =========================================================================
  // Resets
  // =========================================================================

  initial begin
    #0;
    if (!rst_trk_n) begin
      #(trk_reset_ns);
      rst_trk_n = 1'b1;
    end
  end

  initial begin
    #0;
    if (!rst_cfg_n) begin
      #(cfg_reset_ns);
      rst_cfg_n = 1'b1;
    end
  end

  // =========================================================================
  // Clocks and samples
  // =========================================================================

  // Each line holds the values just ahead of a rising edge, which are the
  // ones that edge captures. Chains 0 to 6 take the next scan bit at the
  // falling edge of clk_trk and chain 7 at that of clk_cfg. Every SRAM is
  // clocked from clk_trk, so its selects go on the clk_trk line.
  initial begin
    #0;
    #(trk_period / 2.0);
    forever begin
      $fdisplay(samples, "trk %0d %.3f %b %b %b %b %b %b", trk_edges, $realtime, scan_in[6:0], scan_out[6:0],
                smp_ready, cmd_valid, cmd_boundary, sram_select_n);
      clk_trk = 1'b1;
      trk_edges++;
      #(trk_period / 2.0);
      clk_trk = 1'b0;
      if (trk_edges < pattern_words) begin
        scan_in[6:0] = pattern[trk_edges][6:0];
      end
      #(trk_period / 2.0);
    end
  end

  initial begin
    #0;
    #(cfg_phase);
    forever begin
      $fdisplay(samples, "cfg %0d %.3f %b %b %b", cfg_edges, $realtime, scan_in[7], scan_out[7], cfg_ack);
      clk_cfg = 1'b1;
      cfg_edges++;
      #(cfg_period / 2.0);
      clk_cfg = 1'b0;
      if (cfg_edges < pattern_words) begin
        scan_in[7] = pattern[cfg_edges][7];
      end
      #(cfg_period / 2.0);
    end
  end

  initial begin
    #0;
    #(run_ns);
    $fdisplay(samples, "end %.3f", $realtime);
    $fflush(samples);
    $finish;
  end

endmodule
