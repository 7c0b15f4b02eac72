// Park pool of one partition. Headers wait in a shared pool of slots, kept in
// arrival order by one linked list per miss-status entry and one wait list for
// headers that found no entry to wait behind. The decision at edge 6 registers
// one list operation, and we carry it out in the next cycle, reading a leaving
// header for the output register at edge 7. Counts are exported as they will
// be after that operation, which is what the next decision must see. Every
// slot of the wait list is compared with the key of each new header, so that
// a hit waits only behind a header of its own key, and an invalidation marks
// the waiting headers that it covers as old.
module ptc_park_buffer
  import ptc_pkg::*;
#(
  parameter int ENTRIES = 16,
  parameter int SLOTS = 32,
  parameter int ENTRY_BITS = $clog2(ENTRIES),
  parameter int SLOT_BITS = $clog2(SLOTS),
  parameter int COUNT_BITS = $clog2(SLOTS + 1)
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // list operation decided at edge 6
  input  logic                          park_entry,
  input  logic                          park_wait,
  input  logic                          move_wait,
  input  logic                          leave_wait,
  input  logic                          leave_entry,
  input  logic [ENTRY_BITS-1:0]         target_entry,
  input  logic [DIR_BASE_BITS-1:0]      park_dir_base,

  // header of the slot at stage 6, written when it parks
  input  logic [HEADER_BITS-1:0]        park_header,

  // leaving header, read before edge 7
  output logic [HEADER_BITS-1:0]        leave_header,

  // head of the wait list for a relookup at stage 3
  output logic [KEY_BITS-1:0]           wait_key,
  output logic [DIR_BASE_BITS-1:0]      wait_dir_base,

  // waiting-key filter: stage-4 key, and the stage-5 key being decided
  input  logic [KEY_BITS-1:0]           early_key,
  input  logic [KEY_BITS-1:0]           decide_key,
  output logic                          wait_filter,

  // invalidation at stage 5, and the old headers that it leaves waiting
  input  logic                          mark_all,
  input  logic                          mark_key,
  output logic                          marking,
  output logic                          wait_old,
  output logic                          old_waiting,

  // list state after the pending operation; a list that only the pending
  // operation fills is not ready for a replay yet
  output logic                          wait_empty,
  output logic [ENTRIES-1:0]            list_busy,
  output logic [ENTRIES-1:0]            list_ready,

  // replay gaps owed to released entries
  input  logic [ENTRIES-1:0]            released,
  input  logic                          release_now,
  input  logic [ENTRY_BITS-1:0]         release_entry,
  output logic                          replay_wanted,
  input  logic                          replay_requested
);

  // pool
  logic [SLOTS-1:0][HEADER_BITS-1:0]    slot_header;
  logic [SLOTS-1:0][DIR_BASE_BITS-1:0]  slot_dir_base;
  logic [SLOTS-1:0][SLOT_BITS-1:0]      slot_next;
  logic [SLOTS-1:0]                     slot_free;
  logic [SLOTS-1:0]                     slot_waiting;
  logic [SLOTS-1:0]                     slot_old;

  // lists
  logic [ENTRIES-1:0][SLOT_BITS-1:0]    list_head;
  logic [ENTRIES-1:0][SLOT_BITS-1:0]    list_tail;
  logic [ENTRIES-1:0][COUNT_BITS-1:0]   list_count;
  logic [ENTRIES-1:0][COUNT_BITS-1:0]   list_count_next;
  logic [SLOT_BITS-1:0]                 wait_head;
  logic [SLOT_BITS-1:0]                 wait_tail;
  logic [COUNT_BITS-1:0]                wait_count;
  logic [COUNT_BITS-1:0]                wait_count_next;
  logic [COUNT_BITS-1:0]                replay_owed;

  // pending operation
  logic                                 op_park_entry;
  logic                                 op_park_wait;
  logic                                 op_move_wait;
  logic                                 op_leave_wait;
  logic                                 op_leave_entry;
  logic [ENTRY_BITS-1:0]                op_entry;
  logic [SLOT_BITS-1:0]                 op_leave_slot;
  logic [DIR_BASE_BITS-1:0]             op_dir_base;

  logic                                 free_any;
  logic [SLOT_BITS-1:0]                 free_slot;
  logic                                 append_entry;
  logic [SLOT_BITS-1:0]                 append_slot;
  logic                                 pop_wait;
  logic [SLOT_BITS-1:0]                 leave_slot;
  logic [SLOT_BITS-1:0]                 entry_head;
  logic                                 leave_any;
  logic                                 park_any;
  logic [COUNT_BITS-1:0]                replay_added;

  // key compare against the wait list
  logic [SLOTS-1:0]                     slot_equal;
  logic [SLOTS-1:0]                     wait_head_bit;
  logic [KEY_BITS-1:0]                  compare_key;
  logic [KEY_BITS-1:0]                  mark_value;
  logic                                 mark_all_q;
  logic                                 mark_key_q;
  logic                                 filter_rest;
  logic                                 filter_head;
  logic                                 filter_ahead;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_park_entry <= 1'b0;
      op_park_wait <= 1'b0;
      op_move_wait <= 1'b0;
      op_leave_wait <= 1'b0;
      op_leave_entry <= 1'b0;
    end else begin
      op_park_entry <= park_entry;
      op_park_wait <= park_wait;
      op_move_wait <= move_wait;
      op_leave_wait <= leave_wait;
      op_leave_entry <= leave_entry;
    end
  end

  // The leaving slot is found before edge 6, so that only the pool read is
  // left for the last stage. Replays of one entry in consecutive slots take
  // the successor of the head that the pending operation removes.
  always_comb begin
    entry_head = list_head[target_entry];
    if (op_leave_entry && op_entry == target_entry) begin
      entry_head = slot_next[list_head[target_entry]];
    end
  end

  always_ff @(posedge clk) begin
    op_entry <= target_entry;
    if (park_entry || park_wait) begin
      op_dir_base <= park_dir_base;
    end
    if (leave_wait || leave_entry) begin
      op_leave_slot <= leave_wait ? wait_head : entry_head;
    end
  end

  // lowest free slot
  always_comb begin
    free_any = 1'b0;
    free_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_free[s]) begin
        free_any = 1'b1;
        free_slot = SLOT_BITS'(s);
      end
    end
  end

  assign park_any = op_park_entry | op_park_wait;
  assign append_entry = op_park_entry | op_move_wait;
  assign append_slot = op_move_wait ? wait_head : free_slot;
  assign pop_wait = op_move_wait | op_leave_wait;
  assign leave_any = op_leave_wait | op_leave_entry;
  assign leave_slot = op_leave_slot;

  // reads
  assign leave_header = slot_header[leave_slot];
  assign wait_key = KEY_BITS'(slot_header[wait_head]);
  assign wait_dir_base = slot_dir_base[wait_head];

  // Waiting-key filter. The stage-4 key is compared with every waiting slot,
  // with the header that the pending operation parks, and with the slot being
  // decided. At stage 5 the head's match is dropped if the pending operation
  // takes it out, and the slot ahead counts if it joins the wait list. Only a
  // relookup pops the head and one is in flight at a time, so the head of
  // this cycle is the only slot that may leave before the decision.
  always_comb begin
    wait_head_bit = '0;
    wait_head_bit[wait_head] = 1'b1;
  end

  // The cycle after an invalidation slot is decided brings no slot to stage
  // 4, so the compare takes the invalidated key then.
  assign compare_key = mark_key_q ? mark_value : early_key;

  for (genvar s = 0; s < SLOTS; s++) begin : g_compare
    assign slot_equal[s] = slot_header[s][KEY_BITS-1:0] == compare_key;
  end

  always_ff @(posedge clk) begin
    filter_rest <= ((slot_waiting & slot_equal & ~wait_head_bit) != '0)
                   | (op_park_wait & (park_header[KEY_BITS-1:0] == early_key));
    filter_head <= (slot_waiting & slot_equal & wait_head_bit) != '0 && !pop_wait;
    filter_ahead <= decide_key == early_key;
  end

  assign wait_filter = filter_rest | (filter_head & ~pop_wait) | (op_park_wait & filter_ahead);

  // Old headers. The slot ahead of an invalidation slot has parked by the
  // next cycle, and it is marked with the rest.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_all_q <= 1'b0;
      mark_key_q <= 1'b0;
    end else begin
      mark_all_q <= mark_all;
      mark_key_q <= mark_key;
    end
  end

  always_ff @(posedge clk) begin
    if (mark_key) begin
      mark_value <= decide_key;
    end
  end

  assign marking = mark_all_q | mark_key_q;
  assign wait_old = slot_old[wait_head];
  assign old_waiting = slot_old != '0;

  // counts after the pending operation
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      list_count_next[e] = list_count[e];
      if (append_entry && op_entry == ENTRY_BITS'(e)) begin
        list_count_next[e] = list_count_next[e] + 1'b1;
      end
      if (op_leave_entry && op_entry == ENTRY_BITS'(e)) begin
        list_count_next[e] = list_count_next[e] - 1'b1;
      end
      list_busy[e] = list_count_next[e] != '0;
      list_ready[e] = list_busy[e] & (list_count[e] != '0);
    end
  end

  always_comb begin
    wait_count_next = wait_count;
    if (op_park_wait) begin
      wait_count_next = wait_count_next + 1'b1;
    end
    if (pop_wait) begin
      wait_count_next = wait_count_next - 1'b1;
    end
  end

  assign wait_empty = wait_count_next == '0;

  // list pointers and counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_count <= '0;
      wait_count <= '0;
      slot_free <= '1;
      slot_waiting <= '0;
      slot_old <= '0;
    end else begin
      list_count <= list_count_next;
      wait_count <= wait_count_next;
      for (int s = 0; s < SLOTS; s++) begin
        if (park_any && free_slot == SLOT_BITS'(s)) begin
          slot_free[s] <= 1'b0;
        end else if (leave_any && leave_slot == SLOT_BITS'(s)) begin
          slot_free[s] <= 1'b1;
        end
        if (op_park_wait && free_slot == SLOT_BITS'(s)) begin
          slot_waiting[s] <= 1'b1;
        end else if (pop_wait && wait_head == SLOT_BITS'(s)) begin
          slot_waiting[s] <= 1'b0;
        end
        if (pop_wait && wait_head == SLOT_BITS'(s)) begin
          slot_old[s] <= 1'b0;
        end else if (slot_waiting[s] && (mark_all_q || (mark_key_q && slot_equal[s]))) begin
          slot_old[s] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (append_entry && op_entry == ENTRY_BITS'(e)) begin
        list_tail[e] <= append_slot;
        if (list_count[e] == '0) begin
          list_head[e] <= append_slot;
        end
      end else if (op_leave_entry && op_entry == ENTRY_BITS'(e)) begin
        list_head[e] <= slot_next[list_head[e]];
      end
    end
    if (op_park_wait) begin
      wait_tail <= free_slot;
      if (wait_count == '0) begin
        wait_head <= free_slot;
      end
    end else if (pop_wait) begin
      wait_head <= slot_next[wait_head];
    end
  end

  // A tail's link is only written when a slot is appended behind it.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (append_entry && list_count[op_entry] != '0 && list_tail[op_entry] == SLOT_BITS'(s)) begin
        slot_next[s] <= append_slot;
      end else if (op_park_wait && wait_count != '0 && wait_tail == SLOT_BITS'(s)) begin
        slot_next[s] <= free_slot;
      end
    end
  end

  // parked headers
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (park_any && free_slot == SLOT_BITS'(s)) begin
        slot_header[s] <= park_header;
        slot_dir_base[s] <= op_dir_base;
      end
    end
  end

  // replay gaps: each header behind a released entry gets one
  assign replay_added = (release_now ? list_count_next[release_entry] : '0)
                        + COUNT_BITS'(append_entry & released[op_entry]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_owed <= '0;
    end else begin
      replay_owed <= replay_owed + replay_added - COUNT_BITS'(replay_requested);
    end
  end

  assign replay_wanted = replay_owed != '0;

  // the park credits of the top always leave a slot free for a header
  assert property (@(posedge clk) disable iff (!rst_n)
    !(park_any && !free_any));
  assert property (@(posedge clk) disable iff (!rst_n)
    !(op_leave_entry && list_count[op_entry] == '0));
  assert property (@(posedge clk) disable iff (!rst_n)
    !(op_leave_entry && op_leave_slot != list_head[op_entry]));
  assert property (@(posedge clk) disable iff (!rst_n)
    !(op_leave_wait && op_leave_slot != wait_head));
  assert property (@(posedge clk) disable iff (!rst_n)
    !(pop_wait && wait_count == '0));
  assert property (@(posedge clk) disable iff (!rst_n)
    !(replay_requested && replay_owed == '0));
  assert property (@(posedge clk) disable iff (!rst_n)
    $countones(slot_waiting) == wait_count);
  assert property (@(posedge clk) disable iff (!rst_n)
    (slot_old & ~slot_waiting) == '0);
  assert property (@(posedge clk) disable iff (!rst_n)
    !(marking && (park_any || pop_wait || leave_any)));

endmodule
