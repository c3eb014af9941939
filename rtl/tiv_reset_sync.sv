// ============================================================================
// tiv_reset_sync.sv : reset synchronizer, active-high output
// ============================================================================

module tiv_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic reset
);

  // Both edges of the reset are synchronous, because no scan flop of the
  // library has an asynchronous clear.
  logic meta;
  logic stable;

  always_ff @(posedge clk) begin
    meta   <= rst_n_async;
    stable <= meta;
  end

  assign reset = ~stable;

endmodule
