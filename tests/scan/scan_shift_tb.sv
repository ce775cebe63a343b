// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int CORE_CHAINS = 7;
  localparam int EXTRA = 16;
  localparam int MAX_BITS = 8192;

  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  int length [CHAINS];
  bit pattern [CHAINS][MAX_BITS];
  int errors = 0;

  acr_bank dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Fill each chain's pattern from its own 32-bit LFSR
  task automatic make_patterns(input int seed);
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state = 32'h1234_5678 ^ (seed * 32'h9E37_79B9) ^ (chain * 32'h85EB_CA6B);
      if (state == 0)
        state = 1;
      for (int bit_index = 0; bit_index < MAX_BITS; bit_index++) begin
        pattern[chain][bit_index] = state[0];
        state = {1'b0, state[31:1]} ^ (state[0] ? 32'h8020_0003 : 32'h0);
      end
    end
  endtask

  // Shift with the chosen clocks, and compare each checked chain's output with its input delayed by its length
  task automatic shift(input string name, input bit use_core, input bit use_ahb, input logic [CHAINS-1:0] checked);
    int cycles = 0;
    int misses [CHAINS];
    for (int chain = 0; chain < CHAINS; chain++) begin
      misses[chain] = 0;
      if (checked[chain] && length[chain] + EXTRA > cycles)
        cycles = length[chain] + EXTRA;
    end
    $display("scan: %s, %0d shift cycles", name, cycles);
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][edge_count - 1];
      #10;
      core_clk = use_core;
      hclk = use_ahb;
      #10;
      core_clk = 1'b0;
      hclk = 1'b0;
      #5;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (checked[chain] && edge_count >= length[chain] && edge_count <= length[chain] + EXTRA) begin
          if (scan_out[chain] !== pattern[chain][edge_count - length[chain]]) begin
            if (misses[chain] < 4)
              $display("scan: chain %0d after edge %0d reads %b, expected %b", chain, edge_count,
                       scan_out[chain], pattern[chain][edge_count - length[chain]]);
            misses[chain]++;
          end
        end
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (checked[chain]) begin
        if (misses[chain] != 0)
          $display("scan: %s, chain %0d of %0d flip-flops: %0d of %0d bits wrong", name, chain, length[chain],
                   misses[chain], EXTRA + 1);
        else
          $display("scan: %s, chain %0d of %0d flip-flops shifts", name, chain, length[chain]);
        errors += misses[chain];
      end
    end
  endtask

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1
          || length[chain] + EXTRA >= MAX_BITS) begin
        $display("FAIL scan: no valid length for chain %0d", chain);
        $fatal(1);
      end
    end

    // Let the clock gates latch the scan enable with both clocks low
    #20;

    // Shift every chain at the same time on both clocks
    make_patterns(1);
    shift("both clocks", 1'b1, 1'b1, 8'hff);

    // Shift on one clock alone, so that a chain that crosses to the other clock stops
    make_patterns(2);
    shift("core_clk alone", 1'b1, 1'b0, 8'h7f);
    make_patterns(3);
    shift("hclk alone", 1'b0, 1'b1, 8'h80);

    if (errors != 0) begin
      $display("FAIL scan: %0d bits wrong", errors);
      $fatal(1);
    end
    $display("PASS scan: all %0d chains shift", CHAINS);
    $finish;
  end

endmodule
