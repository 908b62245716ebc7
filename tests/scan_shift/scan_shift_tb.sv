// ============================================================================
// scan_shift_tb.sv : pattern shift through every scan chain
// ============================================================================

`timescale 1ns/10ps

`ifndef SCAN_TOP
`define SCAN_TOP a2a_slice
`endif

module scan_shift_tb;

  parameter int SCAN_PORTS   = 8;
  parameter int CHAINS       = 8;
  parameter int PATTERN_BITS = 256;
  parameter int MAX_LENGTH   = 8192;

  logic                  clock = 1'b0;
  logic                  scan_en;
  logic [SCAN_PORTS-1:0] scan_in;
  wire  [SCAN_PORTS-1:0] scan_out;

  int unsigned           length   [CHAINS];
  bit                    pattern  [CHAINS][MAX_LENGTH + PATTERN_BITS];
  bit                    polarity [CHAINS];
  int unsigned           errors   [CHAINS];

  // Design under test
  // Only the clocks and scan ports are driven. Functional inputs float,
  // which the flops never see while scan_en is high.
  `SCAN_TOP dut (
    .clk      (clock),
`ifdef AXI_CLOCK
    .axi_clk  (clock),
    .axi_rst_n(1'b1),
`endif
    .rst_n    (1'b1),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #5 clock = ~clock;

  // ==========================================================================
  // Chain lengths from the flow's report
  // ==========================================================================

  task automatic read_chains(input string path);
    int    file;
    int    chain;
    int    count;
    int    members;
    int    current;
    string line;
    string clock_name;

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan shift: cannot open %s", path);
    end

    foreach (length[index]) begin
      length[index] = 0;
    end

    count   = 0;
    current = -1;
    members = 0;
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "chain %d %s %d", chain, clock_name, count) == 3) begin
        if (current >= 0 && members != length[current]) begin
          $fatal(1, "scan shift: chain %0d lists %0d flops, not %0d", current, members, length[current]);
        end
        if (chain < 0 || chain >= CHAINS) begin
          $fatal(1, "scan shift: chain %0d is outside the %0d chains of this level", chain, CHAINS);
        end
        if (count <= 0 || count > MAX_LENGTH) begin
          $fatal(1, "scan shift: chain %0d has length %0d", chain, count);
        end
        length[chain] = count;
        current       = chain;
        members       = 0;
      end else if (line.len() > 1) begin
        members++;
      end
    end
    $fclose(file);

    if (current >= 0 && members != length[current]) begin
      $fatal(1, "scan shift: chain %0d lists %0d flops, not %0d", current, members, length[current]);
    end
    foreach (length[index]) begin
      if (length[index] == 0) begin
        $fatal(1, "scan shift: the report has no chain %0d", index);
      end
    end
  endtask

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  // The output before each rising edge shows the bit that entered the chain
  // its length earlier. Every stage is an SDFH, whose QN drives the next SI,
  // so a chain of odd length returns the complement of the pattern.
  initial begin
    string       path;
    int unsigned cycles;
    int unsigned failed;
    int unsigned seed;
    int unsigned state;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan shift: +chains=FILE is missing");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    read_chains(path);

    cycles = 0;
    foreach (length[chain]) begin
      cycles = (length[chain] + PATTERN_BITS > cycles) ? length[chain] + PATTERN_BITS : cycles;
      polarity[chain] = length[chain] % 2;
      errors[chain] = 0;
      state = seed ^ (chain * 32'h9e37_79b9) | 32'd1;
      for (int bit_index = 0; bit_index < MAX_LENGTH + PATTERN_BITS; bit_index++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][bit_index] = state[0];
      end
    end

    scan_en = 1'b1;
    scan_in = '0;
    @(negedge clock);

    for (int unsigned cycle = 0; cycle < cycles; cycle++) begin
      foreach (length[chain]) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #4;
      foreach (length[chain]) begin
        if (cycle >= length[chain] && cycle < length[chain] + PATTERN_BITS) begin
          if (scan_out[chain] !== (pattern[chain][cycle - length[chain]] ^ polarity[chain])) begin
            if (errors[chain] < 4) begin
              $display("scan shift: chain %0d bit %0d is %b, expected %b", chain,
                       cycle - length[chain], scan_out[chain],
                       pattern[chain][cycle - length[chain]] ^ polarity[chain]);
            end
            errors[chain]++;
          end
        end
      end
      @(negedge clock);
    end

    failed = 0;
    foreach (length[chain]) begin
      $display("scan shift: chain %2d  length %5d  %s  %s", chain, length[chain],
               polarity[chain] ? "inverted" : "true    ",
               (errors[chain] == 0) ? "ok" : "FAIL");
      if (errors[chain] != 0) begin
        failed++;
      end
    end
    $display("%0d passed, %0d failed", CHAINS - failed, failed);
    if (failed != 0) begin
      $error("scan shift: %0d of %0d chains failed", failed, CHAINS);
    end
    $finish;
  end

endmodule
