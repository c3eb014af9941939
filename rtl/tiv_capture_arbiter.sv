// ============================================================================
// tiv_capture_arbiter.sv : round-robin grant over the four pipes
// ============================================================================

module tiv_capture_arbiter (
  input  logic       clk,
  input  logic       reset,
  input  logic [3:0] request,
  output logic [3:0] grant
);

  logic reset_local;

  always_ff @(posedge clk) begin
    reset_local <= reset;
  end

  // The pointer is kept as the mask of pipes at or after it. All ones (the
  // reset value) and all zeros both mean pipe 0.
  logic [3:0] after_pointer;
  logic [3:0] upper_request;
  logic [3:0] upper_grant;
  logic [3:0] lower_grant;

  assign upper_request = request & after_pointer;
  assign upper_grant   = upper_request & (~upper_request + 4'd1);
  assign lower_grant   = request & (~request + 4'd1);
  assign grant         = (upper_request != 4'd0) ? upper_grant : lower_grant;

  // After a grant the pointer moves to the pipe after the winner
  always_ff @(posedge clk) begin
    if (reset_local) begin
      after_pointer <= 4'b1111;
    end
    else if (request != 4'd0) begin
      after_pointer <= ~((grant - 4'd1) | grant);
    end
  end

endmodule
