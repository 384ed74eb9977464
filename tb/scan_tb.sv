// ============================================================================
// scan_tb.sv : scan shift through every chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

`ifdef SCAN_TOP
  localparam int      CHAINS       = 36;
`else
  localparam int      CHAINS       = 8;
`endif
  localparam realtime PERIOD       = 10.0;
  localparam int      MAX_LENGTH   = 1 << 14;
  localparam int      REPORT_LIMIT = 4;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic              clk      = 1'b0;
  logic              scan_en  = 1'b1;
  // The clock's first edge comes before the first shift, so it takes in X
  logic [CHAINS-1:0] scan_in  = 'x;
  wire  [CHAINS-1:0] scan_out;

  // Functional inputs stay low, and reset stays released, while shifting
`ifdef SCAN_TOP
  wire               pix_ready;
  wire  [127:0]      out_data;
  wire               out_valid;

  pdsc_top dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .pix_data  (120'd0),
    .pix_sof   (1'b0),
    .pix_eol   (1'b0),
    .pix_valid (1'b0),
    .pix_ready (pix_ready),
    .out_data  (out_data),
    .out_valid (out_valid),
    .out_ready (1'b0),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  wire               px_ready;
  wire  [127:0]      cw_data;
  wire               cw_valid;
  wire  [15:0]       cfg_out_data;
  wire               cfg_out_valid;

  pdsc_slice dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .px_data       (30'd0),
    .px_sof        (1'b0),
    .px_eol        (1'b0),
    .px_valid      (1'b0),
    .px_ready      (px_ready),
    .cw_data       (cw_data),
    .cw_valid      (cw_valid),
    .rb_level      (9'd0),
    .cfg_in_data   (16'd0),
    .cfg_in_valid  (1'b0),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_valid (cfg_out_valid),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`endif

  always #(PERIOD / 2) clk = ~clk;

  // ==========================================================================
  // Chain table
  // ==========================================================================

  // One line a chain: index, length, inversions, buffers, inverters
  int length     [CHAINS];
  int inversions [CHAINS];
  int longest    = 0;

  task automatic read_table();
    string path;
    string line;
    int    stream;
    int    chain;
    int    chain_length;
    int    chain_inversions;
    int    buffers;
    int    inverters;
    int    rows;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan: no +chains=FILE");
    end
    stream = $fopen(path, "r");
    if (stream == 0) begin
      $fatal(1, "scan: cannot read %s", path);
    end
    for (int i = 0; i < CHAINS; i++) begin
      length[i] = -1;
    end
    rows = 0;
    while ($fgets(line, stream)) begin
      if (line.len() == 0 || line[0] == "#") begin
        continue;
      end
      if ($sscanf(line, "%d %d %d %d %d", chain, chain_length, chain_inversions, buffers, inverters) != 5) begin
        $fatal(1, "scan: line not understood in %s: %s", path, line);
      end
      if (chain < 0 || chain >= CHAINS || chain_length < 1 || chain_length > MAX_LENGTH) begin
        $fatal(1, "scan: chain %0d of length %0d out of range in %s", chain, chain_length, path);
      end
      length[chain]     = chain_length;
      inversions[chain] = chain_inversions;
      rows++;
    end
    $fclose(stream);
    for (int i = 0; i < CHAINS; i++) begin
      if (length[i] < 0) begin
        $fatal(1, "scan: chain %0d missing from %s", i, path);
      end
      if (length[i] > longest) begin
        longest = length[i];
      end
    end
    $display("scan: %0d chains read from %s, longest %0d", rows, path, longest);
  endtask

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Each chain gets its own pseudo-random stream, so that a chain that
  // reads another's bits or runs short or long shows mismatches
  int unsigned state   [CHAINS];
  bit          pattern [CHAINS][$];

  function automatic bit next_bit(int chain);
    state[chain] = state[chain] ^ (state[chain] << 13);
    state[chain] = state[chain] ^ (state[chain] >> 17);
    state[chain] = state[chain] ^ (state[chain] << 5);
    return state[chain][7];
  endfunction

  int  compared   [CHAINS];
  int  mismatches [CHAINS];
  int  early      [CHAINS];

  initial begin
    logic expected;
    int   steps;
    int   failed;
    read_table();
    for (int i = 0; i < CHAINS; i++) begin
      state[i]      = 32'h9e37_79b9 ^ (32'(i + 1) * 32'h0101_0101);
      compared[i]   = 0;
      mismatches[i] = 0;
      early[i]      = 0;
    end

    // Two lengths of the longest chain: one to fill, one to read back
    steps = 2 * longest;
    @(negedge clk);
    for (int step = 0; step < steps; step++) begin
      for (int i = 0; i < CHAINS; i++) begin
        pattern[i].push_back(next_bit(i));
        scan_in[i] = pattern[i][step];
      end
      @(posedge clk);
      @(negedge clk);

      // After step + 1 edges the output holds the bit shifted in length
      // edges ago, or nothing known before the chain has filled
      for (int i = 0; i < CHAINS; i++) begin
        if (step + 1 < length[i]) begin
          if (!$isunknown(scan_out[i])) begin
            if (early[i] == 0) begin
              $error("scan: chain %0d of length %0d known after %0d shifts", i, length[i], step + 1);
            end
            early[i]++;
          end
        end else if (step + 1 < 2 * length[i] + 1) begin
          expected = pattern[i][step + 1 - length[i]] ^ inversions[i][0];
          compared[i]++;
          if (scan_out[i] !== expected) begin
            if (mismatches[i] < REPORT_LIMIT) begin
              $error("scan: chain %0d after %0d shifts: scan_out %b, expected %b", i, step + 1,
                     scan_out[i], expected);
            end
            mismatches[i]++;
          end
        end
      end
    end

    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      $display("scan: chain %2d  length %5d  inversions %5d  compared %5d  mismatches %5d  known early %5d",
               i, length[i], inversions[i], compared[i], mismatches[i], early[i]);
      if (mismatches[i] != 0 || early[i] != 0 || compared[i] != length[i] + 1) begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("scan: PASS, %0d chains shifted %0d times", CHAINS, steps);
    end else begin
      $error("scan: %0d of %0d chains failed", failed, CHAINS);
      $display("scan: FAIL");
    end
    $finish;
  end

endmodule
