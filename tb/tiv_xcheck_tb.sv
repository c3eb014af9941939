// ============================================================================
// tiv_xcheck_tb.sv : four-state check of the outputs after reset
// ============================================================================

module tiv_xcheck_tb;

  import tiv_pkg::*;
  import tiv_model_pkg::*;
  import tiv_bench_pkg::*;

  // ==========================================================================
  // Clocks, resets and the design
  // ==========================================================================

  real          clk_period  = 0.888;
  real          ring_period = 5.0;
  int           seed_value  = 1;
  int           errors      = 0;
  longint       cycle       = -1;
  longint       ring_cycle  = -1;
  longint       judge_from  = 5;
  longint       ring_judge_from = 3;
  bit           traffic     = 1'b0;
  prng          rng;

  logic         clk            = 1'b0;
  logic         ring_clk       = 1'b0;
  logic         rst_n          = 1'b0;
  logic         ring_rst_n     = 1'b0;
  logic         hdr_valid  [4] = '{default: 1'b0};
  logic [511:0] hdr_window [4] = '{default: '0};
  logic [95:0]  hdr_meta   [4] = '{default: '0};
  wire          vdt_valid   [4];
  wire  [1:0]   vdt_verdict [4];
  wire  [4:0]   vdt_reason  [4];
  wire  [335:0] vdt_key     [4];
  logic         ring_in_valid  = 1'b0;
  logic [63:0]  ring_in_flit   = '0;
  wire          ring_out_valid;
  wire  [63:0]  ring_out_flit;
  wire  [4:0]   scan_out;

  tiv dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hdr0_valid     (hdr_valid[0]),
    .hdr0_window    (hdr_window[0]),
    .hdr0_meta      (hdr_meta[0]),
    .hdr1_valid     (hdr_valid[1]),
    .hdr1_window    (hdr_window[1]),
    .hdr1_meta      (hdr_meta[1]),
    .hdr2_valid     (hdr_valid[2]),
    .hdr2_window    (hdr_window[2]),
    .hdr2_meta      (hdr_meta[2]),
    .hdr3_valid     (hdr_valid[3]),
    .hdr3_window    (hdr_window[3]),
    .hdr3_meta      (hdr_meta[3]),
    .vdt0_valid     (vdt_valid[0]),
    .vdt0_verdict   (vdt_verdict[0]),
    .vdt0_reason    (vdt_reason[0]),
    .vdt0_key       (vdt_key[0]),
    .vdt1_valid     (vdt_valid[1]),
    .vdt1_verdict   (vdt_verdict[1]),
    .vdt1_reason    (vdt_reason[1]),
    .vdt1_key       (vdt_key[1]),
    .vdt2_valid     (vdt_valid[2]),
    .vdt2_verdict   (vdt_verdict[2]),
    .vdt2_reason    (vdt_reason[2]),
    .vdt2_key       (vdt_key[2]),
    .vdt3_valid     (vdt_valid[3]),
    .vdt3_verdict   (vdt_verdict[3]),
    .vdt3_reason    (vdt_reason[3]),
    .vdt3_key       (vdt_key[3]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_flit   (ring_in_flit),
    .ring_out_valid (ring_out_valid),
    .ring_out_flit  (ring_out_flit),
    .scan_en        (1'b0),
    .scan_in        (5'd0),
    .scan_out       (scan_out)
  );

  initial begin
    void'($value$plusargs("seed=%d", seed_value));
    void'($value$plusargs("period_ns=%f", clk_period));
    rng = new(64'(seed_value) * 64'd31337 + 64'd5);
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #1.3;
    forever #(ring_period / 2.0) ring_clk = ~ring_clk;
  end

  initial begin
    #(200.0 * 1000.0);
    $display("ERROR watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  // ==========================================================================
  // Checks: no unknown output once each reset has acted
  // ==========================================================================

  always @(negedge clk)
    if (cycle >= judge_from)
      for (int p = 0; p < 4; p++)
        if ($isunknown({vdt_valid[p], vdt_verdict[p], vdt_reason[p]}) ||
            (vdt_valid[p] !== 1'b0 && $isunknown(vdt_key[p])) ||
            (vdt_valid[p] === 1'b0 && vdt_key[p] !== '0)) begin
          errors++;
          if (errors <= 20)
            $error("cycle %0d lane %0d: valid %b verdict %b reason %b key %s", cycle, p,
                   vdt_valid[p], vdt_verdict[p], vdt_reason[p],
                   $isunknown(vdt_key[p]) ? "unknown" : "known");
        end

  always @(negedge ring_clk)
    if (ring_cycle >= ring_judge_from)
      if ($isunknown({ring_out_valid, ring_out_flit[59:56]}) ||
          (ring_out_valid === 1'b1 && $isunknown(ring_out_flit))) begin
        errors++;
        if (errors <= 20)
          $error("ring cycle %0d: valid %b flit %h", ring_cycle, ring_out_valid, ring_out_flit);
      end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Headers on every lane in every cycle once traffic is on
  always @(posedge clk) begin
    cycle = cycle + 1;
    for (int p = 0; p < 4; p++) begin
      lane_item_t item;
      if (traffic && rng.percent(95))
        item = rng.percent(30) ? stimulus::random_header(rng) :
               stimulus::build_header(stimulus::clean_spec(rng, rng.percent(40)), rng);
      else begin
        item.valid  = 1'b0;
        item.window = rng.window();
        item.meta   = {rng.next()[31:0], rng.next()};
      end
      hdr_valid[p]  <= item.valid;
      hdr_window[p] <= item.window;
      hdr_meta[p]   <= item.meta;
    end
  end

  always @(posedge ring_clk)
    ring_cycle = ring_cycle + 1;

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // One flit per ring cycle from the queue, or a flit for another node
  bit [63:0] ring_queue [$];
  bit        ring_foreign = 1'b0;

  always @(posedge ring_clk) begin
    bit [63:0] flit;
    bit        valid;
    valid = 1'b0;
    flit  = rng.next();
    if (ring_queue.size() > 0) begin
      flit  = ring_queue.pop_front();
      valid = 1'b1;
    end
    else if (ring_foreign && rng.percent(30)) begin
      flit[63:60] = 4'(rng.range(1, 15));
      valid       = 1'b1;
    end
    ring_in_valid <= valid;
    ring_in_flit  <= valid ? flit : '0;
  end

  // Requests spread out so that each finds the node free
  task automatic ring_request(bit write, bit [15:0] address, bit [31:0] data);
    ring_queue.push_back(make_flit(4'd0, write ? FLIT_WRITE : FLIT_READ, STATUS_OK,
                                   8'(rng.next()), address, write ? data : '0));
    repeat (14) @(negedge ring_clk);
  endtask

  task automatic command(bit [1:0] op, bit [3:0] mask, bit [1:0] way, bit [7:0] index,
                         bit [127:0] data);
    for (int i = 0; i < 4; i++)
      ring_request(1'b1, ADDR_BE_WDATA + 16'(i), data[32 * i +: 32]);
    ring_request(1'b1, ADDR_BE_CMD, {1'b1, 15'd0, index, way, mask, op});
    repeat (20) @(negedge ring_clk);
    ring_request(1'b0, ADDR_BE_STATUS, '0);
  endtask

  task automatic accesses();
    ring_request(1'b0, ADDR_ID, '0);
    ring_request(1'b1, ADDR_SCRATCH, rng.next()[31:0]);
    ring_request(1'b0, ADDR_SCRATCH, '0);
    ring_request(1'b0, ADDR_CAP_STATUS, '0);
    command(OP_CONFIG_WRITE, 4'hF, 2'd0, CONFIG_CONTROL, 128'd1);
    command(OP_BINDING_WRITE, 4'hF, 2'(rng.below(4)), 8'(rng.next()), rng.wide());
    command(OP_BINDING_READ, 4'h6, 2'(rng.below(4)), 8'(rng.next()), '0);
    for (int i = 0; i < 4; i++)
      ring_request(1'b0, ADDR_BE_RDATA + 16'(i), '0);
    command(OP_CONFIG_READ, 4'h8, 2'd0, CONFIG_ACTIONS, '0);
    ring_request(1'b1, ADDR_CAP_POP, '0);
    for (int w = 0; w < 12; w++)
      ring_request(1'b0, ADDR_CAP_RECORD + 16'(w), '0);
    for (int r = 1; r <= REASONS; r += 3)
      ring_request(1'b0, ADDR_LOSS + 16'(8 * r + r % 5), '0);
    ring_request(1'b0, ADDR_CAP_STORED, '0);
    ring_request(1'b0, 16'h0777, '0);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    // Both resets from time zero; headers from the first accepted cycle
    wait (ring_cycle == 10);
    @(posedge ring_clk);
    ring_rst_n <= 1'b1;
    wait (cycle == 70);
    @(posedge clk);
    rst_n <= 1'b1;
    wait (cycle == 70 + 3);
    traffic = 1'b1;
    ring_foreign = 1'b1;

    // Accesses during the clearing and after it
    accesses();
    wait_cycles(300);
    accesses();

    // A main reset in mid-traffic
    @(posedge clk);
    rst_n <= 1'b0;
    wait_cycles(64);
    @(posedge clk);
    rst_n <= 1'b1;
    accesses();

    // A ring reset in mid-traffic
    @(posedge ring_clk);
    ring_rst_n <= 1'b0;
    repeat (8) @(posedge ring_clk);
    ring_rst_n <= 1'b1;
    repeat (2) @(posedge ring_clk);
    accesses();

    // Both together
    @(posedge ring_clk);
    ring_rst_n <= 1'b0;
    rst_n      <= 1'b0;
    repeat (16) @(posedge ring_clk);
    ring_rst_n <= 1'b1;
    rst_n      <= 1'b1;
    repeat (2) @(posedge ring_clk);
    accesses();
    wait_cycles(100);

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d unknown outputs)", errors);
    $finish;
  end

endmodule
