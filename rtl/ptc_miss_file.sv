// Miss-status entries of one partition. Every looked-up key is compared with
// the entry keys a stage early, and the result is corrected at stage 5 for the
// entry that the slot ahead took, so the decision at edge 6 sees every live
// entry. A miss that may start a walk takes the lowest free entry at edge 6,
// and the set compare tells it which ways the entries of its set have reserved.
// An entry is released once its walk has ended and any stale entry of its key
// has retired, and it retires once its list and its fill are done.
module ptc_miss_file
  import ptc_pkg::*;
#(
  parameter int ENTRIES = 16,
  parameter int ENTRY_BITS = $clog2(ENTRIES)
) (
  input  logic                                clk,
  input  logic                                rst_n,

  // key compare at stages 4 and 5
  input  logic [KEY_BITS-1:0]                 early_key,
  input  logic [KEY_BITS-1:0]                 compare_key,
  output logic [ENTRIES-1:0]                  match_current,
  output logic                                match_old,
  output logic                                free_any,
  output logic [ENTRY_BITS-1:0]               free_entry,
  output logic [WAYS-1:0]                     reserved_ways,

  // decision at edge 6
  input  logic                                allocate,
  input  logic                                allocate_stale,
  input  logic [1:0]                          allocate_way,
  input  logic [ENTRIES-1:0]                  hold,
  input  logic                                stale_all,
  input  logic                                stale_key,

  // walk and list state
  input  logic [ENTRIES-1:0]                  walk_done,
  input  logic [ENTRIES-1:0]                  fill_settled,
  input  logic [ENTRIES-1:0]                  fill_open,
  input  logic [ENTRIES-1:0]                  list_busy,

  // entry state
  output logic [ENTRIES-1:0]                  live,
  output logic [ENTRIES-1:0]                  stale,
  output logic [ENTRIES-1:0]                  released,
  output logic [ENTRIES-1:0][KEY_BITS-1:0]    keys,
  output logic [ENTRIES-1:0][1:0]             ways,

  // release and retirement
  output logic                                release_now,
  output logic [ENTRY_BITS-1:0]               release_entry,
  output logic                                retire_now,
  output logic                                drain_req
);

  logic [ENTRIES-1:0]                 entry_live;
  logic [ENTRIES-1:0]                 entry_stale;
  logic [ENTRIES-1:0]                 entry_released;
  logic [ENTRIES-1:0]                 entry_waits;
  logic [ENTRIES-1:0][ENTRY_BITS-1:0] entry_wait_for;
  logic [ENTRIES-1:0][KEY_BITS-1:0]   entry_key;
  logic [ENTRIES-1:0][1:0]            entry_way;

  logic [ENTRIES-1:0]                 key_equal;
  logic [ENTRIES-1:0]                 early_equal;
  logic                               same_key;
  logic [ENTRIES-1:0]                 early_same_set;
  logic                               same_set;
  logic [ENTRIES-1:0]                 reserve;
  logic [ENTRIES-1:0]                 allocated;
  logic [ENTRIES-1:0]                 match_stale;
  logic [ENTRY_BITS-1:0]              stale_entry;
  logic                               stale_retiring;

  logic [ENTRIES-1:0]                 release_ready;
  logic [ENTRIES-1:0]                 retire;

  assign live = entry_live;
  assign stale = entry_stale;
  assign released = entry_released;
  assign keys = entry_key;
  assign ways = entry_way;

  // Key compare. The compare runs on the stage-4 key; the entry allocated at
  // the same edge is compared through the key of the slot that allocated it.
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      early_equal[e] <= entry_key[e] == early_key;
      early_same_set[e] <= set_index(entry_key[e] ^ early_key) == '0;
      allocated[e] <= allocate & (free_entry == ENTRY_BITS'(e));
    end
    same_key <= early_key == compare_key;
    same_set <= set_index(early_key ^ compare_key) == '0;
  end

  always_comb begin
    stale_entry = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      key_equal[e] = entry_live[e] & (allocated[e] ? same_key : early_equal[e]);
      match_current[e] = key_equal[e] & ~entry_stale[e];
      match_stale[e] = key_equal[e] & entry_stale[e];
      stale_entry = stale_entry | (ENTRY_BITS'(e) & {ENTRY_BITS{match_stale[e]}});
    end
  end

  assign stale_retiring = retire[stale_entry];
  assign match_old = |match_stale;

  // Ways reserved in the set of the slot, by current entries that may still
  // fill. The set compare runs a stage early like the key compare.
  always_comb begin
    reserved_ways = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      reserve[e] = entry_live[e] & ~entry_stale[e] & fill_open[e] & (allocated[e] ? same_set : early_same_set[e]);
      for (int w = 0; w < WAYS; w++) begin
        reserved_ways[w] = reserved_ways[w] | (reserve[e] & (entry_way[e] == 2'(w)));
      end
    end
  end

  // lowest free entry
  always_comb begin
    free_any = 1'b0;
    free_entry = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!entry_live[e]) begin
        free_any = 1'b1;
        free_entry = ENTRY_BITS'(e);
      end
    end
  end

  // release: walk ended and no older stale entry of the key left
  assign release_ready = entry_live & walk_done & ~entry_released & ~entry_waits;

  always_comb begin
    release_now = 1'b0;
    release_entry = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (release_ready[e]) begin
        release_now = 1'b1;
        release_entry = ENTRY_BITS'(e);
      end
    end
  end

  // Retirement: released, list and fill done, and no header of the key
  // parking behind the entry at this edge.
  assign retire = entry_live & entry_released & ~list_busy & fill_settled & ~hold;
  assign retire_now = |retire;

  // the ingress takes no header while an entry drains
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_req <= 1'b0;
    end else begin
      drain_req <= release_now | (|(entry_live & entry_released & ~retire));
    end
  end

  // entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_live <= '0;
      entry_stale <= '0;
      entry_released <= '0;
      entry_waits <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (allocate && free_entry == ENTRY_BITS'(e)) begin
          entry_live[e] <= 1'b1;
          entry_stale[e] <= allocate_stale;
          entry_released[e] <= 1'b0;
          entry_waits[e] <= (|match_stale) & ~stale_retiring;
        end else begin
          if (retire[e]) begin
            entry_live[e] <= 1'b0;
          end
          if ((stale_all && entry_live[e]) || (stale_key && key_equal[e])) begin
            entry_stale[e] <= 1'b1;
          end
          if (release_now && release_entry == ENTRY_BITS'(e)) begin
            entry_released[e] <= 1'b1;
          end
          if (retire[entry_wait_for[e]]) begin
            entry_waits[e] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (allocate && free_entry == ENTRY_BITS'(e)) begin
        entry_key[e] <= compare_key;
        entry_way[e] <= allocate_way;
        entry_wait_for[e] <= stale_entry;
      end
    end
  end

  // one current and one stale entry per key at most
  assert property (@(posedge clk) disable iff (!rst_n)
    (match_current & (match_current - ENTRIES'(1))) == '0);
  assert property (@(posedge clk) disable iff (!rst_n)
    (match_stale & (match_stale - ENTRIES'(1))) == '0);
  assert property (@(posedge clk) disable iff (!rst_n)
    !(allocate && !free_any));
  assert property (@(posedge clk) disable iff (!rst_n)
    !(allocate && allocate_stale && match_old));

endmodule
