// ---------------------------------------------------------------------------
// btk_sample_in.sv: sample stream capture, framing and beat bus
// ---------------------------------------------------------------------------

module btk_sample_in (
  input  logic        clock,
  input  logic        reset,

  // sample stream pins
  input  logic        smp_valid,
  input  logic        smp_first,
  input  logic [31:0] smp_elem_i,
  input  logic [31:0] smp_elem_q,
  input  logic [15:0] smp_ref_i,
  input  logic [15:0] smp_ref_q,
  output logic        smp_ready,

  // open interval shadows
  input  logic [7:0]  open_interval_sets,
  input  logic [3:0]  open_product_shift,

  // extractor
  input  logic        bubble,
  output logic        open_half,

  // beat bus to the lanes
  output logic        beat_valid,
  output logic [5:0]  beat_index,
  output logic [31:0] beat_elem_i,
  output logic [31:0] beat_elem_q,
  output logic [15:0] beat_ref_i,
  output logic [15:0] beat_ref_q,
  output logic        beat_half,
  output logic        beat_fresh,
  output logic [3:0]  beat_shift,

  // interval events
  output logic        boundary,
  output logic        frame_error,
  output logic        synced
);

  // -------------------------------------------------------------------------
  // Pin capture
  // -------------------------------------------------------------------------
  logic        valid_pin;
  logic        first_pin;
  logic [31:0] elem_i_pin;
  logic [31:0] elem_q_pin;
  logic [15:0] ref_i_pin;
  logic [15:0] ref_q_pin;

  always_ff @(posedge clock) begin
    valid_pin  <= smp_valid;
    first_pin  <= smp_first;
    elem_i_pin <= smp_elem_i;
    elem_q_pin <= smp_elem_q;
    ref_i_pin  <= smp_ref_i;
    ref_q_pin  <= smp_ref_q;
  end

  // -------------------------------------------------------------------------
  // Ready and acceptance
  // -------------------------------------------------------------------------
  logic ready_q;
  logic ready_sampled;
  logic accepted;

  // The extractor asks for one low cycle per frame so that the beat it
  // blocks leaves the lanes' port 0 free in its read slot.
  always_ff @(posedge clock) begin
    if (reset) begin
      ready_q       <= 1'b0;
      ready_sampled <= 1'b0;
    end else begin
      ready_q       <= ~bubble;
      ready_sampled <= ready_q;
    end
  end

  assign smp_ready = ready_q;
  assign accepted  = valid_pin & ready_sampled;

  // -------------------------------------------------------------------------
  // Framing
  // -------------------------------------------------------------------------
  logic [5:0] beat_count;
  logic       discarding;
  logic [7:0] set_count;
  logic       synced_q;
  logic       half_q;

  logic       take;
  logic       early_first;
  logic       stray;
  logic [5:0] take_index;
  logic       set_done;
  logic       last_set;

  assign early_first = accepted & first_pin & synced_q & ~discarding & (beat_count != 6'd0);
  assign stray       = accepted & ~first_pin & synced_q & (discarding | (beat_count == 6'd0));
  assign take        = accepted & (first_pin | (synced_q & ~discarding & (beat_count != 6'd0)));
  assign take_index  = first_pin ? 6'd0 : beat_count;
  assign set_done    = take & (take_index == 6'd63);
  assign last_set    = ({1'b0, set_count} + 9'd1) >= {1'b0, open_interval_sets};

  // The boundary leaves unregistered, so the open shadows change in time for
  // a beat accepted in the very next cycle.
  assign boundary    = set_done & last_set;

  always_ff @(posedge clock) begin
    if (reset) begin
      beat_count <= 6'd0;
      discarding <= 1'b0;
      set_count  <= 8'd0;
      synced_q   <= 1'b0;
      half_q     <= 1'b0;
    end else begin
      if (take) begin
        beat_count <= take_index + 6'd1;
      end

      if (take & first_pin) begin
        discarding <= 1'b0;
        synced_q   <= 1'b1;
      end else if (stray) begin
        discarding <= 1'b1;
      end

      if (boundary) begin
        set_count <= 8'd0;
        half_q    <= ~half_q;
      end else if (set_done) begin
        set_count <= set_count + 8'd1;
      end
    end
  end

  assign open_half = half_q;
  assign synced    = synced_q;

  always_ff @(posedge clock) begin
    if (reset) begin
      frame_error <= 1'b0;
    end else begin
      frame_error <= early_first | stray;
    end
  end

  // -------------------------------------------------------------------------
  // Beat bus
  // -------------------------------------------------------------------------
  always_ff @(posedge clock) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= take;
    end
  end

  // Half and fresh flag travel with the beat, so the swap at the boundary
  // cannot redirect writes that are still in a lane's pipeline.
  always_ff @(posedge clock) begin
    beat_index  <= take_index;
    beat_elem_i <= elem_i_pin;
    beat_elem_q <= elem_q_pin;
    beat_ref_i  <= ref_i_pin;
    beat_ref_q  <= ref_q_pin;
    beat_half   <= half_q;
    beat_fresh  <= (set_count == 8'd0);
    beat_shift  <= open_product_shift;
  end

endmodule
