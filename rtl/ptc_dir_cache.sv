// Directory-entry cache shared by the four hosts: two ways of 256 entries,
// tagged by host and directory entry address, with valid bits in flops.
// We serve one level-1 lookup at a time and return either the cached entry
// or a walk read for the arbiter. Every read that we issue holds the place of
// its host and entry in the read table until its response, which is filled
// when present and when the cache generation has not changed since the read
// was issued.
module ptc_dir_cache
  import ptc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        sync_rst_n,

  // lookup from the arbiter
  input  logic                        lookup_valid,
  output logic                        lookup_ready,
  input  logic [1:0]                  lookup_host,
  input  logic [MISS_ENTRY_BITS-1:0]  lookup_entry,
  input  logic [ADDR_BITS-1:3]        lookup_addr,

  // cached entry back to the partition
  output logic                        hit_valid,
  output logic [1:0]                  hit_host,
  output logic [MISS_ENTRY_BITS-1:0]  hit_entry,
  output logic [LEAF_BASE_BITS-1:0]   hit_leaf,
  input  logic                        hit_taken,

  // walk read on a miss
  output logic                        miss_valid,
  output logic [1:0]                  miss_host,
  output logic [MISS_ENTRY_BITS-1:0]  miss_entry,
  output logic [ADDR_BITS-1:3]        miss_addr,
  input  logic                        miss_taken,

  // level-1 responses that the arbiter accepted
  input  logic                        response_valid,
  input  logic [1:0]                  response_host,
  input  logic [MISS_ENTRY_BITS-1:0]  response_entry,
  input  logic                        response_error,
  input  logic                        response_present,
  input  logic [LEAF_BASE_BITS-1:0]   response_leaf,

  // invalidation
  input  logic                        clear,
  output logic                        old_reads
);

  // Checks start once the reset has acted. Before the first edge every
  // register may hold anything; from the second edge the synchronized reset
  // is low until rst_n rises, and the unit's own reset follows it. Only the
  // assertions read this flag, so synthesis removes it.
  bit checks_on = 1'b0;

  always_ff @(posedge clk) begin
    checks_on <= 1'b1;
  end

  localparam int CACHE_WAYS = 2;
  localparam int READS = HOSTS * MISS_ENTRIES;
  localparam int TAG_WIDTH = 2 + ADDR_BITS - 11;

  typedef enum logic [2:0] {
    IDLE,
    READ,
    DATA,
    COMPARE,
    RESULT
  } state_t;

  state_t state;

  // lookup request
  logic [1:0]                 request_host;
  logic [MISS_ENTRY_BITS-1:0] request_entry;
  logic [ADDR_BITS-1:3]       request_addr;
  logic [7:0]                 request_index;
  logic [TAG_WIDTH-1:0]       request_tag;

  assign lookup_ready = state == IDLE;
  assign request_index = request_addr[10:3] ^ request_addr[18:11];
  assign request_tag = {request_host, request_addr[ADDR_BITS-1:11]};

  always_ff @(posedge clk) begin
    if (lookup_valid & lookup_ready) begin
      request_host <= lookup_host;
      request_entry <= lookup_entry;
      request_addr <= lookup_addr;
    end
  end

  // Fills take two cycles after the response: the first registers the valid
  // bits of the set, the second picks the way and writes the SRAM and the
  // valid bit. The way is picked from registered bits only, and the write of
  // the fill just ahead is forwarded, since its valid bit was not yet set.
  logic                      fill_valid;
  logic [7:0]                fill_index;
  logic [TAG_WIDTH-1:0]      fill_tag;
  logic [LEAF_BASE_BITS-1:0] fill_leaf;
  logic                      write_valid;
  logic [7:0]                write_index;
  logic [TAG_WIDTH-1:0]      write_tag;
  logic [LEAF_BASE_BITS-1:0] write_leaf;
  logic                      write_way;
  logic [CACHE_WAYS-1:0]     write_seen;
  logic                      forward_valid;
  logic                      forward_way;

  // valid flops and generation
  logic [255:0]          valid [CACHE_WAYS];
  logic                  generation;
  logic [CACHE_WAYS-1:0] valid_lookup;
  logic [CACHE_WAYS-1:0] valid_fill;
  logic [CACHE_WAYS-1:0] valid_seen;
  logic                  read_now;
  logic                  replace_way;

  assign read_now = (state == READ) & ~write_valid;

  for (genvar w = 0; w < CACHE_WAYS; w++) begin : g_valid_read
    assign valid_lookup[w] = valid[w][request_index];
    assign valid_fill[w] = valid[w][fill_index];
    assign valid_seen[w] = write_seen[w] | (forward_valid & (forward_way == 1'(w)));
  end

  // lowest invalid way, else the round-robin one
  always_comb begin
    if (!valid_seen[0]) begin
      write_way = 1'b0;
    end else if (!valid_seen[1]) begin
      write_way = 1'b1;
    end else begin
      write_way = replace_way;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      generation <= 1'b0;
      replace_way <= 1'b0;
    end else begin
      if (clear) begin
        generation <= ~generation;
      end
      if (write_valid & (valid_seen == 2'b11)) begin
        replace_way <= ~replace_way;
      end
    end
  end

  // A fill caught by a clear is dropped, since it was read before the
  // invalidation.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= fill_valid & ~clear;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_valid) begin
      write_index <= fill_index;
      write_tag <= fill_tag;
      write_leaf <= fill_leaf;
      write_seen <= valid_fill;
      forward_valid <= write_valid & (write_index == fill_index);
      forward_way <= write_way;
    end
  end

  for (genvar w = 0; w < CACHE_WAYS; w++) begin : g_valid
    always_ff @(posedge clk) begin
      if (!rst_n | clear) begin
        valid[w] <= '0;
      end else if (write_valid & (write_way == 1'(w))) begin
        valid[w][write_index] <= 1'b1;
      end
    end
  end

  // SRAMs, one way each
  logic [7:0]  access_index;
  logic [63:0] way_data [CACHE_WAYS];
  logic [63:0] way_data_q [CACHE_WAYS];

  assign access_index = write_valid ? write_index : request_index;

  for (genvar w = 0; w < CACHE_WAYS; w++) begin : g_way
    ptc_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (read_now | (write_valid & (write_way == 1'(w)))),
      .we    (write_valid),
      .addr  (access_index),
      .wdata ({write_leaf, write_tag}),
      .rdata (way_data[w])
    );
  end

  // lookup sequence
  logic [CACHE_WAYS-1:0]     lookup_valid_bits;
  logic [CACHE_WAYS-1:0]     way_hit;
  logic                      result_hit;
  logic [LEAF_BASE_BITS-1:0] result_leaf;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (lookup_valid) begin
            state <= READ;
          end
        end
        READ: begin
          if (read_now) begin
            state <= DATA;
          end
        end
        DATA: begin
          state <= COMPARE;
        end
        COMPARE: begin
          state <= RESULT;
        end
        default: begin
          if (hit_taken | miss_taken) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // An invalidation during the lookup drops the valid bits it read and any
  // hit it found, so the lookup ends in a walk read issued after the clear.
  always_ff @(posedge clk) begin
    if (clear) begin
      lookup_valid_bits <= '0;
    end else if (read_now) begin
      lookup_valid_bits <= valid_lookup;
    end
  end

  for (genvar w = 0; w < CACHE_WAYS; w++) begin : g_compare
    always_ff @(posedge clk) begin
      if (state == DATA) begin
        way_data_q[w] <= way_data[w];
      end
    end

    assign way_hit[w] = lookup_valid_bits[w] & (way_data_q[w][TAG_WIDTH-1:0] == request_tag);
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      result_hit <= 1'b0;
    end else if (state == COMPARE) begin
      result_hit <= way_hit != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == COMPARE) begin
      result_leaf <= way_hit[0] ? way_data_q[0][63:TAG_WIDTH] : way_data_q[1][63:TAG_WIDTH];
    end
  end

  assign hit_valid = (state == RESULT) & result_hit;
  assign hit_host = request_host;
  assign hit_entry = request_entry;
  assign hit_leaf = result_leaf;

  assign miss_valid = (state == RESULT) & ~result_hit;
  assign miss_host = request_host;
  assign miss_entry = request_entry;
  assign miss_addr = request_addr;

  // Read table, one place per host and entry. A walk has at most one read
  // out, so its place is always free when it misses here.
  localparam int PLACE_BITS = $clog2(READS);

  logic [READS-1:0]           read_valid;
  logic [ADDR_BITS-1:3]       read_addr [READS];
  logic [READS-1:0]           read_generation;
  logic [PLACE_BITS-1:0]      request_place;
  logic [PLACE_BITS-1:0]      response_place;

  assign request_place = PLACE_BITS'(request_host * MISS_ENTRIES + request_entry);
  assign response_place = PLACE_BITS'(response_host * MISS_ENTRIES + response_entry);
  assign old_reads = (read_valid & (read_generation ^ {READS{generation}})) != '0;

  for (genvar s = 0; s < READS; s++) begin : g_read
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_valid[s] <= 1'b0;
      end else if (miss_taken && request_place == PLACE_BITS'(s)) begin
        read_valid[s] <= 1'b1;
      end else if (response_valid && response_place == PLACE_BITS'(s)) begin
        read_valid[s] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (miss_taken && request_place == PLACE_BITS'(s)) begin
        read_addr[s] <= request_addr;
        read_generation[s] <= generation;
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !sync_rst_n || !checks_on) !(miss_taken && read_valid[request_place]));
  assert property (@(posedge clk) disable iff (!rst_n || !sync_rst_n || !checks_on) !(response_valid && !read_valid[response_place]));

  // fill on a present response of the current generation
  logic                 fill_next;
  logic [ADDR_BITS-1:3] matched_addr;
  logic                 matched_generation;

  assign matched_addr = read_addr[response_place];
  assign matched_generation = read_generation[response_place];

  assign fill_next = response_valid & ~response_error & response_present & (matched_generation == generation) & ~clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= fill_next;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_next) begin
      fill_index <= matched_addr[10:3] ^ matched_addr[18:11];
      fill_tag <= {response_host, matched_addr[ADDR_BITS-1:11]};
      fill_leaf <= response_leaf;
    end
  end

endmodule
