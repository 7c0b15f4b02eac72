// Scan shift testbench, around the wrapper that trace.tcl writes
`timescale 1ns/10ps

module ptc_scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int PATTERN = 256;
  localparam time PERIOD = 10ns;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  scan_dut dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  // chain table
  int    length [CHAINS];
  bit    inverts [CHAINS];
  bit    traced [CHAINS];
  string level;

  initial begin
    string path;
    string status;
    int    file;
    int    chain;
    int    count;
    int    parity;
    int    longest;
    int    failures;
    int    errors [CHAINS];
    int    first_error [CHAINS];
    bit    driven [CHAINS][$];
    bit    expected;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains=FILE");
    end
    if (!$value$plusargs("level=%s", level)) begin
      level = "?";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    for (int i = 0; i < CHAINS; i++) begin
      count = $fscanf(file, "%d %d %d %s\n", chain, length[i], parity, status);
      if (count != 4 || chain != i) begin
        $fatal(1, "%s: bad line for chain %0d", path, i);
      end
      inverts[i] = parity[0];
      traced[i] = status == "ok";
    end
    $fclose(file);

    // Shift a random pattern through every chain at once. The bit driven
    // before edge n must show on scan_out after edge n + length - 1.
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      longest = length[i] > longest ? length[i] : longest;
      errors[i] = 0;
      first_error[i] = -1;
    end
    for (int edge_count = 0; edge_count < longest + PATTERN; edge_count++) begin
      @(negedge clk);
      for (int i = 0; i < CHAINS; i++) begin
        if (traced[i] && edge_count >= length[i] && edge_count < length[i] + PATTERN) begin
          expected = driven[i][edge_count - length[i]] ^ inverts[i];
          if (scan_out[i] !== expected) begin
            errors[i]++;
            if (first_error[i] < 0) begin
              first_error[i] = edge_count;
            end
          end
        end
        scan_in[i] = 1'($urandom);
        driven[i].push_back(scan_in[i]);
      end
    end

    failures = 0;
    for (int i = 0; i < CHAINS; i++) begin
      string polarity;
      polarity = inverts[i] ? "inverting" : "non-inverting";
      if (!traced[i]) begin
        failures++;
        $display("%s chain %0d: not traced, FAIL", level, i);
      end else if (errors[i] != 0) begin
        failures++;
        $display("%s chain %0d: length %0d, %s, %0d of %0d bits wrong from edge %0d, FAIL",
                 level, i, length[i], polarity, errors[i], PATTERN, first_error[i]);
      end else begin
        $display("%s chain %0d: length %0d, %s, PASS", level, i, length[i], polarity);
      end
    end
    $display("%s: %0d edges of %0d ns", level, longest + PATTERN, PERIOD / 1ns);
    if (failures != 0) begin
      $display("%s SCAN SHIFT FAIL", level);
      $fatal(1, "%0d chains failed", failures);
    end
    $display("%s SCAN SHIFT PASS", level);
    $finish;
  end

endmodule
