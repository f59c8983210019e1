// Configuration registers

module dsra_config_regs
  import dsra_pkg::*;
#(
  parameter int QUEUES = 256
) (
  input  logic              clk_free,
  input  logic              clk,
  input  logic              rst,

  // access from the ring node
  input  logic              xfer_request,
  input  logic              xfer_write,
  input  logic [15:0]       xfer_address,
  input  logic [31:0]       xfer_wdata,
  output logic              xfer_ack,
  output logic              xfer_error,
  output logic [31:0]       xfer_rdata,

  // control
  output logic [15:0]       timer_period,
  output logic [3:0]        quantum_shift,

  // queue configuration in the credit engine
  output logic              qcfg_write,
  output logic [7:0]        qcfg_queue,
  output queue_cfg_t        qcfg_wdata,
  output logic              qcfg_read_request,
  input  logic              qcfg_read_ack,
  input  queue_cfg_t        qcfg_rdata,

  // capacity memory
  output logic              cap_read_request,
  output logic [6:0]        cap_read_row,
  input  logic              cap_read_ack,
  input  logic [63:0]       cap_read_data,

  // status
  input  logic              active_bank,
  input  logic              mask_bank,
  input  logic              armed,
  input  logic              engine_running,

  // events
  input  logic              count_accepted,
  input  logic              count_parity,
  input  logic              count_invalid,
  input  logic              count_unusable,
  input  logic [2:0]        count_grant,
  input  logic              count_malformed,

  // memory BIST
  input  logic              bist_running,
  input  logic              bist_finished,
  input  logic [MACROS-1:0] bist_fail_map,

  output logic              busy
);

  localparam logic [15:0] INFO_ID = 16'h0D5A;
  localparam int COUNTERS = 8;

  typedef enum logic [2:0] {
    IDLE,
    EXECUTE,
    QUEUE_READ,
    CAPACITY_READ,
    ACKNOWLEDGE
  } state_t;

  typedef struct packed {
    state_t                    state;
    logic                      seen_low;
    logic                      abandoned;
    logic                      ack;
    logic                      write;
    logic [15:0]               address;
    logic [31:0]               wdata;
    logic                      qcfg_write;
    logic                      qcfg_read_request;
    logic                      cap_read_request;
    logic [15:0]               timer;
    logic [3:0]                shift;
    logic [COUNTERS-1:0]       event_pulse;
    logic [COUNTERS-1:0][31:0] counter;
  } reg_t;

  typedef struct packed {
    logic        error;
    logic [31:0] rdata;
  } response_t;

  reg_t r;
  reg_t rin;

  response_t response;
  response_t response_in;
  logic      response_load;

  logic request_sync;

  dsra_sync2 u_request_sync (
    .clk (clk_free),
    .d   (xfer_request),
    .q   (request_sync)
  );

  always_comb begin
    reg_t       v;
    logic       finish;
    logic       queue_hit;
    logic       capacity_hit;
    logic       counter_hit;
    logic [2:0] counter_index;
    v = r;
    finish = 1'b0;
    response_in = '0;

    // decode the latched address
    queue_hit = (r.address[15:12] == 4'h1) && ({4'h0, r.address[11:0]} < 16'(QUEUES));
    capacity_hit = (r.address[15:8] == 8'h20);
    counter_hit = (r.address[15:3] == 13'h0001);
    counter_index = r.address[2:0];

    // Register the event pulses before counting, because they come from
    // every unit and the incrementers leave little of the cycle.
    v.event_pulse = {count_malformed, count_grant, count_unusable, count_invalid, count_parity, count_accepted};
    for (int index = 0; index < COUNTERS; index++) begin
      if (r.event_pulse[index]) begin
        v.counter[index] = r.counter[index] + 32'd1;
      end
    end

    // end the write pulse
    v.qcfg_write = 1'b0;

    // note a request that falls while an access runs
    if (r.state != IDLE && r.state != ACKNOWLEDGE && !request_sync) begin
      v.abandoned = 1'b1;
    end

    unique case (r.state)

      // start on a request that was seen low first
      IDLE: begin
        if (!request_sync) begin
          v.seen_low = 1'b1;
        end else if (r.seen_low) begin
          v.seen_low = 1'b0;
          v.abandoned = 1'b0;
          v.write = xfer_write;
          v.address = xfer_address;
          v.wdata = xfer_wdata;
          v.state = EXECUTE;
        end
      end

      // carry out the access
      EXECUTE: begin
        finish = 1'b1;
        if (queue_hit) begin
          if (r.write) begin
            v.qcfg_write = 1'b1;
          end else begin
            v.qcfg_read_request = 1'b1;
            v.state = QUEUE_READ;
            finish = 1'b0;
          end
        end else if (capacity_hit) begin
          if (r.write) begin
            response_in.error = 1'b1;
          end else begin
            v.cap_read_request = 1'b1;
            v.state = CAPACITY_READ;
            finish = 1'b0;
          end
        end else if (counter_hit) begin
          if (r.write) begin
            v.counter[counter_index] = r.wdata;
          end else begin
            response_in.rdata = r.counter[counter_index];
          end
        end else begin
          unique case (r.address)
            16'h0000: begin
              response_in.rdata = {INFO_ID, 16'(QUEUES)};
              response_in.error = r.write;
            end
            16'h0001: begin
              response_in.rdata = {27'd0, bist_finished, bist_running, engine_running, armed, active_bank};
              response_in.error = r.write;
            end
            16'h0002: begin
              response_in.rdata = {16'd0, r.timer};
              if (r.write) begin
                v.timer = r.wdata[15:0];
              end
            end
            16'h0003: begin
              response_in.rdata = {28'd0, r.shift};
              if (r.write) begin
                v.shift = r.wdata[3:0];
              end
            end
            16'h0004: begin
              response_in.rdata = {15'd0, bist_finished, 3'd0, bist_fail_map};
              response_in.error = r.write;
            end
            default: begin
              response_in.error = 1'b1;
            end
          endcase
        end
        if (r.write) begin
          response_in.rdata = '0;
        end
      end

      // wait for the credit engine
      QUEUE_READ: begin
        if (qcfg_read_ack) begin
          v.qcfg_read_request = 1'b0;
          response_in.rdata = {10'd0, qcfg_rdata};
          finish = 1'b1;
        end
      end

      // wait for the capacity engine
      CAPACITY_READ: begin
        if (cap_read_ack) begin
          v.cap_read_request = 1'b0;
          response_in.rdata = r.address[0] ? cap_read_data[63:32] : cap_read_data[31:0];
          finish = 1'b1;
        end
      end

      // hold the acknowledge until the request falls
      ACKNOWLEDGE: begin
        if (!request_sync) begin
          v.ack = 1'b0;
          v.seen_low = 1'b1;
          v.state = IDLE;
        end
      end

      default: begin
        v.state = IDLE;
      end

    endcase

    // Raise the acknowledge only if the requester is still waiting. After a
    // ring reset the request has fallen, and a late answer would be taken
    // for the answer to the next request.
    response_load = 1'b0;
    if (finish) begin
      if (v.abandoned) begin
        v.seen_low = 1'b1;
        v.state = IDLE;
      end else begin
        v.ack = 1'b1;
        response_load = 1'b1;
        v.state = ACKNOWLEDGE;
      end
    end

    // keep the clock while an access or its handshake moves
    unique case (r.state)
      IDLE:        busy = (request_sync == r.seen_low) || r.qcfg_write;
      ACKNOWLEDGE: busy = !request_sync || r.qcfg_write;
      default:     busy = 1'b1;
    endcase
    busy = busy || (|r.event_pulse);

    rin = v;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      r <= '0;
    end else begin
      r <= rin;
    end
  end

  // The response is not reset, so that a core reset cannot change it while
  // the ring node samples it. It loads only as the acknowledge rises.
  always_ff @(posedge clk) begin
    if (response_load) begin
      response <= response_in;
    end
  end

  assign xfer_ack = r.ack;
  assign xfer_error = response.error;
  assign xfer_rdata = response.rdata;
  assign timer_period = r.timer;
  assign quantum_shift = r.shift;
  assign qcfg_write = r.qcfg_write;
  assign qcfg_queue = r.address[7:0];
  assign qcfg_wdata = queue_cfg_t'(r.wdata[QCFG_WIDTH-1:0]);
  assign qcfg_read_request = r.qcfg_read_request;
  assign cap_read_request = r.cap_read_request;
  assign cap_read_row = r.address[7:1];

  // steering and masks swap banks at the same edge
  assert property (@(posedge clk_free) disable iff (rst) active_bank == mask_bank);

endmodule
