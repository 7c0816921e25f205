// ----------------------------------------------------------------------------
// rfi_statistics.sv    Median absolute deviation of the sorted window
// ----------------------------------------------------------------------------

module rfi_statistics
  import rfi_lane_pkg::*;
#(
  parameter int WINDOW_LENGTH = 16
) (
  input  logic                       clk,
  input  entry_t [WINDOW_LENGTH-1:0] window,
  output logic   [VALUE_WIDTH-1:0]   mad
);

  localparam int MEDIAN     = (WINDOW_LENGTH - 1) / 2;
  localparam int CANDIDATES = MEDIAN + 1;
  localparam int HALVES     = (CANDIDATES + 1) / 2;
  localparam int LEAVES     = tree_leaves(HALVES);

  logic [MEDIAN:0][VALUE_WIDTH-1:0]   below_q;
  logic [MEDIAN-1:0][VALUE_WIDTH-1:0] above_q;
  logic [MEDIAN:0][VALUE_WIDTH-1:0]   pair;
  logic [HALVES-1:0][VALUE_WIDTH-1:0] half;
  logic [HALVES-1:0][VALUE_WIDTH-1:0] half_q;
  logic [LEAVES-1:0][VALUE_WIDTH-1:0] leaf_value;

  function automatic logic [VALUE_WIDTH-1:0] maximum(
    input logic [VALUE_WIDTH-1:0] a,
    input logic [VALUE_WIDTH-1:0] b
  );
    return (a > b) ? a : b;
  endfunction

  function automatic logic [VALUE_WIDTH-1:0] minimum(
    input logic [VALUE_WIDTH-1:0] a,
    input logic [VALUE_WIDTH-1:0] b
  );
    return (a < b) ? a : b;
  endfunction

  function automatic logic [VALUE_WIDTH-1:0] tree_minimum(
    input logic [LEAVES-1:0][VALUE_WIDTH-1:0] leaves
  );
    logic [2*LEAVES-1:1][VALUE_WIDTH-1:0] node;
    node[2*LEAVES-1:LEAVES] = leaves;
    for (int n = LEAVES - 1; n >= 1; n--) begin
      node[n] = minimum(node[2*n], node[2*n+1]);
    end
    return node[1];
  endfunction

  // Deviations (cycle 4)
  // below_q[i] is m - x[h-i] and above_q[j] is x[h+1+j] - m.
  always_ff @(posedge clk) begin
    for (int i = 0; i <= MEDIAN; i++) begin
      below_q[i] <= window[MEDIAN].value - window[MEDIAN-i].value;
    end
    for (int j = 0; j < MEDIAN; j++) begin
      above_q[j] <= window[MEDIAN+1+j].value - window[MEDIAN].value;
    end
  end

  // Pair maxima and first minimum (cycle 5)
  // below_q[i] pairs with above_q[h-1-i]. Pairing it with above_q[h-i] would
  // give the deviation of rank h+1.
  always_comb begin
    for (int i = 0; i < MEDIAN; i++) begin
      pair[i] = maximum(below_q[i], above_q[MEDIAN-1-i]);
    end
    pair[MEDIAN] = below_q[MEDIAN];
  end

  for (genvar j = 0; j < HALVES; j++) begin : g_half
    if (2 * j + 1 <= MEDIAN) begin : g_pair
      assign half[j] = minimum(pair[2*j], pair[2*j+1]);
    end else begin : g_single
      assign half[j] = pair[2*j];
    end
  end

  always_ff @(posedge clk) begin
    half_q <= half;
  end

  // Minimum tree (cycle 6)
  for (genvar leaf = 0; leaf < LEAVES; leaf++) begin : g_leaf
    if (leaf < HALVES) begin : g_used
      assign leaf_value[leaf] = half_q[leaf];
    end else begin : g_spare
      assign leaf_value[leaf] = '1;
    end
  end

  always_ff @(posedge clk) begin
    mad <= tree_minimum(leaf_value);
  end

endmodule
