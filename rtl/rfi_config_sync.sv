// ----------------------------------------------------------------------------
// rfi_config_sync.sv    Clock-domain side of the configuration transfer
// ----------------------------------------------------------------------------

module rfi_config_sync (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             transfer_request,
  input  logic             transfer_enable,
  input  logic             transfer_bypass,
  input  logic [7:0]       transfer_k_sample,
  input  logic [7:0]       transfer_k_channel,
  input  logic             transfer_clear,
  input  logic [5:0][31:0] counters,
  input  logic             synced,
  input  logic             warm,
  output logic             transfer_acknowledge,
  output logic             config_loaded,
  output logic             enable,
  output logic             bypass,
  output logic [7:0]       k_sample,
  output logic [7:0]       k_channel,
  output logic             counter_clear,
  output logic [5:0][31:0] snapshot_counters,
  output logic             snapshot_synced,
  output logic             snapshot_warm
);

  // Request synchronizer
  logic request_synced;
  logic load;

  sync_bit u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (transfer_request),
    .data_out (request_synced)
  );

  assign load = request_synced && !transfer_acknowledge;

  // Copy and acknowledge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transfer_acknowledge <= 1'b0;
      config_loaded        <= 1'b0;
      enable               <= 1'b1;
      bypass               <= 1'b0;
      k_sample             <= 8'h50;
      k_channel            <= 8'h08;
    end else begin
      transfer_acknowledge <= request_synced;
      if (load) begin
        config_loaded <= 1'b1;
        enable        <= transfer_enable;
        bypass        <= transfer_bypass;
        k_sample      <= transfer_k_sample;
        k_channel     <= transfer_k_channel;
      end
    end
  end

  assign counter_clear = load && transfer_clear;

  // Snapshot, taken before the clear of the same edge. These flip-flops have
  // no reset, so that a reset here never changes a word the register file
  // may be capturing.
  always_ff @(posedge clk) begin
    if (load) begin
      snapshot_counters <= counters;
      snapshot_synced   <= synced;
      snapshot_warm     <= warm;
    end
  end

endmodule
