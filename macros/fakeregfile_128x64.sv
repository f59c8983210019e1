// Behavioural model of the 128 x 64 register file macro

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [0:127];
  logic [63:0] read_data;
  logic        stuck_bit0;
  time         read_time;
  logic [6:0]  read_row;
  time         write_time;
  logic [6:0]  write_row;

  // clear the stamps and plant the BIST fault
  initial begin
    string fault;
    stuck_bit0 = 1'b0;
    read_time = '1;
    write_time = read_time - 1;
    if ($value$plusargs("bist_fault=%s", fault)) begin
      stuck_bit0 = (fault == "fakeregfile_128x64");
    end
  end

  // The two clocks come from separate gates on one clock, so either port can
  // run first at a shared edge. Each port stamps its edge time and row, and
  // equal stamps make the read data unknown until the next read. The stamps
  // are nonblocking, so that registers sampling the old read data at this
  // edge still see it.
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && !$isunknown(raddr_in)) begin
      read_time <= $time;
      read_row <= raddr_in;
      read_data <= mem[raddr_in];
    end else if (ren_in !== 1'b0) begin
      read_data <= 'x;
    end
  end

  always @(posedge wclk) begin
    if (wen_in === 1'b1 && !$isunknown(waddr_in)) begin
      // merge under the mask
      write_time <= $time;
      write_row <= waddr_in;
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in & {63'h7fff_ffff_ffff_ffff, ~stuck_bit0});
    end else if (wen_in !== 1'b0) begin
      // spoil every row that an unknown write can reach
      for (int row = 0; row < 128; row++) begin
        mem[row] <= 'x;
      end
    end
  end

  assign rdata_out = (read_time == write_time && read_row == write_row) ? 'x : read_data;

endmodule
