// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  // CHAINS, EXTRA_CYCLES, CHAIN_LENGTH and CHAIN_INVERTS
  `include "scan_chain_table.svh"

  localparam int MAX_LENGTH = max_length();
  localparam int CYCLES = MAX_LENGTH + EXTRA_CYCLES;

  function automatic int max_length();
    int longest;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] > longest) begin
        longest = CHAIN_LENGTH[chain];
      end
    end
    return longest;
  endfunction

  logic        scan_clk;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic [15:0] pattern [0:CYCLES-1];
  int          compared [CHAINS];
  int          mismatches [CHAINS];
  int          unknown [CHAINS];
  int          first_error [CHAINS];
  logic [31:0] lfsr;
  int          failed;

  jacamar_dsra dut (
    .clk            (1'b0),
    .rst_n          (1'b1),
    .ring_clk       (1'b0),
    .ring_rst_n     (1'b1),
    .desc_valid     (1'b0),
    .desc_ready     (),
    .desc_data      (128'b0),
    .gnt0_valid     (),
    .gnt0_ready     (1'b1),
    .gnt0_data      (),
    .gnt1_valid     (),
    .gnt1_ready     (1'b1),
    .gnt1_data      (),
    .gnt2_valid     (),
    .gnt2_ready     (1'b1),
    .gnt2_data      (),
    .upd_valid      (1'b0),
    .upd_ready      (),
    .upd_first      (1'b0),
    .upd_data       (64'b0),
    .ring_in_valid  (1'b0),
    .ring_in_ready  (),
    .ring_in_first  (1'b0),
    .ring_in_data   (32'b0),
    .ring_out_valid (),
    .ring_out_ready (1'b1),
    .ring_out_first (),
    .ring_out_data  (),
    .scan_clk       (scan_clk),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .bist_mode      (1'b0),
    .bist_start     (1'b0),
    .bist_done      (),
    .bist_fail      ()
  );

  // Run the scan clock at 100 MHz
  initial begin
    scan_clk = 1'b0;
    forever #5 scan_clk = ~scan_clk;
  end

  initial begin
    // Draw the pattern from a fixed LFSR
    lfsr = 32'h1d87_2b41;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        pattern[cycle][bit_index] = lfsr[0];
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknown[chain] = 0;
      first_error[chain] = -1;
    end
    $display("scan_shift_tb: shifting %0d cycles through %0d chains of up to %0d flops", CYCLES, CHAINS, MAX_LENGTH);

    // Shift, comparing each output with the bit it should carry
    // Inputs change and outputs are sampled at the falling edge, half a
    // cycle away from the shifting edge.
    scan_in = pattern[0];
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= CHAIN_LENGTH[chain] - 1) begin
          compared[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end
          if (scan_out[chain] !== (pattern[cycle - CHAIN_LENGTH[chain] + 1][chain] ^ CHAIN_INVERTS[chain])) begin
            mismatches[chain]++;
            if (first_error[chain] < 0) begin
              first_error[chain] = cycle;
            end
          end
        end
      end
      if (cycle + 1 < CYCLES) begin
        scan_in = pattern[cycle + 1];
      end
      if ((cycle + 1) % 256 == 0) begin
        $display("scan_shift_tb: %0d of %0d cycles shifted", cycle + 1, CYCLES);
      end
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift_tb: chain %0d length %0d inverts %0d compared %0d mismatches %0d unknown %0d first_error %0d",
               chain, CHAIN_LENGTH[chain], CHAIN_INVERTS[chain], compared[chain], mismatches[chain], unknown[chain],
               first_error[chain]);
      if (mismatches[chain] != 0 || compared[chain] < EXTRA_CYCLES) begin
        failed++;
      end
    end
    $display("scan_shift_tb: %0d chains failed", failed);
    $finish;
  end

endmodule
