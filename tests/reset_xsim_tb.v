// ----------------------------------------------------------------------------
// reset_xsim_tb.v    Four-state reset bench of the gate-level top
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module reset_xsim_tb;

  // ==========================================================================
  // Timing
  // ==========================================================================

  localparam real CLK_HALF_NS      = 4.235;
  localparam real REG_CLK_HALF_NS  = 20.0;
  localparam real RESET_NS         = 160.0;
  localparam real WINDOW_NS        = 4000.0;

  // Two synchronizer stages on reg_clk and one period of phase
  localparam real SETTLE_NS        = 120.0;

  // The offsets keep every reset edge at least 0.5 ns from an edge of either
  // clock, so that zero-delay races at the release do not decide the result.
  localparam real REG_CLK_PHASE_NS = 7.0;
  localparam real ASSERT_OFFSET_NS = 3.1;

  localparam integer CASES        = 3;
  localparam integer REPORT_LIMIT = 20;

  // ==========================================================================
  // Device
  // ==========================================================================

  reg         clk;
  reg         rst_n;
  reg         reg_clk;
  reg         reg_rst_n;
  reg         bf_valid;
  reg         bf_sof;
  reg  [47:0] bf_data;
  reg         reg_req;
  reg         reg_write;
  reg  [7:0]  reg_addr;
  reg  [31:0] reg_wdata;
  reg         scan_en;
  reg  [7:0]  scan_in;
  wire        pk_valid;
  wire        pk_sof;
  wire [47:0] pk_data;
  wire [3:0]  pk_flag;
  wire        reg_ack;
  wire [31:0] reg_rdata;
  wire [7:0]  scan_out;

  rfi_flagger dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .bf_valid  (bf_valid),
    .bf_sof    (bf_sof),
    .bf_data   (bf_data),
    .pk_valid  (pk_valid),
    .pk_sof    (pk_sof),
    .pk_data   (pk_data),
    .pk_flag   (pk_flag),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Clocks and idle inputs
  // ==========================================================================

  initial begin
    clk = 1'b0;
    forever #(CLK_HALF_NS) clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    #(REG_CLK_PHASE_NS);
    forever #(REG_CLK_HALF_NS) reg_clk = ~reg_clk;
  end

  initial begin
    bf_valid  = 1'b0;
    bf_sof    = 1'b0;
    bf_data   = 48'd0;
    reg_req   = 1'b0;
    reg_write = 1'b0;
    reg_addr  = 8'd0;
    reg_wdata = 32'd0;
    scan_en   = 1'b0;
    scan_in   = 8'd0;
  end

  // ==========================================================================
  // Output checks
  // ==========================================================================

  reg     checking;
  integer case_number;
  integer main_cycles   [1:CASES];
  integer port_cycles   [1:CASES];
  integer unknown_count [1:CASES];
  integer reported;
  integer index;

  initial begin
    checking    = 1'b0;
    case_number = 1;
    reported    = 0;
    for (index = 1; index <= CASES; index = index + 1) begin
      main_cycles[index]   = 0;
      port_cycles[index]   = 0;
      unknown_count[index] = 0;
    end
  end

  task report_unknown;
    input [8*80-1:0] text;
    begin
      unknown_count[case_number] = unknown_count[case_number] + 1;
      if (reported < REPORT_LIMIT) begin
        $display("XSIM UNKNOWN case %0d at %0.3f ns: %0s", case_number, $realtime, text);
        reported = reported + 1;
      end
    end
  endtask

  reg [8*80-1:0] main_text;
  reg [8*80-1:0] port_text;

  // Outputs are sampled mid-cycle, after the rising edge has settled
  always @(negedge clk) begin
    if (checking) begin
      main_cycles[case_number] = main_cycles[case_number] + 1;
      if (^pk_valid === 1'bx) begin
        $sformat(main_text, "pk_valid = %b", pk_valid);
        report_unknown(main_text);
      end
      if (^pk_sof === 1'bx) begin
        $sformat(main_text, "pk_sof = %b", pk_sof);
        report_unknown(main_text);
      end
      if (^pk_data === 1'bx) begin
        $sformat(main_text, "pk_data = %b", pk_data);
        report_unknown(main_text);
      end
      if (^pk_flag === 1'bx) begin
        $sformat(main_text, "pk_flag = %b", pk_flag);
        report_unknown(main_text);
      end
      if (^scan_out === 1'bx) begin
        $sformat(main_text, "scan_out = %b", scan_out);
        report_unknown(main_text);
      end
    end
  end

  always @(negedge reg_clk) begin
    if (checking) begin
      port_cycles[case_number] = port_cycles[case_number] + 1;
      if (^reg_ack === 1'bx) begin
        $sformat(port_text, "reg_ack = %b", reg_ack);
        report_unknown(port_text);
      end
      if (^reg_rdata === 1'bx) begin
        $sformat(port_text, "reg_rdata = %b", reg_rdata);
        report_unknown(port_text);
      end
    end
  end

  // ==========================================================================
  // Reset cases
  // ==========================================================================

  reg [8*24-1:0] case_name [1:CASES];
  real           release_ns [1:CASES];
  real           start_ns;
  integer        checks;
  integer        unknowns;

  initial begin
    case_name[1] = "rst_n and reg_rst_n";
    case_name[2] = "rst_n alone";
    case_name[3] = "reg_rst_n alone";

    // Both resets from time 0
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    #(RESET_NS);
    rst_n         = 1'b1;
    reg_rst_n     = 1'b1;
    release_ns[1] = $realtime;
    #(SETTLE_NS);
    checking = 1'b1;
    start_ns = $realtime;
    #(WINDOW_NS);

    // rst_n alone
    #(ASSERT_OFFSET_NS);
    case_number = 2;
    rst_n       = 1'b0;
    #(RESET_NS);
    rst_n         = 1'b1;
    release_ns[2] = $realtime;
    #(SETTLE_NS + WINDOW_NS);

    // reg_rst_n alone
    #(ASSERT_OFFSET_NS);
    case_number = 3;
    reg_rst_n   = 1'b0;
    #(RESET_NS);
    reg_rst_n     = 1'b1;
    release_ns[3] = $realtime;
    #(SETTLE_NS + WINDOW_NS);
    checking = 1'b0;

    // Summary
    checks   = 0;
    unknowns = 0;
    for (index = 1; index <= CASES; index = index + 1) begin
      $display("XSIM case %0d %0s: released at %0.3f ns, %0d clk and %0d reg_clk cycles, %0d unknown",
               index, case_name[index], release_ns[index], main_cycles[index], port_cycles[index],
               unknown_count[index]);
      checks   = checks + 5 * main_cycles[index] + 2 * port_cycles[index];
      unknowns = unknowns + unknown_count[index];
    end
    $display("XSIM checked pk_valid pk_sof pk_data pk_flag scan_out on clk and reg_ack reg_rdata on reg_clk, every cycle from %0.3f to %0.3f ns",
             start_ns, $realtime);
    if (unknowns == 0) begin
      $display("XSIM PASS %0d checks", checks);
    end else begin
      $display("XSIM FAIL %0d unknown of %0d checks", unknowns, checks);
    end
    $finish;
  end

endmodule
