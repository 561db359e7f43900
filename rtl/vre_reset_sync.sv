// -----------------------------------------------------------------------------
// vre_reset_sync.sv  Reset synchronizer with scan bypass
// -----------------------------------------------------------------------------

module vre_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  // Both edges pass through the two stages, so assertion is synchronous too
  // and no flop of the design needs an asynchronous reset.
  logic [1:0] stages;

  always_ff @(posedge clk) begin
    stages <= {stages[0], reset_in_n};
  end

  // Scan bypass
  assign reset_out_n = test_mode ? reset_in_n : stages[1];

endmodule
