// ============================================================================
// tiv_reset_dist.sv : main reset synchronizer and distribution registers
// ============================================================================

module tiv_reset_dist (
  input  logic       clk,
  input  logic       rst_n,
  output logic [3:0] pipe_rst_n,
  output logic       reset_ring,
  output logic       reset_channel,
  output logic       reset_east,
  output logic       reset_binding,
  output logic       reset_capture
);

  logic reset_sync;

  tiv_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .reset       (reset_sync)
  );

  // One register per destination. Each destination registers its reset
  // once more, so the whole domain leaves reset in the same cycle.
  always_ff @(posedge clk) begin
    pipe_rst_n[0] <= ~reset_sync;
    pipe_rst_n[1] <= ~reset_sync;
    pipe_rst_n[2] <= ~reset_sync;
    pipe_rst_n[3] <= ~reset_sync;
    reset_ring    <= reset_sync;
    reset_channel <= reset_sync;
    reset_east    <= reset_sync;
    reset_binding <= reset_sync;
    reset_capture <= reset_sync;
  end

endmodule
