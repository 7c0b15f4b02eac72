// Self-checking top-level testbench of ptc_top
module ptc_tb;
  import ptc_model_pkg::*;
  import ptc_tb_pkg::*;

  // Reset acts at the first edge that samples rst_n low, where a transfer may
  // still happen and is lost, and ports are held from the next edge. At
  // power-on nothing is judged until the reset has had a few edges to act.
  localparam int RESET_ENTRY_EDGES = 1;
  localparam int POWER_ON_EDGES = 4;

  // Edges are counted from the first rising edge after rst_n rises, as 0. The
  // logic leaves reset at the fourth (count 3), so the fifth (count 4) is the
  // first that it acts on: dev_req_ready and inv_req_ready rise there and are
  // first seen high at count 5, and an AHB-Lite address phase that ends there
  // is served. Tests wait RESET_EXIT_EDGES before their first access.
  localparam int RESET_READY_EDGE = 4;
  localparam int RESET_EXIT_EDGES = 9;

  localparam int STALL_LIMIT = 10000;

  // A hit takes at most this many cycles from the west port register to the
  // east port register (nine as designed).
  localparam int HIT_LIMIT = 10;

  // l1_reads: edges that a level-1 read may take to go out after its header
  // is accepted, and how long the test waits for reads at all
  localparam int L1_READ_LIMIT = 40;
  localparam int L1_WAIT_EDGES = 300;

  // park_hosts: hits of the other hosts offered back to back, and the edges
  // in which they must all be accepted
  localparam int PARK_HOSTS_HITS = 500;
  localparam int PARK_HOSTS_LIMIT = 550;

  // filter: edges of back-to-back headers counted at the west port, and how
  // many of them must be accepted
  localparam int FILTER_WINDOW = 1000;
  localparam int FILTER_ACCEPT_MIN = 990;

  // inv_egress: hits of one key sent while the east side is stopped, enough
  // to fill the egress buffer, and the edges the east side stays stopped
  localparam int EGRESS_HEADERS = 16;
  localparam int EGRESS_STOP_EDGES = 200;

  // wait_head: delays of the hit after the key's walk ends, from the miss's
  // move into the free entry to the relookup of the key's waiting header
  localparam int WAIT_HEAD_FIRST = 0;
  localparam int WAIT_HEAD_LAST = 40;

  // stale_wait: headers parked behind the entry that goes stale
  localparam int STALE_PARKED = 6;

  // walk_req_id and walk_rsp_id: 4 + log2(MISS_ENTRIES) bits at the default of 8
  localparam int WALK_ID_BITS = 7;

  // mixed traffic: cycles between invalidations, and the share of hot-key
  // headers that must leave as plain hits
  localparam int MIXED_INVALIDATION_SPACING = 400;
  localparam int MIXED_PLAIN_HIT_PCT = 25;

  localparam int PHASE_RUNNING = 0;
  localparam int PHASE_RESET = 1;
  localparam int PHASE_UNSURE = 2;
  localparam int PHASE_LEAVING = 3;

  // clock and reset
  real period_ns = 1.176;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // device side
  logic dev_req_valid = 1'b0;
  logic dev_req_ready;
  logic [127:0] dev_req_header = '0;

  // host side
  logic host_req_valid;
  logic host_req_ready = 1'b0;
  logic [127:0] host_req_header;
  logic [1:0] host_req_host;
  logic [15:0] host_req_domain;
  logic [2:0] host_req_status;

  // walk reads
  logic walk_req_valid;
  logic walk_req_ready = 1'b0;
  logic [63:0] walk_req_addr;
  logic [1:0] walk_req_host;
  logic [WALK_ID_BITS-1:0] walk_req_id;
  logic walk_rsp_valid = 1'b0;
  logic [127:0] walk_rsp_data = '0;
  logic [WALK_ID_BITS-1:0] walk_rsp_id = '0;
  logic walk_rsp_error = 1'b0;

  // invalidation
  logic inv_req_valid = 1'b0;
  logic inv_req_ready;
  logic [1:0] inv_req_scope = '0;
  logic [1:0] inv_req_host = '0;
  logic [15:0] inv_req_rid = '0;
  logic [19:0] inv_req_pasid = '0;
  logic inv_cpl_valid;
  logic inv_cpl_ready = 1'b0;

  // AHB-Lite
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  // scan, held off
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // the register block is the only subordinate on its bus
  assign ahb_hready = ahb_hreadyout;

  ptc_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .dev_req_valid   (dev_req_valid),
    .dev_req_ready   (dev_req_ready),
    .dev_req_header  (dev_req_header),
    .host_req_valid  (host_req_valid),
    .host_req_ready  (host_req_ready),
    .host_req_header (host_req_header),
    .host_req_host   (host_req_host),
    .host_req_domain (host_req_domain),
    .host_req_status (host_req_status),
    .walk_req_valid  (walk_req_valid),
    .walk_req_ready  (walk_req_ready),
    .walk_req_addr   (walk_req_addr),
    .walk_req_host   (walk_req_host),
    .walk_req_id     (walk_req_id),
    .walk_rsp_valid  (walk_rsp_valid),
    .walk_rsp_data   (walk_rsp_data),
    .walk_rsp_id     (walk_rsp_id),
    .walk_rsp_error  (walk_rsp_error),
    .inv_req_valid   (inv_req_valid),
    .inv_req_ready   (inv_req_ready),
    .inv_req_scope   (inv_req_scope),
    .inv_req_host    (inv_req_host),
    .inv_req_rid     (inv_req_rid),
    .inv_req_pasid   (inv_req_pasid),
    .inv_cpl_valid   (inv_cpl_valid),
    .inv_cpl_ready   (inv_cpl_ready),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ====================================================================
  // bench state

  ptc_model model;
  ptc_random random;
  ptc_world world;
  string run_name = "workload";
  string test_name = "workload";
  string seed_text = "1";
  longint seed = 1;
  longint edge_count = 0;
  longint edge_limit = 200000;
  longint last_progress = 0;
  int miss_entries = 16;
  int park_slots = 32;

  // reset tracking
  bit in_reset = 1'b1;
  bit checks_on = 1'b0;
  longint fall_edge = 0;
  longint rise_edge = -1;
  longint falls[$];
  longint rises[$];
  bit dev_opened = 1'b0;
  bit inv_opened = 1'b0;
  int entry_active_max = 0;
  int dev_open_max = 0;
  int inv_open_max = 0;
  int ahb_open_max = 0;
  longint binding_address_edge = -1;

  // device side
  dev_item dev_queue[$];
  bit dev_presenting = 1'b0;
  int dev_idle_pct = 0;
  longint dev_stalled = 0;
  longint dev_accepted = 0;

  // headers followed one by one, by serial
  longint watch_accepted[longint];
  int watch_latency[longint];
  bit [2:0] watch_status[longint];

  // host side
  int host_ready_mode = 0;
  int host_ready_pct = 100;
  int host_burst_left = 0;
  bit host_burst_level = 1'b1;
  longint last_ready_low = -1;
  longint last_port_idle = -1;
  longint east_clear_since = -1;
  bit host_held = 1'b0;
  logic [127:0] held_header;
  logic [1:0] held_host;
  logic [15:0] held_domain;
  logic [2:0] held_status;

  // a measured burst of headers, by serial
  bit burst_on = 1'b0;
  longint burst_first_serial = 0;
  longint burst_last_serial = -1;
  longint burst_first_exit = -1;
  longint burst_last_exit = -1;
  int burst_count = 0;
  int burst_hits = 0;
  int burst_latency_max = 0;

  // walk side
  response_item responses[$];
  longint hold_until[bit [45:0]];
  bit snapshot_at[bit [45:0]];
  bit error_once[bit [45:0]];
  longint read_seen[bit [45:0]];
  int walk_latency_min = 4;
  int walk_latency_max = 40;
  int walk_error_pct = 0;
  int walk_ready_pct = 100;
  int walk_gap_pct = 0;
  int spurious_pct = 0;
  int near_pct = 0;
  int near_bit = 0;
  bit walk_held = 1'b0;
  logic [63:0] held_addr;
  logic [1:0] held_walk_host;
  logic [WALK_ID_BITS-1:0] held_id;

  // invalidation
  inv_item inv_queue[$];
  inv_item inv_current;
  inv_item inv_open;
  bit inv_risen = 1'b0;
  int inv_cpl_ready_pct = 100;
  int inv_completed = 0;

  // AHB-Lite
  ahb_transfer ahb_queue[$];
  ahb_transfer ahb_address_phase;
  ahb_transfer ahb_data_phase;
  bit ahb_error_first = 1'b0;
  bit ahb_served_since_rise = 1'b0;
  bit params_known = 1'b0;

  // The design's own assertions are off from power-on until its reset has
  // acted, since its registers hold anything before that
  initial begin
    $assertoff;
  end

  // ====================================================================
  // clock

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ====================================================================
  // monitors, all at the rising edge and in one process

  function automatic bit reset_settling();
    return in_reset && edge_count < fall_edge + RESET_ENTRY_EDGES;
  endfunction

  function automatic bit reset_holding();
    return in_reset && edge_count >= fall_edge + RESET_ENTRY_EDGES;
  endfunction

  task automatic monitor_reset();
    if (!rst_n && !in_reset) begin
      in_reset = 1'b1;
      fall_edge = edge_count;
      falls.push_back(edge_count);
      model.reset_asserted(edge_count);
      responses_go_stale();
    end else if (rst_n && in_reset) begin
      in_reset = 1'b0;
      rise_edge = edge_count;
      rises.push_back(edge_count);
      model.reset_released(edge_count);
      inv_open = null;
      inv_risen = 1'b0;
      dev_opened = 1'b0;
      inv_opened = 1'b0;
      ahb_served_since_rise = 1'b0;
      host_held = 1'b0;
      walk_held = 1'b0;
    end

    if (in_reset && !checks_on && edge_count >= POWER_ON_EDGES) begin
      checks_on = 1'b1;
      $asserton;
    end
    if (!checks_on)
      return;

    if (reset_holding()) begin
      if (host_req_valid || walk_req_valid || inv_cpl_valid || dev_req_ready || inv_req_ready)
        model.fail($sformatf("a port is active %0d edges into reset (host_req_valid %b walk_req_valid %b inv_cpl_valid %b dev_req_ready %b inv_req_ready %b)",
                             edge_count - fall_edge, host_req_valid, walk_req_valid, inv_cpl_valid,
                             dev_req_ready, inv_req_ready));
    end else if (in_reset) begin
      if (host_req_valid || walk_req_valid || inv_cpl_valid || dev_req_ready || inv_req_ready)
        if (int'(edge_count - fall_edge) + 1 > entry_active_max)
          entry_active_max = int'(edge_count - fall_edge) + 1;
    end else if (rise_edge >= 0) begin
      int since = int'(edge_count - rise_edge);
      if (!dev_opened && dev_req_ready) begin
        dev_opened = 1'b1;
        if (since > dev_open_max)
          dev_open_max = since;
      end
      if (!inv_opened && inv_req_ready) begin
        inv_opened = 1'b1;
        if (since > inv_open_max)
          inv_open_max = since;
      end
      if (since <= RESET_READY_EDGE) begin
        if (host_req_valid || walk_req_valid || inv_cpl_valid || dev_req_ready || inv_req_ready)
          model.fail($sformatf("a port is active before the fifth edge after rst_n rose (edge %0d: host_req_valid %b walk_req_valid %b inv_cpl_valid %b dev_req_ready %b inv_req_ready %b)",
                               since + 1, host_req_valid, walk_req_valid, inv_cpl_valid, dev_req_ready, inv_req_ready));
      end else if (since == RESET_READY_EDGE + 1) begin
        // a binding access served right after reset may take the first slot
        if (!inv_req_ready)
          model.fail("inv_req_ready did not rise at the fifth edge after rst_n rose");
        if (!dev_req_ready && binding_address_edge < rise_edge)
          model.fail("dev_req_ready did not rise at the fifth edge after rst_n rose");
      end
      if (since == RESET_EXIT_EDGES + 1) begin
        if (!dev_opened)
          model.fail($sformatf("dev_req_ready still low %0d edges after rst_n rose", RESET_EXIT_EDGES));
        if (!inv_opened && inv_open == null)
          model.fail($sformatf("inv_req_ready still low %0d edges after rst_n rose", RESET_EXIT_EDGES));
      end
    end
  endtask

  task automatic monitor_dev();
    if (dev_req_valid && !dev_req_ready)
      dev_stalled++;
    model.port_sampled(dev_req_ready, edge_count);
    if (dev_req_valid && dev_req_ready) begin
      longint serial = dev_req_header[63:40];
      model.header_accepted(dev_req_header, edge_count);
      dev_accepted++;
      if (watch_accepted.exists(serial))
        watch_accepted[serial] = edge_count;
      dev_presenting = 1'b0;
      last_progress = edge_count;
    end
  endtask

  task automatic monitor_host();
    if (!host_req_ready) begin
      last_ready_low = edge_count;
      east_clear_since = -1;
    end else if (!host_req_valid && east_clear_since < 0) begin
      east_clear_since = edge_count;
    end
    if (host_held && !in_reset) begin
      if (!host_req_valid || host_req_header != held_header || host_req_host != held_host ||
          host_req_domain != held_domain || host_req_status != held_status)
        model.fail("host_req_* dropped or changed before host_req_ready took it");
    end
    if (host_req_valid && host_req_ready) begin
      longint serial = host_req_header[63:40];
      bit plain = model.is_plain_hit(host_req_header, edge_count);
      bit waits = model.may_wait(host_req_header);
      int latency;
      latency = model.header_left(host_req_header, host_req_host, host_req_domain, host_req_status,
                                  edge_count, last_ready_low, last_port_idle, east_clear_since);
      if (watch_latency.exists(serial)) begin
        watch_latency[serial] = latency;
        watch_status[serial] = host_req_status;
      end
      if (burst_on && serial >= burst_first_serial && serial <= burst_last_serial) begin
        if (burst_first_exit < 0)
          burst_first_exit = edge_count;
        burst_last_exit = edge_count;
        burst_count++;
        if (plain) begin
          burst_hits++;
          if (!waits && latency > burst_latency_max)
            burst_latency_max = latency;
        end
      end
      last_progress = edge_count;
    end
    if (!(host_req_valid && host_req_ready))
      last_port_idle = edge_count;
    host_held = host_req_valid && !host_req_ready;
    held_header = host_req_header;
    held_host = host_req_host;
    held_domain = host_req_domain;
    held_status = host_req_status;
  endtask

  task automatic monitor_walk();
    if (walk_req_addr[63:44] != 0 || walk_req_addr[2:0] != 0)
      model.fail($sformatf("walk_req_addr %h has bits 63:44 or 2:0 set", walk_req_addr));
    // a stale response can meet a new read of its id on one edge, and must not answer it
    if (walk_rsp_valid) begin
      if (model.trace)
        $display("trace %0d: walk_rsp id %0d error %b", edge_count, walk_rsp_id, walk_rsp_error);
      model.walk_response(int'(walk_rsp_id), walk_rsp_error, walk_rsp_data, edge_count);
    end
    if (walk_held && !in_reset) begin
      if (!walk_req_valid || walk_req_addr != held_addr || walk_req_host != held_walk_host || walk_req_id != held_id)
        model.fail("walk_req_* dropped or changed before walk_req_ready took it");
    end
    if (walk_req_valid && walk_req_ready) begin
      response_item item = new();
      model.walk_request(int'(walk_req_id), walk_req_host, walk_req_addr, edge_count);
      for (int i = responses.size() - 1; i >= 0; i--)
        if (responses[i].stale && responses[i].id == int'(walk_req_id))
          responses.delete(i);
      item.id = int'(walk_req_id);
      item.host = walk_req_host;
      item.address = walk_req_addr[43:0];
      item.due = edge_count + random.range(walk_latency_min, walk_latency_max);
      item.stale = in_reset;
      item.snapshot = snapshot_at.exists(place(walk_req_host, walk_req_addr[43:0]));
      if (item.snapshot) begin
        item.data = model.read_block(walk_req_host, walk_req_addr[43:0], edge_count);
        snapshot_at.delete(place(walk_req_host, walk_req_addr[43:0]));
      end
      responses.push_back(item);
      read_seen[{walk_req_host, walk_req_addr[43:0]}] = edge_count;
    end
    walk_held = walk_req_valid && !walk_req_ready;
    held_addr = walk_req_addr;
    held_walk_host = walk_req_host;
    held_id = walk_req_id;
  endtask

  task automatic monitor_inv();
    if (inv_cpl_valid) begin
      if (inv_open == null) begin
        if (!in_reset)
          model.fail("inv_cpl_valid is high with no invalidation outstanding");
      end else begin
        if (!inv_risen) begin
          inv_risen = 1'b1;
          model.invalidation_rise(edge_count, (host_req_valid && !host_req_ready) ? longint'(host_req_header[63:40]) : -1);
        end
        if (inv_cpl_ready) begin
          model.invalidation_taken(edge_count);
          inv_open.completed = edge_count;
          inv_open.done = 1'b1;
          inv_open = null;
          inv_risen = 1'b0;
          inv_completed++;
        end
      end
    end else if (inv_risen && !in_reset) begin
      model.fail("inv_cpl_valid fell before inv_cpl_ready took it");
    end

    if (inv_req_valid && inv_req_ready) begin
      if (inv_open != null)
        model.fail("an invalidation was accepted before the previous completion was taken");
      model.invalidation_accepted(inv_req_scope, inv_req_host, {inv_req_pasid, inv_req_rid}, edge_count);
      inv_current.accepted = edge_count;
      inv_open = inv_current;
      inv_current = null;
    end else if (inv_req_ready && inv_open != null && !in_reset) begin
      model.fail("inv_req_ready is high while an invalidation is outstanding");
    end
  endtask

  function automatic int ahb_reset_phase(longint address_edge, longint done_edge);
    for (int i = 0; i < falls.size(); i++) begin
      longint fall = falls[i];
      longint rise = (i < rises.size()) ? rises[i] : 64'h7FFF_FFFF_FFFF_FFFF;
      if (address_edge >= fall + RESET_ENTRY_EDGES && address_edge < rise)
        return PHASE_RESET;
      if (address_edge >= fall && address_edge < fall + RESET_ENTRY_EDGES)
        return PHASE_UNSURE;
      if (address_edge < fall && done_edge >= fall)
        return PHASE_UNSURE;
      if (address_edge >= rise && address_edge < rise + RESET_READY_EDGE)
        return PHASE_RESET;
      if (address_edge >= rise + RESET_READY_EDGE && address_edge <= rise + RESET_EXIT_EDGES)
        return PHASE_LEAVING;
    end
    return PHASE_RUNNING;
  endfunction

  task automatic check_params(bit [31:0] value);
    int entries = int'(value[4:0]);
    int slots = int'(value[13:8]);
    int expected = (2 * entries > entries + 12) ? 2 * entries : entries + 12;
    if (entries < 8 || entries > 24)
      model.fail($sformatf("PARAMS gives MISS_ENTRIES = %0d, outside 8 to 24", entries));
    if (slots != expected)
      model.fail($sformatf("PARAMS gives %0d park slots for MISS_ENTRIES = %0d, expected %0d", slots, entries, expected));
    if (value[7:5] != 0 || value[31:14] != 0)
      model.fail($sformatf("PARAMS reads %h, with bits set outside its fields", value));
    miss_entries = entries;
    park_slots = slots;
    model.miss_entries = entries;
    model.park_slots = slots;
    params_known = 1'b1;
  endtask

  task automatic ahb_complete(ahb_transfer transfer, bit error, bit [31:0] rdata);
    int phase;
    bit legal = transfer.size == 3'd2 && transfer.address[1:0] == 2'b00;
    transfer.done = 1'b1;
    transfer.error = error;
    transfer.rdata = rdata;
    transfer.done_edge = edge_count;
    phase = ahb_reset_phase(transfer.address_edge, edge_count);
    if (!transfer.selected) begin
      if (error)
        model.fail("a transfer with HSEL low got an ERROR response");
    end else if (phase == PHASE_RESET) begin
      if (!error)
        model.fail($sformatf("AHB %s of %h during reset got OKAY", transfer.write ? "write" : "read", transfer.address));
    end else if (phase == PHASE_RUNNING) begin
      if (error == legal)
        model.fail($sformatf("AHB %s of %h size %0d got %s", transfer.write ? "write" : "read", transfer.address,
                             transfer.size, error ? "ERROR" : "OKAY"));
    end else if (phase == PHASE_LEAVING) begin
      if (error == legal)
        model.fail($sformatf("AHB %s of %h size %0d, address phase ending %0d edges after rst_n rose, got %s",
                             transfer.write ? "write" : "read", transfer.address, transfer.size,
                             transfer.address_edge - rises[rises.size() - 1], error ? "ERROR" : "OKAY"));
      if (!error && !ahb_served_since_rise) begin
        if (int'(transfer.address_edge - rises[rises.size() - 1]) > ahb_open_max)
          ahb_open_max = int'(transfer.address_edge - rises[rises.size() - 1]);
        ahb_served_since_rise = 1'b1;
      end
    end
    if (transfer.binding != null)
      model.binding_end(transfer.address[9:2], transfer.binding, transfer.selected && !error, edge_count);
    if (error || !transfer.selected || !legal)
      return;
    if (transfer.write) begin
      if (transfer.address[11:4] == 8'h01 || transfer.address[11:4] == 8'h02)
        model.counter_written(transfer.address[5], transfer.address[3:2], transfer.wdata);
      return;
    end
    if (transfer.address == 12'h000) begin
      check_params(rdata);
    end else if (transfer.address[11:4] == 8'h01 || transfer.address[11:4] == 8'h02) begin
      // counters are judged by the test that reads them
    end else if (transfer.address[11:10] == 2'b01) begin
      bit [31:0] value;
      bit [31:0] mask;
      if (phase == PHASE_RUNNING) begin
        model.binding_read(transfer.address[9:2], transfer.address_edge, value, mask);
        if (((rdata ^ value) & mask) != 0)
          model.fail($sformatf("BINDING[%h] reads %h, expected %h under mask %h", transfer.address[9:2], rdata,
                               value, mask));
      end
    end else if (rdata != 0) begin
      model.fail($sformatf("unnamed register %h reads %h, expected 0", transfer.address, rdata));
    end
  endtask

  task automatic monitor_ahb();
    bit ready = ahb_hreadyout;
    bit response = ahb_hresp;
    if (!reset_settling()) begin
      if (ahb_error_first) begin
        if (!(response && ready))
          model.fail("ERROR response did not take its second cycle with HREADYOUT high");
      end else if (response && ready) begin
        model.fail("one-cycle ERROR response");
      end
      if (ahb_data_phase == null && (!ready || response))
        model.fail("HREADYOUT low or HRESP ERROR with no transfer in its data phase");
    end
    ahb_error_first = response && !ready;
    if (ready) begin
      if (ahb_data_phase != null)
        ahb_complete(ahb_data_phase, response, ahb_hrdata);
      ahb_data_phase = ahb_address_phase;
      ahb_address_phase = null;
      if (ahb_data_phase != null) begin
        ahb_transfer transfer = ahb_data_phase;
        transfer.address_edge = edge_count;
        if (transfer.selected && transfer.address[11:10] == 2'b01)
          binding_address_edge = edge_count;
        if (transfer.selected && transfer.write && transfer.size == 3'd2 && transfer.address[1:0] == 2'b00 &&
            transfer.address[11:10] == 2'b01)
          transfer.binding = model.binding_start(transfer.address[9:2], transfer.wdata, edge_count);
      end
    end
  endtask

  task automatic watchdog();
    if (edge_count >= edge_limit) begin
      model.fail($sformatf("watchdog: test %s ran past %0d edges", test_name, edge_limit));
      finish_run(0);
    end
    if (model.pending_count() > 0 && edge_count - last_progress > STALL_LIMIT) begin
      model.fail($sformatf("no header moved for %0d edges with %0d pending", STALL_LIMIT, model.pending_count()));
      finish_run(0);
    end
  endtask

  always @(posedge clk) begin
    model.now = edge_count;
    monitor_reset();
    if (checks_on) begin
      monitor_dev();
      monitor_host();
      monitor_walk();
      monitor_inv();
      monitor_ahb();
    end
    watchdog();
    edge_count = edge_count + 1;
    world.now = edge_count;
  end

  // ====================================================================
  // drivers, all at the falling edge and in one process

  function automatic bit [3:0] any_access();
    int pick = random.below(10);
    if (pick < 4)
      return 4'b0001;
    if (pick < 7)
      return 4'b0010;
    if (pick < 8)
      return 4'b0011;
    if (pick < 9)
      return 4'b0000;
    return 4'(random.below(16));
  endfunction

  task automatic drive_dev();
    if (!dev_presenting) begin
      if (dev_queue.size() > 0 && dev_queue[0].at <= edge_count && !random.chance(dev_idle_pct)) begin
        dev_item item = dev_queue.pop_front();
        dev_req_header = item.header;
        dev_req_valid = 1'b1;
        dev_presenting = 1'b1;
      end else begin
        bit [63:0] noise = random.next();
        dev_req_valid = 1'b0;
        dev_req_header = {noise, noise};
      end
    end
  endtask

  task automatic drive_host();
    case (host_ready_mode)
      0: host_req_ready = 1'b1;
      1: host_req_ready = random.chance(host_ready_pct);
      3: host_req_ready = 1'b0;
      default: begin
        if (host_burst_left == 0) begin
          host_burst_level = ~host_burst_level;
          host_burst_left = host_burst_level ? random.range(1, 40) : random.range(1, 30);
        end
        host_burst_left--;
        host_req_ready = host_burst_level;
      end
    endcase
  endtask

  function automatic bit [45:0] place(bit [1:0] host, bit [43:0] address);
    return {host, address};
  endfunction

  // The id encoding is internal, so a near miss is made from an id that the
  // design issued, with one bit flipped in turn. It must name no read that is
  // outstanding or being issued on the edge that samples it.
  function automatic bit near_miss_id(output logic [WALK_ID_BITS-1:0] id);
    int candidates[$];
    response_item item;
    id = '0;
    foreach (responses[i])
      if (!responses[i].stale)
        candidates.push_back(i);
    if (candidates.size() == 0)
      return 1'b0;
    item = responses[candidates[random.below(candidates.size())]];
    id = WALK_ID_BITS'(item.id) ^ (WALK_ID_BITS'(1) << near_bit);
    near_bit = (near_bit + 1) % WALK_ID_BITS;
    if (model.reads.exists(int'(id)) || (walk_req_valid && walk_req_id == id))
      return 1'b0;
    foreach (responses[i])
      if (responses[i].id == int'(id))
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic drive_walk();
    int pick = -1;
    int eligible[$];
    logic [WALK_ID_BITS-1:0] near;
    walk_req_ready = random.chance(walk_ready_pct);
    // A stale response may not arrive on the edge that takes a new read of its id.
    if (walk_req_valid && walk_req_ready)
      for (int i = responses.size() - 1; i >= 0; i--)
        if (responses[i].stale && responses[i].id == int'(walk_req_id))
          responses.delete(i);
    if (!random.chance(walk_gap_pct)) begin
      foreach (responses[i]) begin
        response_item item = responses[i];
        bit [45:0] where = place(item.host, item.address);
        if (!item.stale && hold_until.exists(where)) begin
          if (hold_until[where] < 0 || hold_until[where] > edge_count)
            continue;
          if (hold_until[where] == edge_count) begin
            pick = i;
            break;
          end
        end
        if (item.due <= edge_count)
          eligible.push_back(i);
      end
      if (pick < 0 && eligible.size() > 0)
        pick = eligible[random.below(eligible.size())];
    end
    if (pick >= 0) begin
      response_item item = responses[pick];
      bit [45:0] where = place(item.host, item.address);
      bit error = 1'b0;
      responses.delete(pick);
      if (!item.stale) begin
        hold_until.delete(where);
        if (error_once.exists(where)) begin
          error = 1'b1;
          error_once.delete(where);
        end else begin
          error = random.chance(walk_error_pct);
        end
      end
      walk_rsp_valid = 1'b1;
      walk_rsp_id = WALK_ID_BITS'(item.id);
      walk_rsp_error = error;
      if (error || item.stale)
        walk_rsp_data = {random.next(), random.next()};
      else if (item.snapshot)
        walk_rsp_data = item.data;
      else
        walk_rsp_data = model.read_block(item.host, item.address, edge_count);
    end else if (!in_reset && near_pct > 0 && random.chance(near_pct) && near_miss_id(near)) begin
      // one bit away from an outstanding read and matching none, so it is ignored
      walk_rsp_valid = 1'b1;
      walk_rsp_id = near;
      walk_rsp_error = random.chance(70);
      walk_rsp_data = {random.next(), random.next()};
    end else if (!in_reset && model.reads_outstanding() == 0 && responses.size() == 0 && !walk_req_valid &&
                 random.chance(spurious_pct)) begin
      // no read is outstanding, so any id must be ignored
      walk_rsp_valid = 1'b1;
      walk_rsp_id = WALK_ID_BITS'(random.below(1 << WALK_ID_BITS));
      walk_rsp_error = random.chance(50);
      walk_rsp_data = {random.next(), random.next()};
    end else begin
      walk_rsp_valid = 1'b0;
      walk_rsp_id = WALK_ID_BITS'(random.below(1 << WALK_ID_BITS));
      walk_rsp_error = random.chance(50);
      walk_rsp_data = {random.next(), random.next()};
    end
  endtask

  task automatic responses_go_stale();
    foreach (responses[i]) begin
      responses[i].stale = 1'b1;
      responses[i].due = edge_count + random.range(1, 16);
    end
  endtask

  task automatic drive_inv();
    if (inv_current == null && inv_queue.size() > 0 && inv_queue[0].at <= edge_count)
      inv_current = inv_queue.pop_front();
    if (inv_current != null) begin
      inv_req_valid = 1'b1;
      inv_req_scope = inv_current.scope;
      inv_req_host = inv_current.host;
      inv_req_rid = inv_current.key[15:0];
      inv_req_pasid = inv_current.key[35:16];
    end else begin
      bit [63:0] noise = random.next();
      inv_req_valid = 1'b0;
      inv_req_scope = noise[1:0];
      inv_req_host = noise[3:2];
      inv_req_rid = noise[19:4];
      inv_req_pasid = noise[39:20];
    end
    inv_cpl_ready = random.chance(inv_cpl_ready_pct);
  endtask

  task automatic drive_ahb();
    bit [63:0] noise = random.next();
    if (ahb_address_phase == null && ahb_queue.size() > 0)
      ahb_address_phase = ahb_queue.pop_front();
    if (ahb_address_phase != null) begin
      ahb_hsel = ahb_address_phase.selected;
      ahb_htrans = 2'b10;
      ahb_haddr = ahb_address_phase.address;
      ahb_hwrite = ahb_address_phase.write;
      ahb_hsize = ahb_address_phase.size;
    end else begin
      ahb_hsel = noise[40] & noise[41];
      ahb_htrans = 2'b00;
      ahb_haddr = noise[11:0];
      ahb_hwrite = noise[12];
      ahb_hsize = 3'd2;
    end
    if (ahb_data_phase != null && ahb_data_phase.write)
      ahb_hwdata = ahb_data_phase.wdata;
    else
      ahb_hwdata = noise[63:32];
  endtask

  // nothing is offered before the first reset has acted
  always @(negedge clk) begin
    if (checks_on) begin
      drive_dev();
      drive_host();
      drive_walk();
      drive_inv();
      drive_ahb();
    end
  end

  // ====================================================================
  // test steps

  // tests act a quarter period after each rising edge
  task automatic step(int count = 1);
    repeat (count) begin
      @(posedge clk);
      #(period_ns / 4.0);
    end
  endtask

  task automatic finish_run(bit normal);
    if (normal && model.pending_count() > 0)
      model.report_lost();
    $display("reset: outputs active up to %0d edges after rst_n fell; ports opened %0d (dev) %0d (inv) %0d (ahb) edges after it rose",
             entry_active_max, dev_open_max, inv_open_max, ahb_open_max);
    $display("west port: %0d hits seen diverted to the hold queue, %0d of them last in the queue and timed against the port's opening",
             model.diverted_seen, model.queue_ends_seen);
    $display("FIGURE cycles %0d", edge_count);
    if (model.failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures in run %s (last test %s)", model.failures, run_name, test_name);
    $finish;
  endtask

  task automatic send(bit [127:0] header, longint at = 0);
    dev_item item = new();
    item.header = header;
    item.at = at;
    dev_queue.push_back(item);
  endtask

  task automatic send_key(bit [35:0] key, longint at = 0);
    send(world.header(key, any_access()), at);
  endtask

  task automatic send_watched(bit [35:0] key, longint at, output longint serial);
    send_key(key, at);
    serial = world.serial;
    watch_accepted[serial] = -1;
    watch_latency[serial] = -1;
  endtask

  function automatic bit settled();
    return dev_queue.size() == 0 && !dev_presenting && model.pending_count() == 0 &&
           model.reads_outstanding() == 0 && inv_queue.size() == 0 && inv_current == null &&
           inv_open == null && ahb_queue.size() == 0 && ahb_address_phase == null && ahb_data_phase == null;
  endfunction

  task automatic wait_quiet(int limit = 20000);
    longint start = edge_count;
    while (!settled()) begin
      step();
      if (edge_count - start > limit) begin
        model.fail($sformatf("the instance did not settle within %0d edges (%0d headers pending, %0d reads outstanding, invalidation open %b)",
                             limit, model.pending_count(), model.reads_outstanding(), inv_open != null));
        finish_run(0);
      end
    end
  endtask

  task automatic wait_sent(int limit = 20000);
    longint start = edge_count;
    while (dev_queue.size() > 0 || dev_presenting) begin
      step();
      if (edge_count - start > limit) begin
        model.fail("the west port stopped taking headers");
        finish_run(0);
      end
    end
  endtask

  // walk responder control
  task automatic hold(bit [1:0] host, bit [43:0] address);
    hold_until[place(host, address)] = -1;
  endtask

  // the response will carry the memory as it was when the read was taken
  task automatic hold_snapshot(bit [1:0] host, bit [43:0] address);
    hold_until[place(host, address)] = -1;
    snapshot_at[place(host, address)] = 1'b1;
  endtask

  task automatic release_at(bit [1:0] host, bit [43:0] address, longint at);
    hold_until[place(host, address)] = at;
  endtask

  function automatic bit read_waiting(bit [1:0] host, bit [43:0] address);
    foreach (responses[i])
      if (!responses[i].stale && responses[i].host == host && responses[i].address == address)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic wait_read(bit [1:0] host, bit [43:0] address, int limit = 5000);
    longint start = edge_count;
    while (!read_waiting(host, address)) begin
      step();
      if (edge_count - start > limit) begin
        model.fail($sformatf("no walk read of host %0d at %h", host, address));
        finish_run(0);
      end
    end
  endtask

  // register access
  task automatic ahb_do(bit write, bit [11:0] address, bit [31:0] data, bit [2:0] size, bit selected,
                        output ahb_transfer transfer);
    transfer = new(write, address, data, size, selected);
    ahb_queue.push_back(transfer);
    while (!transfer.done)
      step();
  endtask

  function automatic ahb_transfer ahb_post(bit write, bit [11:0] address, bit [31:0] data, bit [2:0] size = 3'd2,
                                           bit selected = 1'b1);
    ahb_transfer transfer = new(write, address, data, size, selected);
    ahb_queue.push_back(transfer);
    return transfer;
  endfunction

  task automatic ahb_write(bit [11:0] address, bit [31:0] data);
    ahb_transfer transfer;
    ahb_do(1'b1, address, data, 3'd2, 1'b1, transfer);
  endtask

  task automatic ahb_read(bit [11:0] address, output bit [31:0] data);
    ahb_transfer transfer;
    ahb_do(1'b0, address, 32'd0, 3'd2, 1'b1, transfer);
    data = transfer.rdata;
  endtask

  function automatic bit [11:0] binding_register(bit [7:0] bus);
    return {2'b01, bus, 2'b00};
  endfunction

  task automatic bind_bus(bit [7:0] bus, bit valid, bit [1:0] host, bit [1:0] mode, bit [24:0] base);
    world.set_bus(bus, valid, host, mode, base);
    ahb_write(binding_register(bus), world.binding_word(bus));
  endtask

  task automatic invalidate(bit [1:0] scope, bit [1:0] host, bit [35:0] key, longint at, output inv_item item);
    item = new();
    item.scope = scope;
    item.host = host;
    item.key = key;
    item.at = at;
    inv_queue.push_back(item);
  endtask

  task automatic wait_accepted(inv_item item, int limit = 5000);
    longint start = edge_count;
    while (item.accepted < 0) begin
      step();
      if (edge_count - start > limit) begin
        model.fail("inv_req was not accepted");
        finish_run(0);
      end
    end
  endtask

  task automatic check_counters();
    bit [31:0] value;
    wait_quiet();
    for (int h = 0; h < 4; h++) begin
      ahb_read(12'h010 + 12'(4 * h), value);
      model.check_hit_count(2'(h), value);
      ahb_read(12'h020 + 12'(4 * h), value);
      model.check_walk_count(2'(h), value);
    end
  endtask

  task automatic write_counter(bit walk, bit [1:0] host, bit [31:0] value);
    ahb_write((walk ? 12'h020 : 12'h010) + {8'd0, host, 2'b00}, value);
  endtask

  task automatic start_burst(int count, ref bit [35:0] keys[$]);
    burst_on = 1'b1;
    burst_first_serial = world.serial + 1;
    burst_last_serial = world.serial + count;
    burst_first_exit = -1;
    burst_last_exit = -1;
    burst_count = 0;
    burst_hits = 0;
    burst_latency_max = 0;
    repeat (count)
      send_key(keys[random.below(keys.size())]);
  endtask

  // whole headers per 100 cycles at the east port over the burst
  function automatic int burst_throughput(int count);
    if (count == 0)
      return 0;
    return int'((64'(count) * 100) / (burst_last_exit - burst_first_exit + 1));
  endfunction

  task automatic start_up();
    bit [31:0] value;
    rst_n = 1'b0;
    step(12);
    rst_n = 1'b1;
    step(RESET_EXIT_EDGES + 2);
    ahb_read(12'h000, value);
    if (!params_known)
      model.fail("PARAMS could not be read");
  endtask

  // translate buses, one directory base each
  task automatic bind_translate(bit [7:0] first_bus, int per_host, ref bit [7:0] buses[$]);
    for (int h = 0; h < 4; h++)
      for (int b = 0; b < per_host; b++) begin
        bit [7:0] bus = first_bus + 8'(h * per_host + b);
        bind_bus(bus, 1'b1, 2'(h), MODE_TRANSLATE, world.new_dir_base());
        buses.push_back(bus);
      end
  endtask

  // keys in groups that share a directory entry, with every access allowed
  task automatic make_keys(bit [7:0] bus, int groups, int per_group, ref bit [35:0] keys[$]);
    for (int g = 0; g < groups; g++) begin
      bit [35:0] first = world.new_key(bus);
      world.build(first, 100, 100, 4'hF);
      keys.push_back(first);
      for (int s = 1; s < per_group; s++) begin
        bit [35:0] sibling = world.sibling_key(first);
        world.build(sibling, 100, 100, 4'hF);
        keys.push_back(sibling);
      end
    end
  endtask

  task automatic warm(ref bit [35:0] keys[$]);
    foreach (keys[i])
      send_key(keys[i]);
    wait_quiet();
    step(FILL_SETTLE + 4);
  endtask

  // ====================================================================
  // workload: sustained hits on all four hosts

  task automatic test_workload();
    bit [7:0] buses[$];
    bit [35:0] keys[$];
    int throughput;
    world.set_limit = REMAP_WAYS;
    walk_latency_min = 6;
    walk_latency_max = 40;
    for (int h = 0; h < 4; h++)
      write_counter(1'b1, 2'(h), 32'hFFFF_FFF0 + 32'(h));
    bind_translate(8'h10, 2, buses);
    foreach (buses[i])
      make_keys(buses[i], 6, 6, keys);
    warm(keys);
    check_counters();
    for (int h = 0; h < 4; h++)
      write_counter(1'b0, 2'(h), (h == 0) ? 32'hFFFF_FF00 : 32'(random.next()));
    step(8);

    start_burst(2400, keys);
    wait_quiet();
    if (burst_count != 2400 || burst_hits != 2400)
      model.fail($sformatf("workload burst: %0d of 2400 headers left, %0d as plain hits", burst_count, burst_hits));
    throughput = burst_throughput(burst_hits);
    $display("FIGURE hit_throughput_pct %0d", throughput);
    $display("FIGURE hit_latency_max_cycles %0d", burst_latency_max);
    check_counters();
  endtask

  // ====================================================================
  // fill: one key around its fill, streams of one key, four hosts at one address

  task automatic sweep_fill(bit [1:0] host, bit [7:0] bus);
    bit [35:0] swept[$];
    longint plain_before;
    bit [35:0] previous = 0;
    for (int offset = -8; offset <= 20; offset++) begin
      for (int variant = 0; variant < 2; variant++) begin
        bit [35:0] key;
        bit [43:0] leaf_at;
        longint release_edge;
        if (variant == 0) begin
          key = world.new_key(bus);
          world.build(key, 100, 100, 4'hF);
        end else begin
          key = world.sibling_key(previous);
          world.build(key, 100, 100, 4'b0011);
        end
        previous = key;
        leaf_at = world.leaf_at(key);
        hold(host, leaf_at);
        send_key(key);
        wait_read(host, leaf_at);
        release_edge = edge_count + 10;
        release_at(host, leaf_at, release_edge);
        send_key(key, release_edge + offset);
        if (variant == 1) begin
          send_key(key, release_edge + offset + 1);
          send_key(key, release_edge + offset + 3);
        end
        wait_quiet();
        swept.push_back(key);
      end
    end
    step(FILL_SETTLE);
    plain_before = model.plain_hits;
    foreach (swept[i])
      send_key(swept[i]);
    wait_quiet();
    if (model.plain_hits - plain_before != swept.size())
      model.fail($sformatf("host %0d: %0d of %0d keys walked around their fill were not cached afterwards",
                           host, swept.size() - (model.plain_hits - plain_before), swept.size()));
  endtask

  // Every header of a key whose walk is held waits in one park pool, but for
  // the two that the hold queue of the west port may take while the pool is full.
  task automatic check_parked(bit [35:0] key);
    if (model.pending_of_key(key) > park_slots + 2)
      model.fail($sformatf("%0d headers of key %h wait for one walk, more than the %0d park slots and the two places of the hold queue",
                           model.pending_of_key(key), key, park_slots));
  endtask

  task automatic stream(bit [35:0] key, int count);
    repeat (count)
      send_key(key);
  endtask

  task automatic expect_last(bit [35:0] key, bit [2:0] status, string what);
    if (!model.keys.exists(key) || !model.keys[key].has_last || model.keys[key].last_status != status)
      model.fail($sformatf("%s: key %h did not end with %s", what, key, status_name(status)));
  endtask

  // a new key of the bus in a given set of its host
  function automatic bit [35:0] key_in_set(bit [7:0] bus, bit [7:0] set);
    bit [35:0] key;
    for (int attempt = 0; attempt < 4096; attempt++) begin
      bit [63:0] noise = random.next();
      bit [7:0] devfn = noise[7:0];
      key = {noise[19:8], set ^ devfn ^ bus, bus, devfn};
      if (!world.key_used.exists(key))
        break;
    end
    world.key_used[key] = 1'b1;
    return key;
  endfunction

  // a set of the host that no key of the test has used
  function automatic bit [7:0] unused_set(bit [1:0] host);
    for (int attempt = 0; attempt < 4096; attempt++) begin
      bit [7:0] set = 8'(random.below(256));
      if (!world.set_count.exists({host, set})) begin
        world.set_count[{host, set}] = REMAP_WAYS;
        return set;
      end
    end
    model.fail($sformatf("no unused set left in host %0d", host));
    return 0;
  endfunction

  // Four misses of one set walk at once, in two sets of every host, while the
  // set has room. Each must take a way of its own, and all stay cached. Held
  // fillers push the first miss of each set to the entries that the round
  // names, so every entry leads a set in some round and reserves a way that
  // the later misses of its set must pass over.
  task automatic shared_sets(bit [7:0] buses[$]);
    for (int round = 0; round < 8; round++) begin
      int lead = 2 * (round % 4);
      bit [35:0] fillers[$];
      bit [35:0] leaders[$];
      bit [35:0] keys[$];
      bit [7:0] sets[$];
      longint plain_before;
      foreach (buses[h]) begin
        bit [1:0] host = world.bus_host[buses[h]];
        for (int i = 0; i < lead; i++) begin
          bit [35:0] filler = world.new_key(buses[h]);
          world.build(filler, 100, 100, 4'hF);
          hold_key(filler);
          fillers.push_back(filler);
          send_key(filler);
        end
        for (int n = 0; n < 2; n++) begin
          bit [7:0] set = unused_set(host);
          bit [35:0] key = key_in_set(buses[h], set);
          world.build(key, 100, 100, 4'hF);
          hold_key(key);
          sets.push_back(set);
          leaders.push_back(key);
          keys.push_back(key);
          send_key(key);
        end
      end
      foreach (fillers[i])
        wait_key_read(fillers[i]);
      foreach (leaders[i])
        wait_key_read(leaders[i]);
      foreach (fillers[i])
        release_key(fillers[i], edge_count + 1 + i);
      foreach (fillers[i])
        while (model.pending_of_key(fillers[i]) > 0)
          step();
      step(RETIRE_MARGIN);
      for (int n = 1; n < REMAP_WAYS; n++)
        foreach (leaders[i]) begin
          bit [7:0] bus = leaders[i][15:8];
          bit [35:0] key = key_in_set(bus, sets[i]);
          world.build(key, 100, 100, 4'hF);
          hold_key(key);
          keys.push_back(key);
          send_key(key);
        end
      foreach (keys[i])
        wait_key_read(keys[i]);
      foreach (keys[i])
        release_key(keys[i], edge_count + 1 + i);
      wait_quiet();
      step(FILL_SETTLE);
      plain_before = model.plain_hits;
      foreach (keys[i])
        send_key(keys[i]);
      wait_quiet();
      if (model.plain_hits - plain_before != keys.size())
        model.fail($sformatf("round %0d: %0d of %0d keys that walked together in sets with room were not cached afterwards",
                             round, keys.size() - (model.plain_hits - plain_before), keys.size()));
    end
  endtask

  task automatic test_fill();
    bit [7:0] buses[$];
    bit [24:0] shared_base;
    bit [28:0] shared_leaf;
    bit [35:0] shared_keys[$];
    bit [35:0] key;
    bit [43:0] leaf_at;
    longint plain_before;
    int errors_before;
    walk_latency_min = 3;
    walk_latency_max = 12;
    world.set_limit = REMAP_WAYS;
    bind_translate(8'h30, 1, buses);

    // four hosts with different tables at the same addresses
    shared_base = world.new_dir_base();
    shared_leaf = {1'b1, 28'h0F0_0000};
    for (int h = 0; h < 4; h++)
      bind_bus(8'h50 + 8'(h), 1'b1, 2'(h), MODE_TRANSLATE, shared_base);
    for (int n = 0; n < 4; n++) begin
      bit [63:0] noise = random.next();
      for (int h = 0; h < 4; h++) begin
        key = {noise[19:12], 12'(n), 8'h50 + 8'(h), noise[27:20]};
        world.key_used[key] = 1'b1;
        world.set_count[{2'(h), key_set(key)}] = REMAP_WAYS;
        world.build_in(key, 2'(h), shared_base, 100, 100, 4'hF, 1'b1, shared_leaf);
        shared_keys.push_back(key);
      end
    end
    foreach (shared_keys[i])
      send_key(shared_keys[i]);
    warm(shared_keys);
    foreach (shared_keys[i])
      send_key(shared_keys[i]);
    wait_quiet();

    shared_sets(buses);

    // same-key headers at every offset around a fill
    for (int h = 0; h < 4; h++)
      sweep_fill(2'(h), buses[h]);

    // a stream of one key that starts with a miss, longer than the park pool
    key = world.new_key(buses[1]);
    world.build(key, 100, 100, 4'hF);
    leaf_at = world.leaf_at(key);
    hold(2'd1, leaf_at);
    plain_before = model.plain_hits;
    stream(key, 3 * park_slots + 300);
    wait_read(2'd1, leaf_at);
    step(150);
    check_parked(key);
    release_at(2'd1, leaf_at, edge_count + 1);
    wait_quiet();
    if (model.plain_hits - plain_before < 50)
      model.fail($sformatf("a stream of one cached key gave only %0d plain hits", model.plain_hits - plain_before));

    // a stream of one key whose leaf software makes present
    key = world.new_key(buses[2]);
    world.build(key, 100, 0, 4'hF);
    stream(key, 600);
    step(200);
    world.change_leaf(key, 1'b1, 4'hF);
    wait_quiet();
    expect_last(key, TRANSLATED, "leaf made present during a stream");

    // the same with the directory entry
    key = world.new_key(buses[3]);
    world.build(key, 0, 100, 4'hF);
    stream(key, 600);
    step(200);
    world.change_dir(key, 1'b1);
    wait_quiet();
    expect_last(key, TRANSLATED, "directory entry made present during a stream");

    // a stream whose first leaf read fails
    key = world.new_key(buses[0]);
    world.build(key, 100, 100, 4'hF);
    error_once[place(2'd0, world.leaf_at(key))] = 1'b1;
    errors_before = model.status_count[READ_ERROR];
    stream(key, 300);
    wait_quiet();
    if (model.status_count[READ_ERROR] == errors_before)
      model.fail("no header got READ_ERROR from a failed leaf read");
    expect_last(key, TRANSLATED, "stream after a failed leaf read");
    check_counters();
  endtask

  // ====================================================================
  // invalidate: headers of a key around its invalidation, and the directory-entry cache

  // Every way of every set of one host takes a key of its own, all under one
  // directory entry. Each key must then hit with its own data, and once the
  // host is invalidated and the leaves rewritten none may hit.
  task automatic whole_cache(bit [7:0] bus);
    bit [1:0] host = world.bus_host[bus];
    bit [35:0] first;
    bit [35:0] keys[$];
    inv_item item;
    longint plain_before;
    do
      first = world.new_key(bus);
    while (world.group_built.exists(world.group_of(first)));
    invalidate(SCOPE_HOST, host, 0, 0, item);
    wait_quiet();

    // four keys a set
    for (int set = 0; set < 256; set++) begin
      bit [7:0] low = 8'(set) ^ first[7:0] ^ bus;
      int placed = 0;
      for (int high = 0; high < 16 && placed < REMAP_WAYS; high++) begin
        bit [35:0] key = {first[35:28], 4'(high), low, first[15:0]};
        if (world.key_used.exists(key) && key != first)
          continue;
        world.key_used[key] = 1'b1;
        world.build(key, 100, 100, 4'hF);
        keys.push_back(key);
        placed++;
      end
    end
    foreach (keys[i])
      send_key(keys[i]);
    wait_quiet();
    step(FILL_SETTLE);

    // Every key hits, on two edges in a row so that a valid bit that flips
    // by itself is seen.
    plain_before = model.plain_hits;
    foreach (keys[i]) begin
      send_key(keys[i]);
      send_key(keys[i]);
    end
    wait_quiet();
    if (model.plain_hits - plain_before != 2 * keys.size())
      model.fail($sformatf("host %0d: %0d of %0d hits in a whole cache of keys were not cached",
                           host, 2 * keys.size() - (model.plain_hits - plain_before), 2 * keys.size()));

    // nothing hits after the host is invalidated
    foreach (keys[i])
      world.change_leaf(keys[i], 1'b1, 4'hF);
    invalidate(SCOPE_HOST, host, 0, 0, item);
    wait_quiet();
    foreach (keys[i])
      send_key(keys[i]);
    wait_quiet();
  endtask

  task automatic test_invalidate();
    bit [7:0] buses[$];
    bit [35:0] pool[$];
    inv_item item;
    walk_latency_min = 3;
    walk_latency_max = 15;
    bind_translate(8'h20, 1, buses);
    foreach (buses[i])
      make_keys(buses[i], 2, 3, pool);
    warm(pool);

    // headers of a changed key at every offset after the invalidation
    for (int scope = 0; scope < 4; scope++) begin
      bit [35:0] previous = world.new_key(buses[scope]);
      world.build(previous, 100, 100, 4'hF);
      for (int offset = 0; offset <= 12; offset++) begin
        int h = (scope + offset) % 4;
        bit [35:0] key = (offset % 3 == 0) ? world.new_key(buses[h]) : world.sibling_key(previous);
        bit [35:0] other = pool[random.below(pool.size())];
        longint at;
        h = int'(world.bus_host[key[15:8]]);
        previous = key;
        world.build(key, 100, 100, 4'hF);
        send_key(key);
        wait_quiet();
        step(FILL_SETTLE);

        if (offset % 2 == 0)
          world.change_leaf(key, 1'b1, 4'hF);
        else
          world.change_dir(key, 1'b1);
        at = edge_count + 4;
        for (int i = 1; i <= 3; i++)
          send_key(key, at - i);
        send_key(other, at - 1);
        invalidate(2'(scope), 2'(h), key, at, item);
        if (offset == 0) begin
          send_key(key, at);
          wait_accepted(item);
        end else begin
          wait_accepted(item);
          send_key(key, item.accepted + offset);
          send_key(other, item.accepted + offset);
        end
        wait_quiet();
        step(FILL_SETTLE);
        send_key(key);
        send_key(other);
        wait_quiet();
      end
    end

    // A walk in progress across the invalidation; its result must not be kept.
    // In the last three passes the old walk ends long after the new one, which must
    // hold its headers until the stale entry has retired. A key walked just
    // ahead puts the old walk in entry 1, so the new one takes entry 0.
    for (int pass = 0; pass < 6; pass++) begin
      int scope = pass % 3;
      bit [1:0] h = 2'(scope + 1);
      bit [35:0] key = world.new_key(buses[h]);
      bit [35:0] ahead = world.new_key(buses[h]);
      bit [43:0] old_leaf;
      world.build(key, 100, 100, 4'hF);
      world.build(ahead, 100, 100, 4'hF);
      old_leaf = world.leaf_at(key);
      hold(h, old_leaf);
      if (pass >= 3)
        send_key(ahead);
      send_key(key);
      wait_read(h, old_leaf);
      if (pass >= 3) begin
        while (model.pending_of_key(ahead) > 0)
          step();
        step(RETIRE_MARGIN);
      end
      world.change_dir(key, 1'b1);
      invalidate(2'(scope), h, key, edge_count + 1, item);
      wait_accepted(item);
      for (int i = 1; i <= 12; i++)
        send_key(key, item.accepted + i);
      release_at(h, old_leaf, item.accepted + (pass < 3 ? 6 : 120));
      wait_quiet();
      step(FILL_SETTLE);
      send_key(key);
      wait_quiet();
    end

    // a walk after an invalidation must not use a directory entry cached before it
    for (int h = 0; h < 4; h++) begin
      bit [35:0] first = world.new_key(buses[h]);
      bit [35:0] sibling;
      bit [35:0] other = pool[random.below(pool.size())];
      world.build(first, 100, 100, 4'hF);
      send_key(first);
      wait_quiet();
      sibling = world.sibling_key(first);
      world.build(sibling, 100, 100, 4'hF);
      world.change_dir(first, 1'b1);
      step(2);
      invalidate(SCOPE_KEY, world.bus_host[other[15:8]], other, 0, item);
      wait_accepted(item);
      send_key(sibling, item.accepted + 1 + random.below(3));
      send_key(first, item.accepted + 2);
      wait_quiet();
      invalidate(SCOPE_KEY, 2'(h), first, 0, item);
      wait_accepted(item);
      send_key(first, item.accepted + 1);
      wait_quiet();
    end

    // a level-1 read taken before the invalidation and answered after it with
    // the old entry must not be kept in the directory-entry cache
    for (int h = 0; h < 4; h++) begin
      bit [35:0] first = world.new_key(buses[h]);
      bit [35:0] sibling;
      bit [35:0] other = pool[random.below(pool.size())];
      bit [43:0] dir_at;
      world.build(first, 100, 100, 4'hF);
      sibling = world.sibling_key(first);
      world.build(sibling, 100, 100, 4'hF);
      dir_at = dir_address(world.bus_base[buses[h]], first);
      hold_snapshot(2'(h), dir_at);
      send_key(first);
      wait_read(2'(h), dir_at);
      world.change_dir(first, 1'b1);
      invalidate(2'(h % 3), world.bus_host[other[15:8]], other, 0, item);
      wait_accepted(item);
      release_at(2'(h), dir_at, item.accepted + 2);
      step(30);
      send_key(sibling);
      wait_quiet();
    end

    // The same read held across two invalidations of a key of another host.
    // Neither may complete before the read returns, so its old entry is never
    // cached, and a sibling sent after both walks through the new entry.
    for (int h = 0; h < 4; h++) begin
      bit [35:0] first = world.new_key(buses[h]);
      bit [35:0] sibling;
      bit [35:0] other = world.new_key(buses[(h + 1) % 4]);
      bit [43:0] dir_at;
      inv_item second;
      longint released;
      world.build(first, 100, 100, 4'hF);
      world.build(other, 100, 100, 4'hF);
      sibling = world.sibling_key(first);
      world.build(sibling, 100, 100, 4'hF);
      dir_at = dir_address(world.bus_base[buses[h]], first);
      hold_snapshot(2'(h), dir_at);
      send_key(first);
      wait_read(2'(h), dir_at);
      world.change_dir(first, 1'b1);
      released = edge_count + 150;
      release_at(2'(h), dir_at, released);
      invalidate(SCOPE_KEY, world.bus_host[other[15:8]], other, 0, item);
      invalidate(SCOPE_KEY, world.bus_host[other[15:8]], other, 0, second);
      wait_accepted(second, 1000);
      while (edge_count < released + 40)
        step();
      send_key(sibling);
      wait_quiet();
    end

    whole_cache(buses[1]);
    check_counters();
  endtask

  // ====================================================================
  // mixed and backpressure: random traffic, with the east side always or seldom ready

  task automatic test_mixed(int cycles, bit backpressure);
    bit [7:0] buses[$];
    bit [35:0] hot[$];
    bit [35:0] faulty[$];
    bit [35:0] restricted[$];
    bit [35:0] recent[$];
    bit [35:0] other_keys[$];
    longint stop;
    longint next_invalidation = 0;
    int hot_sent = 0;
    inv_item item;
    walk_latency_min = 2;
    walk_latency_max = 60;
    bind_translate(8'h70, 2, buses);
    bind_bus(8'h7A, 1'b1, 2'd1, MODE_PASS, world.new_dir_base());
    bind_bus(8'h7B, 1'b1, 2'd2, MODE_BLOCK, world.new_dir_base());
    bind_bus(8'h7C, 1'b1, 2'd3, 2'd3, world.new_dir_base());
    foreach (buses[i]) begin
      make_keys(buses[i], 3, 3, hot);
      for (int n = 0; n < 2; n++) begin
        bit [35:0] key = world.new_key(buses[i]);
        world.build(key, 50, 50, 4'hF);
        faulty.push_back(key);
        key = world.new_key(buses[i]);
        world.build(key, 100, 100, 4'b0001);
        restricted.push_back(key);
      end
    end
    for (int bus = 8'h7A; bus <= 8'h7D; bus++)
      for (int n = 0; n < 3; n++)
        other_keys.push_back(world.new_key(8'(bus)));
    warm(hot);

    walk_error_pct = 2;
    spurious_pct = 5;
    near_pct = 5;
    dev_idle_pct = 10;
    if (backpressure) begin
      host_ready_mode = 2;
      walk_ready_pct = 70;
      inv_cpl_ready_pct = 40;
    end
    stop = edge_count + cycles;
    while (edge_count < stop) begin
      if (dev_queue.size() < 4) begin
        int pick = random.below(100);
        bit [35:0] key;
        if (pick < 55) begin
          key = hot[random.below(hot.size())];
          hot_sent++;
        end else if (pick < 67) begin
          key = world.new_key(buses[random.below(buses.size())]);
          world.build(key, 95, 95, 4'hF);
        end else if (pick < 75) begin
          key = faulty[random.below(faulty.size())];
        end else if (pick < 80) begin
          key = restricted[random.below(restricted.size())];
        end else if (pick < 85) begin
          key = other_keys[random.below(other_keys.size())];
        end else if (recent.size() > 0) begin
          key = recent[random.below(recent.size())];
        end else begin
          key = hot[0];
        end
        send_key(key);
        recent.push_back(key);
        if (recent.size() > 6)
          void'(recent.pop_front());
      end
      if (random.chance(1)) begin
        int action = random.below(8);
        bit [35:0] key = hot[random.below(hot.size())];
        bit [1:0] host = world.bus_host[key[15:8]];
        // Invalidations are spaced so that the hot keys are walked again and
        // hit for a while between them.
        if (inv_queue.size() == 0 && inv_current == null && inv_open == null &&
            (action > 3 || edge_count >= next_invalidation)) begin
          if (action <= 3)
            next_invalidation = edge_count + MIXED_INVALIDATION_SPACING;
          case (action)
            0: begin
              world.change_leaf(key, 1'b1, 4'hF);
              invalidate(SCOPE_KEY, host, key, edge_count + 2, item);
            end
            1: begin
              world.change_dir(key, 1'b1);
              invalidate(SCOPE_HOST, host, key, edge_count + 2, item);
            end
            2: invalidate(SCOPE_ALL, 2'(random.below(4)), key, edge_count, item);
            3: invalidate(2'd3, 2'(random.below(4)), key, edge_count, item);
            4: begin
              bit [35:0] fault = faulty[random.below(faulty.size())];
              world.change_leaf(fault, 1'b1, 4'hF);
            end
            5: error_once[place(host, world.leaf_at(key))] = 1'b1;
            6: begin
              bit [7:0] bus = buses[random.below(buses.size())];
              void'(ahb_post(1'b0, binding_register(bus), 0));
              void'(ahb_post(1'b0, 12'h010 + 12'(4 * random.below(8)), 0));
              void'(ahb_post(1'b0, 12'h000, 0));
              void'(ahb_post(1'b1, binding_register(8'h7E), 32'(random.next()), 3'd2, 1'b0));
              void'(ahb_post(1'b0, 12'(random.below(4096)) & 12'hBFC, 0));
              void'(ahb_post(random.chance(50), 12'h800 | 12'(random.below(2048)), 32'(random.next()),
                             3'(random.below(8))));
            end
            default: begin
              bit [7:0] bus = buses[random.below(buses.size())];
              void'(ahb_post(1'b1, binding_register(bus), world.binding_word(bus)));
            end
          endcase
        end
      end
      step();
    end
    host_ready_mode = 0;
    walk_ready_pct = 100;
    inv_cpl_ready_pct = 100;
    dev_idle_pct = 0;
    walk_error_pct = 0;
    near_pct = 0;
    wait_quiet();
    check_counters();
    $display("mixed: %0d hits were allowed to wait behind misses of their host, the longest for %0d cycles",
             model.waiting_hits, model.waiting_hit_latency_max);
    $display("mixed: %0d plain hits from %0d headers of hot keys", model.plain_hits, hot_sent);
    if (!backpressure) begin
      if (model.plain_hits * 100 < hot_sent * MIXED_PLAIN_HIT_PCT)
        model.fail($sformatf("mixed traffic gave only %0d plain hits from %0d headers of hot keys, less than %0d%%",
                             model.plain_hits, hot_sent, MIXED_PLAIN_HIT_PCT));
      $display("FIGURE mixed_hit_latency_max_cycles %0d", model.plain_hit_latency_max);
    end
  endtask

  // ====================================================================
  // pressure: the park pool and the miss-status file

  // every header of the burst has left
  task automatic wait_burst(int count, int limit = 20000);
    longint start = edge_count;
    while (burst_count < count) begin
      step();
      if (edge_count - start > limit) begin
        model.fail($sformatf("burst: %0d of %0d headers left", burst_count, count));
        finish_run(0);
      end
    end
  endtask

  // A hit of a host whose pool is full leads the hold queue, and a hit of
  // another host accepted on the next edge follows it. Both stay there, with
  // the port closed, until the full host has a park slot again, and the model
  // times each from its reload at the west port.
  task automatic hold_queue_pair(bit [7:0] full_bus, bit [35:0] hot[$]);
    bit [35:0] key;
    bit [35:0] lead_key;
    bit [35:0] follow_key;
    bit [35:0] next_key;
    bit [43:0] leaf_at;
    longint lead;
    longint follow;
    longint next;
    longint diverted_before = model.diverted_seen;
    longint ends_before = model.queue_ends_seen;
    foreach (hot[i]) begin
      bit [1:0] host = world.bus_host[hot[i][15:8]];
      if (host == world.bus_host[full_bus])
        lead_key = hot[i];
      else if (host == 2'd0)
        follow_key = hot[i];
      else
        next_key = hot[i];
    end
    key = world.new_key(full_bus);
    world.build(key, 100, 100, 4'hF);
    leaf_at = world.leaf_at(key);
    hold(world.bus_host[full_bus], leaf_at);
    stream(key, park_slots);
    wait_read(world.bus_host[full_bus], leaf_at);
    wait_sent();
    step(FILL_SETTLE);

    send_watched(lead_key, 0, lead);
    send_watched(follow_key, 0, follow);
    send_watched(next_key, 0, next);
    step(100);
    if (watch_accepted[follow] != watch_accepted[lead] + 1)
      model.fail($sformatf("hold queue: the two hits were accepted at edges %0d and %0d, not on consecutive edges",
                           watch_accepted[lead], watch_accepted[follow]));
    if (watch_latency[lead] >= 0 || watch_latency[follow] >= 0 || watch_accepted[next] >= 0)
      model.fail($sformatf("hold queue: with the park pool of host %0d full, its hit and the hit behind it left after %0d and %0d cycles and the next header was accepted at edge %0d (-1: not yet)",
                           world.bus_host[full_bus], watch_latency[lead], watch_latency[follow], watch_accepted[next]));
    release_at(world.bus_host[full_bus], leaf_at, edge_count + 1);
    wait_quiet();
    $display("pressure: a hit of the full host and one behind it waited %0d and %0d cycles in the hold queue",
             watch_latency[lead] - HIT_LATENCY, watch_latency[follow] - HIT_LATENCY);
    if (model.diverted_seen - diverted_before < 2 || model.queue_ends_seen - ends_before < 1)
      model.fail($sformatf("hold queue: the model saw %0d of the two hits diverted and timed %0d queue ends",
                           model.diverted_seen - diverted_before, model.queue_ends_seen - ends_before));
  endtask

  task automatic test_pressure();
    bit [7:0] buses[$];
    bit [35:0] hot[$];
    bit [35:0] hot_other[$];
    bit [35:0] hot_first[$];
    bit [35:0] hot_rest[$];
    bit [35:0] key;
    bit [43:0] leaf_at;
    bit [35:0] missing[$];
    longint stalled_before;
    walk_latency_min = 4;
    walk_latency_max = 30;
    bind_translate(8'h40, 1, buses);
    foreach (buses[i])
      make_keys(buses[i], 3, 4, hot);
    foreach (hot[i]) begin
      bit [1:0] host = world.bus_host[hot[i][15:8]];
      if (host != 2'd1)
        hot_other.push_back(hot[i]);
      if (host == 2'd0)
        hot_first.push_back(hot[i]);
      else
        hot_rest.push_back(hot[i]);
    end
    warm(hot);

    // one uncached key, three pools long, between hits of the other hosts
    key = world.new_key(buses[1]);
    world.build(key, 100, 100, 4'hF);
    leaf_at = world.leaf_at(key);
    hold(2'd1, leaf_at);
    stalled_before = dev_stalled;
    for (int i = 0; i < 3 * park_slots; i++) begin
      send_key(key);
      send_key(hot_other[random.below(hot_other.size())]);
    end
    wait_read(2'd1, leaf_at);
    step(300);
    check_parked(key);
    release_at(2'd1, leaf_at, edge_count + 1);
    wait_quiet();
    $display("pressure: the west port held a header for %0d edges while the park pool was full", dev_stalled - stalled_before);
    hold_queue_pair(buses[1], hot);

    // more missing keys than entries in host 2, with hits of host 2 between
    for (int i = 0; i < miss_entries + 8; i++) begin
      bit [35:0] fresh = world.new_key(buses[2]);
      world.build(fresh, 100, 100, 4'hF);
      missing.push_back(fresh);
      hold(2'd2, world.leaf_at(fresh));
    end
    for (int i = 0; i < 3 * missing.size(); i++) begin
      send_key(missing[random.below(missing.size())]);
      send_key(hot[random.below(hot.size())]);
    end
    step(300);
    foreach (missing[i])
      release_at(2'd2, world.leaf_at(missing[i]), edge_count + 4 + 3 * i + random.below(3));
    wait_quiet();

    // every host with every entry busy
    missing.delete();
    walk_latency_min = 100;
    walk_latency_max = 300;
    foreach (buses[b])
      for (int i = 0; i < miss_entries + 4; i++) begin
        bit [35:0] fresh = world.new_key(buses[b]);
        world.build(fresh, 100, 100, 4'hF);
        missing.push_back(fresh);
      end
    foreach (missing[i]) begin
      send_key(missing[i]);
      if (random.chance(50))
        send_key(missing[random.below(i + 1)]);
      send_key(hot[random.below(hot.size())]);
    end
    wait_quiet();

    $display("pressure: %0d hits were allowed to wait behind misses of their host, the longest for %0d cycles",
             model.waiting_hits, model.waiting_hit_latency_max);

    // Host 0 has every walk live and held, and no miss waits. Its own hits keep
    // their exact latency, and the hits of the other hosts are measured.
    step(RETIRE_MARGIN);
    warm(hot);
    missing.delete();
    walk_latency_min = 150;
    walk_latency_max = 350;
    for (int i = 0; i < miss_entries; i++) begin
      bit [35:0] fresh = world.new_key(buses[0]);
      world.build(fresh, 100, 100, 4'hF);
      hold(2'd0, world.leaf_at(fresh));
      missing.push_back(fresh);
      send_key(fresh);
    end
    foreach (missing[i])
      wait_read(2'd0, world.leaf_at(missing[i]));
    repeat (4 * hot_first.size())
      send_key(hot_first[random.below(hot_first.size())]);
    wait_sent();
    step(FILL_SETTLE);
    start_burst(1500, hot_rest);
    wait_burst(1500);
    $display("FIGURE busy_hit_throughput_pct %0d", burst_throughput(burst_count));
    if (model.reads_per_host[0] != miss_entries)
      model.fail($sformatf("busy burst: host 0 had %0d walk reads outstanding at its end, expected %0d",
                           model.reads_per_host[0], miss_entries));
    foreach (missing[i])
      release_at(2'd0, world.leaf_at(missing[i]), edge_count + 1 + i);
    wait_quiet();
    walk_latency_min = 4;
    walk_latency_max = 30;
    wait_list_order(buses);
    wait_list_reuse(buses);
    check_counters();
  endtask

  // Two entries release together while the others stay held, and the wait
  // list that forms next reuses their slots out of their old order. Its second
  // header lands in slot 3, whose old link points past the slot of its third.
  task automatic wait_list_reuse(bit [7:0] buses[$]);
    bit [35:0] walking[$];
    bit [35:0] released[$];
    bit [35:0] moved[$];
    step(RETIRE_MARGIN);
    foreach (buses[h]) begin
      bit [35:0] keys[$];
      for (int i = 0; i < miss_entries; i++) begin
        bit [35:0] key = world.new_key(buses[h]);
        world.build(key, 100, 100, 4'hF);
        hold_key(key);
        keys.push_back(key);
        send_key(key);
      end
      send_key(keys[0]);
      send_key(keys[1]);
      send_key(keys[3]);
      for (int i = 0; i < 2; i++) begin
        bit [35:0] key = world.new_key(buses[h]);
        world.build(key, 100, 100, 4'hF);
        hold_key(key);
        moved.push_back(key);
        send_key(key);
      end
      foreach (keys[i])
        if (i == 0 || i == 3)
          released.push_back(keys[i]);
        else
          walking.push_back(keys[i]);
    end
    foreach (released[i])
      wait_key_read(released[i]);
    foreach (walking[i])
      wait_key_read(walking[i]);
    wait_sent();
    step(40);
    ready_steady(200);

    // the two waiting misses take the entries that free
    foreach (released[i])
      release_key(released[i], edge_count + 1 + i);
    foreach (moved[i])
      wait_key_read(moved[i]);
    step(40);

    foreach (buses[h])
      for (int i = 0; i < 4; i++) begin
        bit [35:0] key = world.new_key(buses[h]);
        world.build(key, 100, 100, 4'hF);
        hold_key(key);
        walking.push_back(key);
        send_key(key);
      end
    wait_sent();
    step(40);
    foreach (moved[i])
      walking.push_back(moved[i]);
    foreach (walking[i])
      release_key(walking[i], edge_count + 1 + i);
    wait_quiet();
  endtask

  // Every entry is held and the head of each wait list has been looked up
  // again without an entry to take. No relookup may follow until an entry
  // retires, so the west port has no reason to lower dev_req_ready.
  task automatic ready_steady(int cycles);
    int low = 0;
    for (int i = 0; i < cycles; i++) begin
      step();
      if (!dev_req_ready)
        low++;
    end
    if (low > 0)
      model.fail($sformatf("dev_req_ready was low for %0d of %0d cycles while every entry was held and only the wait lists were waiting",
                           low, cycles));
  endtask

  task automatic hold_key(bit [35:0] key);
    hold(world.bus_host[key[15:8]], world.leaf_at(key));
  endtask

  task automatic wait_key_read(bit [35:0] key);
    wait_read(world.bus_host[key[15:8]], world.leaf_at(key));
  endtask

  task automatic release_key(bit [35:0] key, longint at);
    release_at(world.bus_host[key[15:8]], world.leaf_at(key), at);
  endtask

  task automatic wait_until(longint at);
    while (edge_count < at)
      step();
  endtask

  // The wait list of every host, past three headers, with a header of a walking
  // key in it that its relookup must move into that key's entry.
  task automatic wait_list_order(bit [7:0] buses[$]);
    bit [35:0] pairs[$];
    bit [35:0] walking[$];
    bit [35:0] first[4];
    longint released;

    // Two held keys per host alternate in the pool, so that every slot links to
    // the slot two above it. A wait list that then grows in consecutive slots
    // goes wrong wherever a link is not written.
    step(RETIRE_MARGIN);
    foreach (buses[h])
      for (int n = 0; n < 2; n++) begin
        bit [35:0] key = world.new_key(buses[h]);
        world.build(key, 100, 100, 4'hF);
        hold_key(key);
        pairs.push_back(key);
      end
    for (int i = 0; i < park_slots / 2 - 1; i++)
      foreach (pairs[p])
        send_key(pairs[p]);
    foreach (pairs[p])
      wait_key_read(pairs[p]);
    wait_sent();
    foreach (pairs[p])
      release_key(pairs[p], edge_count + 1 + p);
    wait_quiet();
    step(RETIRE_MARGIN);

    // Every entry walks and is held. The first key's leaf is not present.
    foreach (buses[h])
      for (int i = 0; i < miss_entries; i++) begin
        bit [35:0] key = world.new_key(buses[h]);
        world.build(key, 100, (i == 0) ? 0 : 100, 4'hF);
        hold_key(key);
        walking.push_back(key);
        if (i == 0)
          first[h] = key;
        send_key(key);
      end
    foreach (walking[i])
      wait_key_read(walking[i]);

    // a miss with no entry, two headers of the first key behind it, more misses
    foreach (buses[h]) begin
      for (int i = 0; i < 4; i++) begin
        bit [35:0] key = world.new_key(buses[h]);
        world.build(key, 100, 100, 4'hF);
        send_key(key);
        if (i == 0) begin
          send_key(first[h]);
          send_key(first[h]);
        end
      end
    end
    wait_sent();
    step(40);

    // One entry retires; the relookups give its entry to the first waiting
    // miss and move both headers of the first key into that key's entry.
    foreach (buses[h])
      release_key(walking[h * miss_entries + 1], edge_count + 1);
    step(150);

    // The first key's walk ends not present, and software makes the leaf
    // present right after. Its two waiting headers must take the walk's result.
    released = edge_count + 1;
    foreach (buses[h])
      release_key(first[h], released + h);
    foreach (buses[h])
      while (read_waiting(world.bus_host[buses[h]], world.leaf_at(first[h])))
        step();
    foreach (buses[h])
      world.change_leaf(first[h], 1'b1, 4'hF);
    foreach (walking[i])
      if (i % miss_entries > 1)
        release_key(walking[i], edge_count + 20 + i);
    wait_quiet();
    foreach (buses[h])
      expect_last(first[h], NOT_PRESENT, $sformatf("host %0d: headers of a walking key moved from the wait list", h));
  endtask

  // ====================================================================
  // reset: ports during reset, reset in mid-traffic, and the registers

  task automatic register_checks();
    bit [31:0] value;
    ahb_transfer transfer;
    bit [11:0] unnamed[$] = '{12'h004, 12'h008, 12'h00C, 12'h030, 12'h03C, 12'h100, 12'h3FC, 12'h800, 12'hFFC};
    foreach (unnamed[i])
      ahb_read(unnamed[i], value);
    ahb_write(12'h030, 32'(random.next()));
    ahb_read(12'h030, value);
    for (int size = 0; size < 8; size++)
      if (size != 2)
        ahb_do(1'b0, 12'h000, 0, 3'(size), 1'b1, transfer);
    ahb_do(1'b1, 12'h402, 32'h0000_0001, 3'd2, 1'b1, transfer);
    ahb_do(1'b0, 12'h011, 0, 3'd2, 1'b1, transfer);
    ahb_do(1'b1, binding_register(8'h44), 32'hFFFF_FFFF, 3'd2, 1'b0, transfer);
    ahb_read(binding_register(8'h44), value);
    for (int h = 0; h < 4; h++) begin
      write_counter(1'b0, 2'(h), 32'(random.next()));
      write_counter(1'b1, 2'(h), 32'(random.next()));
    end
    check_counters();
    for (int bus = 8'h45; bus < 8'h49; bus++) begin
      world.set_bus(8'(bus), 1'b1, 2'(bus), 2'(bus), 25'(random.next()));
      ahb_write(binding_register(8'(bus)), world.binding_word(8'(bus)) | 32'h0000_0060);
      ahb_read(binding_register(8'(bus)), value);
    end
  endtask

  task automatic test_reset();
    bit [7:0] buses[$];
    bit [35:0] hot[$];
    bit [35:0] key;
    bit [31:0] value;
    inv_item item;
    walk_latency_min = 4;
    walk_latency_max = 30;

    // Every port in use through the first reset. The invalidation waits for
    // the edge that enters reset, which would take and lose it when the test
    // follows another in the same run.
    rst_n = 1'b0;
    send(world.header({20'h12345, 8'h4C, 8'h21}, 4'b0001));
    invalidate(SCOPE_ALL, 2'd0, 0, edge_count + RESET_ENTRY_EDGES + 1, item);
    for (int i = 0; i < 24; i++) begin
      bit [7:0] bus = 8'h40 + 8'(i % 3);
      world.set_bus(bus, 1'b1, 2'(i), MODE_TRANSLATE, world.new_dir_base());
      void'(ahb_post(1'b1, binding_register(bus), world.binding_word(bus)));
      void'(ahb_post(1'b0, 12'h000, 0));
      void'(ahb_post(1'b0, binding_register(bus), 0));
    end
    step(14);
    rst_n = 1'b1;
    wait_quiet();
    if (inv_completed != 1)
      model.fail("the invalidation presented through reset did not complete");
    ahb_read(binding_register(8'h4C), value);
    register_checks();

    // traffic, then reset alone with every port busy
    bind_translate(8'h20, 1, buses);
    foreach (buses[i])
      make_keys(buses[i], 2, 3, hot);
    warm(hot);
    for (int round = 0; round < 4; round++) begin
      bit [35:0] held[$];
      host_ready_mode = 1;
      host_ready_pct = 60;
      walk_ready_pct = 80;
      inv_cpl_ready_pct = 30;
      dev_idle_pct = 10;
      for (int h = 0; h < 4; h++) begin
        key = world.new_key(buses[h]);
        world.build(key, 100, 100, 4'hF);
        hold(2'(h), world.leaf_at(key));
        held.push_back(key);
      end
      for (int i = 0; i < 200; i++) begin
        if (random.chance(20))
          send_key(held[random.below(held.size())]);
        else if (random.chance(20)) begin
          key = world.new_key(buses[random.below(4)]);
          world.build(key, 100, 100, 4'hF);
          send_key(key);
        end else
          send_key(hot[random.below(hot.size())]);
      end
      invalidate(2'(round % 3), 2'(round), held[round], edge_count + 20, item);
      step(random.range(30, 80));
      void'(ahb_post(1'b1, binding_register(8'h4A), 32'(random.next()) | 32'h1));
      void'(ahb_post(1'b0, 12'h014, 0));
      step(random.range(0, 3));
      rst_n = 1'b0;
      // every cached entry gets new tables, so state kept across the reset shows
      foreach (hot[i])
        if (i % 3 == 0)
          world.change_dir(hot[i], 1'b1);
      foreach (hot[i])
        world.change_leaf(hot[i], 1'b1, 4'hF);
      for (int i = 0; i < 10; i++) begin
        bit [7:0] bus = buses[random.below(4)];
        void'(ahb_post(1'b1, binding_register(bus), world.binding_word(bus)));
        void'(ahb_post(1'b0, binding_register(bus), 0));
      end
      invalidate(SCOPE_ALL, 2'd0, 0, 0, item);
      step(random.range(6, 12));
      rst_n = 1'b1;
      foreach (held[i])
        hold_until.delete(place(world.bus_host[held[i][15:8]], world.leaf_at(held[i])));
      host_ready_mode = 0;
      walk_ready_pct = 100;
      inv_cpl_ready_pct = 100;
      dev_idle_pct = 0;
      wait_quiet();
      for (int h = 0; h < 4; h++) begin
        ahb_read(12'h010 + 12'(4 * h), value);
        model.check_hit_count(2'(h), value);
        ahb_read(12'h020 + 12'(4 * h), value);
        model.check_walk_count(2'(h), value);
      end
      foreach (buses[i])
        bind_bus(buses[i], 1'b1, world.bus_host[buses[i]], MODE_TRANSLATE, world.bus_base[buses[i]]);
      warm(hot);
    end
    check_counters();
  endtask

  // ====================================================================
  // rebind: a bus rebound in mid-traffic

  task automatic rebind_traffic(bit [35:0] keys[$], bit [35:0] others[$], int cycles);
    longint stop = edge_count + cycles;
    while (edge_count < stop) begin
      if (dev_queue.size() < 3 && random.chance(80)) begin
        if (random.chance(70))
          send_key(keys[random.below(keys.size())]);
        else
          send_key(others[random.below(others.size())]);
      end
      step();
    end
  endtask

  // Two present directory entries at every index of the directory-entry cache,
  // one a way, each walked once. A sibling walked after the fills must find its
  // entry cached and read only its leaf.
  task automatic dir_cache_sweep();
    bit [7:0] buses[$];
    bit [35:0] firsts[$];
    bit [35:0] siblings[$];
    bind_translate(8'h90, 1, buses);
    step(DIR_QUEUE_SLACK);
    for (int index = 0; index < 256; index++) begin
      bit [7:0] devfn = 8'(random.below(256));
      for (int way = 0; way < DIR_WAYS; way++) begin
        bit [7:0] bus = buses[(2 * index + way) % 4];
        bit [35:0] key;
        for (int attempt = 0; attempt < 64; attempt++) begin
          bit [63:0] noise = random.next();
          key = {devfn ^ 8'(index), noise[11:0], bus, devfn};
          if (!world.key_used.exists(key))
            break;
        end
        world.key_used[key] = 1'b1;
        world.build(key, 100, 100, 4'hF);
        firsts.push_back(key);
        key = world.sibling_key(key);
        world.build(key, 100, 100, 4'hF);
        siblings.push_back(key);
        devfn = devfn + 8'd1;
      end
    end
    foreach (firsts[i])
      send_key(firsts[i]);
    wait_quiet();
    step(DIR_FILL_SETTLE + 4);
    foreach (siblings[i])
      send_key(siblings[i]);
    wait_quiet();
  endtask

  task automatic test_rebind();
    bit [7:0] buses[$];
    bit [35:0] others[$];
    bit [35:0] keys[$];
    bit [24:0] bases[4];
    bit [24:0] moved_base;
    bit [35:0] parked;
    bit [43:0] parked_leaf;
    ahb_transfer transfer;
    inv_item item;
    bit [7:0] bus = 8'h60;
    walk_latency_min = 3;
    walk_latency_max = 12;
    dir_cache_sweep();
    walk_latency_min = 4;
    walk_latency_max = 40;
    bind_translate(8'h61, 1, buses);
    foreach (buses[i])
      make_keys(buses[i], 2, 2, others);
    for (int h = 0; h < 4; h++)
      bases[h] = world.new_dir_base();
    moved_base = world.new_dir_base();
    bind_bus(bus, 1'b1, 2'd0, MODE_TRANSLATE, bases[0]);
    for (int n = 0; n < 6; n++)
      keys.push_back(world.new_key(bus));
    parked = world.new_key(bus);
    foreach (keys[i])
      for (int h = 0; h < 4; h++) begin
        world.build_in(keys[i], 2'(h), bases[h], 100, 100, 4'hF, 1'b0, 0);
        world.build_in(keys[i], 2'(h), moved_base, 100, 100, 4'hF, 1'b0, 0);
      end
    for (int h = 0; h < 4; h++)
      world.build_in(parked, 2'(h), bases[h], 100, 100, 4'hF, 1'b0, 0);
    warm(keys);
    warm(others);

    // host 0 to host 1 with headers of one key parked in host 0
    parked_leaf = world.leaf_at(parked);
    hold(2'd0, parked_leaf);
    send_key(parked);
    send_key(parked);
    rebind_traffic(keys, others, 60);
    world.set_bus(bus, 1'b1, 2'd1, MODE_TRANSLATE, bases[1]);
    transfer = ahb_post(1'b1, binding_register(bus), world.binding_word(bus));
    for (int i = 0; i < 6; i++)
      send_key(parked, edge_count + i);
    rebind_traffic(keys, others, 40);
    release_at(2'd0, parked_leaf, edge_count + 5);
    while (!transfer.done)
      step();
    invalidate(SCOPE_HOST, 2'd0, 0, 0, item);
    invalidate(SCOPE_HOST, 2'd1, 0, 0, item);
    rebind_traffic(keys, others, 200);

    // through pass-through, both block codes and unbound, to host 3
    world.set_bus(bus, 1'b1, 2'd1, MODE_PASS, bases[1]);
    void'(ahb_post(1'b1, binding_register(bus), world.binding_word(bus)));
    rebind_traffic(keys, others, 150);
    world.set_bus(bus, 1'b1, 2'd2, MODE_BLOCK, bases[2]);
    void'(ahb_post(1'b1, binding_register(bus), world.binding_word(bus)));
    rebind_traffic(keys, others, 150);
    world.set_bus(bus, 1'b1, 2'd3, 2'd3, bases[3]);
    void'(ahb_post(1'b1, binding_register(bus), world.binding_word(bus)));
    rebind_traffic(keys, others, 150);
    world.set_bus(bus, 1'b0, 2'd3, MODE_TRANSLATE, bases[3]);
    void'(ahb_post(1'b1, binding_register(bus), world.binding_word(bus)));
    rebind_traffic(keys, others, 150);
    world.set_bus(bus, 1'b1, 2'd3, MODE_TRANSLATE, bases[3]);
    void'(ahb_post(1'b1, binding_register(bus), world.binding_word(bus)));
    void'(ahb_post(1'b0, binding_register(bus), 0));
    invalidate(SCOPE_HOST, 2'd3, 0, 0, item);
    rebind_traffic(keys, others, 300);

    // a new directory base on the same host; cached translations may stay until the invalidation
    world.set_bus(bus, 1'b1, 2'd3, MODE_TRANSLATE, moved_base);
    void'(ahb_post(1'b1, binding_register(bus), world.binding_word(bus)));
    rebind_traffic(keys, others, 300);
    invalidate(SCOPE_HOST, 2'd3, 0, 0, item);
    rebind_traffic(keys, others, 300);
    wait_quiet();
    check_counters();
  endtask

  // ====================================================================

  // ====================================================================
  // helpers of the tests below

  function automatic bit [43:0] dir_of(bit [35:0] key);
    return dir_address(world.bus_base[key[15:8]], key);
  endfunction

  // a new key of the bus with a directory entry of its own
  function automatic bit [35:0] lone_key(bit [7:0] bus);
    bit [35:0] key;
    do
      key = world.new_key(bus);
    while (world.group_built.exists(world.group_of(key)));
    world.build(key, 100, 100, 4'hF);
    return key;
  endfunction

  task automatic wait_done(inv_item item, int limit, string what);
    longint start = edge_count;
    while (!item.done) begin
      step();
      if (edge_count - start > limit) begin
        model.fail($sformatf("%s: no invalidation completion within %0d edges", what, limit));
        finish_run(0);
      end
    end
  endtask

  // ====================================================================
  // l1_reads: level-1 reads of one host while two others hold theirs

  task automatic test_l1_reads();
    bit [7:0] buses[$];
    bit [35:0] held[$];
    bit [35:0] probe;
    bit [45:0] probe_at;
    longint serial;
    longint start;
    int most = 0;
    walk_latency_min = 5;
    walk_latency_max = 5;
    bind_translate(8'hA0, 1, buses);

    // every walk of hosts 0 and 1 waits for its level-1 answer
    for (int h = 0; h < 2; h++)
      for (int i = 0; i < miss_entries; i++) begin
        bit [35:0] key = lone_key(buses[h]);
        hold(2'(h), dir_of(key));
        held.push_back(key);
        send_key(key);
      end
    wait_sent(1000);
    start = edge_count;
    while ((model.reads_per_host[0] < miss_entries || model.reads_per_host[1] < miss_entries) &&
           edge_count - start < L1_WAIT_EDGES)
      step();
    if (model.reads_per_host[0] < miss_entries || model.reads_per_host[1] < miss_entries)
      model.fail($sformatf("l1_reads: hosts 0 and 1 have %0d and %0d level-1 reads out, expected MISS_ENTRIES = %0d each",
                           model.reads_per_host[0], model.reads_per_host[1], miss_entries));

    // one miss of host 2
    probe = lone_key(buses[2]);
    probe_at = place(2'd2, dir_of(probe));
    send_watched(probe, 0, serial);
    wait_sent(1000);
    start = edge_count;
    while (!read_seen.exists(probe_at) && edge_count - start < L1_WAIT_EDGES)
      step();
    if (!read_seen.exists(probe_at)) begin
      model.fail($sformatf("l1_reads: host 2's level-1 read did not go out within %0d cycles of its header's acceptance while %0d level-1 reads of hosts 0 and 1 were held (limit %0d cycles, since walks are counted per host)",
                           edge_count - watch_accepted[serial], model.reads_per_host[0] + model.reads_per_host[1],
                           L1_READ_LIMIT));
    end else begin
      longint took = read_seen[probe_at] - watch_accepted[serial];
      $display("l1_reads: host 2's level-1 read went out %0d cycles after its header was accepted, with %0d reads of hosts 0 and 1 held",
               took, model.reads_per_host[0] + model.reads_per_host[1]);
      if (took > L1_READ_LIMIT)
        model.fail($sformatf("l1_reads: host 2's level-1 read went out %0d cycles after its header was accepted while hosts 0 and 1 held theirs (limit %0d)",
                             took, L1_READ_LIMIT));
    end
    start = edge_count;
    while (model.pending_of_key(probe) > 0 && edge_count - start < L1_WAIT_EDGES)
      step();

    // hosts 2 and 3 join with every walk waiting on level 1
    for (int h = 2; h < 4; h++)
      for (int i = 0; i < miss_entries; i++) begin
        bit [35:0] key = lone_key(buses[h]);
        hold(2'(h), dir_of(key));
        held.push_back(key);
        send_key(key);
      end
    wait_sent(1000);
    start = edge_count;
    while (edge_count - start < L1_WAIT_EDGES) begin
      int out = 0;
      bit full = 1'b1;
      for (int h = 0; h < 4; h++) begin
        out += model.reads_per_host[h];
        if (model.reads_per_host[h] < miss_entries)
          full = 1'b0;
      end
      if (out > most)
        most = out;
      if (full)
        break;
      step();
    end
    $display("l1_reads: at most %0d walk reads out at once; hosts 0 to 3 hold %0d, %0d, %0d and %0d", most,
             model.reads_per_host[0], model.reads_per_host[1], model.reads_per_host[2], model.reads_per_host[3]);
    if (most < 4 * miss_entries)
      model.fail($sformatf("l1_reads: with every walk of every host waiting on level 1, at most %0d reads were out at once (hosts 0 to 3: %0d, %0d, %0d, %0d), expected 4 x MISS_ENTRIES = %0d",
                           most, model.reads_per_host[0], model.reads_per_host[1], model.reads_per_host[2],
                           model.reads_per_host[3], 4 * miss_entries));

    foreach (held[i])
      release_at(world.bus_host[held[i][15:8]], dir_of(held[i]), edge_count + 1 + i);
    wait_quiet();
  endtask

  // ====================================================================
  // wait_rebind: headers in the wait list across a binding change and the
  // invalidation that follows it

  // Headers of the moved bus wait for an entry of host 0 with the old
  // directory base. Software moves the bus, invalidates host 0 and, once the
  // completion is taken, reuses the old directory pages for a leaf table in
  // which the key is not present. A header of each key sent then must be
  // translated through the new tables, and no old page may be read after the
  // completion. Each waiting header keeps its own mark of age, so one round
  // puts them in the pool slots after the entries' headers, and the other
  // turns the pool over first so that they take the slots at its start.
  task automatic wait_rebind_round(bit [7:0] moved, bit [7:0] busy, bit turn_over);
    bit [24:0] new_base;
    bit [35:0] walking[$];
    bit [35:0] fillers[$];
    bit [35:0] keys[$];
    bit [45:0] old_dirs[$];
    bit [45:0] old_leaves[$];
    bit [45:0] reused_leaves[$];
    longint firsts[$];
    longint seconds[$];
    int waiting;
    inv_item item;
    bind_bus(moved, 1'b1, 2'd0, MODE_TRANSLATE, world.new_dir_base());
    new_base = world.new_dir_base();

    // every entry of host 0 waits for a level-1 answer
    for (int i = 0; i < miss_entries; i++) begin
      bit [35:0] fresh = lone_key(busy);
      hold(2'd0, dir_of(fresh));
      walking.push_back(fresh);
      send_key(fresh);
    end
    foreach (walking[i])
      wait_read(2'd0, dir_of(walking[i]));
    wait_sent(1000);

    // The fillers wait for entries in the slots after the walking headers and
    // take the entries over as those headers leave, which frees the first slots.
    if (turn_over) begin
      for (int i = 0; i < miss_entries; i++) begin
        bit [35:0] fresh = lone_key(busy);
        hold(2'd0, dir_of(fresh));
        fillers.push_back(fresh);
        send_key(fresh);
      end
      wait_sent(1000);
      step(20);
      foreach (walking[i])
        release_at(2'd0, dir_of(walking[i]), edge_count + 1 + i);
      foreach (fillers[i])
        wait_read(2'd0, dir_of(fillers[i]));
      foreach (walking[i])
        while (model.pending_of_key(walking[i]) > 0)
          step();
      walking = fillers;
    end

    // the headers of the moved bus fill the free slots of the wait list
    waiting = turn_over ? miss_entries : park_slots - miss_entries;
    for (int i = 0; i < waiting; i++) begin
      bit [35:0] key = lone_key(moved);
      longint serial;
      world.build_in(key, 2'd0, new_base, 100, 100, 4'hF, 1'b0, 0);
      keys.push_back(key);
      old_dirs.push_back(place(2'd0, dir_of(key)));
      old_leaves.push_back(place(2'd0, world.leaf_at(key)));
      send_watched(key, 0, serial);
      firsts.push_back(serial);
    end
    wait_sent(1000);
    step(20);

    // software moves the bus to a new base and invalidates host 0
    bind_bus(moved, 1'b1, 2'd0, MODE_TRANSLATE, new_base);
    invalidate(SCOPE_HOST, 2'd0, 0, edge_count + 1, item);
    wait_accepted(item);
    foreach (walking[i])
      release_at(2'd0, dir_of(walking[i]), item.accepted + 10 + i);
    wait_done(item, 5000, "wait_rebind");

    // The waiting headers walked through the old base before the completion.
    foreach (keys[i]) begin
      if (!read_seen.exists(old_dirs[i]) || read_seen[old_dirs[i]] > item.completed)
        model.fail($sformatf("wait_rebind: key %h waited for an entry with the old directory base when the invalidation came, but its level-1 read there %s before the completion at edge %0d",
                             keys[i], read_seen.exists(old_dirs[i]) ? $sformatf("went out at edge %0d, not", read_seen[old_dirs[i]]) : "had not gone out",
                             item.completed));
      if (read_waiting(2'd0, old_dirs[i][43:0]) || read_waiting(2'd0, old_leaves[i][43:0]))
        model.fail($sformatf("wait_rebind: the completion was taken at edge %0d while a read of the old tables of key %h was outstanding",
                             item.completed, keys[i]));
    end

    // The old directory pages now name leaf tables without the keys.
    foreach (keys[i]) begin
      bit [28:0] reused = world.new_leaf_base(2'd0);
      bit [43:0] reused_at = leaf_address(reused, keys[i]);
      model.note_leaf(2'd0, reused_at, keys[i]);
      model.write_word(2'd0, reused_at, world.absent_entry(), world.now);
      model.write_word(2'd0, old_dirs[i][43:0], world.dir_entry(reused), world.now);
      reused_leaves.push_back(place(2'd0, reused_at));
    end
    step(3);
    foreach (keys[i]) begin
      longint serial;
      send_watched(keys[i], 0, serial);
      seconds.push_back(serial);
    end
    wait_quiet();

    $display("wait_rebind: %0d headers waited in the pool slots %0s; the completion came %0d edges after acceptance, and the first of them left after %0d cycles",
             keys.size(), turn_over ? "at its start" : "after the entries' headers", item.completed - item.accepted,
             watch_latency[firsts[0]]);
    foreach (keys[i]) begin
      if (read_seen.exists(old_dirs[i]) && read_seen[old_dirs[i]] > item.completed)
        model.fail($sformatf("wait_rebind: key %h's level-1 entry was read through the old directory base at edge %0d, %0d edges after the completion of the invalidation that followed the binding change",
                             keys[i], read_seen[old_dirs[i]], read_seen[old_dirs[i]] - item.completed));
      if (read_seen.exists(reused_leaves[i]))
        model.fail($sformatf("wait_rebind: the leaf table that the reused directory page of key %h names was read at edge %0d",
                             keys[i], read_seen[reused_leaves[i]]));
      if (watch_status[seconds[i]] != TRANSLATED)
        model.fail($sformatf("wait_rebind: key %h, sent after the completion, left %s; the binding in force at its acceptance (base %h) gives TRANSLATED",
                             keys[i], status_name(watch_status[seconds[i]]), new_base));
    end
  endtask

  task automatic test_wait_rebind();
    walk_latency_min = 40;
    walk_latency_max = 60;
    bind_bus(8'hB7, 1'b1, 2'd0, MODE_TRANSLATE, world.new_dir_base());
    wait_rebind_round(8'hB6, 8'hB7, 1'b0);
    wait_rebind_round(8'hB8, 8'hB7, 1'b1);
  endtask

  // ====================================================================
  // filter: hits of other keys beside misses that wait for an entry

  int bucket_fill[bit [9:0]];

  // A new key of the bus in the bucket (set index bits 3:0), in the first set
  // of the bucket that holds fewer than four keys of the test, so that no
  // fill evicts another key of the test.
  function automatic bit [35:0] bucket_key(bit [7:0] bus, bit [3:0] bucket);
    bit [1:0] host = world.bus_host[bus];
    for (int high = 0; high < 16; high++) begin
      bit [7:0] set = {4'(high), bucket};
      if (!bucket_fill.exists({host, set}))
        bucket_fill[{host, set}] = 0;
      if (bucket_fill[{host, set}] < REMAP_WAYS) begin
        bit [35:0] key = key_in_set(bus, set);
        bucket_fill[{host, set}]++;
        world.set_count[{host, set}] = REMAP_WAYS;
        world.build(key, 100, 100, 4'hF);
        return key;
      end
    end
    model.fail($sformatf("filter: bucket %h of host %0d is full", bucket, host));
    return 0;
  endfunction

  function automatic bit misses_inside(bit [35:0] keys[$]);
    foreach (keys[i])
      if (model.pending_of_key(keys[i]) > 0)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic check_hit_latency(string part, longint serials[$]);
    int late = 0;
    int longest = 0;
    foreach (serials[i]) begin
      int latency = watch_latency[serials[i]];
      if (latency < 0 || latency > HIT_LIMIT)
        late++;
      if (latency > longest)
        longest = latency;
    end
    $display("%s: %0d hits, the longest %0d cycles from the west port to the east port register", part,
             serials.size(), longest);
    if (late > 0)
      model.fail($sformatf("%s: %0d of %0d hits with no header of their own key inside took more than %0d cycles from the west port to the east port register (nine as designed), the longest %0d",
                           part, late, serials.size(), HIT_LIMIT, longest));
  endtask

  // Cached keys of a bucket are sent one at a time while misses of the same
  // bucket wait for an entry.
  task automatic filter_waiting(bit [7:0] bus, bit [3:0] bucket);
    bit [35:0] cached[$];
    bit [35:0] missing[$];
    longint serials[$];
    walk_latency_min = 4;
    walk_latency_max = 12;
    for (int i = 0; i < 2 * REMAP_WAYS; i++)
      cached.push_back(bucket_key(bus, bucket));
    warm(cached);
    for (int i = 0; i < miss_entries + 4; i++) begin
      bit [35:0] key = bucket_key(bus, bucket);
      hold_key(key);
      missing.push_back(key);
      send_key(key);
    end
    wait_sent(1000);
    step(60);
    foreach (cached[i]) begin
      longint serial;
      send_watched(cached[i], edge_count + 20 * i, serial);
      serials.push_back(serial);
    end
    wait_sent(1000);
    step(60);
    foreach (missing[i])
      release_key(missing[i], edge_count + 1 + i);
    wait_quiet();
    check_hit_latency("filter A", serials);
  endtask

  // Hits of one bucket keep coming while its misses are served, and other
  // cached keys of the bucket follow once every miss has left.
  task automatic filter_after(bit [7:0] bus, bit [3:0] bucket);
    bit [35:0] steady[$];
    bit [35:0] cached[$];
    bit [35:0] missing[$];
    longint serials[$];
    longint start;
    int next = 0;
    walk_latency_min = 4;
    walk_latency_max = 12;
    repeat (12)
      steady.push_back(bucket_key(bus, bucket));
    repeat (16)
      cached.push_back(bucket_key(bus, bucket));
    warm(steady);
    warm(cached);

    // memory answers after 120 cycles, so two misses wait for an entry
    walk_latency_min = 120;
    walk_latency_max = 120;
    for (int i = 0; i < miss_entries + 2; i++) begin
      bit [35:0] key = bucket_key(bus, bucket);
      missing.push_back(key);
      send_key(key);
    end
    start = edge_count;
    while (misses_inside(missing) && edge_count - start < 5000) begin
      send_key(steady[next % steady.size()]);
      next++;
      step(4);
    end
    foreach (cached[i]) begin
      longint serial;
      send_watched(cached[i], edge_count + 4 * i, serial);
      serials.push_back(serial);
    end
    walk_latency_min = 4;
    walk_latency_max = 12;
    wait_quiet();
    check_hit_latency("filter B", serials);
  endtask

  // One header offered every cycle, a quarter of them hits of one bucket of
  // host 0 whose misses have been served, the rest hits of host 1.
  task automatic filter_stream(bit [7:0] bus, bit [7:0] other_bus, bit [3:0] bucket);
    bit [35:0] near[$];
    bit [35:0] far[$];
    bit [35:0] missing[$];
    longint start;
    longint window_start = -1;
    longint accepted_before = 0;
    longint reads_before = 0;
    longint accepted;
    walk_latency_min = 4;
    walk_latency_max = 12;
    repeat (16)
      near.push_back(bucket_key(bus, bucket));
    make_keys(other_bus, 8, 2, far);
    warm(near);
    warm(far);

    walk_latency_min = 120;
    walk_latency_max = 120;
    for (int i = 0; i < miss_entries + 2; i++) begin
      bit [35:0] key = bucket_key(bus, bucket);
      missing.push_back(key);
      send_key(key);
    end
    wait_sent(1000);
    start = edge_count;
    while (window_start < 0 || edge_count - window_start < FILTER_WINDOW) begin
      if (dev_queue.size() < 4)
        send_key(random.chance(25) ? near[random.below(near.size())] : far[random.below(far.size())]);
      if (window_start < 0 && !misses_inside(missing) && model.reads_outstanding() == 0) begin
        window_start = edge_count;
        accepted_before = dev_accepted;
        reads_before = model.counters[0].walks + model.counters[1].walks;
      end
      if (edge_count - start > 8000) begin
        model.fail("filter C: host 0's misses did not leave within 8000 edges");
        break;
      end
      step();
    end
    accepted = dev_accepted - accepted_before;
    $display("filter C: %0d headers accepted in %0d cycles with one offered every cycle after host 0's misses had left (%0d walks started meanwhile)",
             accepted, FILTER_WINDOW, model.counters[0].walks + model.counters[1].walks - reads_before);
    if (window_start >= 0 && accepted < FILTER_ACCEPT_MIN)
      model.fail($sformatf("filter C: the west port accepted %0d headers in %0d cycles of back-to-back hits after host 0's misses had left, expected one a cycle (at least %0d)",
                           accepted, FILTER_WINDOW, FILTER_ACCEPT_MIN));
    walk_latency_min = 4;
    walk_latency_max = 12;
    wait_quiet();
  endtask

  task automatic test_filter();
    bit [7:0] buses[$];
    world.set_limit = REMAP_WAYS;
    bucket_fill.delete();
    bind_translate(8'hE0, 1, buses);
    filter_waiting(buses[2], 4'(random.below(16)));
    filter_after(buses[3], 4'(random.below(16)));
    filter_stream(buses[0], buses[1], 4'(random.below(16)));
  endtask

  // ====================================================================
  // inv_egress: an invalidation while the east side holds headers of its key

  task automatic test_inv_egress();
    bit [7:0] buses[$];
    bit [35:0] key;
    bit [35:0] moving;
    bit [35:0] others[$];
    bit [35:0] warm_keys[$];
    inv_item item;
    longint stop;
    longint opened;
    bit posted = 1'b0;
    walk_latency_min = 4;
    walk_latency_max = 12;
    bind_translate(8'hC0, 1, buses);
    key = world.new_key(buses[2]);
    world.build(key, 100, 100, 4'hF);
    moving = world.new_key(buses[1]);
    world.build(moving, 100, 100, 4'hF);
    foreach (buses[h])
      make_keys(buses[h], 2, 2, others);
    warm_keys = others;
    warm_keys.push_back(key);
    warm_keys.push_back(moving);
    warm(warm_keys);

    // the east side stops, and hits of the key fill the egress buffer
    host_ready_mode = 3;
    step(2);
    repeat (EGRESS_HEADERS)
      send_key(key);
    step(40);
    world.change_leaf(key, 1'b0, 4'hF);
    invalidate(SCOPE_KEY, 2'd2, key, edge_count + 1, item);
    wait_accepted(item);
    stop = item.accepted + EGRESS_STOP_EDGES;
    while (!item.done && edge_count < stop)
      step();
    if (item.done) begin
      int behind = model.pending_of_key(key) - int'(host_req_valid);
      $display("inv_egress: inv_cpl_valid rose %0d edges after acceptance with the east side stopped and %0d hits of the key behind the east port register",
               item.completed - item.accepted, behind);
      if (behind > 0)
        model.fail($sformatf("inv_egress: inv_cpl_valid rose %0d edges after the invalidation of key %h was accepted while host_req_ready was held low and %0d of its hits, remapped with the old leaf, were still behind the east port register (at most the one in the register may remain)",
                             item.completed - item.accepted, key, behind));
    end else begin
      $display("inv_egress: no completion in %0d edges with the east side stopped and %0d hits of the key inside",
               EGRESS_STOP_EDGES, model.pending_of_key(key));
    end
    host_ready_mode = 0;
    if (!item.done) begin
      opened = edge_count;
      wait_done(item, 1000, "inv_egress");
      $display("inv_egress: completion taken %0d edges after host_req_ready rose", item.completed - opened);
    end
    send_key(key);
    wait_quiet();
    expect_last(key, NOT_PRESENT, "inv_egress: a header sent after the completion");

    // steady traffic with the east side ready half the time; hits of the
    // moving key ahead of its invalidation must all be out before the completion
    host_ready_mode = 1;
    host_ready_pct = 50;
    stop = edge_count + 600;
    while (edge_count < stop) begin
      if (dev_queue.size() < 4)
        send_key(random.chance(15) ? moving : others[random.below(others.size())]);
      if (!posted && edge_count >= stop - 400) begin
        world.change_leaf(moving, 1'b1, 4'hF);
        invalidate(SCOPE_KEY, world.bus_host[moving[15:8]], moving, edge_count, item);
        posted = 1'b1;
      end
      step();
    end
    host_ready_mode = 0;
    wait_quiet();
    $display("inv_egress: under steady traffic with host_req_ready high half the time, the completion came %0d edges after acceptance",
             item.completed - item.accepted);
  endtask

  // ====================================================================
  // park_hosts: hits of three hosts while the fourth has its park pool full

  task automatic test_park_hosts();
    bit [7:0] buses[$];
    bit [35:0] hot[$];
    bit [35:0] missing[$];
    longint start;
    longint accepted_before;
    longint accepted;
    walk_latency_min = 4;
    walk_latency_max = 12;
    bind_translate(8'hD0, 1, buses);
    foreach (buses[h])
      if (h != 1)
        make_keys(buses[h], 4, 4, hot);
    warm(hot);

    // host 1: every entry walks and waits on level 1, and the rest of its pool waits for an entry
    for (int i = 0; i < park_slots; i++) begin
      bit [35:0] key = lone_key(buses[1]);
      hold(2'd1, dir_of(key));
      missing.push_back(key);
      send_key(key);
    end
    wait_sent(1000);
    step(200);

    accepted_before = dev_accepted;
    start = edge_count;
    repeat (PARK_HOSTS_HITS)
      send_key(hot[random.below(hot.size())]);
    while (dev_accepted - accepted_before < PARK_HOSTS_HITS && edge_count - start < 2 * PARK_HOSTS_LIMIT)
      step();
    accepted = dev_accepted - accepted_before;
    $display("park_hosts: %0d of %0d hits of hosts 0, 2 and 3 accepted in %0d cycles while host 1 held %0d headers in its park pool",
             accepted, PARK_HOSTS_HITS, edge_count - start, park_slots);
    if (accepted < PARK_HOSTS_HITS || edge_count - start > PARK_HOSTS_LIMIT)
      model.fail($sformatf("park_hosts: %0d of %0d hits of hosts 0, 2 and 3, offered one a cycle, were accepted in %0d cycles while host 1's park pool was full (limit %0d cycles)",
                           accepted, PARK_HOSTS_HITS, edge_count - start, PARK_HOSTS_LIMIT));

    foreach (missing[i])
      release_at(2'd1, dir_of(missing[i]), edge_count + 1 + i);
    wait_quiet();
  endtask

  // ====================================================================
  // wait_head: a hit of a key whose one waiting header heads the wait list

  // leaf reads of one place that wait for their response
  function automatic int reads_waiting(bit [1:0] host, bit [43:0] address);
    int count = 0;
    foreach (responses[i])
      if (!responses[i].stale && responses[i].host == host && responses[i].address == address)
        count++;
    return count;
  endfunction

  // Every entry is held, the pool is full but for two slots, and a miss and
  // then a header of the first entry's key join the wait list in the two
  // highest slots but one. The key's walk ends, its entry retires, the miss
  // moves into the free entry, and the key's header heads the wait list until
  // its relookup. A hit of the key sent at the given delay must not pass it.
  task automatic wait_head_round(bit [7:0] bus, int delay);
    bit [35:0] walking[$];
    bit [35:0] key;
    bit [35:0] waiting;
    longint released;
    for (int i = 0; i < miss_entries; i++) begin
      bit [35:0] next = world.new_key(bus);
      world.build(next, 100, 100, 4'hF);
      hold_key(next);
      walking.push_back(next);
      send_key(next);
    end
    key = walking[0];
    for (int i = 0; i < park_slots - miss_entries - 3; i++)
      send_key(walking[1 + i % (miss_entries - 1)]);
    waiting = world.new_key(bus);
    world.build(waiting, 100, 100, 4'hF);
    hold_key(waiting);
    send_key(waiting);
    send_key(key);
    foreach (walking[i])
      wait_key_read(walking[i]);
    wait_sent();
    step(40);

    released = edge_count + 1;
    release_key(key, released);
    send_key(key, released + delay);
    wait_sent();
    step(60);
    walking.push_back(waiting);
    foreach (walking[i])
      if (i > 0)
        release_key(walking[i], edge_count + 1 + i);
    wait_quiet();
    step(RETIRE_MARGIN);
  endtask

  // Every entry is held except that of key number slot, whose walk ends at
  // once. A miss behind them waits and then moves into that entry, and a
  // second miss waits alone in the pool place that key's header left. Once
  // the rest are released and the wait list is empty again, an invalidation
  // of the host must complete. The pool reuses its lowest free place, so the
  // sweep over slot takes the lone waiter through the low places.
  task automatic wait_slot_round(bit [7:0] bus, int slot);
    bit [1:0] host = world.bus_host[bus];
    bit [35:0] walking[$];
    inv_item item;
    for (int i = 0; i < miss_entries + 2; i++) begin
      bit [35:0] next = world.new_key(bus);
      world.build(next, 100, 100, 4'hF);
      if (i != slot)
        hold_key(next);
      walking.push_back(next);
      if (i != miss_entries + 1)
        send_key(next);
    end
    wait_sent();
    step(150);
    send_key(walking[miss_entries + 1]);
    wait_sent();
    step(40);
    foreach (walking[i])
      if (i != slot)
        release_key(walking[i], edge_count + 1 + i);
    wait_quiet();
    invalidate(SCOPE_HOST, host, 36'd0, edge_count + 1, item);
    wait_done(item, 1000, $sformatf("wait_head: host %0d after a lone wait in slot %0d", host, slot));
    wait_quiet();
    step(RETIRE_MARGIN);
  endtask

  // Then an invalidation of the host, which must complete although its wait
  // list held headers, all of them gone since.
  task automatic test_wait_head();
    bit [7:0] buses[$];
    inv_item item;
    walk_latency_min = 4;
    walk_latency_max = 12;
    bind_translate(8'h90, 1, buses);
    foreach (buses[h]) begin
      for (int delay = WAIT_HEAD_FIRST; delay <= WAIT_HEAD_LAST; delay++)
        wait_head_round(buses[h], delay);
      for (int slot = 0; slot < miss_entries; slot++)
        wait_slot_round(buses[h], slot);
      invalidate(SCOPE_HOST, 2'(h), 36'd0, edge_count + 1, item);
      wait_done(item, 1000, $sformatf("wait_head: host %0d after its wait list emptied", h));
      wait_quiet();
    end
  endtask

  // ====================================================================
  // stale_wait: a miss that allocates an entry below a stale entry of its key

  // The key's entry is stale with headers parked behind it, and a header sent
  // after the invalidation takes the entry just below, which another key's
  // walk has left free; the entries below that stay held. Both walks of the
  // key end together. The new entry releases only once the stale one has
  // retired, so its header leaves after all of theirs.
  task automatic stale_wait_round(bit [7:0] bus, int below);
    bit [1:0] host = world.bus_host[bus];
    bit [35:0] fillers[$];
    bit [35:0] key;
    inv_item item;
    longint start;
    for (int i = 0; i <= below; i++) begin
      bit [35:0] filler = lone_key(bus);
      hold_key(filler);
      fillers.push_back(filler);
      send_key(filler);
    end
    key = lone_key(bus);
    hold_key(key);
    send_key(key);
    foreach (fillers[i])
      wait_key_read(fillers[i]);
    wait_key_read(key);
    stream(key, STALE_PARKED);
    wait_sent();
    release_key(fillers[below], edge_count + 1);
    while (model.pending_of_key(fillers[below]) > 0)
      step();
    step(RETIRE_MARGIN);

    invalidate(SCOPE_KEY, host, key, edge_count + 1, item);
    wait_accepted(item);
    step(20);
    send_key(key);
    start = edge_count;
    while (reads_waiting(host, world.leaf_at(key)) < 2) begin
      step();
      if (edge_count - start > 1000) begin
        model.fail($sformatf("stale_wait: host %0d did not walk key %h again behind its stale entry", host, key));
        break;
      end
    end
    release_key(key, edge_count + 1);
    wait_done(item, 2000, "stale_wait");
    for (int i = 0; i < below; i++)
      release_key(fillers[i], edge_count + 1 + i);
    wait_quiet();
    step(RETIRE_MARGIN);
  endtask

  task automatic test_stale_wait();
    bit [7:0] buses[$];
    walk_latency_min = 4;
    walk_latency_max = 12;
    bind_translate(8'hA8, 1, buses);
    foreach (buses[h])
      for (int below = 0; below < miss_entries - 1; below++)
        stale_wait_round(buses[h], below);
  endtask

  // ====================================================================
  // bus_credit: the headers of every bus take the park credits of its host

  // More headers than a pool has slots, bus after bus, each bus bound to a
  // host at random; a header that took another host's credit would leave that
  // host without credits for good.
  task automatic test_bus_credit();
    for (int b = 0; b < 256; b++) begin
      bit [7:0] bus = 8'(b);
      bind_bus(bus, 1'b1, 2'(random.below(4)), MODE_PASS, world.new_dir_base());
      repeat (park_slots + 4)
        send_key(world.new_key(bus));
      wait_sent(2000);
    end
    wait_quiet();
  endtask

  // bench settings back to their starting values, for the next test of a run
  task automatic restore_defaults();
    walk_latency_min = 4;
    walk_latency_max = 40;
    walk_error_pct = 0;
    walk_ready_pct = 100;
    walk_gap_pct = 0;
    spurious_pct = 0;
    near_pct = 0;
    host_ready_mode = 0;
    host_ready_pct = 100;
    dev_idle_pct = 0;
    inv_cpl_ready_pct = 100;
    inv_completed = 0;
    burst_on = 1'b0;
    world.set_limit = 0;
  endtask

  function automatic void split_list(string text, ref string items[$]);
    int start = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        items.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  // A run may name several tests, +test=A,B with +seed=1,2, which run in
  // turn, each from a reset of its own and with its own seed.
  initial begin
    string tests[$];
    string seeds[$];
    model = new();
    falls.push_back(0);
    model.trace = $test$plusargs("trace");
    void'($value$plusargs("max_failures=%d", model.max_failures));
    void'($value$plusargs("seed=%s", seed_text));
    void'($value$plusargs("test=%s", run_name));
    split_list(run_name, tests);
    split_list(seed_text, seeds);
    foreach (tests[i]) begin
      test_name = tests[i];
      seed = (i < seeds.size()) ? seeds[i].atoi() : seeds[seeds.size() - 1].atoi() + i;
      random = new(64'(seed));
      if (i == 0) begin
        world = new(model, random);
      end else begin
        world.random = random;
        restore_defaults();
      end
      $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
      if (test_name != "reset")
        start_up();
      case (test_name)
        "workload": test_workload();
        "fill": test_fill();
        "invalidate": test_invalidate();
        "mixed": test_mixed(16000, 1'b0);
        "backpressure": test_mixed(12000, 1'b1);
        "pressure": test_pressure();
        "reset": test_reset();
        "rebind": test_rebind();
        "l1_reads": test_l1_reads();
        "wait_rebind": test_wait_rebind();
        "filter": test_filter();
        "inv_egress": test_inv_egress();
        "park_hosts": test_park_hosts();
        "wait_head": test_wait_head();
        "stale_wait": test_stale_wait();
        "bus_credit": test_bus_credit();
        default: model.fail($sformatf("unknown test %s", test_name));
      endcase
      wait_quiet();
    end
    finish_run(1);
  end

endmodule
