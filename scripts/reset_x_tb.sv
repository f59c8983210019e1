// Four-state reset testbench

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD = 1.25;
  localparam real RING_PERIOD = 10.0;
  localparam int RESET_RING_CYCLES = 8;
  localparam int CHECK_CORE_CYCLES = 400;
  localparam int OUTPUTS = 10;

  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  logic desc_ready;
  logic gnt0_valid;
  logic gnt1_valid;
  logic gnt2_valid;
  logic upd_ready;
  logic ring_in_ready;
  logic ring_out_valid;
  logic ring_out_first;
  logic bist_done;
  logic bist_fail;
  logic [31:0] gnt0_data;
  logic [31:0] gnt1_data;
  logic [31:0] gnt2_data;
  logic [31:0] ring_out_data;
  logic [15:0] scan_out;
  logic        released;
  logic [OUTPUTS-1:0] values;
  logic [OUTPUTS-1:0] ring_side;
  int          unknown [OUTPUTS];
  real         first_known [OUTPUTS];
  int          failed;

  jacamar_dsra dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .desc_valid     (1'b0),
    .desc_ready     (desc_ready),
    .desc_data      (128'b0),
    .gnt0_valid     (gnt0_valid),
    .gnt0_ready     (1'b1),
    .gnt0_data      (gnt0_data),
    .gnt1_valid     (gnt1_valid),
    .gnt1_ready     (1'b1),
    .gnt1_data      (gnt1_data),
    .gnt2_valid     (gnt2_valid),
    .gnt2_ready     (1'b1),
    .gnt2_data      (gnt2_data),
    .upd_valid      (1'b0),
    .upd_ready      (upd_ready),
    .upd_first      (1'b0),
    .upd_data       (64'b0),
    .ring_in_valid  (1'b0),
    .ring_in_ready  (ring_in_ready),
    .ring_in_first  (1'b0),
    .ring_in_data   (32'b0),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (1'b1),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data),
    .scan_clk       (1'b0),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'b0),
    .scan_out       (scan_out),
    .bist_mode      (1'b0),
    .bist_start     (1'b0),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail)
  );

  assign values = {bist_fail, bist_done, ring_out_first, ring_out_valid, ring_in_ready, upd_ready,
                   gnt2_valid, gnt1_valid, gnt0_valid, desc_ready};
  assign ring_side = 10'b00_1110_0000;

  function automatic string output_name(int index);
    case (index)
      0: return "desc_ready";
      1: return "gnt0_valid";
      2: return "gnt1_valid";
      3: return "gnt2_valid";
      4: return "upd_ready";
      5: return "ring_in_ready";
      6: return "ring_out_valid";
      7: return "ring_out_first";
      8: return "bist_done";
      default: return "bist_fail";
    endcase
  endfunction

  // Run both clocks, the ring clock offset from the core clock
  initial begin
    clk = 1'b0;
    forever #(CORE_PERIOD / 2) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #0.3;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // Note when each output first becomes known
  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown[index] = 0;
      first_known[index] = -1.0;
    end
  end

  always @(values) begin
    for (int index = 0; index < OUTPUTS; index++) begin
      if (!$isunknown(values[index]) && first_known[index] < 0.0) begin
        first_known[index] = $realtime;
      end
    end
  end

  // Sample core outputs on the core clock and ring outputs on the ring clock
  always @(negedge clk) begin
    if (released) begin
      for (int index = 0; index < OUTPUTS; index++) begin
        if (!ring_side[index] && $isunknown(values[index])) begin
          unknown[index]++;
        end
      end
    end
  end

  always @(negedge ring_clk) begin
    if (released) begin
      for (int index = 0; index < OUTPUTS; index++) begin
        if (ring_side[index] && $isunknown(values[index])) begin
          unknown[index]++;
        end
      end
    end
  end

  initial begin
    // Hold both resets for their minimum length from an unknown start
    // Eight ring cycles are 64 core cycles, which covers the core reset's
    // minimum as well.
    released = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    $display("reset_x_tb: both resets asserted for %0d ring cycles", RESET_RING_CYCLES);
    #(RESET_RING_CYCLES * RING_PERIOD);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    released = 1'b1;
    $display("reset_x_tb: resets released at %0.2f ns, checking %0d core cycles", $realtime, CHECK_CORE_CYCLES);

    // Watch the control outputs with every input idle
    repeat (CHECK_CORE_CYCLES) @(posedge clk);
    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("reset_x_tb: output %s first_known_ns %0.2f unknown_samples %0d", output_name(index),
               first_known[index], unknown[index]);
      if (unknown[index] != 0 || first_known[index] < 0.0) begin
        failed++;
      end
    end
    $display("reset_x_tb: %0d outputs unknown after reset", failed);
    $finish;
  end

endmodule
