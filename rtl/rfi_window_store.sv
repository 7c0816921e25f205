// ----------------------------------------------------------------------------
// rfi_window_store.sv    Window memories, prefetch and stored medians
// ----------------------------------------------------------------------------

module rfi_window_store
  import rfi_lane_pkg::*;
#(
  parameter int WINDOW_LENGTH = 16
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       beat_valid,
  input  logic                       beat_first,
  input  logic [GROUP_WIDTH-1:0]     beat_group,
  input  entry_t [WINDOW_LENGTH-1:0] window,
  output entry_t [WINDOW_LENGTH-1:0] prefetch,
  output logic   [VALUE_WIDTH-1:0]   stored_median
);

  localparam int MEDIAN        = (WINDOW_LENGTH - 1) / 2;
  localparam int MEMORIES      = (WINDOW_LENGTH + SRAM_SLOTS - 1) / SRAM_SLOTS;
  localparam int MEDIAN_MEMORY = MEDIAN / SRAM_SLOTS;
  localparam int SLOTS         = MEMORIES * SRAM_SLOTS;

  logic [BEAT_WIDTH-1:0]       beat_count;
  logic [BEAT_WIDTH-1:0]       beat_index;
  logic                        prefetch_read;
  logic                        median_read;
  logic                        block_end;
  logic                        write_back;
  logic [2:0]                  prefetch_pipe;
  logic [2:0]                  median_pipe;
  logic [GROUP_WIDTH-1:0]      window_group;
  logic [GROUP_WIDTH-1:0]      read_address;
  logic [GROUP_WIDTH-1:0]      address;
  entry_t [SLOTS-1:0]          store_entries;
  entry_t [SLOTS-1:0]          read_entries;
  logic [VALUE_WIDTH-1:0]      median_fetch;
  logic                        prefetch_clock;
  logic                        fetch_clock;
  logic                        current_clock;

  // Beat within the block
  assign beat_index = beat_first ? '0 : beat_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= '0;
    end else if (beat_valid) begin
      beat_count <= beat_index + 1'b1;
    end
  end

  // Schedule
  assign prefetch_read = beat_valid & (beat_index == BEAT_WIDTH'(2));
  assign median_read   = beat_valid & (beat_index == BEAT_WIDTH'(4));
  assign block_end     = beat_valid & (beat_index == BEAT_WIDTH'(7));

  // The write-back follows the last beat by one cycle, when the window
  // register holds the finished window. No read falls in that cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_back    <= 1'b0;
      prefetch_pipe <= '0;
      median_pipe   <= '0;
    end else begin
      write_back    <= block_end;
      prefetch_pipe <= {prefetch_pipe[1:0], prefetch_read};
      median_pipe   <= {median_pipe[1:0], median_read};
    end
  end

  always_ff @(posedge clk) begin
    window_group <= beat_group;
  end

  // Address
  assign read_address = beat_group + (median_read ? GROUP_WIDTH'(2) : GROUP_WIDTH'(1));
  assign address      = write_back ? window_group : read_address;

  // Memories
  assign store_entries = (SLOTS * ENTRY_WIDTH)'(window);

  for (genvar m = 0; m < MEMORIES; m++) begin : g_memory
    logic read;

    if (m == MEDIAN_MEMORY) begin : g_median
      assign read = prefetch_read | median_read;
    end else begin : g_plain
      assign read = prefetch_read;
    end

    sram_512x64 u_sram (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .read       (read),
      .write      (write_back),
      .address    (address),
      .write_data (store_entries[SRAM_SLOTS*m +: SRAM_SLOTS]),
      .read_data  (read_entries[SRAM_SLOTS*m +: SRAM_SLOTS])
    );
  end

  if (SLOTS > WINDOW_LENGTH) begin : g_spare
    logic unused_spare;
    assign unused_spare = &{1'b0, read_entries[SLOTS-1:WINDOW_LENGTH]};
  end

  // Prefetch register
  clock_gate u_prefetch_gate (
    .clk         (clk),
    .enable      (prefetch_pipe[2]),
    .scan_en     (scan_en),
    .gated_clock (prefetch_clock)
  );

  always_ff @(posedge prefetch_clock) begin
    prefetch <= read_entries[WINDOW_LENGTH-1:0];
  end

  // Stored median of the group after next
  clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (median_pipe[2]),
    .scan_en     (scan_en),
    .gated_clock (fetch_clock)
  );

  always_ff @(posedge fetch_clock) begin
    median_fetch <= read_entries[MEDIAN].value;
  end

  // Held for the block that follows
  clock_gate u_current_gate (
    .clk         (clk),
    .enable      (beat_valid & beat_first),
    .scan_en     (scan_en),
    .gated_clock (current_clock)
  );

  always_ff @(posedge current_clock) begin
    stored_median <= median_fetch;
  end

endmodule
