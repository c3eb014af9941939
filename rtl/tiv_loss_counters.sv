// ============================================================================
// tiv_loss_counters.sv : lost-record counters per reason and cause
// ============================================================================

module tiv_loss_counters
  import tiv_pkg::*;
(
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic [3:0]      lost,
  input  logic [3:0][2:0] lost_cause,
  input  logic [3:0][4:0] lost_reason,
  input  logic            request_valid,
  input  logic            request_write,
  input  logic [9:0]      request_address,
  output logic [31:0]     read_data
);

  logic reset_local;

  always_ff @(posedge clk) begin
    reset_local <= reset;
  end

  // --------------------------------------------------------------------------
  // Stage 1: loss events
  // --------------------------------------------------------------------------

  logic [3:0]       event_valid;
  logic [3:0][2:0]  event_cause;
  logic [3:0][4:0]  event_reason;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      event_valid  <= '0;
      event_cause  <= '0;
      event_reason <= '0;
    end
    else begin
      event_valid  <= lost;
      event_cause  <= lost_cause;
      event_reason <= lost_reason;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: increments
  // --------------------------------------------------------------------------

  // Up to four records of one reason and cause can be lost in one cycle
  logic [2:0] increment [1:REASONS][0:LOSS_CAUSES-1];

  for (genvar reason = 1; reason <= REASONS; reason++) begin : gen_increment_reason
    for (genvar cause = 0; cause < LOSS_CAUSES; cause++) begin : gen_increment_cause
      logic [3:0] match;

      for (genvar pipe = 0; pipe < 4; pipe++) begin : gen_match
        assign match[pipe] = event_valid[pipe] & (event_reason[pipe] == 5'(reason)) & (event_cause[pipe] == 3'(cause));
      end

      always_ff @(posedge clk) begin
        if (reset_local) begin
          increment[reason][cause] <= '0;
        end
        else begin
          increment[reason][cause] <= {2'd0, match[0]} + {2'd0, match[1]} + {2'd0, match[2]} + {2'd0, match[3]};
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: counters
  // --------------------------------------------------------------------------

  // One clock gate per reason. A counter of the reason with no increment
  // adds zero.
  logic [23:0] count [1:REASONS][0:LOSS_CAUSES-1];

  for (genvar reason = 1; reason <= REASONS; reason++) begin : gen_count_reason
    logic active;
    logic reason_clk;

    always_comb begin
      active = 1'b0;
      for (int cause = 0; cause < LOSS_CAUSES; cause++) begin
        active = active | (increment[reason][cause] != 3'd0);
      end
    end

    tiv_clock_gate u_gate (
      .clk       (clk),
      .enable    (active),
      .reset     (reset_local),
      .scan_en   (scan_en),
      .gated_clk (reason_clk)
    );

    for (genvar cause = 0; cause < LOSS_CAUSES; cause++) begin : gen_count_cause
      logic [23:0] counter;

      always_ff @(posedge reason_clk) begin
        if (reset_local) begin
          counter <= '0;
        end
        else begin
          counter <= counter + {21'd0, increment[reason][cause]};
        end
      end

      assign count[reason][cause] = counter;
    end
  end

  // --------------------------------------------------------------------------
  // Register reads
  // --------------------------------------------------------------------------

  // LOSS_r_c is at ADDR_LOSS + 8r + c. The selects are registered as one
  // reason and one cause, and the read takes the next cycle.
  logic                   block_hit;
  logic [4:0]             address_reason;
  logic [2:0]             address_cause;
  logic [REASONS:1]       reason_select;
  logic [LOSS_CAUSES-1:0] cause_select;
  logic [31:0]            read_next;

  assign block_hit      = request_valid & ~request_write & (request_address[9:8] == ADDR_LOSS[9:8]);
  assign address_reason = request_address[7:3];
  assign address_cause  = request_address[2:0];

  always_ff @(posedge clk) begin
    if (reset_local) begin
      reason_select <= '0;
      cause_select  <= '0;
    end
    else begin
      for (int reason = 1; reason <= REASONS; reason++) begin
        reason_select[reason] <= block_hit & (address_reason == 5'(reason));
      end
      for (int cause = 0; cause < LOSS_CAUSES; cause++) begin
        cause_select[cause] <= block_hit & (address_cause == 3'(cause));
      end
    end
  end

  always_comb begin
    read_next = '0;
    for (int reason = 1; reason <= REASONS; reason++) begin
      for (int cause = 0; cause < LOSS_CAUSES; cause++) begin
        read_next[23:0] = read_next[23:0] | ({24{reason_select[reason] & cause_select[cause]}} & count[reason][cause]);
      end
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
