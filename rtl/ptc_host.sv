// Partition of one local host: remap cache, miss-status file, park pool and
// walker. Slots arrive at the input port register (edge 3), read the remap
// cache at edges 4 and 5 and are decided at edge 6, and headers leave through
// the output port register at edge 7. No stage ever holds, so fills, replays
// and relookups ask the ingress for gaps in the stream.
module ptc_host
  import
    ptc_pkg::ADDR_BITS,
    ptc_pkg::DIR_BASE_BITS,
    ptc_pkg::GAP_FILL,
    ptc_pkg::GAP_RELOOKUP,
    ptc_pkg::GAP_REPLAY,
    ptc_pkg::HEADER_BITS,
    ptc_pkg::KEY_BITS,
    ptc_pkg::KIND_FILL,
    ptc_pkg::KIND_HEADER,
    ptc_pkg::KIND_INV_ALL,
    ptc_pkg::KIND_INV_KEY,
    ptc_pkg::KIND_RELOOKUP,
    ptc_pkg::KIND_REPLAY,
    ptc_pkg::MODE_BLOCK,
    ptc_pkg::MODE_PASS,
    ptc_pkg::MODE_TRANSLATE,
    ptc_pkg::REMAP_BITS,
    ptc_pkg::STATUS_BLOCKED,
    ptc_pkg::STATUS_PASS,
    ptc_pkg::STATUS_TRANSLATED,
    ptc_pkg::STATUS_UNBOUND,
    ptc_pkg::WAYS;
