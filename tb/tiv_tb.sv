// ============================================================================
// tiv_tb.sv : self-checking testbench of the validator
// ============================================================================

module tiv_tb;

  import tiv_pkg::*;
  import tiv_model_pkg::*;
  import tiv_bench_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int  MODE_IDLE      = 0;
  localparam int  MODE_FULL      = 1;
  localparam int  MODE_RANDOM    = 2;

  localparam int  PROFILE_CLEAN  = 0;
  localparam int  PROFILE_MIXED  = 1;
  localparam int  PROFILE_STRESS = 2;
  localparam int  PROFILE_FUZZ   = 3;
  localparam int  PROFILE_FLOOD  = 4;
  localparam int  PROFILE_SPOOF  = 5;

  localparam int  STATUS_DISCARDED = 3;
  localparam int  RING_SETTLE      = 8;
  localparam int  COMMAND_MARGIN   = 32;
  localparam int  BUSY_TAIL        = 40;
  localparam longint NEVER         = 64'h3FFF_FFFF_FFFF_FFFF;

  string       test_name   = "workload";
  int          seed_value  = 1;
  real         clk_period  = 0.888;
  real         ring_period = 5.0;
  real         watchdog_us = 400.0;
  int          errors      = 0;
  longint      checks      = 0;
  int          notes       = 0;

  prng         lane_rng [4];
  prng         ring_rng;
  prng         rng;

  pipe_model     pipes [4];
  capture_model  capture;
  register_model regs;

  // ==========================================================================
  // Clocks, resets and the design
  // ==========================================================================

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
  logic         scan_en        = 1'b0;
  logic [4:0]   scan_in        = '0;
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
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Main clock domain state
  // ==========================================================================

  typedef struct {
    longint  out_cycle;
    longint  in_cycle;
    result_t result;
  } expect_t;

  // fall: rst_n falls; ended: the fourth clk edge after rst_n rises, where
  // the main domain leaves reset; over: the ring side has seen it end
  typedef struct {
    realtime fall;
    realtime ended;
    realtime over;
  } reset_window_t;

  typedef struct {
    bit         family;
    bit [23:0]  vni;
    bit [127:0] source;
    bit [5:0]   port;
    bit [3:0]   pipes;
  } bound_t;

  // Main reset
  longint        cycle                  = -1;
  bit            in_main_reset          = 1'b1;
  longint        reset_fall             = 0;
  longint        reset_rise             = NEVER;
  int            reset_length           = 80;
  bit            reset_request          = 1'b0;
  int            reset_request_length   = 64;
  longint        judge_from             = 5;
  int            reset_count            = 0;
  reset_window_t main_resets [$];

  // Lanes
  lane_item_t    lane_queue   [4][$];
  lane_item_t    lane_next    [4];
  int            lane_mode    [4]       = '{default: MODE_IDLE};
  int            lane_percent [4]       = '{default: 0};
  int            lane_profile [4]       = '{default: PROFILE_CLEAN};
  bit            lane_noise             = 1'b0;
  expect_t       expected     [4][$];
  longint        last_capture_cycle     = -100;
  bound_t        bound [$];
  int            flood_reasons [$];

  // Figures
  longint        window_start           = NEVER;
  longint        window_end             = NEVER;
  longint        window_verdicts        = 0;
  int            latency_min            = 1000;
  int            latency_max            = -1;
  longint        verdicts_seen          = 0;
  longint        headers_sent           = 0;
  int            reason_seen [32];

  // Records on their way to the capture unit
  bit            offer_valid  [32][4];
  record_t       offer_record [32][4];
  bit [4:0]      offer_reason [32][4];
  longint        last_offer_decision    = -100;
  longint        last_live_decision     = -100;

  // Maintenance operation of the binding engine
  bit            op_active              = 1'b0;
  bit            op_pending [4]         = '{default: 1'b0};
  longint        op_issue               = NEVER;
  longint        op_command_done        = NEVER;
  bit [1:0]      op_code                = '0;
  bit [1:0]      op_way                 = '0;
  bit [7:0]      op_index               = '0;
  bit [3:0]      op_mask                = '0;
  word_t         op_data                = '0;
  word_t         op_response [4];
  bit            op_all_slotted         = 1'b0;
  longint        op_last_slot           = NEVER;
  lane_item_t    gap_before [4][$];
  lane_item_t    gap_after  [4][$];

  // Timestamps of capture records
  bit            timestamp_known        = 1'b0;
  longint        timestamp_offset       = 0;
  bit            timestamp_origin_known = 1'b0;
  longint        timestamp_origin       = 0;

  // ==========================================================================
  // Ring clock domain state
  // ==========================================================================

  typedef struct {
    bit [63:0] flit;
    int        id;
    bit        marks_op;
    bit        marks_pop;
  } ring_item_t;

  typedef struct {
    bit [63:0] flit;
    bit        sent;
    longint    ring_sent;
    longint    clk_sent;
    realtime   time_sent;
    bit        taken;
    bit        edge_taken;
    bit        retry_allowed;
    bit        done;
    bit [1:0]  status;
    bit [31:0] data;
    longint    ring_done;
    longint    clk_done;
    realtime   time_done;
    bit        marks_op;
    bit        marks_pop;
  } request_t;

  longint      ring_cycle                = -1;
  bit          in_ring_reset             = 1'b1;
  longint      ring_fall                 = 0;
  longint      ring_rise                 = NEVER;
  int          ring_reset_length         = 10;
  bit          ring_reset_request        = 1'b0;
  int          ring_reset_request_length = 8;
  longint      ring_judge_from           = 3;
  bit          old_handshake             = 1'b0;

  // Flits in and expected out
  ring_item_t  ring_queue [$];
  bit          ring_next_valid           = 1'b0;
  bit [63:0]   ring_next_flit            = '0;
  bit          ring_next_reset_n         = 1'b0;
  int          ring_background           = 0;
  bit          ring_noise                = 1'b0;
  bit [63:0]   forward_due   [longint];
  bit [63:0]   forward_maybe [longint];
  int          retry_due     [longint];
  int          retry_maybe   [longint];

  // Requests of the bench
  request_t    requests [int];
  int          outstanding [$];
  int          next_request              = 0;
  int          next_tag                  = 0;
  longint      responses_seen            = 0;
  bit          pop_close_due             = 1'b0;

  // ==========================================================================
  // Helpers shared by the drivers and the tests
  // ==========================================================================

  function automatic longint clearing_done();
    return reset_rise + 4 + CLEAR_CYCLES;
  endfunction

  function automatic bit main_reset_affects(request_t request, realtime now);
    foreach (main_resets[i])
      if (main_resets[i].fall <= now && main_resets[i].over >= request.time_sent)
        return 1'b1;
    return 1'b0;
  endfunction

  // A taken request is refused by the main side only once a main reset has
  // ended (interface specification, section 8.3), so its RETRY leaves after
  // that.
  function automatic bit main_reset_ended_since(request_t request, realtime left);
    foreach (main_resets[i])
      if (main_resets[i].ended >= request.time_sent && main_resets[i].ended <= left)
        return 1'b1;
    return 1'b0;
  endfunction

  // The ring side has surely seen the main reset through its synchronizer
  function automatic bit main_reset_seen();
    return in_main_reset && $realtime >= main_resets[$].fall + 4.0 * clk_period + 4.0 * ring_period;
  endfunction

  function automatic bit [63:0] foreign_flit();
    bit [63:0] flit = ring_rng.next();
    case (ring_rng.below(4))
      0, 1:    flit[63:60] = 4'(ring_rng.range(1, 15));
      default: flit[59:58] = ring_rng.percent(50) ? FLIT_RESPONSE : FLIT_OTHER;
    endcase
    if (flit[59:58] == FLIT_READ || flit[59:58] == FLIT_WRITE)
      if (flit[63:60] == 4'd0)
        flit[63:60] = 4'd1;
    return flit;
  endfunction

  function automatic header_spec_t bound_spec(prng source_rng, int p, bit wrong_port);
    header_spec_t spec;
    bound_t       entry;
    int           tries = 0;
    do begin
      entry = bound[source_rng.below(bound.size())];
      tries++;
    end while (!entry.pipes[p] && tries < 16);
    spec        = stimulus::clean_spec(source_rng, entry.family);
    spec.vni    = entry.vni;
    spec.source = entry.source;
    spec.port   = wrong_port ? entry.port + 6'(source_rng.range(1, 63)) : entry.port;
    return spec;
  endfunction

  // A clean header that reports the given reason under the default actions
  function automatic header_spec_t reason_spec(prng source_rng, int reason, int p);
    header_spec_t spec;
    if (reason == REASON_SPOOF_PORT && bound.size() > 0)
      spec = bound_spec(source_rng, p, 1'b1);
    else if (reason != REASON_SPOOF_UNKNOWN && bound.size() > 0)
      spec = bound_spec(source_rng, p, 1'b0);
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
          spec        = stimulus::clean_spec(source_rng, 1'b0);
          spec.source = (bound.size() > 0) ? bound_spec(source_rng, p, 1'b0).source : spec.source;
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

  // ==========================================================================
  // Test procedures
  // ==========================================================================

  class bench;

    // ------------------------------------------------------------------------
    // Reporting and waits
    // ------------------------------------------------------------------------

    static function void fail(string message);
      errors++;
      if (errors <= 40)
        $display("ERROR %0.1f ns cycle %0d ring %0d: %s", $realtime, cycle, ring_cycle, message);
      if (errors == 300) begin
        $display("ERROR too many errors, run stopped");
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

    static function void note(string message);
      notes++;
      if (notes <= 40)
        $display("NOTE %0.1f ns cycle %0d: %s", $realtime, cycle, message);
    endfunction

    static task wait_cycles(int count);
      repeat (count) @(negedge clk);
    endtask

    static task wait_ring(int count);
      repeat (count) @(negedge ring_clk);
    endtask

    // ------------------------------------------------------------------------
    // Register accesses
    // ------------------------------------------------------------------------

    static task ring_send(bit write, bit [15:0] address, bit [31:0] data, output int id,
                          input bit marks_op = 1'b0, input bit marks_pop = 1'b0);
      ring_item_t item;
      request_t   request;
      bit [7:0]   tag = 8'(next_tag++);
      id = next_request++;
      request.flit          = make_flit(4'd0, write ? FLIT_WRITE : FLIT_READ, STATUS_OK, tag,
                                        address, write ? data : '0);
      request.sent          = 1'b0;
      request.taken         = 1'b0;
      request.edge_taken    = 1'b0;
      request.retry_allowed = 1'b0;
      request.done          = 1'b0;
      request.status        = '0;
      request.data          = '0;
      request.marks_op      = marks_op;
      request.marks_pop     = marks_pop;
      requests[id]          = request;
      item.flit      = request.flit;
      item.id        = id;
      item.marks_op  = marks_op;
      item.marks_pop = marks_pop;
      ring_queue.push_back(item);
    endtask

    static task ring_wait(int id);
      int waited = 0;
      while (!requests[id].done) begin
        @(negedge ring_clk);
        if (++waited == 4000) begin
          fail($sformatf("no response to the request to 0x%03h", requests[id].flit[47:32]));
          requests[id].done   = 1'b1;
          requests[id].status = 2'(STATUS_DISCARDED);
        end
      end
    endtask

    // One access; a RETRY that the rules allow is sent again
    static task ring_access(bit write, bit [15:0] address, bit [31:0] data, output int id,
                            input bit marks_op = 1'b0, input bit marks_pop = 1'b0,
                            input bit resend = 1'b1);
      int attempts = 0;
      bit close_pop = pop_close_due;
      if (marks_pop && (capture.pop_pending || pop_close_due))
        fail("bench: a capture read is sent before the previous one is closed");
      forever begin
        while (in_ring_reset || ring_cycle + 1 < ring_rise + 2)
          @(negedge ring_clk);
        ring_send(write, address, data, id, marks_op, marks_pop);
        ring_wait(id);
        if (marks_pop && requests[id].status == STATUS_RETRY)
          capture.pop_cancel();
        if (!(resend && requests[id].status == STATUS_RETRY && attempts < 200))
          break;
        attempts++;
        wait_ring(1 + rng.below(3));
      end
      if (marks_pop) begin
        if (requests[id].status == STATUS_OK) begin
          pop_close_due = 1'b1;
        end
        else if (capture.pop_pending)
          capture.pop_cancel();
      end
      else if (close_pop && capture.pop_pending) begin
        capture.pop_close();
        pop_close_due = 1'b0;
        if (capture.tracks.size() == 0)
          fail("no history of the capture buffer agrees with the software read");
      end
    endtask

    // Model side of a completed write
    static function void model_write(int id);
      bit [15:0] address = requests[id].flit[47:32];
      bit [31:0] data    = requests[id].flit[31:0];
      if (requests[id].status != STATUS_OK)
        return;
      if (address == ADDR_SCRATCH)
        regs.scratch = data;
      else if (address == ADDR_BE_STATUS && data[1])
        regs.overrun = 1'b0;
      else if (address >= ADDR_BE_WDATA && address < ADDR_BE_WDATA + 4)
        regs.wdata[address - ADDR_BE_WDATA] = data;
      else if (address == ADDR_RATE_ENABLE) begin
        regs.rate_enable = data & 32'h0007_FFFE;
        capture.enable_write(data, requests[id].clk_done);
      end
      else if (address > ADDR_RATE_ENABLE && address <= ADDR_RATE_ENABLE + REASONS) begin
        regs.rate_words[address - ADDR_RATE_ENABLE] = data;
        capture.rate_write(address - ADDR_RATE_ENABLE, data, requests[id].clk_done);
      end
    endfunction

    static task reg_write(bit [15:0] address, bit [31:0] data);
      int id;
      ring_access(1'b1, address, data, id);
      checks++;
      if (register_access(address) == UNMAPPED) begin
        if (requests[id].status != STATUS_ERROR)
          fail($sformatf("write to unmapped 0x%03h: status %0d", address, requests[id].status));
      end
      else if (requests[id].status != STATUS_OK)
        fail($sformatf("write to 0x%03h: status %0d", address, requests[id].status));
      model_write(id);
    endtask

    // Busy bit of the binding engine during an access: 1, 0, or -1 for either
    static function int busy_expected(int id);
      if (!op_active)
        return 0;
      if (requests[id].clk_sent < op_command_done)
        return -1;
      if (!op_all_slotted)
        return 1;
      if (requests[id].clk_done < op_last_slot + LATENCY)
        return 1;
      if (requests[id].clk_sent > op_last_slot + LATENCY + BUSY_TAIL)
        return 0;
      return -1;
    endfunction

    // Compare a read with the model; capture registers narrow the histories
    static function void check_read(int id, bit [31:0] value);
      bit [15:0] address = requests[id].flit[47:32];
      bit [31:0] mask    = register_mask(address);
      bit [31:0] expect_value = '0;
      access_t   access  = register_access(address);
      checks++;
      if (access == UNMAPPED) begin
        if (requests[id].status != STATUS_ERROR)
          fail($sformatf("read of unmapped 0x%03h: status %0d", address, requests[id].status));
        return;
      end
      if (requests[id].status != STATUS_OK) begin
        fail($sformatf("read of 0x%03h: status %0d", address, requests[id].status));
        return;
      end
      if (main_reset_affects(requests[id], requests[id].time_done)) begin
        note($sformatf("read of 0x%03h overlaps a main reset, value not compared", address));
        return;
      end

      if (address == ADDR_ID)
        expect_value = BLOCK_ID;
      else if (address == ADDR_SCRATCH)
        expect_value = regs.scratch;
      else if (address == ADDR_BE_CMD || address == ADDR_BE_STATUS) begin
        int busy      = busy_expected(id);
        int bit_index = (address == ADDR_BE_CMD) ? 31 : 0;
        if (busy < 0)
          mask[bit_index] = 1'b0;
        expect_value = (address == ADDR_BE_CMD) ? regs.command_word(busy == 1) :
                       {30'd0, regs.overrun, busy == 1};
        if (value[bit_index] == 1'b0)
          op_active = 1'b0;
      end
      else if (address >= ADDR_BE_WDATA && address < ADDR_BE_WDATA + 4)
        expect_value = regs.wdata[address - ADDR_BE_WDATA];
      else if (address >= ADDR_BE_RDATA && address < ADDR_BE_RDATA + 4) begin
        expect_value = regs.rdata[address - ADDR_BE_RDATA];
      end
      else if (address == ADDR_CAP_POP)
        expect_value = '0;
      else if (address == ADDR_RATE_ENABLE)
        expect_value = regs.rate_enable;
      else if (address > ADDR_RATE_ENABLE && address <= ADDR_RATE_ENABLE + REASONS)
        expect_value = regs.rate_words[address - ADDR_RATE_ENABLE];
      else begin
        check_capture(id, value);
        return;
      end

      if (((value ^ expect_value) & mask) != 0)
        fail($sformatf("read of 0x%03h: 0x%08h, expected 0x%08h (mask 0x%08h)", address, value,
                       expect_value, mask));
    endfunction

    // Capture registers: every history that agrees is kept
    static function void check_capture(int id, bit [31:0] value);
      bit [15:0]    address = requests[id].flit[47:32];
      bit [31:0]    mask    = register_mask(address);
      longint       sent    = requests[id].clk_sent;
      longint       done    = requests[id].clk_done;
      capture_track kept [$];
      bit [31:0]    first_expected = '0;
      bit           moving;

      // Registers that records move can only be compared when none arrived
      // Stores and full losses only happen outside the clearing
      if (address == ADDR_CAP_RDPTR ||
          (address >= ADDR_CAP_RECORD && address < ADDR_CAP_RECORD + 12) ||
          (address >= ADDR_LOSS && (address - ADDR_LOSS) % 8 == LOSS_READ))
        moving = 1'b0;
      else if (address == ADDR_CAP_STATUS || address == ADDR_CAP_WRPTR ||
               address == ADDR_CAP_STORED ||
               (address >= ADDR_LOSS && (address - ADDR_LOSS) % 8 != LOSS_CLEARING))
        moving = last_live_decision >= sent - 2;
      else
        moving = last_offer_decision >= sent - 2;
      if (moving) begin
        note($sformatf("read of 0x%03h while records arrive, value not compared", address));
        return;
      end
      if (address == ADDR_CAP_STATUS && capture.clearing(sent) != capture.clearing(done))
        mask[16] = 1'b0;

      if (address == ADDR_CAP_RECORD + 11 && !timestamp_known)
        learn_timestamp(value);

      foreach (capture.tracks[i]) begin
        bit        known;
        bit [31:0] expect_value = capture.track_register(capture.tracks[i], address, done,
                                                         timestamp_offset, known);
        if (i == 0)
          first_expected = expect_value;
        if (!known || ((expect_value ^ value) & mask) == 0)
          kept.push_back(capture.tracks[i]);
      end
      if (kept.size() == 0)
        fail($sformatf("capture register 0x%03h: 0x%08h, expected 0x%08h%s", address, value,
                       first_expected, capture.tracks.size() > 1 ?
                       $sformatf(" (or one of %0d histories)", capture.tracks.size()) : ""));
      else
        capture.tracks = kept;
    endfunction

    // The first record word 11 after a reset fixes the timestamp's constant
    static function void learn_timestamp(bit [31:0] value);
      int     id = capture.tracks[0].last_id;
      longint origin;
      if (id < 0)
        return;
      timestamp_offset = (longint'(value[31:9]) - capture.record_cycle[id]) & 64'h7F_FFFF;
      timestamp_known  = 1'b1;
      origin = (reset_rise + 4 + timestamp_offset) & 64'h7F_FFFF;
      if (origin >= 64'h40_0000)
        origin -= 64'h80_0000;
      if (origin != 0)
        fail($sformatf("timestamp of the header of cycle r+4 is %0d, not zero", origin));
      if (timestamp_origin_known && origin != timestamp_origin)
        fail($sformatf("timestamp origin %0d after this reset, %0d before", origin,
                       timestamp_origin));
      timestamp_origin       = origin;
      timestamp_origin_known = 1'b1;
    endfunction

    static task reg_read(bit [15:0] address, output bit [31:0] value);
      int id;
      ring_access(1'b0, address, '0, id);
      value = requests[id].data;
      check_read(id, value);
    endtask

    static task reg_check(bit [15:0] address);
      bit [31:0] value;
      reg_read(address, value);
    endtask

    // ------------------------------------------------------------------------
    // Lanes and binding engine operations
    // ------------------------------------------------------------------------

    static task lanes(bit [3:0] mask, int mode, int profile = PROFILE_CLEAN, int percent = 50);
      for (int p = 0; p < 4; p++)
        if (mask[p]) begin
          lane_mode[p]    = mode;
          lane_profile[p] = profile;
          lane_percent[p] = percent;
        end
    endtask

    // Lanes idle and every verdict and record out
    static task settle(int extra = 0);
      lanes(4'hF, MODE_IDLE);
      while (lane_queue[0].size() + lane_queue[1].size() + lane_queue[2].size() +
             lane_queue[3].size() > 0)
        @(negedge clk);
      wait_cycles(14 + extra);
    endtask

    // An operation through BE_CMD. A held operation waits behind back-to-back
    // headers until the bench opens one idle cycle on each selected lane, so
    // its slot is known exactly; otherwise the selected lanes must stay idle.
    static task operation_start(bit [1:0] op, bit [3:0] mask, bit [1:0] way, bit [7:0] index,
                                word_t data, bit held, output bit started);
      int        id;
      bit [31:0] command = {1'b1, 15'd0, index, way, mask, op};

      started = 1'b0;
      if (op == OP_BINDING_WRITE || op == OP_CONFIG_WRITE)
        for (int i = 0; i < 4; i++)
          if (regs.wdata[i] != data[32 * i +: 32])
            reg_write(ADDR_BE_WDATA + 16'(i), data[32 * i +: 32]);
      for (int p = 0; p < 4; p++)
        if (mask[p]) begin
          bit ready = held ? lane_mode[p] == MODE_FULL :
                             lane_mode[p] == MODE_IDLE && lane_queue[p].size() == 0;
          for (int i = 0; i < lane_queue[p].size(); i++)
            ready &= lane_queue[p][i].valid;
          if (!ready)
            fail($sformatf("bench: lane %0d is not %s for the operation", p,
                           held ? "full" : "idle"));
        end

      op_code        = op;
      op_way         = way;
      op_index       = index;
      op_mask        = mask;
      op_data        = {regs.wdata[3], regs.wdata[2], regs.wdata[1], regs.wdata[0]};
      op_all_slotted = 1'b0;
      op_last_slot   = NEVER;
      op_issue       = NEVER;
      for (int p = 0; p < 4; p++) begin
        op_pending[p] = mask[p];
      end
      op_active       = 1'b1;
      op_command_done = NEVER;
      ring_access(1'b1, ADDR_BE_CMD, command, id, 1'b1);
      if (requests[id].status != STATUS_OK) begin
        fail($sformatf("BE_CMD write: status %0d", requests[id].status));
        for (int p = 0; p < 4; p++)
          op_pending[p] = 1'b0;
        op_active = 1'b0;
        return;
      end
      started            = 1'b1;
      op_command_done    = requests[id].clk_done;
      regs.command_op    = op;
      regs.command_mask  = mask;
      regs.command_way   = way;
      regs.command_index = index;
      if (mask == 0)
        op_active = 1'b0;
    endtask

    // Back-to-back headers hold the operation; the engine must stay busy
    static task operation_hold(int hold_cycles);
      longint    hold_end = cycle + hold_cycles;
      bit [31:0] value;
      while (cycle < hold_end) begin
        reg_read(ADDR_BE_STATUS, value);
        if (value[0] !== 1'b1) begin
          fail("the binding engine is idle while its operation waits behind headers");
          return;
        end
      end
    endtask

    // One idle cycle on each selected lane, with optional headers around it
    static task operation_gaps(bit [3:0] mask);
      lane_item_t idle;
      idle.valid  = 1'b0;
      idle.window = '0;
      idle.meta   = '0;
      for (int p = 0; p < 4; p++)
        if (mask[p]) begin
          for (int i = 0; i < gap_before[p].size(); i++)
            lane_queue[p].push_back(gap_before[p][i]);
          lane_queue[p].push_back(idle);
          for (int i = 0; i < gap_after[p].size(); i++)
            lane_queue[p].push_back(gap_after[p][i]);
          gap_before[p].delete();
          gap_after[p].delete();
          wait_cycles(rng.below(3));
        end
    endtask

    static task operation_finish(bit [1:0] op, int words = 4);
      bit [31:0] value;
      int        polls = 0;
      while (op_active) begin
        reg_read(ADDR_BE_STATUS, value);
        if (++polls == 300) begin
          fail("binding engine stays busy");
          op_active = 1'b0;
        end
      end
      for (int i = 0; i < words; i++)
        reg_check(ADDR_BE_RDATA + 16'(i));
    endtask

    static task operation(bit [1:0] op, bit [3:0] mask, bit [1:0] way, bit [7:0] index,
                          word_t data, bit held = 1'b0, int hold_cycles = COMMAND_MARGIN,
                          int words = 4);
      bit started;
      operation_start(op, mask, way, index, data, held, started);
      if (!started)
        return;
      if (held) begin
        operation_hold(hold_cycles);
        operation_gaps(mask);
      end
      operation_finish(op, (op == OP_BINDING_READ || op == OP_CONFIG_READ) ? words : 0);
    endtask

    static task config_write(bit [3:0] mask, bit [7:0] index, word_t data, bit held = 1'b0);
      operation(OP_CONFIG_WRITE, mask, 2'd0, index, data, held);
    endtask

    static task config_read(bit [3:0] mask, bit [7:0] index, bit held = 1'b0, int words = 4);
      operation(OP_CONFIG_READ, mask, 2'(rng.below(4)), index, '0, held, COMMAND_MARGIN, words);
    endtask

    static task binding_read(int p, int way, bit [7:0] index, bit held = 1'b0);
      operation(OP_BINDING_READ, 4'(1 << p), 2'(way), index, '0, held);
    endtask

    // Software's way of adding a binding: read the word back, change one half
    static task bind_source(bit [3:0] mask, int way, int half, bit family, bit [23:0] vni,
                            bit [127:0] source, bit [5:0] port, bit valid = 1'b1,
                            bit held = 1'b0);
      bit [7:0] index = hash_index(way, spoof_word(family, vni, source));
      word_t    word;
      int       lowest = 0;
      while (!mask[lowest])
        lowest++;
      binding_read(lowest, way, index, held);
      word = {regs.rdata[3], regs.rdata[2], regs.rdata[1], regs.rdata[0]};
      word[64 * half +: 64] = make_binding(valid, family, port, vni, source_digest(family, source));
      operation(OP_BINDING_WRITE, mask, 2'(way), index, word, held);
      if (valid)
        bound.push_back('{family: family, vni: vni, source: source, port: port, pipes: mask});
    endtask

    // ------------------------------------------------------------------------
    // Capture reads
    // ------------------------------------------------------------------------

    // Wait until no record is on its way to the capture unit
    static task capture_quiet();
      while (lane_queue[0].size() + lane_queue[1].size() + lane_queue[2].size() +
             lane_queue[3].size() > 0)
        @(negedge clk);
      while (cycle < last_capture_cycle + 14)
        @(negedge clk);
    endtask

    // CAP_POP, then the words of the record: none, word 11 only, or all
    static task capture_pop(int words = 1);
      int id;
      ring_access(1'b1, ADDR_CAP_POP, 32'(rng.next()), id, 1'b0, 1'b1);
      if (requests[id].status != STATUS_OK)
        fail($sformatf("CAP_POP: status %0d", requests[id].status));
      if (words == 0)
        reg_check(ADDR_CAP_RDPTR);
      if (words >= 1)
        reg_check(ADDR_CAP_RECORD + 16'd11);
      if (words >= 2)
        for (int w = 0; w < 11; w++)
          reg_check(ADDR_CAP_RECORD + 16'(w));
    endtask

    // The capture counters of some reasons, or of all of them together with
    // the sum that must hold between them
    static task capture_counters(bit [18:0] reasons = '1);
      bit [31:0] value;
      longint    offered_sum = 0;
      longint    stored      = 0;
      longint    lost_sum    = 0;
      capture_quiet();
      reg_check(ADDR_CAP_STATUS);
      reg_check(ADDR_CAP_WRPTR);
      reg_check(ADDR_CAP_RDPTR);
      reg_read(ADDR_CAP_STORED, value);
      stored = value;
      for (int p = 0; p < 4; p++) begin
        reg_read(ADDR_CAP_OFFERED + 16'(p), value);
        offered_sum += value;
      end
      for (int r = 1; r <= REASONS; r++)
        if (reasons[r])
          for (int c = 0; c < LOSS_CAUSES; c++) begin
            reg_read(ADDR_LOSS + 16'(8 * r + c), value);
            lost_sum += value[23:0];
          end
      if (reasons[18:1] != '1)
        return;
      checks++;
      if (offered_sum != stored + lost_sum)
        fail($sformatf("records offered %0d, stored %0d plus lost %0d", offered_sum, stored,
                       lost_sum));
      else
        $display("INFO capture sum: offered %0d = stored %0d + lost %0d (%0d histories)",
                 offered_sum, stored, lost_sum, capture.tracks.size());
    endtask

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    static task main_reset(int length = 64);
      @(negedge clk);
      reset_request_length = length;
      reset_request        = 1'b1;
      while (!in_main_reset)
        @(negedge clk);
      while (in_main_reset)
        @(negedge clk);
    endtask

    // Raise the reset request now; the reset falls at the next clk edge
    static task main_reset_start(int length = 64);
      reset_request_length = length;
      reset_request        = 1'b1;
    endtask

    static task ring_reset(int length = 8);
      @(negedge ring_clk);
      ring_reset_request_length = length;
      ring_reset_request        = 1'b1;
      while (!in_ring_reset)
        @(negedge ring_clk);
      while (in_ring_reset)
        @(negedge ring_clk);
    endtask

    static task wait_clearing();
      while (in_main_reset || cycle < clearing_done() + 2)
        @(negedge clk);
    endtask

    // ------------------------------------------------------------------------
    // Test programs
    // ------------------------------------------------------------------------

    `include "tiv_tb_tests.svh"

  endclass

  // ==========================================================================
  // Drivers and monitors
  // ==========================================================================

  function automatic bit header_accepted(longint t);
    if (in_main_reset)
      return t < reset_fall - 4;
    return t >= reset_rise + 4;
  endfunction

  function automatic realtime main_over_time();
    return $realtime + 4.0 * clk_period + 5.0 * ring_period;
  endfunction

  function automatic void main_reset_fall();
    in_main_reset = 1'b1;
    reset_fall    = cycle;
    reset_count++;
    main_resets.push_back('{fall: $realtime, ended: 1.0e18, over: 1.0e18});
    for (int p = 0; p < 4; p++) begin
      expect_t kept [$];
      for (int i = 0; i < expected[p].size(); i++)
        if (expected[p][i].in_cycle < reset_fall - 4)
          kept.push_back(expected[p][i]);
      expected[p] = kept;
      pipes[p].reset();
      op_pending[p] = 1'b0;
    end
    regs.reset();
    op_active = 1'b0;
    op_issue  = NEVER;
  endfunction

  function automatic void main_reset_rise();
    in_main_reset = 1'b0;
    reset_rise    = cycle;
    main_resets[$].ended = $realtime + 4.0 * clk_period;
    main_resets[$].over  = main_over_time();
    capture.reset(reset_rise);
    timestamp_known = 1'b0;
    for (int s = 0; s < 32; s++)
      for (int p = 0; p < 4; p++)
        offer_valid[s][p] = 1'b0;
  endfunction

  function automatic int flood_reason(longint t);
    int count;
    int position;
    count = flood_reasons.size();
    if (count == 0)
      return 1;
    position = int'(t % 64'(count));
    return flood_reasons[position];
  endfunction

  function automatic lane_item_t profile_header(int p, longint t);
    prng          source_rng = lane_rng[p];
    header_spec_t spec;
    case (lane_profile[p])
      PROFILE_CLEAN:
        return stimulus::build_header(stimulus::clean_spec(source_rng, source_rng.percent(40)),
                                      source_rng);
      PROFILE_SPOOF: begin
        if (bound.size() > 0 && source_rng.percent(80))
          spec = bound_spec(source_rng, p, source_rng.percent(15));
        else
          spec = stimulus::clean_spec(source_rng, source_rng.percent(40));
        if (source_rng.percent(10) && spec.version == 6 && bound.size() > 0) begin
          bit [31:0] spread = source_rng.next()[31:0];
          spec.source[127:96] ^= spread;
          spec.source[95:64]  ^= spread;
        end
        return stimulus::build_header(spec, source_rng);
      end
      PROFILE_MIXED: begin
        int pick = source_rng.below(100);
        if (bound.size() > 0 && pick < 88)
          spec = bound_spec(source_rng, p, source_rng.percent(3));
        else
          spec = stimulus::clean_spec(source_rng, source_rng.percent(35));
        if (source_rng.percent(6))
          spec = reason_spec(source_rng, source_rng.range(1, 18), p);
        return stimulus::build_header(spec, source_rng);
      end
      PROFILE_STRESS:
        return stimulus::build_header(reason_spec(source_rng, source_rng.range(0, 18), p),
                                      source_rng);
      PROFILE_FUZZ:
        return stimulus::random_header(source_rng);
      default:
        return stimulus::build_header(reason_spec(source_rng, flood_reason(t), p), source_rng);
    endcase
  endfunction

  function automatic void apply_operation(int p);
    op_response[p] = pipes[p].operate(op_code, op_way, op_index, op_data);
    op_pending[p]  = 1'b0;
    if (!(op_pending[0] || op_pending[1] || op_pending[2] || op_pending[3])) begin
      int lowest = 0;
      op_all_slotted = 1'b1;
      op_last_slot   = cycle;
      while (!op_mask[lowest])
        lowest++;
      for (int i = 0; i < 4; i++)
        regs.rdata[i] = op_response[lowest][32 * i +: 32];
    end
  endfunction

  function automatic void drive_lanes();
    for (int p = 0; p < 4; p++) begin
      lane_item_t item;
      if (lane_queue[p].size() > 0)
        item = lane_queue[p].pop_front();
      else if (lane_mode[p] == MODE_FULL ||
               (lane_mode[p] == MODE_RANDOM && lane_rng[p].percent(lane_percent[p])))
        item = profile_header(p, cycle);
      else begin
        item.valid  = 1'b0;
        item.window = lane_noise ? lane_rng[p].window() : '0;
        item.meta   = lane_noise ? {lane_rng[p].next()[31:0], lane_rng[p].next()} : '0;
      end

      lane_next[p] = item;

      if (!item.valid) begin
        if (op_pending[p] && cycle >= op_issue && !in_main_reset && cycle >= clearing_done())
          apply_operation(p);
      end
      else if (header_accepted(cycle)) begin
        result_t result = pipes[p].evaluate(item.window, item.meta);
        expected[p].push_back('{out_cycle: cycle + LATENCY, in_cycle: cycle, result: result});
        headers_sent++;
        reason_seen[result.reason]++;
        if (result.verdict == ACTION_DROP_CAPTURE) begin
          int      slot = int'((cycle + 10) % 32);
          record_t record = '0;
          record[KEY_BITS - 1:0]               = result.key;
          record[RECORD_TAG_LSB +: 16]         = item.meta[74:59];
          record[RECORD_REASON_LSB +: 5]       = result.reason;
          record[RECORD_VERDICT_LSB +: 2]      = ACTION_DROP_CAPTURE;
          record[RECORD_PIPE_LSB +: 2]         = 2'(p);
          offer_valid[slot][p]  = 1'b1;
          offer_record[slot][p] = record;
          offer_reason[slot][p] = result.reason;
          last_capture_cycle    = cycle;
        end
      end
    end
  endfunction

  function automatic void decide_records();
    int  slot = int'(cycle % 32);
    bit  any  = 1'b0;
    if (!in_main_reset && reset_rise != NEVER && cycle >= reset_rise) begin
      capture.decide(cycle, offer_valid[slot], offer_record[slot], offer_reason[slot], cycle - 10);
      for (int p = 0; p < 4; p++)
        any |= offer_valid[slot][p];
      if (any)
        last_offer_decision = cycle;
      if (any && !capture.clearing(cycle))
        last_live_decision = cycle;
    end
    for (int p = 0; p < 4; p++)
      offer_valid[slot][p] = 1'b0;
  endfunction

  function automatic void check_verdicts();
      for (int p = 0; p < 4; p++) begin
        logic         valid   = vdt_valid[p];
        logic [1:0]   verdict = vdt_verdict[p];
        logic [4:0]   reason  = vdt_reason[p];
        logic [335:0] key     = vdt_key[p];
        bit           due     = expected[p].size() > 0 && expected[p][0].out_cycle == cycle;

        if (valid === 1'b1) begin
          verdicts_seen++;
          if (cycle >= window_start + LATENCY && cycle < window_end + LATENCY)
            window_verdicts++;
          if (expected[p].size() > 0) begin
            int latency = int'(cycle - expected[p][0].in_cycle);
            if (latency < latency_min) latency_min = latency;
            if (latency > latency_max) latency_max = latency;
          end
        end

        if (due) begin
          expect_t e = expected[p].pop_front();
          checks++;
          if (valid !== 1'b1)
            bench::fail($sformatf("lane %0d: no verdict for the header of cycle %0d", p,
                                  e.in_cycle));
          else if (verdict !== e.result.verdict || reason !== e.result.reason ||
                   key !== e.result.key)
            bench::fail($sformatf("lane %0d cycle %0d: verdict/reason %0d/%0d, expected %0d/%0d%s",
                                  p, e.in_cycle, verdict, reason, e.result.verdict,
                                  e.result.reason, (key !== e.result.key) ?
                                  $sformatf(", key %h expected %h", key, e.result.key) : ""));
        end
        else if (valid !== 1'b0)
          bench::fail($sformatf("lane %0d: verdict valid=%b with no header due", p, valid));

        if (valid !== 1'b1 && (verdict !== '0 || reason !== '0 || key !== '0))
          bench::fail($sformatf("lane %0d: fields not zero while the verdict is not valid", p));

        while (expected[p].size() > 0 && expected[p][0].out_cycle <= cycle) begin
          bench::fail($sformatf("lane %0d: expectation of cycle %0d passed", p,
                                expected[p][0].in_cycle));
          void'(expected[p].pop_front());
        end
      end
  endfunction

  function automatic longint ring_rise_effective();
    return in_ring_reset ? NEVER : ring_rise;
  endfunction

  function automatic bit ring_dead(longint n);
    return n >= ring_fall + 2 && n < ring_rise_effective() + 2;
  endfunction

  function automatic bit ring_edge(longint n);
    return n == ring_fall || n == ring_fall + 1;
  endfunction

  function automatic bit ring_quiet(longint m);
    return m >= ring_fall + 3 && m <= ring_rise_effective() + 2;
  endfunction

  function automatic void ring_reset_fall();
    in_ring_reset = 1'b1;
    ring_fall     = ring_cycle;
    old_handshake = 1'b0;
    foreach (outstanding[i])
      if (!requests[outstanding[i]].edge_taken)
        old_handshake = 1'b1;
  endfunction

  function automatic void complete(int id, bit [1:0] status, bit [31:0] data);
    int position [$];
    requests[id].done      = 1'b1;
    requests[id].status    = status;
    requests[id].data      = data;
    requests[id].ring_done = ring_cycle;
    requests[id].clk_done  = cycle;
    requests[id].time_done = $realtime;
    position = outstanding.find_first_index(x) with (x == id);
    if (position.size() > 0)
      outstanding.delete(position[0]);
    responses_seen++;
  endfunction

  function automatic void ring_take(ring_item_t item);
    longint n = ring_cycle;
    bit [63:0] flit = item.flit;
    if (flit_is_local_request(flit)) begin
      int id = item.id;
      requests[id].sent      = 1'b1;
      requests[id].ring_sent = n;
      requests[id].clk_sent  = cycle;
      requests[id].time_sent = $realtime;
      if (ring_dead(n)) begin
        requests[id].done   = 1'b1;
        requests[id].status = 2'(STATUS_DISCARDED);
        return;
      end
      requests[id].taken      = 1'b1;
      requests[id].edge_taken = ring_edge(n);
      if (outstanding.size() > 0) begin
        if (requests[id].edge_taken)
          retry_maybe[n + 1] = id;
        else
          retry_due[n + 1] = id;
        outstanding.push_back(id);
        return;
      end
      if (main_reset_seen()) begin
        retry_due[n + 1] = id;
        outstanding.push_back(id);
        return;
      end
      requests[id].retry_allowed = old_handshake && n < ring_rise + 2 + RING_SETTLE;
      outstanding.push_back(id);
      if (item.marks_op)
        op_issue = cycle;
      if (item.marks_pop)
        capture.pop_request(cycle);
    end
    else if (!ring_dead(n)) begin
      if (ring_edge(n))
        forward_maybe[n + 1] = forwarded_flit(flit);
      else
        forward_due[n + 1] = forwarded_flit(flit);
    end
  endfunction

  function automatic void ring_drive();
    ring_item_t item;
    bit         valid = 1'b0;
    if (ring_reset_request && !in_ring_reset) begin
      ring_next_reset_n  = 1'b0;
      ring_reset_length  = ring_reset_request_length;
      ring_reset_request = 1'b0;
      ring_reset_fall();
    end
    else if (in_ring_reset && ring_cycle == ring_fall + ring_reset_length) begin
      ring_next_reset_n = 1'b1;
      in_ring_reset = 1'b0;
      ring_rise     = ring_cycle;
    end

    item.flit      = '0;
    item.id        = -1;
    item.marks_op  = 1'b0;
    item.marks_pop = 1'b0;
    if (ring_queue.size() > 0) begin
      item  = ring_queue.pop_front();
      valid = 1'b1;
    end
    else if (ring_background > 0 && ring_rng.percent(ring_background)) begin
      item.flit = foreign_flit();
      valid     = 1'b1;
    end
    ring_next_valid = valid;
    ring_next_flit  = valid ? item.flit : (ring_noise ? ring_rng.next() : '0);
    if (valid)
      ring_take(item);
  endfunction

  function automatic void ring_monitor();
    longint      m     = ring_cycle;
    logic        valid = ring_out_valid;
    logic [63:0] flit  = ring_out_flit;
    if (m >= ring_judge_from) begin
      if (valid !== 1'b0 && valid !== 1'b1)
        bench::fail($sformatf("ring_out_valid is %b", valid));
      if (valid === 1'b0 && flit !== '0)
        bench::fail($sformatf("ring_out_flit %h while ring_out_valid is low", flit));

      if (ring_quiet(m)) begin
        if (valid !== 1'b0)
          bench::fail($sformatf("flit %h during the ring reset", flit));
      end
      else if (forward_due.exists(m)) begin
        checks++;
        if (valid !== 1'b1 || flit !== forward_due[m])
          bench::fail($sformatf("forwarded flit: got valid %b %h, expected %h", valid, flit,
                                forward_due[m]));
      end
      else if (retry_due.exists(m)) begin
        int        id            = retry_due[m];
        bit [63:0] expected_flit = response_flit(requests[id].flit, STATUS_RETRY, '0);
        checks++;
        if (valid !== 1'b1 || flit !== expected_flit)
          bench::fail($sformatf("RETRY at once: got valid %b %h, expected %h", valid, flit,
                                expected_flit));
        complete(id, STATUS_RETRY, '0);
      end
      else if (valid === 1'b1) begin
        bit forwarded = forward_maybe.exists(m) && flit === forward_maybe[m];
        bit retried   = retry_maybe.exists(m) &&
                        flit === response_flit(requests[retry_maybe[m]].flit, STATUS_RETRY, '0);
        if (retried)
          complete(retry_maybe[m], STATUS_RETRY, '0);
        else if (!forwarded)
          ring_response(flit);
      end
    end

    // Requests cut by a ring reset lose their responses
    if (m == ring_fall + 2) begin
      int cut [$] = outstanding;
      foreach (cut[i]) begin
        complete(cut[i], 2'(STATUS_DISCARDED), '0);
        responses_seen--;
      end
    end
    forward_due.delete(m);
    forward_maybe.delete(m);
    retry_due.delete(m);
    retry_maybe.delete(m);
  endfunction

  function automatic void ring_response(logic [63:0] flit);
    int        id = -1;
    access_t   access;
    bit        allow_ok;
    bit        allow_error;
    bit        allow_retry;
    foreach (outstanding[i])
      if (requests[outstanding[i]].flit[55:48] == flit[55:48])
        id = outstanding[i];
    checks++;
    if (id < 0 || flit[63:60] !== 4'd0 || flit[59:58] !== FLIT_RESPONSE ||
        flit[47:32] !== requests[id].flit[47:32]) begin
      bench::fail($sformatf("unexpected flit %h on the ring output", flit));
      return;
    end
    access      = register_access(requests[id].flit[47:32]);
    allow_ok    = access != UNMAPPED;
    allow_error = access == UNMAPPED;
    // A RETRY for a main reset leaves at once, or after the reset has ended;
    // the flit left at the ring edge half a cycle before this sample.
    allow_retry = (requests[id].retry_allowed && ring_cycle == requests[id].ring_sent + 1) ||
                  (main_reset_affects(requests[id], $realtime) &&
                   (ring_cycle == requests[id].ring_sent + 1 ||
                    main_reset_ended_since(requests[id], $realtime - 0.5 * ring_period)));
    if (!((flit[57:56] === STATUS_OK && allow_ok) ||
          (flit[57:56] === STATUS_ERROR && allow_error) ||
          (flit[57:56] === STATUS_RETRY && allow_retry)))
      bench::fail($sformatf("response %h to the %s of 0x%03h from ring cycle %0d: status %0d",
                            flit, requests[id].flit[59:58] == FLIT_WRITE ? "write" : "read",
                            requests[id].flit[47:32], requests[id].ring_sent, flit[57:56]));
    if ((flit[57:56] !== STATUS_OK || requests[id].flit[59:58] == FLIT_WRITE) &&
        flit[31:0] !== '0)
      bench::fail($sformatf("response %h carries data", flit));
    complete(id, flit[57:56], flit[31:0]);
  endfunction

  // ==========================================================================
  // Clocks and processes
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed_value));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // The ring clock starts out of phase with the main clock
  initial begin
    #1.3;
    forever #(ring_period / 2.0) ring_clk = ~ring_clk;
  end

  initial begin
    #(watchdog_us * 1000.0);
    $display("ERROR watchdog: test %s did not finish within %0.1f us", test_name, watchdog_us);
    $display("BENCH FAIL");
    $finish;
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (reset_request && !in_main_reset) begin
      rst_n        <= 1'b0;
      reset_length  = reset_request_length;
      reset_request = 1'b0;
      main_reset_fall();
    end
    else if (in_main_reset && cycle == reset_fall + reset_length) begin
      rst_n <= 1'b1;
      main_reset_rise();
    end
    decide_records();
    drive_lanes();
    for (int p = 0; p < 4; p++) begin
      hdr_valid[p]  <= lane_next[p].valid;
      hdr_window[p] <= lane_next[p].window;
      hdr_meta[p]   <= lane_next[p].meta;
    end
  end

  // Verdict lanes, sampled in the middle of each cycle
  always @(negedge clk)
    if (cycle >= judge_from)
      check_verdicts();

  always @(posedge ring_clk) begin
    ring_cycle = ring_cycle + 1;
    ring_drive();
    ring_rst_n    <= ring_next_reset_n;
    ring_in_valid <= ring_next_valid;
    ring_in_flit  <= ring_next_flit;
  end

  // Ring output, sampled in the middle of each ring cycle
  always @(negedge ring_clk)
    ring_monitor();

  initial begin
    for (int p = 0; p < 4; p++) begin
      pipes[p]    = new();
      lane_rng[p] = new(64'(seed_value) * 64'd1000003 + 64'(p) + 1);
    end
    capture  = new();
    regs     = new();
    ring_rng = new(64'(seed_value) * 64'd7919 + 64'd17);
    rng      = new(64'(seed_value) * 64'd104729 + 64'd3);
    for (int r = 0; r < 32; r++)
      reason_seen[r] = 0;
    for (int s = 0; s < 32; s++)
      for (int p = 0; p < 4; p++)
        offer_valid[s][p] = 1'b0;
    main_resets.push_back('{fall: 0.0, ended: 1.0e18, over: 1.0e18});

    // Power-up: both resets low, released independently
    wait (!in_ring_reset);
    wait (!in_main_reset);
    bench::wait_clearing();

    bench::run_test();

    bench::settle();
    bench::wait_ring(4);
    if (outstanding.size() != 0)
      bench::fail($sformatf("%0d ring requests without a response", outstanding.size()));
    if (capture.uncertain != 0)
      bench::fail($sformatf("bench: %0d records met a rate limit in an unsettled state",
                            capture.uncertain));
    $display("INFO test %s seed %0d: %0d headers, %0d verdicts, %0d checks, %0d ring responses",
             test_name, seed_value, headers_sent, verdicts_seen, checks, responses_seen);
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
