// ----------------------------------------------------------------------------
// rfi_counters.sv    Flag and frame error counters
// ----------------------------------------------------------------------------

module rfi_counters (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic [3:0]       sample_flags,
  input  logic [3:0]       channel_flags,
  input  logic             frame_error,
  output logic [3:0][31:0] flagged_samples,
  output logic [31:0]      flagged_channels,
  output logic [31:0]      frame_errors
);

  // Channel flags of one beat
  logic [2:0] channel_count;

  assign channel_count = {2'b00, channel_flags[0]}
                       + {2'b00, channel_flags[1]}
                       + {2'b00, channel_flags[2]}
                       + {2'b00, channel_flags[3]};

  // Clear wins over a count on the same edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flagged_samples  <= '0;
      flagged_channels <= '0;
      frame_errors     <= '0;
    end else if (clear) begin
      flagged_samples  <= '0;
      flagged_channels <= '0;
      frame_errors     <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        flagged_samples[lane] <= flagged_samples[lane] + {31'd0, sample_flags[lane]};
      end
      flagged_channels <= flagged_channels + {29'd0, channel_count};
      frame_errors     <= frame_errors + {31'd0, frame_error};
    end
  end

endmodule
