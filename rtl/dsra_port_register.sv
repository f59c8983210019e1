// Input port register

module dsra_port_register #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             ready_next,
  input  logic             hold,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             ready,
  output logic             valid,
  output logic [WIDTH-1:0] data
);

  typedef struct packed {
    logic             ready;
    logic             valid;
    logic [WIDTH-1:0] data;
  } reg_t;

  reg_t r;
  reg_t rin;

  always_comb begin
    reg_t v;
    logic load;

    v = r;

    // take a beat on a transfer, or keep it while held
    load = in_valid & r.ready;
    v.valid = load | (r.valid & hold);

    // Load the data on ready alone, so that the late valid input does not
    // fan out to every data bit. The data is only used under valid.
    if (r.ready) begin
      v.data = in_data;
    end

    // register ready
    v.ready = ready_next;

    rin = v;
  end

  // Drop ready as soon as the reset is asserted. The reset synchronizer
  // clears asynchronously, and a transfer at the next edge would be lost.
  assign ready = r.ready & ~rst;
  assign valid = r.valid;
  assign data = r.data;

  always_ff @(posedge clk) begin
    if (rst) begin
      r <= '0;
    end else begin
      r <= rin;
    end
  end

endmodule
