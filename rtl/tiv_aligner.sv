// ============================================================================
// tiv_aligner.sv : inner header select and version decode
// ============================================================================

module tiv_aligner
  import tiv_pkg::*;
(
  input  logic         clk_r2,
  input  logic [511:0] window_r1,
  input  logic [2:0]   offset_r1,
  input  logic [1:0]   kind_r1,
  output logic [511:0] header_r2,
  output logic         ipv6_r2,
  output logic         version_error_r2,
  output logic [14:5]  ihl_above_r2
);

  // --------------------------------------------------------------------------
  // Offset select
  // --------------------------------------------------------------------------

  // A left shift by whole bytes leaves zeros past the end of the window.
  logic [511:0] header;

  always_comb begin
    header = '0;
    for (int select = 0; select < 8; select++) begin
      header = header | ({512{offset_r1 == 3'(select)}} & (window_r1 << (8 * offset_bytes(3'(select)))));
    end
  end

  // --------------------------------------------------------------------------
  // Version decode
  // --------------------------------------------------------------------------

  logic [3:0] version;
  logic       version_4;
  logic       version_6;
  logic       version_error;

  assign version   = header[511:508];
  assign version_4 = version == 4'd4;
  assign version_6 = version == 4'd6;

  assign version_error = ~(version_4 | version_6)
                       | ((kind_r1 == KIND_IPV4_IP) & ~version_4)
                       | ((kind_r1 == KIND_IPV6_IP) & ~version_6);

  // --------------------------------------------------------------------------
  // Option length decode
  // --------------------------------------------------------------------------

  // Bit n is set when IHL > n. The checksum words of options are masked with
  // it in stage 3, which has no time left to decode IHL itself.
  logic [14:5] ihl_above;

  always_comb begin
    for (int length = 5; length < 15; length++) begin
      ihl_above[length] = header[507:504] > 4'(length);
    end
  end

  // --------------------------------------------------------------------------
  // R2
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_r2) begin
    header_r2        <= header;
    ipv6_r2          <= version_6;
    version_error_r2 <= version_error;
    ihl_above_r2     <= ihl_above;
  end

endmodule
