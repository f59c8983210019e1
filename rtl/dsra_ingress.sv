// Descriptor ingress

module dsra_ingress (
  input  logic         clk_free,
  input  logic         clk,
  input  logic         rst,
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc_data,
  input  logic         ready_next,
  output logic         out_valid,
  output logic [9:0]   out_flow,
  output logic [13:0]  out_length,
  output logic         out_parity_error,
  output logic         accepted,
  output logic         busy
);

  // Keep the port register on the free clock, because the root gate is
  // still closed at the edge that takes a descriptor after an idle spell.
  logic         port_valid;
  logic [127:0] port_data;

  dsra_port_register #(
    .WIDTH (128)
  ) u_port (
    .clk        (clk_free),
    .rst        (rst),
    .ready_next (ready_next),
    .hold       (1'b0),
    .in_valid   (desc_valid),
    .in_data    (desc_data),
    .ready      (desc_ready),
    .valid      (port_valid),
    .data       (port_data)
  );

  typedef struct packed {
    logic        valid;
    logic [9:0]  flow;
    logic [13:0] length;
    logic        parity_error;
  } reg_t;

  reg_t r;
  reg_t rin;

  always_comb begin
    reg_t v;

    v = r;

    // check parity and split the fields
    v.valid = port_valid;
    if (port_valid) begin
      v.flow = port_data[9:0];
      v.length = port_data[23:10];
      v.parity_error = ^port_data;
    end

    rin = v;
  end

  assign out_valid = r.valid;
  assign out_flow = r.flow;
  assign out_length = r.length;
  assign out_parity_error = r.parity_error;
  assign accepted = r.valid;
  assign busy = port_valid | r.valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      r <= '0;
    end else begin
      r <= rin;
    end
  end

endmodule
