// ============================================================================
// ICGx1_ASAP7_75t_R.v : behavioural model of the kit's clock gate cell
// ============================================================================

// For the project's own simulations only. Sign-off builds its cell models
// from the Liberty views.
module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg open;

  always @(CLK or ENA or SE)
    if (!CLK)
      open <= ENA | SE;

  assign GCLK = CLK & open;

endmodule
