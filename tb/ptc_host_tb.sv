// Self-checking testbench of one ptc_host partition at its own ports
module ptc_host_tb;
  import ptc_model_pkg::*;
  import ptc_tb_pkg::ptc_random;
  import ptc_host_tb_pkg::*;

  // MISS_ENTRIES at its default, and the park pool that it gives
  localparam int ENTRIES = 8;
  localparam int ENTRY_BITS = 3;
  localparam int PARK_SLOTS = 20;

  // The partition starts with one credit per place of the top's walk-request
  // queue of its host, which holds four requests.
  localparam int WALK_QUEUE_DEPTH = 4;

  // a hit that meets no walk goes from the input port register (edge 3) to
  // the output port register (edge 7)
  localparam int PLAIN_EDGES = 4;

  // A walk asks for its directory read at the edge where a hit of the same
  // slot would leave. An entry asks for its leaf read from the third edge
  // after a present directory entry is driven on walk_rsp.
  localparam int DIR_ASK_EDGES = PLAIN_EDGES + 1;
  localparam int LEAF_ASK_EDGES = 3;

  // edges of issued reads kept for the order check, far more than any wait
  // for a credit
  localparam int ISSUE_HISTORY = 512;

  // an invalidation slot is followed by three empty slots
  localparam int INVALIDATION_QUIET = 3;

  localparam int RESET_EDGES = 6;
  localparam int STALL_LIMIT = 4000;

  // clock and reset
  real period_ns = 1.176;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // lookup slots
  logic lookup_valid = 1'b0;
  logic [2:0] lookup_kind = '0;
  logic [127:0] lookup_header = '0;
  logic [1:0] lookup_mode = '0;
  logic [24:0] lookup_dir_base = '0;

  // results
  logic result_valid;
  logic [127:0] result_header;
  logic [15:0] result_domain;
  logic [2:0] result_status;

  // gaps
  logic gap_req_valid;
  logic [1:0] gap_req_kind;

  // walk reads
  logic walk_req_valid;
  logic walk_req_level;
  logic [ENTRY_BITS-1:0] walk_req_entry;
  logic [43:3] walk_req_addr;
  logic walk_credit = 1'b0;
  logic walk_rsp_valid = 1'b0;
  logic walk_rsp_level = 1'b0;
  logic [ENTRY_BITS-1:0] walk_rsp_entry = '0;
  logic walk_rsp_error = 1'b0;
  logic [63:0] walk_rsp_data = '0;

  // status pins
  logic drain_req;
  logic inv_done;
  logic count_hit;
  logic count_walk;

  // scan, held off
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  ptc_host dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .lookup_valid    (lookup_valid),
    .lookup_kind     (lookup_kind),
    .lookup_header   (lookup_header),
    .lookup_mode     (lookup_mode),
    .lookup_dir_base (lookup_dir_base),
    .result_valid    (result_valid),
    .result_header   (result_header),
    .result_domain   (result_domain),
    .result_status   (result_status),
    .gap_req_valid   (gap_req_valid),
    .gap_req_kind    (gap_req_kind),
    .walk_req_valid  (walk_req_valid),
    .walk_req_level  (walk_req_level),
    .walk_req_entry  (walk_req_entry),
    .walk_req_addr   (walk_req_addr),
    .walk_credit     (walk_credit),
    .walk_rsp_valid  (walk_rsp_valid),
    .walk_rsp_level  (walk_rsp_level),
    .walk_rsp_entry  (walk_rsp_entry),
    .walk_rsp_error  (walk_rsp_error),
    .walk_rsp_data   (walk_rsp_data),
    .drain_req       (drain_req),
    .inv_done        (inv_done),
    .count_hit       (count_hit),
    .count_walk      (count_walk)
  );

  // ====================================================================
  // bench state

  ptc_random random;
  string test_name = "ports";
  longint seed = 1;
  longint edge_count = 0;
  longint edge_limit = 100000;
  longint last_progress = 0;
  int failures = 0;
  bit checks_on = 1'b0;
  bit reset_before = 1'b1;

  // tables in host memory, by address bits 43:3
  bit [63:0] memory[bit [40:0]];
  bit failing[bit [40:0]];
  bit held[bit [40:0]];
  bit [24:0] bus_base[bit [7:0]];
  bit [7:0] translate_buses[$];
  bit key_used[bit [35:0]];
  bit [63:0] stale_leaves[bit [35:0]][$];

  // ingress
  slot_item slot_queue[$];
  int gaps_owed[4];
  int gaps_asked[4];
  int gap_turn = 1;
  int since_relookup = 1000;
  int quiet_slots = 0;
  int idle_pct = 0;
  int in_flight = 0;
  longint serial = 0;

  // headers inside the partition
  slot_item pending[longint];
  longint key_order[bit [35:0]][$];

  // walk side
  read_item walk_queue[$];
  read_item reads[$];
  int entry_state[ENTRIES];
  bit [28:0] entry_leaf[ENTRIES];
  longint leaf_since[ENTRIES];
  longint relookup_edges[$];
  issue_t issues[$];
  int last_issued = ENTRIES - 1;
  int take_pct = 100;
  int latency_min = 2;
  int latency_max = 20;

  // pulse counts
  longint dir_reads = 0;
  longint walks_counted = 0;
  longint hits_counted = 0;
  longint translated_left = 0;
  longint inv_slots = 0;
  longint inv_dones = 0;
  longint status_count[8];
  longint walks_total = 0;

  // port values of the last valid cycle
  bit result_known = 1'b0;
  logic [127:0] last_result_header;
  logic [15:0] last_result_domain;
  logic [2:0] last_result_status;
  bit walk_known = 1'b0;
  logic last_walk_level;
  logic [ENTRY_BITS-1:0] last_walk_entry;
  logic [43:3] last_walk_addr;
  bit gap_known = 1'b0;
  logic [1:0] last_gap_kind;

  // ====================================================================
  // clock

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  function automatic void fail(string message);
    failures++;
    $display("BENCH ERROR at edge %0d: %s", edge_count, message);
  endfunction

  // ====================================================================
  // tables and outcomes

  function automatic bit [63:0] word_at(bit [40:0] address);
    return memory.exists(address) ? memory[address] : 64'd0;
  endfunction

  function automatic outcome_t unchanged(bit [35:0] key, bit [2:0] status);
    outcome_t outcome;
    outcome.status = status;
    outcome.rid = key[15:0];
    outcome.pasid = key[35:16];
    outcome.domain = 16'd0;
    return outcome;
  endfunction

  function automatic outcome_t leaf_outcome(bit [35:0] key, bit [63:0] leaf, bit [3:0] access);
    outcome_t outcome;
    if (!leaf[0])
      return unchanged(key, NOT_PRESENT);
    if ((access & ~leaf[4:1]) != 4'd0)
      return unchanged(key, PERMISSION);
    outcome.status = TRANSLATED;
    outcome.rid = leaf[47:32];
    outcome.pasid = leaf[31:12];
    outcome.domain = leaf[63:48];
    return outcome;
  endfunction

  function automatic bit [40:0] dir_word(bit [35:0] key, bit [24:0] base);
    bit [43:0] address = dir_address(base, key);
    return address[43:3];
  endfunction

  function automatic bit [40:0] leaf_word(bit [35:0] key, bit [24:0] base);
    bit [63:0] dir = word_at(dir_word(key, base));
    bit [43:0] address = leaf_address(dir[43:15], key);
    return address[43:3];
  endfunction

  // the outcome of a walk of the tables as they are now
  function automatic outcome_t table_outcome(bit [35:0] key, bit [24:0] base, bit [3:0] access);
    bit [40:0] at = dir_word(key, base);
    bit [63:0] word;
    if (failing.exists(at))
      return unchanged(key, READ_ERROR);
    word = word_at(at);
    if (!word[0])
      return unchanged(key, NOT_PRESENT);
    at = leaf_word(key, base);
    if (failing.exists(at))
      return unchanged(key, READ_ERROR);
    return leaf_outcome(key, word_at(at), access);
  endfunction

  function automatic bit [63:0] absent_word();
    bit [63:0] noise = random.next();
    return {noise[63:1], 1'b0};
  endfunction

  function automatic bit [63:0] leaf_entry(bit [3:0] allowed);
    bit [63:0] noise = random.next();
    return {noise[63:12], noise[11:5], allowed, 1'b1};
  endfunction

  // Directory words have address bit 43 clear and leaf words have it set, so
  // the two never overlap. Every key gets a directory word of its own, and
  // a bucket of the waiting-key filter (set index bits 3:0) if one is given.
  function automatic bit [35:0] new_key(int bucket = -1);
    for (int attempt = 0; attempt < 10000; attempt++) begin
      bit [63:0] noise = random.next();
      bit [7:0] bus = translate_buses[random.below(translate_buses.size())];
      bit [35:0] key = {noise[19:0], bus, noise[27:20]};
      if (bucket >= 0)
        key[19:16] = 4'(bucket) ^ key[3:0] ^ key[11:8];
      if (key_used.exists(key) || memory.exists(dir_word(key, bus_base[bus])))
        continue;
      key_used[key] = 1'b1;
      return key;
    end
    fail("no free key left");
    return '0;
  endfunction

  function automatic bit [3:0] bucket_of(bit [35:0] key);
    bit [7:0] set = key_set(key);
    return set[3:0];
  endfunction

  // states of a level: 0 present, 1 not present, 2 read error
  task automatic build(bit [35:0] key, int dir_state, int leaf_state, bit [3:0] allowed);
    bit [24:0] base = bus_base[key[15:8]];
    bit [40:0] dir_at = dir_word(key, base);
    bit [28:0] leaf_base;
    bit [40:0] leaf_at;
    do begin
      bit [63:0] noise = random.next();
      leaf_base = {1'b1, noise[27:0]};
      leaf_at = {leaf_base, key[27:16]};
    end while (memory.exists(leaf_at));
    if (dir_state == 1) begin
      memory[dir_at] = absent_word();
    end else begin
      bit [63:0] noise = random.next();
      memory[dir_at] = {noise[63:44], leaf_base, noise[14:1], 1'b1};
    end
    if (dir_state == 2)
      failing[dir_at] = 1'b1;
    memory[leaf_at] = (leaf_state == 1) ? absent_word() : leaf_entry(allowed);
    if (leaf_state == 2)
      failing[leaf_at] = 1'b1;
  endtask

  task automatic hold_key(bit [35:0] key);
    held[leaf_word(key, bus_base[key[15:8]])] = 1'b1;
  endtask

  task automatic release_key(bit [35:0] key);
    held.delete(leaf_word(key, bus_base[key[15:8]]));
  endtask

  // Software gives the key a new translation. Until an invalidation covers
  // the key, a header may still see the old one.
  task automatic change_leaf(bit [35:0] key, bit [3:0] allowed);
    bit [40:0] at = leaf_word(key, bus_base[key[15:8]]);
    stale_leaves[key].push_back(word_at(at));
    memory[at] = leaf_entry(allowed);
    foreach (pending[s])
      if (pending[s].mode == MODE_TRANSLATE && pending[s].header[35:0] == key)
        pending[s].allow(table_outcome(key, pending[s].dir_base, pending[s].header[39:36]));
  endtask

  // ====================================================================
  // stimulus items

  function automatic bit [3:0] any_access();
    int pick = random.below(10);
    if (pick < 4)
      return 4'b0001;
    if (pick < 7)
      return 4'b0010;
    if (pick < 8)
      return 4'b0000;
    return 4'(random.below(16));
  endfunction

  function automatic slot_item header_item(bit [35:0] key, bit [1:0] mode, bit [3:0] access);
    slot_item item = new();
    bit [63:0] upper = random.next();
    serial++;
    item.header = {upper, serial[23:0], access, key};
    item.mode = mode;
    if (mode == MODE_TRANSLATE) begin
      item.dir_base = bus_base[key[15:8]];
    end else begin
      bit [63:0] noise = random.next();
      item.dir_base = noise[24:0];
      item.latency = LATENCY_PLAIN;
      case (mode)
        MODE_PASS: item.allow(unchanged(key, PASS));
        MODE_BLOCK: item.allow(unchanged(key, BLOCKED));
        default: item.allow(unchanged(key, UNBOUND));
      endcase
    end
    return item;
  endfunction

  function automatic slot_item send(bit [35:0] key, bit [1:0] mode = MODE_TRANSLATE);
    slot_item item = header_item(key, mode, any_access());
    slot_queue.push_back(item);
    return item;
  endfunction

  task automatic send_key(bit [35:0] key, int latency = LATENCY_ANY);
    slot_item item = send(key);
    item.latency = latency;
  endtask

  // a header of a key on a bus that is not in translate mode
  task automatic send_other(bit [1:0] mode);
    bit [63:0] noise = random.next();
    void'(send({noise[19:0], 8'h20 + 8'(mode), noise[27:20]}, mode));
  endtask

  task automatic invalidate_all();
    slot_item item = new();
    item.kind = KIND_INV_ALL;
    slot_queue.push_back(item);
  endtask

  task automatic invalidate_key(bit [35:0] key);
    slot_item item = new();
    item.kind = KIND_INV_KEY;
    item.header = {random.next(), random.next()};
    item.header[35:0] = key;
    slot_queue.push_back(item);
  endtask

  // ====================================================================
  // monitors, at the rising edge

  task automatic take_result();
    longint number = longint'(result_header[63:40]);
    slot_item item;
    bit [35:0] key;
    bit matched = 1'b0;
    int latency;
    if (!pending.exists(number)) begin
      fail($sformatf("result %h matches no header inside the partition", result_header));
      return;
    end
    item = pending[number];
    key = item.header[35:0];
    if (key_order[key][0] != number)
      fail($sformatf("header %0d of key %h left ahead of header %0d of the same key", number, key, key_order[key][0]));
    foreach (key_order[key][i])
      if (key_order[key][i] == number) begin
        key_order[key].delete(i);
        break;
      end
    if (result_header[127:36] != item.header[127:36])
      fail($sformatf("header %0d left with bits 127:36 changed (%h, sent %h)", number, result_header, item.header));
    foreach (item.allowed[i])
      if (result_status == item.allowed[i].status && result_header[15:0] == item.allowed[i].rid &&
          result_header[35:16] == item.allowed[i].pasid && result_domain == item.allowed[i].domain)
        matched = 1'b1;
    if (!matched)
      fail($sformatf("header %0d of key %h left with status %s, RID %h, PASID %h, domain %h; expected %s, RID %h, PASID %h, domain %h",
                     number, key, status_name(result_status), result_header[15:0], result_header[35:16], result_domain,
                     status_name(item.allowed[0].status), item.allowed[0].rid, item.allowed[0].pasid,
                     item.allowed[0].domain));
    // the monitor sees a register one edge after it is loaded
    latency = int'(edge_count - 1 - item.sent);
    if (item.latency == LATENCY_PLAIN && latency != PLAIN_EDGES)
      fail($sformatf("header %0d of key %h took %0d edges, expected %0d", number, key, latency, PLAIN_EDGES));
    if (item.latency == LATENCY_WAITS && latency <= PLAIN_EDGES)
      fail($sformatf("header %0d of key %h left after %0d edges and did not wait", number, key, latency));
    if (result_status == TRANSLATED)
      translated_left++;
    status_count[result_status]++;
    item.left = edge_count;
    pending.delete(number);
    in_flight--;
    last_progress = edge_count;
  endtask

  task automatic monitor_result();
    if (result_valid) begin
      take_result();
      result_known = 1'b1;
      last_result_header = result_header;
      last_result_domain = result_domain;
      last_result_status = result_status;
    end else if (result_known) begin
      if (result_header != last_result_header || result_domain != last_result_domain ||
          result_status != last_result_status)
        fail("result_header, result_domain or result_status changed while result_valid was low");
    end
  endtask

  // Which slot allocated an entry is not visible at the ports, so we take the
  // latest slot that could have: a header of the key still inside, or a
  // relookup gap. The entry has wanted its directory read at least from that
  // slot's ask edge on.
  function automatic longint walk_start(bit [40:0] address);
    longint latest = -1;
    foreach (pending[s])
      if (pending[s].mode == MODE_TRANSLATE && dir_word(pending[s].header[35:0], pending[s].dir_base) == address &&
          pending[s].sent + DIR_ASK_EDGES <= edge_count && pending[s].sent + DIR_ASK_EDGES > latest)
        latest = pending[s].sent + DIR_ASK_EDGES;
    foreach (relookup_edges[i])
      if (relookup_edges[i] + DIR_ASK_EDGES <= edge_count && relookup_edges[i] + DIR_ASK_EDGES > latest)
        latest = relookup_edges[i] + DIR_ASK_EDGES;
    return (latest < 0) ? edge_count : latest;
  endfunction

  function automatic bit passed_over(int entry, issue_t issue);
    for (int e = (issue.previous + 1) % ENTRIES; e != issue.entry; e = (e + 1) % ENTRIES)
      if (e == entry)
        return 1'b1;
    return 1'b0;
  endfunction

  // round robin from the entry after the last one that issued
  task automatic check_order(int entry, longint since);
    foreach (issues[i])
      if (issues[i].at >= since && passed_over(entry, issues[i]))
        fail($sformatf("entry %0d issued a table read at edge %0d, after entry %0d, while entry %0d had wanted one since edge %0d",
                       issues[i].entry, issues[i].at, issues[i].previous, entry, since));
    issues.push_back('{edge_count, entry, last_issued});
    last_issued = entry;
    while (issues[0].at < edge_count - ISSUE_HISTORY)
      void'(issues.pop_front());
  endtask

  // every table read names an entry with no read outstanding, a leaf read
  // follows a present directory entry of the same entry, and reads wanted at
  // one edge issue in round-robin order
  task automatic monitor_walk();
    if (walk_req_valid) begin
      read_item read = new();
      int entry = int'(walk_req_entry);
      bit known = 1'b0;
      longint since = edge_count;
      read.level = walk_req_level;
      read.entry = entry;
      read.address = walk_req_addr;
      if (walk_queue.size() >= WALK_QUEUE_DEPTH)
        fail("a table read was requested with the top's queue full");
      if (!walk_req_level) begin
        if (entry_state[entry] != 0)
          fail($sformatf("entry %0d asked for a directory read with a read outstanding", entry));
        foreach (pending[s])
          if (pending[s].mode == MODE_TRANSLATE &&
              dir_word(pending[s].header[35:0], pending[s].dir_base) == walk_req_addr)
            known = 1'b1;
        if (!known)
          fail($sformatf("directory read at %h belongs to no waiting header", {walk_req_addr, 3'b000}));
        since = walk_start(walk_req_addr);
        entry_state[entry] = 1;
        dir_reads++;
        walks_total++;
      end else begin
        if (entry_state[entry] != 2) begin
          fail($sformatf("entry %0d asked for a leaf read without a present directory entry", entry));
        end else begin
          since = leaf_since[entry];
          if (walk_req_addr[43:15] != entry_leaf[entry])
            fail($sformatf("entry %0d read its leaf at %h, outside the leaf table at %h", entry, {walk_req_addr, 3'b000},
                           {entry_leaf[entry], 15'd0}));
        end
        entry_state[entry] = 3;
      end
      check_order(entry, since);
      walk_queue.push_back(read);
      walk_known = 1'b1;
      last_walk_level = walk_req_level;
      last_walk_entry = walk_req_entry;
      last_walk_addr = walk_req_addr;
    end else if (walk_known) begin
      if (walk_req_level != last_walk_level || walk_req_entry != last_walk_entry || walk_req_addr != last_walk_addr)
        fail("walk_req_level, walk_req_entry or walk_req_addr changed while walk_req_valid was low");
    end
  endtask

  task automatic monitor_gap();
    if (gap_req_valid) begin
      if (gap_req_kind == 2'd0)
        fail("gap request of kind 0");
      gaps_owed[gap_req_kind]++;
      gaps_asked[gap_req_kind]++;
      gap_known = 1'b1;
      last_gap_kind = gap_req_kind;
    end else if (gap_known && gap_req_kind != last_gap_kind) begin
      fail("gap_req_kind changed while gap_req_valid was low");
    end
  endtask

  task automatic monitor_pulses();
    if (count_walk)
      walks_counted++;
    if (count_hit)
      hits_counted++;
    if (inv_done)
      inv_dones++;
    if (inv_dones > inv_slots)
      fail("inv_done pulsed with no invalidation slot outstanding");
  endtask

  // Control registers have a synchronous reset, so from the edge after the
  // first that samples rst_n low every valid and pulse is low. Payload
  // registers are judged again from their next valid cycle.
  task automatic monitor_reset();
    if (reset_before) begin
      if (result_valid || walk_req_valid || gap_req_valid || drain_req || inv_done || count_hit || count_walk)
        fail($sformatf("an output is active after an edge in reset (result %b walk %b gap %b drain %b inv_done %b count_hit %b count_walk %b)",
                       result_valid, walk_req_valid, gap_req_valid, drain_req, inv_done, count_hit, count_walk));
      result_known = 1'b0;
      walk_known = 1'b0;
      gap_known = 1'b0;
    end
    reset_before = !rst_n;
  endtask

  task automatic watchdog();
    if (edge_count >= edge_limit) begin
      fail($sformatf("watchdog: test %s ran past %0d edges", test_name, edge_limit));
      finish_run();
    end
    if (pending.size() > 0 && edge_count - last_progress > STALL_LIMIT) begin
      fail($sformatf("no header left for %0d edges with %0d inside", STALL_LIMIT, pending.size()));
      finish_run();
    end
  endtask

  always @(posedge clk) begin
    if (checks_on) begin
      if (!reset_before) begin
        monitor_result();
        monitor_walk();
        monitor_gap();
        monitor_pulses();
      end
      monitor_reset();
    end
    watchdog();
    edge_count = edge_count + 1;
  end

  // ====================================================================
  // drivers, at the falling edge

  function automatic bit header_may_enter();
    return !drain_req && in_flight < PARK_SLOTS;
  endfunction

  task automatic put_slot(bit [2:0] kind, slot_item item);
    bit [63:0] noise = random.next();
    lookup_valid = 1'b1;
    lookup_kind = kind;
    lookup_header = {noise, random.next()};
    lookup_mode = noise[1:0];
    lookup_dir_base = noise[26:2];
    since_relookup = (kind == KIND_RELOOKUP) ? 0 : since_relookup + 1;
    if (kind == KIND_RELOOKUP) begin
      relookup_edges.push_back(edge_count);
      if (relookup_edges.size() > 16)
        void'(relookup_edges.pop_front());
    end
    if (item == null)
      return;
    lookup_header = item.header;
    if (kind == KIND_HEADER) begin
      bit [35:0] key = item.header[35:0];
      bit [3:0] access = item.header[39:36];
      lookup_mode = item.mode;
      lookup_dir_base = item.dir_base;
      // a translation may be any that the tables held since the last
      // invalidation slot ahead of this one
      if (item.mode == MODE_TRANSLATE) begin
        item.allow(table_outcome(key, item.dir_base, access));
        if (stale_leaves.exists(key))
          foreach (stale_leaves[key][i])
            item.allow(leaf_outcome(key, stale_leaves[key][i], access));
      end
      // the input port register takes the slot at the next edge
      item.sent = edge_count;
      pending[longint'(item.header[63:40])] = item;
      key_order[key].push_back(longint'(item.header[63:40]));
      in_flight++;
    end else begin
      inv_slots++;
      quiet_slots = INVALIDATION_QUIET;
      // headers behind the slot see only the new tables
      if (kind == KIND_INV_ALL)
        stale_leaves.delete();
      else
        stale_leaves.delete(item.header[35:0]);
    end
  endtask

  task automatic empty_slot();
    bit [63:0] noise = random.next();
    lookup_valid = 1'b0;
    lookup_kind = noise[2:0];
    lookup_header = {noise, random.next()};
    lookup_mode = noise[4:3];
    lookup_dir_base = noise[29:5];
    since_relookup++;
  endtask

  // one gap a cycle, round robin over the kinds, ahead of headers
  function automatic int gap_pick();
    for (int i = 0; i < 3; i++) begin
      int kind = 1 + (gap_turn - 1 + i) % 3;
      if (gaps_owed[kind] > 0)
        return kind;
    end
    return 0;
  endfunction

  // Order of the ingress: the empty slots behind an invalidation, a header
  // placed behind a relookup gap, gaps, then queued headers and invalidations.
  task automatic drive_slot();
    slot_item head = (slot_queue.size() > 0) ? slot_queue[0] : null;
    int gap = gap_pick();
    if (quiet_slots > 0) begin
      quiet_slots--;
      empty_slot();
    end else if (head != null && head.follow >= 0 && since_relookup == head.follow && header_may_enter()) begin
      void'(slot_queue.pop_front());
      put_slot(KIND_HEADER, head);
    end else if (head != null && head.follow > 0 && since_relookup < head.follow) begin
      empty_slot();
    end else if (gap != 0) begin
      gaps_owed[gap]--;
      gap_turn = gap % 3 + 1;
      put_slot(3'(gap), null);
    end else if (head != null && head.follow < 0 && !random.chance(idle_pct) &&
                 (head.kind != KIND_HEADER || header_may_enter())) begin
      void'(slot_queue.pop_front());
      put_slot(head.kind, head);
    end else begin
      empty_slot();
    end
  endtask

  // The top's queue passes one request a cycle to host memory and returns its
  // credit. Memory answers each read after a delay, from the table as it was
  // when it took the read, in any order.
  task automatic drive_walk();
    int ready[$];
    walk_credit = 1'b0;
    if (walk_queue.size() > 0 && random.chance(take_pct)) begin
      read_item read = walk_queue.pop_front();
      read.due = edge_count + random.range(latency_min, latency_max);
      read.error = failing.exists(read.address);
      read.data = read.error ? random.next() : word_at(read.address);
      reads.push_back(read);
      walk_credit = 1'b1;
    end
    foreach (reads[i])
      if (reads[i].due <= edge_count && !held.exists(reads[i].address))
        ready.push_back(i);
    if (ready.size() > 0) begin
      int pick = ready[random.below(ready.size())];
      read_item read = reads[pick];
      reads.delete(pick);
      walk_rsp_valid = 1'b1;
      walk_rsp_level = read.level;
      walk_rsp_entry = ENTRY_BITS'(read.entry);
      walk_rsp_error = read.error;
      walk_rsp_data = read.data;
      if (!read.level && !read.error && read.data[0]) begin
        entry_state[read.entry] = 2;
        entry_leaf[read.entry] = read.data[43:15];
        leaf_since[read.entry] = edge_count + LEAF_ASK_EDGES;
      end else begin
        entry_state[read.entry] = 0;
      end
    end else begin
      bit [63:0] noise = random.next();
      walk_rsp_valid = 1'b0;
      walk_rsp_level = noise[0];
      walk_rsp_entry = noise[3:1];
      walk_rsp_error = noise[4];
      walk_rsp_data = random.next();
    end
  endtask

  always @(negedge clk) begin
    if (checks_on && rst_n) begin
      drive_slot();
      drive_walk();
    end else begin
      empty_slot();
      walk_credit = 1'b0;
      walk_rsp_valid = 1'b0;
    end
  end

  // ====================================================================
  // test steps

  task automatic step(int count = 1);
    repeat (count) begin
      @(posedge clk);
      #(period_ns / 4.0);
    end
  endtask

  task automatic finish_run();
    $display("results: %0d translated, %0d pass, %0d unbound, %0d blocked, %0d not present, %0d permission, %0d read error; %0d walks",
             status_count[TRANSLATED], status_count[PASS], status_count[UNBOUND], status_count[BLOCKED],
             status_count[NOT_PRESENT], status_count[PERMISSION], status_count[READ_ERROR], walks_total);
    $display("FIGURE cycles %0d", edge_count);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures in test %s", failures, test_name);
    $finish;
  endtask

  function automatic bit settled();
    return slot_queue.size() == 0 && pending.size() == 0 && walk_queue.size() == 0 && reads.size() == 0 &&
           gaps_owed[1] == 0 && gaps_owed[2] == 0 && gaps_owed[3] == 0 && quiet_slots == 0 &&
           !gap_req_valid && !walk_req_valid && !drain_req;
  endfunction

  // Everything has left, and the last fill and invalidation have passed.
  task automatic wait_quiet(int limit = 20000);
    longint start = edge_count;
    int calm = 0;
    while (calm < 24) begin
      step();
      calm = settled() ? calm + 1 : 0;
      if (edge_count - start > limit) begin
        fail($sformatf("the partition did not settle within %0d edges (%0d headers inside, %0d reads open)", limit,
                       pending.size(), walk_queue.size() + reads.size()));
        finish_run();
      end
    end
    if (walks_counted != dir_reads)
      fail($sformatf("count_walk pulsed %0d times for %0d walks", walks_counted, dir_reads));
    if (inv_dones != inv_slots)
      fail($sformatf("inv_done pulsed %0d times for %0d invalidation slots", inv_dones, inv_slots));
  endtask

  task automatic wait_sent(int limit = 5000);
    longint start = edge_count;
    while (slot_queue.size() > 0) begin
      step();
      if (edge_count - start > limit) begin
        fail("the queued slots did not enter");
        finish_run();
      end
    end
  endtask

  function automatic bit read_open(bit [35:0] key);
    bit [40:0] at = leaf_word(key, bus_base[key[15:8]]);
    foreach (reads[i])
      if (reads[i].address == at)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic wait_read(bit [35:0] key, int limit = 2000);
    longint start = edge_count;
    while (!read_open(key)) begin
      step();
      if (edge_count - start > limit) begin
        fail($sformatf("no leaf read of key %h", key));
        finish_run();
      end
    end
  endtask

  task automatic wait_left(slot_item item, int limit = 5000);
    longint start = edge_count;
    while (item.left < 0) begin
      step();
      if (edge_count - start > limit) begin
        fail($sformatf("header %h did not leave", item.header));
        finish_run();
      end
    end
  endtask

  // Reset lasts RESET_EDGES edges. Everything inside is lost, and the memory
  // side and the ingress start again with it.
  task automatic apply_reset();
    rst_n = 1'b0;
    step(RESET_EDGES);
    slot_queue.delete();
    pending.delete();
    key_order.delete();
    walk_queue.delete();
    reads.delete();
    stale_leaves.delete();
    relookup_edges.delete();
    issues.delete();
    last_issued = ENTRIES - 1;
    for (int e = 0; e < ENTRIES; e++)
      entry_state[e] = 0;
    for (int k = 0; k < 4; k++)
      gaps_owed[k] = 0;
    in_flight = 0;
    quiet_slots = 0;
    since_relookup = 1000;
    dir_reads = 0;
    walks_counted = 0;
    inv_slots = 0;
    inv_dones = 0;
    rst_n = 1'b1;
    step(2);
  endtask

  task automatic start_up();
    for (int b = 0; b < 3; b++) begin
      bit [63:0] noise = random.next();
      bit [7:0] bus = 8'h10 + 8'(b);
      bus_base[bus] = {1'b0, noise[23:0]};
      translate_buses.push_back(bus);
    end
    step(2);
    checks_on = 1'b1;
    apply_reset();
  endtask

  task automatic warm(ref bit [35:0] keys[$]);
    foreach (keys[i])
      send_key(keys[i]);
    wait_quiet();
  endtask

  // ====================================================================
  // ports: every outcome in random traffic, plain hits, reset in traffic

  task automatic random_traffic(int count, ref bit [35:0] keys[$]);
    repeat (count) begin
      int pick = random.below(100);
      if (pick < 80)
        send_key(keys[random.below(keys.size())]);
      else
        send_other(2'(1 + random.below(3)));
    end
  endtask

  task automatic test_ports();
    bit [35:0] keys[$];
    bit [35:0] cached[$];
    longint hits_before;
    longint translated_before;
    longint walks_before;
    for (int i = 0; i < 24; i++) begin
      bit [35:0] key = new_key();
      int dir_state = 0;
      int leaf_state = 0;
      bit [3:0] allowed = 4'hF;
      case (i % 12)
        1: allowed = 4'b0001;
        2: allowed = 4'b0110;
        3: dir_state = 1;
        4: leaf_state = 1;
        5: dir_state = 2;
        6: leaf_state = 2;
        default: ;
      endcase
      build(key, dir_state, leaf_state, allowed);
      keys.push_back(key);
      if (dir_state == 0 && leaf_state == 0)
        cached.push_back(key);
    end

    // traffic with slow memory and a busy ingress
    idle_pct = 20;
    take_pct = 60;
    latency_min = 2;
    latency_max = 40;
    random_traffic(700, keys);
    wait_quiet();

    // Every present key is cached and nothing walks, so each header is a
    // plain hit and counts once on count_hit.
    idle_pct = 0;
    take_pct = 100;
    hits_before = hits_counted;
    translated_before = translated_left;
    walks_before = dir_reads;
    repeat (300) begin
      if (random.chance(85))
        send_key(cached[random.below(cached.size())], LATENCY_PLAIN);
      else
        send_other(2'(1 + random.below(3)));
    end
    wait_quiet();
    if (dir_reads != walks_before)
      fail($sformatf("%0d walks while every key was cached", dir_reads - walks_before));
    if (hits_counted - hits_before != translated_left - translated_before)
      fail($sformatf("count_hit pulsed %0d times for %0d translated hits", hits_counted - hits_before,
                     translated_left - translated_before));

    // reset with walks open and the park pool in use
    idle_pct = 10;
    latency_min = 20;
    latency_max = 80;
    for (int round = 0; round < 3; round++) begin
      random_traffic(120, keys);
      step(random.range(40, 140));
      apply_reset();
      latency_min = 2;
      latency_max = 30;
      random_traffic(200, keys);
      wait_quiet();
    end
  endtask

  // ====================================================================
  // invalidate: both scopes against cached keys and walks in progress

  task automatic test_invalidate();
    bit [35:0] keys[$];
    bit [35:0] key;
    slot_item first;
    slot_item item;
    longint done_before;
    for (int i = 0; i < 16; i++) begin
      key = new_key();
      build(key, 0, 0, 4'hF);
      keys.push_back(key);
    end
    latency_min = 2;
    latency_max = 16;
    warm(keys);

    for (int round = 0; round < 6; round++) begin
      // new translations, with headers on both sides of the slot
      for (int i = 0; i < 4; i++)
        change_leaf(keys[random.below(keys.size())], 4'hF);
      for (int i = 0; i < 6; i++)
        send_key(keys[random.below(keys.size())]);
      if (round % 2 == 0) begin
        invalidate_all();
      end else begin
        key = keys[random.below(keys.size())];
        invalidate_key(key);
        send_key(key);
      end
      for (int i = 0; i < 10; i++)
        send_key(keys[random.below(keys.size())]);
      wait_quiet();
      // the new translations are cached once walked
      foreach (keys[i])
        send_key(keys[i]);
      wait_quiet();
    end

    // A scope-2 slot leaves every other key cached.
    key = keys[0];
    change_leaf(key, 4'hF);
    invalidate_key(key);
    wait_quiet();
    foreach (keys[i])
      send_key(keys[i], (i == 0) ? LATENCY_ANY : LATENCY_PLAIN);
    wait_quiet();

    // A walk in progress across the slot goes stale: its headers take its
    // result, its fill is dropped, and inv_done waits until it has retired.
    for (int round = 0; round < 4; round++) begin
      key = keys[random.below(keys.size())];
      invalidate_key(key);
      wait_quiet();
      hold_key(key);
      first = send(key);
      wait_read(key);
      change_leaf(key, 4'hF);
      for (int i = 0; i < 2; i++)
        send_key(key);
      done_before = inv_dones;
      if (round % 2 == 0)
        invalidate_all();
      else
        invalidate_key(key);
      for (int i = 0; i < 3; i++)
        send_key(key);
      wait_sent();
      step(60);
      if (inv_dones != done_before)
        fail("inv_done pulsed while a stale walk still held headers");
      release_key(key);
      wait_left(first);
      wait_quiet();
      item = send(key);
      item.latency = LATENCY_PLAIN;
      wait_quiet();
    end
  endtask

  // ====================================================================
  // wait: the wait list, its relookups and the waiting-key filter

  task automatic test_wait();
    bit [35:0] cached[$];
    for (int i = 0; i < 8; i++) begin
      bit [35:0] key = new_key();
      build(key, 0, 0, 4'hF);
      cached.push_back(key);
    end
    warm(cached);

    // Every entry walks and is held, one of them for key K. W misses with no
    // entry free and waits, and after its relookup finds none K2 waits behind
    // it. When K's entry retires, W's relookup takes that entry, and H of key
    // K enters right behind it or one or two slots later. K2 sits in another
    // bucket of the filter than W, so H must wait behind K2.
    for (int offset = 0; offset < 3; offset++) begin
      bit [35:0] walking[$];
      bit [35:0] key;
      bit [35:0] waiting;
      slot_item head;
      slot_item last;
      int relookups_before;
      bit [3:0] bucket;
      for (int i = 0; i < ENTRIES; i++) begin
        bit [35:0] other = new_key();
        build(other, 0, 0, 4'hF);
        hold_key(other);
        walking.push_back(other);
      end
      key = walking[ENTRIES - 1];
      bucket = bucket_of(key);
      waiting = new_key(int'(bucket + 4'd1));
      build(waiting, 0, 0, 4'hF);
      foreach (walking[i])
        send_key(walking[i]);
      foreach (walking[i])
        wait_read(walking[i]);
      void'(send(waiting));
      head = send(key);
      wait_sent();
      step(20);
      relookups_before = gaps_asked[KIND_RELOOKUP];
      step(40);
      if (gaps_asked[KIND_RELOOKUP] != relookups_before)
        fail("a relookup was asked for after one that found no entry, before any entry retired");

      // hits of other buckets keep flowing
      foreach (cached[i])
        if (bucket_of(cached[i]) != bucket && bucket_of(cached[i]) != bucket + 4'd1)
          send_key(cached[i], LATENCY_PLAIN);
      wait_sent();

      last = header_item(key, MODE_TRANSLATE, 4'b0001);
      last.follow = offset;
      last.latency = LATENCY_WAITS;
      slot_queue.push_back(last);
      release_key(key);
      wait_left(last);
      if (head.left < 0 || head.left > last.left)
        fail("a header of a key left ahead of an older waiting header of that key");
      foreach (walking[i])
        release_key(walking[i]);
      wait_quiet();
    end

    // more misses than entries, with hits of their buckets among them
    for (int round = 0; round < 4; round++) begin
      bit [35:0] fresh[$];
      for (int i = 0; i < ENTRIES + 6; i++) begin
        bit [35:0] key = new_key();
        build(key, 0, (i % 5 == 4) ? 1 : 0, 4'hF);
        hold_key(key);
        fresh.push_back(key);
      end
      foreach (fresh[i]) begin
        send_key(fresh[i]);
        send_key(cached[random.below(cached.size())]);
        if (random.chance(40))
          send_key(fresh[random.below(i + 1)]);
      end
      // the park pool fills, so some of these enter only after the releases
      step(60);
      foreach (fresh[i]) begin
        release_key(fresh[i]);
        step(random.range(1, 6));
      end
      wait_quiet();
    end
  endtask

  // ====================================================================

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    random = new(64'(seed));
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    start_up();
    case (test_name)
      "ports": test_ports();
      "invalidate": test_invalidate();
      "wait": test_wait();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_quiet();
    finish_run();
  end

endmodule
