// ----------------------------------------------------------------------------
// rfi_flagger.sv    Median/MAD RFI flagger, top level
// ----------------------------------------------------------------------------

module rfi_flagger (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        bf_valid,
  input  logic        bf_sof,
  input  logic [47:0] bf_data,
  output logic        pk_valid,
  output logic        pk_sof,
  output logic [47:0] pk_data,
  output logic [3:0]  pk_flag,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Must equal the default of rfi_lane, which is placed without override
  localparam int WINDOW_LENGTH = 16;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic main_rst_n;
  logic port_rst_n;
  logic main_released;
  logic main_reset;

  reset_sync u_main_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .rst_sync_n (main_rst_n)
  );

  reset_sync u_port_reset_sync (
    .clk        (reg_clk),
    .rst_n      (reg_rst_n),
    .scan_en    (scan_en),
    .rst_sync_n (port_rst_n)
  );

  // STATUS.main_reset rises with rst_n itself, at the instant the clock domain
  // is reset, so that a snapshot cut short by that reset is never read.
  reset_sync u_main_status_sync (
    .clk        (reg_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .rst_sync_n (main_released)
  );

  assign main_reset = !main_released;

  // ==========================================================================
  // Configuration transfer
  // ==========================================================================

  logic             transfer_request;
  logic             transfer_acknowledge;
  logic             transfer_enable;
  logic             transfer_bypass;
  logic [7:0]       transfer_k_sample;
  logic [7:0]       transfer_k_channel;
  logic             transfer_clear;
  logic [5:0][31:0] snapshot_counters;
  logic             snapshot_synced;
  logic             snapshot_warm;

  logic             config_loaded;
  logic             enable;
  logic             bypass;
  logic [7:0]       k_sample;
  logic [7:0]       k_channel;
  logic             counter_clear;
  logic [5:0][31:0] counters;
  logic             synced;
  logic             warm;

  rfi_register_file #(
    .WINDOW_LENGTH (WINDOW_LENGTH)
  ) u_register_file (
    .reg_clk              (reg_clk),
    .reg_rst_n            (port_rst_n),
    .main_reset           (main_reset),
    .reg_req              (reg_req),
    .reg_write            (reg_write),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_ack              (reg_ack),
    .reg_rdata            (reg_rdata),
    .transfer_request     (transfer_request),
    .transfer_enable      (transfer_enable),
    .transfer_bypass      (transfer_bypass),
    .transfer_k_sample    (transfer_k_sample),
    .transfer_k_channel   (transfer_k_channel),
    .transfer_clear       (transfer_clear),
    .transfer_acknowledge (transfer_acknowledge),
    .snapshot_counters    (snapshot_counters),
    .snapshot_synced      (snapshot_synced),
    .snapshot_warm        (snapshot_warm)
  );

  rfi_config_sync u_config_sync (
    .clk                  (clk),
    .rst_n                (main_rst_n),
    .transfer_request     (transfer_request),
    .transfer_enable      (transfer_enable),
    .transfer_bypass      (transfer_bypass),
    .transfer_k_sample    (transfer_k_sample),
    .transfer_k_channel   (transfer_k_channel),
    .transfer_clear       (transfer_clear),
    .counters             (counters),
    .synced               (synced),
    .warm                 (warm),
    .transfer_acknowledge (transfer_acknowledge),
    .config_loaded        (config_loaded),
    .enable               (enable),
    .bypass               (bypass),
    .k_sample             (k_sample),
    .k_channel            (k_channel),
    .counter_clear        (counter_clear),
    .snapshot_counters    (snapshot_counters),
    .snapshot_synced      (snapshot_synced),
    .snapshot_warm        (snapshot_warm)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic        lane_valid;
  logic [47:0] lane_data;
  logic [8:0]  lane_group;
  logic        lane_first;
  logic        lane_seed;
  logic        lane_warm;
  logic        beat_sof;
  logic        beat_warm;
  logic        beat_error;
  logic [2:0]  block_beat;
  logic        first_group;
  logic        last_group;

  rfi_sequencer u_sequencer (
    .clk           (clk),
    .rst_n         (main_rst_n),
    .enable        (enable),
    .config_loaded (config_loaded),
    .bf_valid      (bf_valid),
    .bf_sof        (bf_sof),
    .bf_data       (bf_data),
    .lane_valid    (lane_valid),
    .lane_data     (lane_data),
    .lane_group    (lane_group),
    .lane_first    (lane_first),
    .lane_seed     (lane_seed),
    .lane_warm     (lane_warm),
    .beat_sof      (beat_sof),
    .beat_warm     (beat_warm),
    .beat_error    (beat_error),
    .block_beat    (block_beat),
    .first_group   (first_group),
    .last_group    (last_group),
    .synced        (synced),
    .warm          (warm)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic [3:0]       median_valid;
  logic [3:0][11:0] median;
  logic [1:0][11:0] stored_median;

  // Only lanes 0 and 1 supply stored medians of the next group
  logic [11:0]      unused_stored_median2;
  logic [11:0]      unused_stored_median3;
  logic [3:0]       flag_valid;
  logic [3:0]       sample_flag;
  logic [3:0][11:0] sample;
  logic [7:0]       scan_lane0;
  logic [7:0]       scan_lane1;
  logic [7:0]       scan_lane2;

  rfi_lane u_lane0 (
    .clk               (clk),
    .rst_n             (main_rst_n),
    .in_valid          (lane_valid),
    .in_sample         (lane_data[11:0]),
    .in_group          (lane_group),
    .in_first          (lane_first),
    .in_seed           (lane_seed),
    .in_warm           (lane_warm),
    .cfg_sample_k      (k_sample),
    .out_median_valid  (median_valid[0]),
    .out_median        (median[0]),
    .out_stored_median (stored_median[0]),
    .out_flag_valid    (flag_valid[0]),
    .out_flag          (sample_flag[0]),
    .out_sample        (sample[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_lane0)
  );

  rfi_lane u_lane1 (
    .clk               (clk),
    .rst_n             (main_rst_n),
    .in_valid          (lane_valid),
    .in_sample         (lane_data[23:12]),
    .in_group          (lane_group),
    .in_first          (lane_first),
    .in_seed           (lane_seed),
    .in_warm           (lane_warm),
    .cfg_sample_k      (k_sample),
    .out_median_valid  (median_valid[1]),
    .out_median        (median[1]),
    .out_stored_median (stored_median[1]),
    .out_flag_valid    (flag_valid[1]),
    .out_flag          (sample_flag[1]),
    .out_sample        (sample[1]),
    .scan_en           (scan_en),
    .scan_in           (scan_lane0),
    .scan_out          (scan_lane1)
  );

  // The top's own scan segments are stitched in between lanes 1 and 2
  // during layout.
  rfi_lane u_lane2 (
    .clk               (clk),
    .rst_n             (main_rst_n),
    .in_valid          (lane_valid),
    .in_sample         (lane_data[35:24]),
    .in_group          (lane_group),
    .in_first          (lane_first),
    .in_seed           (lane_seed),
    .in_warm           (lane_warm),
    .cfg_sample_k      (k_sample),
    .out_median_valid  (median_valid[2]),
    .out_median        (median[2]),
    .out_stored_median (unused_stored_median2),
    .out_flag_valid    (flag_valid[2]),
    .out_flag          (sample_flag[2]),
    .out_sample        (sample[2]),
    .scan_en           (scan_en),
    .scan_in           (scan_lane1),
    .scan_out          (scan_lane2)
  );

  rfi_lane u_lane3 (
    .clk               (clk),
    .rst_n             (main_rst_n),
    .in_valid          (lane_valid),
    .in_sample         (lane_data[47:36]),
    .in_group          (lane_group),
    .in_first          (lane_first),
    .in_seed           (lane_seed),
    .in_warm           (lane_warm),
    .cfg_sample_k      (k_sample),
    .out_median_valid  (median_valid[3]),
    .out_median        (median[3]),
    .out_stored_median (unused_stored_median3),
    .out_flag_valid    (flag_valid[3]),
    .out_flag          (sample_flag[3]),
    .out_sample        (sample[3]),
    .scan_en           (scan_en),
    .scan_in           (scan_lane2),
    .scan_out          (scan_out)
  );

  // ==========================================================================
  // Frequency median and channel rule
  // ==========================================================================

  logic [2:0]            median_beat;
  logic                  median_first_group;
  logic                  median_last_group;
  logic [3:0][4:0][11:0] neighbours;
  logic [3:0]            channel_flag;
  logic [3:0][11:0]      replacement;

  rfi_delay_line #(
    .WIDTH (5),
    .DEPTH (3)
  ) u_median_delay (
    .clk      (clk),
    .rst_n    (main_rst_n),
    .data_in  ({block_beat, first_group, last_group}),
    .data_out ({median_beat, median_first_group, median_last_group})
  );

  rfi_neighbours u_neighbours (
    .clk           (clk),
    .rst_n         (main_rst_n),
    .median_valid  (median_valid),
    .median        (median),
    .stored_median (stored_median),
    .block_beat    (median_beat),
    .first_group   (median_first_group),
    .last_group    (median_last_group),
    .neighbours    (neighbours)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_channel
    logic [11:0] frequency_median;
    logic [11:0] channel_median;

    rfi_frequency_median u_frequency_median (
      .clk    (clk),
      .values (neighbours[lane]),
      .median (frequency_median),
      .centre (channel_median)
    );

    rfi_channel_test u_channel_test (
      .clk              (clk),
      .k_channel        (k_channel),
      .channel_median   (channel_median),
      .frequency_median (frequency_median),
      .channel_flag     (channel_flag[lane]),
      .replacement      (replacement[lane])
    );
  end

  // ==========================================================================
  // Substitution, output and counters
  // ==========================================================================

  logic       output_sof;
  logic       output_warm;
  logic       output_error;
  logic [3:0] counted_sample_flags;
  logic [3:0] counted_channel_flags;
  logic       counted_frame_error;

  rfi_delay_line #(
    .WIDTH (3),
    .DEPTH (7)
  ) u_flag_delay (
    .clk      (clk),
    .rst_n    (main_rst_n),
    .data_in  ({beat_sof, beat_warm, beat_error}),
    .data_out ({output_sof, output_warm, output_error})
  );

  rfi_output_stage u_output_stage (
    .clk                   (clk),
    .rst_n                 (main_rst_n),
    .bypass                (bypass),
    .flag_valid            (flag_valid),
    .sample_flag           (sample_flag),
    .sample                (sample),
    .channel_flag          (channel_flag),
    .replacement           (replacement),
    .beat_sof              (output_sof),
    .beat_warm             (output_warm),
    .beat_error            (output_error),
    .pk_valid              (pk_valid),
    .pk_sof                (pk_sof),
    .pk_data               (pk_data),
    .pk_flag               (pk_flag),
    .counted_sample_flags  (counted_sample_flags),
    .counted_channel_flags (counted_channel_flags),
    .counted_frame_error   (counted_frame_error)
  );

  rfi_counters u_counters (
    .clk              (clk),
    .rst_n            (main_rst_n),
    .clear            (counter_clear),
    .sample_flags     (counted_sample_flags),
    .channel_flags    (counted_channel_flags),
    .frame_error      (counted_frame_error),
    .flagged_samples  (counters[3:0]),
    .flagged_channels (counters[4]),
    .frame_errors     (counters[5])
  );

endmodule
