// ============================================================================
// tiv_martian.sv : fixed and programmable martian address classifier
// ============================================================================

module tiv_martian #(
  parameter int IPV4_PREFIXES = 16,
  parameter int IPV6_PREFIXES = 4
) (
  input  logic                                clk_r3,
  input  logic                                clk_r4,
  input  logic                                clk_r5,
  input  logic [255:0]                        address_r2,
  input  logic                                ipv6_r2,
  input  logic [IPV4_PREFIXES-1:0][31:0]      prefix4_value,
  input  logic [IPV4_PREFIXES-1:0][5:0]       prefix4_length,
  input  logic [IPV4_PREFIXES-1:0]            prefix4_source_enable,
  input  logic [IPV4_PREFIXES-1:0]            prefix4_destination_enable,
  input  logic [IPV6_PREFIXES-1:0][127:0]     prefix6_value,
  input  logic [IPV6_PREFIXES-1:0][7:0]       prefix6_length,
  input  logic [IPV6_PREFIXES-1:0]            prefix6_source_enable,
  input  logic [IPV6_PREFIXES-1:0]            prefix6_destination_enable,
  output logic                                martian_source_r5,
  output logic                                martian_destination_r5
);

  localparam int HITS = IPV4_PREFIXES + IPV6_PREFIXES + 1;

  // --------------------------------------------------------------------------
  // Addresses
  // --------------------------------------------------------------------------

  // Header bytes 8 to 39 hold both IPv6 addresses and, in bytes 12 to 19,
  // both IPv4 addresses.
  logic [127:0] source6;
  logic [127:0] destination6;
  logic [31:0]  source4;
  logic [31:0]  destination4;

  assign source6      = address_r2[255:128];
  assign destination6 = address_r2[127:0];
  assign source4      = source6[95:64];
  assign destination4 = source6[63:32];

  // --------------------------------------------------------------------------
  // Prefix masks
  // --------------------------------------------------------------------------

  // Lengths above the address width count as the full width.
  function automatic logic [31:0] mask4(input logic [5:0] length);
    for (int position = 0; position < 32; position++) begin
      mask4[position] = length > 6'(31 - position);
    end
  endfunction

  function automatic logic [127:0] mask6(input logic [7:0] length);
    for (int position = 0; position < 128; position++) begin
      mask6[position] = length > 8'(127 - position);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Stage 3: fixed ranges
  // --------------------------------------------------------------------------

  logic fixed_source4;
  logic fixed_destination4;
  logic fixed_source6;
  logic fixed_destination6;
  logic documentation_source4;
  logic documentation_destination4;
  logic documentation_source6;
  logic documentation_destination6;

  // 0/8, 127/8, 169.254/16, 224/4 and 240/4
  assign fixed_source4 = (source4[31:24] == 8'd0)
                       | (source4[31:24] == 8'd127)
                       | (source4[31:16] == 16'hA9FE)
                       | (source4[31:29] == 3'b111)
                       | documentation_source4;

  // 0/8, 127/8 and 240/4
  assign fixed_destination4 = (destination4[31:24] == 8'd0)
                            | (destination4[31:24] == 8'd127)
                            | (destination4[31:28] == 4'hF)
                            | documentation_destination4;

  // ::/128, ::1/128, ff00::/8 and ::ffff:0:0/96
  assign fixed_source6 = (source6[127:1] == 127'd0)
                       | (source6[127:120] == 8'hFF)
                       | (source6[127:32] == 96'h0000_0000_0000_FFFF)
                       | documentation_source6;

  // ::/128, ::1/128 and ::ffff:0:0/96
  assign fixed_destination6 = (destination6[127:1] == 127'd0)
                            | (destination6[127:32] == 96'h0000_0000_0000_FFFF)
                            | documentation_destination6;

  // --------------------------------------------------------------------------
  // Stage 3: documentation prefixes, revision 1 of the fixed ranges
  // --------------------------------------------------------------------------

  // Revision 0 ties these terms to zero, so that it builds exactly the logic
  // of the base layout. Revision 1 adds only the compares below, which the
  // partition takes as a metal ECO onto spare cells.
  if (tiv_pkg::FIXED_RANGE_REVISION >= 1) begin : gen_documentation

    // 192.0.2/24, 198.51.100/24 and 203.0.113/24
    assign documentation_source4 = (source4[31:8] == 24'hC0_0002)
                                 | (source4[31:8] == 24'hC6_3364)
                                 | (source4[31:8] == 24'hCB_0071);

    assign documentation_destination4 = (destination4[31:8] == 24'hC0_0002)
                                      | (destination4[31:8] == 24'hC6_3364)
                                      | (destination4[31:8] == 24'hCB_0071);

    // 2001:db8::/32
    assign documentation_source6      = source6[127:96] == 32'h2001_0DB8;
    assign documentation_destination6 = destination6[127:96] == 32'h2001_0DB8;
  end
  else begin : gen_no_documentation
    assign documentation_source4      = 1'b0;
    assign documentation_destination4 = 1'b0;
    assign documentation_source6      = 1'b0;
    assign documentation_destination6 = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Stage 3: programmable prefixes
  // --------------------------------------------------------------------------

  logic [HITS-1:0] source_hits;
  logic [HITS-1:0] destination_hits;

  always_comb begin
    source_hits      = '0;
    destination_hits = '0;

    for (int prefix = 0; prefix < IPV4_PREFIXES; prefix++) begin
      source_hits[prefix]      = ~ipv6_r2 & prefix4_source_enable[prefix] & ~|((source4 ^ prefix4_value[prefix]) & mask4(prefix4_length[prefix]));
      destination_hits[prefix] = ~ipv6_r2 & prefix4_destination_enable[prefix] & ~|((destination4 ^ prefix4_value[prefix]) & mask4(prefix4_length[prefix]));
    end

    for (int prefix = 0; prefix < IPV6_PREFIXES; prefix++) begin
      source_hits[IPV4_PREFIXES + prefix]      = ipv6_r2 & prefix6_source_enable[prefix] & ~|((source6 ^ prefix6_value[prefix]) & mask6(prefix6_length[prefix]));
      destination_hits[IPV4_PREFIXES + prefix] = ipv6_r2 & prefix6_destination_enable[prefix] & ~|((destination6 ^ prefix6_value[prefix]) & mask6(prefix6_length[prefix]));
    end

    source_hits[HITS-1]      = ipv6_r2 ? fixed_source6 : fixed_source4;
    destination_hits[HITS-1] = ipv6_r2 ? fixed_destination6 : fixed_destination4;
  end

  // --------------------------------------------------------------------------
  // R3, R4 and R5
  // --------------------------------------------------------------------------

  logic [HITS-1:0] source_hits_r3;
  logic [HITS-1:0] destination_hits_r3;
  logic            martian_source_r4;
  logic            martian_destination_r4;

  always_ff @(posedge clk_r3) begin
    source_hits_r3      <= source_hits;
    destination_hits_r3 <= destination_hits;
  end

  always_ff @(posedge clk_r4) begin
    martian_source_r4      <= |source_hits_r3;
    martian_destination_r4 <= |destination_hits_r3;
  end

  always_ff @(posedge clk_r5) begin
    martian_source_r5      <= martian_source_r4;
    martian_destination_r5 <= martian_destination_r4;
  end

endmodule
