// Allowance sweep

module dsra_sweep
  import dsra_pkg::*;
#(
  parameter int QUEUES = 256
) (
  input  logic                                             clk,
  input  logic                                             rst,
  input  logic                                             start,
  input  logic                                             abort,
  output logic                                             reading,
  output logic [7:0]                                       read_queue,
  input  queue_cfg_t                                       read_data,
  output logic [4:0]                                       capacity_group,
  input  logic [PROFILES-1:0][CHANNELS-1:0][CAP_WIDTH-1:0] capacity,
  input  logic [3:0]                                       quantum_shift,
  output logic                                             write,
  output logic [6:0]                                       write_row,
  output logic [63:0]                                      write_data,
  output logic                                             done,
  output logic                                             busy
);

  // Queues go through in pairs, so an odd count gets one spare slot.
  localparam int SLOTS = QUEUES + QUEUES % 2;

  // Issue queue 0 ten edges after the start pulse. With the read, capacity,
  // total, partial product and product stages, queue q is then written at
  // 16 + (q | 1) edges after the pulse.
  localparam logic [3:0] START_DELAY = 4'd9;

  localparam int TOTAL_BITS = CAP_WIDTH + 2;
  localparam int PARTIAL_BITS = TOTAL_BITS + 4;
  localparam int PRODUCT_BITS = TOTAL_BITS + 8;

  typedef struct packed {
    logic       valid;
    logic       odd;
    logic       last;
    queue_cfg_t entry;
  } read_stage_t;

  typedef struct packed {
    logic       valid;
    logic       odd;
    logic       last;
    logic [2:0] chan_en;
    logic [5:0] profile;
    logic [7:0] weight;
  } capacity_stage_t;

  typedef struct packed {
    logic                  valid;
    logic                  odd;
    logic                  last;
    logic [TOTAL_BITS-1:0] total;
    logic [7:0]            weight;
  } total_stage_t;

  typedef struct packed {
    logic                    valid;
    logic                    odd;
    logic                    last;
    logic [PARTIAL_BITS-1:0] low;
    logic [PARTIAL_BITS-1:0] high;
  } partial_stage_t;

  typedef struct packed {
    logic                    valid;
    logic                    odd;
    logic                    last;
    logic [PRODUCT_BITS-1:0] product;
  } product_stage_t;

  typedef struct packed {
    logic                    waiting;
    logic [3:0]              delay;
    logic                    issuing;
    logic [7:0]              queue;
    read_stage_t             read;
    capacity_stage_t         lookup;
    total_stage_t            sum;
    partial_stage_t          partial;
    product_stage_t          scale;
    logic [PRODUCT_BITS-1:0] even;
    logic [6:0]              row;
  } registers_t;

  localparam registers_t RESET = '0;

  registers_t r;
  registers_t rin;

  always_comb begin
    registers_t              v;
    logic [TOTAL_BITS-1:0]   total;
    logic [PRODUCT_BITS-1:0] allowance;

    v = r;

    // count down to the first queue
    if (r.waiting) begin
      v.delay = r.delay - 1'b1;
      if (r.delay == '0) begin
        v.waiting = 1'b0;
        v.issuing = 1'b1;
        v.queue = '0;
      end
    end

    // step through the queues
    if (r.issuing) begin
      v.queue = r.queue + 1'b1;
      if (r.queue == 8'(SLOTS - 1)) begin
        v.issuing = 1'b0;
      end
    end

    // register the queue configuration
    v.read.valid = r.issuing;
    if (r.issuing) begin
      v.read.odd = r.queue[0];
      v.read.last = r.queue == 8'(SLOTS - 1);
      v.read.entry = read_data;
    end

    // look up the group capacities
    v.lookup.valid = r.read.valid;
    if (r.read.valid) begin
      v.lookup.odd = r.read.odd;
      v.lookup.last = r.read.last;
      v.lookup.chan_en = r.read.entry.chan_en;
      v.lookup.profile = r.read.entry.profile;
      v.lookup.weight = r.read.entry.weight;
    end

    // add the enabled channels
    total = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (r.lookup.chan_en[c]) begin
        total = total + TOTAL_BITS'(capacity[r.lookup.profile[2*c +: 2]][c]);
      end
    end
    v.sum.valid = r.lookup.valid;
    if (r.lookup.valid) begin
      v.sum.odd = r.lookup.odd;
      v.sum.last = r.lookup.last;
      v.sum.total = total;
      v.sum.weight = r.lookup.weight;
    end

    // Split the weight into nibbles, because the whole product does not fit
    // in one cycle beside its adder.
    v.partial.valid = r.sum.valid;
    if (r.sum.valid) begin
      v.partial.odd = r.sum.odd;
      v.partial.last = r.sum.last;
      v.partial.low = PARTIAL_BITS'(r.sum.total) * PARTIAL_BITS'(r.sum.weight[3:0]);
      v.partial.high = PARTIAL_BITS'(r.sum.total) * PARTIAL_BITS'(r.sum.weight[7:4]);
    end

    // add the partial products
    v.scale.valid = r.partial.valid;
    if (r.partial.valid) begin
      v.scale.odd = r.partial.odd;
      v.scale.last = r.partial.last;
      v.scale.product = PRODUCT_BITS'(r.partial.low) + (PRODUCT_BITS'(r.partial.high) << 4);
    end

    // shift, hold the even queue and write the pair
    allowance = r.scale.product >> quantum_shift;
    if (r.scale.valid && !r.scale.odd) begin
      v.even = allowance;
    end
    write = r.scale.valid & r.scale.odd & ~abort;
    write_row = r.row;
    write_data = {(32 - PRODUCT_BITS)'(0), allowance, (32 - PRODUCT_BITS)'(0), r.even};
    done = write & r.scale.last;
    if (write) begin
      v.row = r.row + 1'b1;
    end

    // drop the sweep in flight on an abort or a new start
    if (abort || start) begin
      v.waiting = 1'b0;
      v.issuing = 1'b0;
      v.read.valid = 1'b0;
      v.lookup.valid = 1'b0;
      v.sum.valid = 1'b0;
      v.partial.valid = 1'b0;
      v.scale.valid = 1'b0;
      v.row = '0;
    end
    // A command that meets a timer sweep's start pulse abandons it too
    if (start && !abort) begin
      v.waiting = 1'b1;
      v.delay = START_DELAY;
    end

    rin = v;
  end

  assign reading = r.issuing;
  assign read_queue = r.queue;
  assign capacity_group = r.read.entry.group;
  assign busy = r.waiting | r.issuing | r.read.valid | r.lookup.valid | r.sum.valid | r.partial.valid
              | r.scale.valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      r <= RESET;
    end else begin
      r <= rin;
    end
  end

endmodule
