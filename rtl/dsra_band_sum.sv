// Masked sum of sub-band sums

module dsra_band_sum
  import dsra_pkg::*;
(
  input  logic [SUBBANDS-1:0]       mask,
  input  logic [SUBBANDS-1:0][12:0] band,
  output logic [CAP_WIDTH-1:0]      total
);

  logic [SUBBANDS-1:0][CAP_WIDTH-1:0] term;

  always_comb begin
    // drop the sub-bands outside the mask
    for (int s = 0; s < SUBBANDS; s++) begin
      term[s] = mask[s] ? {3'b000, band[s]} : 16'd0;
    end

    // add as a balanced tree
    total = ((term[0] + term[1]) + (term[2] + term[3])) + ((term[4] + term[5]) + (term[6] + term[7]));
  end

endmodule
