// -----------------------------------------------------------------------------
// btk_top.v: test top holding one btk block
// -----------------------------------------------------------------------------

module btk_top (
  input         clk_trk,
  input         rst_trk_n,
  input         smp_valid,
  input         smp_first,
  output        smp_ready,
  input  [31:0] smp_elem_i,
  input  [31:0] smp_elem_q,
  input  [15:0] smp_ref_i,
  input  [15:0] smp_ref_q,
  output        cmd_valid,
  output [7:0]  cmd_element,
  output [11:0] cmd_phase,
  output        cmd_boundary,
  input         clk_cfg,
  input         rst_cfg_n,
  input         cfg_req,
  input         cfg_write,
  input  [11:0] cfg_addr,
  input  [31:0] cfg_wdata,
  output        cfg_ack,
  output [31:0] cfg_rdata,
  input         scan_en,
  input         test_mode,
  input  [7:0]  scan_in,
  output [7:0]  scan_out
);

  btk u_btk (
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
    .cmd_element  (cmd_element),
    .cmd_phase    (cmd_phase),
    .cmd_boundary (cmd_boundary),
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
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

endmodule
