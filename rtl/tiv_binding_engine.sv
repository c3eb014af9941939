// ============================================================================
// tiv_binding_engine.sv : maintenance commands to the pipes and read-back
// ============================================================================

module tiv_binding_engine
  import tiv_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 request_valid,
  input  logic                 request_write,
  input  logic [3:0]           request_address,
  input  logic [31:0]          request_data,
  output logic                 response_valid,
  output logic [31:0]          response_data,
  output logic [3:0]           mnt_valid,
  output logic [1:0]           mnt_op,
  output logic [1:0]           mnt_way,
  output logic [7:0]           mnt_index,
  output logic [127:0]         mnt_data,
  input  logic [3:0]           capture_valid,
  input  logic [3:0]           capture_kind,
  input  logic [3:0][127:0]    capture_data
);

  logic reset_local;

  always_ff @(posedge clk) begin
    reset_local <= reset;
  end

  // --------------------------------------------------------------------------
  // Register decode
  // --------------------------------------------------------------------------

  // Offsets from BE_CMD
  localparam logic [3:0] OFFSET_CMD    = 4'h0;
  localparam logic [3:0] OFFSET_STATUS = 4'h1;
  localparam logic [3:0] OFFSET_WDATA  = 4'h4;
  localparam logic [3:0] OFFSET_RDATA  = 4'h8;

  logic       write;
  logic       command_write;
  logic       status_write;
  logic [3:0] wdata_write;
  logic       busy;
  logic       start;
  logic       overrun_set;

  assign write         = request_valid & request_write;
  assign command_write = write & (request_address == OFFSET_CMD);
  assign status_write  = write & (request_address == OFFSET_STATUS);

  for (genvar index = 0; index < 4; index++) begin : gen_wdata_write
    assign wdata_write[index] = write & (request_address == OFFSET_WDATA + 4'(index));
  end

  // A command while busy is dropped whole. A command with an empty pipe mask
  // only updates the fields.
  assign start       = command_write & ~busy & request_data[31] & (request_data[5:2] != 4'd0);
  assign overrun_set = command_write & busy & request_data[31];

  // --------------------------------------------------------------------------
  // BE_CMD and BE_STATUS
  // --------------------------------------------------------------------------

  logic [1:0] command_op;
  logic [3:0] command_mask;
  logic [1:0] command_way;
  logic [7:0] command_index;
  logic       overrun;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      command_op    <= '0;
      command_mask  <= '0;
      command_way   <= '0;
      command_index <= '0;
    end
    else if (command_write & ~busy) begin
      command_op    <= request_data[1:0];
      command_mask  <= request_data[5:2];
      command_way   <= request_data[7:6];
      command_index <= request_data[15:8];
    end
  end

  always_ff @(posedge clk) begin
    if (reset_local) begin
      overrun <= 1'b0;
    end
    else if (overrun_set) begin
      overrun <= 1'b1;
    end
    else if (status_write & request_data[1]) begin
      overrun <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // BE_WDATA
  // --------------------------------------------------------------------------

  logic [3:0][31:0] wdata;

  for (genvar index = 0; index < 4; index++) begin : gen_wdata
    logic        word_clk;
    logic [31:0] word_data;

    tiv_clock_gate u_gate (
      .clk       (clk),
      .enable    (wdata_write[index]),
      .reset     (reset_local),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (reset_local) begin
        word_data <= '0;
      end
      else begin
        word_data <= request_data;
      end
    end

    assign wdata[index] = word_data;
  end

  // --------------------------------------------------------------------------
  // Maintenance bus
  // --------------------------------------------------------------------------

  // Registered here and wired to the pipes with no logic between. The
  // shared fields hold from one start to the next.
  logic bus_clk;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      mnt_valid <= '0;
    end
    else begin
      mnt_valid <= {4{start}} & request_data[5:2];
    end
  end

  tiv_clock_gate u_bus_gate (
    .clk       (clk),
    .enable    (start),
    .reset     (reset_local),
    .scan_en   (scan_en),
    .gated_clk (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    if (reset_local) begin
      mnt_op    <= '0;
      mnt_way   <= '0;
      mnt_index <= '0;
      mnt_data  <= '0;
    end
    else begin
      mnt_op    <= request_data[1:0];
      mnt_way   <= request_data[7:6];
      mnt_index <= request_data[15:8];
      mnt_data  <= wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Responses from the pipes
  // --------------------------------------------------------------------------

  // Busy until every selected pipe has answered. The read data is kept from
  // the lowest-numbered selected pipe.
  logic [3:0] pending;
  logic [3:0] first;
  logic [3:0] arrived;
  logic [3:0] keep;

  assign arrived = capture_valid & capture_kind & pending;
  assign keep    = arrived & first;
  assign busy    = pending != 4'd0;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      pending <= '0;
      first   <= '0;
    end
    else if (start) begin
      pending <= request_data[5:2];
      first   <= request_data[5:2] & (~request_data[5:2] + 4'd1);
    end
    else begin
      pending <= pending & ~arrived;
    end
  end

  logic [3:0][31:0] rdata;
  logic [127:0]     kept_data;
  logic             rdata_clk;

  always_comb begin
    kept_data = '0;
    for (int pipe = 0; pipe < 4; pipe++) begin
      kept_data = kept_data | ({128{keep[pipe]}} & capture_data[pipe]);
    end
  end

  tiv_clock_gate u_rdata_gate (
    .clk       (clk),
    .enable    (keep != 4'd0),
    .reset     (reset_local),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (reset_local) begin
      rdata <= '0;
    end
    else begin
      rdata <= kept_data;
    end
  end

  // --------------------------------------------------------------------------
  // Register reads
  // --------------------------------------------------------------------------

  logic        read;
  logic [31:0] read_data;

  assign read = request_valid & ~request_write;

  logic [1:0] word;

  assign word = request_address[1:0];

  always_comb begin
    if (request_address == OFFSET_CMD) begin
      read_data = {busy, 15'd0, command_index, command_way, command_mask, command_op};
    end
    else if (request_address == OFFSET_STATUS) begin
      read_data = {30'd0, overrun, busy};
    end
    else if (request_address[3:2] == OFFSET_WDATA[3:2]) begin
      read_data = wdata[word];
    end
    else if (request_address[3:2] == OFFSET_RDATA[3:2]) begin
      read_data = rdata[word];
    end
    else begin
      read_data = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_local) begin
      response_valid <= 1'b0;
      response_data  <= '0;
    end
    else begin
      response_valid <= request_valid;
      response_data  <= {32{read}} & read_data;
    end
  end

endmodule
