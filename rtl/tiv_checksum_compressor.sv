// ============================================================================
// tiv_checksum_compressor.sv : 4:2 ones' complement row compressor
// ============================================================================

// Carries out of bit 15 wrap to bit 0, because 2^16 equals 1 modulo 0xFFFF.
module tiv_checksum_compressor (
  input  logic [15:0] row0,
  input  logic [15:0] row1,
  input  logic [15:0] row2,
  input  logic [15:0] row3,
  output logic [15:0] sum,
  output logic [15:0] carry
);

  logic [15:0] partial;
  logic [15:0] outgoing;
  logic [15:0] incoming;
  logic [15:0] generated;

  // First three rows
  assign partial  = row0 ^ row1 ^ row2;
  assign outgoing = (row0 & row1) | (row0 & row2) | (row1 & row2);
  assign incoming = {outgoing[14:0], outgoing[15]};

  // Fourth row and the neighbour's carry
  assign sum       = partial ^ row3 ^ incoming;
  assign generated = (partial & row3) | (partial & incoming) | (row3 & incoming);
  assign carry     = {generated[14:0], generated[15]};

endmodule
