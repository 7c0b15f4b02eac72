// West side of the instance: west port, binding table and west stations.
// A header enters the stream only with a park credit of its own host and a
// place in the egress buffer, so nothing behind the west port ever stalls.
// A copy of each binding's host in flops gives the host in the west port
// register. A header whose host has no credit there moves to the hold queue,
// with the one accepted behind it, and the port closes until they are back. Fills, replays, relookups, binding accesses
// and invalidations ask for a gap, and we grant one a cycle in round-robin
// order ahead of headers. No header is accepted while a partition drains a
// released entry, nor from the second edge after an invalidation is accepted
// until its slot has been sent.
module ptc_ingress
  import ptc_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           sync_rst_n,

  // west port
  input  logic                           dev_req_valid,
  output logic                           dev_req_ready,
  input  logic [HEADER_BITS-1:0]         dev_req_header,

  // west stations
  output logic [HOSTS-1:0]               lookup_valid,
  output logic [HOSTS-1:0][2:0]          lookup_kind,
  output logic [HOSTS-1:0][HEADER_BITS-1:0] lookup_header,
  output logic [HOSTS-1:0][1:0]          lookup_mode,
  output logic [HOSTS-1:0][DIR_BASE_BITS-1:0] lookup_dir_base,

  // gap requests and park credit returns, from the east stations
  input  logic [HOSTS-1:0]               gap_req_valid,
  input  logic [HOSTS-1:0][1:0]          gap_req_kind,
  input  logic [HOSTS-1:0]               result_seen,
  input  logic                           drain_hold,

  // egress credits
  output logic                           slot_credit,
  input  logic                           credit_return_sent,
  input  logic                           credit_return_empty,

  // binding access
  input  logic                           bind_req,
  input  logic                           bind_write,
  input  logic [7:0]                     bind_bus,
  input  logic [29:0]                    bind_wdata,
  output logic                           bind_done,
  output logic [29:0]                    bind_rdata,

  // invalidation slot
  input  logic                           inv_slot_req,
  input  logic [HOSTS-1:0]               inv_slot_mask,
  input  logic                           inv_slot_key,
  input  logic [KEY_BITS-1:0]            inv_slot_key_value,
  output logic                           inv_slot_sent
);

  // Checks start once the reset has acted. Before the first edge every
  // register may hold anything; from the second edge the synchronized reset
  // is low until rst_n rises, and the unit's own reset follows it. Only the
  // assertions read this flag, so synthesis removes it.
  bit checks_on = 1'b0;

  always_ff @(posedge clk) begin
    checks_on <= 1'b1;
  end

  localparam int PARK_BITS = $clog2(PARK_SLOTS + 1);
  localparam int EGRESS_BITS = $clog2(EGRESS_DEPTH + 1);
  localparam int GAP_REQUESTERS = 3 * HOSTS;
  localparam int BIND_INDEX = GAP_REQUESTERS;
  localparam int INV_INDEX = GAP_REQUESTERS + 1;
  localparam int REQUESTERS = GAP_REQUESTERS + 2;

  // stage 0: west port register
  logic                   s0_header_valid;
  logic                   s0_gap_valid;
  logic [2:0]             s0_kind;
  logic [HOSTS-1:0]       s0_mask;
  logic                   s0_bind;
  logic                   s0_credit;
  logic [HEADER_BITS-1:0] s0_header;

  // stage 1: binding read and header delay
  logic                   s1_header_valid;
  logic                   s1_gap_valid;
  logic [2:0]             s1_kind;
  logic [HOSTS-1:0]       s1_mask;
  logic                   s1_bind;
  logic                   s1_bound;
  logic [HEADER_BITS-1:0] s1_header;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [33:0]            binding_word;
  /* verilator lint_on UNUSEDSIGNAL */

  // admission state
  logic                   ready_q;
  logic                   ready_next;
  logic                   grant_allowed;
  logic [1:0]             hold;
  logic [HOSTS-1:0][PARK_BITS-1:0] park_count;
  logic [EGRESS_BITS-1:0] egress_count;
  logic                   bind_busy;
  logic [REQUESTERS-1:0]  rr_mask;
  logic [255:0]           bound;

  logic                   accept;
  logic [REQUESTERS-1:0]  pending;
  logic [REQUESTERS-1:0]  pending_after;
  logic [REQUESTERS-1:0]  needs_credit;
  logic [REQUESTERS-1:0]  eligible;
  logic [REQUESTERS-1:0]  eligible_masked;
  logic [REQUESTERS-1:0]  grant;
  logic                   gap_credit;
  logic [1:0]             hold_next;
  logic                   egress_ok;
  logic                   take;
  logic [HOSTS-1:0]       grant_mask;
  logic [2:0]             grant_kind;

  assign accept = ready_q & dev_req_valid;
  assign dev_req_ready = ready_q;

  // Host of each bus, 0 when unbound, as the binding table gives it. It is
  // written on the edge that grants the binding write, so a header accepted
  // from then on reads the same binding here and in the SRAM.
  logic [255:0][1:0] bus_host;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_host <= '0;
    end else if (grant[BIND_INDEX] && bind_write) begin
      bus_host[bind_bus] <= bind_wdata[0] ? bind_wdata[2:1] : 2'd0;
    end
  end

  // Buses whose host has a park credit in this cycle
  logic [HOSTS-1:0][PARK_BITS-1:0] park_count_next;
  logic [HOSTS-1:0] host_credit;
  logic [255:0]     bus_credit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_credit <= '1;
    end else begin
      for (int p = 0; p < HOSTS; p++) begin
        host_credit[p] <= park_count_next[p] != '0;
      end
    end
  end

  for (genvar b = 0; b < 256; b++) begin : g_bus_credit
    assign bus_credit[b] = host_credit[bus_host[b]];
  end

  // Hold queue. A header in the west port register whose host has no park
  // credit, or that comes behind a held one, moves here and its slot goes on
  // empty. The port closes from the next edge, so only the header accepted
  // meanwhile can follow it: two places. The head goes back into the west
  // port register in a cycle that grants no gap, once the host that the
  // binding gives it then has a credit. The queue is written at its free
  // place whenever a header is in the west port register, and a released
  // header is read from the copy of the head taken on every edge, so only
  // the one-bit decisions wait for the credit select.
  logic [1:0]             s0_host;
  logic [1:0]             port_host;
  logic                   s0_released;
  logic                   s0_from_port;
  logic                   divert;
  logic [1:0]             hold_count;
  logic [1:0]             hold_count_next;
  logic [HEADER_BITS-1:0] hold_header [2];
  logic                   hold_write;
  logic                   hold_read;
  logic [HEADER_BITS-1:0] released_header;
  logic [1:0]             held_host;
  logic                   release_held;

  logic [7:0]             s0_bus;

  assign s0_bus = s0_released ? released_header[15:8] : s0_header[15:8];
  assign s0_host = bus_host[s0_bus];
  assign port_host = bus_host[s0_header[15:8]];
  assign s0_from_port = s0_header_valid & ~s0_released;
  assign divert = s0_from_port & ((hold_count != '0) | ~bus_credit[s0_header[15:8]]);
  assign held_host = bus_host[hold_header[hold_read][15:8]];
  assign release_held = (hold_count != '0) & bus_credit[hold_header[hold_read][15:8]] & (egress_count != '0)
                        & grant_allowed & ~drain_hold & (eligible == '0);
  assign hold_count_next = hold_count + 2'(divert) - 2'(release_held);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= '0;
      hold_write <= 1'b0;
      hold_read <= 1'b0;
    end else begin
      hold_count <= hold_count_next;
      hold_write <= hold_write ^ divert;
      hold_read <= hold_read ^ release_held;
    end
  end

  always_ff @(posedge clk) begin
    if (s0_from_port) begin
      hold_header[hold_write] <= s0_header;
    end
    released_header <= hold_header[hold_read];
  end

  assert property (@(posedge clk) disable iff (!rst_n || !sync_rst_n || !checks_on) hold_count != 2'd3);
  assert property (@(posedge clk) disable iff (!rst_n || !sync_rst_n || !checks_on) !(s0_from_port && hold_count == 2'd2));
  assert property (@(posedge clk) disable iff (!rst_n || !sync_rst_n || !checks_on) !(release_held && park_count[held_host] == '0));

  // Pending gap requests, counted per partition and kind. A partition asks
  // for at most one fill per entry, one replay per parked header and one
  // relookup at a time.
  for (genvar r = 0; r < GAP_REQUESTERS; r++) begin : g_gap_count
    localparam int LIMIT = (r % 3 == 0) ? MISS_ENTRIES : ((r % 3 == 1) ? PARK_SLOTS : 1);
    localparam int GAP_BITS = $clog2(LIMIT + 1);

    logic arrive;
    logic [GAP_BITS-1:0] gap_count;
    logic [GAP_BITS-1:0] count_next;

    assign arrive = gap_req_valid[r / 3] & (gap_req_kind[r / 3] == 2'(r % 3 + 1));
    assign pending[r] = gap_count != '0;
    assign pending_after[r] = pending[r] & ~(grant[r] & (gap_count == GAP_BITS'(1)));
    assign needs_credit[r] = (r % 3) != 0;

    always_comb begin
      count_next = gap_count;
      if (arrive) begin
        count_next = count_next + 1'b1;
      end
      if (grant[r]) begin
        count_next = count_next - 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        gap_count <= '0;
      end else begin
        gap_count <= count_next;
      end
    end

    assert property (@(posedge clk) disable iff (!rst_n || !sync_rst_n || !checks_on) !(arrive && !grant[r] && gap_count == GAP_BITS'(LIMIT)));
  end

  // binding and invalidation requests
  assign pending[BIND_INDEX] = bind_req & ~bind_busy;
  assign pending_after[BIND_INDEX] = pending[BIND_INDEX] & ~grant[BIND_INDEX];
  assign needs_credit[BIND_INDEX] = 1'b0;

  assign pending[INV_INDEX] = inv_slot_req;
  assign pending_after[INV_INDEX] = pending[INV_INDEX] & ~grant[INV_INDEX];
  assign needs_credit[INV_INDEX] = 1'b0;

  // round-robin grant
  logic [REQUESTERS-1:0] blocked;

  assign blocked = needs_credit & {REQUESTERS{egress_count == '0}};

  assign eligible = pending & ~blocked & {REQUESTERS{grant_allowed}};
  assign eligible_masked = eligible & rr_mask;

  always_comb begin
    if (eligible_masked != '0) begin
      grant = eligible_masked & (~eligible_masked + 1'b1);
    end else begin
      grant = eligible & (~eligible + 1'b1);
    end
  end

  assign gap_credit = (grant[GAP_REQUESTERS-1:0] & needs_credit[GAP_REQUESTERS-1:0]) != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rr_mask <= '0;
    end else if (grant != '0) begin
      rr_mask <= ~((grant << 1) - 1'b1);
    end
  end

  // slot of the granted gap
  always_comb begin
    grant_mask = '0;
    grant_kind = KIND_HEADER;
    for (int p = 0; p < HOSTS; p++) begin
      grant_mask[p] = grant[3 * p] | grant[3 * p + 1] | grant[3 * p + 2];
      if (grant[3 * p]) begin
        grant_kind = KIND_FILL;
      end
      if (grant[3 * p + 1]) begin
        grant_kind = KIND_REPLAY;
      end
      if (grant[3 * p + 2]) begin
        grant_kind = KIND_RELOOKUP;
      end
    end
    if (grant[INV_INDEX]) begin
      grant_mask = inv_slot_mask;
      grant_kind = inv_slot_key ? KIND_INV_KEY : KIND_INV_ALL;
    end
  end

  // An invalidation slot is followed by three empty slots, so nothing reads
  // the valid bits of a partition before its clear is written.
  assign hold_next = grant[INV_INDEX] ? 2'd3 : (hold != 2'd0 ? hold - 2'd1 : 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= '0;
      bind_busy <= 1'b0;
    end else begin
      hold <= hold_next;
      bind_busy <= (bind_busy & ~bind_done) | grant[BIND_INDEX];
    end
  end

  // Park credits, taken from the header's host in the west port register,
  // or on release from the hold queue. A release diverts any header there.
  logic [HOSTS-1:0] park_take;

  for (genvar p = 0; p < HOSTS; p++) begin : g_park
    assign park_take[p] = (s0_from_port & ~divert & (port_host == 2'(p))) | (release_held & (held_host == 2'(p)));
    assign park_count_next[p] = park_count[p] - PARK_BITS'(park_take[p]) + PARK_BITS'(result_seen[p]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        park_count[p] <= PARK_BITS'(PARK_SLOTS);
      end else begin
        park_count[p] <= park_count_next[p];
      end
    end

    assert property (@(posedge clk) disable iff (!rst_n || !sync_rst_n || !checks_on) !(park_take[p] && park_count[p] == '0));
    assert property (@(posedge clk) disable iff (!rst_n || !sync_rst_n || !checks_on) !(release_held && s0_from_port && !divert));
    assert property (@(posedge clk) disable iff (!rst_n || !sync_rst_n || !checks_on) park_count[p] <= PARK_BITS'(PARK_SLOTS));
  end

  // Egress credits, taken by every slot that carries a header or may bring
  // one. A diverted header's slot goes on empty and gives its credit back.
  assign take = accept | gap_credit | release_held;

  always_comb begin
    if (accept | gap_credit | release_held) begin
      egress_ok = egress_count >= EGRESS_BITS'(2);
    end else begin
      egress_ok = egress_count != '0;
    end
  end

  // The returns are added first, because the credit taken by a gap is known
  // late in the cycle.
  logic [EGRESS_BITS-1:0] egress_returned;

  assign egress_returned = egress_count + EGRESS_BITS'(credit_return_sent) + EGRESS_BITS'(credit_return_empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egress_count <= EGRESS_BITS'(EGRESS_DEPTH);
    end else if (take) begin
      egress_count <= egress_returned - 1'b1;
    end else begin
      egress_count <= egress_returned;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !sync_rst_n || !checks_on) !(take && egress_count == '0));
  assert property (@(posedge clk) disable iff (!rst_n || !sync_rst_n || !checks_on) egress_count <= EGRESS_BITS'(EGRESS_DEPTH));
  assert property (@(posedge clk) disable iff (!rst_n || !sync_rst_n || !checks_on) !(accept && grant != '0));
  assert property (@(posedge clk) disable iff (!rst_n || !sync_rst_n || !checks_on) !(release_held && (accept || grant != '0)));

  // The ready register looks one acceptance ahead, so a credit taken on this
  // edge is already missing from the counts it compares. The invalidation
  // slot request comes from a register set on the edge that accepts the
  // invalidation. It lowers the port from the second edge after, and a
  // header taken on the first edge still reads the old translation.
  // Grants are allowed exactly in the cycles where the port is not ready, and
  // a copy of that register keeps the grant logic off the port's fanout.
  assign ready_next = (pending_after == '0) & (hold_next == 2'd0) & egress_ok & ~drain_hold & (hold_count_next == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_allowed <= 1'b0;
    end else begin
      grant_allowed <= ~ready_next & (hold_next == 2'd0);
    end
  end

  // The port register also clears on the synchronizer's output, which
  // asserts two cycles ahead of our reset, so dev_req_ready falls at the
  // first edge of reset.
  always_ff @(posedge clk) begin
    if (!rst_n || !sync_rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  // west port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_header_valid <= 1'b0;
      s0_released <= 1'b0;
      s0_gap_valid <= 1'b0;
      s0_bind <= 1'b0;
      s0_credit <= 1'b0;
    end else begin
      s0_header_valid <= accept | release_held;
      s0_released <= release_held;
      s0_gap_valid <= grant_mask != '0;
      s0_bind <= grant[BIND_INDEX];
      s0_credit <= take;
    end
  end

  always_ff @(posedge clk) begin
    s0_kind <= grant_kind;
    s0_mask <= grant_mask;
  end

  always_ff @(posedge clk) begin
    if (ready_q) begin
      s0_header <= dev_req_header;
    end else if (grant[INV_INDEX]) begin
      s0_header[KEY_BITS-1:0] <= inv_slot_key_value;
    end
  end

  assign slot_credit = s0_credit;
  assign inv_slot_sent = s0_gap_valid & s0_kind[2];

  // binding SRAM and valid flops
  logic       binding_ce;
  logic       binding_we;
  logic [7:0] binding_addr;

  assign binding_ce = s0_header_valid | s0_bind;
  assign binding_we = s0_bind & bind_write;
  assign binding_addr = s0_bind ? bind_bus : s0_bus;

  ptc_sram_256x34 u_binding (
    .clk   (clk),
    .ce    (binding_ce),
    .we    (binding_we),
    .addr  (binding_addr),
    .wdata ({5'd0, bind_wdata[29:1]}),
    .rdata (binding_word)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bound <= '0;
    end else if (binding_we) begin
      bound[bind_bus] <= bind_wdata[0];
    end
  end

  // stage 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_header_valid <= 1'b0;
      s1_gap_valid <= 1'b0;
      s1_bind <= 1'b0;
    end else begin
      s1_header_valid <= s0_header_valid & ~divert;
      s1_gap_valid <= s0_gap_valid;
      s1_bind <= s0_bind;
    end
  end

  always_ff @(posedge clk) begin
    s1_kind <= s0_kind;
    s1_mask <= s0_mask;
    s1_bound <= bound[binding_addr];
  end

  always_ff @(posedge clk) begin
    if (s0_header_valid | s0_gap_valid) begin
      s1_header <= s0_released ? released_header : s0_header;
    end
  end

  // binding of the header at stage 1
  logic                     header_bound;
  logic [1:0]               header_host;
  logic [1:0]               header_mode;
  logic [DIR_BASE_BITS-1:0] header_dir_base;
  logic [HOSTS-1:0]         slot_target;

  assign header_bound = s1_header_valid & s1_bound;
  assign header_host = header_bound ? binding_word[1:0] : 2'd0;
  assign header_dir_base = header_bound ? binding_word[28:4] : '0;

  always_comb begin
    if (!header_bound) begin
      header_mode = MODE_UNBOUND;
    end else if (binding_word[3:2] == MODE_UNBOUND) begin
      header_mode = MODE_BLOCK;
    end else begin
      header_mode = binding_word[3:2];
    end
  end

  for (genvar p = 0; p < HOSTS; p++) begin : g_target
    assign slot_target[p] = (s1_header_valid & (header_host == 2'(p))) | (s1_gap_valid & s1_mask[p]);
  end

  // the host of the credit is the host of the binding read here
  logic [1:0] s1_host;

  always_ff @(posedge clk) begin
    s1_host <= s0_host;
  end

  assert property (@(posedge clk) disable iff (!rst_n || !sync_rst_n || !checks_on) !(s1_header_valid && header_host != s1_host));

  // west stations
  for (genvar p = 0; p < HOSTS; p++) begin : g_station
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lookup_valid[p] <= 1'b0;
      end else begin
        lookup_valid[p] <= slot_target[p];
      end
    end

    always_ff @(posedge clk) begin
      if (slot_target[p]) begin
        lookup_kind[p] <= s1_kind;
        lookup_header[p] <= s1_header;
        lookup_mode[p] <= header_mode;
        lookup_dir_base[p] <= header_dir_base;
      end
    end
  end

  // binding access result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bind_done <= 1'b0;
    end else begin
      bind_done <= s1_bind;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_bind) begin
      bind_rdata <= s1_bound ? {binding_word[28:0], 1'b1} : '0;
    end
  end

endmodule
