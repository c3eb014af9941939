// ============================================================================
// tiv_pipe_tb.sv : self-checking testbench of the pipe partition
// ============================================================================

module tiv_pipe_tb;

  import tiv_pkg::*;
  import tiv_model_pkg::*;
  import tiv_bench_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int     MODE_IDLE      = 0;
  localparam int     MODE_FULL      = 1;
  localparam int     MODE_RANDOM    = 2;

  localparam int     PROFILE_CLEAN  = 0;
  localparam int     PROFILE_MIXED  = 1;
  localparam int     PROFILE_STRESS = 2;
  localparam int     PROFILE_FUZZ   = 3;
  localparam int     PROFILE_SPOOF  = 4;

  // Reset timing at the partition's own rst_n, which is registered once
  // inside: the top's figures less the three registers in front of it
  localparam int     LAST_BEFORE_FALL = 8;
  localparam int     QUIET_AFTER_FALL = 2;
  localparam int     FIRST_AFTER_RISE = 1;
  localparam int     SLOT_AFTER_RISE  = 1 + CLEAR_CYCLES;

  // The maintenance bus is registered on arrival, so an operation whose
  // mnt_valid is high in cycle t has arrived in cycle t + 1
  localparam int     BUS_DELAY        = 1;

  localparam int     RESPONSE_TIMEOUT = 3000;
  localparam longint NEVER            = 64'h3FFF_FFFF_FFFF_FFFF;

  // INFO fields other than the revision
  localparam int     SPEC_N4 = 16;
  localparam int     SPEC_N6 = 4;

  string  test_name   = "workload";
  int     seed_value  = 1;
  real    clk_period  = 0.888;
  real    watchdog_us = 200.0;
  int     errors      = 0;
  bit     verbose     = 1'b0;
  longint checks      = 0;

  prng       rng;
  prng       lane_rng;
  prng       bus_rng;
  pipe_model model;

  // ==========================================================================
  // Clock, reset and the design
  // ==========================================================================

  logic         clk         = 1'b0;
  logic         rst_n       = 1'b0;
  logic         hdr_valid   = 1'b0;
  logic [511:0] hdr_window  = '0;
  logic [95:0]  hdr_meta    = '0;
  wire          vdt_valid;
  wire  [1:0]   vdt_verdict;
  wire  [4:0]   vdt_reason;
  wire  [335:0] vdt_key;
  wire          cap_valid;
  wire          cap_kind;
  wire  [4:0]   cap_reason;
  wire  [1:0]   cap_verdict;
  wire  [15:0]  cap_tag;
  wire  [335:0] cap_data;
  logic         mnt_valid   = 1'b0;
  logic [1:0]   mnt_op      = '0;
  logic [1:0]   mnt_way     = '0;
  logic [7:0]   mnt_index   = '0;
  logic [127:0] mnt_data    = '0;
  logic         scan_en     = 1'b0;
  logic [3:0]   scan_in     = '0;
  wire  [3:0]   scan_out;

  tiv_pipe dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .hdr_valid   (hdr_valid),
    .hdr_window  (hdr_window),
    .hdr_meta    (hdr_meta),
    .vdt_valid   (vdt_valid),
    .vdt_verdict (vdt_verdict),
    .vdt_reason  (vdt_reason),
    .vdt_key     (vdt_key),
    .cap_valid   (cap_valid),
    .cap_kind    (cap_kind),
    .cap_reason  (cap_reason),
    .cap_verdict (cap_verdict),
    .cap_tag     (cap_tag),
    .cap_data    (cap_data),
    .mnt_valid   (mnt_valid),
    .mnt_op      (mnt_op),
    .mnt_way     (mnt_way),
    .mnt_index   (mnt_index),
    .mnt_data    (mnt_data),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // State
  // ==========================================================================

  typedef struct {
    longint  in_cycle;
    result_t result;
  } verdict_due_t;

  typedef struct {
    bit         kind;
    bit [4:0]   reason;
    bit [1:0]   verdict;
    bit [15:0]  tag;
    bit [335:0] data;
  } transfer_t;

  typedef struct {
    bit         family;
    bit [23:0]  vni;
    bit [127:0] source;
    bit [5:0]   port;
  } bound_t;

  // Cycles and reset
  longint       cycle          = -1;
  bit           in_reset       = 1'b1;
  longint       reset_fall     = 0;
  longint       reset_rise     = NEVER;
  int           reset_length   = 16;
  bit           reset_request  = 1'b0;
  int           reset_request_length = 64;
  bit           next_rst_n     = 1'b0;
  longint       judge_from     = 3;
  int           reset_count    = 0;

  // Header lane
  lane_item_t   lane_queue [$];
  lane_item_t   lane_next;
  int           lane_mode      = MODE_IDLE;
  int           lane_profile   = PROFILE_CLEAN;
  int           lane_percent   = 50;
  bit           lane_noise     = 1'b0;
  verdict_due_t expected [$];
  transfer_t    transfer_due [longint];
  bound_t       bound [$];

  // Maintenance bus
  bit           op_request     = 1'b0;
  bit           op_active      = 1'b0;
  bit           op_pending     = 1'b0;
  bit           op_lost        = 1'b0;
  longint       op_arrival     = NEVER;
  longint       op_slot        = NEVER;
  longint       op_response    = NEVER;
  bit [1:0]     op_code        = '0;
  bit [1:0]     op_way         = '0;
  bit [7:0]     op_index       = '0;
  word_t        op_data        = '0;
  word_t        op_result      = '0;
  bit           bus_noise      = 1'b0;
  bit           bus_next_valid = 1'b0;
  bit [1:0]     bus_next_op    = '0;
  bit [1:0]     bus_next_way   = '0;
  bit [7:0]     bus_next_index = '0;
  word_t        bus_next_data  = '0;

  // Figures
  longint       headers_sent   = 0;
  longint       verdicts_seen  = 0;
  longint       records_seen   = 0;
  longint       responses_seen = 0;
  int           latency_min    = 1000;
  int           latency_max    = -1;
  int           reason_seen [32];

  // ==========================================================================
  // Reporting and waits
  // ==========================================================================

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cycle, message);
    if (errors == 200) begin
      $display("ERROR too many errors, run stopped");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // ==========================================================================
  // Expected values
  // ==========================================================================

  function automatic word_t info_word();
    return {104'd0, 8'(FIXED_RANGE_REVISION), 8'(SPEC_N6), 8'(SPEC_N4)};
  endfunction

  function automatic bit header_accepted(longint t);
    return !in_reset && t >= reset_rise + FIRST_AFTER_RISE;
  endfunction

  function automatic bit slot_allowed(longint t);
    return !in_reset && t >= reset_rise + SLOT_AFTER_RISE && t >= op_arrival;
  endfunction

  // The operation takes this idle lane cycle
  function automatic void apply_operation();
    op_result = model.operate(op_code, op_way, op_index, op_data);
    if (op_code == OP_CONFIG_READ && op_index == CONFIG_INFO)
      op_result = info_word();
    op_pending  = 1'b0;
    op_slot     = cycle;
    if (verbose)
      $display("NOTE cycle %0d: slot of operation %0d at index 0x%02h, arrived in cycle %0d",
               cycle, op_code, op_index, op_arrival);
    op_response = cycle + LATENCY;
    transfer_due[op_response] = '{kind: 1'b1, reason: '0, verdict: '0,
                                  tag: {4'd0, op_code, op_way, op_index},
                                  data: {208'd0, op_result}};
  endfunction

  function automatic void accept_header(lane_item_t item);
    result_t result = model.evaluate(item.window, item.meta);
    expected.push_back('{in_cycle: cycle, result: result});
    headers_sent++;
    reason_seen[result.reason]++;
    if (result.verdict == ACTION_DROP_CAPTURE)
      transfer_due[cycle + LATENCY] = '{kind: 1'b0, reason: result.reason,
                                        verdict: result.verdict,
                                        tag: item.meta[META_TAG_LSB +: 16],
                                        data: result.key};
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  function automatic header_spec_t bound_spec(prng source_rng, bit wrong_port);
    header_spec_t spec;
    bound_t       entry = bound[source_rng.below(bound.size())];
    spec        = stimulus::clean_spec(source_rng, entry.family);
    spec.vni    = entry.vni;
    spec.source = entry.source;
    spec.port   = wrong_port ? entry.port + 6'(source_rng.range(1, 63)) : entry.port;
    return spec;
  endfunction

  // A clean header that raises the given reason
  function automatic header_spec_t reason_spec(prng source_rng, int reason);
    header_spec_t spec;
    if (reason == REASON_SPOOF_PORT && bound.size() > 0)
      spec = bound_spec(source_rng, 1'b1);
    else if (reason != REASON_SPOOF_UNKNOWN && bound.size() > 0)
      spec = bound_spec(source_rng, 1'b0);
    else
      spec = stimulus::clean_spec(source_rng, source_rng.percent(50));
    if (reason >= 1 && reason <= 8)
      spec.outer = 8'(1 << (reason - 1)) | 8'(source_rng.next()[7:0] << reason);
    case (reason)
      REASON_VERSION: begin
        spec.version = 5;
        spec.ihl     = 5;
      end
      REASON_TRUNCATED: begin
        spec.version = 6;
        spec.select  = 7;
        spec.kind    = 0;
      end
      REASON_IHL_SHORT: begin
        spec.version = 4;
        spec.ihl     = source_rng.range(0, 4);
        spec.kind    = 0;
        spec.select  = source_rng.range(0, 7);
      end
      REASON_LENGTH:   spec.length_error = source_rng.percent(50) ? 1 : -3;
      REASON_CHECKSUM: begin
        if (spec.version == 6) begin
          bit [127:0] source = spec.source;
          spec        = stimulus::clean_spec(source_rng, 1'b0);
          spec.source = {96'd0, source[31:0]};
        end
        spec.bad_checksum = 1'b1;
      end
      REASON_TTL:      spec.ttl = 8'd0;
      REASON_MARTIAN_SRC: begin
        if (spec.version == 6)
          spec.source = {8'hFF, source_rng.wide()[119:0]};
        else
          spec.source = {96'd0, 8'd127, source_rng.next()[23:0]};
      end
      REASON_MARTIAN_DST: begin
        if (spec.version == 6)
          spec.dest = 128'd1;
        else
          spec.dest = {96'd0, 8'd0, source_rng.next()[23:0]};
      end
      default: ;
    endcase
    return spec;
  endfunction

  function automatic lane_item_t profile_header();
    header_spec_t spec;
    case (lane_profile)
      PROFILE_CLEAN:
        spec = stimulus::clean_spec(lane_rng, lane_rng.percent(40));
      PROFILE_SPOOF: begin
        if (bound.size() > 0 && lane_rng.percent(80))
          spec = bound_spec(lane_rng, lane_rng.percent(15));
        else
          spec = stimulus::clean_spec(lane_rng, lane_rng.percent(40));
        if (lane_rng.percent(10) && spec.version == 6 && bound.size() > 0) begin
          bit [31:0] spread = lane_rng.next()[31:0];
          spec.source[127:96] ^= spread;
          spec.source[95:64]  ^= spread;
        end
      end
      PROFILE_MIXED: begin
        if (bound.size() > 0 && lane_rng.percent(85))
          spec = bound_spec(lane_rng, lane_rng.percent(3));
        else
          spec = stimulus::clean_spec(lane_rng, lane_rng.percent(35));
        if (lane_rng.percent(8))
          spec = reason_spec(lane_rng, lane_rng.range(1, 18));
      end
      PROFILE_STRESS:
        spec = reason_spec(lane_rng, lane_rng.range(0, 18));
      default:
        return stimulus::random_header(lane_rng);
    endcase
    return stimulus::build_header(spec, lane_rng);
  endfunction

  function automatic lane_item_t idle_item();
    lane_item_t item;
    item.valid  = 1'b0;
    item.window = lane_noise ? lane_rng.window() : '0;
    item.meta   = lane_noise ? {lane_rng.next()[31:0], lane_rng.next()} : '0;
    return item;
  endfunction

  // ==========================================================================
  // Drivers
  // ==========================================================================

  function automatic void main_reset_fall();
    verdict_due_t kept [$];
    longint       late [$];
    in_reset   = 1'b1;
    reset_fall = cycle;
    reset_count++;
    foreach (expected[i])
      if (expected[i].in_cycle <= reset_fall - LAST_BEFORE_FALL)
        kept.push_back(expected[i]);
    expected = kept;
    foreach (transfer_due[t])
      if (t >= reset_fall + QUIET_AFTER_FALL)
        late.push_back(t);
    foreach (late[i])
      transfer_due.delete(late[i]);
    if (op_active && (op_pending || op_response >= reset_fall + QUIET_AFTER_FALL)) begin
      op_active  = 1'b0;
      op_pending = 1'b0;
      op_lost    = 1'b1;
    end
    model.reset();
  endfunction

  function automatic void drive_reset();
    if (reset_request && !in_reset) begin
      reset_request = 1'b0;
      reset_length  = reset_request_length;
      next_rst_n    = 1'b0;
      main_reset_fall();
    end
    else if (in_reset && cycle == reset_fall + reset_length) begin
      next_rst_n = 1'b1;
      in_reset   = 1'b0;
      reset_rise = cycle;
    end
  endfunction

  function automatic void drive_bus();
    bus_next_valid = 1'b0;
    if (op_request) begin
      op_request     = 1'b0;
      op_active      = 1'b1;
      op_pending     = 1'b1;
      op_lost        = 1'b0;
      op_arrival     = cycle + BUS_DELAY;
      op_slot        = NEVER;
      op_response    = NEVER;
      bus_next_valid = 1'b1;
      bus_next_op    = op_code;
      bus_next_way   = op_way;
      bus_next_index = op_index;
      bus_next_data  = op_data;
      if (in_reset || cycle < reset_rise + FIRST_AFTER_RISE)
        fail("bench: an operation is sent during the reset");
    end
    else if (!op_active && bus_noise) begin
      bus_next_op    = 2'(bus_rng.next());
      bus_next_way   = 2'(bus_rng.next());
      bus_next_index = 8'(bus_rng.next());
      bus_next_data  = bus_rng.wide();
    end
  endfunction

  function automatic void drive_lane();
    lane_item_t item;
    if (lane_queue.size() > 0)
      item = lane_queue.pop_front();
    else if (lane_mode == MODE_FULL ||
             (lane_mode == MODE_RANDOM && lane_rng.percent(lane_percent)))
      item = profile_header();
    else
      item = idle_item();
    lane_next = item;

    if (!item.valid) begin
      if (op_pending && slot_allowed(cycle))
        apply_operation();
    end
    else if (header_accepted(cycle))
      accept_header(item);
  endfunction

  // ==========================================================================
  // Monitors
  // ==========================================================================

  function automatic void check_verdict();
    bit due = expected.size() > 0 && expected[0].in_cycle + LATENCY == cycle;

    if (vdt_valid === 1'b1) begin
      verdicts_seen++;
      if (expected.size() > 0) begin
        int latency = int'(cycle - expected[0].in_cycle);
        if (latency < latency_min) latency_min = latency;
        if (latency > latency_max) latency_max = latency;
      end
    end

    if (due) begin
      verdict_due_t e = expected.pop_front();
      checks++;
      if (vdt_valid !== 1'b1)
        fail($sformatf("no verdict for the header of cycle %0d", e.in_cycle));
      else if (vdt_verdict !== e.result.verdict || vdt_reason !== e.result.reason ||
               vdt_key !== e.result.key)
        fail($sformatf("header of cycle %0d: verdict/reason %0d/%0d, expected %0d/%0d%s",
                       e.in_cycle, vdt_verdict, vdt_reason, e.result.verdict, e.result.reason,
                       (vdt_key !== e.result.key) ?
                       $sformatf(", key %h expected %h", vdt_key, e.result.key) : ""));
    end
    else if (vdt_valid !== 1'b0)
      fail($sformatf("vdt_valid is %b with no header due", vdt_valid));

    if (vdt_valid !== 1'b1 && (vdt_verdict !== '0 || vdt_reason !== '0 || vdt_key !== '0))
      fail("verdict fields not zero while vdt_valid is low");

    while (expected.size() > 0 && expected[0].in_cycle + LATENCY < cycle) begin
      fail($sformatf("expectation of cycle %0d passed", expected[0].in_cycle));
      void'(expected.pop_front());
    end
  endfunction

  function automatic void check_capture();
    if (transfer_due.exists(cycle)) begin
      transfer_t e          = transfer_due[cycle];
      bit        info_wrong = e.kind && e.tag[11:10] == OP_CONFIG_READ &&
                              e.tag[7:0] == CONFIG_INFO && cap_data !== e.data;
      checks++;
      if (info_wrong)
        fail($sformatf("INFO reads 0x%06h, expected 0x%06h for revision %0d",
                       cap_data[23:0], e.data[23:0], FIXED_RANGE_REVISION));
      if (cap_valid !== 1'b1 || cap_kind !== e.kind || cap_reason !== e.reason ||
          cap_verdict !== e.verdict || cap_tag !== e.tag || (cap_data !== e.data && !info_wrong))
        fail($sformatf("capture bus valid/kind/reason/verdict/tag %b/%b/%0d/%0d/%h, expected %s %0d/%0d/%h%s",
                       cap_valid, cap_kind, cap_reason, cap_verdict, cap_tag,
                       e.kind ? "response" : "record", e.reason, e.verdict, e.tag,
                       (cap_data !== e.data) ?
                       $sformatf(", data %h expected %h", cap_data, e.data) : ""));
      if (e.kind) begin
        responses_seen++;
        if (op_active && cycle == op_response)
          op_active = 1'b0;
      end
      else
        records_seen++;
      transfer_due.delete(cycle);
    end
    else if (cap_valid !== 1'b0)
      fail($sformatf("cap_valid is %b with no transfer due (kind %b tag %h)", cap_valid,
                     cap_kind, cap_tag));
    if (cap_valid !== 1'b1 && (cap_kind !== 1'b0 || cap_reason !== '0 || cap_verdict !== '0 ||
                               cap_tag !== '0 || cap_data !== '0))
      fail("capture fields not zero while cap_valid is low");
  endfunction

  // ==========================================================================
  // Operations
  // ==========================================================================

  // Sends one operation and waits for its response; the read data comes
  // back in result. A held operation leaves the lane to the caller, which
  // opens an idle cycle for it.
  task automatic operation_start(bit [1:0] op, bit [1:0] way, bit [7:0] index, word_t data);
    while (op_active || op_request)
      @(negedge clk);
    op_code    = op;
    op_way     = way;
    op_index   = index;
    op_data    = data;
    op_request = 1'b1;
    while (op_request)
      @(negedge clk);
  endtask

  task automatic operation_finish(output word_t result);
    int waited = 0;
    while (op_active) begin
      @(negedge clk);
      if (++waited == RESPONSE_TIMEOUT) begin
        fail($sformatf("no response to operation %0d at index 0x%02h", op_code, op_index));
        op_active  = 1'b0;
        op_pending = 1'b0;
      end
    end
    result = op_result;
  endtask

  task automatic operation(bit [1:0] op, bit [1:0] way, bit [7:0] index, word_t data,
                           output word_t result);
    operation_start(op, way, index, data);
    operation_finish(result);
  endtask

  task automatic config_write(bit [7:0] index, word_t data);
    word_t result;
    operation(OP_CONFIG_WRITE, 2'(rng.next()), index, data, result);
  endtask

  task automatic config_read(bit [7:0] index);
    word_t result;
    operation(OP_CONFIG_READ, 2'(rng.next()), index, '0, result);
  endtask

  task automatic binding_write(int way, bit [7:0] index, word_t data);
    word_t result;
    operation(OP_BINDING_WRITE, 2'(way), index, data, result);
  endtask

  task automatic binding_read(int way, bit [7:0] index, output word_t result);
    operation(OP_BINDING_READ, 2'(way), index, 128'(rng.wide()), result);
  endtask

  // Software's way of adding a binding: read the word back, change one half
  task automatic bind_source(int way, int half, bit family, bit [23:0] vni, bit [127:0] source,
                             bit [5:0] port, bit valid = 1'b1);
    bit [7:0] index = hash_index(way, spoof_word(family, vni, source));
    word_t    word;
    binding_read(way, index, word);
    word[64 * half +: 64] = make_binding(valid, family, port, vni, source_digest(family, source));
    binding_write(way, index, word);
    if (valid)
      bound.push_back('{family: family, vni: vni, source: source, port: port});
  endtask

  // ==========================================================================
  // Lane control
  // ==========================================================================

  task automatic lanes(int mode, int profile = PROFILE_CLEAN, int percent = 50);
    lane_mode    = mode;
    lane_profile = profile;
    lane_percent = percent;
  endtask

  task automatic push_spec(header_spec_t spec);
    lane_queue.push_back(stimulus::build_header(spec, rng));
  endtask

  task automatic push_idle();
    lane_queue.push_back(idle_item());
  endtask

  task automatic wait_queue();
    while (lane_queue.size() > 0)
      @(negedge clk);
  endtask

  // Lane idle and every verdict and response out
  task automatic settle(int extra = 0);
    lanes(MODE_IDLE);
    wait_queue();
    wait_cycles(LATENCY + 3 + extra);
  endtask

  task automatic main_reset(int length = 64);
    @(negedge clk);
    reset_request_length = length;
    reset_request        = 1'b1;
    while (!in_reset)
      @(negedge clk);
    while (in_reset)
      @(negedge clk);
  endtask

  task automatic wait_clearing();
    while (in_reset || cycle < reset_rise + SLOT_AFTER_RISE + 1)
      @(negedge clk);
  endtask

  // ==========================================================================
  // Test programs
  // ==========================================================================

  `include "tiv_pipe_tb_tests.svh"

  // ==========================================================================
  // Clock and processes
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed_value));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    verbose = $test$plusargs("verbose");
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #(watchdog_us * 1000.0);
    $display("ERROR watchdog: test %s did not finish within %0.1f us", test_name, watchdog_us);
    $display("BENCH FAIL");
    $finish;
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
    drive_reset();
    drive_bus();
    drive_lane();
    rst_n      <= next_rst_n;
    hdr_valid  <= lane_next.valid;
    hdr_window <= lane_next.window;
    hdr_meta   <= lane_next.meta;
    mnt_valid  <= bus_next_valid;
    mnt_op     <= bus_next_op;
    mnt_way    <= bus_next_way;
    mnt_index  <= bus_next_index;
    mnt_data   <= bus_next_data;
  end

  // Outputs, sampled in the middle of each cycle
  always @(negedge clk)
    if (cycle >= judge_from) begin
      check_verdict();
      check_capture();
    end

  initial begin
    model    = new();
    rng      = new(64'(seed_value) * 64'd104729 + 64'd3);
    lane_rng = new(64'(seed_value) * 64'd1000003 + 64'd1);
    bus_rng  = new(64'(seed_value) * 64'd7919 + 64'd17);
    for (int r = 0; r < 32; r++)
      reason_seen[r] = 0;

    run_test();

    settle();
    if (expected.size() != 0 || transfer_due.size() != 0)
      fail($sformatf("%0d verdicts and %0d capture transfers still due", expected.size(),
                     transfer_due.size()));
    $display("INFO test %s seed %0d revision %0d: %0d headers, %0d verdicts, %0d records, %0d responses, %0d checks",
             test_name, seed_value, FIXED_RANGE_REVISION, headers_sent, verdicts_seen,
             records_seen, responses_seen, checks);
    begin
      string reasons = "";
      for (int r = 0; r <= REASONS; r++)
        reasons = {reasons, $sformatf(" %0d:%0d", r, reason_seen[r])};
      $display("INFO reported reasons (code:headers)%s", reasons);
    end
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("%0d mismatches against the model", errors);
    end
    $finish;
  end

endmodule
