// Handshake outputs under reset

module reset_outputs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  // ring node inputs
  input  logic        ring_in_valid,
  input  logic        ring_in_first,
  input  logic [31:0] ring_in_data,
  input  logic        ring_out_ready,
  input  logic        core_rst,
  input  logic        xfer_ack,
  input  logic        xfer_error,
  input  logic [31:0] xfer_rdata,

  // grant queue inputs
  input  logic        push,
  input  logic [31:0] push_data,
  input  logic        gnt_ready
);

  logic        ring_rst;
  logic        core_reset;
  logic        ring_in_ready;
  logic        ring_out_valid;
  logic        ring_out_first;
  logic [31:0] ring_out_data;
  logic        xfer_request;
  logic        xfer_write;
  logic [15:0] xfer_address;
  logic [31:0] xfer_wdata;
  logic        gnt_valid;
  logic [31:0] gnt_data;
  logic [3:0]  count;
  logic        busy;

  // ring domain
  dsra_reset_sync u_ring_reset_sync (
    .clk     (ring_clk),
    .rst_n   (ring_rst_n),
    .rst_out (ring_rst)
  );

  dsra_ring_node u_ring_node (
    .clk            (ring_clk),
    .rst            (ring_rst),
    .core_rst       (core_rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data),
    .xfer_request   (xfer_request),
    .xfer_write     (xfer_write),
    .xfer_address   (xfer_address),
    .xfer_wdata     (xfer_wdata),
    .xfer_ack       (xfer_ack),
    .xfer_error     (xfer_error),
    .xfer_rdata     (xfer_rdata)
  );

  // core domain, one grant channel
  dsra_reset_sync u_core_reset_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .rst_out (core_reset)
  );

  dsra_grant_queue u_grant_queue (
    .clk       (clk),
    .rst       (core_reset),
    .push      (push),
    .push_data (push_data),
    .ready     (gnt_ready),
    .valid     (gnt_valid),
    .data      (gnt_data),
    .count     (count),
    .busy      (busy)
  );

  // Nothing is offered or requested while a reset pin is low or its
  // synchronizer still holds the domain in reset
  always_comb begin
    if (!ring_rst_n || ring_rst) begin
      ring_request_quiet: assert (!xfer_request);
      ring_in_ready_quiet: assert (!ring_in_ready);
      ring_out_valid_quiet: assert (!ring_out_valid);
      ring_out_first_quiet: assert (!ring_out_first);
    end
    if (!rst_n || core_reset) begin
      grant_valid_quiet: assert (!gnt_valid);
    end
  end

endmodule
