// ============================================================================
// tiv_resolution.sv : reason gathering, priority and verdict
// ============================================================================

module tiv_resolution
  import tiv_pkg::*;
(
  input  logic         clk_r3,
  input  logic         clk_r4,
  input  logic         clk_r5,
  input  logic         clk_r6,
  input  logic         clk_r7,
  input  logic         clk_r8,
  input  logic [7:0]   outer_r2,
  input  logic         version_error_r2,
  input  logic         truncated_r5,
  input  logic         ihl_short_r5,
  input  logic         length_error_r5,
  input  logic         checksum_error_r5,
  input  logic         ttl_zero_r5,
  input  logic         martian_source_r5,
  input  logic         martian_destination_r5,
  input  logic         spoof_unknown,
  input  logic         spoof_port,
  input  logic [35:0]  actions,
  output logic [4:0]   reason_r8,
  output logic [1:0]   verdict_r8,
  output logic         capture_r8
);

  // --------------------------------------------------------------------------
  // Outer reasons and version up to R5
  // --------------------------------------------------------------------------

  logic [7:0] outer_r3;
  logic [7:0] outer_r4;
  logic [7:0] outer_r5;
  logic       version_error_r3;
  logic       version_error_r4;
  logic       version_error_r5;

  always_ff @(posedge clk_r3) begin
    outer_r3         <= outer_r2;
    version_error_r3 <= version_error_r2;
  end

  always_ff @(posedge clk_r4) begin
    outer_r4         <= outer_r3;
    version_error_r4 <= version_error_r3;
  end

  always_ff @(posedge clk_r5) begin
    outer_r5         <= outer_r4;
    version_error_r5 <= version_error_r4;
  end

  // --------------------------------------------------------------------------
  // Stage 6: reasons
  // --------------------------------------------------------------------------

  // Every inner reason but VERSION needs a good version.
  logic              ok;
  logic [REASONS:1]  raised;

  assign ok = ~version_error_r5;

  assign raised[REASON_OUTER_FIRST +: 8] = outer_r5;
  assign raised[REASON_VERSION]          = version_error_r5;
  assign raised[REASON_TRUNCATED]        = ok & truncated_r5;
  assign raised[REASON_IHL_SHORT]        = ok & ihl_short_r5;
  assign raised[REASON_LENGTH]           = ok & length_error_r5;
  assign raised[REASON_CHECKSUM]         = ok & checksum_error_r5;
  assign raised[REASON_TTL]              = ok & ttl_zero_r5;
  assign raised[REASON_MARTIAN_SRC]      = ok & martian_source_r5;
  assign raised[REASON_MARTIAN_DST]      = ok & martian_destination_r5;
  assign raised[REASON_SPOOF_UNKNOWN]    = ok & spoof_unknown;
  assign raised[REASON_SPOOF_PORT]       = ok & spoof_port;

  logic [REASONS:1] raised_r6;

  always_ff @(posedge clk_r6) begin
    raised_r6 <= raised;
  end

  // --------------------------------------------------------------------------
  // Stage 7: priority and action
  // --------------------------------------------------------------------------

  // The lowest raised code whose action is not ignore wins.
  logic [1:0]       action [1:REASONS];
  logic [REASONS:1] counted;
  logic [REASONS:1] winner;
  logic [4:0]       reason;
  logic [1:0]       verdict;

  always_comb begin
    for (int code = 1; code <= REASONS; code++) begin
      action[code]  = actions[2 * code - 2 +: 2];
      counted[code] = raised_r6[code] & (action[code] != ACTION_IGNORE);
    end

    winner = counted & ~(counted - 1'b1);

    reason  = REASON_NONE;
    verdict = ACTION_IGNORE;
    for (int code = 1; code <= REASONS; code++) begin
      reason  = reason | ({5{winner[code]}} & 5'(code));
      verdict = verdict | ({2{winner[code]}} & action[code]);
    end
  end

  logic [4:0] reason_r7;
  logic [1:0] verdict_r7;

  always_ff @(posedge clk_r7) begin
    reason_r7  <= reason;
    verdict_r7 <= verdict;
  end

  // --------------------------------------------------------------------------
  // Stage 8: capture decision
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_r8) begin
    reason_r8  <= reason_r7;
    verdict_r8 <= verdict_r7;
    capture_r8 <= verdict_r7 == ACTION_DROP_CAPTURE;
  end

endmodule
