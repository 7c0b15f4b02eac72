// Transaction-level reference model of ptc_top, used as the testbench scoreboard
package ptc_model_pkg;

  // outcome codes
  localparam bit [2:0] TRANSLATED  = 3'd0;
  localparam bit [2:0] PASS        = 3'd1;
  localparam bit [2:0] UNBOUND     = 3'd2;
  localparam bit [2:0] BLOCKED     = 3'd3;
  localparam bit [2:0] NOT_PRESENT = 3'd4;
  localparam bit [2:0] PERMISSION  = 3'd5;
  localparam bit [2:0] READ_ERROR  = 3'd6;

  // invalidation scopes
  localparam bit [1:0] SCOPE_ALL  = 2'd0;
  localparam bit [1:0] SCOPE_HOST = 2'd1;
  localparam bit [1:0] SCOPE_KEY  = 2'd2;

  // binding modes
  localparam bit [1:0] MODE_TRANSLATE = 2'd0;
  localparam bit [1:0] MODE_PASS      = 2'd1;
  localparam bit [1:0] MODE_BLOCK     = 2'd2;

  // cycles from the edge that loads the west port register to the edge that
  // loads the east port register
  localparam int HIT_LATENCY = 9;

  // A fill lands a few cycles after its leaf response, once the partition gets a gap.
  // Headers are counted as plain hits only when the response is at least this old.
  localparam int FILL_SETTLE = 64;

  // A directory entry is written into its cache some time after the response
  // arrives; the specification gives no bound, so this margin is generous.
  localparam int DIR_FILL_SETTLE = 64;

  // Level-1 reads take their generation when the walker issues them, which can be
  // this long before they appear on walk_req under backpressure.
  localparam int DIR_QUEUE_SLACK = 64;

  // A miss-status entry retires once its last parked header has left and its fill
  // gap has passed edge 6. The fill gap is asked for when the walk ends, before the
  // first replay, and needs no egress credit. Gaps go ahead of headers, one a cycle,
  // round-robin over at most 14 requesters (three kinds in each of four partitions,
  // binding and invalidation), so the fill passes edge 6 within about 20 cycles of
  // the release. We count an entry busy for three times that after its last header
  // leaves the east port, which is itself after the release.
  localparam int RETIRE_MARGIN = 64;

  // The invalidation is registered before the west port sees it, so a header
  // accepted this many edges after it may still use the old translation. Clears
  // are kept at the first edge whose headers must use the new tables.
  localparam int INVALIDATION_REACH = 1;

  localparam int REMAP_WAYS = 4;
  localparam int DIR_WAYS = 2;

  typedef bit [63:0] word_list_t[$];
  typedef bit [31:0] binding_list_t[$];
  typedef bit [24:0] base_list_t[$];

  // key fields, key = {PASID, RID}
  function automatic bit [7:0] key_bus(bit [35:0] key);
    return key[15:8];
  endfunction

  function automatic bit [7:0] key_set(bit [35:0] key);
    return key[23:16] ^ key[7:0] ^ key[15:8];
  endfunction

  function automatic bit [43:0] dir_address(bit [24:0] dir_base, bit [35:0] key);
    return {dir_base, key[7:0], key[35:28], 3'b000};
  endfunction

  function automatic bit [43:0] leaf_address(bit [28:0] leaf_base, bit [35:0] key);
    return {leaf_base, key[27:16], 3'b000};
  endfunction

  function automatic bit [7:0] dir_cache_index(bit [43:0] address);
    return address[10:3] ^ address[18:11];
  endfunction

  function automatic bit [42:0] word_index(bit [1:0] host, bit [43:0] address);
    return {host, address[43:3]};
  endfunction

  // Words that no table holds read as a fixed pattern with the present bit clear.
  function automatic bit [63:0] background_word(bit [42:0] index);
    bit [63:0] mix;
    mix = {21'd0, index} * 64'h9E37_79B9_7F4A_7C15;
    mix = mix ^ (mix >> 29);
    mix = mix * 64'hBF58_476D_1CE4_E5B9;
    mix = mix ^ (mix >> 32);
    return {mix[63:1], 1'b0};
  endfunction

  function automatic string status_name(bit [2:0] status);
    case (status)
      TRANSLATED:  return "TRANSLATED";
      PASS:        return "PASS";
      UNBOUND:     return "UNBOUND";
      BLOCKED:     return "BLOCKED";
      NOT_PRESENT: return "NOT_PRESENT";
      PERMISSION:  return "PERMISSION";
      READ_ERROR:  return "READ_ERROR";
      default:     return "CODE7";
    endcase
  endfunction

  function automatic longint later(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  // Times of events, in edge order
  class time_list;
    longint times[$];

    function void add(longint t);
      times.push_back(t);
    endfunction

    function longint last_before(longint t);
      for (int i = times.size() - 1; i >= 0; i--)
        if (times[i] < t)
          return times[i];
      return -1;
    endfunction

    function longint last_upto(longint t);
      for (int i = times.size() - 1; i >= 0; i--)
        if (times[i] <= t)
          return times[i];
      return -1;
    endfunction

    function longint first_from(longint t);
      longint first = -1;
      for (int i = times.size() - 1; i >= 0; i--) begin
        if (times[i] < t)
          break;
        first = times[i];
      end
      return first;
    endfunction

    function bit any_between(longint first, longint last);
      for (int i = times.size() - 1; i >= 0; i--) begin
        if (times[i] < first)
          return 0;
        if (times[i] <= last)
          return 1;
      end
      return 0;
    endfunction
  endclass

  // Every value one 8-byte word of host memory has held
  class word_history;
    longint times[$];
    bit [63:0] values[$];

    function new(bit [63:0] start_value);
      times.push_back(-1);
      values.push_back(start_value);
    endfunction

    function void write(longint t, bit [63:0] value);
      times.push_back(t);
      values.push_back(value);
    endfunction

    function bit [63:0] at(longint t);
      for (int i = times.size() - 1; i > 0; i--)
        if (times[i] <= t)
          return values[i];
      return values[0];
    endfunction

    // the value held at first, then every value written up to last
    function word_list_t between(longint first, longint last);
      word_list_t held;
      int start = 0;
      for (int i = times.size() - 1; i > 0; i--)
        if (times[i] <= first) begin
          start = i;
          break;
        end
      held.push_back(values[start]);
      for (int i = start + 1; i < times.size(); i++)
        if (times[i] <= last)
          held.push_back(values[i]);
      return held;
    endfunction
  endclass

  class binding_write;
    longint start;
    longint done;
    bit [31:0] value;
    bit finished;
  endclass

  // Binding of one bus: completed writes in order, and writes in progress
  class binding_history;
    binding_write writes[$];
    binding_write open[$];
    longint last_reset;

    function new();
      last_reset = -1;
    endfunction

    // value in force for a header accepted at t
    function bit [31:0] settled(longint t, bit inclusive);
      for (int i = writes.size() - 1; i >= 0; i--)
        if (writes[i].done < t || (inclusive && writes[i].done == t))
          return writes[i].value;
      return 32'd0;
    endfunction

    function bit written_since_reset(longint t);
      for (int i = writes.size() - 1; i >= 0; i--)
        if (writes[i].done <= t)
          return writes[i].finished && writes[i].done > last_reset;
      return 0;
    endfunction

    // Headers accepted while a write is in progress may use either binding.
    function binding_list_t allowed(longint t);
      binding_list_t values;
      values.push_back(settled(t, 0));
      foreach (writes[i])
        if (writes[i].finished && writes[i].start - 1 <= t && t <= writes[i].done)
          add_unique(values, writes[i].value);
      foreach (open[i])
        if (open[i].start - 1 <= t)
          add_unique(values, open[i].value);
      return values;
    endfunction

    // every value in force at some point between first and last
    function binding_list_t held(longint first, longint last);
      binding_list_t values;
      values.push_back(settled(first, 0));
      foreach (writes[i])
        if (writes[i].done >= first && writes[i].start - 1 <= last)
          add_unique(values, writes[i].value);
      foreach (open[i])
        if (open[i].start - 1 <= last)
          add_unique(values, open[i].value);
      return values;
    endfunction

    function bit in_force(bit [31:0] value, longint first, longint last);
      binding_list_t values = held(first, last);
      foreach (values[i])
        if (values[i] == value)
          return 1;
      return 0;
    endfunction

    static function void add_unique(ref binding_list_t values, input bit [31:0] value);
      foreach (values[i])
        if (values[i] == value)
          return;
      values.push_back(value);
    endfunction
  endclass

  class invalidation;
    longint accepted;
    longint rise;
    bit risen;
    bit taken;
    longint taken_at;
    bit [1:0] scope;
    bit [1:0] host;
    bit [35:0] key;

    function bit covers(bit [1:0] target_host, bit [35:0] target_key);
      case (scope)
        SCOPE_HOST: return host == target_host;
        SCOPE_KEY:  return host == target_host && key == target_key;
        default:    return 1;
      endcase
    endfunction
  endclass

  class request;
    longint serial;
    bit [127:0] header;
    longint accepted;
    longint leaf_from[4];
    longint dir_from[4];
    bit plain_hit;
    bit fixed_latency;
    bit may_wait;
    bit may_hold;
    bit port_known;
    bit port_low_after;
    request ahead;
    request behind;
    int diverted;
    longint reload;
    binding_list_t late_bindings;
    bit [3:0] port_hosts;
    bit [1:0] hit_host;
    bit [3:0] entry_hosts;
    bit [3:0] wait_hosts;
  endclass

  // miss-status entries of one key in one partition, as seen from outside
  class entry_view;
    int headers;
    longint since;
    longint last_exit;
  endclass

  // What may occupy the entries and the wait list of one partition. Every header
  // that may sit in the wait list is counted under its key.
  class host_view;
    entry_view entries[bit [35:0]];
    int waiting;
    int wait_keys[bit [35:0]];
    longint overflows;

    function new();
      clear();
      overflows = 0;
    endfunction

    function void clear();
      entries.delete();
      waiting = 0;
      wait_keys.delete();
    endfunction
  endclass

  class key_state;
    longint order[$];
    bit window_open[4];
    longint window_inv[4];
    longint window_start[4];
    longint window_dir[4];
    longint early_clear[4];
    bit has_last;
    longint last_exit;
    bit [2:0] last_status;
    bit [1:0] last_host;
  endclass

  // walks of one key in one host
  class leaf_state;
    int outstanding;
    longint last_issue;
    longint walk_from;
    bit cached;
    longint cached_issue;
    longint cached_from;
    longint cached_time;
    longint last_present;
    bit [35:0] key;
  endclass

  class dir_state;
    bit cached;
    longint cached_issue;
    longint cached_time;
    longint last_present;
  endclass

  class key_list;
    bit [35:0] items[$];

    function void add(bit [35:0] item);
      foreach (items[i])
        if (items[i] == item)
          return;
      items.push_back(item);
    endfunction
  endclass

  class word_list;
    bit [42:0] items[$];

    function void add(bit [42:0] item);
      foreach (items[i])
        if (items[i] == item)
          return;
      items.push_back(item);
    endfunction
  endclass

  class walk_read;
    bit [1:0] host;
    bit [43:0] address;
    longint issued;
    longint walk_from;
    bit is_leaf;
    bit [35:0] key;
  endclass

  class counter_state;
    bit [31:0] hit_base;
    bit [31:0] walk_base;
    longint walks;
    longint translated;
    longint plain_translated;
  endclass

  class ptc_model;
    // configuration from PARAMS
    int miss_entries;
    int park_slots;

    // failure reporting
    int failures;
    int max_failures;
    longint now;
    bit trace;

    // host memories and what was read
    word_history memory[bit [42:0]];
    time_list read_errors[bit [42:0]];
    bit [35:0] leaf_owner[bit [42:0]];
    bit dir_known[bit [42:0]];

    // bindings
    binding_history bindings[256];

    // invalidations and resets
    invalidation invalidations[$];
    time_list host_clears[4];
    time_list key_clears[bit [37:0]];
    time_list any_clears;
    longint reset_fall;
    bit in_reset;

    // requests
    request pending[longint];
    key_state keys[bit [35:0]];

    // walks
    walk_read reads[int];
    int reads_per_host[4];
    leaf_state leaves[bit [37:0]];
    dir_state dirs[bit [42:0]];
    time_list dir_fills[bit [7:0]];
    key_list set_keys[bit [9:0]];
    word_list dir_set_words[bit [7:0]];

    // entries and wait lists of the partitions
    host_view hosts[4];

    // west port: the last header accepted, the edges that raised
    // dev_req_ready, and headers whose port state two edges on is not known yet
    request last_request;
    bit port_ready_seen;
    time_list port_opens;
    request port_watch[$];

    // statistics for the testbench
    counter_state counters[4];
    longint waiting_hits;
    int waiting_hit_latency_max;
    longint plain_hits;
    int plain_hit_latency_max;
    longint outputs;
    longint last_output;
    longint diverted_seen;
    longint queue_ends_seen;
    int status_count[8];

    function new();
      miss_entries = 16;
      park_slots = 32;
      failures = 0;
      max_failures = 20;
      trace = 0;
      now = 0;
      reset_fall = -1;
      in_reset = 0;
      any_clears = new();
      port_opens = new();
      last_request = null;
      port_ready_seen = 0;
      for (int b = 0; b < 256; b++)
        bindings[b] = new();
      for (int h = 0; h < 4; h++) begin
        host_clears[h] = new();
        counters[h] = new();
        hosts[h] = new();
        reads_per_host[h] = 0;
      end
      waiting_hits = 0;
      waiting_hit_latency_max = 0;
      plain_hits = 0;
      plain_hit_latency_max = 0;
      outputs = 0;
      last_output = 0;
      diverted_seen = 0;
      queue_ends_seen = 0;
      foreach (status_count[i])
        status_count[i] = 0;
    endfunction

    function void fail(string message);
      failures++;
      $display("BENCH FAIL edge %0d: %s", now, message);
      if (failures >= max_failures) begin
        $display("BENCH FAIL: stopping after %0d failures", failures);
        $finish;
      end
    endfunction

    // ------------------------------------------------------------------
    // host memory

    function word_history history_of(bit [1:0] host, bit [43:0] address);
      bit [42:0] index = word_index(host, address);
      if (!memory.exists(index))
        memory[index] = new(background_word(index));
      return memory[index];
    endfunction

    function void write_word(bit [1:0] host, bit [43:0] address, bit [63:0] value, longint t);
      word_history history = history_of(host, address);
      history.write(t, value);
    endfunction

    function bit [63:0] read_word(bit [1:0] host, bit [43:0] address, longint t);
      bit [42:0] index = word_index(host, address);
      if (!memory.exists(index))
        return background_word(index);
      return memory[index].at(t);
    endfunction

    function word_list_t words_between(bit [1:0] host, bit [43:0] address, longint first, longint last);
      word_history history = history_of(host, address);
      return history.between(first, last);
    endfunction

    // the 16 aligned bytes holding an entry, lower address in the low half
    function bit [127:0] read_block(bit [1:0] host, bit [43:0] address, longint t);
      bit [43:0] low = {address[43:4], 4'h0};
      bit [43:0] high = {address[43:4], 4'h8};
      return {read_word(host, high, t), read_word(host, low, t)};
    endfunction

    function void note_leaf(bit [1:0] host, bit [43:0] address, bit [35:0] key);
      leaf_owner[word_index(host, address)] = key;
    endfunction

    function void note_dir(bit [1:0] host, bit [43:0] address);
      dir_known[word_index(host, address)] = 1;
    endfunction

    function bit errors_between(bit [1:0] host, bit [43:0] address, longint first, longint last);
      bit [42:0] index = word_index(host, address);
      if (!read_errors.exists(index))
        return 0;
      return read_errors[index].any_between(first, last);
    endfunction

    // ------------------------------------------------------------------
    // bindings

    function binding_write binding_start(bit [7:0] bus, bit [31:0] value, longint t);
      binding_write write = new();
      write.start = t;
      write.done = -1;
      write.value = value & ~32'h0000_0060;
      write.finished = 0;
      bindings[bus].open.push_back(write);
      binding_reaches_held(bus, write.value, t);
      return write;
    endfunction

    function void binding_end(bit [7:0] bus, binding_write write, bit ok, longint t);
      foreach (bindings[bus].open[i])
        if (bindings[bus].open[i] == write) begin
          bindings[bus].open.delete(i);
          break;
        end
      if (ok) begin
        write.done = t;
        write.finished = 1;
        bindings[bus].writes.push_back(write);
      end
    endfunction

    // expected read data of BINDING[bus], or a mask of the bits that are defined
    function void binding_read(bit [7:0] bus, longint t, output bit [31:0] value, output bit [31:0] mask);
      bit [31:0] word = bindings[bus].settled(t, 1);
      if (bindings[bus].written_since_reset(t)) begin
        value = {word[31:7], 2'b00, word[4:0]};
        mask = 32'hFFFF_FFFF;
      end else begin
        value = 32'd0;
        mask = 32'h0000_0061;
      end
    endfunction

    // ------------------------------------------------------------------
    // invalidations and reset

    function longint covering_clear_before(bit [1:0] host, bit [35:0] key, longint t);
      longint last = host_clears[host].last_before(t);
      bit [37:0] index = {host, key};
      if (key_clears.exists(index))
        last = later(last, key_clears[index].last_before(t));
      return last;
    endfunction

    function longint covering_clear_upto(bit [1:0] host, bit [35:0] key, longint t);
      longint last = host_clears[host].last_upto(t);
      bit [37:0] index = {host, key};
      if (key_clears.exists(index))
        last = later(last, key_clears[index].last_upto(t));
      return last;
    endfunction

    function invalidation open_invalidation();
      foreach (invalidations[i])
        if (!invalidations[i].taken)
          return invalidations[i];
      return null;
    endfunction

    function void invalidation_accepted(bit [1:0] scope, bit [1:0] host, bit [35:0] key, longint t);
      invalidation entry = new();
      if (open_invalidation() != null)
        fail("an invalidation was accepted while another was not complete");
      entry.accepted = t;
      entry.scope = (scope == 2'd3) ? SCOPE_ALL : scope;
      entry.host = host;
      entry.key = key;
      entry.risen = 0;
      entry.taken = 0;
      entry.taken_at = -1;
      invalidations.push_back(entry);
      any_clears.add(t + INVALIDATION_REACH);
      waiting_across(entry, t + INVALIDATION_REACH);
      if (trace)
        $display("trace %0d: invalidation scope %0d host %0d key %h", t, entry.scope, host, key);
      if (entry.scope == SCOPE_KEY) begin
        bit [37:0] index = {host, key};
        if (!key_clears.exists(index))
          key_clears[index] = new();
        key_clears[index].add(t + INVALIDATION_REACH);
      end else begin
        for (int h = 0; h < 4; h++)
          if (entry.scope == SCOPE_ALL || h == host)
            host_clears[h].add(t + INVALIDATION_REACH);
      end
    endfunction

    // A header that may wait for an entry is looked up again after the clear, so it
    // can miss and fault although it hit at first, and the walk that it starts
    // serves it alone and is not cached. A header still held at the west port
    // for a park slot enters the stream behind the clear in the same way.
    function void waiting_across(invalidation inv, longint t);
      foreach (pending[serial]) begin
        request entry = pending[serial];
        bit [35:0] key = entry.header[35:0];
        bit at_port = reload_latest(entry, inv.accepted) >= inv.accepted && may_divert(entry);
        for (int h = 0; h < 4; h++)
          if ((entry.wait_hosts[h] || (at_port && entry.port_hosts[h])) && inv.covers(h[1:0], key)) begin
            keys[key].early_clear[h] = t;
            if (entry.plain_hit && entry.hit_host == h[1:0]) begin
              entry.plain_hit = 0;
              entry.fixed_latency = 0;
              if (trace)
                $display("trace %0d: serial %0d may wait across the invalidation and is no longer a plain hit", t, serial);
            end
          end
      end
    endfunction

    // A header used a translation that the invalidation revokes if it was
    // accepted within its reach, in translate mode, and every host that it may
    // have gone to is covered and had it looked up before the clear. Across a
    // binding write the host is not known, and a header in the wait list may be
    // looked up again after the clear. A header held at the west port for a
    // park slot until the invalidation was accepted may enter the stream behind
    // it.
    function bit used_old_translation(request entry, invalidation inv);
      bit [35:0] key = entry.header[35:0];
      bit used = 0;
      if (entry.accepted > inv.accepted + INVALIDATION_REACH)
        return 0;
      if (may_divert(entry) && reload_latest(entry, now) >= inv.accepted)
        return 0;
      for (int h = 0; h < 4; h++) begin
        if (!(entry.plain_hit && entry.hit_host == h[1:0]) && !entry.entry_hosts[h])
          continue;
        if (!inv.covers(h[1:0], key) || entry.wait_hosts[h])
          return 0;
        used = 1;
      end
      return used;
    endfunction

    // Every walk in progress when the invalidation was accepted must have
    // returned, and every header that may have used the old translation must
    // have been loaded into the east port register. register_serial names the
    // header that the register holds on this edge, or is -1.
    function void invalidation_rise(longint t, longint register_serial);
      invalidation entry = open_invalidation();
      request first;
      int behind = 0;
      if (entry == null) begin
        fail("inv_cpl_valid rose with no invalidation outstanding");
        return;
      end
      entry.risen = 1;
      entry.rise = t;
      foreach (pending[serial])
        if (serial != register_serial && used_old_translation(pending[serial], entry)) begin
          if (behind == 0)
            first = pending[serial];
          behind++;
        end
      if (behind > 0)
        fail($sformatf("inv_cpl_valid rose %0d edges after the invalidation (scope %0d, host %0d) was accepted while %0d headers that may have used the old translation had not reached the east port register, the first serial %0d of key %h accepted at edge %0d",
                       t - entry.accepted, entry.scope, entry.host, behind, first.serial, first.header[35:0],
                       first.accepted));
      foreach (reads[id]) begin
        walk_read read = reads[id];
        if (read.issued >= entry.accepted)
          continue;
        // every invalidation empties the directory-entry cache, so it waits for
        // every level-1 read that was out before it, of any host and key
        if (!read.is_leaf) begin
          fail($sformatf("invalidation (scope %0d) completed while a level-1 read of host %0d (address %h) issued at edge %0d before it was outstanding",
                         entry.scope, read.host, read.address, read.issued));
        end else if (entry.scope == SCOPE_KEY) begin
          if (read.host == entry.host && read.key == entry.key)
            fail($sformatf("invalidation completed while a leaf read of its key (host %0d, address %h) issued at edge %0d was outstanding",
                           read.host, read.address, read.issued));
        end else if (entry.scope == SCOPE_ALL || read.host == entry.host) begin
          fail($sformatf("invalidation (scope %0d) completed while a walk read of host %0d (address %h) issued at edge %0d before it was outstanding",
                         entry.scope, read.host, read.address, read.issued));
        end
      end
    endfunction

    function void invalidation_taken(longint t);
      invalidation entry = open_invalidation();
      if (entry == null)
        return;
      entry.taken = 1;
      entry.taken_at = t;
    endfunction

    function bit invalidation_busy();
      return open_invalidation() != null;
    endfunction

    function void reset_asserted(longint t);
      in_reset = 1;
      reset_fall = t;
    endfunction

    // Headers, walks and invalidations inside the instance are lost.
    function void reset_released(longint t);
      longint serials[$];
      in_reset = 0;
      foreach (pending[serial])
        serials.push_back(serial);
      foreach (serials[i])
        pending.delete(serials[i]);
      last_request = null;
      port_watch.delete();
      foreach (keys[key]) begin
        keys[key].order.delete();
        keys[key].has_last = 0;
      end
      reads.delete();
      for (int h = 0; h < 4; h++) begin
        reads_per_host[h] = 0;
        hosts[h].clear();
        host_clears[h].add(t);
        counters[h].hit_base = 0;
        counters[h].walk_base = 0;
        counters[h].walks = 0;
        counters[h].translated = 0;
        counters[h].plain_translated = 0;
      end
      foreach (leaves[index])
        leaves[index].outstanding = 0;
      any_clears.add(t);
      foreach (invalidations[i])
        if (!invalidations[i].taken) begin
          invalidations[i].taken = 1;
          invalidations[i].taken_at = t;
        end
      for (int b = 0; b < 256; b++) begin
        binding_write clear = new();
        clear.start = t;
        clear.done = t;
        clear.value = 32'd0;
        clear.finished = 1;
        bindings[b].open.delete();
        bindings[b].writes.push_back(clear);
        bindings[b].last_reset = t;
      end
    endfunction

    // ------------------------------------------------------------------
    // cache occupancy, as far as it can be known from outside

    function leaf_state leaf(bit [1:0] host, bit [35:0] key);
      bit [37:0] index = {host, key};
      if (!leaves.exists(index)) begin
        leaves[index] = new();
        leaves[index].outstanding = 0;
        leaves[index].last_issue = -1;
        leaves[index].walk_from = -1;
        leaves[index].cached = 0;
        leaves[index].cached_issue = -1;
        leaves[index].cached_from = -1;
        leaves[index].cached_time = -1;
        leaves[index].last_present = -1;
        leaves[index].key = key;
      end
      return leaves[index];
    endfunction

    // keys of a set that may hold a way now
    function int set_occupancy(bit [1:0] host, bit [7:0] set, longint t);
      bit [9:0] index = {host, set};
      int count = 0;
      key_list list;
      if (!set_keys.exists(index))
        return 0;
      list = set_keys[index];
      foreach (list.items[i]) begin
        leaf_state state = leaf(host, list.items[i]);
        if (state.last_present > covering_clear_upto(host, list.items[i], t))
          count++;
      end
      return count;
    endfunction

    // level-1 entries read present at one index since the last clear, each of
    // which may have taken a way; with no more than the two ways, none was evicted
    function int dir_fill_count(bit [7:0] index, longint t);
      int count = 0;
      longint clear = any_clears.last_upto(t);
      if (!dir_fills.exists(index))
        return 0;
      for (int i = dir_fills[index].times.size() - 1; i >= 0; i--) begin
        if (dir_fills[index].times[i] <= clear)
          break;
        count++;
      end
      return count;
    endfunction

    function int dir_occupancy(bit [7:0] index, longint t);
      int count = 0;
      word_list list;
      if (!dir_set_words.exists(index))
        return 0;
      list = dir_set_words[index];
      foreach (list.items[i])
        if (dirs[list.items[i]].last_present > any_clears.last_upto(t))
          count++;
      return count;
    endfunction

    function bit leaf_cached(bit [1:0] host, bit [35:0] key, longint t);
      leaf_state state = leaf(host, key);
      return state.cached && covering_clear_upto(host, key, t) < state.cached_from;
    endfunction

    // ------------------------------------------------------------------
    // miss-status entries and the wait list

    // Entries that may be busy in a partition: one for each key with a header
    // that may hold one, or whose last header left less than RETIRE_MARGIN ago,
    // and a second one where an invalidation has made the first stale.
    function int busy_entries(bit [1:0] host, longint t);
      host_view view = hosts[host];
      bit [35:0] retired[$];
      int count = 0;
      foreach (view.entries[key]) begin
        entry_view entry = view.entries[key];
        if (entry.headers == 0 && entry.last_exit < t - RETIRE_MARGIN) begin
          retired.push_back(key);
          continue;
        end
        count++;
        if (covering_clear_upto(host, key, t) >= entry.since)
          count++;
      end
      foreach (retired[i])
        view.entries.delete(retired[i]);
      return count;
    endfunction

    function void entry_taken(bit [1:0] host, bit [35:0] key, longint t);
      host_view view = hosts[host];
      entry_view entry;
      if (!view.entries.exists(key)) begin
        view.entries[key] = new();
        view.entries[key].headers = 0;
        view.entries[key].since = t;
        view.entries[key].last_exit = t;
      end
      entry = view.entries[key];
      if (entry.headers == 0 && entry.last_exit < t - RETIRE_MARGIN)
        entry.since = t;
      entry.headers++;
    endfunction

    function void wait_joined(bit [1:0] host, bit [35:0] key);
      hosts[host].waiting++;
      if (!hosts[host].wait_keys.exists(key))
        hosts[host].wait_keys[key] = 0;
      hosts[host].wait_keys[key]++;
    endfunction

    // Where a header may need an entry and may have to wait for one. A miss
    // waits when every entry is busy, and every later miss of its host follows it
    // while the wait list is not empty. A hit waits only behind a header of its
    // own key there.
    function void note_entries(request entry, binding_list_t allowed, longint t);
      bit [35:0] key = entry.header[35:0];
      entry.entry_hosts = 0;
      entry.wait_hosts = 0;
      entry.may_wait = 0;
      if (entry.plain_hit) begin
        bit [1:0] host = entry.hit_host;
        if (hosts[host].wait_keys.exists(key)) begin
          entry.may_wait = 1;
          entry.fixed_latency = 0;
          entry.entry_hosts[host] = 1;
          entry.wait_hosts[host] = 1;
        end
      end else begin
        foreach (allowed[b])
          if (allowed[b][0] && allowed[b][4:3] == MODE_TRANSLATE)
            entry.entry_hosts[allowed[b][2:1]] = 1;
        for (int h = 0; h < 4; h++)
          if (entry.entry_hosts[h] && (hosts[h].waiting > 0 || busy_entries(h[1:0], t) >= miss_entries)) begin
            if (hosts[h].waiting == 0) begin
              hosts[h].overflows++;
              if (trace)
                $display("trace %0d: host %0d may have a waiting miss from serial %0d", t, h, entry.serial);
            end
            entry.wait_hosts[h] = 1;
          end
      end
      for (int h = 0; h < 4; h++) begin
        if (entry.entry_hosts[h])
          entry_taken(h[1:0], key, t);
        if (entry.wait_hosts[h])
          wait_joined(h[1:0], key);
      end
    endfunction

    function void entries_left(request entry, longint t);
      bit [35:0] key = entry.header[35:0];
      for (int h = 0; h < 4; h++) begin
        if (entry.entry_hosts[h] && hosts[h].entries.exists(key)) begin
          hosts[h].entries[key].headers--;
          hosts[h].entries[key].last_exit = t;
        end
        if (entry.wait_hosts[h]) begin
          hosts[h].waiting--;
          hosts[h].wait_keys[key]--;
          if (hosts[h].wait_keys[key] == 0)
            hosts[h].wait_keys.delete(key);
        end
      end
    endfunction

    // ------------------------------------------------------------------
    // walk reads

    function void walk_request(int id, bit [1:0] host, bit [63:0] address, longint t);
      walk_read read = new();
      bit [42:0] index;
      now = t;
      if (reads.exists(id))
        fail($sformatf("walk_req_id %0d issued again while outstanding (host %0d, address %h)", id, host, address));
      read.host = host;
      read.address = address[43:0];
      read.issued = t;
      index = word_index(host, address[43:0]);
      reads_per_host[host]++;
      if (reads_per_host[host] > miss_entries)
        fail($sformatf("host %0d has %0d walk reads outstanding, more than MISS_ENTRIES = %0d",
                       host, reads_per_host[host], miss_entries));
      if (leaf_owner.exists(index)) begin
        leaf_state state;
        read.is_leaf = 1;
        read.key = leaf_owner[index];
        state = leaf(host, read.key);
        leaf_read_checks(host, read.key, state, address[43:0], t);
        state.outstanding++;
        state.last_issue = t;
        state.walk_from = walk_start_bound(read.key, t);
        read.walk_from = state.walk_from;
        counters[host].walks++;
      end else if (dir_known.exists(index)) begin
        read.is_leaf = 0;
        dir_read_checks(host, address[43:0], t);
      end else begin
        read.is_leaf = 0;
        fail($sformatf("walk read of host %0d at %h, an address that no table entry of a request can form", host, address));
      end
      reads[id] = read;
      if (trace)
        $display("trace %0d: walk read id %0d host %0d address %h %s", t, id, host, address[43:0],
                 read.is_leaf ? $sformatf("leaf of key %h", read.key) : "directory");
    endfunction

    // A walk is started by a header that still waits for it, so it started
    // no earlier than the oldest pending header of its key.
    function longint walk_start_bound(bit [35:0] key, longint t);
      if (!keys.exists(key) || keys[key].order.size() == 0)
        return t;
      return pending[keys[key].order[0]].accepted;
    endfunction

    function void leaf_read_checks(bit [1:0] host, bit [35:0] key, leaf_state state, bit [43:0] address, longint t);
      longint clear = covering_clear_upto(host, key, t);
      if (!keys.exists(key) || keys[key].order.size() == 0)
        fail($sformatf("leaf read of host %0d at %h for key %h, which no pending header has", host, address, key));
      if (state.outstanding > 0 && clear < state.walk_from)
        fail($sformatf("key %h of host %0d walked twice at once (leaf reads at edges %0d and %0d, no invalidation between)",
                       key, host, state.last_issue, t));
      else if (state.cached && clear < state.cached_from &&
               set_occupancy(host, key_set(key), t) <= REMAP_WAYS)
        fail($sformatf("key %h of host %0d walked again at edge %0d although its leaf was cached at edge %0d, no invalidation covers it and its set holds at most %0d keys",
                       key, host, t, state.cached_time, REMAP_WAYS));
    endfunction

    // accepting edge of the oldest pending header that needs this directory entry
    function longint oldest_needing_dir(bit [1:0] host, bit [43:0] address);
      longint oldest = -1;
      foreach (pending[serial]) begin
        request entry = pending[serial];
        bit [35:0] key = entry.header[35:0];
        binding_list_t allowed;
        if (oldest >= 0 && entry.accepted >= oldest)
          continue;
        allowed = bindings[key_bus(key)].held(entry.accepted, now);
        foreach (allowed[b])
          if (allowed[b][0] && allowed[b][4:3] == MODE_TRANSLATE && allowed[b][2:1] == host &&
              dir_address(allowed[b][31:7], key) == address)
            oldest = entry.accepted;
      end
      return oldest;
    endfunction

    // Once the invalidation that follows a binding change has completed,
    // software may reuse the old tables, so no walk may read a directory entry
    // through the replaced binding. Returns the invalidation that forbids the
    // read, or null when some pending header may still need it.
    function invalidation dir_read_revoked(bit [1:0] host, bit [43:0] address, longint t, output bit [31:0] used);
      invalidation revoked = null;
      used = 0;
      foreach (pending[serial]) begin
        request entry = pending[serial];
        bit [35:0] key = entry.header[35:0];
        binding_list_t allowed = bindings[key_bus(key)].held(entry.accepted, t);
        foreach (allowed[b]) begin
          invalidation by = null;
          if (!allowed[b][0] || allowed[b][4:3] != MODE_TRANSLATE || allowed[b][2:1] != host ||
              dir_address(allowed[b][31:7], key) != address)
            continue;
          foreach (invalidations[i])
            if (invalidations[i].taken && invalidations[i].taken_at < t && invalidations[i].covers(host, key) &&
                !bindings[key_bus(key)].in_force(allowed[b], invalidations[i].accepted, t))
              by = invalidations[i];
          if (by == null)
            return null;
          revoked = by;
          used = allowed[b];
        end
      end
      return revoked;
    endfunction

    // A walk that looked up the directory-entry cache before the entry was
    // written may still read it; one started after that may not.
    function void dir_read_checks(bit [1:0] host, bit [43:0] address, longint t);
      bit [42:0] index = word_index(host, address);
      longint oldest = oldest_needing_dir(host, address);
      dir_state state;
      invalidation revoked;
      bit [31:0] used;
      if (oldest < 0) begin
        fail($sformatf("level-1 read of host %0d at %h, which no pending header needs", host, address));
        return;
      end
      revoked = dir_read_revoked(host, address, t, used);
      if (revoked != null)
        fail($sformatf("level-1 read of host %0d at %h through directory base %h, which was replaced before the invalidation accepted at edge %0d; its completion was taken at edge %0d, %0d edges before this read",
                       host, address, used[31:7], revoked.accepted, revoked.taken_at, t - revoked.taken_at));
      if (!dirs.exists(index))
        return;
      state = dirs[index];
      if (state.cached && any_clears.last_upto(t) < state.cached_issue &&
          oldest > state.cached_time + DIR_FILL_SETTLE &&
          (dir_occupancy(dir_cache_index(address), t) <= 1 || dir_fill_count(dir_cache_index(address), t) <= DIR_WAYS))
        fail($sformatf("level-1 read of host %0d at %h for headers accepted from edge %0d, although the entry was read present at edge %0d and no invalidation came since",
                       host, address, oldest, state.cached_time));
    endfunction

    function void walk_response(int id, bit error, bit [127:0] data, longint t);
      walk_read read;
      bit [63:0] entry;
      bit [42:0] index;
      now = t;
      if (in_reset || !reads.exists(id))
        return;
      read = reads[id];
      reads.delete(id);
      if (trace)
        $display("trace %0d: walk response id %0d host %0d address %h error %b entry %h", t, id, read.host,
                 read.address, error, read.address[3] ? data[127:64] : data[63:0]);
      reads_per_host[read.host]--;
      entry = read.address[3] ? data[127:64] : data[63:0];
      index = word_index(read.host, read.address);
      if (error) begin
        if (!read_errors.exists(index))
          read_errors[index] = new();
        read_errors[index].add(t);
      end
      if (read.is_leaf) begin
        leaf_state state = leaf(read.host, read.key);
        state.outstanding--;
        if (!error && entry[0]) begin
          bit [9:0] set = {read.host, key_set(read.key)};
          state.last_present = t;
          if (covering_clear_upto(read.host, read.key, t) < read.walk_from) begin
            state.cached = 1;
            state.cached_issue = read.issued;
            state.cached_from = read.walk_from;
            state.cached_time = t;
          end
          if (!set_keys.exists(set))
            set_keys[set] = new();
          set_keys[set].add(read.key);
        end
      end else begin
        if (error || !entry[0]) begin
          counters[read.host].walks++;
        end else if (dir_known.exists(index)) begin
          bit [7:0] slot = dir_cache_index(read.address);
          if (!dirs.exists(index)) begin
            dirs[index] = new();
            dirs[index].cached = 0;
          end
          dirs[index].last_present = t;
          if (any_clears.last_upto(t) < read.issued - DIR_QUEUE_SLACK) begin
            dirs[index].cached = 1;
            dirs[index].cached_issue = read.issued;
            dirs[index].cached_time = t;
          end
          if (!dir_set_words.exists(slot))
            dir_set_words[slot] = new();
          dir_set_words[slot].add(index);
          if (!dir_fills.exists(slot))
            dir_fills[slot] = new();
          dir_fills[slot].add(t);
        end
      end
    endfunction

    function int reads_outstanding();
      return reads.num();
    endfunction

    // ------------------------------------------------------------------
    // headers in

    function void header_accepted(bit [127:0] header, longint t);
      request entry = new();
      bit [35:0] key = header[35:0];
      key_state state;
      binding_list_t allowed;
      now = t;
      entry.serial = header[63:40];
      entry.header = header;
      entry.accepted = t;
      entry.ahead = (last_request != null && last_request.accepted == t - 1) ? last_request : null;
      entry.behind = null;
      entry.diverted = -1;
      entry.reload = -1;
      entry.port_known = 0;
      entry.port_low_after = 0;
      if (entry.ahead != null)
        entry.ahead.behind = entry;
      last_request = entry;
      port_watch.push_back(entry);
      if (pending.exists(entry.serial))
        fail($sformatf("testbench sent serial %0d twice", entry.serial));
      if (!keys.exists(key)) begin
        keys[key] = new();
        keys[key].has_last = 0;
        for (int h = 0; h < 4; h++) begin
          keys[key].window_open[h] = 0;
          keys[key].early_clear[h] = -2;
        end
      end
      state = keys[key];

      // Tables may be from any time after the first header since the last covering
      // clear, or after the clear itself when an older header of the key could walk
      // from the wait list after it.
      for (int h = 0; h < 4; h++) begin
        longint clear = covering_clear_before(h[1:0], key, t);
        if (!state.window_open[h] || state.window_inv[h] != clear) begin
          state.window_open[h] = 1;
          state.window_inv[h] = clear;
          if (state.early_clear[h] == clear) begin
            state.window_start[h] = clear;
            state.window_dir[h] = clear;
          end else begin
            state.window_start[h] = t;
            state.window_dir[h] = any_clears.last_before(t);
          end
        end
        entry.leaf_from[h] = state.window_start[h];
        entry.dir_from[h] = state.window_dir[h];
      end

      // hits that meet no walk, and modes that need no lookup, take a fixed time
      entry.plain_hit = 0;
      entry.fixed_latency = 0;
      allowed = bindings[key_bus(key)].allowed(t);
      if (allowed.size() == 1) begin
        bit [31:0] binding = allowed[0];
        if (!binding[0] || binding[4:3] != MODE_TRANSLATE) begin
          entry.fixed_latency = 1;
        end else begin
          bit [1:0] host = binding[2:1];
          leaf_state walk = leaf(host, key);
          // no earlier header of the key may still wait behind the walk
          if (leaf_cached(host, key, t) && walk.cached_time <= t - FILL_SETTLE &&
              walk.outstanding == 0 && walk.last_issue == walk.cached_issue &&
              (state.order.size() == 0 || pending[state.order[0]].accepted >= walk.cached_time + FILL_SETTLE) &&
              set_occupancy(host, key_set(key), t) <= REMAP_WAYS) begin
            entry.plain_hit = 1;
            entry.fixed_latency = 1;
            entry.hit_host = host;
          end
        end
      end
      note_entries(entry, allowed, t);
      note_park_credit(entry, allowed);
      state.order.push_back(entry.serial);
      pending[entry.serial] = entry;
      if (trace)
        $display("trace %0d: accepted serial %0d key %h%s%s", t, entry.serial, key, entry.plain_hit ? " plain" : "",
                 entry.may_wait ? " may wait" : "");
    endfunction

    // Every header takes a park credit of its host in the west port register.
    // One whose host has none left there is diverted to the hold queue, and the
    // header accepted on the next edge follows it, whatever its host. A header
    // may lack a credit if the pending headers that may hold one of its host
    // fill the pool.
    function void note_park_credit(request entry, binding_list_t allowed);
      entry.port_hosts = 0;
      entry.may_hold = 0;
      foreach (allowed[b])
        entry.port_hosts[allowed[b][0] ? allowed[b][2:1] : 2'd0] = 1;
      for (int h = 0; h < 4; h++) begin
        int holding = 0;
        if (!entry.port_hosts[h])
          continue;
        foreach (pending[serial])
          if (pending[serial].port_hosts[h])
            holding++;
        if (holding >= park_slots)
          entry.may_hold = 1;
      end
    endfunction

    // dev_req_ready as sampled on edge t, which the edge before set
    function void port_sampled(bit ready, longint t);
      if (ready && !port_ready_seen)
        port_opens.add(t - 1);
      port_ready_seen = ready;
      while (port_watch.size() > 0 && port_watch[0].accepted <= t - 2) begin
        request entry = port_watch.pop_front();
        if (entry.accepted == t - 2) begin
          entry.port_known = 1;
          entry.port_low_after = !ready;
        end
      end
    endfunction

    // A diverted header closes the port from the edge after it is diverted,
    // so a header whose port was seen open two edges after its acceptance
    // did not lead a queue.
    function bit may_lead(request entry);
      if (entry == null || entry.diverted == 0)
        return 0;
      return entry.may_hold && (!entry.port_known || entry.port_low_after);
    endfunction

    function bit may_divert(request entry);
      if (entry.diverted >= 0)
        return entry.diverted == 1;
      return may_lead(entry) || may_lead(entry.ahead);
    endfunction

    // edge on which the port opened again after the queue that the header may
    // have joined, or -1 while it stays closed
    function longint queue_open(request entry);
      return port_opens.first_from(entry.accepted + 1);
    endfunction

    // the latest edge that may have loaded the header into the west port register
    function longint reload_latest(request entry, longint t);
      longint open;
      if (!may_divert(entry))
        return entry.accepted;
      open = queue_open(entry);
      return (open < 0) ? t : open;
    endfunction

    // A held header takes the binding that its bus has when it leaves the
    // queue, so a write that starts meanwhile may reach it.
    function void binding_reaches_held(bit [7:0] bus, bit [31:0] value, longint t);
      foreach (pending[serial]) begin
        request entry = pending[serial];
        bit [35:0] key = entry.header[35:0];
        if (key_bus(key) != bus || entry.accepted >= t - 1 || reload_latest(entry, t) < t - 1)
          continue;
        binding_history::add_unique(entry.late_bindings, value);
        entry.plain_hit = 0;
        entry.fixed_latency = 0;
        entry.port_hosts[value[0] ? value[2:1] : 2'd0] = 1;
        if (value[0] && value[4:3] == MODE_TRANSLATE && !entry.entry_hosts[value[2:1]]) begin
          bit [1:0] host = value[2:1];
          bit waits = hosts[host].waiting > 0 || busy_entries(host, t) >= miss_entries;
          entry.entry_hosts[host] = 1;
          entry_taken(host, key, t);
          if (waits) begin
            entry.wait_hosts[host] = 1;
            wait_joined(host, key);
          end
        end
        if (trace)
          $display("trace %0d: serial %0d may take binding %h of bus %h when it leaves the hold queue", t,
                   entry.serial, value, bus);
      end
    endfunction

    // bindings that the header may have read
    function binding_list_t bindings_of(request entry);
      binding_list_t values = bindings[key_bus(entry.header[35:0])].allowed(entry.accepted);
      foreach (entry.late_bindings[i])
        binding_history::add_unique(values, entry.late_bindings[i]);
      return values;
    endfunction

    function bit is_plain_hit(bit [127:0] header, longint t);
      longint serial = header[63:40];
      return pending.exists(serial) && pending[serial].plain_hit;
    endfunction

    // a plain hit that the wait list or the hold queue may hold back
    function bit may_wait(bit [127:0] header);
      longint serial = header[63:40];
      return pending.exists(serial) && (pending[serial].may_wait || may_divert(pending[serial]));
    endfunction

    // ------------------------------------------------------------------
    // headers out

    // latest covering invalidation that completed before t, for a header that
    // had the east side ready all the way
    function longint completion_bound(request entry, bit [1:0] host, longint t, longint last_ready_low);
      longint bound = -1;
      if (last_ready_low >= entry.accepted)
        return -1;
      for (int i = invalidations.size() - 1; i >= 0; i--) begin
        invalidation inv = invalidations[i];
        if (inv.accepted + INVALIDATION_REACH < entry.accepted)
          break;
        if (inv.risen && inv.rise < t && inv.covers(host, entry.header[35:0]))
          bound = later(bound, inv.accepted);
      end
      return bound;
    endfunction

    function bit [127:0] translated_header(bit [127:0] header, bit [63:0] leaf_entry);
      return {header[127:36], leaf_entry[31:12], leaf_entry[47:32]};
    endfunction

    // A binding that software replaced before an invalidation of its host
    // gives no tables to a header accepted after that invalidation's reach,
    // unless it was written again since.
    function bit binding_dropped(request entry, bit [1:0] host, bit [31:0] binding, longint t);
      bit [35:0] key = entry.header[35:0];
      foreach (invalidations[i]) begin
        invalidation inv = invalidations[i];
        if (inv.accepted + INVALIDATION_REACH >= entry.accepted || !inv.covers(host, key))
          continue;
        if (!bindings[key_bus(key)].in_force(binding, inv.accepted, t))
          return 1;
      end
      return 0;
    endfunction

    // whether a walk over the tables held in the windows gives this outcome;
    // fault_from limits the reads that can cause a fault
    function bit walk_gives(request entry, bit [1:0] host, longint leaf_from, longint dir_from,
                            longint fault_from, longint t, bit [127:0] header, bit [15:0] domain,
                            bit [2:0] status);
      bit [35:0] key = entry.header[35:0];
      binding_list_t held = bindings[key_bus(key)].held(entry.leaf_from[host] - 2, t);
      longint dir_fault_from = later(dir_from, fault_from);
      longint leaf_fault_from = later(leaf_from, fault_from);
      foreach (held[b]) begin
        bit [31:0] binding = held[b];
        bit [43:0] dir_at;
        word_list_t dir_words;
        if (!binding[0] || binding[4:3] != MODE_TRANSLATE || binding[2:1] != host)
          continue;
        if (binding_dropped(entry, host, binding, t))
          continue;
        dir_at = dir_address(binding[31:7], key);
        if (status == READ_ERROR && errors_between(host, dir_at, dir_fault_from, t))
          return 1;
        if (status == NOT_PRESENT) begin
          word_list_t fault_words = words_between(host, dir_at, dir_fault_from, t);
          foreach (fault_words[i])
            if (!fault_words[i][0])
              return 1;
        end
        dir_words = words_between(host, dir_at, dir_from, t);
        foreach (dir_words[d]) begin
          bit [43:0] leaf_at;
          word_list_t leaf_words;
          if (!dir_words[d][0])
            continue;
          leaf_at = leaf_address(dir_words[d][43:15], key);
          if (status == READ_ERROR) begin
            if (errors_between(host, leaf_at, leaf_fault_from, t))
              return 1;
            continue;
          end
          if (status == NOT_PRESENT)
            leaf_words = words_between(host, leaf_at, leaf_fault_from, t);
          else
            leaf_words = words_between(host, leaf_at, leaf_from, t);
          foreach (leaf_words[l]) begin
            bit [63:0] word = leaf_words[l];
            bit [3:0] needed = entry.header[39:36];
            if (!word[0]) begin
              if (status == NOT_PRESENT)
                return 1;
              continue;
            end
            if ((needed & ~word[4:1]) != 0) begin
              if (status == PERMISSION)
                return 1;
            end else if (status == TRANSLATED &&
                         header == translated_header(entry.header, word) &&
                         domain == word[63:48]) begin
              return 1;
            end
          end
        end
      end
      return 0;
    endfunction

    function bit outcome_allowed(request entry, key_state state, bit [127:0] header, bit [1:0] host,
                                 bit [15:0] domain, bit [2:0] status, longint t, longint last_ready_low);
      bit [35:0] key = entry.header[35:0];
      binding_list_t allowed = bindings_of(entry);
      if (status != TRANSLATED && (header != entry.header || domain != 0))
        return 0;
      foreach (allowed[b]) begin
        bit [31:0] binding = allowed[b];
        bit [1:0] bound_host = binding[2:1];
        longint bound;
        longint leaf_from;
        longint dir_from;
        if (!binding[0]) begin
          if (status == UNBOUND && host == 0)
            return 1;
          continue;
        end
        if (host != bound_host)
          continue;
        if (binding[4:3] == MODE_PASS) begin
          if (status == PASS)
            return 1;
          continue;
        end
        if (binding[4:3] != MODE_TRANSLATE) begin
          if (status == BLOCKED)
            return 1;
          continue;
        end
        bound = completion_bound(entry, bound_host, t, last_ready_low);
        leaf_from = later(entry.leaf_from[bound_host], bound);
        dir_from = later(entry.dir_from[bound_host], bound);
        case (status)
          TRANSLATED, PERMISSION: begin
            if (walk_gives(entry, bound_host, leaf_from, dir_from, -1, t, header, domain, status))
              return 1;
          end
          NOT_PRESENT, READ_ERROR: begin
            // a fault read after the header arrived, or one shared with the header before it
            if (walk_gives(entry, bound_host, leaf_from, dir_from, entry.accepted, t, header, domain, status))
              return 1;
            if (state.has_last && state.last_status == status && state.last_host == host &&
                entry.accepted <= state.last_exit &&
                walk_gives(entry, bound_host, leaf_from, dir_from, -1, t, header, domain, status))
              return 1;
          end
          default: ;
        endcase
      end
      return 0;
    endfunction

    // what a walk of the current tables gives, for messages
    function string expected_now(request entry, longint t);
      bit [35:0] key = entry.header[35:0];
      bit [31:0] binding = bindings[key_bus(key)].settled(t, 1);
      bit [43:0] dir_at;
      bit [63:0] dir_word;
      bit [63:0] leaf_word;
      if (!binding[0])
        return "UNBOUND host 0";
      if (binding[4:3] == MODE_PASS)
        return $sformatf("PASS host %0d", binding[2:1]);
      if (binding[4:3] != MODE_TRANSLATE)
        return $sformatf("BLOCKED host %0d", binding[2:1]);
      dir_at = dir_address(binding[31:7], key);
      dir_word = read_word(binding[2:1], dir_at, t);
      if (!dir_word[0])
        return $sformatf("NOT_PRESENT host %0d (directory entry %h at %h)", binding[2:1], dir_word, dir_at);
      leaf_word = read_word(binding[2:1], leaf_address(dir_word[43:15], key), t);
      if (!leaf_word[0])
        return $sformatf("NOT_PRESENT host %0d (leaf %h at %h)", binding[2:1], leaf_word,
                         leaf_address(dir_word[43:15], key));
      if ((entry.header[39:36] & ~leaf_word[4:1]) != 0)
        return $sformatf("PERMISSION host %0d (leaf allows %b, header asks %b)", binding[2:1],
                         leaf_word[4:1], entry.header[39:36]);
      return $sformatf("TRANSLATED host %0d rid %h pasid %h domain %h", binding[2:1],
                       leaf_word[47:32], leaf_word[31:12], leaf_word[63:48]);
    endfunction

    // A header that meets no walk is loaded into the east port register nine
    // cycles after the edge that loaded it into the west port register, which
    // for a diverted header is its reload from the hold queue. Only the port
    // shows that edge. The queue releases in order, from the second edge after
    // its first header was accepted, and its last release opens the port on
    // the same edge: a release waits for a cycle with no gap, drain or
    // invalidation slots, and the egress buffer has room for two more while
    // nothing queues at the east port.
    function void check_reload(request entry, longint t, longint east_clear_since, longint last_port_idle,
                               string what);
      longint accepted = entry.accepted;
      longint reload = t - 1 - HIT_LATENCY;
      longint open = queue_open(entry);
      bit follows;
      bit last;
      string header_text = $sformatf("key %h serial %0d (%s), accepted edge %0d,", entry.header[35:0], entry.serial,
                                     what, accepted);

      // behind a queue at the east port only the bounds hold
      if (east_clear_since < 0 || east_clear_since > accepted) begin
        longint latest = reload_latest(entry, t);
        if (reload < accepted)
          fail($sformatf("%s took %0d cycles from the west port register to the east port register, expected at least %0d",
                         header_text, t - 1 - accepted, HIT_LATENCY));
        else if (reload > latest && last_port_idle >= latest + HIT_LATENCY + 1)
          fail($sformatf("%s took %0d cycles from the west port register to the east port register, expected %0d after its load there at edge %0d at the latest",
                         header_text, t - 1 - accepted, HIT_LATENCY, latest));
        return;
      end

      follows = entry.ahead != null && entry.ahead.diverted == 1;
      if (reload == accepted) begin
        entry.diverted = 0;
        if (follows)
          fail($sformatf("%s took exactly %0d cycles from its acceptance, but the header accepted on the edge before it (serial %0d) was diverted to the hold queue, which it must follow",
                         header_text, HIT_LATENCY, entry.ahead.serial));
        return;
      end
      if (!may_divert(entry)) begin
        fail($sformatf("%s took %0d cycles from the west port register to the east port register, expected exactly %0d: it cannot have been diverted, since its host had a park credit and the header ahead of it was not diverted",
                       header_text, t - 1 - accepted, HIT_LATENCY));
        return;
      end

      // diverted, and reloaded nine cycles before it reached the east port register
      entry.diverted = 1;
      entry.reload = reload;
      diverted_seen++;
      if (entry.ahead != null && entry.ahead.diverted < 0 && !may_lead(entry)) begin
        entry.ahead.diverted = 1;
        follows = 1;
      end
      if (reload < accepted + 2)
        fail($sformatf("%s reached the east port register %0d cycles after acceptance, which puts its load into the west port register at edge %0d, before the hold queue can release it",
                       header_text, t - 1 - accepted, reload));
      if (follows && entry.ahead.reload >= 0 && reload <= entry.ahead.reload)
        fail($sformatf("%s left the hold queue at edge %0d, not after the header ahead of it (serial %0d, reloaded at edge %0d)",
                       header_text, reload, entry.ahead.serial, entry.ahead.reload));
      if (entry.behind != null && entry.behind.diverted == 0)
        fail($sformatf("%s was diverted to the hold queue, but the header accepted on the next edge (serial %0d) did not follow it",
                       header_text, entry.behind.serial));

      // The port opens on the edge that empties the queue. A header accepted
      // right behind a diverted one closes the port, so one with a header
      // behind it led its queue.
      last = follows || entry.behind == null;
      if (last)
        queue_ends_seen++;
      if (open >= 0 && reload > open)
        fail($sformatf("%s was loaded into the west port register from the hold queue at edge %0d, after dev_req_ready had risen at edge %0d",
                       header_text, reload, open));
      else if (last && open != reload)
        fail($sformatf("%s the last header of the hold queue, was loaded into the west port register at edge %0d (nine cycles before the east port register), but dev_req_ready %s",
                       header_text, reload, (open < 0) ? "has not risen since" : $sformatf("rose at edge %0d", open)));
      else if (!last && open == reload)
        fail($sformatf("%s led the hold queue with serial %0d behind it, yet dev_req_ready rose on its own reload at edge %0d",
                       header_text, entry.behind.serial, reload));
    endfunction

    // returns the latency from the accepting edge to the east port register
    // last_port_idle is the last edge before t at which the east port took no header,
    // and east_clear_since the first edge with nothing at the east port since
    // host_req_ready was last low, or -1
    function int header_left(bit [127:0] header, bit [1:0] host, bit [15:0] domain, bit [2:0] status,
                             longint t, longint last_ready_low, longint last_port_idle, longint east_clear_since);
      longint serial = header[63:40];
      request entry;
      key_state state;
      int position;
      int latency;
      bit [35:0] key;
      now = t;
      outputs++;
      last_output = t;
      status_count[status]++;
      if (!pending.exists(serial)) begin
        fail($sformatf("host_req header %h (serial %0d) is no pending request: lost tag, duplicate or corrupted header",
                       header, serial));
        return -1;
      end
      entry = pending[serial];
      key = entry.header[35:0];
      state = keys[key];
      latency = int'(t - entry.accepted - 1);

      if (header[127:36] != entry.header[127:36])
        fail($sformatf("serial %0d: header bits 127:36 changed from %h to %h", serial,
                       entry.header[127:36], header[127:36]));

      // same-key order, free only across bindings
      position = -1;
      foreach (state.order[i])
        if (state.order[i] == serial) begin
          position = i;
          break;
        end
      for (int i = 0; i < position; i++) begin
        request earlier = pending[state.order[i]];
        binding_list_t mine = bindings_of(entry);
        binding_list_t theirs = bindings_of(earlier);
        if (mine.size() == 1 && theirs.size() == 1 && mine[0] == theirs[0]) begin
          fail($sformatf("key %h: serial %0d (accepted edge %0d) left before serial %0d (accepted edge %0d)",
                         key, serial, entry.accepted, earlier.serial, earlier.accepted));
          break;
        end
      end

      if (status == 3'd7)
        fail($sformatf("serial %0d left with status code 7", serial));
      else if (!outcome_allowed(entry, state, header, host, domain, status, t, last_ready_low))
        fail($sformatf("key %h serial %0d accepted edge %0d: got %s host %0d header %h domain %h; a walk now gives %s",
                       key, serial, entry.accepted, status_name(status), host, header[35:0], domain,
                       expected_now(entry, t)));

      // A waiting hit is looked up again, and a fifth key filled into its set
      // meanwhile may have evicted it.
      if (entry.plain_hit && entry.may_wait && set_occupancy(entry.hit_host, key_set(key), t) > REMAP_WAYS)
        entry.plain_hit = 0;
      if (entry.plain_hit && status != TRANSLATED && status != PERMISSION)
        fail($sformatf("key %h serial %0d: a cached key left with %s", key, serial, status_name(status)));
      if (entry.fixed_latency && last_ready_low < entry.accepted)
        check_reload(entry, t, east_clear_since, last_port_idle, status_name(status));
      if (trace)
        $display("trace %0d: left serial %0d key %h %s host %0d latency %0d%s", t, serial, key,
                 status_name(status), host, latency, entry.plain_hit ? " plain" : "");
      if (entry.plain_hit && (entry.may_wait || may_divert(entry))) begin
        waiting_hits++;
        if (latency > waiting_hit_latency_max)
          waiting_hit_latency_max = latency;
      end else if (entry.plain_hit && last_ready_low < entry.accepted) begin
        plain_hits++;
        if (latency > plain_hit_latency_max)
          plain_hit_latency_max = latency;
      end

      if (status == TRANSLATED) begin
        counters[host].translated++;
        if (entry.plain_hit && latency == HIT_LATENCY)
          counters[host].plain_translated++;
      end

      state.has_last = 1;
      state.last_exit = t;
      state.last_status = status;
      state.last_host = host;
      entries_left(entry, t);
      state.order.delete(position);
      pending.delete(serial);
      return latency;
    endfunction

    function int pending_count();
      return pending.num();
    endfunction

    function int pending_of_key(bit [35:0] key);
      if (!keys.exists(key))
        return 0;
      return keys[key].order.size();
    endfunction

    function void report_lost();
      int shown = 0;
      foreach (pending[serial]) begin
        if (shown < 8)
          $display("  lost: serial %0d key %h accepted edge %0d", serial, pending[serial].header[35:0],
                   pending[serial].accepted);
        shown++;
      end
      fail($sformatf("%0d accepted headers never left", pending.num()));
    endfunction

    // ------------------------------------------------------------------
    // counters

    function void counter_written(bit walk, bit [1:0] host, bit [31:0] value);
      if (walk) begin
        counters[host].walk_base = value;
        counters[host].walks = 0;
      end else begin
        counters[host].hit_base = value;
        counters[host].translated = 0;
        counters[host].plain_translated = 0;
      end
    endfunction

    // checked when the instance is quiet
    function void check_walk_count(bit [1:0] host, bit [31:0] value);
      bit [31:0] expected = counters[host].walk_base + 32'(counters[host].walks);
      if (value != expected)
        fail($sformatf("WALK_COUNT[%0d] reads %0d, expected %0d (leaf reads and walks ended at level 1)",
                       host, value, expected));
    endfunction

    function void check_hit_count(bit [1:0] host, bit [31:0] value);
      bit [31:0] counted = value - counters[host].hit_base;
      if (counted < 32'(counters[host].plain_translated) || counted > 32'(counters[host].translated))
        fail($sformatf("HIT_COUNT[%0d] counted %0d, expected between %0d plain hits and %0d translated headers",
                       host, counted, counters[host].plain_translated, counters[host].translated));
    endfunction
  endclass

endpackage
