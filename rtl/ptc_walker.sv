// Table walker of one partition. Each live entry reads its directory entry
// and then its leaf entry, one read at a time, and the reads go out in
// round-robin order while the top's queue has a credit. The walk result stays
// in the entry until it retires. A released entry with a present leaf asks for
// one fill gap and is tracked until that fill has passed edge 6.
module ptc_walker
  import ptc_pkg::*;
#(
  parameter int ENTRIES = 16,
  parameter int ENTRY_BITS = $clog2(ENTRIES)
) (
  input  logic                              clk,
  input  logic                              rst_n,

  // allocation at edge 6
  input  logic                              allocate,
  input  logic [ENTRY_BITS-1:0]             allocate_entry,
  input  logic [DIR_BASE_BITS-1:0]          allocate_dir_base,
  input  logic [ENTRIES-1:0][KEY_BITS-1:0]  keys,

  // walk reads
  output logic                              walk_req_valid,
  output logic                              walk_req_level,
  output logic [ENTRY_BITS-1:0]             walk_req_entry,
  output logic [ADDR_BITS-1:3]              walk_req_addr,
  output logic                              count_walk,
  input  logic                              credit_return,

  // walk responses, registered at the port
  input  logic                              rsp_valid,
  input  logic                              rsp_level,
  input  logic [ENTRY_BITS-1:0]             rsp_entry,
  input  logic                              rsp_error,
  input  logic [63:0]                       rsp_data,

  // results
  output logic [ENTRIES-1:0]                done,
  input  logic [ENTRY_BITS-1:0]             read_entry,
  output logic [REMAP_BITS-1:0]             read_result,
  output logic [2:0]                        read_status,

  // fills
  input  logic                              release_now,
  input  logic [ENTRY_BITS-1:0]             release_entry,
  input  logic [ENTRIES-1:0]                stale,
  output logic                              fill_wanted,
  input  logic                              fill_requested,
  input  logic                              fill_take,
  output logic [ENTRY_BITS-1:0]             fill_entry,
  output logic [REMAP_BITS-1:0]             fill_data,
  input  logic                              fill_passed,
  input  logic [ENTRY_BITS-1:0]             fill_passed_entry,
  output logic [ENTRIES-1:0]                fill_settled,
  output logic [ENTRIES-1:0]                fill_open
);

  typedef enum logic [2:0] {
    WALK_IDLE,
    WALK_DIR_ASK,
    WALK_DIR_WAIT,
    WALK_LEAF_ASK,
    WALK_LEAF_WAIT,
    WALK_DONE
  } walk_state_t;

  // leaf base bits 43:15 of an entry land at payload bits 35:7
  localparam int BASE_LSB = 7;

  localparam logic [1:0] OUTCOME_PRESENT     = 2'd0;
  localparam logic [1:0] OUTCOME_NOT_PRESENT = 2'd1;
  localparam logic [1:0] OUTCOME_READ_ERROR  = 2'd2;

  walk_state_t [ENTRIES-1:0]              state;
  logic [ENTRIES-1:0][1:0]                outcome;
  logic [ENTRIES-1:0][REMAP_BITS-1:0]     payload;

  logic [ENTRIES-1:0]                     fill_owed;
  logic [ENTRIES-1:0]                     fill_asked;
  logic [ENTRIES-1:0]                     fill_busy;

  logic [2:0]                             credits;
  logic [ENTRIES-1:0]                     ask;
  logic [ENTRIES-1:0]                     ask_masked;
  logic [ENTRIES-1:0]                     issue_mask;
  logic                                   issue;
  logic [ENTRY_BITS-1:0]                  issue_entry;
  logic                                   issue_leaf;
  logic [KEY_BITS-1:0]                    issue_key;
  logic [REMAP_BITS-1:0]                  issue_base;

  logic                                   rsp_accept;
  logic                                   rsp_present;
  logic [1:0]                             rsp_outcome;

  logic [ENTRY_BITS-1:0]                  owed_pick;
  logic                                   fill_ready;

  // request pick, round robin from the entry after the last one served
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      ask[e] = (state[e] == WALK_DIR_ASK) | (state[e] == WALK_LEAF_ASK);
    end
  end

  assign ask_masked = ask & issue_mask;

  always_comb begin
    issue = 1'b0;
    issue_entry = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (ask[e]) begin
        issue = 1'b1;
        issue_entry = ENTRY_BITS'(e);
      end
    end
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (ask_masked[e]) begin
        issue_entry = ENTRY_BITS'(e);
      end
    end
    issue = issue & (credits != 3'd0);
  end

  assign issue_leaf = state[issue_entry] == WALK_LEAF_ASK;
  assign issue_key = keys[issue_entry];
  assign issue_base = payload[issue_entry];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_mask <= '1;
    end else if (issue) begin
      for (int e = 0; e < ENTRIES; e++) begin
        issue_mask[e] <= ENTRY_BITS'(e) > issue_entry;
      end
    end
  end

  // credits of the top's request queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 3'(WALK_QUEUE_DEPTH);
    end else begin
      credits <= credits + 3'(credit_return) - 3'(issue);
    end
  end

  // request port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_req_valid <= 1'b0;
      count_walk <= 1'b0;
    end else begin
      walk_req_valid <= issue;
      count_walk <= issue & ~issue_leaf;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      walk_req_level <= issue_leaf;
      walk_req_entry <= issue_entry;
      if (issue_leaf) begin
        walk_req_addr <= {issue_base[BASE_LSB +: LEAF_BASE_BITS], issue_key[27:16]};
      end else begin
        walk_req_addr <= {issue_base[BASE_LSB +: DIR_BASE_BITS], issue_key[7:0], issue_key[35:28]};
      end
    end
  end

  // responses: only an entry waiting for that level takes one
  assign rsp_accept = rsp_valid
                      & (32'(rsp_entry) < ENTRIES)
                      & (state[rsp_entry] == (rsp_level ? WALK_LEAF_WAIT : WALK_DIR_WAIT));
  assign rsp_present = ~rsp_error & rsp_data[0];

  always_comb begin
    rsp_outcome = OUTCOME_PRESENT;
    if (rsp_error) begin
      rsp_outcome = OUTCOME_READ_ERROR;
    end else if (!rsp_data[0]) begin
      rsp_outcome = OUTCOME_NOT_PRESENT;
    end
  end

  // walk state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < ENTRIES; e++) begin
        state[e] <= WALK_IDLE;
      end
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (allocate && allocate_entry == ENTRY_BITS'(e)) begin
          state[e] <= WALK_DIR_ASK;
        end else if (issue && issue_entry == ENTRY_BITS'(e)) begin
          state[e] <= issue_leaf ? WALK_LEAF_WAIT : WALK_DIR_WAIT;
        end else if (rsp_accept && rsp_entry == ENTRY_BITS'(e)) begin
          state[e] <= (rsp_present && !rsp_level) ? WALK_LEAF_ASK : WALK_DONE;
        end
      end
    end
  end

  // The payload holds the directory base, then the leaf base, then the leaf
  // in the data SRAM's format. Both bases sit where the leaf format puts the
  // same entry bits, so a response is written the same way at either level.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_payload
    always_ff @(posedge clk) begin
      if (allocate && allocate_entry == ENTRY_BITS'(e)) begin
        payload[e][BASE_LSB +: DIR_BASE_BITS] <= allocate_dir_base;
      end else if (rsp_accept && rsp_present && rsp_entry == ENTRY_BITS'(e)) begin
        payload[e] <= {rsp_data[63:12], rsp_data[4:1]};
      end
      if (rsp_accept && rsp_entry == ENTRY_BITS'(e)) begin
        outcome[e] <= rsp_outcome;
      end
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      done[e] = state[e] == WALK_DONE;
    end
  end

  // result of a replayed entry
  assign read_result = payload[read_entry];

  always_comb begin
    case (outcome[read_entry])
      OUTCOME_NOT_PRESENT: read_status = STATUS_NOT_PRESENT;
      OUTCOME_READ_ERROR:  read_status = STATUS_READ_ERROR;
      default:             read_status = STATUS_TRANSLATED;
    endcase
  end

  // fills: owed at release, asked with a gap request, busy from the gap's
  // edge 3 to its edge 6
  always_comb begin
    owed_pick = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (fill_owed[e]) begin
        owed_pick = ENTRY_BITS'(e);
      end
    end
  end

  always_comb begin
    fill_ready = 1'b0;
    fill_entry = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (fill_asked[e]) begin
        fill_ready = 1'b1;
        fill_entry = ENTRY_BITS'(e);
      end
    end
  end

  // An entry may still write its way from allocation until its fill has
  // passed edge 6, unless its walk ends in a fault.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_open <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (allocate && allocate_entry == ENTRY_BITS'(e)) begin
          fill_open[e] <= 1'b1;
        end else if (rsp_accept && !rsp_present && rsp_entry == ENTRY_BITS'(e)) begin
          fill_open[e] <= 1'b0;
        end else if (fill_passed && fill_passed_entry == ENTRY_BITS'(e)) begin
          fill_open[e] <= 1'b0;
        end
      end
    end
  end

  assign fill_wanted = |fill_owed;
  assign fill_data = payload[fill_entry];
  assign fill_settled = ~(fill_owed | fill_asked | fill_busy);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_owed <= '0;
      fill_asked <= '0;
      fill_busy <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (release_now && release_entry == ENTRY_BITS'(e)) begin
          fill_owed[e] <= (outcome[e] == OUTCOME_PRESENT) & ~stale[e];
        end else if (fill_requested && owed_pick == ENTRY_BITS'(e)) begin
          fill_owed[e] <= 1'b0;
        end
        if (fill_requested && owed_pick == ENTRY_BITS'(e)) begin
          fill_asked[e] <= 1'b1;
        end else if (fill_take && fill_entry == ENTRY_BITS'(e)) begin
          fill_asked[e] <= 1'b0;
        end
        if (fill_take && fill_entry == ENTRY_BITS'(e)) begin
          fill_busy[e] <= 1'b1;
        end else if (fill_passed && fill_passed_entry == ENTRY_BITS'(e)) begin
          fill_busy[e] <= 1'b0;
        end
      end
    end
  end

  // an entry is never reused while its walk is open, so a response is only
  // taken by the walk that asked for it
  assert property (@(posedge clk) disable iff (!rst_n)
    !(allocate && state[allocate_entry] != WALK_IDLE && state[allocate_entry] != WALK_DONE));

  // fill gaps come only for fills that were asked for
  assert property (@(posedge clk) disable iff (!rst_n)
    !(fill_take && !fill_ready));
  assert property (@(posedge clk) disable iff (!rst_n)
    !(fill_requested && !fill_wanted));
  assert property (@(posedge clk) disable iff (!rst_n)
    credits <= 3'(WALK_QUEUE_DEPTH));

endmodule
