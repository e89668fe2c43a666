// Four-state reset testbench

`timescale 1ns/1ps

module four_state_tb;

  parameter int CHAINS = 16;
  parameter int CORE_RESET_CYCLES = 16;
  parameter int REG_RESET_CYCLES = 8;
  parameter int CHECKED_CYCLES = 200;

  logic              core_clk = 1'b0;
  logic              reg_clk = 1'b0;
  logic              core_rst_n = 1'b0;
  logic              reg_rst_n = 1'b0;
  logic              scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  `include "netlist_dut.svh"

  // Run the functional clocks
  always #0.625 core_clk = ~core_clk;
  always #2.5 reg_clk = ~reg_clk;

  int unknown [CONTROLS];
  int first_unknown [CONTROLS];
  bit core_done = 1'b0;
  bit reg_done = 1'b0;

  // Note every control output of one clock that is not 0 or 1
  task automatic check(input bit on_reg_clk, input int cycles);
    for (int index = 0; index < CONTROLS; index++) begin
      if (control_on_reg_clk(index) != on_reg_clk) continue;
      if ($isunknown(control[index])) begin
        if (unknown[index] == 0) first_unknown[index] = cycles;
        unknown[index]++;
      end
    end
  endtask

  // Hold core_rst_n for its minimum length from power-up, then watch the core outputs
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    $display("four state: core_rst_n released after %0d core_clk cycles", CORE_RESET_CYCLES);
    $fflush;
    for (int cycles = 0; cycles < CHECKED_CYCLES; cycles++) begin
      check(1'b0, cycles);
      @(negedge core_clk);
    end
    core_done = 1'b1;
  end

  // Hold reg_rst_n for its minimum length, then watch the register port
  initial begin
`ifdef HSSCCH_DETECTOR
    repeat (REG_RESET_CYCLES) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    $display("four state: reg_rst_n released after %0d reg_clk cycles", REG_RESET_CYCLES);
    $fflush;
    for (int cycles = 0; cycles < CHECKED_CYCLES; cycles++) begin
      check(1'b1, cycles);
      @(negedge reg_clk);
    end
`endif
    reg_done = 1'b1;
  end

  // Report every control output
  initial begin
    int failed;
    wait (core_done && reg_done);
    failed = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown[index] != 0) begin
        $display("four state: %s FAIL, unknown in %0d of %0d cycles after reset, first in cycle %0d",
                 control_name(index), unknown[index], CHECKED_CYCLES, first_unknown[index]);
        failed++;
      end else begin
        $display("four state: %s PASS, known for %0d cycles of its clock after reset, %b at the end",
                 control_name(index), CHECKED_CYCLES, control[index]);
      end
    end
    if (failed) $display("FOUR STATE FAIL");
    else $display("FOUR STATE PASS");
    $finish;
  end

endmodule
