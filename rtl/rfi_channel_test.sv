// ----------------------------------------------------------------------------
// rfi_channel_test.sv    Channel rule against the frequency median
// ----------------------------------------------------------------------------

module rfi_channel_test (
  input  logic        clk,
  input  logic [7:0]  k_channel,
  input  logic [11:0] channel_median,
  input  logic [11:0] frequency_median,
  output logic        channel_flag,
  output logic [11:0] replacement
);

  // Distance and split product
  logic [11:0] distance;
  logic [15:0] low_product;
  logic [15:0] high_product;

  assign distance = (channel_median >= frequency_median) ? channel_median - frequency_median
                                                         : frequency_median - channel_median;

  // The 8 x 12 product is split on the nibbles of k_channel, so that each
  // stage holds one 4 x 12 product or the final add.
  assign low_product  = k_channel[3:0] * frequency_median;
  assign high_product = k_channel[7:4] * frequency_median;

  // First stage
  logic [11:0] staged_distance;
  logic [15:0] staged_low;
  logic [15:0] staged_high;
  logic [11:0] staged_replacement;

  always_ff @(posedge clk) begin
    staged_distance    <= distance;
    staged_low         <= low_product;
    staged_high        <= high_product;
    staged_replacement <= frequency_median;
  end

  // Compare
  logic [19:0] scaled_distance;
  logic [19:0] threshold;

  assign scaled_distance = {4'd0, staged_distance, 4'd0};
  assign threshold       = {4'd0, staged_low} + {staged_high, 4'd0};

  // Second stage
  always_ff @(posedge clk) begin
    channel_flag <= scaled_distance > threshold;
    replacement  <= staged_replacement;
  end

endmodule
