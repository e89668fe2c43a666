// Scan chain flush testbench

`timescale 1ns/1ps

module scan_flush_tb;

  parameter int CHAINS = 16;
  parameter int CHECKED_BITS = 128;

  logic              core_clk = 1'b0;
  logic              reg_clk = 1'b0;
  logic              core_rst_n = 1'b1;
  logic              reg_rst_n = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  `include "netlist_dut.svh"

  // Run the shift clocks. reg_clk runs at another period than core_clk, so that a chain that mixes
  // the two clocks cannot flush.
  always #5.0 core_clk = ~core_clk;
  always #6.5 reg_clk = ~reg_clk;

  int length [CHAINS];
  int inverted [CHAINS];
  int clock [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];
  int cycle [2];
  int last_cycle [2];

  // Pseudo-random pattern bit, so that a chain of another length fails
  function automatic bit pattern(int chain, int index);
    logic [31:0] mix;
    mix = index * 32'h9E3779B1 + chain * 32'h85EBCA77 + 32'h165667B1;
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h2C1B3C6D;
    mix = mix ^ (mix >> 12);
    return mix[9];
  endfunction

  function automatic string clock_name(int index);
    if (index == 0) return "core_clk";
    return "reg_clk";
  endfunction

  function automatic string polarity(int inverted);
    if (inverted != 0) return "inverted";
    return "not inverted";
  endfunction

  // Compare each chain's output with its input one length earlier, then drive the next bit.
  // Bit n is shifted in at rising edge n + 1 and reaches scan_out at edge n + length.
  task automatic shift(input int domain);
    int edges;
    int bit_index;
    edges = cycle[domain] + 1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (clock[chain] != domain || length[chain] == 0) continue;
      bit_index = edges - length[chain];
      if (bit_index >= 0 && bit_index < CHECKED_BITS) begin
        if (scan_out[chain] !== (pattern(chain, bit_index) ^ (inverted[chain] != 0))) begin
          if (errors[chain] == 0) first_error[chain] = bit_index;
          errors[chain]++;
        end
      end
      scan_in[chain] <= pattern(chain, edges);
    end
    cycle[domain] = edges;
  endtask

  always @(negedge core_clk) shift(0);
  always @(negedge reg_clk) shift(1);

  // Read the chain table that the netlist trace wrote
  initial begin
    string path;
    int file;
    int index;
    int found;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("scan flush: no +chains=FILE given");
      $display("SCAN FLUSH FAIL");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan flush: cannot open %s", path);
      $display("SCAN FLUSH FAIL");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      found = $fscanf(file, "%d %d %d %d", index, length[chain], inverted[chain], clock[chain]);
      if (found != 4 || index != chain) begin
        $display("scan flush: chain table %s has no row for chain %0d", path, chain);
        $display("SCAN FLUSH FAIL");
        $finish;
      end
      if (length[chain] + CHECKED_BITS > last_cycle[clock[chain]]) begin
        last_cycle[clock[chain]] = length[chain] + CHECKED_BITS;
      end
    end
    $fclose(file);
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern(chain, 0);
    $display("scan flush: shifting %0d chains, %0d core_clk and %0d reg_clk cycles", CHAINS, last_cycle[0], last_cycle[1]);
    $fflush;
  end

  // Report each chain once both clocks have shifted far enough
  initial begin
    int failed;
    #1;
    while (cycle[0] < last_cycle[0] || cycle[1] < last_cycle[1]) #100;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) begin
        $display("scan flush: chain %0d FAIL, not traced in the netlist", chain);
        failed++;
      end else if (errors[chain] != 0) begin
        $display("scan flush: chain %0d FAIL, %0d flops on %s, %0d of %0d bits wrong, first at bit %0d",
                 chain, length[chain], clock_name(clock[chain]), errors[chain], CHECKED_BITS, first_error[chain]);
        failed++;
      end else begin
        $display("scan flush: chain %0d PASS, %0d flops on %s, %0d bits flushed, %s",
                 chain, length[chain], clock_name(clock[chain]), CHECKED_BITS, polarity(inverted[chain]));
      end
    end
    if (failed) $display("SCAN FLUSH FAIL");
    else $display("SCAN FLUSH PASS");
    $finish;
  end

endmodule
