// Descriptor crossbar
module crossbar
  import jv_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [31:0] desc_out_valid,
  input  logic [4*512-1:0] desc_out_data,
  output logic [31:0] desc_out_ready,
  output logic [31:0] desc_in_valid,
  output logic [4*512-1:0] desc_in_data,
  input  logic [63:0] credit_return
);

  // One lane per source link, destination quadrant and lane bit. Lane l of a
  // channel carries local vaults l and l+2, so it owns those two queue credits.
  for (genvar s = 0; s < 4; s++) begin : g_source
    for (genvar q = 0; q < 4; q++) begin : g_quadrant
      for (genvar l = 0; l < 2; l++) begin : g_lane
        localparam int OUT = 8 * s + 2 * q + l;
        localparam int IN = 8 * q + 2 * s + l;

        logic relay_valid;
        logic [DESC_W-1:0] relay_data;
        logic relay_ready;

        // A lane that crosses the band is too long for the half cycle left on either side of
        // its lane register, so a relay placed at the source quadrant takes desc_out first.
        lane_relay #(
          .PASS_THROUGH((s < 2) == (q < 2))
        ) u_relay (
          .clk (clk),
          .rst_n (rst_n),
          .push_valid (desc_out_valid[OUT]),
          .push_data (desc_out_data[DESC_W*OUT +: DESC_W]),
          .push_ready (desc_out_ready[OUT]),
          .send_valid (relay_valid),
          .send_data (relay_data),
          .send_ready (relay_ready)
        );

        crossbar_lane u_lane (
          .clk (clk),
          .rst_n (rst_n),
          .push_valid (relay_valid),
          .push_data (relay_data),
          .push_ready (relay_ready),
          .send_valid (desc_in_valid[IN]),
          .send_data (desc_in_data[DESC_W*IN +: DESC_W]),
          .credit_return ({credit_return[16*q + 4*s + l + 2], credit_return[16*q + 4*s + l]})
        );
      end
    end
  end

endmodule
