// ---------------------------------------------------------------------------
// models.sv: open read data SRAMs and a plain clock gate
// ---------------------------------------------------------------------------

// Read data is left free. The miter ties the two copies' data together and
// proves their SRAM inputs equal, which stands for one memory content.
module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);

  (* anyseq *) logic [31:0] read_0;
  (* anyseq *) logic [31:0] read_1;

  assign dout0 = read_0;
  assign dout1 = read_1;

endmodule

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  (* anyseq *) logic [31:0] read_0;
  (* anyseq *) logic [31:0] read_1;

  assign dout0 = read_0;
  assign dout1 = read_1;

endmodule

// Every flop of a unit proved with this model runs on one gated clock, whose
// enable the miter compares, so each proof step stands for one of its edges.
module sky130_fd_sc_hd__sdlclkp_4 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  assign GCLK = CLK;

endmodule
