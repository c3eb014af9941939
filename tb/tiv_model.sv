// ============================================================================
// tiv_model.sv : transaction-level reference model of the validator
// ============================================================================

package tiv_model_pkg;

  import tiv_pkg::*;

  // --------------------------------------------------------------------------
  // Types and sizes
  // --------------------------------------------------------------------------

  localparam int PREFIXES4 = 16;
  localparam int PREFIXES6 = 4;
  localparam int ENTRIES   = 256;

  typedef bit [WINDOW_BITS-1:0] window_t;
  typedef bit [META_BITS-1:0]   meta_t;
  typedef bit [KEY_BITS-1:0]    key_t;
  typedef bit [RECORD_BITS-1:0] record_t;
  typedef bit [WORD_BITS-1:0]   word_t;

  typedef struct {
    bit [1:0]  verdict;
    bit [4:0]  reason;
    key_t      key;
    bit [18:0] raised;
  } result_t;

  typedef enum int {UNMAPPED, READ_ONLY, READ_WRITE, WRITE_ONLY} access_t;

  // --------------------------------------------------------------------------
  // Header fields
  // --------------------------------------------------------------------------

  function automatic bit [7:0] window_byte(window_t window, int position);
    if (position >= WINDOW_BYTES) return 8'h00;
    return window[WINDOW_BITS - 1 - 8 * position -: 8];
  endfunction

  function automatic bit [31:0] prefix_mask4(bit [5:0] length);
    int bits = (length > 32) ? 32 : int'(length);
    return ~(32'hFFFF_FFFF >> bits);
  endfunction

  function automatic bit [127:0] prefix_mask6(bit [7:0] length);
    int bits = (length > 128) ? 128 : int'(length);
    bit [127:0] ones = '1;
    if (bits == 0) return '0;
    return ~(ones >> bits);
  endfunction

  // Ranges that revision 1 of the fixed table adds, on both sides
  localparam bit [31:0]  DOCUMENTATION4 [3] = '{32'hC000_0200, 32'hC633_6400, 32'hCB00_7100};
  localparam bit [127:0] DOCUMENTATION6     = {32'h2001_0DB8, 96'd0};

  function automatic bit fixed_martian4(bit [31:0] address, bit source);
    if (address[31:24] == 8'd0 || address[31:24] == 8'd127 || address[31:28] == 4'hF)
      return 1'b1;
    if (source && (address[31:16] == 16'hA9FE || address[31:28] == 4'hE))
      return 1'b1;
    if (FIXED_RANGE_REVISION >= 1)
      foreach (DOCUMENTATION4[i])
        if (((address ^ DOCUMENTATION4[i]) & prefix_mask4(6'd24)) == 0)
          return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit fixed_martian6(bit [127:0] address, bit source);
    if (address == 128'd0 || address == 128'd1 || address[127:32] == {80'd0, 16'hFFFF})
      return 1'b1;
    if (source && address[127:120] == 8'hFF)
      return 1'b1;
    if (FIXED_RANGE_REVISION >= 1 && ((address ^ DOCUMENTATION6) & prefix_mask6(8'd32)) == 0)
      return 1'b1;
    return 1'b0;
  endfunction

  // --------------------------------------------------------------------------
  // Anti-spoof hash and bindings
  // --------------------------------------------------------------------------

  function automatic bit [31:0] source_digest(bit family, bit [127:0] source);
    if (family)
      return source[127:96] ^ source[95:64] ^ source[63:32] ^ source[31:0];
    return source[31:0];
  endfunction

  function automatic bit [56:0] spoof_word(bit family, bit [23:0] vni, bit [127:0] source);
    return {family, vni, source_digest(family, source)};
  endfunction

  function automatic bit [7:0] hash_index(int way, bit [56:0] word);
    int        rotation = hash_rotation(way);
    bit [56:0] rotated;
    bit [7:0]  index = '0;
    for (int b = 0; b < HASH_BITS; b++)
      rotated[(b + rotation) % HASH_BITS] = word[b];
    for (int b = 0; b < HASH_BITS; b++)
      index[b % 8] ^= rotated[b];
    return index;
  endfunction

  function automatic bit [63:0] make_binding(bit valid, bit family, bit [5:0] port,
                                             bit [23:0] vni, bit [31:0] source);
    return {valid, family, port, vni, source};
  endfunction

  // --------------------------------------------------------------------------
  // IPv4 checksum
  // --------------------------------------------------------------------------

  function automatic bit [15:0] fold_sum(bit [31:0] sum);
    while (sum[31:16] != 0)
      sum = {16'd0, sum[15:0]} + {16'd0, sum[31:16]};
    return sum[15:0];
  endfunction

  // --------------------------------------------------------------------------
  // Pipe: configuration, ways and header evaluation
  // --------------------------------------------------------------------------

  class pipe_model;
    bit         enable;
    bit [37:0]  actions;
    bit [31:0]  prefix4_value  [PREFIXES4];
    bit [5:0]   prefix4_length [PREFIXES4];
    bit         prefix4_source [PREFIXES4];
    bit         prefix4_dest   [PREFIXES4];
    bit [127:0] prefix6_value  [PREFIXES6];
    bit [7:0]   prefix6_length [PREFIXES6];
    bit         prefix6_source [PREFIXES6];
    bit         prefix6_dest   [PREFIXES6];
    word_t      ways [WAYS][ENTRIES];

    function new();
      reset();
    endfunction

    function void reset();
      enable  = 1'b0;
      actions = ACTIONS_RESET;
      for (int i = 0; i < PREFIXES4; i++) begin
        prefix4_value[i]  = '0;
        prefix4_length[i] = '0;
        prefix4_source[i] = 1'b0;
        prefix4_dest[i]   = 1'b0;
      end
      for (int j = 0; j < PREFIXES6; j++) begin
        prefix6_value[j]  = '0;
        prefix6_length[j] = '0;
        prefix6_source[j] = 1'b0;
        prefix6_dest[j]   = 1'b0;
      end
      for (int w = 0; w < WAYS; w++)
        for (int i = 0; i < ENTRIES; i++)
          ways[w][i] = '0;
    endfunction

    // Configuration registers
    function word_t config_read(bit [7:0] index);
      word_t value = '0;
      if (index == CONFIG_CONTROL)
        value[0] = enable;
      else if (index == CONFIG_ACTIONS)
        value[37:0] = {actions[37:2], 2'b00};
      else if (index == CONFIG_INFO)
        value[23:0] = {8'(FIXED_RANGE_REVISION), 8'(PREFIXES6), 8'(PREFIXES4)};
      else if (index >= CONFIG_PREFIX4_BASE && index < CONFIG_PREFIX4_BASE + PREFIXES4) begin
        int i = index - CONFIG_PREFIX4_BASE;
        value[39:0] = {prefix4_dest[i], prefix4_source[i], prefix4_length[i], prefix4_value[i]};
      end
      else if (index >= CONFIG_PREFIX6_VALUE && index < CONFIG_PREFIX6_VALUE + PREFIXES6)
        value = prefix6_value[index - CONFIG_PREFIX6_VALUE];
      else if (index >= CONFIG_PREFIX6_CTRL && index < CONFIG_PREFIX6_CTRL + PREFIXES6) begin
        int j = index - CONFIG_PREFIX6_CTRL;
        value[9:0] = {prefix6_dest[j], prefix6_source[j], prefix6_length[j]};
      end
      return value;
    endfunction

    function void config_write(bit [7:0] index, word_t data);
      if (index == CONFIG_CONTROL)
        enable = data[0];
      else if (index == CONFIG_ACTIONS)
        actions = {data[37:2], 2'b00};
      else if (index >= CONFIG_PREFIX4_BASE && index < CONFIG_PREFIX4_BASE + PREFIXES4) begin
        int i = index - CONFIG_PREFIX4_BASE;
        prefix4_value[i]  = data[31:0];
        prefix4_length[i] = data[37:32];
        prefix4_source[i] = data[38];
        prefix4_dest[i]   = data[39];
      end
      else if (index >= CONFIG_PREFIX6_VALUE && index < CONFIG_PREFIX6_VALUE + PREFIXES6)
        prefix6_value[index - CONFIG_PREFIX6_VALUE] = data;
      else if (index >= CONFIG_PREFIX6_CTRL && index < CONFIG_PREFIX6_CTRL + PREFIXES6) begin
        int j = index - CONFIG_PREFIX6_CTRL;
        prefix6_length[j] = data[7:0];
        prefix6_source[j] = data[8];
        prefix6_dest[j]   = data[9];
      end
    endfunction

    // Maintenance operation in its slot; returns the response data
    function word_t operate(bit [1:0] op, bit [1:0] way, bit [7:0] index, word_t data);
      case (op)
        OP_BINDING_WRITE: begin
          ways[way][index] = data;
          return '0;
        end
        OP_BINDING_READ:
          return ways[way][index];
        OP_CONFIG_WRITE: begin
          config_write(index, data);
          return '0;
        end
        default:
          return config_read(index);
      endcase
    endfunction

    function bit martian4(bit [31:0] address, bit source);
      if (fixed_martian4(address, source))
        return 1'b1;
      for (int i = 0; i < PREFIXES4; i++)
        if ((source ? prefix4_source[i] : prefix4_dest[i]) &&
            ((address ^ prefix4_value[i]) & prefix_mask4(prefix4_length[i])) == 0)
          return 1'b1;
      return 1'b0;
    endfunction

    function bit martian6(bit [127:0] address, bit source);
      if (fixed_martian6(address, source))
        return 1'b1;
      for (int j = 0; j < PREFIXES6; j++)
        if ((source ? prefix6_source[j] : prefix6_dest[j]) &&
            ((address ^ prefix6_value[j]) & prefix_mask6(prefix6_length[j])) == 0)
          return 1'b1;
      return 1'b0;
    endfunction

    // Header to verdict, reason and key
    function result_t evaluate(window_t window, meta_t meta);
      result_t    result;
      int         offset        = offset_bytes(meta[2:0]);
      bit [1:0]   kind          = meta[4:3];
      bit [15:0]  length        = meta[20:5];
      bit [23:0]  vni           = meta[44:21];
      bit [5:0]   port          = meta[50:45];
      bit [7:0]   outer         = meta[58:51];
      bit [7:0]   h [64];
      bit [3:0]   version;
      bit [3:0]   ihl;
      bit         ipv6;
      int         header_length;
      bit [7:0]   protocol;
      bit [7:0]   ttl;
      bit [7:0]   traffic_class;
      bit [127:0] source;
      bit [127:0] dest;
      bit         ok;
      bit         ports_valid;
      bit         length_bad;
      bit         checksum_good;
      bit [18:0]  raised = '0;

      for (int i = 0; i < 64; i++)
        h[i] = window_byte(window, offset + i);

      version       = h[0][7:4];
      ihl           = h[0][3:0];
      ipv6          = (version == 4'd6);
      header_length = ipv6 ? 40 : 4 * int'(ihl);

      // Fields by family
      source = '0;
      dest   = '0;
      if (ipv6) begin
        traffic_class = {h[0][3:0], h[1][7:4]};
        protocol      = h[6];
        ttl           = h[7];
        for (int i = 0; i < 16; i++) begin
          source = {source[119:0], h[8 + i]};
          dest   = {dest[119:0], h[24 + i]};
        end
        length_bad = ({1'b0, h[4], h[5]} + 17'd40) != {1'b0, length};
      end
      else begin
        traffic_class = h[1];
        protocol      = h[9];
        ttl           = h[8];
        source[31:0]  = {h[12], h[13], h[14], h[15]};
        dest[31:0]    = {h[16], h[17], h[18], h[19]};
        length_bad    = ({h[2], h[3]} != length) || (int'({h[2], h[3]}) < header_length);
      end

      // Checksum over the header bytes in the window
      begin
        bit [31:0] sum = '0;
        for (int i = 0; i + 1 < header_length; i += 2)
          sum += {16'd0, h[i], h[i + 1]};
        checksum_good = (fold_sum(sum) == 16'hFFFF);
      end

      // Reasons
      for (int k = 0; k < 8; k++)
        raised[k + 1] = outer[k];
      raised[REASON_VERSION] = !(version == 4'd4 || version == 4'd6) ||
                               (kind == KIND_IPV4_IP && version != 4'd4) ||
                               (kind == KIND_IPV6_IP && version != 4'd6);
      ok = !raised[REASON_VERSION];
      raised[REASON_TRUNCATED] = ok && (offset + header_length > WINDOW_BYTES);
      raised[REASON_IHL_SHORT] = ok && !ipv6 && ihl < 4'd5;
      raised[REASON_LENGTH]    = ok && length_bad;
      raised[REASON_CHECKSUM]  = ok && !ipv6 && !raised[REASON_TRUNCATED] &&
                                 !raised[REASON_IHL_SHORT] && !checksum_good;
      raised[REASON_TTL]       = ok && ttl == 8'd0;
      if (ipv6) begin
        raised[REASON_MARTIAN_SRC] = ok && martian6(source, 1'b1);
        raised[REASON_MARTIAN_DST] = ok && martian6(dest, 1'b0);
      end
      else begin
        raised[REASON_MARTIAN_SRC] = ok && martian4(source[31:0], 1'b1);
        raised[REASON_MARTIAN_DST] = ok && martian4(dest[31:0], 1'b0);
      end

      // Anti-spoof lookup
      if (ok && enable) begin
        bit [56:0] word    = spoof_word(ipv6, vni, source);
        bit        matched = 1'b0;
        bit        port_ok = 1'b0;
        for (int w = 0; w < WAYS; w++) begin
          word_t entry = ways[w][hash_index(w, word)];
          for (int half = 0; half < 2; half++) begin
            bit [63:0] binding = entry[64 * half +: 64];
            if (binding[63] && binding[62] == word[56] && binding[55:32] == word[55:32] &&
                binding[31:0] == word[31:0]) begin
              matched = 1'b1;
              if (binding[61:56] == port)
                port_ok = 1'b1;
            end
          end
        end
        raised[REASON_SPOOF_UNKNOWN] = !matched;
        raised[REASON_SPOOF_PORT]    = matched && !port_ok;
      end

      // Key
      ports_valid = (protocol == 8'd6 || protocol == 8'd17 || protocol == 8'd132) &&
                    (ipv6 || ihl >= 4'd5) && (offset + header_length + 4 <= WINDOW_BYTES);
      result.key = '0;
      result.key[KEY_SOURCE_LSB +: 128]      = source;
      result.key[KEY_DESTINATION_LSB +: 128] = dest;
      result.key[KEY_PROTOCOL_LSB +: 8]      = protocol;
      if (ports_valid) begin
        result.key[KEY_SOURCE_PORT_LSB +: 16] = {h[header_length], h[header_length + 1]};
        result.key[KEY_DEST_PORT_LSB +: 16]   = {h[header_length + 2], h[header_length + 3]};
      end
      result.key[KEY_VNI_LSB +: 24]         = vni;
      result.key[KEY_PORT_LSB +: 6]         = port;
      result.key[KEY_FAMILY_BIT]            = ipv6;
      result.key[KEY_PORTS_VALID_BIT]       = ports_valid;
      result.key[KEY_CLASS_LSB +: 8]        = traffic_class;

      // Resolution
      result.raised  = raised;
      result.reason  = REASON_NONE;
      result.verdict = ACTION_IGNORE;
      for (int r = 1; r <= REASONS; r++)
        if (raised[r] && actions[2 * r +: 2] != ACTION_IGNORE) begin
          result.reason  = 5'(r);
          result.verdict = actions[2 * r +: 2];
          break;
        end
      return result;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Capture buffer state after the arbiter
  // --------------------------------------------------------------------------

  // One possible history of reads, stores and losses. The cycle of a software
  // read is only known to lie in a window, so the capture model keeps every
  // history that the outputs seen so far allow.
  class capture_track;
    int     entries [$];
    int     lost_read [REASONS + 1];
    int     lost_full [REASONS + 1];
    longint stored;
    longint reads;
    int     last_id;
    bit     last_hit;
    bit     popped;

    function new();
      entries.delete();
      for (int r = 0; r <= REASONS; r++) begin
        lost_read[r] = 0;
        lost_full[r] = 0;
      end
      stored   = 0;
      reads    = 0;
      last_id  = -1;
      last_hit = 1'b0;
      popped   = 1'b0;
    endfunction

    function capture_track copy();
      capture_track other = new();
      other.entries   = entries;
      other.lost_read = lost_read;
      other.lost_full = lost_full;
      other.stored    = stored;
      other.reads     = reads;
      other.last_id   = last_id;
      other.last_hit  = last_hit;
      other.popped    = popped;
      return other;
    endfunction

    function longint signature();
      longint value = 64'h1234_5678_9ABC_DEF1;
      value = value * 1099511628211 + entries.size();
      foreach (entries[i])
        value = value * 1099511628211 + entries[i];
      for (int r = 0; r <= REASONS; r++)
        value = value * 1099511628211 + lost_read[r] * 7 + lost_full[r];
      value = value * 1099511628211 + stored;
      value = value * 1099511628211 + reads;
      value = value * 1099511628211 + last_id;
      value = value * 1099511628211 + {last_hit, popped};
      return value;
    endfunction

    // One cycle: an optional software read, then the arbiter's winner
    function void step(bit read, int winner, bit [4:0] reason);
      if (read) begin
        if (winner >= 0)
          lost_read[reason]++;
        if (entries.size() > 0) begin
          last_id  = entries.pop_front();
          last_hit = 1'b1;
          reads++;
        end
        else
          last_hit = 1'b0;
        popped = 1'b1;
      end
      else if (winner >= 0) begin
        if (entries.size() == ENTRIES)
          lost_full[reason]++;
        else begin
          entries.push_back(winner);
          stored++;
        end
      end
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Capture unit: losses, rate limits, arbiter and buffer
  // --------------------------------------------------------------------------

  class capture_model;
    bit [18:0]    rate_enable;
    bit [15:0]    rate  [REASONS + 1];
    bit [15:0]    burst [REASONS + 1];
    longint       bucket [REASONS + 1];
    bit           bucket_known [REASONS + 1];
    longint       bucket_settles [REASONS + 1];
    longint       enable_settles [REASONS + 1];
    int           pointer;
    bit [31:0]    offered [4];
    int           lost_arbitration [REASONS + 1];
    int           lost_rate [REASONS + 1];
    int           lost_clearing [REASONS + 1];
    longint       clearing_first;
    longint       clearing_last;
    record_t      records [int];
    longint       record_cycle [int];
    int           next_id;
    capture_track tracks [$];
    bit           pop_pending;
    longint       pop_open;
    bit           previous_winner;
    bit           pop_branched;
    int           uncertain;
    string        notes [$];

    function new();
      reset(0);
    endfunction

    // A main reset whose first high cycle is reset_end
    function void reset(longint reset_end);
      capture_track track = new();
      rate_enable = '0;
      for (int r = 0; r <= REASONS; r++) begin
        rate[r]             = '0;
        burst[r]            = '0;
        bucket[r]           = 0;
        bucket_known[r]     = 1'b1;
        bucket_settles[r]   = 0;
        enable_settles[r]   = 0;
        lost_arbitration[r] = 0;
        lost_rate[r]        = 0;
        lost_clearing[r]    = 0;
      end
      pointer = 0;
      for (int p = 0; p < 4; p++)
        offered[p] = '0;
      clearing_first = reset_end + 4;
      clearing_last  = reset_end + 4 + CLEAR_CYCLES - 1;
      records.delete();
      record_cycle.delete();
      next_id = 0;
      tracks.delete();
      tracks.push_back(track);
      pop_pending     = 1'b0;
      pop_open        = 0;
      previous_winner = 1'b0;
      pop_branched    = 1'b0;
      uncertain       = 0;
    endfunction

    function bit clearing(longint cycle);
      return cycle >= clearing_first && cycle <= clearing_last;
    endfunction

    // RATE_r written; the write lands somewhere before the response cycle
    function void rate_write(int r, bit [31:0] value, longint response_cycle);
      longint old_cap = longint'(burst[r]) * 256;
      bit     was_full = bucket_known[r] && bucket[r] == old_cap;
      rate[r]  = value[15:0];
      burst[r] = value[31:16];
      if (rate[r] != 0) begin
        bucket_known[r]   = 1'b0;
        bucket_settles[r] = response_cycle + (longint'(burst[r]) * 256) / rate[r] + 4;
      end
      else if (was_full) begin
        bucket[r] = (old_cap < longint'(burst[r]) * 256) ? old_cap : longint'(burst[r]) * 256;
      end
      else
        bucket_known[r] = 1'b0;
    endfunction

    function void enable_write(bit [31:0] value, longint response_cycle);
      for (int r = 1; r <= REASONS; r++)
        if (value[r] != rate_enable[r])
          enable_settles[r] = response_cycle;
      rate_enable = {value[18:1], 1'b0};
    endfunction

    // Records of one header cycle, decided in their capture cycle
    function void decide(longint cycle, bit offer [4], record_t record [4],
                         bit [4:0] reason [4], longint header_cycle);
      bit     passed [4];
      int     winner    = -1;
      int     winner_id = -1;
      bit [4:0] winner_reason = '0;
      longint take [REASONS + 1];

      for (int r = 0; r <= REASONS; r++)
        take[r] = 0;
      for (int p = 0; p < 4; p++) begin
        passed[p] = 1'b0;
        if (offer[p])
          offered[p]++;
      end

      if (clearing(cycle)) begin
        for (int p = 0; p < 4; p++)
          if (offer[p])
            lost_clearing[reason[p]]++;
      end
      else begin
        for (int p = 0; p < 4; p++)
          if (offer[p]) begin
            int r = reason[p];
            if (cycle <= enable_settles[r] || (rate_enable[r] && !bucket_known[r]))
              uncertain++;
            passed[p] = !rate_enable[r] || bucket[r] >= 256;
            if (!passed[p])
              lost_rate[r]++;
          end
        for (int k = 0; k < 4; k++) begin
          int p = (pointer + k) % 4;
          if (passed[p]) begin
            if (winner < 0)
              winner = p;
            else
              lost_arbitration[reason[p]]++;
          end
        end
        if (winner >= 0) begin
          pointer       = (winner + 1) % 4;
          winner_reason = reason[winner];
          if (rate_enable[winner_reason])
            take[winner_reason] = 256;
          winner_id               = next_id++;
          records[winner_id]      = record[winner];
          record_cycle[winner_id] = header_cycle;
        end
      end

      // Buckets: take, gain, limit
      for (int r = 1; r <= REASONS; r++) begin
        longint limit = longint'(burst[r]) * 256;
        longint level = bucket[r] - take[r] + rate[r];
        bucket[r] = (level > limit) ? limit : level;
        if (!bucket_known[r] && cycle >= bucket_settles[r] && rate[r] != 0) begin
          bucket_known[r] = 1'b1;
          bucket[r]       = limit;
        end
      end

      step_tracks(cycle, winner_id, winner_reason);
    endfunction

    // A software read, requested in cycle open, lands in some later cycle
    function void pop_request(longint open);
      pop_pending  = 1'b1;
      pop_open     = open;
      pop_branched = 1'b0;
      foreach (tracks[i])
        tracks[i].popped = 1'b0;
    endfunction

    // An access ordered after the read has completed: the read has landed
    function void pop_close();
      capture_track kept [$];
      if (!pop_pending)
        return;
      foreach (tracks[i])
        if (tracks[i].popped)
          kept.push_back(tracks[i]);
      tracks = kept;
      pop_pending = 1'b0;
      foreach (tracks[i])
        tracks[i].popped = 1'b0;
    endfunction

    // A read answered RETRY was never performed
    function void pop_cancel();
      capture_track kept [$];
      foreach (tracks[i])
        if (!tracks[i].popped)
          kept.push_back(tracks[i]);
      tracks      = kept;
      pop_pending = 1'b0;
    endfunction

    // A read in a cycle without a record, after a cycle without one, ends
    // in the same state as a read one cycle earlier, so it is not branched
    function void step_tracks(longint cycle, int winner_id, bit [4:0] reason);
      capture_track next [$];
      bit           seen [longint];
      bit           branch = pop_pending && cycle >= pop_open &&
                             (!pop_branched || winner_id >= 0 || previous_winner);
      previous_winner = winner_id >= 0;
      pop_branched   |= branch;
      foreach (tracks[i]) begin
        if (branch && !tracks[i].popped) begin
          capture_track other = tracks[i].copy();
          other.step(1'b1, winner_id, reason);
          next.push_back(other);
        end
        tracks[i].step(1'b0, winner_id, reason);
        next.push_back(tracks[i]);
      end
      if (branch) begin
        tracks.delete();
        foreach (next[i]) begin
          longint key = next[i].signature();
          if (!seen.exists(key)) begin
            seen[key] = 1'b1;
            tracks.push_back(next[i]);
          end
        end
      end
      else
        tracks = next;
    endfunction

    // Register values of one track
    function bit [31:0] track_register(capture_track track, bit [15:0] address,
                                       longint cycle, longint timestamp_offset,
                                       output bit known);
      bit [31:0] value = '0;
      known = 1'b1;
      if (address == ADDR_CAP_STATUS)
        value = {14'd0, track.last_hit, clearing(cycle), 7'd0, 9'(track.entries.size())};
      else if (address == ADDR_CAP_WRPTR)
        value = {24'd0, 8'(track.stored)};
      else if (address == ADDR_CAP_RDPTR)
        value = {24'd0, 8'(track.reads)};
      else if (address == ADDR_CAP_STORED)
        value = 32'(track.stored);
      else if (address >= ADDR_CAP_RECORD && address < ADDR_CAP_RECORD + 12) begin
        if (track.last_id < 0)
          value = '0;
        else
          value = record_word(track.last_id, address - ADDR_CAP_RECORD, timestamp_offset);
      end
      else if (address >= ADDR_LOSS && address < ADDR_LOSS + 8 * (REASONS + 1)) begin
        int r = (address - ADDR_LOSS) / 8;
        int c = (address - ADDR_LOSS) % 8;
        case (c)
          LOSS_ARBITRATION: value = {8'd0, 24'(lost_arbitration[r])};
          LOSS_RATE:        value = {8'd0, 24'(lost_rate[r])};
          LOSS_READ:        value = {8'd0, 24'(track.lost_read[r])};
          LOSS_FULL:        value = {8'd0, 24'(track.lost_full[r])};
          default:          value = {8'd0, 24'(lost_clearing[r])};
        endcase
      end
      else if (address >= ADDR_CAP_OFFERED && address < ADDR_CAP_OFFERED + 4)
        value = offered[address - ADDR_CAP_OFFERED];
      return value;
    endfunction

    function record_t full_record(int id, longint timestamp_offset);
      record_t value = records[id];
      value[RECORD_TIMESTAMP_LSB +: 23] = 23'(record_cycle[id] + timestamp_offset);
      return value;
    endfunction

    function bit [31:0] record_word(int id, int word, longint timestamp_offset);
      record_t value = full_record(id, timestamp_offset);
      return value[32 * word +: 32];
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  function automatic access_t register_access(bit [15:0] address);
    if (address == ADDR_ID)                                          return READ_ONLY;
    if (address == ADDR_SCRATCH)                                     return READ_WRITE;
    if (address == ADDR_BE_CMD || address == ADDR_BE_STATUS)         return READ_WRITE;
    if (address >= ADDR_BE_WDATA && address < ADDR_BE_WDATA + 4)     return READ_WRITE;
    if (address >= ADDR_BE_RDATA && address < ADDR_BE_RDATA + 4)     return READ_ONLY;
    if (address == ADDR_CAP_STATUS)                                  return READ_ONLY;
    if (address == ADDR_CAP_POP)                                     return WRITE_ONLY;
    if (address == ADDR_CAP_WRPTR || address == ADDR_CAP_RDPTR)      return READ_ONLY;
    if (address >= ADDR_CAP_RECORD && address < ADDR_CAP_RECORD + 12) return READ_ONLY;
    if (address == ADDR_CAP_STORED)                                  return READ_ONLY;
    if (address >= ADDR_CAP_OFFERED && address < ADDR_CAP_OFFERED + 4) return READ_ONLY;
    if (address >= ADDR_RATE_ENABLE && address <= ADDR_RATE_ENABLE + REASONS)
      return READ_WRITE;
    if (address >= ADDR_LOSS + 8 && address < ADDR_LOSS + 8 * (REASONS + 1) &&
        (address - ADDR_LOSS) % 8 < LOSS_CAUSES)
      return READ_ONLY;
    return UNMAPPED;
  endfunction

  // Fields that a read compares; other bits are not specified
  function automatic bit [31:0] register_mask(bit [15:0] address);
    if (address == ADDR_BE_CMD)                                  return 32'h8000_FFFF;
    if (address == ADDR_BE_STATUS)                               return 32'h0000_0003;
    if (address == ADDR_CAP_STATUS)                              return 32'h0003_01FF;
    if (address == ADDR_CAP_WRPTR || address == ADDR_CAP_RDPTR)  return 32'h0000_00FF;
    if (address == ADDR_RATE_ENABLE)                             return 32'h0007_FFFE;
    if (address >= ADDR_LOSS && address < ADDR_LOSS + 8 * (REASONS + 1))
      return 32'h00FF_FFFF;
    return 32'hFFFF_FFFF;
  endfunction

  // Registers of the ring node's side, the binding engine and the rate limits
  class register_model;
    bit [31:0] scratch;
    bit [1:0]  command_op;
    bit [3:0]  command_mask;
    bit [1:0]  command_way;
    bit [7:0]  command_index;
    bit        overrun;
    bit [31:0] wdata [4];
    bit [31:0] rdata [4];
    bit [31:0] rate_words [REASONS + 1];
    bit [31:0] rate_enable;

    function new();
      reset();
    endfunction

    function void reset();
      scratch       = '0;
      command_op    = '0;
      command_mask  = '0;
      command_way   = '0;
      command_index = '0;
      overrun       = 1'b0;
      rate_enable   = '0;
      for (int i = 0; i < 4; i++) begin
        wdata[i] = '0;
        rdata[i] = '0;
      end
      for (int r = 0; r <= REASONS; r++)
        rate_words[r] = '0;
    endfunction

    function bit [31:0] command_word(bit busy);
      return {busy, 15'd0, command_index, command_way, command_mask, command_op};
    endfunction

    function word_t write_data();
      return {wdata[3], wdata[2], wdata[1], wdata[0]};
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Ring node flit rules
  // --------------------------------------------------------------------------

  function automatic bit [63:0] make_flit(bit [3:0] hop, bit [1:0] kind, bit [1:0] status,
                                          bit [7:0] tag, bit [15:0] address, bit [31:0] data);
    return {hop, kind, status, tag, address, data};
  endfunction

  function automatic bit flit_is_local_request(bit [63:0] flit);
    return flit[63:60] == 4'd0 && (flit[59:58] == FLIT_READ || flit[59:58] == FLIT_WRITE);
  endfunction

  // The flit that leaves one cycle after flit arrives, when it is not taken
  function automatic bit [63:0] forwarded_flit(bit [63:0] flit);
    if (flit[59:58] == FLIT_READ || flit[59:58] == FLIT_WRITE)
      return {flit[63:60] - 4'd1, flit[59:0]};
    return flit;
  endfunction

  function automatic bit [63:0] response_flit(bit [63:0] request, bit [1:0] status,
                                              bit [31:0] data);
    return make_flit(4'd0, FLIT_RESPONSE, status, request[55:48], request[47:32], data);
  endfunction

endpackage
