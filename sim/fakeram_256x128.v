// ============================================================================
// fakeram_256x128.v : simulation model of the 256 x 128 memory macro
// ============================================================================

// The write replaces the word, a read during a write returns the old word,
// and the output is unknown in a cycle that follows no access. The kit's own
// model ORs each write into the old word, which no real memory does.
module fakeram_256x128 (
  output reg  [127:0] rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [127:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [127:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end
    else begin
      rd_out <= 128'bx;
    end
  end

endmodule
