// Grant output queue

module dsra_grant_queue #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        push,
  input  logic [31:0] push_data,
  input  logic        ready,
  output logic        valid,
  output logic [31:0] data,
  output logic [3:0]  count,
  output logic        busy
);

  localparam int SLOTS = DEPTH - 1;
  localparam int INDEX_BITS = $clog2(SLOTS);

  typedef struct packed {
    logic                        valid;
    logic [31:0]                 data;
    logic [SLOTS-1:0][31:0]      slot;
    logic [INDEX_BITS-1:0]       head;
    logic [INDEX_BITS-1:0]       tail;
    logic [INDEX_BITS:0]         stored;
  } registers_t;

  localparam registers_t RESET = '0;

  registers_t r;
  registers_t rin;

  always_comb begin
    registers_t  v;
    logic        bypass;
    logic        next_valid;
    logic [31:0] next_data;

    v = r;

    // pick what the stage takes next, before ready is known
    bypass = r.stored == '0;
    next_data = push_data;
    for (int index = 0; index < SLOTS; index++) begin
      if (!bypass && r.head == INDEX_BITS'(index)) begin
        next_data = r.slot[index];
      end
    end
    next_valid = push | ~bypass;

    // load the stage when it is empty or being taken
    if (~r.valid | ready) begin
      v.valid = next_valid;
      v.data = next_data;
      if (~bypass) begin
        v.head = r.head == INDEX_BITS'(SLOTS - 1) ? '0 : r.head + 1'b1;
        v.stored = v.stored - 1'b1;
      end
    end

    // The free slot at the tail takes every push, so that its enable does
    // not wait for ready. Only the tail and the fill count depend on it.
    if (push) begin
      v.slot[r.tail] = push_data;
    end
    if (push && !((~r.valid | ready) && bypass)) begin
      v.tail = r.tail == INDEX_BITS'(SLOTS - 1) ? '0 : r.tail + 1'b1;
      v.stored = v.stored + 1'b1;
    end

    rin = v;
  end

  assign valid = r.valid;
  assign data = r.data;
  assign count = 4'(r.stored) + 4'(r.valid);

  // The stage is refilled whenever a slot holds a grant, so its valid bit
  // alone tells that the queue is not empty.
  assign busy = r.valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      r <= RESET;
    end else begin
      r <= rin;
    end
  end

endmodule
