// ----------------------------------------------------------------------------
// sram_512x64.sv    Registered wrapper of the 512x64 single-port SRAM
// ----------------------------------------------------------------------------

module sram_512x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        read,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        access_q;
  logic        write_q;
  logic        read_q;
  logic        read_done;
  logic [8:0]  address_q;
  logic [63:0] write_data_q;
  logic [63:0] sram_dout;
  logic        address_clock;
  logic        write_clock;
  logic        read_clock;

  // Pin band control registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_q  <= 1'b0;
      write_q   <= 1'b0;
      read_q    <= 1'b0;
      read_done <= 1'b0;
    end else begin
      access_q  <= read | write;
      write_q   <= write;
      read_q    <= read;
      read_done <= read_q;
    end
  end

  // Address and write registers
  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (read | write),
    .scan_en     (scan_en),
    .gated_clock (address_clock)
  );

  always_ff @(posedge address_clock) begin
    address_q <= address;
  end

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write),
    .scan_en     (scan_en),
    .gated_clock (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_data_q <= write_data;
  end

  // Macro
  // The enable is held low in scan shift so that shifted control bits never
  // start an access.
  RM_IHPSG13_1P_512x64_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (access_q & ~scan_en),
    .A_WEN       (write_q),
    .A_REN       (read_q),
    .A_ADDR      (address_q),
    .A_DIN       (write_data_q),
    .A_DLY       (1'b1),
    .A_DOUT      (sram_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // Read data registers
  // A_DOUT settles 6.4 to 6.6 ns after the edge at the slow corner, so these
  // flops take it directly with no logic in front and sit at the macro pins.
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_done),
    .scan_en     (scan_en),
    .gated_clock (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_data <= sram_dout;
  end

endmodule
