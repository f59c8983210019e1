// Pattern replay testbench

`timescale 1ns/1ps

module patterns_tb;

  // INPUTS, OUTPUTS, CYCLES, the pin tables, the timing and VECTOR_FILE
  `include "patterns_table.svh"

  logic [INPUTS-1:0]  drive;
  logic [INPUTS-1:0]  pulse;
  logic [INPUTS-1:0]  applied;
  logic [OUTPUTS-1:0] expected;
  logic [OUTPUTS-1:0] care;
  wire  [OUTPUTS-1:0] seen;
  string              line;
  string              fast;
  string              slow;
  int                 vectors;
  int                 fields;
  longint             cycle;
  longint             strobes;
  longint             mismatches;
  longint             unknowns;
  bit                 stop_on_mismatch;

  // The netlist, its ports joined to applied and seen bit by bit
  `include "patterns_dut.svh"

  // Set one pin from its character in the vector file
  function automatic void take(int pin, byte code);
    if (pin < INPUTS) begin
      if (!(code inside {"0", "1", "P"})) begin
        $fatal(1, "patterns_tb: cycle %0d: input %0d has the character %c", cycle, pin, code);
      end
      drive[pin] = (code == "1");
      pulse[pin] = (code == "P");
    end else begin
      if (!(code inside {"L", "H", "X"})) begin
        $fatal(1, "patterns_tb: cycle %0d: output %0d has the character %c", cycle, pin - INPUTS, code);
      end
      expected[pin - INPUTS] = (code == "H");
      care[pin - INPUTS] = (code != "X");
    end
  endfunction

  // Compare every strobed output, reporting the first misses of each kind
  // An unknown or floating output where 0 or 1 is expected is counted
  // apart from a known wrong value, because only the latter shows a fault
  // for certain.
  task automatic compare();
    strobes += $countones(care);
    if (((seen ^ expected) & care) !== '0) begin
      for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
        if (care[output_index] && seen[output_index] !== expected[output_index]) begin
          if ($isunknown(seen[output_index])) begin
            unknowns++;
          end else begin
            mismatches++;
          end
          if ((mismatches <= REPORT_LIMIT && !$isunknown(seen[output_index])) ||
              (unknowns <= REPORT_LIMIT && $isunknown(seen[output_index]))) begin
            $display("patterns_tb: mismatch cycle %0d output %0d expected %b seen %b", cycle, output_index,
                     expected[output_index], seen[output_index]);
          end
        end
      end
    end
  endtask

  initial begin
    stop_on_mismatch = $test$plusargs("stop_on_mismatch");
    vectors = $fopen(VECTOR_FILE, "r");
    if (vectors == 0) begin
      $fatal(1, "patterns_tb: cannot read %s", VECTOR_FILE);
    end
    drive = '0;
    pulse = '0;
    applied = '0;
    expected = '0;
    care = '0;
    cycle = 0;
    strobes = 0;
    mismatches = 0;
    unknowns = 0;
    $display("patterns_tb: applying %0d cycles to %0d inputs and %0d outputs", CYCLES, INPUTS, OUTPUTS);

    // Apply each cycle: drive at its start, strobe, then pulse
    while ($fgets(line, vectors)) begin
      fields = $sscanf(line, "%s %s", fast, slow);
      if (fields < 1 || fast.len() != FAST || (fields == 2 && slow.len() != SLOW) || (cycle == 0 && fields != 2)) begin
        $fatal(1, "patterns_tb: cannot read cycle %0d of %s", cycle, VECTOR_FILE);
      end
      for (int index = 0; index < FAST; index++) begin
        take(FAST_PINS[index], fast[index]);
      end
      if (fields == 2) begin
        for (int index = 0; index < SLOW; index++) begin
          take(SLOW_PINS[index], slow[index]);
        end
      end
      applied = drive;
      #(STROBE_NS);
      compare();
      #(RISE_NS - STROBE_NS);
      applied = drive | pulse;
      #(FALL_NS - RISE_NS);
      applied = drive;
      #(PERIOD_NS - FALL_NS);
      cycle++;
      if (stop_on_mismatch && mismatches > 0) begin
        break;
      end
      if (cycle % PROGRESS == 0) begin
        $display("patterns_tb: %0d of %0d cycles, %0d strobes, %0d mismatches, %0d unknown", cycle, CYCLES, strobes,
                 mismatches, unknowns);
      end
    end
    $fclose(vectors);
    $display("patterns_tb: %s cycles %0d strobes %0d mismatches %0d unknown %0d",
             stop_on_mismatch && mismatches > 0 ? "stopped" : "done", cycle, strobes, mismatches, unknowns);
    $finish;
  end

endmodule
