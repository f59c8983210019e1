// Per-queue configuration

module dsra_queue_config
  import dsra_pkg::*;
#(
  parameter int QUEUES = 256
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       write,
  input  logic [7:0] write_queue,
  input  queue_cfg_t write_data,
  input  logic [7:0] read_queue,
  output queue_cfg_t read_data
);

  typedef struct packed {
    queue_cfg_t [QUEUES-1:0] queue;
  } registers_t;

  localparam registers_t RESET = '0;

  registers_t r;
  registers_t rin;

  always_comb begin
    registers_t v;

    v = r;

    // load the addressed queue
    for (int q = 0; q < QUEUES; q++) begin
      if (write && write_queue == 8'(q)) begin
        v.queue[q] = write_data;
      end
    end

    // select the read queue
    read_data = '0;
    if (32'(read_queue) < QUEUES) begin
      read_data = r.queue[read_queue];
    end

    rin = v;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      r <= RESET;
    end else begin
      r <= rin;
    end
  end

endmodule
