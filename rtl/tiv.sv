// ============================================================================
// tiv.sv : tunnel inner-header validator, top level
// ============================================================================

module tiv (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         hdr0_valid,
  input  logic [511:0] hdr0_window,
  input  logic [95:0]  hdr0_meta,
  output logic         vdt0_valid,
  output logic [1:0]   vdt0_verdict,
  output logic [4:0]   vdt0_reason,
  output logic [335:0] vdt0_key,

  input  logic         hdr1_valid,
  input  logic [511:0] hdr1_window,
  input  logic [95:0]  hdr1_meta,
  output logic         vdt1_valid,
  output logic [1:0]   vdt1_verdict,
  output logic [4:0]   vdt1_reason,
  output logic [335:0] vdt1_key,

  input  logic         hdr2_valid,
  input  logic [511:0] hdr2_window,
  input  logic [95:0]  hdr2_meta,
  output logic         vdt2_valid,
  output logic [1:0]   vdt2_verdict,
  output logic [4:0]   vdt2_reason,
  output logic [335:0] vdt2_key,

  input  logic         hdr3_valid,
  input  logic [511:0] hdr3_window,
  input  logic [95:0]  hdr3_meta,
  output logic         vdt3_valid,
  output logic [1:0]   vdt3_verdict,
  output logic [4:0]   vdt3_reason,
  output logic [335:0] vdt3_key,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [63:0]  ring_in_flit,
  output logic         ring_out_valid,
  output logic [63:0]  ring_out_flit,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [4:0]   scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic [3:0] pipe_rst_n;
  logic       reset_ring;
  logic       reset_channel;
  logic       reset_east;
  logic       reset_binding;
  logic       reset_capture;

  tiv_reset_dist u_reset_dist (
    .clk           (clk),
    .rst_n         (rst_n),
    .pipe_rst_n    (pipe_rst_n),
    .reset_ring    (reset_ring),
    .reset_channel (reset_channel),
    .reset_east    (reset_east),
    .reset_binding (reset_binding),
    .reset_capture (reset_capture)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // Chains 0 to 3 run through the pipes west to east. The layout stitches
  // the top's own registers, chain 4 included, and reconnects the ports.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0][3:0] scan_link;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_link[0] = scan_in[3:0];
  assign scan_out     = '0;

  // --------------------------------------------------------------------------
  // Register ring node
  // --------------------------------------------------------------------------

  logic        main_reset;
  logic        ring_request;
  logic        ring_request_write;
  logic [15:0] ring_request_address;
  logic [31:0] ring_request_data;
  logic        ring_acknowledge;
  logic [1:0]  ring_response_status;
  logic [31:0] ring_response_data;

  tiv_ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_flit    (ring_in_flit),
    .ring_out_valid  (ring_out_valid),
    .ring_out_flit   (ring_out_flit),
    .main_reset      (main_reset),
    .request         (ring_request),
    .request_write   (ring_request_write),
    .request_address (ring_request_address),
    .request_data    (ring_request_data),
    .acknowledge     (ring_acknowledge),
    .response_status (ring_response_status),
    .response_data   (ring_response_data)
  );

  // Register bus at the west end
  logic        west_request_valid;
  logic        west_request_write;
  logic [15:0] west_request_address;
  logic [31:0] west_request_data;
  logic        west_response_valid;
  logic        west_response_error;
  logic [31:0] west_response_data;

  tiv_ring_target u_ring_target (
    .clk                 (clk),
    .reset               (reset_ring),
    .main_reset          (main_reset),
    .request             (ring_request),
    .request_write       (ring_request_write),
    .request_address     (ring_request_address),
    .request_data        (ring_request_data),
    .acknowledge         (ring_acknowledge),
    .response_status     (ring_response_status),
    .response_data       (ring_response_data),
    .bus_request_valid   (west_request_valid),
    .bus_request_write   (west_request_write),
    .bus_request_address (west_request_address),
    .bus_request_data    (west_request_data),
    .bus_response_valid  (west_response_valid),
    .bus_response_error  (west_response_error),
    .bus_response_data   (west_response_data)
  );

  // --------------------------------------------------------------------------
  // Register bus
  // --------------------------------------------------------------------------

  // Request: write, address and data. Response: error and data.
  localparam int REQUEST_BITS  = 49;
  localparam int RESPONSE_BITS = 33;

  logic                     mid_request_valid;
  logic [REQUEST_BITS-1:0]  mid_request;
  logic                     east_request_valid;
  logic [REQUEST_BITS-1:0]  east_request;
  logic                     east_response_valid;
  logic [RESPONSE_BITS-1:0] east_response;
  logic                     decode_response_valid;
  logic                     decode_response_error;
  logic [31:0]              decode_response_data;
  logic                     mid_response_valid;
  logic [RESPONSE_BITS-1:0] mid_response;

  // Channel between pipes 1 and 2
  tiv_reg_stage #(
    .WIDTH (REQUEST_BITS)
  ) u_reg_stage_request_mid (
    .clk       (clk),
    .reset     (reset_channel),
    .in_valid  (west_request_valid),
    .in_data   ({west_request_write, west_request_address, west_request_data}),
    .out_valid (mid_request_valid),
    .out_data  (mid_request)
  );

  tiv_reg_stage #(
    .WIDTH (RESPONSE_BITS)
  ) u_reg_stage_response_mid (
    .clk       (clk),
    .reset     (reset_channel),
    .in_valid  (east_response_valid),
    .in_data   (east_response),
    .out_valid (mid_response_valid),
    .out_data  (mid_response)
  );

  assign west_response_valid = mid_response_valid;
  assign west_response_error = mid_response[32];
  assign west_response_data  = mid_response[31:0];

  // East end
  tiv_reg_stage #(
    .WIDTH (REQUEST_BITS)
  ) u_reg_stage_request_east (
    .clk       (clk),
    .reset     (reset_east),
    .in_valid  (mid_request_valid),
    .in_data   (mid_request),
    .out_valid (east_request_valid),
    .out_data  (east_request)
  );

  tiv_reg_stage #(
    .WIDTH (RESPONSE_BITS)
  ) u_reg_stage_response_east (
    .clk       (clk),
    .reset     (reset_east),
    .in_valid  (decode_response_valid),
    .in_data   ({decode_response_error, decode_response_data}),
    .out_valid (east_response_valid),
    .out_data  (east_response)
  );

  // --------------------------------------------------------------------------
  // Address decoder
  // --------------------------------------------------------------------------

  logic        binding_valid;
  logic        binding_write;
  logic [3:0]  binding_address;
  logic [31:0] binding_data;
  logic        binding_response_valid;
  logic [31:0] binding_response_data;
  logic        capture_request_valid;
  logic        capture_request_write;
  logic [9:0]  capture_request_address;
  logic [31:0] capture_request_data;
  logic        capture_response_valid;
  logic [31:0] capture_response_data;

  tiv_reg_decode u_reg_decode (
    .clk                    (clk),
    .reset                  (reset_east),
    .request_valid          (east_request_valid),
    .request_write          (east_request[48]),
    .request_address        (east_request[47:32]),
    .request_data           (east_request[31:0]),
    .response_valid         (decode_response_valid),
    .response_error         (decode_response_error),
    .response_data          (decode_response_data),
    .binding_valid          (binding_valid),
    .binding_write          (binding_write),
    .binding_address        (binding_address),
    .binding_data           (binding_data),
    .binding_response_valid (binding_response_valid),
    .binding_response_data  (binding_response_data),
    .capture_valid          (capture_request_valid),
    .capture_write          (capture_request_write),
    .capture_address        (capture_request_address),
    .capture_data           (capture_request_data),
    .capture_response_valid (capture_response_valid),
    .capture_response_data  (capture_response_data)
  );

  // --------------------------------------------------------------------------
  // Capture buses
  // --------------------------------------------------------------------------

  // Pipe outputs
  logic [3:0]        cap_valid;
  logic [3:0]        cap_kind;
  logic [3:0][4:0]   cap_reason;
  logic [3:0][1:0]   cap_verdict;
  logic [3:0][15:0]  cap_tag;
  logic [3:0][335:0] cap_data;

  // East-end registers
  logic [3:0]        capture_valid;
  logic [3:0]        capture_kind;
  logic [3:0][4:0]   capture_reason;
  logic [3:0][1:0]   capture_verdict;
  logic [3:0][15:0]  capture_tag;
  logic [3:0][335:0] capture_data;
  logic [3:0][127:0] capture_read_data;

  tiv_top_capture_register u_capture_register0 (
    .clk         (clk),
    .reset       (reset_east),
    .scan_en     (scan_en),
    .in_valid    (cap_valid[0]),
    .in_kind     (cap_kind[0]),
    .in_reason   (cap_reason[0]),
    .in_verdict  (cap_verdict[0]),
    .in_tag      (cap_tag[0]),
    .in_data     (cap_data[0]),
    .out_valid   (capture_valid[0]),
    .out_kind    (capture_kind[0]),
    .out_reason  (capture_reason[0]),
    .out_verdict (capture_verdict[0]),
    .out_tag     (capture_tag[0]),
    .out_data    (capture_data[0])
  );

  tiv_top_capture_register u_capture_register1 (
    .clk         (clk),
    .reset       (reset_east),
    .scan_en     (scan_en),
    .in_valid    (cap_valid[1]),
    .in_kind     (cap_kind[1]),
    .in_reason   (cap_reason[1]),
    .in_verdict  (cap_verdict[1]),
    .in_tag      (cap_tag[1]),
    .in_data     (cap_data[1]),
    .out_valid   (capture_valid[1]),
    .out_kind    (capture_kind[1]),
    .out_reason  (capture_reason[1]),
    .out_verdict (capture_verdict[1]),
    .out_tag     (capture_tag[1]),
    .out_data    (capture_data[1])
  );

  tiv_top_capture_register u_capture_register2 (
    .clk         (clk),
    .reset       (reset_east),
    .scan_en     (scan_en),
    .in_valid    (cap_valid[2]),
    .in_kind     (cap_kind[2]),
    .in_reason   (cap_reason[2]),
    .in_verdict  (cap_verdict[2]),
    .in_tag      (cap_tag[2]),
    .in_data     (cap_data[2]),
    .out_valid   (capture_valid[2]),
    .out_kind    (capture_kind[2]),
    .out_reason  (capture_reason[2]),
    .out_verdict (capture_verdict[2]),
    .out_tag     (capture_tag[2]),
    .out_data    (capture_data[2])
  );

  tiv_top_capture_register u_capture_register3 (
    .clk         (clk),
    .reset       (reset_east),
    .scan_en     (scan_en),
    .in_valid    (cap_valid[3]),
    .in_kind     (cap_kind[3]),
    .in_reason   (cap_reason[3]),
    .in_verdict  (cap_verdict[3]),
    .in_tag      (cap_tag[3]),
    .in_data     (cap_data[3]),
    .out_valid   (capture_valid[3]),
    .out_kind    (capture_kind[3]),
    .out_reason  (capture_reason[3]),
    .out_verdict (capture_verdict[3]),
    .out_tag     (capture_tag[3]),
    .out_data    (capture_data[3])
  );

  // Responses carry their read data in bits 127:0
  for (genvar pipe = 0; pipe < 4; pipe++) begin : gen_read_data
    assign capture_read_data[pipe] = capture_data[pipe][127:0];
  end

  // --------------------------------------------------------------------------
  // Binding engine
  // --------------------------------------------------------------------------

  logic [3:0]   mnt_valid;
  logic [1:0]   mnt_op;
  logic [1:0]   mnt_way;
  logic [7:0]   mnt_index;
  logic [127:0] mnt_data;

  tiv_binding_engine u_binding_engine (
    .clk             (clk),
    .reset           (reset_binding),
    .scan_en         (scan_en),
    .request_valid   (binding_valid),
    .request_write   (binding_write),
    .request_address (binding_address),
    .request_data    (binding_data),
    .response_valid  (binding_response_valid),
    .response_data   (binding_response_data),
    .mnt_valid       (mnt_valid),
    .mnt_op          (mnt_op),
    .mnt_way         (mnt_way),
    .mnt_index       (mnt_index),
    .mnt_data        (mnt_data),
    .capture_valid   (capture_valid),
    .capture_kind    (capture_kind),
    .capture_data    (capture_read_data)
  );

  // --------------------------------------------------------------------------
  // Drop capture
  // --------------------------------------------------------------------------

  tiv_drop_capture u_drop_capture (
    .clk             (clk),
    .reset           (reset_capture),
    .scan_en         (scan_en),
    .capture_valid   (capture_valid),
    .capture_kind    (capture_kind),
    .capture_reason  (capture_reason),
    .capture_verdict (capture_verdict),
    .capture_tag     (capture_tag),
    .capture_data    (capture_data),
    .request_valid   (capture_request_valid),
    .request_write   (capture_request_write),
    .request_address (capture_request_address),
    .request_data    (capture_request_data),
    .response_valid  (capture_response_valid),
    .response_data   (capture_response_data)
  );

  // --------------------------------------------------------------------------
  // Pipes
  // --------------------------------------------------------------------------

  // Header and verdict lanes go straight to the ports

  tiv_pipe u_pipe0 (
    .clk         (clk),
    .rst_n       (pipe_rst_n[0]),
    .hdr_valid   (hdr0_valid),
    .hdr_window  (hdr0_window),
    .hdr_meta    (hdr0_meta),
    .vdt_valid   (vdt0_valid),
    .vdt_verdict (vdt0_verdict),
    .vdt_reason  (vdt0_reason),
    .vdt_key     (vdt0_key),
    .cap_valid   (cap_valid[0]),
    .cap_kind    (cap_kind[0]),
    .cap_reason  (cap_reason[0]),
    .cap_verdict (cap_verdict[0]),
    .cap_tag     (cap_tag[0]),
    .cap_data    (cap_data[0]),
    .mnt_valid   (mnt_valid[0]),
    .mnt_op      (mnt_op),
    .mnt_way     (mnt_way),
    .mnt_index   (mnt_index),
    .mnt_data    (mnt_data),
    .scan_en     (scan_en),
    .scan_in     (scan_link[0]),
    .scan_out    (scan_link[1])
  );

  tiv_pipe u_pipe1 (
    .clk         (clk),
    .rst_n       (pipe_rst_n[1]),
    .hdr_valid   (hdr1_valid),
    .hdr_window  (hdr1_window),
    .hdr_meta    (hdr1_meta),
    .vdt_valid   (vdt1_valid),
    .vdt_verdict (vdt1_verdict),
    .vdt_reason  (vdt1_reason),
    .vdt_key     (vdt1_key),
    .cap_valid   (cap_valid[1]),
    .cap_kind    (cap_kind[1]),
    .cap_reason  (cap_reason[1]),
    .cap_verdict (cap_verdict[1]),
    .cap_tag     (cap_tag[1]),
    .cap_data    (cap_data[1]),
    .mnt_valid   (mnt_valid[1]),
    .mnt_op      (mnt_op),
    .mnt_way     (mnt_way),
    .mnt_index   (mnt_index),
    .mnt_data    (mnt_data),
    .scan_en     (scan_en),
    .scan_in     (scan_link[1]),
    .scan_out    (scan_link[2])
  );

  tiv_pipe u_pipe2 (
    .clk         (clk),
    .rst_n       (pipe_rst_n[2]),
    .hdr_valid   (hdr2_valid),
    .hdr_window  (hdr2_window),
    .hdr_meta    (hdr2_meta),
    .vdt_valid   (vdt2_valid),
    .vdt_verdict (vdt2_verdict),
    .vdt_reason  (vdt2_reason),
    .vdt_key     (vdt2_key),
    .cap_valid   (cap_valid[2]),
    .cap_kind    (cap_kind[2]),
    .cap_reason  (cap_reason[2]),
    .cap_verdict (cap_verdict[2]),
    .cap_tag     (cap_tag[2]),
    .cap_data    (cap_data[2]),
    .mnt_valid   (mnt_valid[2]),
    .mnt_op      (mnt_op),
    .mnt_way     (mnt_way),
    .mnt_index   (mnt_index),
    .mnt_data    (mnt_data),
    .scan_en     (scan_en),
    .scan_in     (scan_link[2]),
    .scan_out    (scan_link[3])
  );

  tiv_pipe u_pipe3 (
    .clk         (clk),
    .rst_n       (pipe_rst_n[3]),
    .hdr_valid   (hdr3_valid),
    .hdr_window  (hdr3_window),
    .hdr_meta    (hdr3_meta),
    .vdt_valid   (vdt3_valid),
    .vdt_verdict (vdt3_verdict),
    .vdt_reason  (vdt3_reason),
    .vdt_key     (vdt3_key),
    .cap_valid   (cap_valid[3]),
    .cap_kind    (cap_kind[3]),
    .cap_reason  (cap_reason[3]),
    .cap_verdict (cap_verdict[3]),
    .cap_tag     (cap_tag[3]),
    .cap_data    (cap_data[3]),
    .mnt_valid   (mnt_valid[3]),
    .mnt_op      (mnt_op),
    .mnt_way     (mnt_way),
    .mnt_index   (mnt_index),
    .mnt_data    (mnt_data),
    .scan_en     (scan_en),
    .scan_in     (scan_link[3]),
    .scan_out    (scan_link[4])
  );

endmodule
