// ---------------------------------------------------------------------------
// btk_reset_sync.sv: reset pin synchronizer with test bypass
// ---------------------------------------------------------------------------

module btk_reset_sync (
  input  logic clock,
  input  logic reset_pin_n,
  input  logic test_mode,
  output logic reset
);

  logic meta_n;
  logic stable_n;

  // Both edges of the pin are taken synchronously, so asserting reset never
  // changes a flop between clock edges.
  always_ff @(posedge clock) begin
    meta_n   <= reset_pin_n;
    stable_n <= meta_n;
  end

  // Scan shift moves arbitrary values through both stages, so test mode
  // takes the pin itself.
  assign reset = test_mode ? ~reset_pin_n : ~stable_n;

endmodule
