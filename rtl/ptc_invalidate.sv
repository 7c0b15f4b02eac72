// Invalidation sequencing, one request at a time. On acceptance we clear the
// directory-entry cache and ask the ingress for an invalidation slot, and the
// registered request also stops the west port until the slot is sent. The
// completion waits until every targeted partition has
// reported its clear done through the east stations and no level-1 read of
// the old cache generation is outstanding, and then until every header that
// was behind the east port register at that point has been loaded into it.
module ptc_invalidate
  import ptc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                sync_rst_n,

  // invalidation channel
  input  logic                inv_req_valid,
  output logic                inv_req_ready,
  input  logic [1:0]          inv_req_scope,
  input  logic [1:0]          inv_req_host,
  input  logic [15:0]         inv_req_rid,
  input  logic [19:0]         inv_req_pasid,
  output logic                inv_cpl_valid,
  input  logic                inv_cpl_ready,

  // directory-entry cache
  output logic                cache_clear,
  input  logic                cache_old_reads,

  // invalidation slot
  output logic                slot_req,
  output logic [HOSTS-1:0]    slot_mask,
  output logic                slot_key,
  output logic [KEY_BITS-1:0] slot_key_value,
  input  logic                slot_sent,

  // partitions
  input  logic [HOSTS-1:0]    part_done,

  // egress queue behind the east port register
  input  logic [$clog2(EGRESS_DEPTH)-1:0] egress_queued,
  input  logic                egress_pull
);

  // Checks start once the reset has acted. Before the first edge every
  // register may hold anything; from the second edge the synchronized reset
  // is low until rst_n rises, and the unit's own reset follows it. Only the
  // assertions read this flag, so synthesis removes it.
  bit checks_on = 1'b0;

  always_ff @(posedge clk) begin
    checks_on <= 1'b1;
  end

  typedef enum logic [2:0] {
    IDLE,
    SLOT,
    DRAIN,
    EGRESS,
    COMPLETE
  } state_t;

  state_t           state;
  logic             accept;
  logic             drained;
  logic [HOSTS-1:0] done_station;
  logic [HOSTS-1:0] done_seen;

  // Headers ahead of the done pulses, counted once. Headers merged later did
  // not use the old translation, so steady traffic never holds the completion.
  localparam int QUEUED_BITS = $clog2(EGRESS_DEPTH);

  logic [QUEUED_BITS-1:0] ahead;
  logic [QUEUED_BITS-1:0] queued_left;
  logic [QUEUED_BITS-1:0] ahead_left;
  logic                   complete_next;

  assign queued_left = egress_queued - QUEUED_BITS'(egress_pull);
  assign ahead_left = ahead - QUEUED_BITS'(egress_pull);
  assign complete_next = (state == DRAIN & drained & queued_left == '0) | (state == EGRESS & ahead_left == '0);

  assign accept = inv_req_valid & inv_req_ready;
  assign drained = ((done_seen & slot_mask) == slot_mask) & ~cache_old_reads;

  // request
  always_ff @(posedge clk) begin
    if (accept) begin
      slot_key <= inv_req_scope == SCOPE_KEY;
      slot_key_value <= {inv_req_pasid, inv_req_rid};
      case (inv_req_scope)
        SCOPE_ALL: slot_mask <= '1;
        SCOPE_HOST: slot_mask <= HOSTS'(1) << inv_req_host;
        SCOPE_KEY: slot_mask <= HOSTS'(1) << inv_req_host;
        default: slot_mask <= '1;
      endcase
    end
  end

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state <= SLOT;
          end
        end
        SLOT: begin
          if (slot_sent) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (drained) begin
            state <= queued_left == '0 ? COMPLETE : EGRESS;
          end
        end
        EGRESS: begin
          if (ahead_left == '0) begin
            state <= COMPLETE;
          end
        end
        default: begin
          if (inv_cpl_ready) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign slot_req = state == SLOT;

  always_ff @(posedge clk) begin
    if (state == DRAIN) begin
      ahead <= queued_left;
    end else if (egress_pull) begin
      ahead <= ahead_left;
    end
  end

  // Ready and completion come straight from flops because of the port budget.
  // The clear leaves a flop of its own, since it fans out to 512 valid bits.
  // All three also clear on the synchronizer's output, which asserts two
  // cycles ahead of our reset, so the ports fall at the first edge of reset.
  always_ff @(posedge clk) begin
    if (!rst_n || !sync_rst_n) begin
      cache_clear <= 1'b0;
      inv_req_ready <= 1'b0;
      inv_cpl_valid <= 1'b0;
    end else begin
      cache_clear <= accept;
      inv_req_ready <= (state == IDLE & ~accept) | (state == COMPLETE & inv_cpl_ready);
      inv_cpl_valid <= complete_next | (state == COMPLETE & ~inv_cpl_ready);
    end
  end

  // Done pulses pass the stations beside the partition pins, which take the
  // pins straight and have no reset of their own. The partitions clear their
  // port registers on the same reset as ours.
  always_ff @(posedge clk) begin
    done_station <= part_done;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_seen <= '0;
    end else begin
      if (accept) begin
        done_seen <= '0;
      end else begin
        done_seen <= done_seen | done_station;
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !sync_rst_n || !checks_on) !(accept && state != IDLE));
  assert property (@(posedge clk) disable iff (!rst_n || !sync_rst_n || !checks_on) (done_station & ~slot_mask) == '0 || state == IDLE);
  assert property (@(posedge clk) disable iff (!rst_n || !sync_rst_n || !checks_on) !(state == EGRESS && ahead == '0));

endmodule
