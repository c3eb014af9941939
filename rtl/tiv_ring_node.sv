// ============================================================================
// tiv_ring_node.sv : register ring node, ring clock side
// ============================================================================

module tiv_ring_node
  import tiv_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [63:0] ring_in_flit,
  output logic        ring_out_valid,
  output logic [63:0] ring_out_flit,
  input  logic        main_reset,
  output logic        request,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [1:0]  response_status,
  input  logic [31:0] response_data
);

  // --------------------------------------------------------------------------
  // Reset and synchronizers
  // --------------------------------------------------------------------------

  logic reset;
  logic main_in_reset;
  logic acknowledge_seen;

  tiv_reset_sync u_reset_sync (
    .clk         (ring_clk),
    .rst_n_async (ring_rst_n),
    .reset       (reset)
  );

  // The main domain's reset reaches this side only through this
  // synchronizer. Its source is the register that resets the main side of
  // the crossing.
  tiv_sync u_main_reset_sync (
    .clk (ring_clk),
    .d   (main_reset),
    .q   (main_in_reset)
  );

  tiv_sync u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  // --------------------------------------------------------------------------
  // Incoming flit
  // --------------------------------------------------------------------------

  logic [3:0]  in_hop;
  logic [1:0]  in_kind;
  logic [7:0]  in_tag;
  logic [15:0] in_address;
  logic [31:0] in_data;
  logic        in_request;
  logic        in_take;
  logic        in_forward;

  assign in_hop     = ring_in_flit[63:60];
  assign in_kind    = ring_in_flit[59:58];
  assign in_tag     = ring_in_flit[55:48];
  assign in_address = ring_in_flit[47:32];
  assign in_data    = ring_in_flit[31:0];

  assign in_request = ring_in_valid & ((in_kind == FLIT_READ) | (in_kind == FLIT_WRITE));
  assign in_take    = in_request & (in_hop == 4'd0);
  assign in_forward = ring_in_valid & ~in_take;

  // --------------------------------------------------------------------------
  // Access control
  // --------------------------------------------------------------------------

  // The node is busy from the request it takes until that request's
  // response is on the output, and the response is sent only once the
  // handshake is idle again (request and synchronized acknowledge low). A
  // new request is also refused while the main domain is in reset, or while
  // an old handshake left open by a ring reset has not closed.
  logic requesting;
  logic responding;
  logic accept;
  logic retry;
  logic answer;
  logic send;

  assign accept = in_take & ~requesting & ~responding & ~acknowledge_seen & ~main_in_reset;
  assign retry  = in_take & ~accept;
  assign answer = requesting & acknowledge_seen;
  assign send   = responding & ~acknowledge_seen & ~in_forward & ~retry;

  always_ff @(posedge ring_clk) begin
    if (reset) begin
      requesting <= 1'b0;
      responding <= 1'b0;
    end
    else begin
      requesting <= accept | (requesting & ~answer);
      responding <= answer | (responding & ~send);
    end
  end

  assign request = requesting;

  // --------------------------------------------------------------------------
  // Held access
  // --------------------------------------------------------------------------

  // Address, write flag and data are not loaded during the ring reset, so
  // they change only as the request rises and are stable whenever the main
  // side can take them.
  logic [7:0] held_tag;

  always_ff @(posedge ring_clk) begin
    if (accept & ~reset) begin
      held_tag        <= in_tag;
      request_write   <= in_kind == FLIT_WRITE;
      request_address <= in_address;
      request_data    <= in_data;
    end
  end

  // The main side holds status and data from its acknowledge until the
  // request falls, so they are taken while the synchronized acknowledge is
  // high.
  logic [1:0]  held_status;
  logic [31:0] held_data;

  always_ff @(posedge ring_clk) begin
    if (answer) begin
      held_status <= response_status;
      held_data   <= response_data;
    end
  end

  // --------------------------------------------------------------------------
  // Outgoing flit
  // --------------------------------------------------------------------------

  // Forwarded flits first, then an immediate RETRY, then a completed access
  logic [3:0]  forward_hop;
  logic [63:0] forward_flit;
  logic [63:0] retry_flit;
  logic [63:0] response_flit;
  logic        out_valid_next;
  logic [63:0] out_flit_next;

  assign forward_hop   = in_request ? in_hop - 4'd1 : in_hop;
  assign forward_flit  = {forward_hop, ring_in_flit[59:0]};
  assign retry_flit    = {4'd0, FLIT_RESPONSE, STATUS_RETRY, in_tag, in_address, 32'd0};
  assign response_flit = {4'd0, FLIT_RESPONSE, held_status, held_tag, request_address, held_data};

  assign out_valid_next = in_forward | retry | send;

  always_comb begin
    if (in_forward) begin
      out_flit_next = forward_flit;
    end
    else if (retry) begin
      out_flit_next = retry_flit;
    end
    else if (send) begin
      out_flit_next = response_flit;
    end
    else begin
      out_flit_next = '0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (reset) begin
      ring_out_valid <= 1'b0;
      ring_out_flit  <= '0;
    end
    else begin
      ring_out_valid <= out_valid_next;
      ring_out_flit  <= out_flit_next;
    end
  end

endmodule
