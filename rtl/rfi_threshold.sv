// ----------------------------------------------------------------------------
// rfi_threshold.sv    Sample rule against k times the MAD
// ----------------------------------------------------------------------------

module rfi_threshold
  import rfi_lane_pkg::*;
(
  input  logic                   clk,
  input  logic [VALUE_WIDTH-1:0] sample,
  input  logic [VALUE_WIDTH-1:0] median,
  input  logic [VALUE_WIDTH-1:0] mad,
  input  logic [K_WIDTH-1:0]     sample_k,
  output logic                   exceeded
);

  localparam int PRODUCT_WIDTH = K_WIDTH + VALUE_WIDTH;

  logic [3:0][VALUE_WIDTH-1:0] deviation_q;
  logic [PRODUCT_WIDTH-1:0]    product_q;
  logic [PRODUCT_WIDTH-1:0]    scaled_deviation;

  // Sample deviation (cycle 4)
  always_ff @(posedge clk) begin
    if (sample > median) begin
      deviation_q[0] <= sample - median;
    end else begin
      deviation_q[0] <= median - sample;
    end
  end

  // Wait for the MAD (cycles 5 and 6)
  always_ff @(posedge clk) begin
    deviation_q[1] <= deviation_q[0];
    deviation_q[2] <= deviation_q[1];
  end

  // Threshold product (cycle 7)
  always_ff @(posedge clk) begin
    deviation_q[3] <= deviation_q[2];
    product_q      <= sample_k * mad;
  end

  // Compare at the 4.4 scale of k_sample
  assign scaled_deviation = PRODUCT_WIDTH'({deviation_q[3], 4'b0000});
  assign exceeded         = scaled_deviation > product_q;

endmodule
