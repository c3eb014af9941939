// ============================================================================
// tiv_top_capture_register.sv : east-end register of one capture bus
// ============================================================================

module tiv_top_capture_register (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic         in_kind,
  input  logic [4:0]   in_reason,
  input  logic [1:0]   in_verdict,
  input  logic [15:0]  in_tag,
  input  logic [335:0] in_data,
  output logic         out_valid,
  output logic         out_kind,
  output logic [4:0]   out_reason,
  output logic [1:0]   out_verdict,
  output logic [15:0]  out_tag,
  output logic [335:0] out_data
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

  // The fields are read only with the valid, so they are clocked only when
  // a transfer arrives and otherwise keep the last one.
  logic fields_clk;

  tiv_clock_gate u_gate (
    .clk       (clk),
    .enable    (in_valid),
    .reset     (reset_local),
    .scan_en   (scan_en),
    .gated_clk (fields_clk)
  );

  always_ff @(posedge fields_clk) begin
    out_kind    <= in_kind;
    out_reason  <= in_reason;
    out_verdict <= in_verdict;
    out_tag     <= in_tag;
    out_data    <= in_data;
  end

endmodule
