// ---------------------------------------------------------------------------
// btk_cfg_port.sv: register port and its clock crossing
// ---------------------------------------------------------------------------

module btk_cfg_port (
  input  logic        clock_cfg,
  input  logic        reset_cfg,
  input  logic        clock_trk,
  input  logic        reset_trk,

  // host pins
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // register file
  output logic        access_valid,
  output logic        access_write,
  output logic [11:0] access_address,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  // ===========================================================================
  // clk_cfg side
  // ===========================================================================

  logic        request_pin;
  logic        write_pin;
  logic [11:0] address_pin;
  logic [31:0] wdata_pin;

  logic        hold_write;
  logic [11:0] hold_address;
  logic [31:0] hold_wdata;

  logic        request_level;
  logic        answer_synced;
  logic        launch;
  logic        complete;

  logic        answer_level;
  logic [31:0] rdata_hold;

  // Pin capture
  always_ff @(posedge clock_cfg) begin
    request_pin <= cfg_req;
    write_pin   <= cfg_write;
    address_pin <= cfg_addr;
    wdata_pin   <= cfg_wdata;
  end

  // A request is launched only after the previous one has been answered,
  // seen low at the pin and returned to zero across the crossing, so an
  // answered request held in the pin flops is never taken twice.
  assign launch   = request_pin && !cfg_ack && !request_level && !answer_synced;
  assign complete = request_level && answer_synced;

  // Request holding register
  always_ff @(posedge clock_cfg) begin
    if (launch) begin
      hold_write   <= write_pin;
      hold_address <= address_pin;
      hold_wdata   <= wdata_pin;
    end
  end

  // Handshake toward clk_trk
  always_ff @(posedge clock_cfg) begin
    if (reset_cfg) begin
      request_level <= 1'b0;
      cfg_ack       <= 1'b0;
    end else begin
      if (launch) begin
        request_level <= 1'b1;
      end else if (complete) begin
        request_level <= 1'b0;
      end

      if (complete) begin
        cfg_ack <= 1'b1;
      end else if (!request_pin) begin
        cfg_ack <= 1'b0;
      end
    end
  end

  // Read data, stable on the far side while the answer level is high.
  // A write answers 0 from this side, so a write cut by rst_trk_n never
  // returns the far side's stale read data.
  always_ff @(posedge clock_cfg) begin
    if (complete) begin
      cfg_rdata <= hold_write ? 32'd0 : rdata_hold;
    end
  end

  btk_sync #(.WIDTH(1)) u_answer_sync (
    .clock    (clock_cfg),
    .data_in  (answer_level),
    .data_out (answer_synced)
  );

  // ===========================================================================
  // clk_trk side
  // ===========================================================================

  logic request_synced;
  logic busy;
  logic abandoned;
  logic start;
  logic answer;

  btk_sync #(.WIDTH(1)) u_request_sync (
    .clock    (clock_trk),
    .data_in  (request_level),
    .data_out (request_synced)
  );

  assign start  = request_synced && !busy && !answer_level;
  assign answer = busy && access_done && request_synced && !abandoned;

  // Access sequencing
  always_ff @(posedge clock_trk) begin
    if (reset_trk) begin
      access_valid <= 1'b0;
      busy         <= 1'b0;
      abandoned    <= 1'b0;
    end else begin
      access_valid <= start;

      if (start) begin
        busy <= 1'b1;
      end else if (access_done) begin
        busy <= 1'b0;
      end

      if (start) begin
        abandoned <= 1'b0;
      end else if (busy && !request_synced) begin
        abandoned <= 1'b1;
      end
    end
  end

  // The answer level is held high through a clk_trk reset and until the
  // request level is seen low. A request caught by the reset is answered
  // without effect, and a stale request level can never start an access.
  always_ff @(posedge clock_trk) begin
    if (reset_trk) begin
      answer_level <= 1'b1;
    end else if (answer) begin
      answer_level <= 1'b1;
    end else if (!request_synced) begin
      answer_level <= 1'b0;
    end
  end

  // Read data holding register, loaded only as the answer level rises
  always_ff @(posedge clock_trk) begin
    if (!reset_trk && answer) begin
      rdata_hold <= access_rdata;
    end
  end

  // The request fields cross as a held bus, qualified by the request level
  assign access_write   = hold_write;
  assign access_address = hold_address;
  assign access_wdata   = hold_wdata;

endmodule
