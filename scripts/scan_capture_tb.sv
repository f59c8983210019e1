// Scan capture testbench

`timescale 1ns/1ps

module scan_capture_tb;

  // PATTERNS, CYCLES, REGISTERS, INPUT_BITS, WARM_UP and the file names
  `include "scan_capture_table.svh"

  // Inputs that take pattern values
  typedef struct packed {
    logic         bist_start;
    logic         ring_out_ready;
    logic [31:0]  ring_in_data;
    logic         ring_in_first;
    logic         ring_in_valid;
    logic [63:0]  upd_data;
    logic         upd_first;
    logic         upd_valid;
    logic         gnt2_ready;
    logic         gnt1_ready;
    logic         gnt0_ready;
    logic [127:0] desc_data;
    logic         desc_valid;
  } pattern_inputs_t;

  logic                   scan_clk;
  logic                   scan_en;
  logic [15:0]            scan_in;
  logic [15:0]            scan_out;
  pattern_inputs_t        inputs;
  logic [15:0]            scan_in_stream [0:(PATTERNS + 1) * CYCLES - 1];
  logic [INPUT_BITS-1:0]  input_patterns [0:PATTERNS-1];
  logic [REGISTERS-1:0]   deposit_patterns [0:PATTERNS-1];
  logic [REGISTERS-1:0]   state;
  logic [REGISTERS-1:0]   registers;
  string                  mode;
  int                     results;

  jacamar_dsra dut (
    .clk            (1'b0),
    .rst_n          (1'b1),
    .ring_clk       (1'b0),
    .ring_rst_n     (1'b1),
    .desc_valid     (inputs.desc_valid),
    .desc_ready     (),
    .desc_data      (inputs.desc_data),
    .gnt0_valid     (),
    .gnt0_ready     (inputs.gnt0_ready),
    .gnt0_data      (),
    .gnt1_valid     (),
    .gnt1_ready     (inputs.gnt1_ready),
    .gnt1_data      (),
    .gnt2_valid     (),
    .gnt2_ready     (inputs.gnt2_ready),
    .gnt2_data      (),
    .upd_valid      (inputs.upd_valid),
    .upd_ready      (),
    .upd_first      (inputs.upd_first),
    .upd_data       (inputs.upd_data),
    .ring_in_valid  (inputs.ring_in_valid),
    .ring_in_ready  (),
    .ring_in_first  (inputs.ring_in_first),
    .ring_in_data   (inputs.ring_in_data),
    .ring_out_valid (),
    .ring_out_ready (inputs.ring_out_ready),
    .ring_out_first (),
    .ring_out_data  (),
    .scan_clk       (scan_clk),
    .test_mode      (1'b1),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .bist_mode      (1'b0),
    .bist_start     (inputs.bist_start),
    .bist_done      (),
    .bist_fail      ()
  );

  // force_registers, release_registers and read_registers
  `include "scan_capture_registers.svh"

  // Give one scan clock pulse, high from 5 ns to 10 ns of the cycle
  task automatic pulse();
    #5 scan_clk = 1'b1;
    #5 scan_clk = 1'b0;
  endtask

  // Load each pattern, capture, and unload it while the next one loads
  // Inputs change at the start of the cycle, while the clock is low, and
  // scan_out is sampled 1 ns before the rising edge.
  task automatic run_chains();
    for (int pattern = 0; pattern <= PATTERNS; pattern++) begin
      if (pattern < PATTERNS) begin
        inputs = input_patterns[pattern];
      end
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        scan_in = pattern < PATTERNS ? scan_in_stream[pattern * CYCLES + cycle] : 16'b0;
        #4;
        if (pattern > 0) begin
          $fdisplay(results, "unload %0d %0d %b", pattern - 1, cycle, scan_out);
        end
        #1 scan_clk = 1'b1;
        #5 scan_clk = 1'b0;
      end
      if (pattern < PATTERNS) begin
        read_registers();
        $fdisplay(results, "loaded %0d %b", pattern, registers);
        scan_en = 1'b0;
        scan_in = 16'b0;
        pulse();
        scan_en = 1'b1;
        $display("scan_capture_tb: pattern %0d of %0d loaded and captured", pattern + 1, PATTERNS);
      end
    end
    $display("scan_capture_tb: pattern %0d of %0d unloaded", PATTERNS, PATTERNS);
  endtask

  // Deposit each pattern into the registers and capture it
  // The deposit takes one pulse with every register and clock gate forced.
  // The forces are released while the clock is high, when the gate latches
  // are closed, so that no gate passes an extra edge. The capture pulse
  // follows with nothing forced.
  task automatic run_deposit();
    repeat (WARM_UP) pulse();
    scan_en = 1'b0;
    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      inputs = input_patterns[pattern];
      state = deposit_patterns[pattern];
      force_registers();
      #5 scan_clk = 1'b1;
      #1 release_registers();
      #4 scan_clk = 1'b0;
      read_registers();
      $fdisplay(results, "deposited %0d %b", pattern, registers);
      pulse();
      read_registers();
      $fdisplay(results, "captured %0d %b", pattern, registers);
      $display("scan_capture_tb: pattern %0d of %0d deposited and captured", pattern + 1, PATTERNS);
    end
  endtask

  initial begin
    if ($bits(pattern_inputs_t) != INPUT_BITS) begin
      $fatal(1, "scan_capture_tb: %0d pattern inputs, the table says %0d", $bits(pattern_inputs_t), INPUT_BITS);
    end
    if (!$value$plusargs("mode=%s", mode) || !(mode == "chains" || mode == "deposit")) begin
      $fatal(1, "scan_capture_tb: give +mode=chains or +mode=deposit");
    end

    // Read the patterns
    $readmemb(SCAN_IN_FILE, scan_in_stream);
    $readmemb(INPUT_FILE, input_patterns);
    $readmemb(DEPOSIT_FILE, deposit_patterns);
    results = $fopen(mode == "chains" ? CHAINS_RESULT_FILE : DEPOSIT_RESULT_FILE, "w");
    if (results == 0) begin
      $fatal(1, "scan_capture_tb: cannot write the results");
    end

    // Hold test mode with the resets inactive
    scan_clk = 1'b0;
    scan_en = 1'b1;
    scan_in = 16'b0;
    inputs = '0;
    $display("scan_capture_tb: %s run, %0d patterns, %0d registers, %0d shift cycles each",
             mode, PATTERNS, REGISTERS, CYCLES);
    if (mode == "chains") begin
      run_chains();
    end else begin
      run_deposit();
    end
    $fclose(results);
    $display("scan_capture_tb: done");
    $finish;
  end

endmodule
