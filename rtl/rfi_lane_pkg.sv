// ----------------------------------------------------------------------------
// rfi_lane_pkg.sv    Widths and window entry format
// ----------------------------------------------------------------------------

package rfi_lane_pkg;

  localparam int VALUE_WIDTH = 12;
  localparam int AGE_WIDTH   = 4;
  localparam int ENTRY_WIDTH = AGE_WIDTH + VALUE_WIDTH;
  localparam int GROUP_WIDTH = 9;
  localparam int BEAT_WIDTH  = 3;
  localparam int K_WIDTH     = 8;
  localparam int SRAM_WIDTH  = 64;
  localparam int SRAM_SLOTS  = SRAM_WIDTH / ENTRY_WIDTH;

  // Window entry, also the memory slot format
  typedef struct packed {
    logic [AGE_WIDTH-1:0]   age;
    logic [VALUE_WIDTH-1:0] value;
  } entry_t;

  // Leaves of a balanced tree
  function automatic int tree_leaves(int count);
    int leaves;
    leaves = 1;
    while (leaves < count) begin
      leaves = leaves * 2;
    end
    return leaves;
  endfunction

endpackage
