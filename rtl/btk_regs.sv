// ---------------------------------------------------------------------------
// btk_regs.sv: register file, interval shadows and status
// ---------------------------------------------------------------------------

module btk_regs #(
  parameter int ENGINES = 2
) (
  input  logic                    clock,
  input  logic                    reset,

  // register port
  input  logic                    access_valid,
  input  logic                    access_write,
  input  logic [11:0]             access_address,
  input  logic [31:0]             access_wdata,
  output logic                    access_done,
  output logic [31:0]             access_rdata,

  // sample front end
  input  logic                    boundary,
  input  logic                    frame_error,
  input  logic                    synced,
  output logic [7:0]              open_interval_sets,
  output logic [3:0]              open_product_shift,

  // finished interval, for the update pass
  output logic [7:0]              pass_sets_current,
  output logic [7:0]              pass_sets_previous,
  output logic [15:0]             pass_q_phase,
  output logic [15:0]             pass_q_rate,
  output logic [15:0]             pass_r,
  output logic [15:0]             pass_p11_init,
  output logic [16:0]             pass_mag_threshold,
  output logic [9:0]              pass_lead,
  output logic                    pass_fresh,

  // engine track buses
  input  logic [ENGINES-1:0]      track_valid,
  input  logic [ENGINES-1:0][7:0] track_element,
  input  logic [ENGINES-1:0]      track_weak,
  input  logic [ENGINES-1:0]      track_overflow,

  // calibration table port 0
  output logic                    cal_enable,
  output logic                    cal_write,
  output logic [7:0]              cal_address,
  output logic [31:0]             cal_wdata,
  input  logic [31:0]             cal_rdata,

  // formatter read on port 1
  input  logic                    cal_read_enable,
  input  logic [7:0]              cal_read_address
);

  // ===========================================================================
  // Map
  // ===========================================================================

  localparam logic [11:0] ADDRESS_CONTROL       = 12'h000;
  localparam logic [11:0] ADDRESS_INTERVAL_SETS = 12'h001;
  localparam logic [11:0] ADDRESS_PRODUCT_SHIFT = 12'h002;
  localparam logic [11:0] ADDRESS_MAG_THRESHOLD = 12'h003;
  localparam logic [11:0] ADDRESS_NOISE_Q       = 12'h004;
  localparam logic [11:0] ADDRESS_NOISE_R       = 12'h005;
  localparam logic [11:0] ADDRESS_LEAD          = 12'h006;
  localparam logic [11:0] ADDRESS_STATUS        = 12'h007;
  localparam logic [11:0] ADDRESS_INFO          = 12'h008;
  localparam logic [3:0]  ADDRESS_CAL_PAGE      = 4'h1;

  localparam logic [7:0]  SHORTEST_INTERVAL = (ENGINES == 1) ? 8'd32 :
                                              (ENGINES == 2) ? 8'd16 : 8'd11;
  localparam logic [15:0] INFO_TAG          = 16'h0B7C;
  localparam logic [31:0] INFO_WORD         = {INFO_TAG, SHORTEST_INTERVAL, 4'd0, 4'(ENGINES)};

  // Reset values
  localparam logic [3:0]  RESET_PRODUCT_SHIFT = 4'd8;
  localparam logic [16:0] RESET_MAG_THRESHOLD = 17'd64;
  localparam logic [15:0] RESET_Q_PHASE       = 16'd16;
  localparam logic [15:0] RESET_Q_RATE        = 16'd4;
  localparam logic [15:0] RESET_R             = 16'd256;
  localparam logic [15:0] RESET_P11_INIT      = 16'd4096;
  localparam logic [9:0]  RESET_LEAD          = 10'd32;

  // ===========================================================================
  // Register writes
  // ===========================================================================

  logic        restart;
  logic [7:0]  interval_sets;
  logic [3:0]  product_shift;
  logic [16:0] mag_threshold;
  logic [15:0] q_phase;
  logic [15:0] q_rate;
  logic [15:0] r;
  logic [15:0] p11_init;
  logic [9:0]  lead;
  logic        frame_error_sticky;

  logic        cal_page;
  logic        write_strobe;

  assign cal_page     = (access_address[11:8] == ADDRESS_CAL_PAGE);
  assign write_strobe = access_valid && access_write;

  always_ff @(posedge clock) begin
    if (reset) begin
      interval_sets <= SHORTEST_INTERVAL;
      product_shift <= RESET_PRODUCT_SHIFT;
      mag_threshold <= RESET_MAG_THRESHOLD;
      q_phase       <= RESET_Q_PHASE;
      q_rate        <= RESET_Q_RATE;
      r             <= RESET_R;
      p11_init      <= RESET_P11_INIT;
      lead          <= RESET_LEAD;
    end else if (write_strobe) begin
      case (access_address)
        ADDRESS_INTERVAL_SETS: begin
          if (access_wdata[7:0] < SHORTEST_INTERVAL) begin
            interval_sets <= SHORTEST_INTERVAL;
          end else begin
            interval_sets <= access_wdata[7:0];
          end
        end
        ADDRESS_PRODUCT_SHIFT: begin
          product_shift <= access_wdata[3:0];
        end
        ADDRESS_MAG_THRESHOLD: begin
          mag_threshold <= access_wdata[16:0];
        end
        ADDRESS_NOISE_Q: begin
          q_phase <= access_wdata[15:0];
          q_rate  <= access_wdata[31:16];
        end
        ADDRESS_NOISE_R: begin
          r        <= access_wdata[15:0];
          p11_init <= access_wdata[31:16];
        end
        ADDRESS_LEAD: begin
          lead <= access_wdata[9:0];
        end
        default: begin
        end
      endcase
    end
  end

  // RESTART is taken at the boundary, and a write in that cycle lands after it
  always_ff @(posedge clock) begin
    if (reset) begin
      restart <= 1'b0;
    end else if (write_strobe && access_address == ADDRESS_CONTROL) begin
      restart <= access_wdata[0];
    end else if (boundary) begin
      restart <= 1'b0;
    end
  end

  // FRAME_ERR is cleared by writing 1, and a new error in that cycle wins
  always_ff @(posedge clock) begin
    if (reset) begin
      frame_error_sticky <= 1'b0;
    end else if (frame_error) begin
      frame_error_sticky <= 1'b1;
    end else if (write_strobe && access_address == ADDRESS_STATUS && access_wdata[31]) begin
      frame_error_sticky <= 1'b0;
    end
  end

  // ===========================================================================
  // Interval shadows
  // ===========================================================================

  logic        open_restart;
  logic [16:0] open_mag_threshold;
  logic [15:0] open_q_phase;
  logic [15:0] open_q_rate;
  logic [15:0] open_r;
  logic [15:0] open_p11_init;
  logic [9:0]  open_lead;
  logic        tracking;

  // A write in the boundary cycle lands after the copy, so the shadows take
  // the registers' values from before the write.
  always_ff @(posedge clock) begin
    if (reset) begin
      open_interval_sets <= SHORTEST_INTERVAL;
      open_product_shift <= RESET_PRODUCT_SHIFT;
      open_restart       <= 1'b0;
      open_mag_threshold <= RESET_MAG_THRESHOLD;
      open_q_phase       <= RESET_Q_PHASE;
      open_q_rate        <= RESET_Q_RATE;
      open_r             <= RESET_R;
      open_p11_init      <= RESET_P11_INIT;
      open_lead          <= RESET_LEAD;

      pass_sets_current  <= SHORTEST_INTERVAL;
      pass_sets_previous <= SHORTEST_INTERVAL;
      pass_q_phase       <= RESET_Q_PHASE;
      pass_q_rate        <= RESET_Q_RATE;
      pass_r             <= RESET_R;
      pass_p11_init      <= RESET_P11_INIT;
      pass_mag_threshold <= RESET_MAG_THRESHOLD;
      pass_lead          <= RESET_LEAD;
      pass_fresh         <= 1'b1;
      tracking           <= 1'b0;
    end else if (boundary) begin
      open_interval_sets <= interval_sets;
      open_product_shift <= product_shift;
      open_restart       <= restart;
      open_mag_threshold <= mag_threshold;
      open_q_phase       <= q_phase;
      open_q_rate        <= q_rate;
      open_r             <= r;
      open_p11_init      <= p11_init;
      open_lead          <= lead;

      pass_sets_current  <= open_interval_sets;
      pass_sets_previous <= tracking ? pass_sets_current : open_interval_sets;
      pass_q_phase       <= open_q_phase;
      pass_q_rate        <= open_q_rate;
      pass_r             <= open_r;
      pass_p11_init      <= open_p11_init;
      pass_mag_threshold <= open_mag_threshold;
      pass_lead          <= open_lead;
      pass_fresh         <= open_restart || !tracking;
      tracking           <= 1'b1;
    end
  end

  // ===========================================================================
  // Pass counts
  // ===========================================================================

  logic [8:0] weak_count;
  logic [8:0] overflow_count;
  logic [8:0] weak_total;
  logic [8:0] overflow_total;
  logic [8:0] status_weak;
  logic [8:0] status_overflow;
  logic       pass_end;

  always_comb begin
    weak_total     = weak_count;
    overflow_total = overflow_count;
    pass_end       = 1'b0;
    for (int m = 0; m < ENGINES; m++) begin
      if (track_valid[m]) begin
        weak_total     = weak_total + 9'(track_weak[m]);
        overflow_total = overflow_total + 9'(track_overflow[m]);
        if (track_element[m] == 8'd255) begin
          pass_end = 1'b1;
        end
      end
    end
  end

  // The track of element 255 closes a pass, so the counts publish there
  always_ff @(posedge clock) begin
    if (reset) begin
      weak_count      <= 9'd0;
      overflow_count  <= 9'd0;
      status_weak     <= 9'd0;
      status_overflow <= 9'd0;
    end else if (pass_end) begin
      weak_count      <= 9'd0;
      overflow_count  <= 9'd0;
      status_weak     <= weak_total;
      status_overflow <= overflow_total;
    end else begin
      weak_count      <= weak_total;
      overflow_count  <= overflow_total;
    end
  end

  // ===========================================================================
  // Calibration window
  // ===========================================================================

  logic       cal_pending;
  logic       cal_pending_write;
  logic       cal_collision;
  logic       cal_read_issued;
  logic       cal_selected;

  always_ff @(posedge clock) begin
    if (access_valid && cal_page) begin
      cal_address       <= access_address[7:0];
      cal_wdata         <= access_wdata;
    end
  end

  // A write to the word that port 1 reads in the same cycle waits one cycle,
  // because the macro gives no defined result for that pair. The command then
  // uses the old offset.
  assign cal_collision = cal_pending_write && cal_read_enable && (cal_read_address == cal_address);
  assign cal_enable    = cal_pending && !cal_collision;
  assign cal_write     = cal_pending_write;

  always_ff @(posedge clock) begin
    if (reset) begin
      cal_pending       <= 1'b0;
      cal_pending_write <= 1'b0;
      cal_read_issued   <= 1'b0;
    end else begin
      if (access_valid && cal_page) begin
        cal_pending       <= 1'b1;
        cal_pending_write <= access_write;
      end else if (cal_enable) begin
        cal_pending <= 1'b0;
      end

      cal_read_issued <= cal_enable && !cal_pending_write;
    end
  end

  // Capture at the macro's data pins, every cycle and without an enable
  logic [31:0] cal_capture;

  always_ff @(posedge clock) begin
    cal_capture <= cal_rdata;
  end

  // ===========================================================================
  // Register reads and completion
  // ===========================================================================

  logic [31:0] read_word;
  logic [31:0] read_data;

  always_comb begin
    case (access_address)
      ADDRESS_CONTROL:       read_word = {31'd0, restart};
      ADDRESS_INTERVAL_SETS: read_word = {24'd0, interval_sets};
      ADDRESS_PRODUCT_SHIFT: read_word = {28'd0, product_shift};
      ADDRESS_MAG_THRESHOLD: read_word = {15'd0, mag_threshold};
      ADDRESS_NOISE_Q:       read_word = {q_rate, q_phase};
      ADDRESS_NOISE_R:       read_word = {p11_init, r};
      ADDRESS_LEAD:          read_word = {22'd0, lead};
      ADDRESS_STATUS:        read_word = {frame_error_sticky, synced, 5'd0, status_weak, 7'd0, status_overflow};
      ADDRESS_INFO:          read_word = INFO_WORD;
      default:               read_word = 32'd0;
    endcase
  end

  // Writes answer with 0
  always_ff @(posedge clock) begin
    if (access_valid) begin
      read_data    <= access_write ? 32'd0 : read_word;
      cal_selected <= cal_page && !access_write;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      access_done <= 1'b0;
    end else begin
      access_done <= (access_valid && !cal_page) || (cal_enable && cal_pending_write) || cal_read_issued;
    end
  end

  assign access_rdata = cal_selected ? cal_capture : read_data;

endmodule
