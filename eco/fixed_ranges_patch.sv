// ============================================================================
// fixed_ranges_patch.sv : revision-1 terms of the fixed martian ranges
// ============================================================================

// The inputs are the registers' QN outputs, so each arrives complemented.
// The outputs replace the D inputs of the three registers that the change
// reaches, each the old D input with the new term OR'ed in.
module fixed_ranges_patch (
  input  logic [23:0] source4_n,
  input  logic [23:0] destination4_n,
  input  logic [31:0] source6_n,
  input  logic [31:0] destination6_n,
  input  logic        ipv6_n,
  input  logic [7:0]  index_n,
  input  logic [1:0]  op_n,
  input  logic        slot4_n,
  input  logic        source_hit,
  input  logic        destination_hit,
  input  logic        info_bit,
  output logic        source_hit_patched,
  output logic        destination_hit_patched,
  output logic        info_bit_patched
);

  logic [23:0] source4;
  logic [23:0] destination4;
  logic [31:0] source6;
  logic [31:0] destination6;
  logic        ipv6;

  assign source4      = ~source4_n;
  assign destination4 = ~destination4_n;
  assign source6      = ~source6_n;
  assign destination6 = ~destination6_n;
  assign ipv6         = ~ipv6_n;

  // Documentation prefixes, top 24 bits of IPv4 and top 32 of IPv6
  function automatic logic documentation4(input logic [23:0] prefix);
    return prefix == 24'hC0_00_02 || prefix == 24'hC6_33_64 || prefix == 24'hCB_00_71;
  endfunction

  function automatic logic documentation6(input logic [31:0] prefix);
    return prefix == 32'h2001_0DB8;
  endfunction

  assign source_hit_patched      = source_hit
                                 | (ipv6 ? documentation6(source6) : documentation4(source4));
  assign destination_hit_patched = destination_hit
                                 | (ipv6 ? documentation6(destination6) : documentation4(destination4));

  // INFO reads revision 1 in bits 23:16 when a configuration read of
  // index 0x02 returns.
  assign info_bit_patched = info_bit | (~slot4_n & ~op_n[0] & ~op_n[1] & (~index_n == 8'h02));

endmodule
