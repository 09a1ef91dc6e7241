// ---------------------------------------------------------------------------
// btk.sv: beam tracker top level
// ---------------------------------------------------------------------------

module btk #(
  parameter int ENGINES = 2
) (
  input  logic        clk_trk,
  input  logic        rst_trk_n,

  // sample stream
  input  logic        smp_valid,
  input  logic        smp_first,
  output logic        smp_ready,
  input  logic [31:0] smp_elem_i,
  input  logic [31:0] smp_elem_q,
  input  logic [15:0] smp_ref_i,
  input  logic [15:0] smp_ref_q,

  // phase commands
  output logic        cmd_valid,
  output logic        cmd_boundary,
  output logic [7:0]  cmd_element,
  output logic [11:0] cmd_phase,

  // register port
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Measurement timing fixed by the extractor
  localparam int MEASURE_OFFSET = 14;

  // ===========================================================================
  // Resets and test controls
  // ===========================================================================

  logic reset_trk;
  logic reset_cfg;
  logic test_enable;

  btk_reset_sync u_trk_reset_sync (
    .clock       (clk_trk),
    .reset_pin_n (rst_trk_n),
    .test_mode   (test_mode),
    .reset       (reset_trk)
  );

  btk_reset_sync u_cfg_reset_sync (
    .clock       (clk_cfg),
    .reset_pin_n (rst_cfg_n),
    .test_mode   (test_mode),
    .reset       (reset_cfg)
  );

  assign test_enable = scan_en || test_mode;

  // The flow stitches the chains onto these pins after placement
  assign scan_out = 8'd0;

  // ===========================================================================
  // Sample front end
  // ===========================================================================

  logic        beat_valid;
  logic [5:0]  beat_index;
  logic [31:0] beat_elem_i;
  logic [31:0] beat_elem_q;
  logic [15:0] beat_ref_i;
  logic [15:0] beat_ref_q;
  logic        beat_half;
  logic        beat_fresh;
  logic [3:0]  beat_shift;

  logic        boundary;
  logic        frame_error;
  logic        synced;
  logic        bubble;
  logic        open_half;
  logic [7:0]  open_interval_sets;
  logic [3:0]  open_product_shift;

  btk_sample_in u_sample_in (
    .clock              (clk_trk),
    .reset              (reset_trk),
    .smp_valid          (smp_valid),
    .smp_first          (smp_first),
    .smp_elem_i         (smp_elem_i),
    .smp_elem_q         (smp_elem_q),
    .smp_ref_i          (smp_ref_i),
    .smp_ref_q          (smp_ref_q),
    .smp_ready          (smp_ready),
    .open_interval_sets (open_interval_sets),
    .open_product_shift (open_product_shift),
    .bubble             (bubble),
    .open_half          (open_half),
    .beat_valid         (beat_valid),
    .beat_index         (beat_index),
    .beat_elem_i        (beat_elem_i),
    .beat_elem_q        (beat_elem_q),
    .beat_ref_i         (beat_ref_i),
    .beat_ref_q         (beat_ref_q),
    .beat_half          (beat_half),
    .beat_fresh         (beat_fresh),
    .beat_shift         (beat_shift),
    .boundary           (boundary),
    .frame_error        (frame_error),
    .synced             (synced)
  );

  // ===========================================================================
  // Correlator lanes
  // ===========================================================================

  logic [3:0]  lane_read_enable;
  logic [7:0]  lane_read_address;
  logic [31:0] lane_read_data [4];


  btk_lane #(
    .LANE (0)
  ) u_lane0 (
    .clock        (clk_trk),
    .reset        (reset_trk),
    .test_enable  (test_enable),
    .scan_shift   (scan_en),
    .beat_valid   (beat_valid),
    .beat_index   (beat_index),
    .beat_elem_i  (beat_elem_i),
    .beat_elem_q  (beat_elem_q),
    .beat_ref_i   (beat_ref_i),
    .beat_ref_q   (beat_ref_q),
    .beat_half    (beat_half),
    .beat_fresh   (beat_fresh),
    .beat_shift   (beat_shift),
    .read_enable  (lane_read_enable[0]),
    .read_address (lane_read_address),
    .read_data    (lane_read_data[0])
  );

  btk_lane #(
    .LANE (1)
  ) u_lane1 (
    .clock        (clk_trk),
    .reset        (reset_trk),
    .test_enable  (test_enable),
    .scan_shift   (scan_en),
    .beat_valid   (beat_valid),
    .beat_index   (beat_index),
    .beat_elem_i  (beat_elem_i),
    .beat_elem_q  (beat_elem_q),
    .beat_ref_i   (beat_ref_i),
    .beat_ref_q   (beat_ref_q),
    .beat_half    (beat_half),
    .beat_fresh   (beat_fresh),
    .beat_shift   (beat_shift),
    .read_enable  (lane_read_enable[1]),
    .read_address (lane_read_address),
    .read_data    (lane_read_data[1])
  );

  btk_lane #(
    .LANE (2)
  ) u_lane2 (
    .clock        (clk_trk),
    .reset        (reset_trk),
    .test_enable  (test_enable),
    .scan_shift   (scan_en),
    .beat_valid   (beat_valid),
    .beat_index   (beat_index),
    .beat_elem_i  (beat_elem_i),
    .beat_elem_q  (beat_elem_q),
    .beat_ref_i   (beat_ref_i),
    .beat_ref_q   (beat_ref_q),
    .beat_half    (beat_half),
    .beat_fresh   (beat_fresh),
    .beat_shift   (beat_shift),
    .read_enable  (lane_read_enable[2]),
    .read_address (lane_read_address),
    .read_data    (lane_read_data[2])
  );

  btk_lane #(
    .LANE (3)
  ) u_lane3 (
    .clock        (clk_trk),
    .reset        (reset_trk),
    .test_enable  (test_enable),
    .scan_shift   (scan_en),
    .beat_valid   (beat_valid),
    .beat_index   (beat_index),
    .beat_elem_i  (beat_elem_i),
    .beat_elem_q  (beat_elem_q),
    .beat_ref_i   (beat_ref_i),
    .beat_ref_q   (beat_ref_q),
    .beat_half    (beat_half),
    .beat_fresh   (beat_fresh),
    .beat_shift   (beat_shift),
    .read_enable  (lane_read_enable[3]),
    .read_address (lane_read_address),
    .read_data    (lane_read_data[3])
  );

  // ===========================================================================
  // Phase extractor
  // ===========================================================================

  logic                     pass_start;
  logic [ENGINES-1:0]       measure_valid;
  logic [ENGINES-1:0][7:0]  measure_element;
  logic [ENGINES-1:0][15:0] measure_phase;
  logic [ENGINES-1:0][16:0] measure_magnitude;
  logic [ENGINES-1:0]       measure_overflow;

  btk_extract u_extract (
    .clock               (clk_trk),
    .reset               (reset_trk),
    .test_enable         (test_enable),
    .boundary            (boundary),
    .open_half           (open_half),
    .bubble              (bubble),
    .read_enable         (lane_read_enable),
    .read_address        (lane_read_address),
    .read_data_0         (lane_read_data[0]),
    .read_data_1         (lane_read_data[1]),
    .read_data_2         (lane_read_data[2]),
    .read_data_3         (lane_read_data[3]),
    .pass_start          (pass_start),
    .measure_valid_0     (measure_valid[0]),
    .measure_element_0   (measure_element[0]),
    .measure_phase_0     (measure_phase[0]),
    .measure_magnitude_0 (measure_magnitude[0]),
    .measure_overflow_0  (measure_overflow[0]),
    .measure_valid_1     (measure_valid[1]),
    .measure_element_1   (measure_element[1]),
    .measure_phase_1     (measure_phase[1]),
    .measure_magnitude_1 (measure_magnitude[1]),
    .measure_overflow_1  (measure_overflow[1])
  );

  // ===========================================================================
  // Kalman engines
  // ===========================================================================

  logic [7:0]  pass_sets_current;
  logic [7:0]  pass_sets_previous;
  logic [15:0] pass_q_phase;
  logic [15:0] pass_q_rate;
  logic [15:0] pass_r;
  logic [15:0] pass_p11_init;
  logic [16:0] pass_mag_threshold;
  logic [9:0]  pass_lead;
  logic        pass_fresh;

  logic [ENGINES-1:0]       track_valid;
  logic [ENGINES-1:0][7:0]  track_element;
  logic [ENGINES-1:0][23:0] track_phase;
  logic [ENGINES-1:0]       track_weak;
  logic [ENGINES-1:0]       track_overflow;

  btk_engine #(
    .ENGINE_INDEX   (0),
    .MEASURE_OFFSET (MEASURE_OFFSET)
  ) u_engine0 (
    .clock              (clk_trk),
    .reset              (reset_trk),
    .test_enable        (test_enable),
    .scan_shift         (scan_en),
    .pass_start         (pass_start),
    .pass_sets_current  (pass_sets_current),
    .pass_sets_previous (pass_sets_previous),
    .pass_q_phase       (pass_q_phase),
    .pass_q_rate        (pass_q_rate),
    .pass_r             (pass_r),
    .pass_p11_init      (pass_p11_init),
    .pass_mag_threshold (pass_mag_threshold),
    .pass_lead          (pass_lead),
    .pass_fresh         (pass_fresh),
    .measure_valid      (measure_valid[0]),
    .measure_element    (measure_element[0]),
    .measure_phase      (measure_phase[0]),
    .measure_magnitude  (measure_magnitude[0]),
    .measure_overflow   (measure_overflow[0]),
    .track_valid        (track_valid[0]),
    .track_element      (track_element[0]),
    .track_phase        (track_phase[0]),
    .track_weak         (track_weak[0]),
    .track_overflow     (track_overflow[0])
  );

  btk_engine #(
    .ENGINE_INDEX   (1),
    .MEASURE_OFFSET (MEASURE_OFFSET)
  ) u_engine1 (
    .clock              (clk_trk),
    .reset              (reset_trk),
    .test_enable        (test_enable),
    .scan_shift         (scan_en),
    .pass_start         (pass_start),
    .pass_sets_current  (pass_sets_current),
    .pass_sets_previous (pass_sets_previous),
    .pass_q_phase       (pass_q_phase),
    .pass_q_rate        (pass_q_rate),
    .pass_r             (pass_r),
    .pass_p11_init      (pass_p11_init),
    .pass_mag_threshold (pass_mag_threshold),
    .pass_lead          (pass_lead),
    .pass_fresh         (pass_fresh),
    .measure_valid      (measure_valid[1]),
    .measure_element    (measure_element[1]),
    .measure_phase      (measure_phase[1]),
    .measure_magnitude  (measure_magnitude[1]),
    .measure_overflow   (measure_overflow[1]),
    .track_valid        (track_valid[1]),
    .track_element      (track_element[1]),
    .track_phase        (track_phase[1]),
    .track_weak         (track_weak[1]),
    .track_overflow     (track_overflow[1])
  );

  // ===========================================================================
  // Command formatter and calibration table
  // ===========================================================================

  logic        cal_read_enable;
  logic [7:0]  cal_read_address;
  logic [31:0] cal_read_word;

  logic        cal_enable;
  logic        cal_write;
  logic [7:0]  cal_address;
  logic [31:0] cal_wdata;
  logic [31:0] cal_rdata;

  btk_format #(
    .ENGINES (ENGINES)
  ) u_format (
    .clock            (clk_trk),
    .reset            (reset_trk),
    .test_enable      (test_enable),
    .track_valid      (track_valid),
    .track_element    (track_element),
    .track_phase      (track_phase),
    .boundary         (boundary),
    .cal_read_enable  (cal_read_enable),
    .cal_read_address (cal_read_address),
    .cal_read_offset  (cal_read_word[15:0]),
    .cmd_valid        (cmd_valid),
    .cmd_boundary     (cmd_boundary),
    .cmd_element      (cmd_element),
    .cmd_phase        (cmd_phase)
  );

  // Both ports run on ungated clk_trk, so a register write is never lost.
  // Both chip selects are held inactive while scan data shifts (design
  // review B1).
  btk_sram_256x32 u_cal (
    .clk0   (clk_trk),
    .csb0   (!cal_enable || scan_en),
    .web0   (!cal_write),
    .wmask0 (4'hF),
    .addr0  (cal_address),
    .din0   (cal_wdata),
    .dout0  (cal_rdata),
    .clk1   (clk_trk),
    .csb1   (!cal_read_enable || scan_en),
    .addr1  (cal_read_address),
    .dout1  (cal_read_word)
  );

  // ===========================================================================
  // Registers and register port
  // ===========================================================================

  logic        access_valid;
  logic        access_write;
  logic [11:0] access_address;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;

  btk_regs #(
    .ENGINES (ENGINES)
  ) u_regs (
    .clock              (clk_trk),
    .reset              (reset_trk),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_wdata       (access_wdata),
    .access_done        (access_done),
    .access_rdata       (access_rdata),
    .boundary           (boundary),
    .frame_error        (frame_error),
    .synced             (synced),
    .open_interval_sets (open_interval_sets),
    .open_product_shift (open_product_shift),
    .pass_sets_current  (pass_sets_current),
    .pass_sets_previous (pass_sets_previous),
    .pass_q_phase       (pass_q_phase),
    .pass_q_rate        (pass_q_rate),
    .pass_r             (pass_r),
    .pass_p11_init      (pass_p11_init),
    .pass_mag_threshold (pass_mag_threshold),
    .pass_lead          (pass_lead),
    .pass_fresh         (pass_fresh),
    .track_valid        (track_valid),
    .track_element      (track_element),
    .track_weak         (track_weak),
    .track_overflow     (track_overflow),
    .cal_enable         (cal_enable),
    .cal_write          (cal_write),
    .cal_address        (cal_address),
    .cal_wdata          (cal_wdata),
    .cal_rdata          (cal_rdata),
    .cal_read_enable    (cal_read_enable),
    .cal_read_address   (cal_read_address)
  );

  btk_cfg_port u_cfg_port (
    .clock_cfg      (clk_cfg),
    .reset_cfg      (reset_cfg),
    .clock_trk      (clk_trk),
    .reset_trk      (reset_trk),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata)
  );

endmodule
