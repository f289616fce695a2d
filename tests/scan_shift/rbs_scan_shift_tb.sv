// Scan shift through every chain
`timescale 1ns/1ps

`ifndef SCAN_LEVEL
`define SCAN_LEVEL rbs_slice
`endif
`define SCAN_NAME(level) `"level`"

module rbs_scan_shift_tb;
  import rbs_pkg::*;

  localparam real SHIFT_PERIOD = 10.0;
  localparam int  PATTERN_BITS = 512;
  localparam int  MAX_LENGTH = 4096;
  localparam int  PROGRESS_EDGES = 100;

  logic                   shift_clk = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  // Only the clocks and the scan ports are driven. With scan_en at 1 every scan flop
  // takes SI whatever D holds, so the functional inputs can stay unknown.
  `SCAN_LEVEL dut (
    .core_clk  (shift_clk),
`ifdef SCAN_STEP_CLK
    .step_clk  (shift_clk),
`endif
    .scan_en   (1'b1),
    .scan_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  int length [SCAN_CHAINS];
  bit inverted [SCAN_CHAINS];
  bit pattern [SCAN_CHAINS][PATTERN_BITS];
  int checked [SCAN_CHAINS];
  int bad [SCAN_CHAINS];
  int first_bad_edge [SCAN_CHAINS];
  logic first_bad_value [SCAN_CHAINS];
  int edge_count = 0;
  int last_edge = 0;
  int passed = 0;
  int failed = 0;

  // read the chain lengths and polarities
  initial begin
    string path;
    int file;
    int chain;
    int flops;
    int inverts;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no chain file, give +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot read the chain file %s", path);
    end
    for (int c = 0; c < SCAN_CHAINS; c++) length[c] = -1;
    while ($fscanf(file, "%d %d %d", chain, flops, inverts) == 3) begin
      if (chain < 0 || chain >= SCAN_CHAINS || flops < 1 || flops > MAX_LENGTH || inverts < 0 || inverts > 1) begin
        $fatal(1, "chain file %s: chain %0d with %0d flops and polarity %0d is out of range",
               path, chain, flops, inverts);
      end
      length[chain] = flops;
      inverted[chain] = inverts[0];
    end
    $fclose(file);
    for (int c = 0; c < SCAN_CHAINS; c++) begin
      if (length[c] < 0) $fatal(1, "chain file %s has no length for chain %0d", path, c);
      if (length[c] > last_edge) last_edge = length[c];
    end
    last_edge += PATTERN_BITS;
  end

  // draw a pattern for each chain from its own xorshift state
  initial begin
    logic [31:0] state;
    for (int c = 0; c < SCAN_CHAINS; c++) begin
      state = 32'h9e37_79b9 ^ (32'(c + 1) * 32'h85eb_ca6b);
      for (int i = 0; i < PATTERN_BITS; i++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[c][i] = state[31];
      end
      checked[c] = 0;
      bad[c] = 0;
      first_bad_edge[c] = -1;
      scan_in[c] = pattern[c][0];
    end
  end

  // run the shift clock, first rising edge at half a period
  initial begin
    forever begin
      #(SHIFT_PERIOD / 2.0);
      shift_clk = ~shift_clk;
    end
  end

  always @(posedge shift_clk) begin
    edge_count++;
    if (edge_count % PROGRESS_EDGES == 0) begin
      $display("[%0.1f ns] edge %0d of %0d", $realtime, edge_count, last_edge);
    end
  end

  // Drive and sample on the falling edge. Bit i goes in before rising edge i + 1 and
  // must leave a chain of n flops after rising edge i + n, inverted when the flops and
  // inverters on the chain add up to an odd number.
  always @(negedge shift_clk) begin
    for (int c = 0; c < SCAN_CHAINS; c++) begin
      int bit_index;
      logic expected;
      bit_index = edge_count - length[c];
      if (bit_index >= 0 && bit_index < PATTERN_BITS) begin
        expected = pattern[c][bit_index] ^ logic'(inverted[c]);
        checked[c]++;
        if (scan_out[c] !== expected) begin
          if (bad[c] == 0) begin
            first_bad_edge[c] = edge_count;
            first_bad_value[c] = scan_out[c];
          end
          bad[c]++;
        end
      end
      scan_in[c] = edge_count < PATTERN_BITS ? pattern[c][edge_count] : 1'b0;
    end
  end

  // report progress
  initial begin
    #1;
    $display("[%0.1f ns] scan shift of %s, shift clock %0.1f ns, %0d bits into each of %0d chains",
             $realtime, `SCAN_NAME(`SCAN_LEVEL), SHIFT_PERIOD, PATTERN_BITS, SCAN_CHAINS);
    for (int c = 0; c < SCAN_CHAINS; c++) begin
      $display("chain %0d: %0d flops, out after %0d edges, %s", c, length[c], length[c],
               inverted[c] ? "inverted" : "not inverted");
    end
  end

  // judge each chain after the last bit has left the longest one
  initial begin
    wait (last_edge > 0 && edge_count == last_edge);
    @(negedge shift_clk);
    #1;
    $display("[%0.1f ns] edge %0d: results", $realtime, edge_count);
    for (int c = 0; c < SCAN_CHAINS; c++) begin
      if (checked[c] != PATTERN_BITS) begin
        $display("FAIL: chain %0d, %0d of %0d bits sampled", c, checked[c], PATTERN_BITS);
        failed++;
      end else if (bad[c] == 0) begin
        $display("pass: chain %0d, %0d flops, %0d bits on scan_out[%0d] from edge %0d", c, length[c],
                 PATTERN_BITS, c, length[c]);
        passed++;
      end else begin
        $display("FAIL: chain %0d, %0d flops, %0d of %0d bits wrong on scan_out[%0d], first after edge %0d with %b",
                 c, length[c], bad[c], PATTERN_BITS, c, first_bad_edge[c], first_bad_value[c]);
        failed++;
      end
    end
    if (failed > 0) begin
      $error("scan chains did not shift their patterns");
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
