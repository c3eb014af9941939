// ============================================================================
// tiv_pipe_output.sv : verdict lane and capture bus output registers
// ============================================================================

module tiv_pipe_output (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         valid_r8,
  input  logic [1:0]   verdict_r8,
  input  logic [4:0]   reason_r8,
  input  logic         capture_r8,
  input  logic [335:0] key_r8,
  input  logic [15:0]  tag_r8,
  input  logic         slot_r8,
  input  logic [1:0]   op,
  input  logic [1:0]   way,
  input  logic [7:0]   index,
  input  logic [127:0] data,
  output logic         vdt_valid,
  output logic [1:0]   vdt_verdict,
  output logic [4:0]   vdt_reason,
  output logic [335:0] vdt_key,
  output logic         cap_valid,
  output logic         cap_kind,
  output logic [4:0]   cap_reason,
  output logic [1:0]   cap_verdict,
  output logic [15:0]  cap_tag,
  output logic [335:0] cap_data
);

  // --------------------------------------------------------------------------
  // Next transfers
  // --------------------------------------------------------------------------

  // Every field is forced to zero with its valid, and both are cleared in
  // the first cycle of reset, so no field shows a stale value there.
  logic         verdict_next;
  logic         record_next;
  logic         response_next;
  logic [127:0] response_data;

  assign verdict_next  = valid_r8 & ~reset;
  assign record_next   = verdict_next & capture_r8;
  assign response_next = slot_r8 & ~reset;

  // Writes return zero data
  assign response_data = {128{op[0]}} & data;

  // --------------------------------------------------------------------------
  // Narrow fields
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    vdt_valid   <= verdict_next;
    vdt_verdict <= {2{verdict_next}} & verdict_r8;
    vdt_reason  <= {5{verdict_next}} & reason_r8;
    cap_valid   <= record_next | response_next;
    cap_kind    <= response_next;
    cap_reason  <= {5{record_next}} & reason_r8;
    cap_verdict <= {2{record_next}} & verdict_r8;
    cap_tag     <= ({16{record_next}} & tag_r8) | ({16{response_next}} & {4'd0, op, way, index});
  end

  // --------------------------------------------------------------------------
  // Key and capture data
  // --------------------------------------------------------------------------

  // Each bank is clocked while a transfer is loaded or the last one is
  // cleared.
  logic key_clk;
  logic data_clk;

  tiv_clock_gate u_key_gate (
    .clk       (clk),
    .enable    (valid_r8 | vdt_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (key_clk)
  );

  tiv_clock_gate u_data_gate (
    .clk       (clk),
    .enable    ((valid_r8 & capture_r8) | slot_r8 | cap_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge key_clk) begin
    vdt_key <= {336{verdict_next}} & key_r8;
  end

  always_ff @(posedge data_clk) begin
    cap_data <= ({336{record_next}} & key_r8) | ({336{response_next}} & {208'd0, response_data});
  end

endmodule
