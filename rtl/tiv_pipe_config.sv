// ============================================================================
// tiv_pipe_config.sv : pipe configuration registers
// ============================================================================

module tiv_pipe_config
  import tiv_pkg::*;
#(
  parameter int IPV4_PREFIXES = 16,
  parameter int IPV6_PREFIXES = 4
) (
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            scan_en,
  input  logic [1:0]                      op,
  input  logic [7:0]                      index,
  input  logic [127:0]                    data,
  input  logic                            slot_r2,
  input  logic                            slot_r3,
  input  logic                            slot_r6,
  output logic                            antispoof_enable,
  output logic [35:0]                     actions,
  output logic [IPV4_PREFIXES-1:0][31:0]  prefix4_value,
  output logic [IPV4_PREFIXES-1:0][5:0]   prefix4_length,
  output logic [IPV4_PREFIXES-1:0]        prefix4_source_enable,
  output logic [IPV4_PREFIXES-1:0]        prefix4_destination_enable,
  output logic [IPV6_PREFIXES-1:0][127:0] prefix6_value,
  output logic [IPV6_PREFIXES-1:0][7:0]   prefix6_length,
  output logic [IPV6_PREFIXES-1:0]        prefix6_source_enable,
  output logic [IPV6_PREFIXES-1:0]        prefix6_destination_enable,
  output logic [127:0]                    read_data
);

  // --------------------------------------------------------------------------
  // Write timing
  // --------------------------------------------------------------------------

  // Each field is written as the slot leaves the stage that reads it, so
  // headers ahead of the slot see the old value and headers behind it the
  // new one: prefixes in stage 3, the enable in stage 4, actions in stage 7.
  logic config_write;
  logic prefix_write;
  logic control_write;
  logic actions_write;

  assign config_write  = op == OP_CONFIG_WRITE;
  assign prefix_write  = slot_r2 & config_write;
  assign control_write = slot_r3 & config_write & (index == CONFIG_CONTROL);
  assign actions_write = slot_r6 & config_write & (index == CONFIG_ACTIONS);

  // --------------------------------------------------------------------------
  // CONTROL
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      antispoof_enable <= 1'b0;
    end
    else if (control_write) begin
      antispoof_enable <= data[0];
    end
  end

  // --------------------------------------------------------------------------
  // ACTIONS
  // --------------------------------------------------------------------------

  logic actions_clk;

  tiv_clock_gate u_actions_gate (
    .clk       (clk),
    .enable    (actions_write),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (actions_clk)
  );

  always_ff @(posedge actions_clk) begin
    if (reset) begin
      actions <= ACTIONS_RESET[37:2];
    end
    else begin
      actions <= data[37:2];
    end
  end

  // --------------------------------------------------------------------------
  // PREFIX4
  // --------------------------------------------------------------------------

  for (genvar prefix = 0; prefix < IPV4_PREFIXES; prefix++) begin : gen_prefix4
    logic        prefix_clk;
    logic [39:0] fields;

    tiv_clock_gate u_gate (
      .clk       (clk),
      .enable    (prefix_write & (index == CONFIG_PREFIX4_BASE + 8'(prefix))),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (prefix_clk)
    );

    always_ff @(posedge prefix_clk) begin
      if (reset) begin
        fields <= '0;
      end
      else begin
        fields <= data[39:0];
      end
    end

    assign prefix4_value[prefix]              = fields[31:0];
    assign prefix4_length[prefix]             = fields[37:32];
    assign prefix4_source_enable[prefix]      = fields[38];
    assign prefix4_destination_enable[prefix] = fields[39];
  end

  // --------------------------------------------------------------------------
  // PREFIX6 value and control
  // --------------------------------------------------------------------------

  for (genvar prefix = 0; prefix < IPV6_PREFIXES; prefix++) begin : gen_prefix6
    logic         value_clk;
    logic         control_clk;
    logic [127:0] value;
    logic [9:0]   control;

    tiv_clock_gate u_value_gate (
      .clk       (clk),
      .enable    (prefix_write & (index == CONFIG_PREFIX6_VALUE + 8'(prefix))),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (value_clk)
    );

    tiv_clock_gate u_control_gate (
      .clk       (clk),
      .enable    (prefix_write & (index == CONFIG_PREFIX6_CTRL + 8'(prefix))),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (control_clk)
    );

    always_ff @(posedge value_clk) begin
      if (reset) begin
        value <= '0;
      end
      else begin
        value <= data;
      end
    end

    always_ff @(posedge control_clk) begin
      if (reset) begin
        control <= '0;
      end
      else begin
        control <= data[9:0];
      end
    end

    assign prefix6_value[prefix]              = value;
    assign prefix6_length[prefix]             = control[7:0];
    assign prefix6_source_enable[prefix]      = control[8];
    assign prefix6_destination_enable[prefix] = control[9];
  end

  // --------------------------------------------------------------------------
  // Read back
  // --------------------------------------------------------------------------

  // Unmapped indexes read as zero.
  always_comb begin
    read_data = '0;
    read_data = read_data | ({128{index == CONFIG_CONTROL}} & {127'd0, antispoof_enable});
    read_data = read_data | ({128{index == CONFIG_ACTIONS}} & {90'd0, actions, 2'b00});
    read_data = read_data | ({128{index == CONFIG_INFO}} & {104'd0, 8'(FIXED_RANGE_REVISION), 8'(IPV6_PREFIXES), 8'(IPV4_PREFIXES)});

    for (int prefix = 0; prefix < IPV4_PREFIXES; prefix++) begin
      read_data = read_data | ({128{index == CONFIG_PREFIX4_BASE + 8'(prefix)}} & {88'd0, prefix4_destination_enable[prefix], prefix4_source_enable[prefix], prefix4_length[prefix], prefix4_value[prefix]});
    end

    for (int prefix = 0; prefix < IPV6_PREFIXES; prefix++) begin
      read_data = read_data | ({128{index == CONFIG_PREFIX6_VALUE + 8'(prefix)}} & prefix6_value[prefix]);
      read_data = read_data | ({128{index == CONFIG_PREFIX6_CTRL + 8'(prefix)}} & {118'd0, prefix6_destination_enable[prefix], prefix6_source_enable[prefix], prefix6_length[prefix]});
    end
  end

endmodule
