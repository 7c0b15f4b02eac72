// Walk reads of the four partitions onto the one walk-read channel.
// A request is taken at a station beside its partition's pins, and each host
// has a four-deep queue behind it. A credit goes back to the partition when a
// place frees. Directory reads are looked up in the directory-entry
// cache first; leaf reads and directory misses go out, one head a cycle in
// round-robin order.
// The read tag carries host, entry, level and the half of the response that
// holds the entry, and only tags of reads in flight are accepted back.
module ptc_walk_arbiter
  import ptc_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   sync_rst_n,

  // partition requests and credits
  input  logic [HOSTS-1:0]                       part_req_valid,
  input  logic [HOSTS-1:0]                       part_req_level,
  input  logic [HOSTS-1:0][MISS_ENTRY_BITS-1:0]  part_req_entry,
  input  logic [HOSTS-1:0][ADDR_BITS-1:3]        part_req_addr,
  output logic [HOSTS-1:0]                       part_credit,

  // partition responses
  output logic [HOSTS-1:0]                       part_rsp_valid,
  output logic [HOSTS-1:0]                       part_rsp_level,
  output logic [HOSTS-1:0][MISS_ENTRY_BITS-1:0]  part_rsp_entry,
  output logic [HOSTS-1:0]                       part_rsp_error,
  output logic [HOSTS-1:0][63:0]                 part_rsp_data,

  // directory-entry cache
  output logic                                   cache_lookup_valid,
  input  logic                                   cache_lookup_ready,
  output logic [1:0]                             cache_lookup_host,
  output logic [MISS_ENTRY_BITS-1:0]             cache_lookup_entry,
  output logic [ADDR_BITS-1:3]                   cache_lookup_addr,
  input  logic                                   cache_hit_valid,
  input  logic [1:0]                             cache_hit_host,
  input  logic [MISS_ENTRY_BITS-1:0]             cache_hit_entry,
  input  logic [LEAF_BASE_BITS-1:0]              cache_hit_leaf,
  output logic                                   cache_hit_taken,
  input  logic                                   cache_miss_valid,
  input  logic [1:0]                             cache_miss_host,
  input  logic [MISS_ENTRY_BITS-1:0]             cache_miss_entry,
  input  logic [ADDR_BITS-1:3]                   cache_miss_addr,
  output logic                                   cache_miss_taken,
  output logic                                   cache_response_valid,
  output logic [1:0]                             cache_response_host,
  output logic [MISS_ENTRY_BITS-1:0]             cache_response_entry,
  output logic                                   cache_response_error,
  output logic                                   cache_response_present,
  output logic [LEAF_BASE_BITS-1:0]              cache_response_leaf,

  // walk-read channel
  output logic                                   walk_req_valid,
  input  logic                                   walk_req_ready,
  output logic [63:0]                            walk_req_addr,
  output logic [1:0]                             walk_req_host,
  output logic [ID_BITS-1:0]                     walk_req_id,
  input  logic                                   walk_rsp_valid,
  input  logic [127:0]                           walk_rsp_data,
  input  logic [ID_BITS-1:0]                     walk_rsp_id,
  input  logic                                   walk_rsp_error
);

  // Checks start once the reset has acted. Before the first edge every
  // register may hold anything; from the second edge the synchronized reset
  // is low until rst_n rises, and the unit's own reset follows it. Only the
  // assertions read this flag, so synthesis removes it.
  bit checks_on = 1'b0;

  always_ff @(posedge clk) begin
    checks_on <= 1'b1;
  end

  localparam int DEPTH = WALK_QUEUE_DEPTH;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  localparam int REQUEST_BITS = 1 + MISS_ENTRY_BITS + ADDR_BITS - 3;

  // request queues
  logic [REQUEST_BITS-1:0]          queue [HOSTS][DEPTH];
  logic [POINTER_BITS-1:0]          write_pointer [HOSTS];
  logic [POINTER_BITS-1:0]          read_pointer [HOSTS];
  logic [HOSTS-1:0][COUNT_BITS-1:0] queue_count;
  logic [REQUEST_BITS-1:0]          head [HOSTS];
  logic [HOSTS-1:0]                 head_level;
  logic [MISS_ENTRY_BITS-1:0]       head_entry [HOSTS];
  logic [ADDR_BITS-1:3]             head_addr [HOSTS];
  logic [HOSTS-1:0]                 head_valid;
  logic [HOSTS-1:0]                 pop;

  function automatic logic [HOSTS-1:0] pick(input logic [HOSTS-1:0] request, input logic [HOSTS-1:0] mask);
    logic [HOSTS-1:0] masked;
    masked = request & mask;
    if (masked != '0) begin
      return masked & (~masked + 1'b1);
    end
    return request & (~request + 1'b1);
  endfunction

  // Stations beside the partition pins. They take the pins straight into
  // their D inputs, so they have no reset of their own. The partition's port
  // register is cleared by a reset that arrives with ours, so the station
  // holds 0 from the edge after it.
  logic [HOSTS-1:0]        station_valid;
  logic [REQUEST_BITS-1:0] station_request [HOSTS];

  for (genvar h = 0; h < HOSTS; h++) begin : g_station
    always_ff @(posedge clk) begin
      station_valid[h] <= part_req_valid[h];
    end

    always_ff @(posedge clk) begin
      if (part_req_valid[h]) begin
        station_request[h] <= {part_req_level[h], part_req_entry[h], part_req_addr[h]};
      end
    end
  end

  for (genvar h = 0; h < HOSTS; h++) begin : g_queue
    always_ff @(posedge clk) begin
      if (station_valid[h]) begin
        queue[h][write_pointer[h]] <= station_request[h];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer[h] <= '0;
        read_pointer[h] <= '0;
        queue_count[h] <= '0;
      end else begin
        if (station_valid[h]) begin
          write_pointer[h] <= write_pointer[h] + 1'b1;
        end
        if (pop[h]) begin
          read_pointer[h] <= read_pointer[h] + 1'b1;
        end
        queue_count[h] <= queue_count[h] + COUNT_BITS'(station_valid[h]) - COUNT_BITS'(pop[h]);
      end
    end

    assign head[h] = queue[h][read_pointer[h]];
    assign {head_level[h], head_entry[h], head_addr[h]} = head[h];
    assign head_valid[h] = queue_count[h] != '0;

    assert property (@(posedge clk) disable iff (!rst_n || !sync_rst_n || !checks_on) !(station_valid[h] && !pop[h] && queue_count[h] == COUNT_BITS'(DEPTH)));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_credit <= '0;
    end else begin
      part_credit <= pop;
    end
  end

  // One head a cycle, in round-robin order, among the hosts whose head can
  // go on: a directory read to the cache when it is idle, a leaf read to the
  // output when no cache miss claims it. A single select serves both.
  logic [HOSTS-1:0]           candidate;
  logic [HOSTS-1:0]           grant;
  logic [HOSTS-1:0]           rr_mask;
  logic                       out_take;
  logic                       leaf_take;
  logic [1:0]                 grant_host;
  logic                       grant_level;
  logic [MISS_ENTRY_BITS-1:0] grant_entry;
  logic [ADDR_BITS-1:3]       grant_addr;

  for (genvar h = 0; h < HOSTS; h++) begin : g_candidate
    assign candidate[h] = head_valid[h] & (head_level[h] ? leaf_take : cache_lookup_ready);
  end

  assign grant = pick(candidate, rr_mask);
  assign pop = grant;

  always_comb begin
    grant_host = '0;
    grant_level = 1'b0;
    grant_entry = '0;
    grant_addr = '0;
    for (int h = 0; h < HOSTS; h++) begin
      if (grant[h]) begin
        grant_host = grant_host | 2'(h);
        grant_level = grant_level | head_level[h];
        grant_entry = grant_entry | head_entry[h];
        grant_addr = grant_addr | head_addr[h];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rr_mask <= '0;
    end else if (grant != '0) begin
      rr_mask <= ~((grant << 1) - 1'b1);
    end
  end

  assign cache_lookup_valid = (grant != '0) & ~grant_level;
  assign cache_lookup_host = grant_host;
  assign cache_lookup_entry = grant_entry;
  assign cache_lookup_addr = grant_addr;

  // Walk-read output register with a skid register behind it. New reads are
  // taken only while the skid register is empty, so walk_req_ready reaches
  // nothing but the two registers' enables. Both also clear on the
  // synchronizer's output, which asserts two cycles ahead of our reset, so
  // walk_req_valid falls at the first edge of reset.
  logic                       skid_valid;
  logic                       new_valid;
  logic                       out_advance;
  logic [1:0]                 new_host;
  logic [MISS_ENTRY_BITS-1:0] new_entry;
  logic                       new_level;
  logic [ADDR_BITS-1:3]       new_addr;
  logic [1:0]                 skid_host;
  logic [MISS_ENTRY_BITS-1:0] skid_entry;
  logic                       skid_level;
  logic [ADDR_BITS-1:3]       skid_addr;
  logic [1:0]                 out_host;
  logic [MISS_ENTRY_BITS-1:0] out_entry;
  logic                       out_level;
  logic [ADDR_BITS-1:3]       out_addr;

  assign out_take = ~skid_valid;
  assign cache_miss_taken = out_take & cache_miss_valid;
  assign leaf_take = out_take & ~cache_miss_valid;
  assign new_valid = cache_miss_taken | ((grant != '0) & grant_level);
  assign out_advance = ~walk_req_valid | walk_req_ready;

  always_comb begin
    if (cache_miss_valid) begin
      new_host = cache_miss_host;
      new_entry = cache_miss_entry;
      new_level = 1'b0;
      new_addr = cache_miss_addr;
    end else begin
      new_host = grant_host;
      new_entry = grant_entry;
      new_level = 1'b1;
      new_addr = grant_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !sync_rst_n) begin
      walk_req_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_advance) begin
      walk_req_valid <= skid_valid | new_valid;
      skid_valid <= 1'b0;
    end else if (new_valid) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (new_valid & ~out_advance) begin
      skid_host <= new_host;
      skid_entry <= new_entry;
      skid_level <= new_level;
      skid_addr <= new_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (out_advance & (skid_valid | new_valid)) begin
      out_host <= skid_valid ? skid_host : new_host;
      out_entry <= skid_valid ? skid_entry : new_entry;
      out_level <= skid_valid ? skid_level : new_level;
      out_addr <= skid_valid ? skid_addr : new_addr;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !sync_rst_n || !checks_on) !(skid_valid && new_valid));

  assign walk_req_addr = {{(64 - ADDR_BITS){1'b0}}, out_addr, 3'd0};
  assign walk_req_host = out_host;
  assign walk_req_id = {out_host, out_entry, out_level, out_addr[3]};

  // reads in flight, by host and entry
  localparam int SLOTS = HOSTS * MISS_ENTRIES;

  logic [SLOTS-1:0] outstanding;
  logic [SLOTS-1:0] outstanding_level;
  logic [SLOTS-1:0] outstanding_half;
  logic                    issue;

  assign issue = walk_req_valid & walk_req_ready;

  // Response input register. Only the half that the tag names is kept; a
  // response whose tag turns out not to be outstanding is dropped after it.
  logic               rsp_valid;
  logic [ID_BITS-1:0] rsp_id;
  logic               rsp_error;
  logic [63:0]        rsp_entry_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= walk_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_rsp_valid) begin
      rsp_id <= walk_rsp_id;
      rsp_error <= walk_rsp_error;
      rsp_entry_data <= walk_rsp_id[0] ? walk_rsp_data[127:64] : walk_rsp_data[63:0];
    end
  end

  logic [1:0]                 rsp_host;
  logic [MISS_ENTRY_BITS-1:0] rsp_entry;
  logic                       rsp_level;
  logic                       rsp_half;
  logic                       rsp_known;
  logic                       rsp_accept;

  assign {rsp_host, rsp_entry, rsp_level, rsp_half} = rsp_id;

  logic [SLOTS-1:0] rsp_match;

  assign rsp_known = rsp_match != '0;
  assign rsp_accept = rsp_valid & rsp_known;

  for (genvar h = 0; h < HOSTS; h++) begin : g_outstanding
    for (genvar e = 0; e < MISS_ENTRIES; e++) begin : g_entry
      logic set;
      logic reset;

      assign set = issue & (out_host == 2'(h)) & (out_entry == MISS_ENTRY_BITS'(e));
      assign rsp_match[h * MISS_ENTRIES + e] = outstanding[h * MISS_ENTRIES + e] & (rsp_host == 2'(h)) & (rsp_entry == MISS_ENTRY_BITS'(e)) & (outstanding_level[h * MISS_ENTRIES + e] == rsp_level) & (outstanding_half[h * MISS_ENTRIES + e] == rsp_half);
      assign reset = rsp_valid & rsp_match[h * MISS_ENTRIES + e];

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          outstanding[h * MISS_ENTRIES + e] <= 1'b0;
        end else if (set) begin
          outstanding[h * MISS_ENTRIES + e] <= 1'b1;
        end else if (reset) begin
          outstanding[h * MISS_ENTRIES + e] <= 1'b0;
        end
      end

      always_ff @(posedge clk) begin
        if (set) begin
          outstanding_level[h * MISS_ENTRIES + e] <= out_level;
          outstanding_half[h * MISS_ENTRIES + e] <= out_addr[3];
        end
      end

      assert property (@(posedge clk) disable iff (!rst_n || !sync_rst_n || !checks_on) !(set && outstanding[h * MISS_ENTRIES + e]));
    end
  end

  assign cache_response_valid = rsp_accept & ~rsp_level;
  assign cache_response_host = rsp_host;
  assign cache_response_entry = rsp_entry;
  assign cache_response_error = rsp_error;
  assign cache_response_present = rsp_entry_data[0];
  assign cache_response_leaf = rsp_entry_data[ADDR_BITS-1:15];

  // Memory responses take the partition's response port first; a cached
  // directory entry waits for a free cycle of its host.
  assign cache_hit_taken = cache_hit_valid & ~(rsp_accept & (rsp_host == cache_hit_host));

  for (genvar h = 0; h < HOSTS; h++) begin : g_response
    logic from_memory;
    logic from_cache;

    assign from_memory = rsp_accept & (rsp_host == 2'(h));
    assign from_cache = cache_hit_taken & (cache_hit_host == 2'(h));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        part_rsp_valid[h] <= 1'b0;
      end else begin
        part_rsp_valid[h] <= from_memory | from_cache;
      end
    end

    always_ff @(posedge clk) begin
      if (from_memory) begin
        part_rsp_level[h] <= rsp_level;
        part_rsp_entry[h] <= rsp_entry;
        part_rsp_error[h] <= rsp_error;
        part_rsp_data[h] <= rsp_entry_data;
      end else if (from_cache) begin
        part_rsp_level[h] <= 1'b0;
        part_rsp_entry[h] <= cache_hit_entry;
        part_rsp_error[h] <= 1'b0;
        part_rsp_data[h] <= {{(64 - ADDR_BITS){1'b0}}, cache_hit_leaf, 14'd0, 1'b1};
      end
    end
  end

endmodule
