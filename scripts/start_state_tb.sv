// Register start state probe

`timescale 1ns/1ps

module start_state_tb;

  // INPUTS, OUTPUTS, the pin tables and VECTOR_FILE
  `include "patterns_table.svh"

  logic [INPUTS-1:0]  applied;
  wire  [OUTPUTS-1:0] seen;
  string              line;
  string              fast;
  string              slow;
  int                 vectors;
  int                 counts [3][3];

  // The netlist, its ports joined to applied and seen bit by bit
  `include "patterns_dut.svh"

  // Count one cell output by kind (0 flop, 1 flop with set or clear, 2 latch) and value
  function automatic void tally(int kind, logic value);
    counts[kind][value === 1'b0 ? 0 : (value === 1'b1 ? 1 : 2)]++;
  endfunction

  // Apply the first cycle's held inputs without the pulse
  // The outputs are read 1 ns later, before any clock edge, so they show
  // the start state of the flops and what each transparent latch takes.
  function automatic void set_pin(int pin, byte code);
    if (pin < INPUTS) begin
      applied[pin] = (code == "1");
    end
  endfunction

  initial begin
    vectors = $fopen(VECTOR_FILE, "r");
    if (vectors == 0 || !$fgets(line, vectors) || $sscanf(line, "%s %s", fast, slow) != 2) begin
      $fatal(1, "start_state_tb: cannot read the first cycle of %s", VECTOR_FILE);
    end
    $fclose(vectors);
    applied = '0;
    for (int index = 0; index < FAST; index++) begin
      set_pin(FAST_PINS[index], fast[index]);
    end
    for (int index = 0; index < SLOW; index++) begin
      set_pin(SLOW_PINS[index], slow[index]);
    end
    #1;

    // One tally line a cell, written by the cross-check
    `include "start_state_cells.svh"

    $display("start_state_tb: flops %0d %0d %0d", counts[0][0], counts[0][1], counts[0][2]);
    $display("start_state_tb: set_clear %0d %0d %0d", counts[1][0], counts[1][1], counts[1][2]);
    $display("start_state_tb: latches %0d %0d %0d", counts[2][0], counts[2][1], counts[2][2]);
    $finish;
  end

endmodule
