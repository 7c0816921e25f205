// ----------------------------------------------------------------------------
// rfi_output_stage.sv    Flag receive, substitution and packetizer register
// ----------------------------------------------------------------------------

module rfi_output_stage (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             bypass,
  input  logic [3:0]       flag_valid,
  input  logic [3:0]       sample_flag,
  input  logic [3:0][11:0] sample,
  input  logic [3:0]       channel_flag,
  input  logic [3:0][11:0] replacement,
  input  logic             beat_sof,
  input  logic             beat_warm,
  input  logic             beat_error,
  output logic             pk_valid,
  output logic             pk_sof,
  output logic [47:0]      pk_data,
  output logic [3:0]       pk_flag,
  output logic [3:0]       counted_sample_flags,
  output logic [3:0]       counted_channel_flags,
  output logic             counted_frame_error
);

  // Receive registers
  logic             received_valid;
  logic [3:0]       received_flag;
  logic [3:0][11:0] received_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      received_valid <= 1'b0;
      received_flag  <= '0;
    end else begin
      received_valid <= flag_valid[0];
      received_flag  <= sample_flag;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (flag_valid[lane]) begin
        received_sample[lane] <= sample[lane];
      end
    end
  end

  // Substitution
  logic [3:0]       channel_rule;
  logic [3:0]       flagged;
  logic [3:0][11:0] substituted;

  assign channel_rule = beat_warm ? channel_flag : 4'd0;
  assign flagged      = received_flag | channel_rule;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      substituted[lane] = (flagged[lane] && !bypass) ? replacement[lane] : received_sample[lane];
    end
  end

  logic             substituted_valid;
  logic             substituted_sof;
  logic [3:0][11:0] substituted_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      substituted_valid     <= 1'b0;
      substituted_sof       <= 1'b0;
      counted_sample_flags  <= '0;
      counted_channel_flags <= '0;
      counted_frame_error   <= 1'b0;
    end else begin
      substituted_valid     <= received_valid;
      substituted_sof       <= beat_sof;
      counted_sample_flags  <= received_flag;
      counted_channel_flags <= channel_rule;
      counted_frame_error   <= beat_error;
    end
  end

  always_ff @(posedge clk) begin
    substituted_data <= substituted;
  end

  // Packetizer register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pk_valid <= 1'b0;
      pk_sof   <= 1'b0;
      pk_data  <= '0;
      pk_flag  <= '0;
    end else begin
      pk_valid <= substituted_valid;
      pk_sof   <= substituted_sof;
      pk_data  <= substituted_valid ? substituted_data : 48'd0;
      pk_flag  <= counted_sample_flags | counted_channel_flags;
    end
  end

endmodule
