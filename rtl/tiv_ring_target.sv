// ============================================================================
// tiv_ring_target.sv : register ring crossing, main clock side
// ============================================================================

module tiv_ring_target
  import tiv_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  output logic        main_reset,
  input  logic        request,
  input  logic        request_write,
  input  logic [15:0] request_address,
  input  logic [31:0] request_data,
  output logic        acknowledge,
  output logic [1:0]  response_status,
  output logic [31:0] response_data,
  output logic        bus_request_valid,
  output logic        bus_request_write,
  output logic [15:0] bus_request_address,
  output logic [31:0] bus_request_data,
  input  logic        bus_response_valid,
  input  logic        bus_response_error,
  input  logic [31:0] bus_response_data
);

  // --------------------------------------------------------------------------
  // Reset and request synchronizer
  // --------------------------------------------------------------------------

  logic reset_local;
  logic request_seen;

  always_ff @(posedge clk) begin
    reset_local <= reset;
  end

  assign main_reset = reset_local;

  tiv_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  // --------------------------------------------------------------------------
  // Response register at the ring end of the bus
  // --------------------------------------------------------------------------

  logic        returned;
  logic        returned_error;
  logic [31:0] returned_data;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      returned <= 1'b0;
    end
    else begin
      returned <= bus_response_valid;
    end
  end

  always_ff @(posedge clk) begin
    returned_error <= bus_response_error;
    returned_data  <= bus_response_data;
  end

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------

  // A request that is already high when the main reset ends may have been
  // raised before the ring side saw the reset, so it is refused with RETRY
  // and not performed. If the request falls while its access is on the bus
  // (a ring reset), the access completes and its response is dropped.
  logic busy;
  logic orphan;
  logic stale;
  logic access_write;
  logic start;
  logic refuse;
  logic complete;
  logic answer;

  assign start    = request_seen & ~busy & ~acknowledge & ~stale;
  assign refuse   = request_seen & ~busy & ~acknowledge & stale;
  assign complete = busy & returned;
  assign answer   = complete & ~orphan & request_seen;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      busy        <= 1'b0;
      orphan      <= 1'b0;
      stale       <= 1'b1;
      acknowledge <= 1'b0;
    end
    else begin
      busy        <= start | (busy & ~complete);
      orphan      <= busy & ~complete & (orphan | ~request_seen);
      stale       <= stale & request_seen;
      acknowledge <= answer | refuse | (acknowledge & request_seen);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      access_write <= request_write;
    end
  end

  // Status and data are neither reset nor loaded during the main reset.
  // They change only as the acknowledge rises, so a response that the ring
  // side is taking is never replaced.
  always_ff @(posedge clk) begin
    if (!reset_local) begin
      if (answer) begin
        response_status <= returned_error ? STATUS_ERROR : STATUS_OK;
        response_data   <= (access_write | returned_error) ? 32'd0 : returned_data;
      end
      else if (refuse) begin
        response_status <= STATUS_RETRY;
        response_data   <= 32'd0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Request register at the ring end of the bus
  // --------------------------------------------------------------------------

  // The held fields change only as the request rises, two synchronizer
  // stages before it is seen here, so they are stable when they are taken.
  always_ff @(posedge clk) begin
    if (reset_local) begin
      bus_request_valid <= 1'b0;
    end
    else begin
      bus_request_valid <= start;
    end
  end

  always_ff @(posedge clk) begin
    bus_request_write   <= start & request_write;
    bus_request_address <= {16{start}} & request_address;
    bus_request_data    <= {32{start}} & request_data;
  end

endmodule
