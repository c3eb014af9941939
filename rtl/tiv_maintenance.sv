// ============================================================================
// tiv_maintenance.sv : maintenance operation holding and slot timing
// ============================================================================

module tiv_maintenance
  import tiv_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         mnt_valid,
  input  logic [1:0]   mnt_op,
  input  logic [1:0]   mnt_way,
  input  logic [7:0]   mnt_index,
  input  logic [127:0] mnt_data,
  input  logic         valid_r1,
  input  logic         clearing,
  input  logic [127:0] binding_read_data,
  input  logic [127:0] config_read_data,
  output logic [1:0]   op,
  output logic [1:0]   way,
  output logic [7:0]   index,
  output logic [127:0] data,
  output logic         slot_r2,
  output logic         slot_r3,
  output logic         slot_r6,
  output logic         slot_r8,
  output logic         binding_access_r3,
  output logic         binding_write
);

  // --------------------------------------------------------------------------
  // Bus input registers
  // --------------------------------------------------------------------------

  // The bus crosses the top in one cycle and arrives late, so it goes
  // straight into plain registers before any logic.
  logic         arrived;
  logic [1:0]   arrived_op;
  logic [1:0]   arrived_way;
  logic [7:0]   arrived_index;
  logic [127:0] arrived_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      arrived <= 1'b0;
    end
    else begin
      arrived <= mnt_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrived_op    <= mnt_op;
    arrived_way   <= mnt_way;
    arrived_index <= mnt_index;
    arrived_data  <= mnt_data;
  end

  // --------------------------------------------------------------------------
  // Slot injection
  // --------------------------------------------------------------------------

  // The operation takes the first idle lane cycle at or after its arrival,
  // once the clearing has ended. That cycle's lane state is in R1 one cycle
  // later, so the clearing flag is delayed by one cycle to match it.
  logic       pending;
  logic       clearing_r1;
  logic       take;
  logic [8:2] slot;

  assign take = pending & ~valid_r1 & ~clearing_r1;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending     <= 1'b0;
      clearing_r1 <= 1'b1;
      slot        <= '0;
    end
    else begin
      pending     <= arrived | (pending & ~take);
      clearing_r1 <= clearing;
      slot        <= {slot[7:2], take};
    end
  end

  assign slot_r2 = slot[2];
  assign slot_r3 = slot[3];
  assign slot_r6 = slot[6];
  assign slot_r8 = slot[8];

  // --------------------------------------------------------------------------
  // Operation and data
  // --------------------------------------------------------------------------

  // The data register takes the operation's write data on arrival and its
  // read data in stage 5, where it stays until the response leaves.
  logic read_return;
  logic hold_clk;

  assign read_return = slot[4] & op[0];

  tiv_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (arrived | read_return),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  // The bank is selected by the registered read flag, so that an arriving
  // operation only opens the gate and never drives the 140 data selects.
  // An operation never arrives in its own read cycle.
  always_ff @(posedge hold_clk) begin
    if (read_return) begin
      data <= op[1] ? config_read_data : binding_read_data;
    end
    else begin
      op    <= arrived_op;
      way   <= arrived_way;
      index <= arrived_index;
      data  <= arrived_data;
    end
  end

  // --------------------------------------------------------------------------
  // Memory access
  // --------------------------------------------------------------------------

  assign binding_access_r3 = slot[3] & ~op[1];
  assign binding_write     = op == OP_BINDING_WRITE;

endmodule
