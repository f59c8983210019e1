// Capacity run control and re-credit timer

module dsra_run_control (
  input  logic        clk,
  input  logic        rst,
  input  logic        recalc_start,
  input  logic        sweep_done,
  input  logic [15:0] timer_period,
  input  logic        writing_back,
  output logic        read,
  output logic [7:0]  read_row,
  output logic        capture,
  output logic        partial_load,
  output logic        sum_load,
  output logic        accumulate,
  output logic [7:0]  sum_row,
  output logic        half_ready,
  output logic        half,
  output logic        results,
  output logic        sweeping,
  output logic        sweep_start,
  output logic        sweep_abort,
  output logic        command_busy,
  output logic        bitload_busy,
  output logic        running,
  output logic        busy
);

  // Steps count cycles from the edge that takes recalc_start (A + 2). Row k
  // is read in step k and reaches its sub-band sum at the end of step k + 4,
  // so the last row is in from step 260 and the flags change at the end of
  // step 261, which is edge A + 264.
  localparam logic [8:0] FIRST_HALF_STEP = 9'd132;
  localparam logic [8:0] SECOND_HALF_STEP = 9'd260;
  localparam logic [8:0] SWEEP_STEP = 9'd260;
  localparam logic [8:0] RESULT_STEP = 9'd261;
  localparam logic [7:0] SUM_DELAY = 8'd4;

  typedef struct packed {
    logic        recalc;
    logic        command;
    logic        sweeping;
    logic        sweep_start;
    logic [8:0]  step;
    logic        fetched;
    logic        loaded;
    logic        added;
    logic        summed;
    logic [15:0] period;
    logic [15:0] count;
  } registers_t;

  localparam registers_t RESET = '0;

  registers_t r;
  registers_t rin;

  logic idle;

  always_comb begin
    registers_t v;

    v = r;
    idle = ~(r.recalc | r.sweeping | writing_back);

    // issue the reads of rows 0 to 255
    read = r.recalc & ~r.step[8];
    read_row = r.step[7:0];

    // follow each row through the lane pipeline
    v.fetched = read;
    v.loaded = r.fetched;
    v.added = r.loaded;
    v.summed = r.added;
    capture = r.fetched;
    partial_load = r.loaded;
    sum_load = r.added;
    accumulate = r.summed;
    sum_row = r.step[7:0] - SUM_DELAY;

    // announce each finished half to the write-back
    half_ready = r.recalc & ((r.step == FIRST_HALF_STEP) | (r.step == SECOND_HALF_STEP));
    half = r.step[8];

    // step through the recalculation
    results = r.recalc & (r.step == RESULT_STEP);
    v.sweep_start = 1'b0;
    if (r.recalc) begin
      v.step = r.step + 1'b1;
      if (r.step == SWEEP_STEP) begin
        v.sweep_start = 1'b1;
        v.sweeping = 1'b1;
      end
      if (results) begin
        v.recalc = 1'b0;
      end
    end

    // end the sweep
    if (r.sweeping && sweep_done) begin
      v.sweeping = 1'b0;
      v.command = 1'b0;
    end

    // count idle cycles and start a timer sweep
    if (timer_period != r.period) begin
      v.period = timer_period;
      v.count = '0;
    end else if (r.period != '0 && idle) begin
      v.count = r.count + 1'b1;
      if (v.count == r.period) begin
        v.count = '0;
        v.sweep_start = 1'b1;
        v.sweeping = 1'b1;
      end
    end

    // start a command run, abandoning any sweep or a timer start
    sweep_abort = recalc_start & r.sweeping;
    if (recalc_start) begin
      v.recalc = 1'b1;
      v.command = 1'b1;
      v.step = '0;
      v.sweeping = 1'b0;
      v.sweep_start = 1'b0;
      v.fetched = 1'b0;
      v.loaded = 1'b0;
      v.added = 1'b0;
      v.summed = 1'b0;
    end

    rin = v;
  end

  // A command holds the update port from the cycle of recalc_start, before
  // its run shows in the registers.
  assign command_busy = r.command | recalc_start;
  assign bitload_busy = r.recalc;
  assign sweeping = r.sweeping;
  assign sweep_start = r.sweep_start;
  assign running = ~idle;
  assign busy = ~idle | (timer_period != '0) | (timer_period != r.period);

  always_ff @(posedge clk) begin
    if (rst) begin
      r <= RESET;
    end else begin
      r <= rin;
    end
  end

endmodule
