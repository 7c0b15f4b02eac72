// East side of the instance: east stations, merge and the egress buffer.
// At most one partition delivers a header in any cycle, because every slot
// was sent to one partition at the west port. The east port register is the
// head of the egress buffer; a header goes straight into it when the buffer
// is empty, and otherwise waits in the queue behind it.
module ptc_egress
  import ptc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              sync_rst_n,

  // partition results
  input  logic [HOSTS-1:0]                  result_valid,
  input  logic [HOSTS-1:0][HEADER_BITS-1:0] result_header,
  input  logic [HOSTS-1:0][15:0]            result_domain,
  input  logic [HOSTS-1:0][2:0]             result_status,
  output logic [HOSTS-1:0]                  result_seen,

  // egress credits
  input  logic                              slot_credit,
  output logic                              credit_return_sent,
  output logic                              credit_return_empty,

  // east port
  output logic                              host_req_valid,
  input  logic                              host_req_ready,
  output logic [HEADER_BITS-1:0]            host_req_header,
  output logic [1:0]                        host_req_host,
  output logic [15:0]                       host_req_domain,
  output logic [2:0]                        host_req_status,

  // queue behind the east port register, for the invalidation completion
  output logic [$clog2(EGRESS_DEPTH)-1:0]   queued,
  output logic                              queued_pull
);

  // Checks start once the reset has acted. Before the first edge every
  // register may hold anything; from the second edge the synchronized reset
  // is low until rst_n rises, and the unit's own reset follows it. Only the
  // assertions read this flag, so synthesis removes it.
  bit checks_on = 1'b0;

  always_ff @(posedge clk) begin
    checks_on <= 1'b1;
  end

  localparam int QUEUE_DEPTH = EGRESS_DEPTH - 1;
  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam int ENTRY_BITS = HEADER_BITS + 16 + 3 + 2;

  // East stations. They take the partition pins straight into their D
  // inputs, so they have no reset of their own. The partitions clear their
  // port registers on the same reset as ours, so the stations hold 0 before
  // we leave reset.
  logic [HOSTS-1:0]                  station_valid;
  logic [HOSTS-1:0][HEADER_BITS-1:0] station_header;
  logic [HOSTS-1:0][15:0]            station_domain;
  logic [HOSTS-1:0][2:0]             station_status;

  for (genvar p = 0; p < HOSTS; p++) begin : g_station
    always_ff @(posedge clk) begin
      station_valid[p] <= result_valid[p];
    end

    always_ff @(posedge clk) begin
      if (result_valid[p]) begin
        station_header[p] <= result_header[p];
        station_domain[p] <= result_domain[p];
        station_status[p] <= result_status[p];
      end
    end
  end

  assign result_seen = station_valid;

  // merge
  logic                  merge_valid;
  logic [ENTRY_BITS-1:0] merge_entry;

  always_comb begin
    merge_entry = '0;
    for (int p = 0; p < HOSTS; p++) begin
      if (station_valid[p]) begin
        merge_entry = merge_entry | {station_header[p], station_domain[p], station_status[p], 2'(p)};
      end
    end
  end

  assign merge_valid = station_valid != '0;

  assert property (@(posedge clk) disable iff (!rst_n || !sync_rst_n || !checks_on) (station_valid & (station_valid - 1'b1)) == '0);

  // Credit bits ride beside the slots from the west port to edge 9. A slot
  // that arrives empty, because its header parked, gives its credit back.
  logic [8:1] credit_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_line <= '0;
      credit_return_empty <= 1'b0;
    end else begin
      credit_line <= {credit_line[7:1], slot_credit};
      credit_return_empty <= credit_line[8] & ~merge_valid;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !sync_rst_n || !checks_on) !(merge_valid && !credit_line[8]));

  // egress buffer
  logic [ENTRY_BITS-1:0]   queue [QUEUE_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   queue_count;
  logic                    head_pop;
  logic                    head_free;
  logic                    queue_empty;
  logic                    queue_push;
  logic                    queue_pull;
  logic [ENTRY_BITS-1:0]   head_entry;

  assign head_pop = host_req_valid & host_req_ready;
  assign head_free = ~host_req_valid | head_pop;
  assign queue_empty = queue_count == '0;
  assign queue_pull = head_free & ~queue_empty;
  assign queue_push = merge_valid & ~(head_free & queue_empty);

  // The merged header is written at the write pointer whether or not it
  // bypasses into the head, so the write enables never wait for ready.
  always_ff @(posedge clk) begin
    if (merge_valid) begin
      queue[write_pointer] <= merge_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        write_pointer <= write_pointer == POINTER_BITS'(QUEUE_DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      if (queue_pull) begin
        read_pointer <= read_pointer == POINTER_BITS'(QUEUE_DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end
      queue_count <= queue_count + COUNT_BITS'(queue_push) - COUNT_BITS'(queue_pull);
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !sync_rst_n || !checks_on) !(queue_push && !queue_pull && queue_count == COUNT_BITS'(QUEUE_DEPTH)));

  // East port register. Its valid also clears on the synchronizer's output,
  // which asserts two cycles ahead of our reset, so host_req_valid falls at
  // the first edge of reset.
  always_ff @(posedge clk) begin
    if (!rst_n || !sync_rst_n) begin
      host_req_valid <= 1'b0;
    end else if (head_free) begin
      host_req_valid <= merge_valid | ~queue_empty;
    end
  end

  // The data select depends only on registered state, so host_req_ready
  // reaches nothing but the enable.
  always_ff @(posedge clk) begin
    if (head_free & (merge_valid | ~queue_empty)) begin
      head_entry <= queue_empty ? merge_entry : queue[read_pointer];
    end
  end

  assign {host_req_header, host_req_domain, host_req_status, host_req_host} = head_entry;

  assign queued = queue_count;
  assign queued_pull = queue_pull;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return_sent <= 1'b0;
    end else begin
      credit_return_sent <= head_pop;
    end
  end

endmodule
