// ----------------------------------------------------------------------------
// rfi_delay_line.sv    Fixed delay for beat control bits
// ----------------------------------------------------------------------------

module rfi_delay_line #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [DEPTH-1:0][WIDTH-1:0] stages;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stages <= '0;
    end else begin
      stages[0] <= data_in;
      for (int index = 1; index < DEPTH; index++) begin
        stages[index] <= stages[index-1];
      end
    end
  end

  assign data_out = stages[DEPTH-1];

endmodule
