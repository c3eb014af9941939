// ============================================================================
// tiv_reg_decode.sv : register bus address decoder, east end
// ============================================================================

module tiv_reg_decode
  import tiv_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        request_valid,
  input  logic        request_write,
  input  logic [15:0] request_address,
  input  logic [31:0] request_data,
  output logic        response_valid,
  output logic        response_error,
  output logic [31:0] response_data,
  output logic        binding_valid,
  output logic        binding_write,
  output logic [3:0]  binding_address,
  output logic [31:0] binding_data,
  input  logic        binding_response_valid,
  input  logic [31:0] binding_response_data,
  output logic        capture_valid,
  output logic        capture_write,
  output logic [9:0]  capture_address,
  output logic [31:0] capture_data,
  input  logic        capture_response_valid,
  input  logic [31:0] capture_response_data
);

  logic reset_local;

  always_ff @(posedge clk) begin
    reset_local <= reset;
  end

  // --------------------------------------------------------------------------
  // Address map
  // --------------------------------------------------------------------------

  logic [15:0] address;
  logic [4:0]  loss_reason;
  logic [2:0]  loss_cause;
  logic        hit_id;
  logic        hit_scratch;
  logic        hit_binding;
  logic        hit_status;
  logic        hit_record;
  logic        hit_stored;
  logic        hit_offered;
  logic        hit_rate;
  logic        hit_loss;
  logic        hit_capture;
  logic        unmapped;

  assign address     = request_address;
  assign loss_reason = address[7:3];
  assign loss_cause  = address[2:0];

  assign hit_id      = address == ADDR_ID;
  assign hit_scratch = address == ADDR_SCRATCH;
  assign hit_binding = (address == ADDR_BE_CMD)
                     | (address == ADDR_BE_STATUS)
                     | ((address >= ADDR_BE_WDATA) & (address <= ADDR_BE_RDATA + 16'd3));
  assign hit_status  = (address >= ADDR_CAP_STATUS) & (address <= ADDR_CAP_RDPTR);
  assign hit_record  = (address >= ADDR_CAP_RECORD) & (address <= ADDR_CAP_RECORD + 16'd11);
  assign hit_stored  = address == ADDR_CAP_STORED;
  assign hit_offered = (address >= ADDR_CAP_OFFERED) & (address <= ADDR_CAP_OFFERED + 16'd3);
  assign hit_rate    = (address >= ADDR_RATE_ENABLE) & (address <= ADDR_RATE_ENABLE + 16'(REASONS));
  assign hit_loss    = (address[15:8] == ADDR_LOSS[15:8])
                     & (loss_reason >= 5'd1)
                     & (loss_reason <= 5'(REASONS))
                     & (loss_cause < 3'(LOSS_CAUSES));
  assign hit_capture = hit_status | hit_record | hit_stored | hit_offered | hit_rate | hit_loss;
  assign unmapped    = ~(hit_id | hit_scratch | hit_binding | hit_capture);

  // --------------------------------------------------------------------------
  // Unit requests
  // --------------------------------------------------------------------------

  logic binding_next;
  logic capture_next;

  assign binding_next = request_valid & hit_binding;
  assign capture_next = request_valid & hit_capture;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      binding_valid <= 1'b0;
      capture_valid <= 1'b0;
    end
    else begin
      binding_valid <= binding_next;
      capture_valid <= capture_next;
    end
  end

  always_ff @(posedge clk) begin
    binding_write   <= binding_next & request_write;
    binding_address <= {4{binding_next}} & address[3:0];
    binding_data    <= {32{binding_next}} & request_data;
    capture_write   <= capture_next & request_write;
    capture_address <= {10{capture_next}} & address[9:0];
    capture_data    <= {32{capture_next}} & request_data;
  end

  // --------------------------------------------------------------------------
  // ID and SCRATCH
  // --------------------------------------------------------------------------

  logic [31:0] scratch;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      scratch <= '0;
    end
    else if (request_valid & request_write & hit_scratch) begin
      scratch <= request_data;
    end
  end

  // --------------------------------------------------------------------------
  // Local responses
  // --------------------------------------------------------------------------

  // ID, SCRATCH and unmapped addresses answer in the next cycle
  logic        local_valid;
  logic        local_error;
  logic [31:0] local_data;
  logic        local_read;

  assign local_read = request_valid & ~request_write;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      local_valid <= 1'b0;
      local_error <= 1'b0;
      local_data  <= '0;
    end
    else begin
      local_valid <= request_valid & (hit_id | hit_scratch | unmapped);
      local_error <= request_valid & unmapped;
      local_data  <= ({32{local_read & hit_id}} & BLOCK_ID) | ({32{local_read & hit_scratch}} & scratch);
    end
  end

  // Only one access is open at a time, so the responses never meet
  assign response_valid = local_valid | binding_response_valid | capture_response_valid;
  assign response_error = local_error;
  assign response_data  = local_data | binding_response_data | capture_response_data;

endmodule
