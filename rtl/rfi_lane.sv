// ----------------------------------------------------------------------------
// rfi_lane.sv    Partition of one channel lane
// ----------------------------------------------------------------------------

module rfi_lane
  import rfi_lane_pkg::*;
#(
  parameter int WINDOW_LENGTH = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   in_valid,
  input  logic [VALUE_WIDTH-1:0] in_sample,
  input  logic [GROUP_WIDTH-1:0] in_group,
  input  logic                   in_first,
  input  logic                   in_seed,
  input  logic                   in_warm,
  input  logic [K_WIDTH-1:0]     cfg_sample_k,
  output logic                   out_median_valid,
  output logic [VALUE_WIDTH-1:0] out_median,
  output logic [VALUE_WIDTH-1:0] out_stored_median,
  output logic                   out_flag_valid,
  output logic                   out_flag,
  output logic [VALUE_WIDTH-1:0] out_sample,
  input  logic                   scan_en,
  input  logic [7:0]             scan_in,
  output logic [7:0]             scan_out
);

  localparam int MEDIAN = (WINDOW_LENGTH - 1) / 2;
  localparam int COPIES = 4;

  logic                          beat_valid;
  logic [VALUE_WIDTH-1:0]        beat_sample;
  logic [GROUP_WIDTH-1:0]        beat_group;
  logic                          beat_first;
  logic                          beat_warm;
  logic [COPIES-1:0]             window_first;
  logic [COPIES-1:0]             window_seed;
  logic [COPIES-1:0][VALUE_WIDTH-1:0]
                                 window_beat;
  logic [K_WIDTH-1:0]            sample_k;
  logic                          window_valid;
  logic [VALUE_WIDTH-1:0]        window_sample;
  logic                          window_warm;
  entry_t [WINDOW_LENGTH-1:0]    window;
  entry_t [WINDOW_LENGTH-1:0]    prefetch;
  logic [VALUE_WIDTH-1:0]        median;
  logic [VALUE_WIDTH-1:0]        stored_median;
  logic [VALUE_WIDTH-1:0]        mad;
  logic                          exceeded;
  logic [3:1]                    pipe_valid;
  logic [3:0]                    pipe_warm;
  logic [3:0][VALUE_WIDTH-1:0]   pipe_sample;

  // Scan chains are stitched in the layout
  logic unused_scan;
  assign unused_scan = &{1'b0, scan_in};
  assign scan_out    = '0;

  // Input register (cycle 2)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_sample <= in_sample;
    beat_group  <= in_group;
    beat_first  <= in_first;
    beat_warm   <= in_warm;
    sample_k    <= cfg_sample_k;
  end

  // Window copies of the beat
  // Each quarter of the window reads its own copy, which keeps the sample
  // fanout local to the quarter. The keep attribute stops synthesis from
  // merging the copies back into one register.
  (* keep *)
  always_ff @(posedge clk) begin
    for (int copy = 0; copy < COPIES; copy++) begin
      window_beat[copy]  <= in_sample;
      window_first[copy] <= in_first;
      window_seed[copy]  <= in_seed;
    end
  end

  // Window update (cycle 3)
  rfi_window #(
    .WINDOW_LENGTH (WINDOW_LENGTH),
    .COPIES        (COPIES)
  ) u_window (
    .clk        (clk),
    .scan_en    (scan_en),
    .beat_valid (beat_valid),
    .beat_first (window_first),
    .beat_seed  (window_seed),
    .sample     (window_beat),
    .prefetch   (prefetch),
    .window     (window)
  );

  rfi_window_store #(
    .WINDOW_LENGTH (WINDOW_LENGTH)
  ) u_store (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat_first    (beat_first),
    .beat_group    (beat_group),
    .window        (window),
    .prefetch      (prefetch),
    .stored_median (stored_median)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    window_sample <= beat_sample;
    window_warm   <= beat_warm;
  end

  assign median = window[MEDIAN].value;

  // Median outputs (cycle 4)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_median_valid  <= 1'b0;
      out_median        <= '0;
      out_stored_median <= '0;
    end else begin
      out_median_valid  <= window_valid;
      out_median        <= window_valid ? median : '0;
      out_stored_median <= window_valid ? stored_median : '0;
    end
  end

  // Sample rule (cycles 4 to 8)
  rfi_statistics #(
    .WINDOW_LENGTH (WINDOW_LENGTH)
  ) u_statistics (
    .clk    (clk),
    .window (window),
    .mad    (mad)
  );

  rfi_threshold u_threshold (
    .clk      (clk),
    .sample   (window_sample),
    .median   (median),
    .mad      (mad),
    .sample_k (sample_k),
    .exceeded (exceeded)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[2:1], out_median_valid};
    end
  end

  always_ff @(posedge clk) begin
    pipe_warm   <= {pipe_warm[2:0], window_warm};
    pipe_sample <= {pipe_sample[2:0], window_sample};
  end

  // Flag outputs (cycle 8)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_flag_valid <= 1'b0;
      out_flag       <= 1'b0;
      out_sample     <= '0;
    end else begin
      out_flag_valid <= pipe_valid[3];
      out_flag       <= pipe_valid[3] & pipe_warm[3] & exceeded;
      out_sample     <= pipe_valid[3] ? pipe_sample[3] : '0;
    end
  end

endmodule
