// ============================================================================
// tiv_pipe.sv : header pipe partition
// ============================================================================

module tiv_pipe
  import tiv_pkg::*;
#(
  parameter int IPV4_PREFIXES = 16,
  parameter int IPV6_PREFIXES = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         hdr_valid,
  input  logic [511:0] hdr_window,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [95:0]  hdr_meta,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         vdt_valid,
  output logic [1:0]   vdt_verdict,
  output logic [4:0]   vdt_reason,
  output logic [335:0] vdt_key,

  output logic         cap_valid,
  output logic         cap_kind,
  output logic [4:0]   cap_reason,
  output logic [1:0]   cap_verdict,
  output logic [15:0]  cap_tag,
  output logic [335:0] cap_data,

  input  logic         mnt_valid,
  input  logic [1:0]   mnt_op,
  input  logic [1:0]   mnt_way,
  input  logic [7:0]   mnt_index,
  input  logic [127:0] mnt_data,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------

  logic rst_n_r;
  logic reset;

  always_ff @(posedge clk) begin
    rst_n_r <= rst_n;
  end

  assign reset = ~rst_n_r;

  // --------------------------------------------------------------------------
  // R1: lane capture
  // --------------------------------------------------------------------------

  // The reserved metadata bits 95 to 75 are not captured.
  logic         valid_r1;
  logic [511:0] window_r1;
  logic [74:0]  meta_r1;

  always_ff @(posedge clk) begin
    window_r1 <= hdr_window;
    meta_r1   <= hdr_meta[74:0];
  end

  // --------------------------------------------------------------------------
  // Stage valids and stage clocks
  // --------------------------------------------------------------------------

  // valid[n] marks a header in Rn. The data bank of Rn is clocked only when
  // a header enters it.
  logic [8:1] valid;
  logic [8:2] stage_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end
    else begin
      valid <= {valid[7:1], hdr_valid};
    end
  end

  assign valid_r1 = valid[1];

  for (genvar stage = 2; stage <= 8; stage++) begin : gen_stage
    tiv_clock_gate u_gate (
      .clk       (clk),
      .enable    (valid[stage-1]),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[stage])
    );
  end

  // --------------------------------------------------------------------------
  // Stage 2: aligner and metadata
  // --------------------------------------------------------------------------

  logic [511:0] header_r2;
  logic         ipv6_r2;
  logic         version_error_r2;
  logic [14:5]  ihl_above_r2;
  logic [2:0]   offset_r2;
  logic [15:0]  length_r2;
  logic [23:0]  vni_r2;
  logic [5:0]   port_r2;
  logic [7:0]   outer_r2;
  logic [15:0]  tag_r2;

  tiv_aligner u_aligner (
    .clk_r2           (stage_clk[2]),
    .window_r1        (window_r1),
    .offset_r1        (meta_r1[META_OFFSET_LSB +: 3]),
    .kind_r1          (meta_r1[META_KIND_LSB +: 2]),
    .header_r2        (header_r2),
    .ipv6_r2          (ipv6_r2),
    .version_error_r2 (version_error_r2),
    .ihl_above_r2     (ihl_above_r2)
  );

  always_ff @(posedge stage_clk[2]) begin
    offset_r2 <= meta_r1[META_OFFSET_LSB +: 3];
    length_r2 <= meta_r1[META_LENGTH_LSB +: 16];
    vni_r2    <= meta_r1[META_VNI_LSB +: 24];
    port_r2   <= meta_r1[META_PORT_LSB +: 6];
    outer_r2  <= meta_r1[META_OUTER_LSB +: 8];
    tag_r2    <= meta_r1[META_TAG_LSB +: 16];
  end

  // --------------------------------------------------------------------------
  // Configuration and maintenance
  // --------------------------------------------------------------------------

  logic                            antispoof_enable;
  logic [35:0]                     actions;
  logic [IPV4_PREFIXES-1:0][31:0]  prefix4_value;
  logic [IPV4_PREFIXES-1:0][5:0]   prefix4_length;
  logic [IPV4_PREFIXES-1:0]        prefix4_source_enable;
  logic [IPV4_PREFIXES-1:0]        prefix4_destination_enable;
  logic [IPV6_PREFIXES-1:0][127:0] prefix6_value;
  logic [IPV6_PREFIXES-1:0][7:0]   prefix6_length;
  logic [IPV6_PREFIXES-1:0]        prefix6_source_enable;
  logic [IPV6_PREFIXES-1:0]        prefix6_destination_enable;
  logic [127:0]                    config_read_data;
  logic [127:0]                    binding_read_data;

  logic [1:0]   slot_op;
  logic [1:0]   slot_way;
  logic [7:0]   slot_index;
  logic [127:0] slot_data;
  logic         slot_r2;
  logic         slot_r3;
  logic         slot_r6;
  logic         slot_r8;
  logic         binding_access_r3;
  logic         binding_write;
  logic         clearing;

  tiv_maintenance u_maintenance (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .mnt_valid         (mnt_valid),
    .mnt_op            (mnt_op),
    .mnt_way           (mnt_way),
    .mnt_index         (mnt_index),
    .mnt_data          (mnt_data),
    .valid_r1          (valid_r1),
    .clearing          (clearing),
    .binding_read_data (binding_read_data),
    .config_read_data  (config_read_data),
    .op                (slot_op),
    .way               (slot_way),
    .index             (slot_index),
    .data              (slot_data),
    .slot_r2           (slot_r2),
    .slot_r3           (slot_r3),
    .slot_r6           (slot_r6),
    .slot_r8           (slot_r8),
    .binding_access_r3 (binding_access_r3),
    .binding_write     (binding_write)
  );

  tiv_pipe_config #(
    .IPV4_PREFIXES (IPV4_PREFIXES),
    .IPV6_PREFIXES (IPV6_PREFIXES)
  ) u_config (
    .clk                        (clk),
    .reset                      (reset),
    .scan_en                    (scan_en),
    .op                         (slot_op),
    .index                      (slot_index),
    .data                       (slot_data),
    .slot_r2                    (slot_r2),
    .slot_r3                    (slot_r3),
    .slot_r6                    (slot_r6),
    .antispoof_enable           (antispoof_enable),
    .actions                    (actions),
    .prefix4_value              (prefix4_value),
    .prefix4_length             (prefix4_length),
    .prefix4_source_enable      (prefix4_source_enable),
    .prefix4_destination_enable (prefix4_destination_enable),
    .prefix6_value              (prefix6_value),
    .prefix6_length             (prefix6_length),
    .prefix6_source_enable      (prefix6_source_enable),
    .prefix6_destination_enable (prefix6_destination_enable),
    .read_data                  (config_read_data)
  );

  // --------------------------------------------------------------------------
  // Stages 3 to 5: checks, martians and anti-spoof
  // --------------------------------------------------------------------------

  logic ports_fit;
  logic truncated_r5;
  logic ihl_short_r5;
  logic length_error_r5;
  logic checksum_error_r5;
  logic ttl_zero_r5;
  logic martian_source_r5;
  logic martian_destination_r5;
  logic spoof_unknown;
  logic spoof_port;

  tiv_header_checks u_checks (
    .clk_r3            (stage_clk[3]),
    .clk_r4            (stage_clk[4]),
    .clk_r5            (stage_clk[5]),
    .header_r2         (header_r2[511:32]),
    .ipv6_r2           (ipv6_r2),
    .ihl_above_r2      (ihl_above_r2),
    .offset_r2         (offset_r2),
    .length_r2         (length_r2),
    .ports_fit         (ports_fit),
    .truncated_r5      (truncated_r5),
    .ihl_short_r5      (ihl_short_r5),
    .length_error_r5   (length_error_r5),
    .checksum_error_r5 (checksum_error_r5),
    .ttl_zero_r5       (ttl_zero_r5)
  );

  tiv_martian #(
    .IPV4_PREFIXES (IPV4_PREFIXES),
    .IPV6_PREFIXES (IPV6_PREFIXES)
  ) u_martian (
    .clk_r3                     (stage_clk[3]),
    .clk_r4                     (stage_clk[4]),
    .clk_r5                     (stage_clk[5]),
    .address_r2                 (header_r2[447:192]),
    .ipv6_r2                    (ipv6_r2),
    .prefix4_value              (prefix4_value),
    .prefix4_length             (prefix4_length),
    .prefix4_source_enable      (prefix4_source_enable),
    .prefix4_destination_enable (prefix4_destination_enable),
    .prefix6_value              (prefix6_value),
    .prefix6_length             (prefix6_length),
    .prefix6_source_enable      (prefix6_source_enable),
    .prefix6_destination_enable (prefix6_destination_enable),
    .martian_source_r5          (martian_source_r5),
    .martian_destination_r5     (martian_destination_r5)
  );

  tiv_antispoof u_antispoof (
    .clk              (clk),
    .reset            (reset),
    .clk_r3           (stage_clk[3]),
    .clk_r4           (stage_clk[4]),
    .clk_r5           (stage_clk[5]),
    .valid_r3         (valid[3]),
    .source_r2        (header_r2[447:320]),
    .ipv6_r2          (ipv6_r2),
    .version_error_r2 (version_error_r2),
    .vni_r2           (vni_r2),
    .port_r2          (port_r2),
    .enable           (antispoof_enable),
    .slot_access_r3   (binding_access_r3),
    .slot_write       (binding_write),
    .slot_way         (slot_way),
    .slot_index       (slot_index),
    .slot_data        (slot_data),
    .clearing         (clearing),
    .read_data        (binding_read_data),
    .spoof_unknown    (spoof_unknown),
    .spoof_port       (spoof_port)
  );

  // --------------------------------------------------------------------------
  // Key delay line
  // --------------------------------------------------------------------------

  logic [335:0] key_r8;
  logic [15:0]  tag_r8;

  tiv_pipe_key u_key (
    .clk_r3    (stage_clk[3]),
    .clk_r4    (stage_clk[4]),
    .clk_r5    (stage_clk[5]),
    .clk_r6    (stage_clk[6]),
    .clk_r7    (stage_clk[7]),
    .clk_r8    (stage_clk[8]),
    .header_r2 (header_r2),
    .ipv6_r2   (ipv6_r2),
    .ports_fit (ports_fit),
    .vni_r2    (vni_r2),
    .port_r2   (port_r2),
    .tag_r2    (tag_r2),
    .key_r8    (key_r8),
    .tag_r8    (tag_r8)
  );

  // --------------------------------------------------------------------------
  // Stages 6 to 8: resolution
  // --------------------------------------------------------------------------

  logic [4:0] reason_r8;
  logic [1:0] verdict_r8;
  logic       capture_r8;

  tiv_resolution u_resolution (
    .clk_r3                 (stage_clk[3]),
    .clk_r4                 (stage_clk[4]),
    .clk_r5                 (stage_clk[5]),
    .clk_r6                 (stage_clk[6]),
    .clk_r7                 (stage_clk[7]),
    .clk_r8                 (stage_clk[8]),
    .outer_r2               (outer_r2),
    .version_error_r2       (version_error_r2),
    .truncated_r5           (truncated_r5),
    .ihl_short_r5           (ihl_short_r5),
    .length_error_r5        (length_error_r5),
    .checksum_error_r5      (checksum_error_r5),
    .ttl_zero_r5            (ttl_zero_r5),
    .martian_source_r5      (martian_source_r5),
    .martian_destination_r5 (martian_destination_r5),
    .spoof_unknown          (spoof_unknown),
    .spoof_port             (spoof_port),
    .actions                (actions),
    .reason_r8              (reason_r8),
    .verdict_r8             (verdict_r8),
    .capture_r8             (capture_r8)
  );

  // --------------------------------------------------------------------------
  // Stage 9: output registers
  // --------------------------------------------------------------------------

  tiv_pipe_output u_output (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .valid_r8    (valid[8]),
    .verdict_r8  (verdict_r8),
    .reason_r8   (reason_r8),
    .capture_r8  (capture_r8),
    .key_r8      (key_r8),
    .tag_r8      (tag_r8),
    .slot_r8     (slot_r8),
    .op          (slot_op),
    .way         (slot_way),
    .index       (slot_index),
    .data        (slot_data),
    .vdt_valid   (vdt_valid),
    .vdt_verdict (vdt_verdict),
    .vdt_reason  (vdt_reason),
    .vdt_key     (vdt_key),
    .cap_valid   (cap_valid),
    .cap_kind    (cap_kind),
    .cap_reason  (cap_reason),
    .cap_verdict (cap_verdict),
    .cap_tag     (cap_tag),
    .cap_data    (cap_data)
  );

endmodule
