// ---------------------------------------------------------------------------
// select_bad.sv: select and port 1 clock faults for the select check
// ---------------------------------------------------------------------------
module btk_select_bad (
  input logic scan_en
);

  // State bank 1 port 0 selected through shift, and state bank 0 port 1
  // clocked. The fault takes clk_trk, because a force from the bank's own
  // gated clock left clk1 still in this simulator.
  initial begin
    force btk.u_engine1.u_bank.u_sram.csb0 = 1'b0;
    force btk.u_engine0.u_bank.u_sram.clk1 = btk.clk_trk;
  end

  // Calibration table port 0 writes while scan_en is high, so the read-back
  // after the burst also fails
  always @(scan_en) begin
    if (scan_en) begin
      force btk.u_cal.u_sram.csb0 = 1'b0;
      force btk.u_cal.u_sram.web0 = 1'b0;
      force btk.u_cal.u_sram.din0 = 32'h5A5A_0F0F;
    end else begin
      release btk.u_cal.u_sram.csb0;
      release btk.u_cal.u_sram.web0;
      release btk.u_cal.u_sram.din0;
    end
  end

endmodule

bind btk btk_select_bad u_select_bad (
  .scan_en (scan_en)
);
