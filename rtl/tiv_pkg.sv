// ============================================================================
// tiv_pkg.sv : shared codes, field positions and addresses
// ============================================================================

package tiv_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int WINDOW_BITS  = 512;
  localparam int WINDOW_BYTES = 64;
  localparam int META_BITS    = 96;
  localparam int KEY_BITS     = 336;
  localparam int LATENCY      = 9;
  localparam int WAYS         = 4;
  localparam int WORD_BITS    = 128;
  localparam int INDEX_BITS   = 8;
  localparam int REASONS      = 18;
  localparam int RECORD_BITS  = 384;
  localparam int CLEAR_CYCLES = 256;

  // --------------------------------------------------------------------------
  // Revision of the fixed martian ranges
  // --------------------------------------------------------------------------

  // Revision 1 adds the documentation prefixes. The base layout of the
  // partition is built at revision 0 and takes revision 1 by a metal ECO.
`ifndef TIV_FIXED_RANGE_REVISION
`define TIV_FIXED_RANGE_REVISION 1
`endif

  localparam int FIXED_RANGE_REVISION = `TIV_FIXED_RANGE_REVISION;

  // --------------------------------------------------------------------------
  // Metadata fields
  // --------------------------------------------------------------------------

  localparam int META_OFFSET_LSB = 0;
  localparam int META_KIND_LSB   = 3;
  localparam int META_LENGTH_LSB = 5;
  localparam int META_VNI_LSB    = 21;
  localparam int META_PORT_LSB   = 45;
  localparam int META_OUTER_LSB  = 51;
  localparam int META_TAG_LSB    = 59;

  localparam logic [1:0] KIND_VXLAN   = 2'd0;
  localparam logic [1:0] KIND_NVGRE   = 2'd1;
  localparam logic [1:0] KIND_IPV4_IP = 2'd2;
  localparam logic [1:0] KIND_IPV6_IP = 2'd3;

  // Offset select to byte offset
  function automatic logic [4:0] offset_bytes(input logic [2:0] select);
    case (select)
      3'd0:    offset_bytes = 5'd0;
      3'd1:    offset_bytes = 5'd4;
      3'd2:    offset_bytes = 5'd8;
      3'd3:    offset_bytes = 5'd12;
      3'd4:    offset_bytes = 5'd14;
      3'd5:    offset_bytes = 5'd18;
      3'd6:    offset_bytes = 5'd22;
      default: offset_bytes = 5'd26;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Key fields
  // --------------------------------------------------------------------------

  localparam int KEY_SOURCE_LSB      = 0;
  localparam int KEY_DESTINATION_LSB = 128;
  localparam int KEY_PROTOCOL_LSB    = 256;
  localparam int KEY_SOURCE_PORT_LSB = 264;
  localparam int KEY_DEST_PORT_LSB   = 280;
  localparam int KEY_VNI_LSB         = 296;
  localparam int KEY_PORT_LSB        = 320;
  localparam int KEY_FAMILY_BIT      = 326;
  localparam int KEY_PORTS_VALID_BIT = 327;
  localparam int KEY_CLASS_LSB       = 328;

  // --------------------------------------------------------------------------
  // Reasons, actions and verdicts
  // --------------------------------------------------------------------------

  localparam logic [4:0] REASON_NONE          = 5'd0;
  localparam logic [4:0] REASON_OUTER_FIRST   = 5'd1;
  localparam logic [4:0] REASON_VERSION       = 5'd9;
  localparam logic [4:0] REASON_TRUNCATED     = 5'd10;
  localparam logic [4:0] REASON_IHL_SHORT     = 5'd11;
  localparam logic [4:0] REASON_LENGTH        = 5'd12;
  localparam logic [4:0] REASON_CHECKSUM      = 5'd13;
  localparam logic [4:0] REASON_TTL           = 5'd14;
  localparam logic [4:0] REASON_MARTIAN_SRC   = 5'd15;
  localparam logic [4:0] REASON_MARTIAN_DST   = 5'd16;
  localparam logic [4:0] REASON_SPOOF_UNKNOWN = 5'd17;
  localparam logic [4:0] REASON_SPOOF_PORT    = 5'd18;

  localparam logic [1:0] ACTION_IGNORE       = 2'd0;
  localparam logic [1:0] ACTION_FORWARD      = 2'd1;
  localparam logic [1:0] ACTION_DROP         = 2'd2;
  localparam logic [1:0] ACTION_DROP_CAPTURE = 2'd3;

  // --------------------------------------------------------------------------
  // Anti-spoof hash
  // --------------------------------------------------------------------------

  localparam int HASH_BITS = 57;

  function automatic int hash_rotation(input int way);
    case (way)
      0:       hash_rotation = 0;
      1:       hash_rotation = 11;
      2:       hash_rotation = 29;
      default: hash_rotation = 46;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Maintenance operations and pipe configuration
  // --------------------------------------------------------------------------

  localparam logic [1:0] OP_BINDING_WRITE = 2'd0;
  localparam logic [1:0] OP_BINDING_READ  = 2'd1;
  localparam logic [1:0] OP_CONFIG_WRITE  = 2'd2;
  localparam logic [1:0] OP_CONFIG_READ   = 2'd3;

  localparam logic [7:0] CONFIG_CONTROL       = 8'h00;
  localparam logic [7:0] CONFIG_ACTIONS       = 8'h01;
  localparam logic [7:0] CONFIG_INFO          = 8'h02;
  localparam logic [7:0] CONFIG_PREFIX4_BASE  = 8'h10;
  localparam logic [7:0] CONFIG_PREFIX6_VALUE = 8'h20;
  localparam logic [7:0] CONFIG_PREFIX6_CTRL  = 8'h28;

  localparam logic [37:0] ACTIONS_RESET = 38'h3F_FFFF_FFFC;

  // --------------------------------------------------------------------------
  // Capture record fields
  // --------------------------------------------------------------------------

  localparam int RECORD_TAG_LSB       = 336;
  localparam int RECORD_REASON_LSB    = 352;
  localparam int RECORD_VERDICT_LSB   = 357;
  localparam int RECORD_PIPE_LSB      = 359;
  localparam int RECORD_TIMESTAMP_LSB = 361;

  localparam int LOSS_ARBITRATION = 0;
  localparam int LOSS_RATE        = 1;
  localparam int LOSS_READ        = 2;
  localparam int LOSS_FULL        = 3;
  localparam int LOSS_CLEARING    = 4;
  localparam int LOSS_CAUSES      = 5;

  // --------------------------------------------------------------------------
  // Ring flits
  // --------------------------------------------------------------------------

  localparam logic [1:0] FLIT_READ     = 2'd0;
  localparam logic [1:0] FLIT_WRITE    = 2'd1;
  localparam logic [1:0] FLIT_RESPONSE = 2'd2;
  localparam logic [1:0] FLIT_OTHER    = 2'd3;

  localparam logic [1:0] STATUS_OK    = 2'd0;
  localparam logic [1:0] STATUS_RETRY = 2'd1;
  localparam logic [1:0] STATUS_ERROR = 2'd2;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [31:0] BLOCK_ID = 32'h5449_5601;

  localparam logic [15:0] ADDR_ID           = 16'h000;
  localparam logic [15:0] ADDR_SCRATCH      = 16'h001;
  localparam logic [15:0] ADDR_BE_CMD       = 16'h010;
  localparam logic [15:0] ADDR_BE_STATUS    = 16'h011;
  localparam logic [15:0] ADDR_BE_WDATA     = 16'h014;
  localparam logic [15:0] ADDR_BE_RDATA     = 16'h018;
  localparam logic [15:0] ADDR_CAP_STATUS   = 16'h100;
  localparam logic [15:0] ADDR_CAP_POP      = 16'h101;
  localparam logic [15:0] ADDR_CAP_WRPTR    = 16'h102;
  localparam logic [15:0] ADDR_CAP_RDPTR    = 16'h103;
  localparam logic [15:0] ADDR_CAP_RECORD   = 16'h110;
  localparam logic [15:0] ADDR_CAP_STORED   = 16'h120;
  localparam logic [15:0] ADDR_CAP_OFFERED  = 16'h124;
  localparam logic [15:0] ADDR_RATE_ENABLE  = 16'h140;
  localparam logic [15:0] ADDR_LOSS         = 16'h200;

endpackage
