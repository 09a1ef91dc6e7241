// ---------------------------------------------------------------------------
// btk_tb_select.sv: SRAM select and port 1 clock checker
// ---------------------------------------------------------------------------
module btk_tb_select (
  input logic        clock,
  input logic        scan_en,
  input logic [13:0] select_n,
  input logic        engine0_clock1,
  input logic        engine1_clock1
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int SELECTS = 14;

  // select_n bit order, from bit 13 down
  localparam string PINS [SELECTS] = '{
    "u_lane0/u_bank/u_sram/csb0", "u_lane0/u_bank/u_sram/csb1",
    "u_lane1/u_bank/u_sram/csb0", "u_lane1/u_bank/u_sram/csb1",
    "u_lane2/u_bank/u_sram/csb0", "u_lane2/u_bank/u_sram/csb1",
    "u_lane3/u_bank/u_sram/csb0", "u_lane3/u_bank/u_sram/csb1",
    "u_engine0/u_bank/u_sram/csb0", "u_engine0/u_bank/u_sram/csb1",
    "u_engine1/u_bank/u_sram/csb0", "u_engine1/u_bank/u_sram/csb1",
    "u_cal/u_sram/csb0", "u_cal/u_sram/csb1"
  };

  int     shift_edges = 0;
  int     low [SELECTS];
  realtime first_low [SELECTS];
  int     rises [2];
  realtime first_rise [2];

  initial begin
    for (int index = 0; index < SELECTS; index++)
      low[index] = 0;
    rises[0] = 0;
    rises[1] = 0;
  end

  // Selects as each macro registers them, at the rising edge
  always @(posedge clock) begin
    if (scan_en) begin
      shift_edges = shift_edges + 1;
      for (int index = 0; index < SELECTS; index++) begin
        if (select_n[SELECTS - 1 - index] !== 1'b1) begin
          if (low[index] == 0)
            first_low[index] = $realtime;
          low[index] = low[index] + 1;
        end
      end
    end
  end

  // Port 1 of the state banks has no clock
  always @(posedge engine0_clock1) begin
    if (rises[0] == 0)
      first_rise[0] = $realtime;
    rises[0] = rises[0] + 1;
  end

  always @(posedge engine1_clock1) begin
    if (rises[1] == 0)
      first_rise[1] = $realtime;
    rises[1] = rises[1] + 1;
  end

  final begin
    int faults;
    faults = 0;
    for (int index = 0; index < SELECTS; index++) begin
      if (low[index] != 0) begin
        $display("SELECT FAIL: %s low at %0d of %0d clk_trk edges with scan_en high, first at %0.1f ns",
                 PINS[index], low[index], shift_edges, first_low[index]);
        faults = faults + 1;
      end
    end
    for (int engine = 0; engine < 2; engine++) begin
      if (rises[engine] != 0) begin
        $display("SELECT FAIL: u_engine%0d/u_bank/u_sram/clk1 rose %0d times, first at %0.1f ns", engine,
                 rises[engine], first_rise[engine]);
        faults = faults + 1;
      end
    end
    if (shift_edges == 0)
      $display("SELECT FAIL: no clk_trk edge with scan_en high");
    else if (faults == 0)
      $display("SELECT PASS: %0d chip selects high at %0d clk_trk edges with scan_en high, state bank clk1 never rose",
               SELECTS, shift_edges);
  end

endmodule

bind btk btk_tb_select u_select_check (
  .clock          (clk_trk),
  .scan_en        (scan_en),
  .select_n       ({u_lane0.u_bank.u_sram.csb0, u_lane0.u_bank.u_sram.csb1,
                    u_lane1.u_bank.u_sram.csb0, u_lane1.u_bank.u_sram.csb1,
                    u_lane2.u_bank.u_sram.csb0, u_lane2.u_bank.u_sram.csb1,
                    u_lane3.u_bank.u_sram.csb0, u_lane3.u_bank.u_sram.csb1,
                    u_engine0.u_bank.u_sram.csb0, u_engine0.u_bank.u_sram.csb1,
                    u_engine1.u_bank.u_sram.csb0, u_engine1.u_bank.u_sram.csb1,
                    u_cal.u_sram.csb0, u_cal.u_sram.csb1}),
  .engine0_clock1 (u_engine0.u_bank.u_sram.clk1),
  .engine1_clock1 (u_engine1.u_bank.u_sram.clk1)
);
