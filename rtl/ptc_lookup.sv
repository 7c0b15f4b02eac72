// Remap cache of one partition: four ways of tag and data SRAM with valid
// bits in flops. A slot hashes its key after edge 3, the SRAMs are accessed at
// edge 4, and read data and valid bits are registered at edge 5, so the tag
// compare and way select feed the decision at edge 6. Fills write at edge 4
// and set their valid bit on the same edge, while invalidations clear at edge 6.
module ptc_lookup
  import ptc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // slot at stage 3
  input  logic                   access_read,
  input  logic                   access_fill,
  input  logic [KEY_BITS-1:0]    access_key,
  input  logic [1:0]             fill_way,
  input  logic [REMAP_BITS-1:0]  fill_data,

  // compare at stage 5
  input  logic [KEY_BITS-1:0]    compare_key,
  output logic                   hit,
  output logic [REMAP_BITS-1:0]  hit_data,
  input  logic [WAYS-1:0]        reserved_ways,
  output logic [1:0]             victim_way,

  // updates at edge 6
  input  logic                   victim_taken,
  input  logic                   clear_all,
  input  logic                   clear_hit
);

  localparam int SETS = 1 << INDEX_BITS;

  logic [INDEX_BITS-1:0]       access_index;
  logic [TAG_BITS-1:0]         access_tag;
  logic [WAYS-1:0]             fill_select;

  logic                        read4;
  logic                        fill4;
  logic [1:0]                  fill_way4;
  logic [INDEX_BITS-1:0]       index4;

  logic [WAYS-1:0][31:0]       tag_word;
  logic [WAYS-1:0][63:0]       data_word;

  logic                        read5;
  logic                        fill5;
  logic [1:0]                  fill_way5;
  logic [INDEX_BITS-1:0]       index5;
  logic [WAYS-1:0]             valid5;
  logic [WAYS-1:0][TAG_BITS-1:0]   tag5;
  logic [WAYS-1:0][REMAP_BITS-1:0] data5;

  logic [SETS*WAYS-1:0]        valid_bits;
  logic [WAYS-1:0]             tag_match;
  logic [WAYS-1:0]             hit_ways;
  logic [1:0]                  round_robin;
  logic [WAYS-1:0]             way_free;

  // SRAM access after edge 3
  assign access_index = set_index(access_key);
  assign access_tag = key_tag(access_key);

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic tag_enable;
    logic data_enable;

    assign fill_select[w] = access_fill & (fill_way == 2'(w));
    assign tag_enable = access_read | access_fill;
    assign data_enable = access_read | fill_select[w];

    ptc_sram_256x32 u_tag (
      .clk   (clk),
      .ce    (tag_enable),
      .we    (fill_select[w]),
      .addr  (access_index),
      .wdata ({4'd0, access_tag}),
      .rdata (tag_word[w])
    );

    ptc_sram_256x64 u_data (
      .clk   (clk),
      .ce    (data_enable),
      .we    (fill_select[w]),
      .addr  (access_index),
      .wdata ({8'd0, fill_data}),
      .rdata (data_word[w])
    );
  end

  // stage 4
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read4 <= 1'b0;
      fill4 <= 1'b0;
    end else begin
      read4 <= access_read;
      fill4 <= access_fill;
    end
  end

  always_ff @(posedge clk) begin
    index4 <= access_index;
    fill_way4 <= fill_way;
  end

  // stage 5: read data and valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read5 <= 1'b0;
      fill5 <= 1'b0;
    end else begin
      read5 <= read4;
      fill5 <= fill4;
    end
  end

  always_ff @(posedge clk) begin
    if (read4 || fill4) begin
      index5 <= index4;
      fill_way5 <= fill_way4;
      valid5 <= valid_bits[index4 * WAYS +: WAYS];
      for (int w = 0; w < WAYS; w++) begin
        tag5[w] <= TAG_BITS'(tag_word[w]);
      end
    end
    if (read4) begin
      for (int w = 0; w < WAYS; w++) begin
        data5[w] <= REMAP_BITS'(data_word[w]);
      end
    end
  end

  // compare and way select
  always_comb begin
    hit_data = '0;
    for (int w = 0; w < WAYS; w++) begin
      tag_match[w] = tag5[w] == key_tag(compare_key);
      hit_ways[w] = valid5[w] & tag_match[w];
      hit_data = hit_data | (data5[w] & {REMAP_BITS{hit_ways[w]}});
    end
  end

  assign hit = |hit_ways;

  // lowest way that is neither valid nor reserved, else the round-robin pointer
  assign way_free = ~valid5 & ~reserved_ways;

  always_comb begin
    victim_way = round_robin;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (way_free[w]) begin
        victim_way = 2'(w);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_robin <= 2'd0;
    end else if (victim_taken && way_free == '0) begin
      round_robin <= round_robin + 2'd1;
    end
  end

  // valid bits: fills set at edge 4, invalidations clear at edge 6
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_bits <= '0;
    end else begin
      for (int s = 0; s < SETS; s++) begin
        for (int w = 0; w < WAYS; w++) begin
          if (fill_select[w] && access_index == INDEX_BITS'(s)) begin
            valid_bits[s * WAYS + w] <= 1'b1;
          end else if (clear_all) begin
            valid_bits[s * WAYS + w] <= 1'b0;
          end else if (clear_hit && hit_ways[w] && index5 == INDEX_BITS'(s)) begin
            valid_bits[s * WAYS + w] <= 1'b0;
          end
        end
      end
    end
  end

  // a fill never writes a key that another valid way of its set holds
  for (genvar w = 0; w < WAYS; w++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n)
      !(fill5 && fill_way5 != 2'(w) && valid5[w] && tag_match[w]));
  end

  // a key is held by at most one valid way
  assert property (@(posedge clk) disable iff (!rst_n)
    !(read5 && ((hit_ways & (hit_ways - 4'd1)) != 4'd0)));

endmodule
