// Configuration ring node

module dsra_ring_node (
  input  logic        clk,
  input  logic        rst,
  input  logic        core_rst,

  // ring input
  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic        ring_in_first,
  input  logic [31:0] ring_in_data,

  // ring output
  output logic        ring_out_valid,
  input  logic        ring_out_ready,
  output logic        ring_out_first,
  output logic [31:0] ring_out_data,

  // access into the core domain
  output logic        xfer_request,
  output logic        xfer_write,
  output logic [15:0] xfer_address,
  output logic [31:0] xfer_wdata,
  input  logic        xfer_ack,
  input  logic        xfer_error,
  input  logic [31:0] xfer_rdata
);

  typedef enum logic [2:0] {
    HEADER,
    DATA,
    ACCESS,
    SEND_HEADER,
    SEND_DATA
  } state_t;

  typedef struct packed {
    state_t      state;
    logic [31:0] header;
    logic [31:0] data;
    logic        in_ready;
    logic        request;
    logic        out_valid;
    logic        out_first;
    logic [31:0] out_data;
  } reg_t;

  localparam reg_t REG_RESET = '{
    state: HEADER,
    default: '0
  };

  reg_t r;
  reg_t rin;

  logic ack_sync;
  logic core_rst_sync;

  dsra_sync2 #(
    .WIDTH (2)
  ) u_core_sync (
    .clk (clk),
    .d   ({xfer_ack, core_rst}),
    .q   ({ack_sync, core_rst_sync})
  );

  always_comb begin
    reg_t v;
    logic [7:0] hop;
    logic       write;
    logic       response;
    logic       local_request;
    v = r;

    hop = r.header[7:0];
    write = r.header[8];
    response = r.header[9];
    local_request = !response && (hop == 8'd0);

    // release the output stage after a data beat
    if (r.out_valid && ring_out_ready && !r.out_first) begin
      v.out_valid = 1'b0;
    end

    unique case (r.state)

      // wait for a first beat, dropping any other
      HEADER: begin
        if (ring_in_valid && r.in_ready && ring_in_first) begin
          v.header = ring_in_data;
          v.state = DATA;
        end
      end

      // take the data beat, or restart on a new first beat
      DATA: begin
        if (ring_in_valid && r.in_ready) begin
          if (ring_in_first) begin
            v.header = ring_in_data;
          end else begin
            v.data = ring_in_data;
            v.state = ACCESS;
          end
        end
      end

      // carry out a local request, or pass the frame on
      ACCESS: begin
        if (!local_request) begin
          if (!response) begin
            v.header[7:0] = hop - 8'd1;
          end
          v.state = SEND_HEADER;
        end else if (core_rst_sync) begin
          v.request = 1'b0;
          v.header[10:9] = 2'b11;
          v.data = '0;
          v.state = SEND_HEADER;
        end else if (!r.request) begin
          v.request = !ack_sync;
        end else if (ack_sync) begin
          v.request = 1'b0;
          v.header[9] = 1'b1;
          v.header[10] = xfer_error;
          if (!write) begin
            v.data = xfer_rdata;
          end
          v.state = SEND_HEADER;
        end
      end

      // send the header once the output stage is free
      SEND_HEADER: begin
        if (!v.out_valid) begin
          v.out_valid = 1'b1;
          v.out_first = 1'b1;
          v.out_data = r.header;
          v.state = SEND_DATA;
        end
      end

      // move the data beat behind the header and free the frame buffer
      SEND_DATA: begin
        if (ring_out_ready) begin
          v.out_first = 1'b0;
          v.out_data = r.data;
          v.state = HEADER;
        end
      end

      default: begin
        v.state = HEADER;
      end

    endcase

    // take beats only while a frame is being received
    v.in_ready = (v.state == HEADER) || (v.state == DATA);

    rin = v;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      r <= REG_RESET;
    end else begin
      r <= rin;
    end
  end

  assign ring_in_ready = r.in_ready;
  assign ring_out_valid = r.out_valid;
  assign ring_out_first = r.out_first;
  assign ring_out_data = r.out_data;
  assign xfer_request = r.request;
  assign xfer_write = r.header[8];
  assign xfer_address = r.header[31:16];
  assign xfer_wdata = r.data;

endmodule
