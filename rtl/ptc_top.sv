// Greenshank-PTC instance: four ptc_host partitions and the top-level units
// around them. The top holds the reset distribution and the scan chain order.
module ptc_top
  import ptc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // device headers
  input  logic                dev_req_valid,
  output logic                dev_req_ready,
  input  logic [127:0]        dev_req_header,

  // host headers
  output logic                host_req_valid,
  input  logic                host_req_ready,
  output logic [127:0]        host_req_header,
  output logic [1:0]          host_req_host,
  output logic [15:0]         host_req_domain,
  output logic [2:0]          host_req_status,

  // walk reads
  output logic                walk_req_valid,
  input  logic                walk_req_ready,
  output logic [63:0]         walk_req_addr,
  output logic [1:0]          walk_req_host,
  output logic [ID_BITS-1:0]  walk_req_id,
  input  logic                walk_rsp_valid,
  input  logic [127:0]        walk_rsp_data,
  input  logic [ID_BITS-1:0]  walk_rsp_id,
  input  logic                walk_rsp_error,

  // invalidation
  input  logic                inv_req_valid,
  output logic                inv_req_ready,
  input  logic [1:0]          inv_req_scope,
  input  logic [1:0]          inv_req_host,
  input  logic [15:0]         inv_req_rid,
  input  logic [19:0]         inv_req_pasid,
  output logic                inv_cpl_valid,
  input  logic                inv_cpl_ready,

  // AHB-Lite
  input  logic                ahb_hsel,
  input  logic [11:0]         ahb_haddr,
  input  logic [1:0]          ahb_htrans,
  input  logic                ahb_hwrite,
  input  logic [2:0]          ahb_hsize,
  input  logic [31:0]         ahb_hwdata,
  input  logic                ahb_hready,
  output logic                ahb_hreadyout,
  output logic                ahb_hresp,
  output logic [31:0]         ahb_hrdata,

  // scan
  input  logic                scan_en,
  input  logic [7:0]          scan_in,
  output logic [7:0]          scan_out
);

  // reset synchronizer and distribution
  logic             sync_rst_n;
  logic [HOSTS-1:0] host_reset_stage;
  logic [HOSTS-1:0] host_rst_n;
  logic             top_reset_stage;
  logic             top_rst_n;

  ptc_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .sync_rst_n (sync_rst_n)
  );

  // Every partition and the top's own units see the synchronized reset
  // through exactly two registers, so all of them leave reset on one edge.
  // Each partition has a chain of its own. The chains have equal inputs, so
  // they are kept from synthesis, which would otherwise merge them into one.
  for (genvar h = 0; h < HOSTS; h++) begin : g_host_reset
    (* keep *)
    always_ff @(posedge clk) begin
      host_reset_stage[h] <= sync_rst_n;
      host_rst_n[h] <= host_reset_stage[h];
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    top_reset_stage <= sync_rst_n;
    top_rst_n <= top_reset_stage;
  end

  // partition ports
  logic [HOSTS-1:0]                      lookup_valid;
  logic [HOSTS-1:0][2:0]                 lookup_kind;
  logic [HOSTS-1:0][HEADER_BITS-1:0]     lookup_header;
  logic [HOSTS-1:0][1:0]                 lookup_mode;
  logic [HOSTS-1:0][DIR_BASE_BITS-1:0]   lookup_dir_base;
  logic [HOSTS-1:0]                      result_valid;
  logic [HOSTS-1:0][HEADER_BITS-1:0]     result_header;
  logic [HOSTS-1:0][15:0]                result_domain;
  logic [HOSTS-1:0][2:0]                 result_status;
  logic [HOSTS-1:0]                      gap_req_valid;
  logic [HOSTS-1:0][1:0]                 gap_req_kind;
  logic [HOSTS-1:0]                      part_walk_req_valid;
  logic [HOSTS-1:0]                      part_walk_req_level;
  logic [HOSTS-1:0][MISS_ENTRY_BITS-1:0] part_walk_req_entry;
  logic [HOSTS-1:0][ADDR_BITS-1:3]       part_walk_req_addr;
  logic [HOSTS-1:0]                      part_walk_credit;
  logic [HOSTS-1:0]                      part_walk_rsp_valid;
  logic [HOSTS-1:0]                      part_walk_rsp_level;
  logic [HOSTS-1:0][MISS_ENTRY_BITS-1:0] part_walk_rsp_entry;
  logic [HOSTS-1:0]                      part_walk_rsp_error;
  logic [HOSTS-1:0][63:0]                part_walk_rsp_data;
  logic [HOSTS-1:0]                      drain_req;
  logic [HOSTS-1:0]                      inv_done;
  logic [HOSTS-1:0]                      count_hit;
  logic [HOSTS-1:0]                      count_walk;
  logic [HOSTS:0][7:0]                   scan_chain;

  // Top segment of every chain is empty until scan insertion.
  assign scan_chain[0] = scan_in;
  assign scan_out = scan_chain[HOSTS];

  // partitions
  ptc_host u_host0 (
    .clk             (clk),
    .rst_n           (host_rst_n[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_chain[0]),
    .scan_out        (scan_chain[1]),
    .lookup_valid    (lookup_valid[0]),
    .lookup_kind     (lookup_kind[0]),
    .lookup_header   (lookup_header[0]),
    .lookup_mode     (lookup_mode[0]),
    .lookup_dir_base (lookup_dir_base[0]),
    .result_valid    (result_valid[0]),
    .result_header   (result_header[0]),
    .result_domain   (result_domain[0]),
    .result_status   (result_status[0]),
    .gap_req_valid   (gap_req_valid[0]),
    .gap_req_kind    (gap_req_kind[0]),
    .walk_req_valid  (part_walk_req_valid[0]),
    .walk_req_level  (part_walk_req_level[0]),
    .walk_req_entry  (part_walk_req_entry[0]),
    .walk_req_addr   (part_walk_req_addr[0]),
    .walk_credit     (part_walk_credit[0]),
    .walk_rsp_valid  (part_walk_rsp_valid[0]),
    .walk_rsp_level  (part_walk_rsp_level[0]),
    .walk_rsp_entry  (part_walk_rsp_entry[0]),
    .walk_rsp_error  (part_walk_rsp_error[0]),
    .walk_rsp_data   (part_walk_rsp_data[0]),
    .drain_req       (drain_req[0]),
    .inv_done        (inv_done[0]),
    .count_hit       (count_hit[0]),
    .count_walk      (count_walk[0])
  );

  ptc_host u_host1 (
    .clk             (clk),
    .rst_n           (host_rst_n[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_chain[1]),
    .scan_out        (scan_chain[2]),
    .lookup_valid    (lookup_valid[1]),
    .lookup_kind     (lookup_kind[1]),
    .lookup_header   (lookup_header[1]),
    .lookup_mode     (lookup_mode[1]),
    .lookup_dir_base (lookup_dir_base[1]),
    .result_valid    (result_valid[1]),
    .result_header   (result_header[1]),
    .result_domain   (result_domain[1]),
    .result_status   (result_status[1]),
    .gap_req_valid   (gap_req_valid[1]),
    .gap_req_kind    (gap_req_kind[1]),
    .walk_req_valid  (part_walk_req_valid[1]),
    .walk_req_level  (part_walk_req_level[1]),
    .walk_req_entry  (part_walk_req_entry[1]),
    .walk_req_addr   (part_walk_req_addr[1]),
    .walk_credit     (part_walk_credit[1]),
    .walk_rsp_valid  (part_walk_rsp_valid[1]),
    .walk_rsp_level  (part_walk_rsp_level[1]),
    .walk_rsp_entry  (part_walk_rsp_entry[1]),
    .walk_rsp_error  (part_walk_rsp_error[1]),
    .walk_rsp_data   (part_walk_rsp_data[1]),
    .drain_req       (drain_req[1]),
    .inv_done        (inv_done[1]),
    .count_hit       (count_hit[1]),
    .count_walk      (count_walk[1])
  );

  ptc_host u_host2 (
    .clk             (clk),
    .rst_n           (host_rst_n[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_chain[2]),
    .scan_out        (scan_chain[3]),
    .lookup_valid    (lookup_valid[2]),
    .lookup_kind     (lookup_kind[2]),
    .lookup_header   (lookup_header[2]),
    .lookup_mode     (lookup_mode[2]),
    .lookup_dir_base (lookup_dir_base[2]),
    .result_valid    (result_valid[2]),
    .result_header   (result_header[2]),
    .result_domain   (result_domain[2]),
    .result_status   (result_status[2]),
    .gap_req_valid   (gap_req_valid[2]),
    .gap_req_kind    (gap_req_kind[2]),
    .walk_req_valid  (part_walk_req_valid[2]),
    .walk_req_level  (part_walk_req_level[2]),
    .walk_req_entry  (part_walk_req_entry[2]),
    .walk_req_addr   (part_walk_req_addr[2]),
    .walk_credit     (part_walk_credit[2]),
    .walk_rsp_valid  (part_walk_rsp_valid[2]),
    .walk_rsp_level  (part_walk_rsp_level[2]),
    .walk_rsp_entry  (part_walk_rsp_entry[2]),
    .walk_rsp_error  (part_walk_rsp_error[2]),
    .walk_rsp_data   (part_walk_rsp_data[2]),
    .drain_req       (drain_req[2]),
    .inv_done        (inv_done[2]),
    .count_hit       (count_hit[2]),
    .count_walk      (count_walk[2])
  );

  ptc_host u_host3 (
    .clk             (clk),
    .rst_n           (host_rst_n[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_chain[3]),
    .scan_out        (scan_chain[4]),
    .lookup_valid    (lookup_valid[3]),
    .lookup_kind     (lookup_kind[3]),
    .lookup_header   (lookup_header[3]),
    .lookup_mode     (lookup_mode[3]),
    .lookup_dir_base (lookup_dir_base[3]),
    .result_valid    (result_valid[3]),
    .result_header   (result_header[3]),
    .result_domain   (result_domain[3]),
    .result_status   (result_status[3]),
    .gap_req_valid   (gap_req_valid[3]),
    .gap_req_kind    (gap_req_kind[3]),
    .walk_req_valid  (part_walk_req_valid[3]),
    .walk_req_level  (part_walk_req_level[3]),
    .walk_req_entry  (part_walk_req_entry[3]),
    .walk_req_addr   (part_walk_req_addr[3]),
    .walk_credit     (part_walk_credit[3]),
    .walk_rsp_valid  (part_walk_rsp_valid[3]),
    .walk_rsp_level  (part_walk_rsp_level[3]),
    .walk_rsp_entry  (part_walk_rsp_entry[3]),
    .walk_rsp_error  (part_walk_rsp_error[3]),
    .walk_rsp_data   (part_walk_rsp_data[3]),
    .drain_req       (drain_req[3]),
    .inv_done        (inv_done[3]),
    .count_hit       (count_hit[3]),
    .count_walk      (count_walk[3])
  );

  // Gap request and drain stations. They take the partition pins straight
  // into their D inputs, so they have no reset of their own. The partitions
  // clear their port registers on the same reset as the ingress.
  logic [HOSTS-1:0]      gap_station_valid;
  logic [HOSTS-1:0][1:0] gap_station_kind;
  logic [HOSTS-1:0]      drain_station;
  logic                  drain_hold;

  always_ff @(posedge clk) begin
    gap_station_valid <= gap_req_valid;
    gap_station_kind <= gap_req_kind;
    drain_station <= drain_req;
  end

  assign drain_hold = drain_station != '0;

  // ingress
  logic [HOSTS-1:0]    result_seen;
  logic                slot_credit;
  logic                credit_return_sent;
  logic                credit_return_empty;
  logic                bind_req;
  logic                bind_write;
  logic [7:0]          bind_bus;
  logic [29:0]         bind_wdata;
  logic                bind_done;
  logic [29:0]         bind_rdata;
  logic                inv_slot_req;
  logic [HOSTS-1:0]    inv_slot_mask;
  logic                inv_slot_key;
  logic [KEY_BITS-1:0] inv_slot_key_value;
  logic                inv_slot_sent;

  ptc_ingress u_ingress (
    .clk                 (clk),
    .rst_n               (top_rst_n),
    .sync_rst_n          (sync_rst_n),
    .dev_req_valid       (dev_req_valid),
    .dev_req_ready       (dev_req_ready),
    .dev_req_header      (dev_req_header),
    .lookup_valid        (lookup_valid),
    .lookup_kind         (lookup_kind),
    .lookup_header       (lookup_header),
    .lookup_mode         (lookup_mode),
    .lookup_dir_base     (lookup_dir_base),
    .gap_req_valid       (gap_station_valid),
    .gap_req_kind        (gap_station_kind),
    .result_seen         (result_seen),
    .drain_hold          (drain_hold),
    .slot_credit         (slot_credit),
    .credit_return_sent  (credit_return_sent),
    .credit_return_empty (credit_return_empty),
    .bind_req            (bind_req),
    .bind_write          (bind_write),
    .bind_bus            (bind_bus),
    .bind_wdata          (bind_wdata),
    .bind_done           (bind_done),
    .bind_rdata          (bind_rdata),
    .inv_slot_req        (inv_slot_req),
    .inv_slot_mask       (inv_slot_mask),
    .inv_slot_key        (inv_slot_key),
    .inv_slot_key_value  (inv_slot_key_value),
    .inv_slot_sent       (inv_slot_sent)
  );

  // egress
  logic [$clog2(EGRESS_DEPTH)-1:0] egress_queued;
  logic                            egress_pull;

  ptc_egress u_egress (
    .clk                 (clk),
    .rst_n               (top_rst_n),
    .sync_rst_n          (sync_rst_n),
    .result_valid        (result_valid),
    .result_header       (result_header),
    .result_domain       (result_domain),
    .result_status       (result_status),
    .result_seen         (result_seen),
    .slot_credit         (slot_credit),
    .credit_return_sent  (credit_return_sent),
    .credit_return_empty (credit_return_empty),
    .host_req_valid      (host_req_valid),
    .host_req_ready      (host_req_ready),
    .host_req_header     (host_req_header),
    .host_req_host       (host_req_host),
    .host_req_domain     (host_req_domain),
    .host_req_status     (host_req_status),
    .queued              (egress_queued),
    .queued_pull         (egress_pull)
  );

  // walk arbiter and directory-entry cache
  logic                       cache_lookup_valid;
  logic                       cache_lookup_ready;
  logic [1:0]                 cache_lookup_host;
  logic [MISS_ENTRY_BITS-1:0] cache_lookup_entry;
  logic [ADDR_BITS-1:3]       cache_lookup_addr;
  logic                       cache_hit_valid;
  logic [1:0]                 cache_hit_host;
  logic [MISS_ENTRY_BITS-1:0] cache_hit_entry;
  logic [LEAF_BASE_BITS-1:0]  cache_hit_leaf;
  logic                       cache_hit_taken;
  logic                       cache_miss_valid;
  logic [1:0]                 cache_miss_host;
  logic [MISS_ENTRY_BITS-1:0] cache_miss_entry;
  logic [ADDR_BITS-1:3]       cache_miss_addr;
  logic                       cache_miss_taken;
  logic                       cache_response_valid;
  logic [1:0]                 cache_response_host;
  logic [MISS_ENTRY_BITS-1:0] cache_response_entry;
  logic                       cache_response_error;
  logic                       cache_response_present;
  logic [LEAF_BASE_BITS-1:0]  cache_response_leaf;
  logic                       cache_clear;
  logic                       cache_old_reads;

  ptc_walk_arbiter u_walk_arbiter (
    .clk                  (clk),
    .rst_n                (top_rst_n),
    .sync_rst_n           (sync_rst_n),
    .part_req_valid       (part_walk_req_valid),
    .part_req_level       (part_walk_req_level),
    .part_req_entry       (part_walk_req_entry),
    .part_req_addr        (part_walk_req_addr),
    .part_credit          (part_walk_credit),
    .part_rsp_valid       (part_walk_rsp_valid),
    .part_rsp_level       (part_walk_rsp_level),
    .part_rsp_entry       (part_walk_rsp_entry),
    .part_rsp_error       (part_walk_rsp_error),
    .part_rsp_data        (part_walk_rsp_data),
    .cache_lookup_valid   (cache_lookup_valid),
    .cache_lookup_ready   (cache_lookup_ready),
    .cache_lookup_host    (cache_lookup_host),
    .cache_lookup_entry   (cache_lookup_entry),
    .cache_lookup_addr    (cache_lookup_addr),
    .cache_hit_valid      (cache_hit_valid),
    .cache_hit_host       (cache_hit_host),
    .cache_hit_entry      (cache_hit_entry),
    .cache_hit_leaf       (cache_hit_leaf),
    .cache_hit_taken      (cache_hit_taken),
    .cache_miss_valid     (cache_miss_valid),
    .cache_miss_host      (cache_miss_host),
    .cache_miss_entry     (cache_miss_entry),
    .cache_miss_addr      (cache_miss_addr),
    .cache_miss_taken     (cache_miss_taken),
    .cache_response_valid (cache_response_valid),
    .cache_response_host  (cache_response_host),
    .cache_response_entry (cache_response_entry),
    .cache_response_error   (cache_response_error),
    .cache_response_present (cache_response_present),
    .cache_response_leaf    (cache_response_leaf),
    .walk_req_valid       (walk_req_valid),
    .walk_req_ready       (walk_req_ready),
    .walk_req_addr        (walk_req_addr),
    .walk_req_host        (walk_req_host),
    .walk_req_id          (walk_req_id),
    .walk_rsp_valid       (walk_rsp_valid),
    .walk_rsp_data        (walk_rsp_data),
    .walk_rsp_id          (walk_rsp_id),
    .walk_rsp_error       (walk_rsp_error)
  );

  ptc_dir_cache u_dir_cache (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .sync_rst_n     (sync_rst_n),
    .lookup_valid   (cache_lookup_valid),
    .lookup_ready   (cache_lookup_ready),
    .lookup_host    (cache_lookup_host),
    .lookup_entry   (cache_lookup_entry),
    .lookup_addr    (cache_lookup_addr),
    .hit_valid      (cache_hit_valid),
    .hit_host       (cache_hit_host),
    .hit_entry      (cache_hit_entry),
    .hit_leaf       (cache_hit_leaf),
    .hit_taken      (cache_hit_taken),
    .miss_valid     (cache_miss_valid),
    .miss_host      (cache_miss_host),
    .miss_entry     (cache_miss_entry),
    .miss_addr      (cache_miss_addr),
    .miss_taken     (cache_miss_taken),
    .response_valid (cache_response_valid),
    .response_host  (cache_response_host),
    .response_entry (cache_response_entry),
    .response_error   (cache_response_error),
    .response_present (cache_response_present),
    .response_leaf    (cache_response_leaf),
    .clear          (cache_clear),
    .old_reads      (cache_old_reads)
  );

  // invalidation
  ptc_invalidate u_invalidate (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .sync_rst_n     (sync_rst_n),
    .inv_req_valid  (inv_req_valid),
    .inv_req_ready  (inv_req_ready),
    .inv_req_scope  (inv_req_scope),
    .inv_req_host   (inv_req_host),
    .inv_req_rid    (inv_req_rid),
    .inv_req_pasid  (inv_req_pasid),
    .inv_cpl_valid  (inv_cpl_valid),
    .inv_cpl_ready  (inv_cpl_ready),
    .cache_clear    (cache_clear),
    .cache_old_reads (cache_old_reads),
    .slot_req       (inv_slot_req),
    .slot_mask      (inv_slot_mask),
    .slot_key       (inv_slot_key),
    .slot_key_value (inv_slot_key_value),
    .slot_sent      (inv_slot_sent),
    .part_done      (inv_done),
    .egress_queued  (egress_queued),
    .egress_pull    (egress_pull)
  );

  // registers
  ptc_ahb_regs u_ahb_regs (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .sync_rst_n    (sync_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .count_hit     (count_hit),
    .count_walk    (count_walk),
    .bind_req      (bind_req),
    .bind_write    (bind_write),
    .bind_bus      (bind_bus),
    .bind_wdata    (bind_wdata),
    .bind_done     (bind_done),
    .bind_rdata    (bind_rdata)
  );

endmodule
