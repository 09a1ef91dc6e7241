// ---------------------------------------------------------------------------
// miter_front.sv: sample input and registers against their mutant
// ---------------------------------------------------------------------------

module miter_front #(
  parameter int RESET_LOW_CYCLES = 20
) (
  input logic             clk_trk,
  input logic             rst_trk_n,
  input logic             test_mode,

  input logic             smp_valid,
  input logic             smp_first,
  input logic [31:0]      smp_elem_i,
  input logic [31:0]      smp_elem_q,
  input logic [15:0]      smp_ref_i,
  input logic [15:0]      smp_ref_q,

  input logic             bubble,
  input logic             access_valid,
  input logic             access_write,
  input logic [11:0]      access_address,
  input logic [31:0]      access_wdata,
  input logic [1:0]       track_valid,
  input logic [1:0][7:0]  track_element,
  input logic [1:0]       track_weak,
  input logic [1:0]       track_overflow,
  input logic [31:0]      cal_rdata,
  input logic             cal_read_enable,
  input logic [7:0]       cal_read_address
);

  // ===========================================================================
  // Interface rules
  // ===========================================================================

  // Function mode
  always_comb begin
    assume (!test_mode);
  end

  // rst_trk_n low for its minimum length
  logic [7:0] low_count = '0;

  always_ff @(posedge clk_trk) begin
    if (rst_trk_n) begin
      low_count <= '0;
    end else if (low_count != 8'hFF) begin
      low_count <= low_count + 8'd1;
    end
  end

  always_comb begin
    if (low_count != 8'd0 && low_count < 8'(RESET_LOW_CYCLES)) begin
      assume (!rst_trk_n);
    end
  end

  // ===========================================================================
  // Both copies
  // ===========================================================================

  logic reset_trk;

  btk_reset_sync u_trk_reset_sync (
    .clock       (clk_trk),
    .reset_pin_n (rst_trk_n),
    .test_mode   (test_mode),
    .reset       (reset_trk)
  );

  typedef struct packed {
    logic        smp_ready;
    logic        open_half;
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
    logic        synced;
    logic        access_done;
    logic [31:0] access_rdata;
    logic [7:0]  pass_sets_current;
    logic [7:0]  pass_sets_previous;
    logic [15:0] pass_q_phase;
    logic [15:0] pass_q_rate;
    logic [15:0] pass_r;
    logic [15:0] pass_p11_init;
    logic [16:0] pass_mag_threshold;
    logic [9:0]  pass_lead;
    logic        pass_fresh;
    logic        cal_enable;
    logic        cal_write;
    logic [7:0]  cal_address;
    logic [31:0] cal_wdata;
  } front_outputs_t;

  front_outputs_t gold;
  front_outputs_t mutant;

  logic       gold_frame_error;
  logic       mutant_frame_error;
  logic [7:0] gold_open_interval_sets;
  logic [7:0] mutant_open_interval_sets;
  logic [3:0] gold_open_product_shift;
  logic [3:0] mutant_open_product_shift;

  btk_sample_in u_gold_sample_in (
    .clock              (clk_trk),
    .reset              (reset_trk),
    .smp_valid          (smp_valid),
    .smp_first          (smp_first),
    .smp_elem_i         (smp_elem_i),
    .smp_elem_q         (smp_elem_q),
    .smp_ref_i          (smp_ref_i),
    .smp_ref_q          (smp_ref_q),
    .smp_ready          (gold.smp_ready),
    .open_interval_sets (gold_open_interval_sets),
    .open_product_shift (gold_open_product_shift),
    .bubble             (bubble),
    .open_half          (gold.open_half),
    .beat_valid         (gold.beat_valid),
    .beat_index         (gold.beat_index),
    .beat_elem_i        (gold.beat_elem_i),
    .beat_elem_q        (gold.beat_elem_q),
    .beat_ref_i         (gold.beat_ref_i),
    .beat_ref_q         (gold.beat_ref_q),
    .beat_half          (gold.beat_half),
    .beat_fresh         (gold.beat_fresh),
    .beat_shift         (gold.beat_shift),
    .boundary           (gold.boundary),
    .frame_error        (gold_frame_error),
    .synced             (gold.synced)
  );

  btk_regs u_gold_regs (
    .clock              (clk_trk),
    .reset              (reset_trk),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_wdata       (access_wdata),
    .access_done        (gold.access_done),
    .access_rdata       (gold.access_rdata),
    .boundary           (gold.boundary),
    .frame_error        (gold_frame_error),
    .synced             (gold.synced),
    .open_interval_sets (gold_open_interval_sets),
    .open_product_shift (gold_open_product_shift),
    .pass_sets_current  (gold.pass_sets_current),
    .pass_sets_previous (gold.pass_sets_previous),
    .pass_q_phase       (gold.pass_q_phase),
    .pass_q_rate        (gold.pass_q_rate),
    .pass_r             (gold.pass_r),
    .pass_p11_init      (gold.pass_p11_init),
    .pass_mag_threshold (gold.pass_mag_threshold),
    .pass_lead          (gold.pass_lead),
    .pass_fresh         (gold.pass_fresh),
    .track_valid        (track_valid),
    .track_element      (track_element),
    .track_weak         (track_weak),
    .track_overflow     (track_overflow),
    .cal_enable         (gold.cal_enable),
    .cal_write          (gold.cal_write),
    .cal_address        (gold.cal_address),
    .cal_wdata          (gold.cal_wdata),
    .cal_rdata          (cal_rdata),
    .cal_read_enable    (cal_read_enable),
    .cal_read_address   (cal_read_address)
  );

  btk_sample_in_mutant u_mutant_sample_in (
    .clock              (clk_trk),
    .reset              (reset_trk),
    .smp_valid          (smp_valid),
    .smp_first          (smp_first),
    .smp_elem_i         (smp_elem_i),
    .smp_elem_q         (smp_elem_q),
    .smp_ref_i          (smp_ref_i),
    .smp_ref_q          (smp_ref_q),
    .smp_ready          (mutant.smp_ready),
    .open_interval_sets (mutant_open_interval_sets),
    .open_product_shift (mutant_open_product_shift),
    .bubble             (bubble),
    .open_half          (mutant.open_half),
    .beat_valid         (mutant.beat_valid),
    .beat_index         (mutant.beat_index),
    .beat_elem_i        (mutant.beat_elem_i),
    .beat_elem_q        (mutant.beat_elem_q),
    .beat_ref_i         (mutant.beat_ref_i),
    .beat_ref_q         (mutant.beat_ref_q),
    .beat_half          (mutant.beat_half),
    .beat_fresh         (mutant.beat_fresh),
    .beat_shift         (mutant.beat_shift),
    .boundary           (mutant.boundary),
    .frame_error        (mutant_frame_error),
    .synced             (mutant.synced)
  );

  btk_regs u_mutant_regs (
    .clock              (clk_trk),
    .reset              (reset_trk),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_wdata       (access_wdata),
    .access_done        (mutant.access_done),
    .access_rdata       (mutant.access_rdata),
    .boundary           (mutant.boundary),
    .frame_error        (mutant_frame_error),
    .synced             (mutant.synced),
    .open_interval_sets (mutant_open_interval_sets),
    .open_product_shift (mutant_open_product_shift),
    .pass_sets_current  (mutant.pass_sets_current),
    .pass_sets_previous (mutant.pass_sets_previous),
    .pass_q_phase       (mutant.pass_q_phase),
    .pass_q_rate        (mutant.pass_q_rate),
    .pass_r             (mutant.pass_r),
    .pass_p11_init      (mutant.pass_p11_init),
    .pass_mag_threshold (mutant.pass_mag_threshold),
    .pass_lead          (mutant.pass_lead),
    .pass_fresh         (mutant.pass_fresh),
    .track_valid        (track_valid),
    .track_element      (track_element),
    .track_weak         (track_weak),
    .track_overflow     (track_overflow),
    .cal_enable         (mutant.cal_enable),
    .cal_write          (mutant.cal_write),
    .cal_address        (mutant.cal_address),
    .cal_wdata          (mutant.cal_wdata),
    .cal_rdata          (cal_rdata),
    .cal_read_enable    (cal_read_enable),
    .cal_read_address   (cal_read_address)
  );

  // ===========================================================================
  // Equal outputs
  // ===========================================================================

  always_comb begin
    assert (gold == mutant);
  end

endmodule
