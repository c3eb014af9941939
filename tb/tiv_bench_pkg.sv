// ============================================================================
// tiv_bench_pkg.sv : stimulus helpers for the validator testbench
// ============================================================================

package tiv_bench_pkg;

  import tiv_pkg::*;
  import tiv_model_pkg::*;

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------

  // Each process of the bench draws from its own generator, so that the same
  // seed gives the same traffic in every simulator.
  class prng;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'd1;
      repeat (8) void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int n);
      if (n <= 0)
        return 0;
      return int'(next() % 64'(n));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit percent(int chance);
      return below(100) < chance;
    endfunction

    function bit [127:0] wide();
      return {next(), next()};
    endfunction

    function window_t window();
      window_t value;
      for (int i = 0; i < 8; i++)
        value[64 * i +: 64] = next();
      return value;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Header description
  // --------------------------------------------------------------------------

  typedef struct {
    int         select;
    int         version;
    int         ihl;
    int         kind;
    bit [7:0]   traffic_class;
    bit [7:0]   protocol;
    bit [7:0]   ttl;
    bit [127:0] source;
    bit [127:0] dest;
    bit [15:0]  source_port;
    bit [15:0]  dest_port;
    int         payload;
    int         total_override;
    int         length_error;
    bit         bad_checksum;
    bit [23:0]  vni;
    bit [5:0]   port;
    bit [7:0]   outer;
    bit [15:0]  tag;
    bit         noise;
  } header_spec_t;

  typedef struct {
    bit      valid;
    window_t window;
    meta_t   meta;
  } lane_item_t;

  // --------------------------------------------------------------------------
  // Header builders
  // --------------------------------------------------------------------------

  class stimulus;

    // Addresses outside every fixed range
    static function bit [31:0] plain_address4(prng rng);
      bit [7:0] first;
      do
        first = 8'(rng.range(1, 223));
      while (first == 8'd127 || first == 8'd169);
      return {first, rng.next()[23:0]};
    endfunction

    static function bit [127:0] plain_address6(prng rng);
      bit [127:0] value = rng.wide();
      value[127:120] = 8'(rng.range(8'h20, 8'h3F));
      return value;
    endfunction

    static function header_spec_t clean_spec(prng rng, bit ipv6);
      header_spec_t spec;
      spec.version        = ipv6 ? 6 : 4;
      spec.ihl            = 5;
      if (!ipv6 && rng.percent(25))
        spec.ihl = rng.range(6, 9);
      spec.select         = ipv6 ? rng.range(0, 5) : rng.range(0, 7);
      if (!ipv6)
        while (offset_bytes(3'(spec.select)) + 4 * spec.ihl + 4 > WINDOW_BYTES)
          spec.select--;
      spec.kind           = rng.below(2);
      if (rng.percent(20))
        spec.kind = ipv6 ? 3 : 2;
      spec.traffic_class  = rng.next()[7:0];
      case (rng.below(8))
        0:       spec.protocol = 8'd1;
        1:       spec.protocol = 8'd132;
        2, 3, 4: spec.protocol = 8'd17;
        default: spec.protocol = 8'd6;
      endcase
      spec.ttl            = 8'(rng.range(1, 255));
      spec.source         = ipv6 ? plain_address6(rng) : {96'd0, plain_address4(rng)};
      spec.dest           = ipv6 ? plain_address6(rng) : {96'd0, plain_address4(rng)};
      spec.source_port    = rng.next()[15:0];
      spec.dest_port      = rng.next()[15:0];
      spec.payload        = rng.range(0, 1400);
      spec.total_override = -1;
      spec.length_error   = 0;
      spec.bad_checksum   = 1'b0;
      spec.vni            = rng.next()[23:0];
      spec.port           = rng.next()[5:0];
      spec.outer          = '0;
      spec.tag            = rng.next()[15:0];
      spec.noise          = rng.percent(50);
      return spec;
    endfunction

    // --------------------------------------------------------------------------
    // Header to lane
    // --------------------------------------------------------------------------

    static function lane_item_t build_header(header_spec_t spec, prng rng);
      lane_item_t item;
      bit [7:0]   header [96];
      int         offset = offset_bytes(3'(spec.select));
      int         length;
      int         total;
      bit [31:0]  sum;
      bit [15:0]  checksum;

      for (int i = 0; i < 96; i++)
        header[i] = rng.next()[7:0];

      if (spec.version == 6) begin
        length    = 40;
        total     = 40 + spec.payload;
        header[0] = {4'd6, spec.traffic_class[7:4]};
        header[1] = {spec.traffic_class[3:0], header[1][3:0]};
        header[4] = 8'(spec.payload >> 8);
        header[5] = 8'(spec.payload);
        header[6] = spec.protocol;
        header[7] = spec.ttl;
        for (int i = 0; i < 16; i++) begin
          header[8 + i]  = spec.source[127 - 8 * i -: 8];
          header[24 + i] = spec.dest[127 - 8 * i -: 8];
        end
      end
      else begin
        length    = 4 * spec.ihl;
        total     = (spec.total_override >= 0) ? spec.total_override : length + spec.payload;
        header[0] = {4'(spec.version), 4'(spec.ihl)};
        header[1] = spec.traffic_class;
        header[2] = 8'(total >> 8);
        header[3] = 8'(total);
        header[8] = spec.ttl;
        header[9] = spec.protocol;
        header[10] = 8'd0;
        header[11] = 8'd0;
        for (int i = 0; i < 4; i++) begin
          header[12 + i] = spec.source[31 - 8 * i -: 8];
          header[16 + i] = spec.dest[31 - 8 * i -: 8];
        end
        sum = '0;
        for (int i = 0; i + 1 < length; i += 2)
          sum += {16'd0, header[i], header[i + 1]};
        checksum = ~fold_sum(sum);
        if (spec.bad_checksum)
          checksum ^= 16'(1 << rng.below(16));
        header[10] = checksum[15:8];
        header[11] = checksum[7:0];
      end
      if (length + 4 <= 96) begin
        header[length]     = spec.source_port[15:8];
        header[length + 1] = spec.source_port[7:0];
        header[length + 2] = spec.dest_port[15:8];
        header[length + 3] = spec.dest_port[7:0];
      end

      // Window, with noise or zeros around the header
      item.window = spec.noise ? rng.window() : '0;
      for (int i = 0; offset + i < WINDOW_BYTES; i++)
        item.window[WINDOW_BITS - 1 - 8 * (offset + i) -: 8] = header[i];

      item.meta = '0;
      if (spec.noise)
        item.meta[95:75] = rng.next()[20:0];
      item.meta[2:0]   = 3'(spec.select);
      item.meta[4:3]   = 2'(spec.kind);
      item.meta[20:5]  = 16'(total + spec.length_error);
      item.meta[44:21] = spec.vni;
      item.meta[50:45] = spec.port;
      item.meta[58:51] = spec.outer;
      item.meta[74:59] = spec.tag;
      item.valid       = 1'b1;
      return item;
    endfunction

    // Fully random lane contents
    static function lane_item_t random_header(prng rng);
      lane_item_t item;
      item.valid  = 1'b1;
      item.window = rng.window();
      item.meta   = {rng.next()[31:0], rng.next()};
      if (rng.percent(60)) begin
        bit [3:0] version = rng.percent(50) ? 4'd4 : 4'd6;
        int       offset  = offset_bytes(item.meta[2:0]);
        item.window[WINDOW_BITS - 1 - 8 * offset -: 4] = version;
      end
      if (rng.percent(70))
        item.meta[58:51] = '0;
      return item;
    endfunction

  endclass

endpackage
