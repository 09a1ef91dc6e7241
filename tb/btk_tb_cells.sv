// ---------------------------------------------------------------------------
// btk_tb_cells.sv: clock gate cell model for RTL runs
// ---------------------------------------------------------------------------
module sky130_fd_sc_hd__sdlclkp_4 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK)
      enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;

endmodule
