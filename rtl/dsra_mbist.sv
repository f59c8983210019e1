// Memory BIST controller

module dsra_mbist
  import dsra_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              bist_mode,
  input  logic              bist_start,
  output bist_req_t         bist_req,
  input  logic [MACROS-1:0] bist_mismatch,
  output logic              running,
  output logic              done,
  output logic              fail,
  output logic              finished,
  output logic [MACROS-1:0] fail_map
);

  // March C- elements, each over all 256 rows:
  // up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // cycles from the last request to its mismatch
  localparam logic [1:0] DRAIN_CYCLES = 2'd2;

  typedef struct packed {
    logic              start_seen;
    logic              marching;
    logic              draining;
    logic [1:0]        drain_count;
    logic [2:0]        element;
    logic              step;
    logic [7:0]        addr;
    bist_req_t         req;
    logic              finished;
    logic              fail;
    logic [MACROS-1:0] fail_map;
  } reg_t;

  // The start history resets to 1, so that a bist_start held high through
  // the reset does not start a test. A start needs a fresh rising edge.
  localparam reg_t REG_RESET = '{
    start_seen: 1'b1,
    default: '0
  };

  reg_t r;
  reg_t rin;

  logic start_sync;

  dsra_sync2 u_start_sync (
    .clk (clk),
    .d   (bist_start),
    .q   (start_sync)
  );

  always_comb begin
    reg_t v;
    logic two_steps;
    logic down;
    logic last_row;
    v = r;

    // detect the start edge
    v.start_seen = start_sync;

    // step through the march
    two_steps = (r.element != 3'd0) && (r.element != LAST_ELEMENT);
    down = (r.element == 3'd3) || (r.element == 3'd4);
    last_row = down ? (r.addr == 8'd0) : (r.addr == 8'hff);
    if (r.marching) begin
      if (two_steps && !r.step) begin
        v.step = 1'b1;
      end else begin
        v.step = 1'b0;
        if (!last_row) begin
          v.addr = down ? r.addr - 8'd1 : r.addr + 8'd1;
        end else if (r.element == LAST_ELEMENT) begin
          v.marching = 1'b0;
          v.draining = 1'b1;
          v.drain_count = DRAIN_CYCLES;
        end else begin
          v.element = r.element + 3'd1;
          v.addr = ((v.element == 3'd3) || (v.element == 3'd4)) ? 8'hff : 8'h00;
        end
      end
    end

    // wait for the last compares
    if (r.draining) begin
      v.drain_count = r.drain_count - 2'd1;
      if (r.drain_count == 2'd1) begin
        v.draining = 1'b0;
        v.finished = 1'b1;
        v.fail = |r.fail_map;
      end
    end

    // collect the mismatches
    v.fail_map = r.fail_map | bist_mismatch;

    // start a new test
    if (start_sync && !r.start_seen && bist_mode) begin
      v.marching = 1'b1;
      v.draining = 1'b0;
      v.element = 3'd0;
      v.step = 1'b0;
      v.addr = 8'd0;
      v.finished = 1'b0;
      v.fail = 1'b0;
      v.fail_map = '0;
    end

    // abandon the test when the mode is left
    if (!bist_mode) begin
      v.marching = 1'b0;
      v.draining = 1'b0;
    end

    // present the next request
    v.req.active = v.marching;
    v.req.addr = v.addr;
    v.req.read = v.marching && (v.element != 3'd0) && !v.step;
    v.req.write = v.marching && ((v.element == 3'd0) || v.step);
    v.req.check = v.req.read;
    if (v.req.read) begin
      v.req.data = (v.element == 3'd2) || (v.element == 3'd4);
    end else begin
      v.req.data = (v.element == 3'd1) || (v.element == 3'd3);
    end

    rin = v;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      r <= REG_RESET;
    end else begin
      r <= rin;
    end
  end

  assign bist_req = r.req;
  assign running = r.marching | r.draining;
  assign done = r.finished;
  assign finished = r.finished;
  assign fail = r.fail;
  assign fail_map = r.fail_map;

endmodule
