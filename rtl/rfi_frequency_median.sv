// ----------------------------------------------------------------------------
// rfi_frequency_median.sv    Median of five time medians
// ----------------------------------------------------------------------------

module rfi_frequency_median (
  input  logic               clk,
  input  logic [4:0][11:0]   values,
  output logic [11:0]        median,
  output logic [11:0]        centre
);

  // Pairwise order, ten pairs
  logic [9:0] not_above;

  always_comb begin
    int pair;
    pair = 0;
    not_above = '0;
    for (int first = 0; first < 5; first++) begin
      for (int second = first + 1; second < 5; second++) begin
        not_above[pair] = values[first] <= values[second];
        pair = pair + 1;
      end
    end
  end

  // First stage
  logic [4:0][11:0] staged_values;
  logic [9:0]       staged_order;

  always_ff @(posedge clk) begin
    staged_values <= values;
    staged_order  <= not_above;
  end

  // Ranks, ties broken by position
  logic [4:0][2:0] rank;

  always_comb begin
    int pair;
    pair = 0;
    rank = '0;
    for (int first = 0; first < 5; first++) begin
      for (int second = first + 1; second < 5; second++) begin
        if (staged_order[pair]) begin
          rank[second] = rank[second] + 3'd1;
        end else begin
          rank[first] = rank[first] + 3'd1;
        end
        pair = pair + 1;
      end
    end
  end

  // Value of rank two
  logic [11:0] selected;

  always_comb begin
    selected = '0;
    for (int index = 0; index < 5; index++) begin
      if (rank[index] == 3'd2) begin
        selected = selected | staged_values[index];
      end
    end
  end

  // Second stage
  always_ff @(posedge clk) begin
    median <= selected;
    centre <= staged_values[2];
  end

endmodule
