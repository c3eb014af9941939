// ============================================================================
// tiv_tb_tests.svh : test programs of the validator testbench
// ============================================================================

    // ------------------------------------------------------------------------
    // Helpers
    // ------------------------------------------------------------------------

    static task push_spec(int p, header_spec_t spec);
      lane_queue[p].push_back(stimulus::build_header(spec, rng));
    endtask

    static task push_idle(int p);
      lane_item_t idle;
      idle.valid  = 1'b0;
      idle.window = '0;
      idle.meta   = '0;
      lane_queue[p].push_back(idle);
    endtask

    // Headers of one cycle on the lanes of a mask, the others idle
    static task push_cycle(bit [3:0] mask, int reason);
      for (int p = 0; p < 4; p++)
        if (mask[p])
          push_spec(p, reason_spec(rng, reason, p));
        else
          push_idle(p);
    endtask

    static task wait_queues();
      while (lane_queue[0].size() + lane_queue[1].size() + lane_queue[2].size() +
             lane_queue[3].size() > 0)
        @(negedge clk);
    endtask

    static function bit [37:0] actions_word(int action [19]);
      bit [37:0] value = '0;
      for (int r = 1; r <= REASONS; r++)
        value[2 * r +: 2] = 2'(action[r]);
      return value;
    endfunction

    static function bit [37:0] random_actions();
      bit [37:0] value = {rng.next()[35:0], 2'b00};
      return value;
    endfunction

    static task set_actions(bit [3:0] mask, bit [37:0] value, bit held = 1'b0);
      config_write(mask, CONFIG_ACTIONS, {90'd0, value}, held);
    endtask

    // Source that lands in a given word of a way
    static function bit [127:0] source_for(int way, bit [7:0] index, bit family, bit [23:0] vni);
      bit [127:0] source;
      do
        source = family ? stimulus::plain_address6(rng) : {96'd0, stimulus::plain_address4(rng)};
      while (hash_index(way, spoof_word(family, vni, source)) != index);
      return source;
    endfunction

    static task print_figures();
      real rate = (window_end > window_start) ?
                  real'(window_verdicts) / real'(window_end - window_start) : 0.0;
      $display("FIGURE verdicts_per_cycle %0.3f", rate);
      $display("FIGURE latency_cycles %0d", latency_max);
      if (latency_min != latency_max)
        fail($sformatf("latencies from %0d to %0d cycles", latency_min, latency_max));
      if (latency_max != LATENCY)
        fail($sformatf("latency %0d cycles", latency_max));
      if (rate < 4.0)
        fail($sformatf("%0.3f verdicts a cycle in the window", rate));
    endtask

    // ------------------------------------------------------------------------
    // Workload: four full lanes with realistic traffic
    // ------------------------------------------------------------------------

    static task test_workload();
      int action [19];

      // Actions: forward, drop or capture by reason
      action = '{0, 1, 2, 3, 0, 2, 2, 1, 2, 2, 1, 2, 2, 3, 2, 3, 2, 3, 3};
      set_actions(4'hF, actions_word(action));
      config_write(4'hF, CONFIG_PREFIX4_BASE, {88'd0, 1'b0, 1'b1, 6'd8, 32'h0A00_0000});
      config_write(4'hF, CONFIG_PREFIX6_VALUE, {8'hFC, 120'd0});
      config_write(4'hF, CONFIG_PREFIX6_CTRL, {118'd0, 1'b1, 1'b0, 8'd7});

      // Bindings in every way, then anti-spoof on
      for (int i = 0; i < 16; i++)
        bind_source(4'hF, i % 4, (i / 4) % 2, i % 3 == 0, 24'(rng.next()),
                    (i % 3 == 0) ? stimulus::plain_address6(rng) :
                                   {96'd0, stimulus::plain_address4(rng)},
                    6'(rng.next()));
      config_write(4'hF, CONFIG_CONTROL, 128'd1);

      // Spoofed sources: a burst of 64 records, then no more
      reg_write(ADDR_RATE_ENABLE + 16'd17, {16'd64, 16'd4096});
      wait_cycles(40);
      reg_write(ADDR_RATE_ENABLE + 16'd17, {16'd64, 16'd0});
      reg_write(ADDR_RATE_ENABLE, 32'(1 << 17));

      // Window of back-to-back headers on all four lanes
      wait_cycles(2);
      lanes(4'hF, MODE_FULL, PROFILE_MIXED);
      window_start = cycle + 1;
      $display("FIGURE window_start_ns %0.1f", $realtime + clk_period / 2.0);
      wait_cycles(1500);
      lanes(4'hF, MODE_IDLE);
      window_end = cycle + 1;
      $display("FIGURE window_end_ns %0.1f", $realtime + clk_period / 2.0);
      settle();

      capture_counters();
      for (int i = 0; i < 4; i++)
        capture_pop(2);
      reg_check(ADDR_CAP_STATUS);

      // Quieter traffic with idle cycles
      lanes(4'hF, MODE_RANDOM, PROFILE_MIXED, 60);
      wait_cycles(300);
      settle();
      print_figures();
    endtask

    // ------------------------------------------------------------------------
    // Header checks: offsets, families, lengths, checksums, martians, actions
    // ------------------------------------------------------------------------

    static task martian_case(int p, bit ipv6, bit as_source, bit [127:0] address);
      header_spec_t spec = stimulus::clean_spec(rng, ipv6);
      if (as_source)
        spec.source = address;
      else
        spec.dest = address;
      push_spec(p, spec);
    endtask

    static task test_headers();
      header_spec_t spec;
      int           lane = 0;
      bit [31:0]    addresses4 [$];
      bit [127:0]   addresses6 [$];

      lanes(4'hF, MODE_FULL, PROFILE_STRESS);

      // Offsets, IHL, checksum and protocol for IPv4
      for (int select = 0; select < 8; select++)
        for (int ihl = 5; ihl <= 15; ihl++)
          for (int bad = 0; bad < 2; bad++) begin
            spec              = stimulus::clean_spec(rng, 1'b0);
            spec.select       = select;
            spec.ihl          = ihl;
            spec.bad_checksum = bad;
            spec.kind         = rng.below(3);
            spec.protocol     = (ihl % 3 == 0) ? 8'd1 : ((ihl % 3 == 1) ? 8'd17 : 8'd6);
            if (ihl == 7)
              spec.protocol = 8'd132;
            push_spec(lane++ % 4, spec);
          end

      // IPv6 at every offset, ports inside and past the window
      for (int select = 0; select < 8; select++)
        for (int protocol = 0; protocol < 4; protocol++) begin
          spec          = stimulus::clean_spec(rng, 1'b1);
          spec.select   = select;
          spec.kind     = (protocol == 3) ? 3 : rng.below(2);
          spec.protocol = (protocol == 0) ? 8'd58 : (protocol == 1) ? 8'd6 :
                          (protocol == 2) ? 8'd17 : 8'd132;
          push_spec(lane++ % 4, spec);
        end

      // Versions against tunnel kinds
      for (int version = 0; version < 16; version++)
        for (int kind = 0; kind < 4; kind++) begin
          spec         = stimulus::clean_spec(rng, version == 6);
          spec.version = version;
          spec.kind    = kind;
          spec.select  = rng.range(0, version == 6 ? 5 : 6);
          push_spec(lane++ % 4, spec);
        end

      // Short IHL at every offset
      for (int select = 0; select < 8; select++)
        for (int ihl = 0; ihl < 5; ihl++) begin
          spec        = stimulus::clean_spec(rng, 1'b0);
          spec.select = select;
          spec.ihl    = ihl;
          spec.kind   = 0;
          push_spec(lane++ % 4, spec);
        end

      // Lengths
      for (int i = 0; i < 24; i++) begin
        spec = stimulus::clean_spec(rng, i % 2 == 1);
        case (i / 2 % 6)
          0: spec.length_error = 1;
          1: spec.length_error = -1;
          2: spec.length_error = 16'h8000;
          3: begin
            spec.total_override = 4 * spec.ihl - 1 - rng.below(8);
            spec.length_error   = 0;
          end
          4: begin
            spec.payload = 16'hFFF0 + rng.below(16);
          end
          default: spec.total_override = 4 * spec.ihl;
        endcase
        push_spec(lane++ % 4, spec);
      end

      // TTL and hop limit
      for (int i = 0; i < 8; i++) begin
        spec     = stimulus::clean_spec(rng, i % 2 == 1);
        spec.ttl = (i < 4) ? 8'd0 : 8'd1;
        push_spec(lane++ % 4, spec);
      end

      // Fixed martian ranges, inside and just outside
      addresses4 = '{32'h0000_0000, 32'h00FF_FFFF, 32'h0100_0000, 32'h7EFF_FFFF, 32'h7F00_0000,
                     32'h7FFF_FFFF, 32'h8000_0000, 32'hA9FE_0000, 32'hA9FE_FFFF, 32'hA9FD_FFFF,
                     32'hA9FF_0000, 32'hDFFF_FFFF, 32'hE000_0000, 32'hEFFF_FFFF, 32'hF000_0000,
                     32'hFFFF_FFFF, 32'hA8FE_0001, 32'hC000_01FF, 32'hC000_0200, 32'hC000_02FF,
                     32'hC000_0300, 32'hC633_63FF, 32'hC633_6400, 32'hC633_64FF, 32'hC633_6500,
                     32'hCB00_70FF, 32'hCB00_7100, 32'hCB00_71FF, 32'hCB00_7200};
      addresses6 = '{128'd0, 128'd1, 128'd2, {8'hFF, 120'd0}, {128{1'b1}}, {8'hFE, {120{1'b1}}},
                     {80'd0, 16'hFFFF, 32'd0}, {80'd0, 16'hFFFF, 32'hFFFF_FFFF},
                     {80'd0, 16'hFFFE, 32'hFFFF_FFFF}, {79'd0, 1'b1, 16'hFFFF, 32'd5},
                     {96'd0, 32'h0A00_0001}, {8'hFF, 8'h02, 112'd1}, {120'd0, 8'h80},
                     {32'h2001_0DB7, {96{1'b1}}}, {32'h2001_0DB8, 96'd0},
                     {32'h2001_0DB8, {96{1'b1}}}, {32'h2001_0DB9, 96'd0}};
      foreach (addresses4[i])
        for (int side = 0; side < 2; side++)
          martian_case(lane++ % 4, 1'b0, side == 0, {96'd0, addresses4[i]});
      foreach (addresses6[i])
        for (int side = 0; side < 2; side++)
          martian_case(lane++ % 4, 1'b1, side == 0, addresses6[i]);
      wait_queues();
      wait_cycles(20);

      // Programmable prefixes of both families, each enable
      begin
        bit [31:0]  value4  [PREFIXES4];
        int         length4 [PREFIXES4] = '{0, 1, 7, 8, 16, 31, 32, 45,
                                            4, 12, 20, 24, 28, 30, 33, 63};
        bit [127:0] value6  [PREFIXES6];
        int         length6 [PREFIXES6] = '{57, 127, 16, 100};
        for (int i = 0; i < PREFIXES4; i++) begin
          value4[i] = stimulus::plain_address4(rng);
          config_write(4'hF, CONFIG_PREFIX4_BASE + 8'(i),
                       {88'd0, 2'b11, 6'(8 + 3 * i), value4[i]}, 1'b1);
        end
        for (int j = 0; j < PREFIXES6; j++) begin
          value6[j] = stimulus::plain_address6(rng);
          config_write(4'hF, CONFIG_PREFIX6_VALUE + 8'(j), value6[j], 1'b1);
          config_write(4'hF, CONFIG_PREFIX6_CTRL + 8'(j), {118'd0, 2'b11, 8'(length6[j])},
                       1'b1);
        end

        // Every address bit flipped, as source and as destination, on every
        // lane, so that neither side hides the other
        for (int i = 0; i < PREFIXES4; i++)
          for (int flip = -1; flip < 32; flip++) begin
            bit [31:0] address = value4[i];
            if (flip >= 0)
              address[flip] = ~address[flip];
            for (int side = 0; side < 2; side++)
              for (int p = 0; p < 4; p++)
                martian_case(p, 1'b0, side == 0, {96'd0, address});
          end
        for (int j = 0; j < PREFIXES6; j++)
          for (int flip = -1; flip < 128; flip++) begin
            bit [127:0] address = value6[j];
            if (flip >= 0)
              address[flip] = ~address[flip];
            for (int side = 0; side < 2; side++)
              for (int p = 0; p < 4; p++)
                martian_case(p, 1'b1, side == 0, address);
          end
        wait_queues();
        for (int j = 0; j < PREFIXES6; j++)
          config_write(4'hF, CONFIG_PREFIX6_CTRL + 8'(j), {118'd0, 1'b1, j == 1, 8'(length6[j])},
                       1'b1);

        for (int i = 0; i < PREFIXES4; i++)
          config_write(4'hF, CONFIG_PREFIX4_BASE + 8'(i),
                       {88'd0, i % 4 >= 2, i % 2 == 1, 6'(length4[i]), value4[i]}, 1'b1);
        for (int round = 0; round < 3; round++) begin
          for (int i = 0; i < PREFIXES4; i++)
            for (int flip = -1; flip < 33; flip += (flip < 0 ? 1 : 4)) begin
              bit [31:0] address = value4[i];
              if (flip >= 0 && flip < 32)
                address[31 - flip] = ~address[31 - flip];
              if (length4[i] > 0 && length4[i] <= 32) begin
                bit [31:0] edge_address = value4[i];
                edge_address[32 - length4[i]] = ~edge_address[32 - length4[i]];
                martian_case(lane++ % 4, 1'b0, round == 0, {96'd0, edge_address});
              end
              martian_case(lane++ % 4, 1'b0, round != 1, {96'd0, address});
            end
          for (int j = 0; j < PREFIXES6; j++)
            for (int flip = -1; flip < 128; flip += (flip < 0 ? 1 : 9)) begin
              bit [127:0] address = value6[j];
              if (flip >= 0)
                address[127 - flip] = ~address[127 - flip];
              martian_case(lane++ % 4, 1'b1, round != 1, address);
            end
          wait_queues();

          // Other enables and lengths for the next round
          for (int i = 0; i < PREFIXES4; i++) begin
            length4[i] = (round == 0) ? length4[(i + 3) % PREFIXES4] : 32 + i * 4;
            config_write(4'(1 << (i % 4)) | 4'(rng.below(16)), CONFIG_PREFIX4_BASE + 8'(i),
                         {88'd0, 2'(rng.below(4)), 6'(length4[i]), value4[i]}, 1'b1);
          end
          for (int j = 0; j < PREFIXES6; j++) begin
            length6[j] = (round == 0) ? 128 : 0 + j * 200;
            config_write(4'hF, CONFIG_PREFIX6_CTRL + 8'(j),
                         {118'd0, 2'(rng.below(4)), 8'(length6[j])}, 1'b1);
          end
        end
      end

      // Actions and priority under random action sets
      for (int round = 0; round < 6; round++) begin
        for (int p = 0; p < 4; p++)
          lane_profile[p] = (round % 3 == 2) ? PROFILE_FUZZ : PROFILE_STRESS;
        if (round % 2 == 0)
          set_actions(4'hF, random_actions(), 1'b1);
        else
          for (int p = 0; p < 4; p++)
            set_actions(4'(1 << p), random_actions(), 1'b1);
        wait_cycles(150);
      end
      set_actions(4'hF, {36'hA_AAAA_AAAA, 2'b00}, 1'b1);
      wait_cycles(100);
      set_actions(4'hF, 38'd0, 1'b1);
      wait_cycles(60);
      settle();
    endtask

    // ------------------------------------------------------------------------
    // Prefix lengths: every bit flipped at many lengths, then each prefix alone
    // at its boundaries
    // ------------------------------------------------------------------------

    static task test_prefixes();
      bit [31:0]  value4 [PREFIXES4];
      bit [127:0] value6 [PREFIXES6];
      for (int i = 0; i < PREFIXES4; i++)
        value4[i] = stimulus::plain_address4(rng);
      for (int j = 0; j < PREFIXES6; j++) begin
        value6[j] = stimulus::plain_address6(rng);
        config_write(4'hF, CONFIG_PREFIX6_VALUE + 8'(j), value6[j]);
      end
      for (int round = 0; round < 12; round++) begin
        for (int i = 0; i < PREFIXES4; i++) begin
          int length = (round == 11) ? 32 + 2 * i : (3 * round + 3 * i) % 34;
          config_write(4'hF, CONFIG_PREFIX4_BASE + 8'(i),
                       {88'd0, 2'b11, 6'(length), value4[i]});
        end
        for (int j = 0; j < PREFIXES6; j++) begin
          int length = (round == 11) ? 128 + 40 * j : (11 * round + 5 * j) % 130;
          config_write(4'hF, CONFIG_PREFIX6_CTRL + 8'(j), {118'd0, 2'b11, 8'(length)});
        end
        for (int i = 0; i < PREFIXES4; i++)
          for (int flip = -1; flip < 32; flip++) begin
            bit [31:0] address = value4[i];
            if (flip >= 0)
              address[flip] = ~address[flip];
            for (int side = 0; side < 2; side++)
              for (int p = 0; p < 4; p++)
                martian_case(p, 1'b0, side == 0, {96'd0, address});
          end
        for (int j = 0; j < PREFIXES6; j++)
          for (int flip = -1; flip < 128; flip++) begin
            bit [127:0] address = value6[j];
            if (flip >= 0)
              address[flip] = ~address[flip];
            for (int side = 0; side < 2; side++)
              for (int p = 0; p < 4; p++)
                martian_case(p, 1'b1, side == 0, address);
          end
        wait_queues();
      end
      wait_cycles(20);
      prefix_boundaries();
      documentation_ranges();
    endtask

    // Boundary probes of one prefix
    static task boundary_probes(bit ipv6, int width, bit [127:0] value, int length);
      bit [127:0] probes [$];
      int         kept    = (length > width) ? width : length;
      bit [127:0] address = value;
      probes.push_back(value);
      for (int b = 0; b < width - kept; b++)
        address[b] = ~address[b];
      probes.push_back(address);
      for (int depth = 1; depth <= 2; depth++) begin
        if (kept >= depth)
          probes.push_back(value ^ (128'd1 << (width - kept + depth - 1)));
        if (kept + depth <= width)
          probes.push_back(value ^ (128'd1 << (width - kept - depth)));
      end
      for (int i = 0; i < 2 && kept > 2; i++)
        probes.push_back(value ^ (128'd1 << (width - kept + 2 + rng.below(kept - 2))));
      foreach (probes[k])
        for (int side = 0; side < 2; side++)
          for (int p = 0; p < 4; p++)
            martian_case(p, ipv6, side == 0, probes[k]);
      wait_queues();
    endtask

    // Each slot is enabled alone, so that no other prefix hides a wrong
    // compare. Odd lengths are enough, because length n tests the compares
    // against n - 1 and n, and so a wrong low bit of either operand.
    static task prefix_boundaries();
      bit [31:0]  value4;
      bit [127:0] value6;
      for (int i = 0; i < PREFIXES4; i++)
        config_write(4'hF, CONFIG_PREFIX4_BASE + 8'(i), '0);
      for (int j = 0; j < PREFIXES6; j++)
        config_write(4'hF, CONFIG_PREFIX6_CTRL + 8'(j), '0);

      for (int i = 0; i < PREFIXES4; i++) begin
        value4 = stimulus::plain_address4(rng);
        for (int length = 1; length <= 33; length += 2) begin
          config_write(4'hF, CONFIG_PREFIX4_BASE + 8'(i), {88'd0, 2'b11, 6'(length), value4});
          boundary_probes(1'b0, 32, {96'd0, value4}, length);
        end
        config_write(4'hF, CONFIG_PREFIX4_BASE + 8'(i), '0);
      end

      for (int j = 0; j < PREFIXES6; j++) begin
        value6 = stimulus::plain_address6(rng);
        config_write(4'hF, CONFIG_PREFIX6_VALUE + 8'(j), value6);
        for (int length = 1; length <= 129; length += 2) begin
          config_write(4'hF, CONFIG_PREFIX6_CTRL + 8'(j), {118'd0, 2'b11, 8'(length)});
          boundary_probes(1'b1, 128, value6, length);
        end
        config_write(4'hF, CONFIG_PREFIX6_CTRL + 8'(j), '0);
      end
      wait_cycles(20);
    endtask

    // ------------------------------------------------------------------------
    // Documentation prefixes: fixed ranges of revision 1
    // ------------------------------------------------------------------------

    // One probe on every lane. The expectation comes from the bench's own
    // reading of the fixed-range table, and the model must agree with it
    // before the lanes compare the design with the model.
    static task documentation_case(bit ipv6, bit as_source, bit [127:0] address, bit martian);
      string side = as_source ? "source" : "destination";
      for (int p = 0; p < 4; p++) begin
        header_spec_t spec = stimulus::clean_spec(rng, ipv6);
        lane_item_t   item;
        result_t      result;
        if (as_source)
          spec.source = address;
        else
          spec.dest = address;
        item   = stimulus::build_header(spec, rng);
        result = pipes[p].evaluate(item.window, item.meta);
        checks++;
        if (result.raised[as_source ? REASON_MARTIAN_SRC : REASON_MARTIAN_DST] != martian)
          fail($sformatf("model: martian %b for the %s %h, expected %b at revision %0d",
                         !martian, side, address, martian, FIXED_RANGE_REVISION));
        lane_queue[p].push_back(item);
      end
    endtask

    // First and last address of each range and one address either side, as
    // source and as destination. Round 0 has every prefix enable off, so the
    // fixed ranges alone decide. Rounds 1 and 2 match each range with a prefix
    // enabled on one side and each neighbour with a prefix enabled on the
    // other, then swap the sides, so that a fixed hit and a prefix hit are
    // each seen alone and together.
    static task documentation_ranges();
      bit [31:0]  ranges4 [3] = '{32'hC000_0200, 32'hC633_6400, 32'hCB00_7100};
      bit [127:0] range6      = {32'h2001_0DB8, 96'd0};
      bit         fixed       = FIXED_RANGE_REVISION >= 1;

      $display("INFO fixed martian ranges of revision %0d", FIXED_RANGE_REVISION);
      for (int i = 0; i < PREFIXES4; i++)
        config_write(4'hF, CONFIG_PREFIX4_BASE + 8'(i), '0);
      for (int j = 0; j < PREFIXES6; j++)
        config_write(4'hF, CONFIG_PREFIX6_CTRL + 8'(j), '0);

      for (int round = 0; round < 3; round++) begin
        bit range_source     = round == 1;
        bit range_dest       = round == 2;
        bit neighbour_source = round == 2;
        bit neighbour_dest   = round == 1;

        // Range prefixes in slots 0 to 2, neighbours in slots 3 to 8
        if (round > 0) begin
          foreach (ranges4[k]) begin
            config_write(4'hF, CONFIG_PREFIX4_BASE + 8'(k),
                         {88'd0, range_dest, range_source, 6'd24, ranges4[k]});
            config_write(4'hF, CONFIG_PREFIX4_BASE + 8'(3 + 2 * k),
                         {88'd0, neighbour_dest, neighbour_source, 6'd32, ranges4[k] - 32'd1});
            config_write(4'hF, CONFIG_PREFIX4_BASE + 8'(4 + 2 * k),
                         {88'd0, neighbour_dest, neighbour_source, 6'd32, ranges4[k] + 32'h100});
          end
          config_write(4'hF, CONFIG_PREFIX6_VALUE + 8'd0, range6);
          config_write(4'hF, CONFIG_PREFIX6_CTRL + 8'd0, {118'd0, range_dest, range_source, 8'd32});
          config_write(4'hF, CONFIG_PREFIX6_VALUE + 8'd1, range6 - 128'd1);
          config_write(4'hF, CONFIG_PREFIX6_CTRL + 8'd1,
                       {118'd0, neighbour_dest, neighbour_source, 8'd128});
          config_write(4'hF, CONFIG_PREFIX6_VALUE + 8'd2, range6 + (128'd1 << 96));
          config_write(4'hF, CONFIG_PREFIX6_CTRL + 8'd2,
                       {118'd0, neighbour_dest, neighbour_source, 8'd128});
        end

        for (int side = 0; side < 2; side++) begin
          bit source   = side == 0;
          bit in_range = fixed | (source ? range_source : range_dest);
          bit beside   = source ? neighbour_source : neighbour_dest;
          foreach (ranges4[k]) begin
            documentation_case(1'b0, source, {96'd0, ranges4[k] - 32'd1}, beside);
            documentation_case(1'b0, source, {96'd0, ranges4[k]}, in_range);
            documentation_case(1'b0, source, {96'd0, ranges4[k] | 32'hFF}, in_range);
            documentation_case(1'b0, source, {96'd0, ranges4[k] + 32'h100}, beside);
          end
          documentation_case(1'b1, source, range6 - 128'd1, beside);
          documentation_case(1'b1, source, range6, in_range);
          documentation_case(1'b1, source, range6 | {32'd0, {96{1'b1}}}, in_range);
          documentation_case(1'b1, source, range6 + (128'd1 << 96), beside);
        end
        wait_queues();
      end

      for (int i = 0; i < 9; i++)
        config_write(4'hF, CONFIG_PREFIX4_BASE + 8'(i), '0);
      for (int j = 0; j < 3; j++)
        config_write(4'hF, CONFIG_PREFIX6_CTRL + 8'(j), '0);
      wait_cycles(20);
    endtask

    // ------------------------------------------------------------------------
    // Anti-spoof: bindings, hash, hits, ports, rewrite, delete, slot order
    // ------------------------------------------------------------------------

    static task spoof_stream(int p, bound_t entry, int leading, int trailing, bit [5:0] port);
      header_spec_t spec;
      for (int i = 0; i < leading + trailing; i++) begin
        spec        = stimulus::clean_spec(rng, entry.family);
        spec.vni    = entry.vni;
        spec.source = entry.source;
        spec.port   = port;
        if (i < leading)
          gap_before[p].push_back(stimulus::build_header(spec, rng));
        else
          gap_after[p].push_back(stimulus::build_header(spec, rng));
      end
    endtask

    static task test_antispoof();
      bound_t     entry;
      bit [127:0] source;
      bit [23:0]  vni;
      bit [7:0]   index;
      word_t      word;
      int         pipe_way [4];
      bit [7:0]   pipe_index [4];

      // Lookups stay silent while anti-spoof is off
      lanes(4'hF, MODE_FULL, PROFILE_SPOOF);
      wait_cycles(60);
      settle();

      // Every way and half, both families, broadcast and single pipes
      for (int way = 0; way < 4; way++)
        for (int half = 0; half < 2; half++) begin
          bit family = (way + half) % 2;
          vni    = 24'(rng.next());
          source = family ? stimulus::plain_address6(rng) : {96'd0, stimulus::plain_address4(rng)};
          bind_source(4'hF, way, half, family, vni, source, 6'(rng.next()));
        end
      for (int p = 0; p < 4; p++) begin
        vni    = 24'(rng.next());
        source = (p % 2) ? stimulus::plain_address6(rng) : {96'd0, stimulus::plain_address4(rng)};
        pipe_way[p]   = (p + 1) % 4;
        pipe_index[p] = hash_index(pipe_way[p], spoof_word(p % 2, vni, source));
        bind_source(4'(1 << p), pipe_way[p], p % 2, p % 2, vni, source, 6'(rng.next()));
      end

      // Both halves of one word
      vni    = 24'h00_ABCD;
      index  = 8'h3C;
      source = source_for(2, index, 1'b0, vni);
      bind_source(4'hF, 2, 0, 1'b0, vni, source, 6'd7);
      source = source_for(2, index, 1'b1, vni);
      bind_source(4'hF, 2, 1, 1'b1, vni, source, 6'd9);
      binding_read(3, 2, index);

      // One source in two ways with different ports
      vni    = 24'(rng.next());
      source = {96'd0, stimulus::plain_address4(rng)};
      bind_source(4'hF, 0, 1, 1'b0, vni, source, 6'd3);
      bind_source(4'hF, 3, 0, 1'b0, vni, source, 6'd4);

      // Engine read-back keeps the lowest selected pipe
      operation(OP_BINDING_READ, 4'b1110, 2'(pipe_way[1]), pipe_index[1], '0);
      operation(OP_BINDING_READ, 4'b1100, 2'(pipe_way[3]), pipe_index[3], '0);
      for (int p = 0; p < 4; p++)
        operation(OP_BINDING_READ, 4'hF << p, 2'(p), 8'(rng.next()), '0);

      // Anti-spoof on while headers are in flight
      lanes(4'hF, MODE_FULL, PROFILE_SPOOF);
      config_write(4'hF, CONFIG_CONTROL, 128'd1, 1'b1);
      wait_cycles(400);

      // Digest, family and VNI mismatches on a bound IPv6 source
      settle();
      foreach (bound[i])
        if (bound[i].family && bound[i].pipes == 4'hF) begin
          header_spec_t spec = stimulus::clean_spec(rng, 1'b1);
          bit [31:0]    spread = rng.next()[31:0];
          spec.vni    = bound[i].vni;
          spec.port   = bound[i].port;
          spec.source = bound[i].source;
          spec.source[63:32] ^= spread;
          spec.source[31:0]  ^= spread;
          push_spec(0, spec);
          spec.source = bound[i].source;
          spec.vni    = bound[i].vni ^ 24'd1;
          push_spec(1, spec);
          spec = stimulus::clean_spec(rng, 1'b0);
          spec.vni    = bound[i].vni;
          spec.port   = bound[i].port;
          spec.source = {96'd0, source_digest(1'b1, bound[i].source)};
          push_spec(2, spec);
          spec.port   = bound[i].port ^ 6'd1;
          push_spec(3, spec);
        end
      wait_queues();
      settle();

      // A word of ones in every way, read back from every pipe
      settle();
      for (int way = 0; way < 4; way++) begin
        index = 8'hA5 ^ 8'(way);
        operation(OP_BINDING_WRITE, 4'hF, 2'(way), index, '1);
        for (int p = 0; p < 4; p++)
          binding_read(p, way, index);
        operation(OP_BINDING_WRITE, 4'hF, 2'(way), index, '0);
      end

      // Bindings at one index and at each index one bit away, in every way,
      // so that an address bit that aliased two words would lose a binding
      for (int way = 0; way < 4; way++) begin
        bit [7:0] base = 8'(rng.next());
        for (int b = -1; b < 8; b++) begin
          bound_t spot;
          index       = (b < 0) ? base : base ^ 8'(1 << b);
          spot.family = 1'b0;
          spot.vni    = 24'(rng.next());
          spot.source = source_for(way, index, 1'b0, spot.vni);
          spot.port   = 6'(b + 10);
          spot.pipes  = 4'hF;
          word        = pipes[0].ways[way][index];
          word[63:0]  = make_binding(1'b1, 1'b0, spot.port, spot.vni, spot.source[31:0]);
          operation(OP_BINDING_WRITE, 4'hF, 2'(way), index, word);
          bound.push_back(spot);
        end
      end
      for (int i = bound.size() - 36; i < bound.size(); i++)
        for (int p = 0; p < 4; p++) begin
          header_spec_t spec = stimulus::clean_spec(rng, 1'b0);
          spec.vni    = bound[i].vni;
          spec.source = bound[i].source;
          spec.port   = bound[i].port;
          push_spec(p, spec);
        end
      wait_queues();
      lanes(4'hF, MODE_FULL, PROFILE_SPOOF);
      wait_cycles(100);
      settle();

      // Move a binding to other ports, delete it and add it back, in its own
      // word, with lookups on either side of each slot; the new port shares
      // no bit with the old one, so a write that merged the words would show
      lanes(4'hF, MODE_FULL, PROFILE_SPOOF);
      entry = bound[0];
      index = hash_index(0, spoof_word(entry.family, entry.vni, entry.source));
      for (int step = 0; step < 4; step++) begin
        bit [5:0] port  = (step == 0 || step == 3) ? ~entry.port : entry.port;
        bit       valid = (step != 2);
        binding_read(0, 0, index, 1'b1);
        word = {regs.rdata[3], regs.rdata[2], regs.rdata[1], regs.rdata[0]};
        word[63:0] = make_binding(valid, entry.family, port, entry.vni,
                                  source_digest(entry.family, entry.source));
        for (int p = 0; p < 4; p++)
          spoof_stream(p, entry, 2, 2, p == 0 ? entry.port : (p == 1 ? ~entry.port :
                                                              entry.port ^ 6'h15));
        operation(OP_BINDING_WRITE, 4'hF, 2'd0, index, word, 1'b1);
        for (int p = 0; p < 4; p++)
          binding_read(p, 0, index, 1'b1);
        wait_cycles(30);
      end

      // A source added, moved, deleted and added in another way, while each
      // cycle around the slot looks up the same word
      entry.family = 1'b0;
      entry.vni    = 24'h5A5A5A;
      entry.source = {96'd0, stimulus::plain_address4(rng)};
      entry.port   = 6'd12;
      entry.pipes  = 4'hF;
      for (int round = 0; round < 4; round++) begin
        int way = (round == 3) ? 3 : 1;
        index = hash_index(way, spoof_word(entry.family, entry.vni, entry.source));
        word  = pipes[0].ways[way][index];
        word[(round == 3) ? 64 : 0 +: 64] = make_binding(round != 2, entry.family,
                                                         (round == 1) ? 6'd13 : 6'd12, entry.vni,
                                                         source_digest(entry.family, entry.source));
        for (int p = 0; p < 4; p++)
          spoof_stream(p, entry, 4, 4, 6'd12);
        operation(OP_BINDING_WRITE, 4'hF, 2'(way), index, word, 1'b1);
        wait_cycles(20);
      end

      // An operation waiting through a long run of back-to-back headers
      operation(OP_BINDING_READ, 4'b0101, 2'd1, 8'h11, '0, 1'b1, 400);
      wait_cycles(40);
      settle();
    endtask

    // ------------------------------------------------------------------------
    // Configuration: writes in flight, read-back, unmapped indexes, overrun
    // ------------------------------------------------------------------------

    // Headers of one address, as source and as destination, around the slot
    static task address_stream(bit ipv6, bit [127:0] address);
      header_spec_t spec;
      for (int p = 0; p < 4; p++)
        for (int i = 0; i < 8; i++) begin
          spec = stimulus::clean_spec(rng, ipv6);
          if (i % 2 == 0)
            spec.source = address;
          else
            spec.dest = address;
          if (i < 4)
            gap_before[p].push_back(stimulus::build_header(spec, rng));
          else
            gap_after[p].push_back(stimulus::build_header(spec, rng));
        end
    endtask

    // INFO of every pipe: the sizes, and the revision of the fixed ranges
    // that the bench was built for
    static task info_check();
      bit [31:0] value;
      for (int p = 0; p < 4; p++) begin
        config_read(4'(1 << p), CONFIG_INFO, 1'b0, 0);
        reg_read(ADDR_BE_RDATA, value);
        checks++;
        if (value[31:16] !== 16'(FIXED_RANGE_REVISION) || value[15:0] !== 16'h0410)
          fail($sformatf("pipe %0d INFO %h: revision %0d and sizes 16 and 4 expected", p, value,
                         FIXED_RANGE_REVISION));
      end
    endtask

    static task test_config();
      bit         started;
      bit [127:0] address;
      header_spec_t spec;
      bit [7:0]   unmapped [$] = '{8'h03, 8'h0F, 8'h24, 8'h27, 8'h2C, 8'h2F, 8'h30, 8'hFF};

      // Read-back of every register after reset, each pipe
      for (int p = 0; p < 4; p++) begin
        config_read(4'(1 << p), CONFIG_CONTROL, 1'b0, 1);
        config_read(4'(1 << p), CONFIG_ACTIONS, 1'b0, 2);
        config_read(4'(1 << p), CONFIG_INFO, 1'b0, 1);
        for (int i = 0; i < PREFIXES4; i++)
          config_read(4'(1 << p), CONFIG_PREFIX4_BASE + 8'(i), 1'b0, 2);
        for (int j = 0; j < PREFIXES6; j++) begin
          config_read(4'(1 << p), CONFIG_PREFIX6_VALUE + 8'(j));
          config_read(4'(1 << p), CONFIG_PREFIX6_CTRL + 8'(j), 1'b0, 1);
        end
      end
      info_check();

      // Every register bit set, then random contents, read back from every
      // pipe; the prefixes match only single addresses
      for (int i = 0; i < PREFIXES4; i++)
        config_write(4'hF, CONFIG_PREFIX4_BASE + 8'(i), '1);
      for (int j = 0; j < PREFIXES6; j++) begin
        config_write(4'hF, CONFIG_PREFIX6_VALUE + 8'(j), '1);
        config_write(4'hF, CONFIG_PREFIX6_CTRL + 8'(j), '1);
      end
      for (int p = 0; p < 4; p++) begin
        for (int i = 0; i < PREFIXES4; i++)
          config_read(4'(1 << p), CONFIG_PREFIX4_BASE + 8'(i), 1'b0, 2);
        for (int j = 0; j < PREFIXES6; j++) begin
          config_read(4'(1 << p), CONFIG_PREFIX6_VALUE + 8'(j));
          config_read(4'(1 << p), CONFIG_PREFIX6_CTRL + 8'(j), 1'b0, 1);
        end
      end
      for (int i = 0; i < PREFIXES4; i++)
        config_write(4'hF, CONFIG_PREFIX4_BASE + 8'(i),
                     {88'd0, 2'b11, 6'(rng.range(32, 63)), rng.next()[31:0]});
      for (int j = 0; j < PREFIXES6; j++) begin
        config_write(4'hF, CONFIG_PREFIX6_VALUE + 8'(j), rng.wide());
        config_write(4'hF, CONFIG_PREFIX6_CTRL + 8'(j), {118'd0, 2'b11, 8'(rng.range(128, 255))});
      end
      config_write(4'hF, CONFIG_ACTIONS, {90'd0, random_actions()});
      for (int p = 0; p < 4; p++) begin
        config_read(4'(1 << p), CONFIG_ACTIONS, 1'b0, 2);
        for (int i = 0; i < PREFIXES4; i++)
          config_read(4'(1 << p), CONFIG_PREFIX4_BASE + 8'(i), 1'b0, 2);
        for (int j = 0; j < PREFIXES6; j++) begin
          config_read(4'(1 << p), CONFIG_PREFIX6_VALUE + 8'(j));
          config_read(4'(1 << p), CONFIG_PREFIX6_CTRL + 8'(j), 1'b0, 1);
        end
      end

      // Unlisted bits, read-only and unmapped indexes
      config_write(4'hF, CONFIG_ACTIONS, '1);
      config_read(4'h2, CONFIG_ACTIONS);
      config_write(4'hF, CONFIG_CONTROL, '1);
      config_read(4'h4, CONFIG_CONTROL);
      config_write(4'hF, CONFIG_PREFIX4_BASE + 8'd3, '1);
      config_read(4'h8, CONFIG_PREFIX4_BASE + 8'd3);
      config_write(4'hF, CONFIG_PREFIX6_CTRL + 8'd1, '1);
      config_read(4'h1, CONFIG_PREFIX6_CTRL + 8'd1);
      config_write(4'hF, CONFIG_INFO, '1);
      config_read(4'h1, CONFIG_INFO);
      info_check();
      foreach (unmapped[i]) begin
        config_write(4'(1 << (i % 4)), unmapped[i], rng.wide());
        config_read(4'(1 << (i % 4)), unmapped[i]);
      end
      config_write(4'hF, CONFIG_CONTROL, '0);
      config_write(4'hF, CONFIG_PREFIX4_BASE + 8'd3, '0);
      config_write(4'hF, CONFIG_PREFIX6_CTRL + 8'd1, '0);

      // Actions while headers are in flight, per pipe and broadcast
      lanes(4'hF, MODE_FULL, PROFILE_STRESS);
      for (int round = 0; round < 4; round++) begin
        if (round % 2 == 0)
          for (int p = 0; p < 4; p++)
            set_actions(4'(1 << p), random_actions(), 1'b1);
        else
          set_actions(4'hF, random_actions(), 1'b1);
        wait_cycles(20);
      end
      set_actions(4'hF, ACTIONS_RESET, 1'b1);

      // Prefixes while headers of those addresses are in flight
      address = {96'd0, stimulus::plain_address4(rng)};
      address_stream(1'b0, address);
      config_write(4'hF, CONFIG_PREFIX4_BASE + 8'd5, {88'd0, 1'b1, 1'b1, 6'd20, address[31:0]},
                   1'b1);
      address = stimulus::plain_address6(rng);
      address_stream(1'b1, address);
      config_write(4'hF, CONFIG_PREFIX6_VALUE + 8'd1, address, 1'b1);
      address_stream(1'b1, address);
      config_write(4'hF, CONFIG_PREFIX6_CTRL + 8'd1, {118'd0, 2'b11, 8'd48}, 1'b1);
      wait_cycles(30);

      // Anti-spoof enable while bound and unbound sources are in flight
      settle();
      for (int i = 0; i < 4; i++)
        bind_source(4'hF, i, i % 2, i % 2, 24'(rng.next()),
                    (i % 2) ? stimulus::plain_address6(rng) :
                              {96'd0, stimulus::plain_address4(rng)}, 6'(i));
      lanes(4'hF, MODE_FULL, PROFILE_SPOOF);
      for (int p = 0; p < 4; p++) begin
        spoof_stream(p, bound[p], 4, 4, bound[p].port ^ 6'(p == 3));
        for (int i = 0; i < 3; i++) begin
          spec = stimulus::clean_spec(rng, p % 2);
          gap_after[p].push_back(stimulus::build_header(spec, rng));
        end
      end
      config_write(4'hF, CONFIG_CONTROL, 128'd1, 1'b1);
      wait_cycles(40);
      for (int p = 0; p < 4; p++)
        spoof_stream(p, bound[(p + 1) % 4], 4, 4, bound[(p + 1) % 4].port);
      config_write(4'b1010, CONFIG_CONTROL, 128'd0, 1'b1);
      wait_cycles(40);

      // Overrun: a command while the engine waits behind headers
      operation_start(OP_CONFIG_READ, 4'b0110, 2'd0, CONFIG_ACTIONS, '0, 1'b1, started);
      reg_write(ADDR_BE_CMD, {1'b1, 15'd0, 8'h02, 2'd3, 4'hF, OP_CONFIG_WRITE});
      regs.overrun = 1'b1;
      reg_check(ADDR_BE_STATUS);
      reg_check(ADDR_BE_CMD);
      operation_gaps(4'b0110);
      operation_finish(OP_CONFIG_READ);
      reg_check(ADDR_BE_STATUS);
      reg_write(ADDR_BE_STATUS, 32'h0000_0001);
      reg_check(ADDR_BE_STATUS);
      reg_write(ADDR_BE_STATUS, 32'h0000_0002);
      reg_check(ADDR_BE_STATUS);
      for (int p = 0; p < 4; p++)
        config_read(4'(1 << p), CONFIG_INFO, 1'b1);

      // An empty pipe mask does nothing
      settle();
      operation(OP_CONFIG_WRITE, 4'h0, 2'd0, CONFIG_CONTROL, 128'd1);
      reg_check(ADDR_BE_STATUS);
      lanes(4'hF, MODE_FULL, PROFILE_SPOOF);
      wait_cycles(50);
      settle();
    endtask

    // ------------------------------------------------------------------------
    // Capture: four pipes in a cycle, full buffer, wrap, rate limits, sums
    // ------------------------------------------------------------------------

    static task test_capture();

      // One record, read back whole
      push_cycle(4'b0001, 1);
      capture_quiet();
      reg_check(ADDR_CAP_STATUS);
      capture_pop(2);
      reg_check(ADDR_CAP_STATUS);

      // Records from several pipes in the same cycles
      for (int i = 0; i < 48; i++)
        push_cycle((i < 8) ? 4'hF : 4'(rng.range(1, 15)), rng.range(1, 18));
      wait_queues();
      capture_counters();
      for (int i = 0; i < 8; i++)
        capture_pop(2);
      while (capture.tracks[0].entries.size() > 0)
        capture_pop(1);
      capture_pop(0);
      reg_check(ADDR_CAP_STATUS);
      reg_check(ADDR_CAP_RECORD + 16'd2);

      // A full buffer
      flood_reasons = '{1, 2, 3, 4, 5, 6, 7, 8};
      lanes(4'hF, MODE_FULL, PROFILE_FLOOD);
      wait_cycles(300);
      lanes(4'hF, MODE_IDLE);
      capture_counters(19'h0_01FE);

      // Wrap: make room, store past entry 255, then read every record
      for (int i = 0; i < 6; i++)
        capture_pop(2);
      for (int i = 0; i < 8; i++) begin
        push_cycle(4'(1 << (i % 4)), 9 + i);
        push_idle(0);
        push_idle(1);
        push_idle(2);
        push_idle(3);
      end
      wait_queues();
      capture_counters(19'h1_FE00);
      for (int i = 0; i < 240; i++)
        capture_pop(i % 16 == 0 ? 1 : 0);
      while (capture.tracks[0].entries.size() > 0)
        capture_pop(2);
      capture_pop(0);
      capture_counters(19'h0);

      // Burst limit: five records pass, the rest are lost to rate
      reg_write(ADDR_RATE_ENABLE + 16'd3, {16'd5, 16'd2048});
      wait_cycles(30);
      reg_write(ADDR_RATE_ENABLE + 16'd3, {16'd5, 16'd0});
      reg_write(ADDR_RATE_ENABLE, 32'h0000_0008);
      for (int i = 0; i < 20; i++)
        push_cycle(4'b0011, 3);
      wait_queues();
      capture_counters(19'h0_0008);

      // Refill at a steady rate, two limited reasons and one free
      reg_write(ADDR_RATE_ENABLE + 16'd4, {16'd2, 16'd64});
      reg_write(ADDR_RATE_ENABLE + 16'd5, {16'd1, 16'd200});
      reg_write(ADDR_RATE_ENABLE, 32'h0000_0038);
      wait_cycles(20);
      for (int i = 0; i < 60; i++) begin
        for (int p = 0; p < 4; p++)
          push_spec(p, reason_spec(rng, (p == 3) ? 6 : ((i + p) % 2 == 0 ? 4 : 5), p));
      end
      wait_queues();
      capture_counters(19'h0_0070);
      while (capture.tracks[0].entries.size() > 0)
        capture_pop(1);
      capture_pop(0);
      reg_check(ADDR_RATE_ENABLE);
      reg_check(ADDR_RATE_ENABLE + 16'd4);

      // Every reason limited, with the burst above the rate so that a waiting
      // bucket must be clipped; two reasons with the largest settings
      bind_source(4'hF, 2, 1, 1'b0, 24'h00_0777, {96'd0, stimulus::plain_address4(rng)}, 6'd9);
      config_write(4'hF, CONFIG_CONTROL, 128'd1);
      for (int r = 1; r <= REASONS; r++) begin
        bit [15:0] burst = 16'(1 + (r * 5) % 7);
        bit [15:0] rate  = 16'(20 + 13 * r);
        if (r == 9 || r == 14) begin
          burst = 16'hFFFF;
          rate  = 16'hFFFF;
        end
        reg_write(ADDR_RATE_ENABLE + 16'(r), {burst, rate});
      end
      wait_cycles(300);
      reg_write(ADDR_RATE_ENABLE, 32'h0007_FFFE);
      for (int r = 1; r <= REASONS; r++)
        for (int i = 0; i < 12; i++)
          push_cycle(4'b1001, r);
      wait_queues();
      capture_counters();
      while (capture.tracks[0].entries.size() > 0)
        capture_pop(1);
      capture_pop(0);
      reg_write(ADDR_RATE_ENABLE, '0);

      // A burst of exactly 256 records, each taking 256 units
      reg_write(ADDR_RATE_ENABLE + 16'd7, {16'd256, 16'hFFFF});
      wait_cycles(10);
      reg_write(ADDR_RATE_ENABLE + 16'd7, {16'd256, 16'd0});
      reg_write(ADDR_RATE_ENABLE, 32'h0000_00B8);
      for (int i = 0; i < 270; i++)
        push_cycle(4'b0100, 7);
      wait_queues();
      capture_counters();
    endtask

    // ------------------------------------------------------------------------
    // Capture reads during a flood of records
    // ------------------------------------------------------------------------

    static task loss_reads(int cause);
      for (int r = 1; r <= REASONS; r++)
        reg_check(ADDR_LOSS + 16'(8 * r + cause));
    endtask

    static task test_capture_flood();
      bind_source(4'hF, 1, 0, 1'b0, 24'h00_1234, {96'd0, stimulus::plain_address4(rng)}, 6'd5);
      config_write(4'hF, CONFIG_CONTROL, 128'd1);
      push_cycle(4'b0100, 2);
      capture_quiet();
      capture_pop(2);

      // Reasons change every cycle, so a read loss tells its cycle apart
      flood_reasons = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18};

      // A read while the buffer fills
      lanes(4'hF, MODE_FULL, PROFILE_FLOOD);
      wait_cycles(30);
      capture_pop(0);
      lanes(4'hF, MODE_IDLE);
      capture_quiet();
      loss_reads(LOSS_READ);
      $display("INFO %0d histories after a read during the flood", capture.tracks.size());

      // A read while the buffer is full
      lanes(4'hF, MODE_FULL, PROFILE_FLOOD);
      while (capture.tracks[0].entries.size() < ENTRIES)
        @(negedge clk);
      wait_cycles(30);
      capture_pop(1);
      wait_cycles(20);
      lanes(4'hF, MODE_IDLE);
      capture_quiet();
      loss_reads(LOSS_READ);
      loss_reads(LOSS_FULL);
      $display("INFO %0d histories after a read into the full buffer", capture.tracks.size());

      // Every record read back in order
      reg_check(ADDR_CAP_STATUS);
      for (int i = 0; i < 4; i++)
        capture_pop(2);
      while (capture.tracks[0].entries.size() > 0)
        capture_pop(1);
      capture_pop(0);
      reg_check(ADDR_CAP_STATUS);
      $display("INFO %0d histories after the read-back", capture.tracks.size());
      capture_counters();
    endtask

    // ------------------------------------------------------------------------
    // Ring: forwarding, responses, RETRY, ERROR, read-only writes
    // ------------------------------------------------------------------------

    static task test_ring();
      int         id;
      int         first;
      int         second;
      bit [15:0]  unmapped [$] = '{16'h002, 16'h00F, 16'h012, 16'h013, 16'h01C, 16'h0FF, 16'h104,
                                   16'h10F, 16'h11C, 16'h121, 16'h123, 16'h128, 16'h13F, 16'h153,
                                   16'h1FF, 16'h20D, 16'h215, 16'h20F, 16'h297, 16'h300, 16'h800,
                                   16'h8000, 16'hFFFF, 16'h200, 16'h204, 16'h298, 16'h29C,
                                   16'h2FF};
      bit [15:0]  read_only [$] = '{ADDR_ID, ADDR_BE_RDATA, ADDR_BE_RDATA + 16'd3, ADDR_CAP_STATUS,
                                    ADDR_CAP_WRPTR, ADDR_CAP_RDPTR, ADDR_CAP_RECORD + 16'd3,
                                    ADDR_CAP_STORED, ADDR_CAP_OFFERED + 16'd2,
                                    ADDR_LOSS + 16'd8, ADDR_LOSS + 16'd148};

      ring_background = 50;

      // Reset values
      reg_check(ADDR_ID);
      reg_check(ADDR_SCRATCH);
      reg_check(ADDR_BE_CMD);
      reg_check(ADDR_BE_STATUS);
      for (int i = 0; i < 4; i++) begin
        reg_check(ADDR_BE_WDATA + 16'(i));
        reg_check(ADDR_BE_RDATA + 16'(i));
        reg_check(ADDR_CAP_OFFERED + 16'(i));
      end
      reg_check(ADDR_CAP_STATUS);
      reg_check(ADDR_CAP_POP);
      reg_check(ADDR_CAP_WRPTR);
      reg_check(ADDR_CAP_RDPTR);
      reg_check(ADDR_CAP_STORED);
      for (int w = 0; w < 12; w++)
        reg_check(ADDR_CAP_RECORD + 16'(w));
      for (int r = 0; r <= REASONS; r++)
        reg_check(ADDR_RATE_ENABLE + 16'(r));
      for (int r = 1; r <= REASONS; r += 4)
        for (int c = 0; c < LOSS_CAUSES; c++)
          reg_check(ADDR_LOSS + 16'(8 * r + c));

      // Writes and read-back
      for (int i = 0; i < 4; i++) begin
        reg_write(ADDR_SCRATCH, rng.next()[31:0]);
        reg_check(ADDR_SCRATCH);
        reg_write(ADDR_BE_WDATA + 16'(i), rng.next()[31:0]);
      end
      for (int i = 0; i < 4; i++)
        reg_check(ADDR_BE_WDATA + 16'(i));
      reg_write(ADDR_RATE_ENABLE, 32'hFFFF_FFFF);
      reg_check(ADDR_RATE_ENABLE);
      reg_write(ADDR_RATE_ENABLE, rng.next()[31:0]);
      reg_check(ADDR_RATE_ENABLE);
      reg_write(ADDR_RATE_ENABLE, '0);
      for (int r = 1; r <= REASONS; r += 5) begin
        reg_write(ADDR_RATE_ENABLE + 16'(r), rng.next()[31:0]);
        reg_check(ADDR_RATE_ENABLE + 16'(r));
      end
      reg_write(ADDR_BE_CMD, {1'b0, 15'h7FFF, 8'hA5, 2'd2, 4'd9, 2'd3});
      regs.command_op    = 2'd3;
      regs.command_mask  = 4'd9;
      regs.command_way   = 2'd2;
      regs.command_index = 8'hA5;
      reg_check(ADDR_BE_CMD);
      reg_check(ADDR_BE_STATUS);

      // Read-only and write-only registers
      foreach (read_only[i]) begin
        reg_write(read_only[i], rng.next()[31:0]);
        reg_check(read_only[i]);
      end
      reg_write(ADDR_BE_STATUS, 32'h0000_0001);
      reg_check(ADDR_BE_STATUS);
      reg_check(ADDR_CAP_POP);

      // Unmapped addresses
      foreach (unmapped[i]) begin
        reg_write(unmapped[i], rng.next()[31:0]);
        reg_check(unmapped[i]);
      end

      // RETRY while an access is in progress
      ring_background = 0;
      wait_ring(4);
      ring_send(1'b0, ADDR_SCRATCH, '0, first);
      ring_send(1'b0, ADDR_ID, '0, second);
      ring_send(1'b1, ADDR_SCRATCH, 32'hDEAD_BEEF, id);
      ring_wait(first);
      ring_wait(second);
      ring_wait(id);
      check_read(first, requests[first].data);
      checks++;
      if (requests[second].status != STATUS_RETRY || requests[id].status != STATUS_RETRY)
        fail("requests during an access were not answered RETRY");
      reg_check(ADDR_SCRATCH);

      // A completed access waits for a free output cycle; a RETRY at once
      // takes its request's own cycle ahead of it
      for (int round = 0; round < 4; round++) begin
        int     length = 20 + 10 * round;
        longint free_cycle;
        wait_ring(3);
        ring_send(1'b0, ADDR_ID, '0, first);
        second = -1;
        for (int i = 0; i < length; i++) begin
          ring_item_t item;
          item.flit      = foreign_flit();
          item.id        = -1;
          item.marks_op  = 1'b0;
          item.marks_pop = 1'b0;
          ring_queue.push_back(item);
          if ((round == 2 && i == 1) || (round == 3 && i == 15))
            ring_send(1'b0, ADDR_SCRATCH, '0, second);
        end
        ring_wait(first);
        check_read(first, requests[first].data);
        free_cycle = requests[first].ring_sent + length + 2;
        if (second >= 0) begin
          ring_wait(second);
          if (requests[second].status == STATUS_OK) begin
            check_read(second, requests[second].data);
            free_cycle = requests[second].ring_sent + 1;
          end
          else
            free_cycle++;
          checks++;
          if (requests[second].status != STATUS_RETRY ||
              requests[second].ring_done != requests[second].ring_sent + 1)
            fail("a request while the node was busy was not answered RETRY in its own cycle");
        end
        checks++;
        if (requests[first].ring_done != free_cycle)
          fail($sformatf("response left in ring cycle %0d, the first free one is %0d",
                         requests[first].ring_done, free_cycle));
      end

      // Back-to-back accesses with forwarding around them
      ring_background = 70;
      for (int i = 0; i < 40; i++) begin
        bit [15:0] address = (i % 3 == 0) ? ADDR_SCRATCH : (i % 3 == 1) ? ADDR_ID : unmapped[i % 8];
        if (i % 4 == 0)
          reg_write(ADDR_SCRATCH, rng.next()[31:0]);
        reg_check(address);
      end
      ring_noise = 1'b1;
      for (int i = 0; i < 10; i++)
        reg_check(ADDR_SCRATCH);
      ring_background = 0;
      ring_noise      = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    // Length of an undisturbed access in ring cycles
    static task access_length(output int length);
      int id;
      ring_access(1'b0, ADDR_SCRATCH, '0, id);
      check_read(id, requests[id].data);
      length = int'(requests[id].ring_done - requests[id].ring_sent);
      $display("INFO an access takes %0d ring cycles", length);
    endtask

    // An access right after the main reset ends is retried until it is taken
    static task after_main_reset();
      int        id;
      ring_access(1'b0, ADDR_ID, '0, id);
      checks++;
      if (requests[id].status != STATUS_OK || requests[id].data != BLOCK_ID)
        fail($sformatf("first access after the main reset: status %0d data %h",
                       requests[id].status, requests[id].data));
      while ($realtime < main_resets[$].over)
        @(negedge ring_clk);
      reg_check(ADDR_SCRATCH);
    endtask

    static task test_reset_main();
      int        length;
      int        id;
      bit [31:0] old_value;
      bit        started;
      int        resets;

      // Alone in mid-traffic, at the minimum length, records during clearing
      ring_background = 30;
      lanes(4'hF, MODE_FULL, PROFILE_STRESS);
      reg_write(ADDR_SCRATCH, 32'h1234_5678);
      wait_cycles(50);
      main_reset(64);
      after_main_reset();
      reg_check(ADDR_CAP_STATUS);
      while (cycle < reset_rise + 300)
        @(negedge clk);
      lanes(4'hF, MODE_IDLE);
      capture_counters();

      // Requests during a main reset are answered RETRY at once
      ring_background = 0;
      main_reset_start(300);
      while (!in_main_reset)
        @(negedge clk);
      wait_ring(6);
      for (int i = 0; i < 5; i++) begin
        ring_send(i % 2, (i % 3 == 0) ? ADDR_ID : ADDR_SCRATCH, 32'hBAD0_0000, id);
        ring_wait(id);
        checks++;
        if (requests[id].status != STATUS_RETRY ||
            requests[id].ring_done != requests[id].ring_sent + 1)
          fail("a request during the main reset was not answered RETRY at once");
        wait_ring(3);
      end
      while (in_main_reset)
        @(negedge clk);
      after_main_reset();
      while (cycle < reset_rise + 300)
        @(negedge clk);

      // Operations wait for the clearing to end
      main_reset(64 + rng.below(20));
      after_main_reset();
      reg_check(ADDR_CAP_STATUS);
      bind_source(4'b1001, 1, 1, 1'b0, 24'h77, {96'd0, stimulus::plain_address4(rng)}, 6'd1);
      checks++;
      if (op_last_slot < clearing_done())
        fail("bench: the operation was modelled inside the clearing");
      reg_check(ADDR_CAP_STATUS);

      // A reset in each ring cycle of a read and a write
      lanes(4'hF, MODE_FULL, PROFILE_MIXED);
      ring_background = 0;
      access_length(length);
      ring_background = 30;
      for (int k = 0; k <= length + 1; k++)
        for (int kind = 0; kind < 3; kind++) begin
          bit [15:0] address = (kind == 1) ? ADDR_ID : ADDR_SCRATCH;
          old_value = rng.next()[31:0] | 32'h1;
          reg_write(ADDR_SCRATCH, old_value);
          wait_ring(1 + rng.below(2));
          resets = reset_count;
          ring_send(kind == 2, address, 32'hC0DE_0000 | 32'(k), id);
          while (!requests[id].sent)
            @(negedge ring_clk);
          for (int i = 0; i < k; i++)
            @(posedge ring_clk);
          main_reset_start((k % 3 == 0) ? 64 : 64 + rng.below(40));
          ring_wait(id);
          checks++;
          if (requests[id].status == STATUS_OK && kind != 2 &&
              requests[id].data != ((kind == 1) ? BLOCK_ID : old_value))
            fail($sformatf("read across a main reset: OK with %h, expected %h", requests[id].data,
                           (kind == 1) ? BLOCK_ID : old_value));
          if (requests[id].status != STATUS_OK && requests[id].status != STATUS_RETRY)
            fail($sformatf("access across a main reset: status %0d", requests[id].status));
          while (reset_count == resets || in_main_reset || reset_request)
            @(negedge clk);
          after_main_reset();
        end

      // A reset in each clk cycle of a read, from the node's take to the
      // response: the read ends OK with the old value, or RETRY after the
      // reset has ended (checked as the response leaves).
      lanes(4'hF, MODE_IDLE);
      ring_background = 0;
      for (int d = 0; d <= int'($ceil((length + 1) * ring_period / clk_period)); d++) begin
        old_value = rng.next()[31:0] | 32'h1;
        reg_write(ADDR_SCRATCH, old_value);
        wait_ring(1 + rng.below(2));
        resets = reset_count;
        ring_send(1'b0, ADDR_SCRATCH, '0, id);
        while (!requests[id].sent)
          @(negedge ring_clk);
        @(posedge ring_clk);
        for (int i = 0; i < d; i++)
          @(posedge clk);
        main_reset_start(64 + ((d % 4 == 0) ? 0 : rng.below(40)));
        ring_wait(id);
        checks++;
        if (!(requests[id].status == STATUS_OK && requests[id].data == old_value) &&
            requests[id].status != STATUS_RETRY)
          fail($sformatf("read with a main reset %0d clk cycles after its take: status %0d data %h, expected OK with %h or RETRY",
                         d, requests[id].status, requests[id].data, old_value));
        while (reset_count == resets || in_main_reset || reset_request)
          @(negedge clk);
        after_main_reset();
      end

      // A main reset while a broadcast binding write waits in two pipes
      wait_clearing();
      lanes(4'hF, MODE_FULL, PROFILE_MIXED);
      operation_start(OP_BINDING_WRITE, 4'hF, 2'd2, 8'h5A, {32'hDEAD_0001, 32'hF00D_0002,
                      32'h1234_5678, 32'h9ABC_DEF0}, 1'b1, started);
      wait_cycles(COMMAND_MARGIN);
      operation_gaps(4'b0011);
      wait_cycles(12);
      main_reset(70);
      after_main_reset();
      wait_clearing();
      lanes(4'hF, MODE_IDLE);
      for (int p = 0; p < 4; p++)
        binding_read(p, 2, 8'h5A);
      config_write(4'hF, CONFIG_CONTROL, 128'd1);
      lanes(4'hF, MODE_FULL, PROFILE_MIXED);
      wait_cycles(100);
      settle();
    endtask

    // Ring reset in the middle of an access; a write may or may not land
    static task ring_reset_during(int k, bit write, bit also_main);
      int        id;
      bit [31:0] old_value = regs.scratch;
      bit [31:0] data   = rng.next()[31:0];
      int        probe;

      ring_send(write, write ? ADDR_SCRATCH : ADDR_ID, data, id);
      if (k == 0) begin
        ring_reset_request_length = 8;
        ring_reset_request        = 1'b1;
      end
      while (!requests[id].sent)
        @(negedge ring_clk);
      if (k > 0) begin
        for (int i = 1; i < k; i++)
          @(negedge ring_clk);
        ring_reset_request_length = 8;
        ring_reset_request        = 1'b1;
      end
      if (also_main)
        main_reset_start(64 + rng.below(16));
      while (!in_ring_reset)
        @(negedge ring_clk);
      while (in_ring_reset)
        @(negedge ring_clk);

      // Flits from the second cycle after the reset ends
      begin
        ring_item_t item;
        item.flit      = make_flit(4'd3, FLIT_READ, STATUS_OK, 8'hEE, 16'h0001, 32'h0);
        item.id        = -1;
        item.marks_op  = 1'b0;
        item.marks_pop = 1'b0;
        ring_queue.push_back(item);
        ring_access(1'b0, ADDR_SCRATCH, '0, probe);
      end
      ring_wait(id);
      checks++;
      if (requests[id].status == STATUS_OK && !write && requests[id].data != BLOCK_ID)
        fail($sformatf("read across a ring reset: OK with %h", requests[id].data));
      if (also_main) begin
        while (in_main_reset || reset_request)
          @(negedge clk);
        after_main_reset();
      end
      else begin
        bit [31:0] value = requests[probe].data;
        if (requests[probe].status != STATUS_OK)
          fail($sformatf("first access after the ring reset: status %0d", requests[probe].status));
        else if (value != old_value && !(write && value == data))
          fail($sformatf("SCRATCH %h after a ring reset, expected %h%s", value, old_value,
                         write ? $sformatf(" or %h", data) : ""));
        regs.scratch = value;
      end
    endtask

    static task test_reset_ring();
      int length;
      lanes(4'hF, MODE_RANDOM, PROFILE_MIXED, 70);
      ring_background = 40;

      // Alone in mid-traffic, at the minimum length
      reg_write(ADDR_SCRATCH, 32'hA5A5_0001);
      ring_reset(8);
      @(negedge ring_clk);
      reg_check(ADDR_ID);
      reg_check(ADDR_SCRATCH);

      // In each ring cycle of an access
      ring_background = 0;
      access_length(length);
      ring_background = 30;
      for (int k = 0; k <= length + 1; k++) begin
        ring_reset_during(k, 1'b1, 1'b0);
        ring_reset_during(k, 1'b0, 1'b0);
      end
      reg_check(ADDR_SCRATCH);
      ring_background = 0;

      ring_resets_slow_clock();
      reg_check(ADDR_SCRATCH);
    endtask

    static task test_reset_both();
      int length;
      lanes(4'hF, MODE_FULL, PROFILE_MIXED);
      ring_background = 30;

      // Together, at the minimum lengths
      @(negedge clk);
      ring_reset_request_length = 8;
      ring_reset_request        = 1'b1;
      main_reset_start(64);
      while (!in_main_reset || !in_ring_reset)
        @(negedge ring_clk);
      while (in_main_reset || in_ring_reset)
        @(negedge ring_clk);
      after_main_reset();

      // Ring reset inside a main reset, and the other way round
      main_reset_start(120);
      wait_cycles(20);
      ring_reset(8);
      while (in_main_reset)
        @(negedge clk);
      after_main_reset();
      @(negedge ring_clk);
      ring_reset_request_length = 30;
      ring_reset_request        = 1'b1;
      wait_ring(6);
      main_reset(64);
      while (in_ring_reset)
        @(negedge ring_clk);
      after_main_reset();

      // Both in each ring cycle of an access
      ring_background = 0;
      wait_clearing();
      access_length(length);
      for (int k = 0; k <= length + 1; k++)
        ring_reset_during(k, k % 2 == 0, 1'b1);
      wait_clearing();
      config_write(4'hF, CONFIG_CONTROL, 128'd1, 1'b1);
      wait_cycles(50);
      ring_background = 0;
    endtask

    // With clk at 10 ns, below its rated frequency, a ring reset each ring
    // cycle into a read, then another each ring cycle into the write sent
    // after it, with SCRATCH writes presented in every cycle of the second
    // reset that the node discards (interface specification, section 2.2).
    // None of them may take effect; the cut write may. The clock changes at
    // its rising edges, and returns to its rated period at the end.
    static task ring_resets_slow_clock();
      real       rated = clk_period;
      int        length;
      int        id;
      int        cut;
      int        probe;
      int        dead [$];
      bit [31:0] old_value;
      bit [31:0] cut_value;
      bit [31:0] dead_value;
      bit [31:0] value;
      lanes(4'hF, MODE_IDLE);
      ring_background = 0;
      @(posedge clk);
      clk_period = 10.0;
      length     = int'($ceil(4.0 * clk_period / ring_period)) + 1;
      for (int j = 0; j < 6; j++)
        for (int m = 0; m < 6; m++) begin
          old_value  = rng.next()[31:0] | 32'h1;
          cut_value  = rng.next()[31:0] | 32'h2;
          dead_value = rng.next()[31:0] | 32'h4;
          reg_write(ADDR_SCRATCH, old_value);
          wait_ring(2);
          ring_send(1'b0, ADDR_SCRATCH, '0, id);
          while (!requests[id].sent)
            @(negedge ring_clk);
          for (int i = 0; i < j; i++)
            @(negedge ring_clk);
          ring_reset(length);
          @(negedge ring_clk);
          ring_send(1'b1, ADDR_SCRATCH, cut_value, cut);
          while (!requests[cut].sent)
            @(negedge ring_clk);
          for (int i = 0; i < m; i++)
            @(negedge ring_clk);
          ring_reset_request_length = length;
          ring_reset_request        = 1'b1;
          while (!in_ring_reset)
            @(negedge ring_clk);
          @(negedge ring_clk);
          dead.delete();
          for (int i = 0; i < length - 1; i++) begin
            int x;
            ring_send(1'b1, ADDR_SCRATCH, dead_value, x);
            dead.push_back(x);
          end
          while (in_ring_reset)
            @(negedge ring_clk);
          wait_ring(4);
          foreach (dead[i]) begin
            checks++;
            if (requests[dead[i]].status != 2'(STATUS_DISCARDED))
              fail("bench: a write meant for the ring reset was presented outside it");
          end
          ring_access(1'b0, ADDR_SCRATCH, '0, probe);
          value = requests[probe].data;
          checks++;
          if (requests[probe].status != STATUS_OK)
            fail($sformatf("SCRATCH read after the ring resets: status %0d", requests[probe].status));
          else if (value != old_value && value != cut_value)
            fail($sformatf("SCRATCH %h after ring resets %0d and %0d ring cycles into a read and a write, expected %h or %h%s",
                           value, j, m, old_value, cut_value,
                           value == dead_value ? " (a write presented during the reset took effect)" : ""));
          regs.scratch = value;
          wait_cycles(20);
        end
      @(posedge clk);
      clk_period = rated;
    endtask

    // ------------------------------------------------------------------------
    // Random mix
    // ------------------------------------------------------------------------

    static task test_random();
      for (int i = 0; i < 12; i++)
        bind_source(4'(rng.range(1, 15)), rng.below(4), rng.below(2), rng.percent(40),
                    24'(rng.next()), rng.percent(40) ? stimulus::plain_address6(rng) :
                    {96'd0, stimulus::plain_address4(rng)}, 6'(rng.next()));
      ring_background = 20;
      for (int round = 0; round < 8; round++) begin
        int profile = rng.below(4) == 0 ? PROFILE_FUZZ : (rng.percent(50) ? PROFILE_SPOOF :
                                                         PROFILE_STRESS);
        lanes(4'hF, rng.percent(50) ? MODE_FULL : MODE_RANDOM, profile, rng.range(30, 90));
        if (rng.percent(60)) begin
          lanes(4'hF, MODE_FULL, profile);
          case (rng.below(4))
            0: set_actions(4'(rng.range(1, 15)), random_actions(), 1'b1);
            1: config_write(4'hF, CONFIG_CONTROL, 128'(rng.below(2)), 1'b1);
            2: config_write(4'(rng.range(1, 15)), CONFIG_PREFIX4_BASE + 8'(rng.below(8)),
                            {88'd0, rng.next()[39:0]}, 1'b1);
            default: config_write(4'hF, CONFIG_PREFIX6_CTRL + 8'(rng.below(2)),
                                  {118'd0, rng.next()[9:0]}, 1'b1);
          endcase
        end
        wait_cycles(rng.range(100, 300));
        if (round == 3) begin
          settle();
          capture_counters();
          for (int i = 0; i < 3; i++)
            capture_pop(2);
        end
        if (round == 5) begin
          main_reset(64 + rng.below(50));
          wait_clearing();
        end
        if (round == 6)
          ring_reset(8 + rng.below(4));
      end
      settle();
      wait_clearing();
      capture_counters();
    endtask

    // ------------------------------------------------------------------------
    // Dispatch
    // ------------------------------------------------------------------------

    static task run_test();
      $display("INFO test %s seed %0d clk %0.3f ns", test_name, seed_value, clk_period);
      case (test_name)
        "workload":      test_workload();
        "headers":       test_headers();
        "prefixes":      test_prefixes();
        "antispoof":     test_antispoof();
        "config":        test_config();
        "capture":       test_capture();
        "capture_flood": test_capture_flood();
        "ring":          test_ring();
        "reset_main":    test_reset_main();
        "reset_ring":    test_reset_ring();
        "reset_both":    test_reset_both();
        "random":        test_random();
        default:         fail($sformatf("unknown test %s", test_name));
      endcase
    endtask