#(
  parameter int MISS_ENTRIES = ptc_pkg::MISS_ENTRIES,
  localparam int ENTRY_BITS = $clog2(MISS_ENTRIES)
) (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        scan_en,
  input  logic [7:0]                  scan_in,
  output logic [7:0]                  scan_out,

  input  logic                        lookup_valid,
  input  logic [2:0]                  lookup_kind,
  input  logic [HEADER_BITS-1:0]      lookup_header,
  input  logic [1:0]                  lookup_mode,
  input  logic [DIR_BASE_BITS-1:0]    lookup_dir_base,

  output logic                        result_valid,
  output logic [HEADER_BITS-1:0]      result_header,
  output logic [15:0]                 result_domain,
  output logic [2:0]                  result_status,

  output logic                        gap_req_valid,
  output logic [1:0]                  gap_req_kind,

  output logic                        walk_req_valid,
  output logic                        walk_req_level,
  output logic [ENTRY_BITS-1:0]       walk_req_entry,
  output logic [ADDR_BITS-1:3]        walk_req_addr,
  input  logic                        walk_credit,

  input  logic                        walk_rsp_valid,
  input  logic                        walk_rsp_level,
  input  logic [ENTRY_BITS-1:0]       walk_rsp_entry,
  input  logic                        walk_rsp_error,
  input  logic [63:0]                 walk_rsp_data,

  output logic                        drain_req,
  output logic                        inv_done,
  output logic                        count_hit,
  output logic                        count_walk
);

  localparam int PARK_SLOTS = (2 * MISS_ENTRIES > MISS_ENTRIES + 12) ? 2 * MISS_ENTRIES : MISS_ENTRIES + 12;

  // chains are stitched after synthesis
  assign scan_out = 8'd0;

  // input port registers
  logic                        slot3_valid;
  logic [2:0]                  slot3_kind;
  logic [HEADER_BITS-1:0]      slot3_header;
  logic [1:0]                  slot3_mode;
  logic [DIR_BASE_BITS-1:0]    slot3_dir_base;

  logic                        rsp_valid;
  logic                        rsp_level;
  logic [ENTRY_BITS-1:0]       rsp_entry;
  logic                        rsp_error;
  logic [63:0]                 rsp_data;
  logic                        credit_return;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot3_valid <= 1'b0;
      rsp_valid <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      slot3_valid <= lookup_valid;
      rsp_valid <= walk_rsp_valid;
      credit_return <= walk_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      slot3_kind <= lookup_kind;
      slot3_header <= lookup_header;
      slot3_mode <= lookup_mode;
      slot3_dir_base <= lookup_dir_base;
    end
    if (walk_rsp_valid) begin
      rsp_level <= walk_rsp_level;
      rsp_entry <= walk_rsp_entry;
      rsp_error <= walk_rsp_error;
      rsp_data <= walk_rsp_data;
    end
  end

  // unit connections
  logic [MISS_ENTRIES-1:0]                match_current;
  logic                                   free_any;
  logic [ENTRY_BITS-1:0]                  free_entry;
  logic [MISS_ENTRIES-1:0]                live;
  logic [MISS_ENTRIES-1:0]                stale;
  logic [MISS_ENTRIES-1:0]                released;
  logic [MISS_ENTRIES-1:0][KEY_BITS-1:0]  keys;
  logic [MISS_ENTRIES-1:0][1:0]           ways;
  logic                                   release_now;
  logic [ENTRY_BITS-1:0]                  release_entry;
  logic                                   retire_now;

  logic [MISS_ENTRIES-1:0]                walk_done;
  logic [REMAP_BITS-1:0]                  replay_result;
  logic [2:0]                             replay_status;
  logic                                   fill_wanted;
  logic [ENTRY_BITS-1:0]                  fill_entry;
  logic [REMAP_BITS-1:0]                  fill_data;
  logic [MISS_ENTRIES-1:0]                fill_settled;
  logic [MISS_ENTRIES-1:0]                fill_open;
  logic [WAYS-1:0]                        reserved_ways;

  logic [HEADER_BITS-1:0]                 leave_header;
  logic [KEY_BITS-1:0]                    wait_key;
  logic [DIR_BASE_BITS-1:0]               wait_dir_base;
  logic                                   wait_empty;
  logic                                   wait_filter;
  logic                                   wait_old;
  logic                                   old_waiting;
  logic                                   marking;
  logic                                   match_old;
  logic [MISS_ENTRIES-1:0]                list_busy;
  logic [MISS_ENTRIES-1:0]                list_ready;
  logic                                   replay_wanted;

  logic                                   hit;
  logic [REMAP_BITS-1:0]                  hit_data;
  logic [1:0]                             victim_way;
  logic [HEADER_BITS-1:0]                 stage_header;

  // stage 3: slot kinds and SRAM access
  logic                        header3;
  logic                        relookup3;
  logic                        fill3;
  logic                        lookup3;
  logic                        inv_key3;
  logic                        fill_write3;
  logic [KEY_BITS-1:0]         key3;
  logic [DIR_BASE_BITS-1:0]    dir_base3;

  assign header3 = slot3_valid & (slot3_kind == KIND_HEADER);
  assign relookup3 = slot3_valid & (slot3_kind == KIND_RELOOKUP);
  assign fill3 = slot3_valid & (slot3_kind == KIND_FILL);
  assign inv_key3 = slot3_valid & (slot3_kind == KIND_INV_KEY);
  assign lookup3 = (header3 & (slot3_mode == MODE_TRANSLATE)) | relookup3;

  // A fill of an entry that went stale is dropped, together with its valid bit.
  assign fill_write3 = fill3 & ~stale[fill_entry];

  always_comb begin
    key3 = slot3_header[KEY_BITS-1:0];
    dir_base3 = slot3_dir_base;
    if (relookup3) begin
      key3 = wait_key;
      dir_base3 = wait_dir_base;
    end else if (fill3) begin
      key3 = keys[fill_entry];
    end
  end

  // stage 4
  logic                        slot4_valid;
  logic [2:0]                  slot4_kind;
  logic [HEADER_BITS-1:0]      slot4_header;
  logic [1:0]                  slot4_mode;
  logic [DIR_BASE_BITS-1:0]    slot4_dir_base;
  logic [ENTRY_BITS-1:0]       slot4_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot4_valid <= 1'b0;
    end else begin
      slot4_valid <= slot3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (slot3_valid) begin
      slot4_kind <= slot3_kind;
      slot4_header <= {slot3_header[HEADER_BITS-1:KEY_BITS], key3};
      slot4_mode <= slot3_mode;
      slot4_dir_base <= dir_base3;
      slot4_entry <= fill_entry;
    end
  end

  // stage 5
  logic                        slot5_valid;
  logic [2:0]                  slot5_kind;
  logic [HEADER_BITS-1:0]      slot5_header;
  logic [1:0]                  slot5_mode;
  logic [DIR_BASE_BITS-1:0]    slot5_dir_base;
  logic [ENTRY_BITS-1:0]       slot5_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot5_valid <= 1'b0;
    end else begin
      slot5_valid <= slot4_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (slot4_valid) begin
      slot5_kind <= slot4_kind;
      slot5_header <= slot4_header;
      slot5_mode <= slot4_mode;
      slot5_dir_base <= slot4_dir_base;
      slot5_entry <= slot4_entry;
    end
  end

  // stage 5: decision
  logic                        header5;
  logic                        translate5;
  logic                        relookup5;
  logic                        lookup5;
  logic                        replay5;
  logic                        fill5;
  logic                        inv_all5;
  logic                        inv_key5;
  logic                        ordered;
  logic                        match_any;
  logic [ENTRY_BITS-1:0]       match_entry;
  logic                        rule_join;
  logic                        rule_hit;
  logic                        rule_new;
  logic                        rule_wait;
  logic                        replay_any;
  logic [ENTRY_BITS-1:0]       replay_entry;
  logic [ENTRY_BITS-1:0]       target_entry;
  logic                        leave;
  logic [2:0]                  leave_status;
  logic [REMAP_BITS-1:0]       leave_translation;

  assign header5 = slot5_valid & (slot5_kind == KIND_HEADER);
  assign translate5 = header5 & (slot5_mode == MODE_TRANSLATE);
  assign relookup5 = slot5_valid & (slot5_kind == KIND_RELOOKUP);
  assign lookup5 = translate5 | relookup5;
  assign replay5 = slot5_valid & (slot5_kind == KIND_REPLAY);
  assign fill5 = slot5_valid & (slot5_kind == KIND_FILL);
  assign inv_all5 = slot5_valid & (slot5_kind == KIND_INV_ALL);
  assign inv_key5 = slot5_valid & (slot5_kind == KIND_INV_KEY);

  always_comb begin
    match_entry = '0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      match_entry = match_entry | (ENTRY_BITS'(e) & {ENTRY_BITS{match_current[e]}});
    end
  end

  // Only the head of the wait list, on its relookup, may enter an entry's
  // list while the wait list holds headers, so one key never splits out of
  // order. A new hit that may share its key with a waiting header joins the
  // wait list behind it. The head itself is older than every waiting header,
  // so the filter does not hold back its relookup. A head that an
  // invalidation left waiting starts a walk only as a stale entry, and only
  // once no stale entry of its key is left.
  logic                        old_head;

  assign ordered = wait_empty | relookup5;
  assign old_head = relookup5 & wait_old;
  assign match_any = |match_current;
  assign rule_join = lookup5 & ordered & match_any;
  assign rule_hit = lookup5 & ~rule_join & hit & ~match_any & (relookup5 | ~wait_filter);
  assign rule_new = lookup5 & ~rule_join & ~hit & ordered & free_any & ~(old_head & match_old);
  assign rule_wait = lookup5 & ~rule_join & ~rule_hit & ~rule_new;

  // replay the head of the lowest released entry with parked headers
  always_comb begin
    replay_any = 1'b0;
    replay_entry = '0;
    for (int e = MISS_ENTRIES - 1; e >= 0; e--) begin
      if (released[e] && list_ready[e]) begin
        replay_any = 1'b1;
        replay_entry = ENTRY_BITS'(e);
      end
    end
  end

  always_comb begin
    target_entry = free_entry;
    if (replay5) begin
      target_entry = replay_entry;
    end else if (rule_join) begin
      target_entry = match_entry;
    end
  end

  assign leave = (header5 & ~translate5) | rule_hit | replay5;

  always_comb begin
    leave_status = STATUS_TRANSLATED;
    leave_translation = hit_data;
    if (replay5) begin
      leave_status = replay_status;
      leave_translation = replay_result;
    end else if (header5 && !translate5) begin
      case (slot5_mode)
        MODE_PASS:  leave_status = STATUS_PASS;
        MODE_BLOCK: leave_status = STATUS_BLOCKED;
        default:    leave_status = STATUS_UNBOUND;
      endcase
    end
  end

  // relookups: one in flight, and none after one that found no free entry
  // until an entry retires
  logic                        relookup_pending;
  logic                        relookup_blocked;
  logic                        send_fill;
  logic                        send_relookup;
  logic                        send_replay;

  assign send_fill = fill_wanted;
  assign send_relookup = ~fill_wanted & ~wait_empty & ~relookup_pending & ~relookup_blocked;
  assign send_replay = ~send_fill & ~send_relookup & replay_wanted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      relookup_pending <= 1'b0;
      relookup_blocked <= 1'b0;
    end else begin
      if (send_relookup) begin
        relookup_pending <= 1'b1;
      end else if (relookup5) begin
        relookup_pending <= 1'b0;
      end
      if (retire_now) begin
        relookup_blocked <= 1'b0;
      end else if (relookup5 && rule_wait) begin
        relookup_blocked <= 1'b1;
      end
    end
  end

  // gap request port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gap_req_valid <= 1'b0;
      gap_req_kind <= 2'd0;
    end else begin
      gap_req_valid <= send_fill | send_relookup | send_replay;
      if (send_fill) begin
        gap_req_kind <= GAP_FILL;
      end else if (send_relookup) begin
        gap_req_kind <= GAP_RELOOKUP;
      end else if (send_replay) begin
        gap_req_kind <= GAP_REPLAY;
      end
    end
  end

  // invalidation done once no stale entry and no old waiting header is left
  logic                        inv_pending;
  logic                        inv_finish;

  assign inv_finish = inv_pending & ~(|(live & stale)) & ~old_waiting & ~marking;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_pending <= 1'b0;
      inv_done <= 1'b0;
    end else begin
      inv_pending <= (inv_pending & ~inv_finish) | inv_all5 | inv_key5;
      inv_done <= inv_finish;
    end
  end

  // units
  ptc_lookup u_lookup (
    .clk           (clk),
    .rst_n         (rst_n),
    .access_read   (lookup3 | inv_key3),
    .access_fill   (fill_write3),
    .access_key    (key3),
    .fill_way      (ways[fill_entry]),
    .fill_data     (fill_data),
    .compare_key   (slot5_header[KEY_BITS-1:0]),
    .hit           (hit),
    .hit_data      (hit_data),
    .reserved_ways (reserved_ways),
    .victim_way    (victim_way),
    .victim_taken  (rule_new),
    .clear_all     (inv_all5),
    .clear_hit     (inv_key5)
  );

  ptc_miss_file #(
    .ENTRIES (MISS_ENTRIES)
  ) u_miss_file (
    .clk            (clk),
    .rst_n          (rst_n),
    .early_key      (slot4_header[KEY_BITS-1:0]),
    .compare_key    (slot5_header[KEY_BITS-1:0]),
    .match_current  (match_current),
    .match_old      (match_old),
    .free_any       (free_any),
    .free_entry     (free_entry),
    .reserved_ways  (reserved_ways),
    .allocate       (rule_new),
    .allocate_stale (old_head),
    .allocate_way   (victim_way),
    .hold           (match_current & {MISS_ENTRIES{lookup5}}),
    .stale_all      (inv_all5),
    .stale_key      (inv_key5),
    .walk_done      (walk_done),
    .fill_settled   (fill_settled),
    .fill_open      (fill_open),
    .list_busy      (list_busy),
    .live           (live),
    .stale          (stale),
    .released       (released),
    .keys           (keys),
    .ways           (ways),
    .release_now    (release_now),
    .release_entry  (release_entry),
    .retire_now     (retire_now),
    .drain_req      (drain_req)
  );

  ptc_walker #(
    .ENTRIES (MISS_ENTRIES)
  ) u_walker (
    .clk                (clk),
    .rst_n              (rst_n),
    .allocate           (rule_new),
    .allocate_entry     (free_entry),
    .allocate_dir_base  (slot5_dir_base),
    .keys               (keys),
    .walk_req_valid     (walk_req_valid),
    .walk_req_level     (walk_req_level),
    .walk_req_entry     (walk_req_entry),
    .walk_req_addr      (walk_req_addr),
    .count_walk         (count_walk),
    .credit_return      (credit_return),
    .rsp_valid          (rsp_valid),
    .rsp_level          (rsp_level),
    .rsp_entry          (rsp_entry),
    .rsp_error          (rsp_error),
    .rsp_data           (rsp_data),
    .done               (walk_done),
    .read_entry         (replay_entry),
    .read_result        (replay_result),
    .read_status        (replay_status),
    .release_now        (release_now),
    .release_entry      (release_entry),
    .stale              (stale),
    .fill_wanted        (fill_wanted),
    .fill_requested     (send_fill),
    .fill_take          (fill3),
    .fill_entry         (fill_entry),
    .fill_data          (fill_data),
    .fill_passed        (fill5),
    .fill_passed_entry  (slot5_entry),
    .fill_settled       (fill_settled),
    .fill_open          (fill_open)
  );

  ptc_park_buffer #(
    .ENTRIES (MISS_ENTRIES),
    .SLOTS   (PARK_SLOTS)
  ) u_park_buffer (
    .clk              (clk),
    .rst_n            (rst_n),
    .park_entry       (translate5 & (rule_join | rule_new)),
    .park_wait        (translate5 & rule_wait),
    .move_wait        (relookup5 & (rule_join | rule_new)),
    .leave_wait       (relookup5 & rule_hit),
    .leave_entry      (replay5),
    .target_entry     (target_entry),
    .park_dir_base    (slot5_dir_base),
    .park_header      (stage_header),
    .leave_header     (leave_header),
    .wait_key         (wait_key),
    .wait_dir_base    (wait_dir_base),
    .early_key        (slot4_header[KEY_BITS-1:0]),
    .decide_key       (slot5_header[KEY_BITS-1:0]),
    .wait_filter      (wait_filter),
    .mark_all         (inv_all5),
    .mark_key         (inv_key5),
    .marking          (marking),
    .wait_old         (wait_old),
    .old_waiting      (old_waiting),
    .wait_empty       (wait_empty),
    .list_busy        (list_busy),
    .list_ready       (list_ready),
    .released         (released),
    .release_now      (release_now),
    .release_entry    (release_entry),
    .replay_wanted    (replay_wanted),
    .replay_requested (send_replay)
  );

  ptc_remap u_remap (
    .clk                (clk),
    .rst_n              (rst_n),
    .load_header        (header5),
    .header             (slot5_header),
    .leave              (leave),
    .leave_from_pool    (relookup5 | replay5),
    .leave_hit          (rule_hit),
    .leave_status       (leave_status),
    .leave_translation  (leave_translation),
    .stage_header       (stage_header),
    .pool_header        (leave_header),
    .result_valid       (result_valid),
    .result_header      (result_header),
    .result_domain      (result_domain),
    .result_status      (result_status),
    .count_hit          (count_hit)
  );

  // every replay gap finds a parked header, every relookup finds the wait
  // list, and invalidation slots come one at a time
  assert property (@(posedge clk) disable iff (!rst_n)
    !(replay5 && !replay_any));
  assert property (@(posedge clk) disable iff (!rst_n)
    !(relookup5 && wait_empty));
  assert property (@(posedge clk) disable iff (!rst_n)
    !(relookup3 && !relookup_pending));
  assert property (@(posedge clk) disable iff (!rst_n)
    !((inv_all5 || inv_key5) && inv_pending));

  // a header only ever waits behind, or leaves with the result of, an entry
  // of its own key, and a relookup is still the head of the wait list
  assert property (@(posedge clk) disable iff (!rst_n)
    !(rule_join && keys[match_entry] != slot5_header[KEY_BITS-1:0]));
  assert property (@(posedge clk) disable iff (!rst_n)
    !(relookup5 && wait_key != slot5_header[KEY_BITS-1:0]));
  assert property (@(posedge clk) disable iff (!rst_n)
    replay5 |=> leave_header[KEY_BITS-1:0] == $past(keys[replay_entry]));

endmodule
