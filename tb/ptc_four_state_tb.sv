// Four-state check of ptc_top's control outputs through and after reset
`timescale 1ns/1ps

module ptc_four_state_tb;

  localparam realtime PERIOD = 1.176ns;
  localparam int RESET_EDGES = 8;
  localparam int RUN_EDGES = 40;

  // control outputs, every 1-bit output port of ptc_top
  localparam int CONTROLS = 7;
  localparam int DEV_REQ_READY = 0;
  localparam int HOST_REQ_VALID = 1;
  localparam int WALK_REQ_VALID = 2;
  localparam int INV_REQ_READY = 3;
  localparam int INV_CPL_VALID = 4;
  localparam int AHB_HREADYOUT = 5;
  localparam int AHB_HRESP = 6;

  function automatic string name(int control);
    case (control)
      DEV_REQ_READY:  return "dev_req_ready";
      HOST_REQ_VALID: return "host_req_valid";
      WALK_REQ_VALID: return "walk_req_valid";
      INV_REQ_READY:  return "inv_req_ready";
      INV_CPL_VALID:  return "inv_cpl_valid";
      AHB_HREADYOUT:  return "ahb_hreadyout";
      default:        return "ahb_hresp";
    endcase
  endfunction

  logic clk = 1'b0;
  logic rst_n;

  logic         dev_req_ready;
  logic         host_req_valid;
  logic [127:0] host_req_header;
  logic [1:0]   host_req_host;
  logic [15:0]  host_req_domain;
  logic [2:0]   host_req_status;
  logic         walk_req_valid;
  logic [63:0]  walk_req_addr;
  logic [1:0]   walk_req_host;
  logic [6:0]   walk_req_id;
  logic         inv_req_ready;
  logic         inv_cpl_valid;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic [7:0]   scan_out;

  // A quiet environment: no requests, every ready high, the AHB-Lite bus idle
  ptc_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .dev_req_valid   (1'b0),
    .dev_req_ready   (dev_req_ready),
    .dev_req_header  (128'd0),
    .host_req_valid  (host_req_valid),
    .host_req_ready  (1'b1),
    .host_req_header (host_req_header),
    .host_req_host   (host_req_host),
    .host_req_domain (host_req_domain),
    .host_req_status (host_req_status),
    .walk_req_valid  (walk_req_valid),
    .walk_req_ready  (1'b1),
    .walk_req_addr   (walk_req_addr),
    .walk_req_host   (walk_req_host),
    .walk_req_id     (walk_req_id),
    .walk_rsp_valid  (1'b0),
    .walk_rsp_data   (128'd0),
    .walk_rsp_id     (7'd0),
    .walk_rsp_error  (1'b0),
    .inv_req_valid   (1'b0),
    .inv_req_ready   (inv_req_ready),
    .inv_req_scope   (2'd0),
    .inv_req_host    (2'd0),
    .inv_req_rid     (16'd0),
    .inv_req_pasid   (20'd0),
    .inv_cpl_valid   (inv_cpl_valid),
    .inv_cpl_ready   (1'b1),
    .ahb_hsel        (1'b0),
    .ahb_haddr       (12'd0),
    .ahb_htrans      (2'd0),
    .ahb_hwrite      (1'b0),
    .ahb_hsize       (3'd2),
    .ahb_hwdata      (32'd0),
    .ahb_hready      (1'b1),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .scan_en         (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  logic [CONTROLS-1:0] controls;

  assign controls = {ahb_hresp, ahb_hreadyout, inv_cpl_valid, inv_req_ready,
                     walk_req_valid, host_req_valid, dev_req_ready};

  // Value that the specification gives a control after edge n, or x where it
  // gives none. Edges count from 1, and rst_n rises after edge RESET_EDGES.
  // Readies and valids are 0 from the first edge of reset until the logic
  // leaves reset at the fourth edge after rst_n rises, and the readies rise
  // at the fifth. An idle bus gets HREADYOUT high and OKAY.
  function automatic logic expected(int control, int edge_number);
    case (control)
      DEV_REQ_READY, INV_REQ_READY:
        return edge_number >= RESET_EDGES + 5;
      HOST_REQ_VALID, WALK_REQ_VALID, INV_CPL_VALID:
        return 1'b0;
      AHB_HREADYOUT:
        return edge_number <= RESET_EDGES ? 1'bx : 1'b1;
      default:
        return edge_number <= RESET_EDGES ? 1'bx : 1'b0;
    endcase
  endfunction

  int unknown_count = 0;
  int wrong_count = 0;
  int last_unknown [CONTROLS];

  // Power comes up with rst_n already low. It falls a quarter period in, so
  // that the synchronizer's asynchronous clear sees an edge.
  initial begin
    logic want;
    #(PERIOD / 4) rst_n = 1'b0;
    for (int c = 0; c < CONTROLS; c++) begin
      last_unknown[c] = 0;
    end

    for (int edge_number = 1; edge_number <= RESET_EDGES + RUN_EDGES; edge_number++) begin
      @(negedge clk);
      for (int c = 0; c < CONTROLS; c++) begin
        if ($isunknown(controls[c])) begin
          last_unknown[c] = edge_number;
        end
        if ($isunknown(controls[c]) && edge_number > RESET_EDGES) begin
          unknown_count++;
          $display("edge %0d: %s is %b after reset", edge_number, name(c), controls[c]);
        end
        want = expected(c, edge_number);
        if (!$isunknown(want) && controls[c] !== want) begin
          wrong_count++;
          $display("edge %0d: %s is %b, expected %b", edge_number, name(c), controls[c], want);
        end
      end
      if (edge_number == RESET_EDGES) begin
        rst_n = 1'b1;
      end
    end

    for (int c = 0; c < CONTROLS; c++) begin
      if (last_unknown[c] == RESET_EDGES + RUN_EDGES) begin
        $display("%-15s still unknown at edge %0d", name(c), last_unknown[c]);
      end else begin
        $display("%-15s known from edge %0d", name(c), last_unknown[c] + 1);
      end
    end
    $display("rst_n low for edges 1 to %0d, %0d edges after, %0d unknown and %0d wrong values",
             RESET_EDGES, RUN_EDGES, unknown_count, wrong_count);
    if (unknown_count != 0 || wrong_count != 0) begin
      $display("FOUR STATE FAIL");
      $fatal(1);
    end
    $display("FOUR STATE PASS");
    $finish;
  end

endmodule
