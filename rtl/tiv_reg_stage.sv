// ============================================================================
// tiv_reg_stage.sv : register bus pipeline register
// ============================================================================

module tiv_reg_stage #(
  parameter int WIDTH = 49
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  logic reset_local;

  always_ff @(posedge clk) begin
    reset_local <= reset;
  end

  always_ff @(posedge clk) begin
    if (reset_local) begin
      out_valid <= 1'b0;
    end
    else begin
      out_valid <= in_valid;
    end
  end

  // Every source drives zero data with its valid low
  always_ff @(posedge clk) begin
    out_data <= in_data;
  end

endmodule
