// ============================================================================
// tiv_header_checks.sv : length, truncation, TTL and IPv4 checksum checks
// ============================================================================

module tiv_header_checks
  import tiv_pkg::*;
(
  input  logic         clk_r3,
  input  logic         clk_r4,
  input  logic         clk_r5,
  input  logic [479:0] header_r2,
  input  logic         ipv6_r2,
  input  logic [14:5]  ihl_above_r2,
  input  logic [2:0]   offset_r2,
  input  logic [15:0]  length_r2,
  output logic         ports_fit,
  output logic         truncated_r5,
  output logic         ihl_short_r5,
  output logic         length_error_r5,
  output logic         checksum_error_r5,
  output logic         ttl_zero_r5
);

  // --------------------------------------------------------------------------
  // Stage 3: header fields
  // --------------------------------------------------------------------------

  logic [7:0] header_bytes [60];

  always_comb begin
    for (int position = 0; position < 60; position++) begin
      header_bytes[position] = header_r2[479 - 8 * position -: 8];
    end
  end

  logic [3:0]  ihl;
  logic [6:0]  header_length;
  logic [6:0]  header_end;
  logic        truncated;
  logic        ihl_short;
  logic        ttl_zero;
  logic [16:0] inner_length;
  logic [3:0]  minimum_words;
  logic        checksum_applies;

  assign ihl           = header_bytes[0][3:0];
  assign header_length = ipv6_r2 ? 7'd40 : {1'b0, ihl, 2'b00};
  assign header_end    = {2'b00, offset_bytes(offset_r2)} + header_length;

  assign truncated = header_end > 7'd64;
  assign ports_fit = header_end <= 7'd60;
  assign ihl_short = ~ipv6_r2 & (ihl < 4'd5);
  assign ttl_zero  = ipv6_r2 ? (header_bytes[7] == 8'd0) : (header_bytes[8] == 8'd0);

  // IPv6 compares 40 plus the payload length in 17 bits
  assign inner_length   = ipv6_r2 ? ({1'b0, header_bytes[4], header_bytes[5]} + 17'd40) : {1'b0, header_bytes[2], header_bytes[3]};
  assign minimum_words  = ipv6_r2 ? 4'd0 : ihl;

  assign checksum_applies = ~ipv6_r2 & ~truncated & ~ihl_short;

  // --------------------------------------------------------------------------
  // Stage 3: checksum words to 4 rows
  // --------------------------------------------------------------------------

  // Words 0 to 9 always count, because the checksum is only judged for
  // IHL >= 5. Word k beyond them counts when IHL > k / 2.
  logic [15:0] words [30];

  always_comb begin
    for (int word = 0; word < 10; word++) begin
      words[word] = {header_bytes[2 * word], header_bytes[2 * word + 1]};
    end
    for (int word = 10; word < 30; word++) begin
      words[word] = {header_bytes[2 * word], header_bytes[2 * word + 1]} & {16{ihl_above_r2[word / 2]}};
    end
  end

  logic [15:0] level1 [16];
  logic [15:0] level2 [8];
  logic [15:0] level3 [4];

  for (genvar group = 0; group < 7; group++) begin : gen_level1
    tiv_checksum_compressor u_compressor (
      .row0  (words[4 * group]),
      .row1  (words[4 * group + 1]),
      .row2  (words[4 * group + 2]),
      .row3  (words[4 * group + 3]),
      .sum   (level1[2 * group]),
      .carry (level1[2 * group + 1])
    );
  end

  assign level1[14] = words[28];
  assign level1[15] = words[29];

  for (genvar group = 0; group < 4; group++) begin : gen_level2
    tiv_checksum_compressor u_compressor (
      .row0  (level1[4 * group]),
      .row1  (level1[4 * group + 1]),
      .row2  (level1[4 * group + 2]),
      .row3  (level1[4 * group + 3]),
      .sum   (level2[2 * group]),
      .carry (level2[2 * group + 1])
    );
  end

  for (genvar group = 0; group < 2; group++) begin : gen_level3
    tiv_checksum_compressor u_compressor (
      .row0  (level2[4 * group]),
      .row1  (level2[4 * group + 1]),
      .row2  (level2[4 * group + 2]),
      .row3  (level2[4 * group + 3]),
      .sum   (level3[2 * group]),
      .carry (level3[2 * group + 1])
    );
  end

  // --------------------------------------------------------------------------
  // R3
  // --------------------------------------------------------------------------

  logic [15:0] rows_r3 [4];
  logic        truncated_r3;
  logic        ihl_short_r3;
  logic        ttl_zero_r3;
  logic        checksum_applies_r3;
  logic [16:0] inner_length_r3;
  logic [15:0] outer_length_r3;
  logic [3:0]  minimum_words_r3;

  always_ff @(posedge clk_r3) begin
    rows_r3             <= level3;
    truncated_r3        <= truncated;
    ihl_short_r3        <= ihl_short;
    ttl_zero_r3         <= ttl_zero;
    checksum_applies_r3 <= checksum_applies;
    inner_length_r3     <= inner_length;
    outer_length_r3     <= length_r2;
    minimum_words_r3    <= minimum_words;
  end

  // --------------------------------------------------------------------------
  // Stage 4: length check and checksum to 2 rows
  // --------------------------------------------------------------------------

  logic        length_error;
  logic [15:0] level4 [2];

  assign length_error = (inner_length_r3 != {1'b0, outer_length_r3}) | (inner_length_r3 < {11'd0, minimum_words_r3, 2'b00});

  tiv_checksum_compressor u_compressor_r4 (
    .row0  (rows_r3[0]),
    .row1  (rows_r3[1]),
    .row2  (rows_r3[2]),
    .row3  (rows_r3[3]),
    .sum   (level4[0]),
    .carry (level4[1])
  );

  logic [15:0] rows_r4 [2];
  logic        truncated_r4;
  logic        ihl_short_r4;
  logic        ttl_zero_r4;
  logic        checksum_applies_r4;
  logic        length_error_r4;

  always_ff @(posedge clk_r4) begin
    rows_r4             <= level4;
    truncated_r4        <= truncated_r3;
    ihl_short_r4        <= ihl_short_r3;
    ttl_zero_r4         <= ttl_zero_r3;
    checksum_applies_r4 <= checksum_applies_r3;
    length_error_r4     <= length_error;
  end

  // --------------------------------------------------------------------------
  // Stage 5: checksum compare
  // --------------------------------------------------------------------------

  // The folded sum is 0xFFFF exactly when the two rows add to 0xFFFF, that is
  // when one is the complement of the other, so no adder is needed. The rows
  // could also add to 0x1FFFE only if every word were 0xFFFF, which a
  // version 4 header never is.
  logic checksum_good;

  assign checksum_good = &(rows_r4[0] ^ rows_r4[1]);

  always_ff @(posedge clk_r5) begin
    truncated_r5      <= truncated_r4;
    ihl_short_r5      <= ihl_short_r4;
    ttl_zero_r5       <= ttl_zero_r4;
    length_error_r5   <= length_error_r4;
    checksum_error_r5 <= checksum_applies_r4 & ~checksum_good;
  end

endmodule
