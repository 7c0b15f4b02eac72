// Slot items and table outcomes of the ptc_host testbench
package ptc_host_tb_pkg;

  // slot kinds on lookup_kind
  localparam bit [2:0] KIND_HEADER   = 3'd0;
  localparam bit [2:0] KIND_FILL     = 3'd1;
  localparam bit [2:0] KIND_REPLAY   = 3'd2;
  localparam bit [2:0] KIND_RELOOKUP = 3'd3;
  localparam bit [2:0] KIND_INV_ALL  = 3'd4;
  localparam bit [2:0] KIND_INV_KEY  = 3'd5;

  // what the latency of a header is held to
  localparam int LATENCY_ANY   = 0;
  localparam int LATENCY_PLAIN = 1;
  localparam int LATENCY_WAITS = 2;

  typedef struct packed {
    bit [2:0]  status;
    bit [15:0] rid;
    bit [19:0] pasid;
    bit [15:0] domain;
  } outcome_t;

  // A header or an invalidation slot queued at the ingress. A header with
  // follow >= 0 enters exactly that many slots after a relookup gap.
  class slot_item;
    bit [2:0] kind;
    bit [127:0] header;
    bit [1:0] mode;
    bit [24:0] dir_base;
    int follow;
    int latency;
    longint sent;
    longint left;
    outcome_t allowed[$];

    function new();
      kind = KIND_HEADER;
      follow = -1;
      latency = LATENCY_ANY;
      sent = -1;
      left = -1;
    endfunction

    function void allow(outcome_t outcome);
      foreach (allowed[i])
        if (allowed[i] == outcome)
          return;
      allowed.push_back(outcome);
    endfunction
  endclass

  // a table read taken from the top's queue by host memory
  class read_item;
    bit level;
    int entry;
    bit [40:0] address;
    longint due;
    bit error;
    bit [63:0] data;
  endclass

  // a table read seen on walk_req, and the entry that issued the one before
  typedef struct {
    longint at;
    int entry;
    int previous;
  } issue_t;

endpackage
