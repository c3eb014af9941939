// ============================================================================
// tiv_pipe_key.sv : inner flow key and its delay line
// ============================================================================

module tiv_pipe_key
  import tiv_pkg::*;
(
  input  logic         clk_r3,
  input  logic         clk_r4,
  input  logic         clk_r5,
  input  logic         clk_r6,
  input  logic         clk_r7,
  input  logic         clk_r8,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [511:0] header_r2,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         ipv6_r2,
  input  logic         ports_fit,
  input  logic [23:0]  vni_r2,
  input  logic [5:0]   port_r2,
  input  logic [15:0]  tag_r2,
  output logic [335:0] key_r8,
  output logic [15:0]  tag_r8
);

  // --------------------------------------------------------------------------
  // Stage 3: key fields
  // --------------------------------------------------------------------------

  logic [7:0] header_bytes [64];

  always_comb begin
    for (int position = 0; position < 64; position++) begin
      header_bytes[position] = header_r2[511 - 8 * position -: 8];
    end
  end

  logic [3:0]   ihl;
  logic [7:0]   protocol;
  logic [7:0]   traffic_class;
  logic [127:0] source;
  logic [127:0] destination;
  logic [3:0]   ports_select;
  logic [31:0]  ports;
  logic         ports_valid;

  assign ihl           = header_bytes[0][3:0];
  assign protocol      = ipv6_r2 ? header_bytes[6] : header_bytes[9];
  assign traffic_class = ipv6_r2 ? {header_bytes[0][3:0], header_bytes[1][7:4]} : header_bytes[1];
  assign source        = ipv6_r2 ? header_r2[447:320] : {96'd0, header_r2[415:384]};
  assign destination   = ipv6_r2 ? header_r2[319:192] : {96'd0, header_r2[383:352]};

  // The ports follow the header, at 4 x IHL bytes or at 40 for IPv6
  assign ports_select = ipv6_r2 ? 4'd10 : ihl;

  always_comb begin
    ports = '0;
    for (int select = 5; select < 16; select++) begin
      ports = ports | ({32{ports_select == 4'(select)}} & header_r2[511 - 32 * select -: 32]);
    end
  end

  assign ports_valid = ((protocol == 8'd6) | (protocol == 8'd17) | (protocol == 8'd132))
                     & (ipv6_r2 | (ihl >= 4'd5))
                     & ports_fit;

  logic [335:0] key;

  always_comb begin
    key                              = '0;
    key[KEY_SOURCE_LSB +: 128]       = source;
    key[KEY_DESTINATION_LSB +: 128]  = destination;
    key[KEY_PROTOCOL_LSB +: 8]       = protocol;
    key[KEY_SOURCE_PORT_LSB +: 16]   = {16{ports_valid}} & ports[31:16];
    key[KEY_DEST_PORT_LSB +: 16]     = {16{ports_valid}} & ports[15:0];
    key[KEY_VNI_LSB +: 24]           = vni_r2;
    key[KEY_PORT_LSB +: 6]           = port_r2;
    key[KEY_FAMILY_BIT]              = ipv6_r2;
    key[KEY_PORTS_VALID_BIT]         = ports_valid;
    key[KEY_CLASS_LSB +: 8]          = traffic_class;
  end

  // --------------------------------------------------------------------------
  // Delay line, R3 to R8
  // --------------------------------------------------------------------------

  logic [335:0] key_r3;
  logic [335:0] key_r4;
  logic [335:0] key_r5;
  logic [335:0] key_r6;
  logic [335:0] key_r7;
  logic [15:0]  tag_r3;
  logic [15:0]  tag_r4;
  logic [15:0]  tag_r5;
  logic [15:0]  tag_r6;
  logic [15:0]  tag_r7;

  always_ff @(posedge clk_r3) begin
    key_r3 <= key;
    tag_r3 <= tag_r2;
  end

  always_ff @(posedge clk_r4) begin
    key_r4 <= key_r3;
    tag_r4 <= tag_r3;
  end

  always_ff @(posedge clk_r5) begin
    key_r5 <= key_r4;
    tag_r5 <= tag_r4;
  end

  always_ff @(posedge clk_r6) begin
    key_r6 <= key_r5;
    tag_r6 <= tag_r5;
  end

  always_ff @(posedge clk_r7) begin
    key_r7 <= key_r6;
    tag_r7 <= tag_r6;
  end

  always_ff @(posedge clk_r8) begin
    key_r8 <= key_r7;
    tag_r8 <= tag_r7;
  end

endmodule
