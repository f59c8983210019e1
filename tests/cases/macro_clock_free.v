// Macros with one clocked straight from the root

module macro_clock_free (clk, enable);
  input clk;
  input enable;
  wire macro_0_clk;
  wire macro_1_clk;
  wire macro_2_clk;
  wire macro_4_clk;
  wire macro_5_clk;
  wire macro_6_clk;
  wire macro_7_clk;
  wire macro_8_clk;
  wire macro_9_clk;
  wire macro_10_rclk;
  wire macro_10_wclk;
  wire macro_11_rclk;
  wire macro_11_wclk;
  wire macro_12_clk;

  ICGx1_ASAP7_75t_R macro_0_clk_gate (.GCLK(macro_0_clk), .ENA(enable), .SE(1'b0), .CLK(clk));
  fakeram_256x128 macro_0 (.clk(macro_0_clk));
  ICGx1_ASAP7_75t_R macro_1_clk_gate (.GCLK(macro_1_clk), .ENA(enable), .SE(1'b0), .CLK(clk));
  fakeram_256x128 macro_1 (.clk(macro_1_clk));
  ICGx1_ASAP7_75t_R macro_2_clk_gate (.GCLK(macro_2_clk), .ENA(enable), .SE(1'b0), .CLK(clk));
  fakeram_256x128 macro_2 (.clk(macro_2_clk));
  fakeram_256x128 macro_3 (.clk(clk));
  ICGx1_ASAP7_75t_R macro_4_clk_gate (.GCLK(macro_4_clk), .ENA(enable), .SE(1'b0), .CLK(clk));
  fakeram_256x128 macro_4 (.clk(macro_4_clk));
  ICGx1_ASAP7_75t_R macro_5_clk_gate (.GCLK(macro_5_clk), .ENA(enable), .SE(1'b0), .CLK(clk));
  fakeram_256x128 macro_5 (.clk(macro_5_clk));
  ICGx1_ASAP7_75t_R macro_6_clk_gate (.GCLK(macro_6_clk), .ENA(enable), .SE(1'b0), .CLK(clk));
  fakeram_256x64 macro_6 (.clk(macro_6_clk));
  ICGx1_ASAP7_75t_R macro_7_clk_gate (.GCLK(macro_7_clk), .ENA(enable), .SE(1'b0), .CLK(clk));
  fakeram_256x64 macro_7 (.clk(macro_7_clk));
  ICGx1_ASAP7_75t_R macro_8_clk_gate (.GCLK(macro_8_clk), .ENA(enable), .SE(1'b0), .CLK(clk));
  fakeram_256x64 macro_8 (.clk(macro_8_clk));
  ICGx1_ASAP7_75t_R macro_9_clk_gate (.GCLK(macro_9_clk), .ENA(enable), .SE(1'b0), .CLK(clk));
  fakeram_256x64 macro_9 (.clk(macro_9_clk));
  ICGx1_ASAP7_75t_R macro_10_rclk_gate (.GCLK(macro_10_rclk), .ENA(enable), .SE(1'b0), .CLK(clk));
  ICGx1_ASAP7_75t_R macro_10_wclk_gate (.GCLK(macro_10_wclk), .ENA(enable), .SE(1'b0), .CLK(clk));
  fakeregfile_128x64 macro_10 (.rclk(macro_10_rclk), .wclk(macro_10_wclk));
  ICGx1_ASAP7_75t_R macro_11_rclk_gate (.GCLK(macro_11_rclk), .ENA(enable), .SE(1'b0), .CLK(clk));
  ICGx1_ASAP7_75t_R macro_11_wclk_gate (.GCLK(macro_11_wclk), .ENA(enable), .SE(1'b0), .CLK(clk));
  fakeregfile_128x64 macro_11 (.rclk(macro_11_rclk), .wclk(macro_11_wclk));
  ICGx1_ASAP7_75t_R macro_12_clk_gate (.GCLK(macro_12_clk), .ENA(enable), .SE(1'b0), .CLK(clk));
  fakeram7_128x64 macro_12 (.clk(macro_12_clk));
endmodule
