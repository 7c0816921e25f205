// ----------------------------------------------------------------------------
// rfi_neighbours.sv    Median receive, previous-group buffer, band edges
// ----------------------------------------------------------------------------

module rfi_neighbours (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [3:0]            median_valid,
  input  logic [3:0][11:0]      median,
  input  logic [1:0][11:0]      stored_median,
  input  logic [2:0]            block_beat,
  input  logic                  first_group,
  input  logic                  last_group,
  output logic [3:0][4:0][11:0] neighbours
);

  // Receive registers
  logic                  received_valid;
  logic [3:0][11:0]      received_median;
  logic [1:0][11:0]      received_stored;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      received_valid <= 1'b0;
    end else begin
      received_valid <= median_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (median_valid[lane]) begin
        received_median[lane] <= median[lane];
      end
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (median_valid[lane]) begin
        received_stored[lane] <= stored_median[lane];
      end
    end
  end

  // Previous group, lanes 2 and 3
  logic [7:0][1:0][11:0] previous_group;
  logic [1:0][11:0]      previous;

  assign previous = previous_group[block_beat];

  always_ff @(posedge clk) begin
    if (received_valid) begin
      previous_group[block_beat] <= received_median[3:2];
    end
  end

  // Band edges
  logic [11:0] below2;
  logic [11:0] below1;
  logic [11:0] above1;
  logic [11:0] above2;

  assign below2 = first_group ? received_median[2] : previous[0];
  assign below1 = first_group ? received_median[1] : previous[1];
  assign above1 = last_group  ? received_median[2] : received_stored[0];
  assign above2 = last_group  ? received_median[1] : received_stored[1];

  // Channels c-2 to c+2 of each lane
  assign neighbours[0] = {received_median[2], received_median[1], received_median[0], below1, below2};
  assign neighbours[1] = {received_median[3], received_median[2], received_median[1], received_median[0], below1};
  assign neighbours[2] = {above1, received_median[3], received_median[2], received_median[1], received_median[0]};
  assign neighbours[3] = {above2, above1, received_median[3], received_median[2], received_median[1]};

endmodule
