// ============================================================================
// tiv_way_hash.sv : anti-spoof way index hash
// ============================================================================

module tiv_way_hash #(
  parameter int ROTATION = 0
) (
  input  logic [56:0] word,
  output logic [7:0]  index
);

  logic [56:0] rotated;

  // Left rotation within 57 bits
  if (ROTATION == 0) begin : gen_plain
    assign rotated = word;
  end
  else begin : gen_rotated
    assign rotated = {word[56-ROTATION:0], word[56:57-ROTATION]};
  end

  // Fold by XOR of every eighth bit
  always_comb begin
    index = '0;
    for (int position = 0; position < 57; position++) begin
      index[position % 8] = index[position % 8] ^ rotated[position];
    end
  end

endmodule
