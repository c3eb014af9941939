// ============================================================================
// tiv_rate_limiter.sv : per-reason token buckets for capture records
// ============================================================================

module tiv_rate_limiter
  import tiv_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              request_valid,
  input  logic              request_write,
  input  logic [9:0]        request_address,
  input  logic [31:0]       request_data,
  output logic [31:0]       read_data,
  input  logic [REASONS:1]  take,
  output logic [REASONS:1]  pass
);

  logic reset_local;

  always_ff @(posedge clk) begin
    reset_local <= reset;
  end

  // --------------------------------------------------------------------------
  // Register decode
  // --------------------------------------------------------------------------

  // RATE_ENABLE and RATE_1 to RATE_18 share the address bits above 4
  logic              block_hit;
  logic [4:0]        offset;
  logic              enable_hit;
  logic [REASONS:1]  rate_hit;

  assign block_hit  = request_valid & (request_address[9:5] == ADDR_RATE_ENABLE[9:5]);
  assign offset     = request_address[4:0];
  assign enable_hit = block_hit & (offset == 5'd0);

  for (genvar reason = 1; reason <= REASONS; reason++) begin : gen_hit
    assign rate_hit[reason] = block_hit & (offset == 5'(reason));
  end

  // Writes are registered here. A RATE_r write takes effect two cycles
  // later than the others, so that its headroom below is worked out
  // between registers.
  logic              enable_write;
  logic [REASONS:1]  rate_written;
  logic [REASONS:1]  rate_write;
  logic [31:0]       write_data;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      enable_write <= 1'b0;
      rate_written <= '0;
      rate_write   <= '0;
    end
    else begin
      enable_write <= enable_hit & request_write;
      rate_written <= rate_hit & {REASONS{request_write}};
      rate_write   <= rate_written;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_local) begin
      write_data <= '0;
    end
    else if (block_hit & request_write) begin
      write_data <= request_data;
    end
  end

  // --------------------------------------------------------------------------
  // RATE_ENABLE
  // --------------------------------------------------------------------------

  logic [REASONS:1] enable;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      enable <= '0;
    end
    else if (enable_write) begin
      enable <= write_data[REASONS:1];
    end
  end

  // --------------------------------------------------------------------------
  // Bucket headroom
  // --------------------------------------------------------------------------

  // The bucket is limited to burst x 256 after it gains rate units. The
  // limit test is made against the headroom (burst x 256 - rate), worked
  // out once as RATE_r is written, so that it runs beside the add and not
  // after it.
  logic signed [24:0] headroom_written;

  always_ff @(posedge clk) begin
    headroom_written <= $signed({1'b0, write_data[31:16], 8'h00}) - $signed({9'd0, write_data[15:0]});
  end

  // --------------------------------------------------------------------------
  // Per-reason registers and bucket
  // --------------------------------------------------------------------------

  // A bucket passes records while it holds at least 256 units
  logic [31:0]      setting [1:REASONS];
  logic [REASONS:1] filled;

  for (genvar reason = 1; reason <= REASONS; reason++) begin : gen_reason
    logic               setting_clk;
    logic [31:0]        setting_data;
    logic signed [24:0] headroom;
    logic [15:0]        rate;
    logic [15:0]        burst;
    logic [23:0]        limit;
    logic [23:0]        bucket;
    logic [23:0]        gained;
    logic [23:0]        gained_taken;
    logic               over;
    logic               over_taken;
    logic [23:0]        next_open;
    logic [23:0]        next_taken;
    logic               taken;

    tiv_clock_gate u_gate (
      .clk       (clk),
      .enable    (rate_write[reason]),
      .reset     (reset_local),
      .scan_en   (scan_en),
      .gated_clk (setting_clk)
    );

    always_ff @(posedge setting_clk) begin
      if (reset_local) begin
        setting_data <= '0;
        headroom     <= '0;
      end
      else begin
        setting_data <= write_data;
        headroom     <= headroom_written;
      end
    end

    assign setting[reason] = setting_data;
    assign rate            = setting_data[15:0];
    assign burst           = setting_data[31:16];
    assign limit           = {burst, 8'h00};

    // Gain, and gain after the winner's 256 units. The taken case is only
    // used when the bucket held at least 256 units. A sum that wraps is
    // over the limit and not used.
    assign gained       = bucket + {8'd0, rate};
    assign gained_taken = bucket + {8'd0, rate} - 24'd256;
    assign over         = $signed({1'b0, bucket}) > headroom;
    assign over_taken   = $signed({1'b0, bucket} - 25'd256) > headroom;

    assign next_open  = over ? limit : gained;
    assign next_taken = over_taken ? limit : gained_taken;

    assign taken = take[reason] & enable[reason];

    // Both next values are registered, and the winner's take only picks
    // one of them in the next cycle. The take arrives late, at the end of
    // the arbitration, so it must not select 24 bits in its own cycle.
    logic [23:0] open_sum;
    logic [23:0] taken_sum;
    logic        open_filled;
    logic        taken_filled;
    logic        taken_last;

    always_ff @(posedge clk) begin
      if (reset_local) begin
        open_sum     <= '0;
        taken_sum    <= '0;
        open_filled  <= 1'b0;
        taken_filled <= 1'b0;
        taken_last   <= 1'b0;
      end
      else begin
        open_sum     <= next_open;
        taken_sum    <= next_taken;
        open_filled  <= next_open[23:8] != 16'd0;
        taken_filled <= next_taken[23:8] != 16'd0;
        taken_last   <= taken;
      end
    end

    // Empty after reset
    assign bucket         = taken_last ? taken_sum : open_sum;
    assign filled[reason] = taken_last ? taken_filled : open_filled;
  end

  assign pass = ~enable | filled;

  // --------------------------------------------------------------------------
  // Register reads
  // --------------------------------------------------------------------------

  logic              enable_select;
  logic [REASONS:1]  rate_select;
  logic [31:0]       read_next;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      enable_select <= 1'b0;
      rate_select   <= '0;
    end
    else begin
      enable_select <= enable_hit & ~request_write;
      rate_select   <= rate_hit & {REASONS{~request_write}};
    end
  end

  always_comb begin
    read_next = {32{enable_select}} & {{(31 - REASONS){1'b0}}, enable, 1'b0};
    for (int reason = 1; reason <= REASONS; reason++) begin
      read_next = read_next | ({32{rate_select[reason]}} & setting[reason]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset_local) begin
      read_data <= '0;
    end
    else begin
      read_data <= read_next;
    end
  end

endmodule
