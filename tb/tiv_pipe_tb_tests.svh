// ============================================================================
// tiv_pipe_tb_tests.svh : test programs of the pipe partition testbench
// ============================================================================

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

  function automatic bit [37:0] actions_word(int action [19]);
    bit [37:0] value = '0;
    for (int r = 1; r <= REASONS; r++)
      value[2 * r +: 2] = 2'(action[r]);
    return value;
  endfunction

  function automatic bit [37:0] random_actions();
    return {rng.next()[35:0], 2'b00};
  endfunction

  function automatic bit [127:0] plain_source(bit family);
    return family ? stimulus::plain_address6(rng) : {96'd0, stimulus::plain_address4(rng)};
  endfunction

  // Source that lands in a given word of a way
  function automatic bit [127:0] source_for(int way, bit [7:0] index, bit family, bit [23:0] vni);
    bit [127:0] source;
    do
      source = plain_source(family);
    while (hash_index(way, spoof_word(family, vni, source)) != index);
    return source;
  endfunction

  function automatic bit index_mapped(bit [7:0] index);
    return index <= CONFIG_INFO ||
           (index >= CONFIG_PREFIX4_BASE && index < CONFIG_PREFIX4_BASE + SPEC_N4) ||
           (index >= CONFIG_PREFIX6_VALUE && index < CONFIG_PREFIX6_VALUE + SPEC_N6) ||
           (index >= CONFIG_PREFIX6_CTRL && index < CONFIG_PREFIX6_CTRL + SPEC_N6);
  endfunction

  function automatic bit [7:0] mapped_index();
    bit [7:0] index;
    do
      index = 8'(rng.below(CONFIG_PREFIX6_CTRL + SPEC_N6));
    while (!index_mapped(index));
    return index;
  endfunction

  task automatic martian_case(bit ipv6, bit as_source, bit [127:0] address);
    header_spec_t spec = stimulus::clean_spec(rng, ipv6);
    if (as_source)
      spec.source = address;
    else
      spec.dest = address;
    push_spec(spec);
  endtask

  function automatic lane_item_t address_item(bit ipv6, bit as_source, bit [127:0] address);
    header_spec_t spec = stimulus::clean_spec(rng, ipv6);
    if (as_source)
      spec.source = address;
    else
      spec.dest = address;
    return stimulus::build_header(spec, rng);
  endfunction

  function automatic lane_item_t spoof_item(bound_t entry, bit [5:0] port);
    header_spec_t spec = stimulus::clean_spec(rng, entry.family);
    spec.vni    = entry.vni;
    spec.source = entry.source;
    spec.port   = port;
    return stimulus::build_header(spec, rng);
  endfunction

  // An operation behind back-to-back headers: it must wait, and then takes
  // the one idle cycle that the bench opens between the leading and trailing headers
  task automatic held_operation(bit [1:0] op, bit [1:0] way, bit [7:0] index, word_t data,
                                lane_item_t leading [$], lane_item_t trailing [$],
                                output word_t result, input int hold = 24);
    if (lane_mode != MODE_FULL || lane_queue.size() > 0)
      fail("bench: the lane is not full for a held operation");
    operation_start(op, way, index, data);
    wait_cycles(hold);
    checks++;
    if (!op_pending)
      fail("bench: the held operation was modelled in a full lane");
    foreach (leading[i])
      lane_queue.push_back(leading[i]);
    lane_queue.push_back(idle_item());
    foreach (trailing[i])
      lane_queue.push_back(trailing[i]);
    operation_finish(result);
  endtask

  task automatic held_config_write(bit [7:0] index, word_t data, lane_item_t leading [$],
                                   lane_item_t trailing [$]);
    word_t result;
    held_operation(OP_CONFIG_WRITE, 2'(rng.next()), index, data, leading, trailing, result);
  endtask

  // One operation of any kind with fields that keep the traffic meaningful
  task automatic random_operation(bit change = 1'b1);
    word_t result;
    case (rng.below(change ? 8 : 3))
      0: config_read(mapped_index());
      1: config_read(8'(rng.next()));
      2: binding_read(rng.below(4), 8'(rng.next()), result);
      3: bind_source(rng.below(4), rng.below(2), rng.percent(40), 24'(rng.next()),
                     plain_source(rng.percent(40)), 6'(rng.next()));
      4: config_write(CONFIG_ACTIONS, {90'd0, random_actions()});
      5: config_write(CONFIG_PREFIX4_BASE + 8'(rng.below(SPEC_N4)),
                      {88'd0, 2'(rng.next()), 6'(rng.range(12, 40)),
                       stimulus::plain_address4(rng)});
      6: if (bound.size() > 0 && rng.percent(50)) begin
        bound_t entry = bound[rng.below(bound.size())];
        bind_source(rng.below(4), rng.below(2), entry.family, entry.vni, entry.source,
                    entry.port ^ 6'(rng.below(2)));
      end
      else
        config_write(CONFIG_PREFIX6_CTRL + 8'(rng.below(SPEC_N6)),
                     {118'd0, 2'(rng.next()), 8'(rng.range(20, 140))});
      default: config_write(CONFIG_CONTROL, 128'(rng.percent(80)));
    endcase
  endtask

  task automatic print_figures();
    $display("FIGURE latency_cycles %0d", latency_max);
    if (latency_min != latency_max)
      fail($sformatf("latencies from %0d to %0d cycles", latency_min, latency_max));
    if (latency_max != LATENCY)
      fail($sformatf("latency %0d cycles", latency_max));
  endtask

  // --------------------------------------------------------------------------
  // Workload: bindings, prefixes and actions, then traffic with maintenance
  // --------------------------------------------------------------------------

  task automatic test_workload();
    int action [19] = '{0, 1, 2, 3, 0, 2, 2, 1, 2, 2, 1, 2, 2, 3, 2, 3, 2, 3, 3};

    config_write(CONFIG_ACTIONS, {90'd0, actions_word(action)});
    config_write(CONFIG_PREFIX4_BASE, {88'd0, 1'b0, 1'b1, 6'd8, 32'h0A00_0000});
    config_write(CONFIG_PREFIX6_VALUE, {8'hFC, 120'd0});
    config_write(CONFIG_PREFIX6_CTRL, {118'd0, 1'b1, 1'b0, 8'd7});
    for (int i = 0; i < 16; i++)
      bind_source(i % 4, (i / 4) % 2, i % 3 == 0, 24'(rng.next()), plain_source(i % 3 == 0),
                  6'(rng.next()));
    config_write(CONFIG_CONTROL, 128'd1);

    // Back-to-back headers
    lanes(MODE_FULL, PROFILE_MIXED);
    wait_cycles(1500);

    // Maintenance between headers
    lanes(MODE_RANDOM, PROFILE_MIXED, 80);
    for (int i = 0; i < 30; i++)
      random_operation();
    settle();
    print_figures();
  endtask

  // --------------------------------------------------------------------------
  // Header checks: offsets, families, lengths, checksums, fixed martians
  // --------------------------------------------------------------------------

  // Reasons raised by a clean header with this address, under the reset
  // configuration of the model
  function automatic bit [1:0] model_martian(bit ipv6, bit [127:0] address);
    pipe_model    reference = new();
    header_spec_t spec      = stimulus::clean_spec(rng, ipv6);
    lane_item_t   item;
    result_t      result;
    bit [1:0]     sides;
    spec.source = address;
    item        = stimulus::build_header(spec, rng);
    result      = reference.evaluate(item.window, item.meta);
    sides[0]    = result.raised[REASON_MARTIAN_SRC];
    spec        = stimulus::clean_spec(rng, ipv6);
    spec.dest   = address;
    item        = stimulus::build_header(spec, rng);
    result      = reference.evaluate(item.window, item.meta);
    sides[1]    = result.raised[REASON_MARTIAN_DST];
    return sides;
  endfunction

  typedef struct {
    bit         ipv6;
    bit [127:0] value;
    int         length;
  } range_t;

  // Every fixed range at its ends and with each prefix bit flipped, as
  // source and as destination. Expected reasons come from the model, so the
  // cases follow the revision of the ranges; the documentation prefixes are
  // in the list under both revisions.
  task automatic fixed_range_cases();
    range_t     ranges [$];
    int         martian [2][2];
    int         plain   [2][2];
    bit [127:0] probes  [$];
    bit [127:0] documentation [4] = '{{96'd0, 32'hC000_0201}, {96'd0, 32'hC633_6401},
                                      {96'd0, 32'hCB00_7101}, {32'h2001_0DB8, 96'd1}};

    // The model must follow the revision of the package
    foreach (documentation[i]) begin
      bit [1:0] sides = model_martian(i == 3, documentation[i]);
      checks++;
      if (sides != {2{FIXED_RANGE_REVISION >= 1}})
        fail($sformatf("bench: the model classes %h as %b under revision %0d",
                       documentation[i], sides, FIXED_RANGE_REVISION));
    end

    ranges = '{'{1'b0, 32'h0000_0000, 8}, '{1'b0, 32'h7F00_0000, 8},
               '{1'b0, 32'hA9FE_0000, 16}, '{1'b0, 32'hE000_0000, 4},
               '{1'b0, 32'hF000_0000, 4}, '{1'b0, 32'hC000_0200, 24},
               '{1'b0, 32'hC633_6400, 24}, '{1'b0, 32'hCB00_7100, 24},
               '{1'b1, 128'd0, 128}, '{1'b1, 128'd1, 128}, '{1'b1, {8'hFF, 120'd0}, 8},
               '{1'b1, {80'd0, 16'hFFFF, 32'd0}, 96}, '{1'b1, {32'h2001_0DB8, 96'd0}, 32}};
    for (int f = 0; f < 2; f++)
      for (int s = 0; s < 2; s++) begin
        martian[f][s] = 0;
        plain[f][s]   = 0;
      end

    foreach (ranges[k]) begin
      int         width = ranges[k].ipv6 ? 128 : 32;
      bit [127:0] host  = ranges[k].ipv6 ? rng.wide() : {96'd0, rng.next()[31:0]};
      bit [127:0] mask  = '0;
      bit [127:0] member;
      for (int b = width - ranges[k].length; b < width; b++)
        mask[b] = 1'b1;
      if (ranges[k].length == width)
        host = '0;
      member = ranges[k].value | (host & ~mask);
      probes.delete();
      probes.push_back(ranges[k].value);
      probes.push_back(ranges[k].value | (~mask & (ranges[k].ipv6 ? '1 : 128'hFFFF_FFFF)));
      probes.push_back(member);
      for (int b = width - ranges[k].length; b < width; b++)
        probes.push_back(member ^ (128'd1 << b));
      foreach (probes[i]) begin
        bit [1:0] sides = model_martian(ranges[k].ipv6, probes[i]);
        for (int s = 0; s < 2; s++) begin
          martian_case(ranges[k].ipv6, s == 0, probes[i]);
          if (sides[s])
            martian[ranges[k].ipv6][s]++;
          else
            plain[ranges[k].ipv6][s]++;
        end
      end
      wait_queue();
    end
    $display("INFO fixed ranges, martian/plain as the model classes them: IPv4 source %0d/%0d, destination %0d/%0d, IPv6 source %0d/%0d, destination %0d/%0d",
             martian[0][0], plain[0][0], martian[0][1], plain[0][1],
             martian[1][0], plain[1][0], martian[1][1], plain[1][1]);
    for (int f = 0; f < 2; f++)
      for (int s = 0; s < 2; s++)
        if (martian[f][s] == 0 || plain[f][s] == 0)
          fail("bench: the fixed-range cases miss martian or plain addresses");
  endtask

  task automatic test_headers();
    header_spec_t spec;

    lanes(MODE_FULL, PROFILE_STRESS);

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
          push_spec(spec);
        end

    // IPv6 at every offset, ports inside and past the window
    for (int select = 0; select < 8; select++)
      for (int protocol = 0; protocol < 4; protocol++) begin
        spec          = stimulus::clean_spec(rng, 1'b1);
        spec.select   = select;
        spec.kind     = (protocol == 3) ? 3 : rng.below(2);
        spec.protocol = (protocol == 0) ? 8'd58 : (protocol == 1) ? 8'd6 :
                        (protocol == 2) ? 8'd17 : 8'd132;
        push_spec(spec);
      end

    // Versions against tunnel kinds
    for (int version = 0; version < 16; version++)
      for (int kind = 0; kind < 4; kind++) begin
        spec         = stimulus::clean_spec(rng, version == 6);
        spec.version = version;
        spec.kind    = kind;
        spec.select  = rng.range(0, version == 6 ? 5 : 6);
        push_spec(spec);
      end

    // Short IHL at every offset
    for (int select = 0; select < 8; select++)
      for (int ihl = 0; ihl < 5; ihl++) begin
        spec        = stimulus::clean_spec(rng, 1'b0);
        spec.select = select;
        spec.ihl    = ihl;
        spec.kind   = 0;
        push_spec(spec);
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
        4: spec.payload = 16'hFFF0 + rng.below(16);
        default: spec.total_override = 4 * spec.ihl;
      endcase
      push_spec(spec);
    end

    // TTL and hop limit
    for (int i = 0; i < 8; i++) begin
      spec     = stimulus::clean_spec(rng, i % 2 == 1);
      spec.ttl = (i < 4) ? 8'd0 : 8'd1;
      push_spec(spec);
    end
    wait_queue();

    fixed_range_cases();

    // Actions and priority under random action sets, written while headers
    // are in flight
    for (int round = 0; round < 6; round++) begin
      lane_item_t none [$];
      lane_profile = (round % 3 == 2) ? PROFILE_FUZZ : PROFILE_STRESS;
      held_config_write(CONFIG_ACTIONS, {90'd0, random_actions()}, none, none);
      wait_cycles(150);
    end
    begin
      lane_item_t none [$];
      held_config_write(CONFIG_ACTIONS, {90'd0, 36'hA_AAAA_AAAA, 2'b00}, none, none);
      wait_cycles(100);
      held_config_write(CONFIG_ACTIONS, '0, none, none);
      wait_cycles(60);
    end
    settle();
  endtask

  // --------------------------------------------------------------------------
  // Prefixes: every bit flipped at many lengths, then each prefix alone at
  // its boundaries
  // --------------------------------------------------------------------------

  task automatic boundary_probes(bit ipv6, int width, bit [127:0] value, int length);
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
        martian_case(ipv6, side == 0, probes[k]);
    wait_queue();
  endtask

  task automatic test_prefixes();
    bit [31:0]  value4 [SPEC_N4];
    bit [127:0] value6 [SPEC_N6];
    int         rounds [5] = '{0, 3, 7, 10, 11};

    for (int i = 0; i < SPEC_N4; i++)
      value4[i] = stimulus::plain_address4(rng);
    for (int j = 0; j < SPEC_N6; j++) begin
      value6[j] = stimulus::plain_address6(rng);
      config_write(CONFIG_PREFIX6_VALUE + 8'(j), value6[j]);
    end
    foreach (rounds[k]) begin
      int round = rounds[k];
      for (int i = 0; i < SPEC_N4; i++) begin
        int length = (round == 11) ? 32 + 2 * i : (3 * round + 3 * i) % 34;
        config_write(CONFIG_PREFIX4_BASE + 8'(i), {88'd0, 2'b11, 6'(length), value4[i]});
      end
      for (int j = 0; j < SPEC_N6; j++) begin
        int length = (round == 11) ? 128 + 40 * j : (11 * round + 5 * j) % 130;
        config_write(CONFIG_PREFIX6_CTRL + 8'(j), {118'd0, 2'b11, 8'(length)});
      end
      for (int i = 0; i < SPEC_N4; i++)
        for (int flip = -1; flip < 32; flip++) begin
          bit [31:0] address = value4[i];
          if (flip >= 0)
            address[flip] = ~address[flip];
          for (int side = 0; side < 2; side++)
            martian_case(1'b0, side == 0, {96'd0, address});
        end
      for (int j = 0; j < SPEC_N6; j++)
        for (int flip = -1; flip < 128; flip++) begin
          bit [127:0] address = value6[j];
          if (flip >= 0)
            address[flip] = ~address[flip];
          for (int side = 0; side < 2; side++)
            martian_case(1'b1, side == 0, address);
        end
      wait_queue();
    end

    // Each slot alone, so that no other prefix hides a wrong compare; odd
    // lengths test the compares against n - 1 and n
    for (int i = 0; i < SPEC_N4; i++)
      config_write(CONFIG_PREFIX4_BASE + 8'(i), '0);
    for (int j = 0; j < SPEC_N6; j++)
      config_write(CONFIG_PREFIX6_CTRL + 8'(j), '0);
    for (int i = 0; i < SPEC_N4; i++) begin
      bit [31:0] value = stimulus::plain_address4(rng);
      for (int length = 1; length <= 33; length += 4 - 2 * (i % 2)) begin
        config_write(CONFIG_PREFIX4_BASE + 8'(i), {88'd0, 2'b11, 6'(length), value});
        boundary_probes(1'b0, 32, {96'd0, value}, length);
      end
      config_write(CONFIG_PREFIX4_BASE + 8'(i), '0);
    end
    for (int j = 0; j < SPEC_N6; j++) begin
      bit [127:0] value = stimulus::plain_address6(rng);
      config_write(CONFIG_PREFIX6_VALUE + 8'(j), value);
      for (int length = 1 + 2 * (j % 2); length <= 129; length += 4) begin
        config_write(CONFIG_PREFIX6_CTRL + 8'(j), {118'd0, 2'b11, 8'(length)});
        boundary_probes(1'b1, 128, value, length);
      end
      config_write(CONFIG_PREFIX6_CTRL + 8'(j), '0);
    end
  endtask

  // --------------------------------------------------------------------------
  // Maintenance: every index, every way, response fields and slot order
  // --------------------------------------------------------------------------

  task automatic test_maintenance();
    word_t        result;
    word_t        response;
    bit [7:0]     indexes [$];
    bit [7:0]     index;
    bit [127:0]   address;
    lane_item_t   leading [$];
    lane_item_t   trailing [$];
    bound_t       entry;

    bus_noise  = 1'b1;
    lane_noise = 1'b1;

    // Reset values, and zeros at unmapped indexes
    for (int index = 0; index < 256; index++)
      config_read(8'(index));

    // Ones, then random contents, in every mapped register; INFO and the
    // unmapped indexes ignore writes
    for (int index = 0; index < 256; index++)
      if (index_mapped(8'(index))) begin
        config_write(8'(index), '1);
        config_read(8'(index));
        config_write(8'(index), rng.wide());
      end
      else if (rng.percent(30))
        config_write(8'(index), rng.wide());
    for (int index = 0; index < 256; index++)
      config_read(8'(index));

    // Bindings at the index edges and at single-bit indexes in every way,
    // each way with its own word, read back in another order
    indexes = '{8'h00, 8'hFF};
    for (int b = 0; b < 8; b++) begin
      indexes.push_back(8'(1 << b));
      indexes.push_back(~8'(1 << b));
    end
    foreach (indexes[i])
      for (int way = 0; way < 4; way++)
        binding_write(way, indexes[i], rng.wide());
    for (int i = indexes.size() - 1; i >= 0; i--)
      for (int way = 3; way >= 0; way--)
        binding_read(way, indexes[i], result);
    for (int way = 0; way < 4; way++)
      binding_write(way, 8'h5A, '1);
    for (int way = 0; way < 4; way++)
      binding_read(way, 8'h5A, result);

    // Back-to-back operations, each sent in the cycle after the last response
    bus_noise = 1'b0;
    for (int i = 0; i < 16; i++)
      random_operation(1'b0);
    bus_noise = 1'b1;

    // Operations behind back-to-back headers, each taking the one idle cycle,
    // with headers before and after it that the change affects
    config_write(CONFIG_ACTIONS, {90'd0, ACTIONS_RESET});
    for (int i = 0; i < SPEC_N4; i++)
      config_write(CONFIG_PREFIX4_BASE + 8'(i), '0);
    for (int j = 0; j < SPEC_N6; j++)
      config_write(CONFIG_PREFIX6_CTRL + 8'(j), '0);
    lanes(MODE_FULL, PROFILE_STRESS);
    for (int round = 0; round < 3; round++) begin
      leading.delete();
      trailing.delete();
      for (int i = 0; i < 8; i++) begin
        leading.push_back(stimulus::build_header(reason_spec(rng, rng.range(1, 18)), rng));
        trailing.push_back(stimulus::build_header(reason_spec(rng, rng.range(1, 18)), rng));
      end
      held_config_write(CONFIG_ACTIONS, {90'd0, random_actions()}, leading, trailing);
    end
    held_config_write(CONFIG_ACTIONS, {90'd0, ACTIONS_RESET}, leading, trailing);

    // Prefixes of both families
    address = {96'd0, stimulus::plain_address4(rng)};
    leading.delete();
    trailing.delete();
    for (int i = 0; i < 8; i++) begin
      leading.push_back(address_item(1'b0, i % 2 == 0, address ^ 128'(rng.below(32))));
      trailing.push_back(address_item(1'b0, i % 2 == 0, address ^ 128'(rng.below(32))));
    end
    held_config_write(CONFIG_PREFIX4_BASE + 8'd9, {88'd0, 2'b11, 6'd28, address[31:0]},
                      leading, trailing);
    address = stimulus::plain_address6(rng);
    leading.delete();
    trailing.delete();
    for (int i = 0; i < 8; i++) begin
      leading.push_back(address_item(1'b1, i % 2 == 1, address ^ 128'(rng.below(512))));
      trailing.push_back(address_item(1'b1, i % 2 == 1, address ^ 128'(rng.below(512))));
    end
    held_config_write(CONFIG_PREFIX6_CTRL + 8'd2, {118'd0, 2'b11, 8'd120}, leading, trailing);
    held_config_write(CONFIG_PREFIX6_VALUE + 8'd2, address, leading, trailing);
    held_config_write(CONFIG_PREFIX6_VALUE + 8'd2, '0, leading, trailing);

    // Reads between headers
    for (int i = 0; i < 6; i++) begin
      lane_item_t none [$];
      held_operation(OP_CONFIG_READ, 2'(rng.next()), mapped_index(), rng.wide(), none, none,
                     result, 4 + rng.below(30));
      held_operation(OP_BINDING_READ, 2'(i), indexes[rng.below(indexes.size())], rng.wide(),
                     none, none, result, 4 + rng.below(30));
    end

    // Anti-spoof enable and a binding write, with lookups of the same word in
    // the cycles next to the slot
    settle();
    for (int i = 0; i < 4; i++)
      bind_source(i, i % 2, i % 2, 24'(rng.next()), plain_source(i % 2), 6'(i + 1));
    lanes(MODE_FULL, PROFILE_SPOOF);
    leading.delete();
    trailing.delete();
    for (int i = 0; i < 8; i++) begin
      leading.push_back(spoof_item(bound[i % 4], bound[i % 4].port ^ 6'(i / 4)));
      trailing.push_back(spoof_item(bound[i % 4], bound[i % 4].port ^ 6'(i / 4)));
    end
    held_config_write(CONFIG_CONTROL, 128'd1, leading, trailing);
    entry = bound[1];
    index = hash_index(1, spoof_word(entry.family, entry.vni, entry.source));
    leading.delete();
    held_operation(OP_BINDING_READ, 2'd1, index, rng.wide(), leading, leading, result);
    for (int step = 0; step < 3; step++) begin
      leading.delete();
      trailing.delete();
      for (int i = 0; i < 4; i++) begin
        leading.push_back(spoof_item(entry, entry.port));
        trailing.push_back(spoof_item(entry, entry.port));
      end
      result[64 +: 64] = make_binding(step != 1, entry.family, (step == 0) ? ~entry.port :
                                      entry.port, entry.vni,
                                      source_digest(entry.family, entry.source));
      held_operation(OP_BINDING_WRITE, 2'd1, index, result, leading, trailing, response);
    end
    held_config_write(CONFIG_CONTROL, 128'd0, leading, trailing);

    // An operation through a long run of back-to-back headers
    begin
      lane_item_t none [$];
      held_operation(OP_CONFIG_READ, 2'd3, CONFIG_INFO, '0, none, none, result, 400);
    end

    // Operations between headers at random density
    lanes(MODE_RANDOM, PROFILE_STRESS, 70);
    for (int i = 0; i < 30; i++)
      random_operation();
    settle();
  endtask

  // --------------------------------------------------------------------------
  // Anti-spoof: every way and half, ports, digests, rewrites and deletes
  // --------------------------------------------------------------------------

  task automatic test_antispoof();
    bound_t       entry;
    bit [127:0]   source;
    bit [23:0]    vni;
    bit [7:0]     index;
    word_t        word;
    lane_item_t   leading [$];
    lane_item_t   trailing [$];
    header_spec_t spec;

    lane_noise = 1'b1;

    // Lookups stay silent while anti-spoof is off
    for (int i = 0; i < 4; i++)
      bind_source(i, i % 2, i % 2, 24'(rng.next()), plain_source(i % 2), 6'(rng.next()));
    lanes(MODE_FULL, PROFILE_SPOOF);
    wait_cycles(60);
    settle();

    // Every way and half, both families
    for (int way = 0; way < 4; way++)
      for (int half = 0; half < 2; half++) begin
        bit family = (way + half) % 2;
        bind_source(way, half, family, 24'(rng.next()), plain_source(family), 6'(rng.next()));
      end

    // Both halves of one word
    vni    = 24'h00_ABCD;
    index  = 8'h3C;
    bind_source(2, 0, 1'b0, vni, source_for(2, index, 1'b0, vni), 6'd7);
    bind_source(2, 1, 1'b1, vni, source_for(2, index, 1'b1, vni), 6'd9);

    // One source in two ways with different ports
    vni    = 24'(rng.next());
    source = plain_source(1'b0);
    bind_source(0, 1, 1'b0, vni, source, 6'd3);
    bind_source(3, 0, 1'b0, vni, source, 6'd4);

    config_write(CONFIG_CONTROL, 128'd1);
    lanes(MODE_FULL, PROFILE_SPOOF);
    wait_cycles(400);
    settle();

    // Digest, family and VNI against a bound IPv6 source
    foreach (bound[i])
      if (bound[i].family) begin
        bit [31:0] spread = rng.next()[31:0];
        spec        = stimulus::clean_spec(rng, 1'b1);
        spec.vni    = bound[i].vni;
        spec.port   = bound[i].port;
        spec.source = bound[i].source;
        spec.source[63:32] ^= spread;
        spec.source[31:0]  ^= spread;
        push_spec(spec);
        spec.source = bound[i].source;
        spec.vni    = bound[i].vni ^ 24'd1;
        push_spec(spec);
        spec        = stimulus::clean_spec(rng, 1'b0);
        spec.vni    = bound[i].vni;
        spec.port   = bound[i].port;
        spec.source = {96'd0, source_digest(1'b1, bound[i].source)};
        push_spec(spec);
        spec.port   = bound[i].port ^ 6'd1;
        push_spec(spec);
      end
    wait_queue();

    // Bindings at one index and at each index one bit away, in every way, so
    // that an address bit that aliased two words would lose a binding
    settle();
    for (int way = 0; way < 4; way++) begin
      bit [7:0] base = 8'(rng.next());
      for (int b = -1; b < 8; b++) begin
        bound_t spot;
        index       = (b < 0) ? base : base ^ 8'(1 << b);
        spot.family = 1'b0;
        spot.vni    = 24'(rng.next());
        spot.source = source_for(way, index, 1'b0, spot.vni);
        spot.port   = 6'(b + 10);
        word        = model.ways[way][index];
        word[63:0]  = make_binding(1'b1, 1'b0, spot.port, spot.vni, spot.source[31:0]);
        binding_write(way, index, word);
        bound.push_back(spot);
      end
    end
    for (int i = bound.size() - 36; i < bound.size(); i++)
      lane_queue.push_back(spoof_item(bound[i], bound[i].port));
    wait_queue();

    // A word of ones and of zeros in every way
    for (int way = 0; way < 4; way++) begin
      index = 8'hA5 ^ 8'(way);
      binding_write(way, index, '1);
      binding_read(way, index, word);
      binding_write(way, index, '0);
    end

    // Move a binding to other ports, delete it and add it back, with lookups
    // on either side of each slot; the new port shares no bit with the old
    lanes(MODE_FULL, PROFILE_SPOOF);
    entry = bound[0];
    index = hash_index(0, spoof_word(entry.family, entry.vni, entry.source));
    for (int step = 0; step < 4; step++) begin
      bit [5:0] port  = (step == 0 || step == 3) ? ~entry.port : entry.port;
      lane_item_t none [$];
      held_operation(OP_BINDING_READ, 2'd0, index, rng.wide(), none, none, word);
      word[63:0] = make_binding(step != 2, entry.family, port, entry.vni,
                                source_digest(entry.family, entry.source));
      leading.delete();
      trailing.delete();
      for (int i = 0; i < 3; i++) begin
        leading.push_back(spoof_item(entry, (i == 1) ? ~entry.port : entry.port));
        trailing.push_back(spoof_item(entry, (i == 1) ? ~entry.port : entry.port));
      end
      held_operation(OP_BINDING_WRITE, 2'd0, index, word, leading, trailing, word);
      wait_cycles(20);
    end

    // A source added, moved, deleted and added in another way, while each
    // cycle around the slot looks it up
    entry.family = 1'b1;
    entry.vni    = 24'h5A5A5A;
    entry.source = plain_source(1'b1);
    entry.port   = 6'd12;
    for (int round = 0; round < 4; round++) begin
      int way = (round == 3) ? 3 : 1;
      index = hash_index(way, spoof_word(entry.family, entry.vni, entry.source));
      word  = model.ways[way][index];
      word[(round == 3) ? 64 : 0 +: 64] = make_binding(round != 2, entry.family,
                                                       (round == 1) ? 6'd13 : 6'd12, entry.vni,
                                                       source_digest(entry.family, entry.source));
      leading.delete();
      trailing.delete();
      for (int i = 0; i < 4; i++) begin
        leading.push_back(spoof_item(entry, 6'd12));
        trailing.push_back(spoof_item(entry, 6'd12));
      end
      held_operation(OP_BINDING_WRITE, 2'(way), index, word, leading, trailing, word);
      wait_cycles(20);
    end

    // Anti-spoof off with lookups in flight
    held_config_write(CONFIG_CONTROL, 128'd0, leading, trailing);
    wait_cycles(40);
    settle();
  endtask

  // --------------------------------------------------------------------------
  // Main reset: headers and operations around it, clearing, reset values
  // --------------------------------------------------------------------------

  // The reset falls in cycle fall
  task automatic reset_at(longint fall, int length);
    while (cycle < fall - 1)
      @(negedge clk);
    reset_request_length = length;
    reset_request        = 1'b1;
    while (!in_reset)
      @(negedge clk);
    while (in_reset)
      @(negedge clk);
  endtask

  task automatic test_reset();
    word_t      result;
    lane_item_t none [$];
    bit [7:0]   index;

    // Configuration and bindings that the reset removes
    config_write(CONFIG_ACTIONS, {90'd0, random_actions()});
    config_write(CONFIG_PREFIX4_BASE + 8'd3, {88'd0, 2'b11, 6'd12, 32'h0B00_0000});
    config_write(CONFIG_PREFIX6_VALUE + 8'd2, rng.wide());
    config_write(CONFIG_PREFIX6_CTRL + 8'd2, {118'd0, 2'b11, 8'd9});
    for (int i = 0; i < 4; i++)
      bind_source(i, i % 2, i % 2, 24'(rng.next()), plain_source(i % 2), 6'(rng.next()));
    config_write(CONFIG_CONTROL, 128'd1);

    // In the middle of back-to-back headers, which go on through the clearing
    lanes(MODE_FULL, PROFILE_MIXED);
    wait_cycles(40 + rng.below(20));
    main_reset(64);
    wait_cycles(CLEAR_CYCLES + 20);
    settle();
    for (int index = 0; index < CONFIG_PREFIX6_CTRL + SPEC_N6; index++)
      if (index_mapped(8'(index)))
        config_read(8'(index));
    foreach (bound[i])
      binding_read(i, hash_index(i, spoof_word(bound[i].family, bound[i].vni,
                                               bound[i].source)), result);
    bound.delete();

    // An operation sent at once waits for the clearing, which a second reset
    // starts again; a random lane moves the slot
    main_reset(64 + rng.below(16));
    operation_start(OP_BINDING_WRITE, 2'd2, 8'h5A, rng.wide());
    wait_cycles(100);
    main_reset(64);
    lanes(MODE_RANDOM, PROFILE_CLEAN, 50);
    operation_start(OP_BINDING_READ, 2'd2, 8'h5A, '0);
    operation_finish(result);
    checks++;
    if (op_slot < reset_rise + SLOT_AFTER_RISE)
      fail("bench: the operation was modelled inside the clearing");
    settle();

    // A reset while a write waits behind headers: the write is lost
    lanes(MODE_FULL, PROFILE_CLEAN);
    operation_start(OP_CONFIG_WRITE, 2'd0, CONFIG_CONTROL, 128'd1);
    wait_cycles(10);
    main_reset(64 + rng.below(8));
    checks++;
    if (!op_lost)
      fail("bench: the waiting operation was not dropped by the reset");
    wait_clearing();
    settle();
    config_read(CONFIG_CONTROL);

    // A reset some cycles after a slot: the response leaves when the slot is
    // early enough, and the write itself is undone by the reset
    for (int distance = 6; distance <= 9; distance++) begin
      wait_clearing();
      operation_start(OP_CONFIG_WRITE, 2'd1, CONFIG_PREFIX4_BASE + 8'd1, rng.wide());
      while (op_pending)
        @(negedge clk);
      reset_at(op_slot + distance, 64 + rng.below(8));
      checks++;
      if (op_lost != (distance < LAST_BEFORE_FALL))
        fail("bench: response kept or dropped against the rule");
      wait_clearing();
      config_read(CONFIG_PREFIX4_BASE + 8'd1);
    end

    // Headers on every cycle around a short reset and after it
    lanes(MODE_FULL, PROFILE_STRESS);
    wait_cycles(30);
    main_reset(64);
    wait_cycles(20);
    settle();
  endtask

  // --------------------------------------------------------------------------
  // Random mix: fuzzed and stressed lanes, operations, bus noise, a reset
  // --------------------------------------------------------------------------

  task automatic test_random();
    lane_noise = 1'b1;
    bus_noise  = 1'b1;
    for (int i = 0; i < 8; i++)
      bind_source(rng.below(4), rng.below(2), rng.percent(40), 24'(rng.next()),
                  plain_source(rng.percent(40)), 6'(rng.next()));
    config_write(CONFIG_CONTROL, 128'd1);
    for (int round = 0; round < 10; round++) begin
      int profile = rng.below(4) == 0 ? PROFILE_FUZZ :
                    (rng.percent(50) ? PROFILE_SPOOF : PROFILE_STRESS);
      lanes(MODE_RANDOM, profile, rng.range(30, 95));
      for (int i = rng.range(3, 8); i > 0; i--)
        random_operation();
      wait_cycles(rng.range(100, 300));
      if (round == 5) begin
        lanes(MODE_FULL, profile);
        wait_cycles(rng.range(20, 60));
        main_reset(64 + rng.below(40));
        bound.delete();
        lanes(MODE_RANDOM, profile, 60);
        for (int i = 0; i < 4; i++)
          bind_source(rng.below(4), rng.below(2), rng.percent(40), 24'(rng.next()),
                      plain_source(rng.percent(40)), 6'(rng.next()));
        config_write(CONFIG_CONTROL, 128'd1);
      end
    end
    settle();
  endtask

  // --------------------------------------------------------------------------
  // Package values that the model shares with the design
  // --------------------------------------------------------------------------

  // The model takes these from the design's own package, where an error
  // would pass unseen, so each is compared with a literal.
  function automatic void check_constants();
    int offsets   [8]  = '{0, 4, 8, 12, 14, 18, 22, 26};
    int rotations [4]  = '{0, 11, 29, 46};
    int key_lsbs  [10] = '{KEY_SOURCE_LSB, KEY_DESTINATION_LSB, KEY_PROTOCOL_LSB,
                           KEY_SOURCE_PORT_LSB, KEY_DEST_PORT_LSB, KEY_VNI_LSB, KEY_PORT_LSB,
                           KEY_FAMILY_BIT, KEY_PORTS_VALID_BIT, KEY_CLASS_LSB};
    int key_spec  [10] = '{0, 128, 256, 264, 280, 296, 320, 326, 327, 328};
    bit [7:0] indexes [6] = '{CONFIG_CONTROL, CONFIG_ACTIONS, CONFIG_INFO, CONFIG_PREFIX4_BASE,
                             CONFIG_PREFIX6_VALUE, CONFIG_PREFIX6_CTRL};
    bit [7:0] index_spec [6] = '{8'h00, 8'h01, 8'h02, 8'h10, 8'h20, 8'h28};
    checks++;
    for (int select = 0; select < 8; select++)
      if (offset_bytes(3'(select)) != offsets[select])
        fail($sformatf("bench: offset select %0d gives %0d bytes", select,
                       offset_bytes(3'(select))));
    for (int way = 0; way < 4; way++)
      if (hash_rotation(way) != rotations[way])
        fail($sformatf("bench: way %0d rotates by %0d", way, hash_rotation(way)));
    foreach (key_lsbs[i])
      if (key_lsbs[i] != key_spec[i])
        fail($sformatf("bench: key field %0d at bit %0d", i, key_lsbs[i]));
    foreach (indexes[i])
      if (indexes[i] != index_spec[i])
        fail($sformatf("bench: configuration index 0x%02h", indexes[i]));
    if (LATENCY != 9 || ACTIONS_RESET != 38'h3F_FFFF_FFFC || REASON_VERSION != 9 ||
        REASON_SPOOF_PORT != 18 || OP_CONFIG_READ != 2'd3 || KEY_BITS != 336)
      fail("bench: latency, reset actions, reason or operation codes differ");
  endfunction

  // --------------------------------------------------------------------------
  // Dispatch
  // --------------------------------------------------------------------------

  task automatic run_test();
    $display("INFO test %s seed %0d clk %0.3f ns fixed-range revision %0d", test_name,
             seed_value, clk_period, FIXED_RANGE_REVISION);
    check_constants();

    // Power-up reset; INFO is read by an operation sent during the clearing
    if (test_name == "random")
      lanes(MODE_RANDOM, PROFILE_FUZZ, 60);
    while (in_reset)
      @(negedge clk);
    wait_cycles(rng.below(4));
    config_read(CONFIG_INFO);
    lanes(MODE_IDLE);
    settle();

    case (test_name)
      "workload":    test_workload();
      "headers":     test_headers();
      "prefixes":    test_prefixes();
      "maintenance": test_maintenance();
      "antispoof":   test_antispoof();
      "reset":       test_reset();
      "random":      test_random();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
  endtask
