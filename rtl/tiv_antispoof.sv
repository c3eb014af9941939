// ============================================================================
// tiv_antispoof.sv : anti-spoof hashes, four ways and binding compare
// ============================================================================

module tiv_antispoof
  import tiv_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         clk_r3,
  input  logic         clk_r4,
  input  logic         clk_r5,
  input  logic         valid_r3,
  input  logic [127:0] source_r2,
  input  logic         ipv6_r2,
  input  logic         version_error_r2,
  input  logic [23:0]  vni_r2,
  input  logic [5:0]   port_r2,
  input  logic         enable,
  input  logic         slot_access_r3,
  input  logic         slot_write,
  input  logic [1:0]   slot_way,
  input  logic [7:0]   slot_index,
  input  logic [127:0] slot_data,
  output logic         clearing,
  output logic [127:0] read_data,
  output logic         spoof_unknown,
  output logic         spoof_port
);

  // --------------------------------------------------------------------------
  // Stage 3: lookup word and way indexes
  // --------------------------------------------------------------------------

  logic [31:0] digest;
  logic [56:0] lookup_word;
  logic [7:0]  way_index [WAYS];

  assign digest      = source_r2[127:96] ^ source_r2[95:64] ^ source_r2[63:32] ^ source_r2[31:0];
  assign lookup_word = {ipv6_r2, vni_r2, ipv6_r2 ? digest : source_r2[95:64]};

  for (genvar way = 0; way < WAYS; way++) begin : gen_hash
    tiv_way_hash #(
      .ROTATION (hash_rotation(way))
    ) u_hash (
      .word  (lookup_word),
      .index (way_index[way])
    );
  end

  logic [7:0]  index_r3 [WAYS];
  logic [56:0] lookup_word_r3;
  logic [5:0]  port_r3;
  logic        ok_r3;

  always_ff @(posedge clk_r3) begin
    index_r3       <= way_index;
    lookup_word_r3 <= lookup_word;
    port_r3        <= port_r2;
    ok_r3          <= ~version_error_r2;
  end

  // --------------------------------------------------------------------------
  // Clearing after reset
  // --------------------------------------------------------------------------

  logic [7:0] clear_index;
  logic       clear_active;

  always_ff @(posedge clk) begin
    if (reset) begin
      clearing    <= 1'b1;
      clear_index <= 8'd0;
    end
    else begin
      clearing    <= clearing & ~(&clear_index);
      clear_index <= clear_index + {7'd0, clearing};
    end
  end

  assign clear_active = clearing & ~reset;

  // --------------------------------------------------------------------------
  // Stage 4: memory pins
  // --------------------------------------------------------------------------

  // Lookups, slot accesses and the clearing never meet: a slot is an idle
  // header cycle, and the enable that lookups need stays off until a
  // configuration write, which waits for the clearing to end.
  logic                lookup;
  logic [WAYS-1:0]     slot_here;
  logic [WAYS-1:0]     memory_enable;
  logic [WAYS-1:0]     memory_write;
  logic [7:0]          memory_address [WAYS];
  logic [127:0]        memory_write_data [WAYS];
  logic [127:0]        memory_read_data [WAYS];

  assign lookup = valid_r3 & enable & ok_r3;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      slot_here[way]         = slot_access_r3 & (slot_way == 2'(way));
      memory_enable[way]     = clear_active | lookup | slot_here[way];
      memory_write[way]      = clearing | (slot_here[way] & slot_write);
      memory_address[way]    = ({8{clearing}} & clear_index) | ({8{slot_here[way]}} & slot_index) | ({8{lookup}} & index_r3[way]);
      memory_write_data[way] = {128{slot_here[way] & slot_write}} & slot_data;
    end
  end

  tiv_sram u_way0 (
    .clk        (clk),
    .enable     (memory_enable[0]),
    .write      (memory_write[0]),
    .address    (memory_address[0]),
    .write_data (memory_write_data[0]),
    .read_data  (memory_read_data[0])
  );

  tiv_sram u_way1 (
    .clk        (clk),
    .enable     (memory_enable[1]),
    .write      (memory_write[1]),
    .address    (memory_address[1]),
    .write_data (memory_write_data[1]),
    .read_data  (memory_read_data[1])
  );

  tiv_sram u_way2 (
    .clk        (clk),
    .enable     (memory_enable[2]),
    .write      (memory_write[2]),
    .address    (memory_address[2]),
    .write_data (memory_write_data[2]),
    .read_data  (memory_read_data[2])
  );

  tiv_sram u_way3 (
    .clk        (clk),
    .enable     (memory_enable[3]),
    .write      (memory_write[3]),
    .address    (memory_address[3]),
    .write_data (memory_write_data[3]),
    .read_data  (memory_read_data[3])
  );

  logic [56:0] lookup_word_r4;
  logic [5:0]  port_r4;
  logic        lookup_r4;

  always_ff @(posedge clk_r4) begin
    lookup_word_r4 <= lookup_word_r3;
    port_r4        <= port_r3;
  end

  // --------------------------------------------------------------------------
  // Stage 5: binding compare
  // --------------------------------------------------------------------------

  // The read data is unknown after a cycle without a read, so every compare
  // is ANDed with the lookup flag before it is registered.
  logic [2*WAYS-1:0] match;
  logic [2*WAYS-1:0] port_match;
  logic [63:0]       binding [2*WAYS];

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      binding[2 * way]     = memory_read_data[way][63:0];
      binding[2 * way + 1] = memory_read_data[way][127:64];
    end

    for (int entry = 0; entry < 2 * WAYS; entry++) begin
      match[entry]      = lookup_r4 & binding[entry][63] & (binding[entry][62] == lookup_word_r4[56]) & (binding[entry][55:0] == lookup_word_r4[55:0]);
      port_match[entry] = lookup_r4 & (binding[entry][61:56] == port_r4);
    end
  end

  // Slot read data
  always_comb begin
    read_data = '0;
    for (int way = 0; way < WAYS; way++) begin
      read_data = read_data | ({128{slot_way == 2'(way)}} & memory_read_data[way]);
    end
  end

  logic [2*WAYS-1:0] match_r5;
  logic [2*WAYS-1:0] port_match_r5;
  logic              lookup_r5;

  always_ff @(posedge clk_r5) begin
    match_r5      <= match;
    port_match_r5 <= port_match;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_r4 <= 1'b0;
      lookup_r5 <= 1'b0;
    end
    else begin
      lookup_r4 <= lookup;
      lookup_r5 <= lookup_r4;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 6: decision
  // --------------------------------------------------------------------------

  logic hit;
  logic port_allowed;

  assign hit          = |match_r5;
  assign port_allowed = |(match_r5 & port_match_r5);

  assign spoof_unknown = lookup_r5 & ~hit;
  assign spoof_port    = lookup_r5 & hit & ~port_allowed;

endmodule
