// ----------------------------------------------------------------------------
// rfi_window.sv    Sorted-window delete and insert
// ----------------------------------------------------------------------------

module rfi_window
  import rfi_lane_pkg::*;
#(
  parameter int WINDOW_LENGTH = 16,
  parameter int COPIES        = 4
) (
  input  logic                               clk,
  input  logic                               scan_en,
  input  logic                               beat_valid,
  input  logic [COPIES-1:0]                  beat_first,
  input  logic [COPIES-1:0]                  beat_seed,
  input  logic [COPIES-1:0][VALUE_WIDTH-1:0] sample,
  input  entry_t [WINDOW_LENGTH-1:0]         prefetch,
  output entry_t [WINDOW_LENGTH-1:0]         window
);

  localparam int LAST  = WINDOW_LENGTH - 1;
  localparam int SHARE = (WINDOW_LENGTH + COPIES - 1) / COPIES;

  entry_t [WINDOW_LENGTH-1:0] current;
  entry_t [WINDOW_LENGTH-1:0] aged;
  entry_t [WINDOW_LENGTH-1:0] upper;
  entry_t [WINDOW_LENGTH-1:0] lower;
  entry_t [WINDOW_LENGTH-1:0] inserted;
  entry_t [WINDOW_LENGTH-1:0] updated;
  entry_t [WINDOW_LENGTH-1:0] seeded;
  entry_t [WINDOW_LENGTH-1:0] next_window;
  logic   [WINDOW_LENGTH-1:0] below;
  logic   [WINDOW_LENGTH-1:0] oldest;
  logic   [WINDOW_LENGTH-1:0] deleted;
  logic   [WINDOW_LENGTH-1:0] kept_below;
  logic   [WINDOW_LENGTH-1:0] lower_below;
  logic   [WINDOW_LENGTH-1:0] lower_deleted;
  logic   [WINDOW_LENGTH-1:0] take_upper;
  logic   [WINDOW_LENGTH-1:0] take_same;
  logic   [WINDOW_LENGTH-1:0] take_lower;
  logic   [WINDOW_LENGTH-1:0] take_sample;
  logic                       window_clock;

  // Block start and comparisons
  // Each group of SHARE entries reads its own copy of the beat registers.
  // An entry equal to the sample counts as below it, so the sample is
  // inserted above equal values.
  always_comb begin
    for (int i = 0; i < WINDOW_LENGTH; i++) begin
      current[i]        = beat_first[i / SHARE] ? prefetch[i] : window[i];
      below[i]          = current[i].value <= sample[i / SHARE];
      oldest[i]         = current[i].age == AGE_WIDTH'(LAST);
      aged[i].value     = current[i].value;
      aged[i].age       = current[i].age + 1'b1;
      inserted[i].value = sample[i / SHARE];
      inserted[i].age   = '0;
      seeded[i].value   = sample[i / SHARE];
      seeded[i].age     = AGE_WIDTH'(LAST - i);
    end
  end

  // Delete prefix
  // Bit i is 1 when the deleted entry is at or below i. The doubling form
  // keeps the prefix at log2(L) gate levels inside the update loop.
  always_comb begin
    deleted = oldest;
    for (int span = 1; span < WINDOW_LENGTH; span = span * 2) begin
      deleted = deleted | (deleted << span);
    end
  end

  // Thermometer of the kept entries
  // Bit i is 1 when the kept entry at position i lies below the sample. Only
  // L-1 entries are kept, so the top bit is 0.
  always_comb begin
    for (int i = 0; i < LAST; i++) begin
      kept_below[i] = deleted[i] ? below[i+1] : below[i];
    end
    kept_below[LAST] = 1'b0;
  end

  assign lower_below   = {kept_below[LAST-1:0], 1'b1};
  assign lower_deleted = {deleted[LAST-1:0], 1'b0};

  // Selection of entry i
  assign take_upper  = kept_below & deleted;
  assign take_same   = (kept_below & ~deleted) | (~lower_below & lower_deleted);
  assign take_lower  = ~lower_below & ~lower_deleted;
  assign take_sample = ~kept_below & lower_below;

  assign upper = {entry_t'('0), aged[LAST:1]};
  assign lower = {aged[LAST-1:0], entry_t'('0)};

  always_comb begin
    for (int i = 0; i < WINDOW_LENGTH; i++) begin
      updated[i] = ({ENTRY_WIDTH{take_upper[i]}} & upper[i])
                 | ({ENTRY_WIDTH{take_same[i]}} & aged[i])
                 | ({ENTRY_WIDTH{take_lower[i]}} & lower[i])
                 | ({ENTRY_WIDTH{take_sample[i]}} & inserted[i]);
    end
  end

  // Seeding in the first frame
  always_comb begin
    for (int i = 0; i < WINDOW_LENGTH; i++) begin
      next_window[i] = (beat_first[i / SHARE] & beat_seed[i / SHARE]) ? seeded[i] : updated[i];
    end
  end

  // Window register
  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .scan_en     (scan_en),
    .gated_clock (window_clock)
  );

  always_ff @(posedge window_clock) begin
    window <= next_window;
  end

endmodule
