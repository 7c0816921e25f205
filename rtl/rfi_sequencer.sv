// ----------------------------------------------------------------------------
// rfi_sequencer.sv    Input register, synchronization and frame position
// ----------------------------------------------------------------------------

module rfi_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        config_loaded,
  input  logic        bf_valid,
  input  logic        bf_sof,
  input  logic [47:0] bf_data,
  output logic        lane_valid,
  output logic [47:0] lane_data,
  output logic [8:0]  lane_group,
  output logic        lane_first,
  output logic        lane_seed,
  output logic        lane_warm,
  output logic        beat_sof,
  output logic        beat_warm,
  output logic        beat_error,
  output logic [2:0]  block_beat,
  output logic        first_group,
  output logic        last_group,
  output logic        synced,
  output logic        warm
);

  // Input register
  logic        input_valid;
  logic        input_sof;
  logic [47:0] input_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_sof   <= 1'b0;
    end else begin
      input_valid <= bf_valid;
      input_sof   <= bf_sof;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= bf_data;
  end

  // Expected position
  logic [2:0] next_beat;
  logic [8:0] next_group;
  logic       seed;
  logic       expect_sof;
  logic       frame_end;

  assign expect_sof = (next_beat == 3'd0) && (next_group == 9'd0);
  assign frame_end  = (next_beat == 3'd7) && (next_group == 9'd511);

  // Acceptance and frame errors
  logic accept;
  logic restart;
  logic unexpected_sof;
  logic missing_sof;

  assign accept         = input_valid && enable && (synced || (input_sof && config_loaded));
  assign restart        = accept && input_sof && !(synced && expect_sof);
  assign unexpected_sof = accept && synced && input_sof && !expect_sof;
  assign missing_sof    = accept && synced && !input_sof && expect_sof;

  // Beat to the lanes
  assign lane_valid = accept;
  assign lane_data  = input_data;
  assign lane_group = restart ? 9'd0 : next_group;
  assign lane_first = restart || (next_beat == 3'd0);
  assign lane_seed  = restart || seed;
  assign lane_warm  = !restart && warm;

  // Synchronization and warm-up
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      synced     <= 1'b0;
      seed       <= 1'b0;
      warm       <= 1'b0;
      next_beat  <= 3'd0;
      next_group <= 9'd0;
    end else if (!enable) begin
      synced <= 1'b0;
      warm   <= 1'b0;
    end else if (accept) begin
      synced <= 1'b1;
      if (restart) begin
        seed       <= 1'b1;
        warm       <= 1'b0;
        next_beat  <= 3'd1;
        next_group <= 9'd0;
      end else begin
        next_beat <= next_beat + 3'd1;
        if (next_beat == 3'd7) begin
          next_group <= next_group + 9'd1;
        end
        if (frame_end) begin
          seed <= 1'b0;
          warm <= !seed;
        end
      end
    end
  end

  // Beat descriptor, aligned with the lane input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_sof    <= 1'b0;
      beat_warm   <= 1'b0;
      beat_error  <= 1'b0;
      block_beat  <= 3'd0;
      first_group <= 1'b0;
      last_group  <= 1'b0;
    end else begin
      beat_sof    <= accept && input_sof;
      beat_warm   <= accept && lane_warm;
      beat_error  <= unexpected_sof || missing_sof;
      block_beat  <= restart ? 3'd0 : next_beat;
      first_group <= lane_group == 9'd0;
      last_group  <= lane_group == 9'd511;
    end
  end

endmodule
