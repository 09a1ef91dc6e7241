// ---------------------------------------------------------------------------
// btk_sync.sv: two-flop level synchronizer
// ---------------------------------------------------------------------------

module btk_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clock,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] meta;

  // The stages have no reset, so nothing is combined with the asynchronous
  // input ahead of the first flop. The far side's reset clears the level.
  always_ff @(posedge clock) begin
    meta     <= data_in;
    data_out <= meta;
  end

endmodule
