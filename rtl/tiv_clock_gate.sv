// ============================================================================
// tiv_clock_gate.sv : clock gate wrapper with reset and scan enable
// ============================================================================

module tiv_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic scan_en,
  output logic gated_clk
);

  // The synchronous reset opens the gate, so that every register behind it
  // sees clock edges for the whole reset.
  logic open;

  assign open = enable | reset;

  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (open),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
