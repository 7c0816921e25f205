// ----------------------------------------------------------------------------
// rfi_register_probe_tb.sv    Register file probes across resets and upsets
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module rfi_register_probe_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam real REG_PERIOD_NS = 40.0;
  localparam real CLK_PERIOD_NS = 8.47;
  localparam real HOST_DELAY_NS = 10.0;
  localparam real RESET_NS      = 200.0;
  localparam int  MIN_RESET_NS  = 160;
  localparam real WATCHDOG_NS   = 100_000.0;

  // Every edge of reg_clk and every half period of clk lies on a 5 ps grid
  // and this phase does not, so the two clocks never share an edge.
  localparam real CLK_PHASE_NS  = 3.301;

  localparam int  ACK_LIMIT     = 20;
  localparam int  ERROR_LIMIT   = 10;
  localparam int  PULSE_ROUNDS  = 2;
  localparam int  MIN_MET       = 4;

  // fall and rise of rst_n, ns after a rising edge of reg_clk
  localparam int  OFFSETS_NS [8] = '{1, 3, 7, 13, 21, 29, 35, 39};

  // periods added to the shortest reset, the last leaves room for whole
  // accesses inside it
  localparam int  EXTRA_PERIODS [3] = '{0, 2, 7};

  // register map
  localparam logic [7:0]  ADDR_ID         = 8'h00;
  localparam logic [7:0]  ADDR_CONTROL    = 8'h04;
  localparam logic [7:0]  ADDR_K_SAMPLE   = 8'h08;
  localparam logic [7:0]  ADDR_K_CHANNEL  = 8'h0C;
  localparam logic [7:0]  ADDR_STATUS     = 8'h10;
  localparam logic [7:0]  ADDR_FLAGGED0   = 8'h20;

  localparam logic [31:0] ID_VALUE        = 32'h5246_0110;
  localparam logic [31:0] CONTROL_RESET   = 32'h0000_0001;
  localparam logic [31:0] K_SAMPLE_RESET  = 32'h0000_0050;
  localparam logic [31:0] K_CHANNEL_RESET = 32'h0000_0008;
  localparam logic [31:0] ENABLE          = 32'h0000_0001;
  localparam logic [31:0] CONTROL_BITS    = 32'h0000_0003;
  localparam logic [31:0] FIELD_BITS      = 32'h0000_00FF;

  // STATUS with no beats: idle, or main_reset with pending
  localparam logic [31:0] STATUS_IDLE     = 32'h0000_0000;
  localparam logic [31:0] STATUS_RESET    = 32'h0000_000C;

  localparam logic [1:0]  STATE_UNUSED    = 2'b11;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        clk       = 1'b0;
  logic        rst_n     = 1'b1;
  logic        reg_clk   = 1'b0;
  logic        reg_rst_n = 1'b1;
  logic        bf_valid  = 1'b0;
  logic        bf_sof    = 1'b0;
  logic [47:0] bf_data   = '0;
  logic        reg_req   = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr  = '0;
  logic [31:0] reg_wdata = '0;
  logic        scan_en   = 1'b0;
  logic [7:0]  scan_in   = '0;

  wire         pk_valid;
  wire         pk_sof;
  wire  [47:0] pk_data;
  wire  [3:0]  pk_flag;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire  [7:0]  scan_out;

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

  initial forever #(REG_PERIOD_NS / 2.0) reg_clk = !reg_clk;

  initial begin
    #(CLK_PHASE_NS);
    forever #(CLK_PERIOD_NS / 2.0) clk = !clk;
  end

  // ==========================================================================
  // Run state
  // ==========================================================================

  string       test_name  = "";
  int          errors     = 0;
  bit          finished   = 1'b0;
  bit          armed      = 1'b0;
  bit          probing    = 1'b0;

  // reg_clk edge history
  realtime     edge_time  = -1.0;
  bit          req_at_edge;
  bit          write_at_edge;
  bit          ack_before;
  bit          write_access;
  int          low_edges;

  // last host access
  realtime     request_time     = 0.0;
  int          request_releases = 0;
  bit          ack_rst_n        = 1'b1;
  int          ack_releases     = 0;

  // rst_n history
  int          falls         = 0;
  int          releases      = 0;
  realtime     fall_time     = 0.0;
  realtime     release_time  = 0.0;
  int          since_fall    = 1000;
  int          since_release = 1000;

  // probe counts
  int          main_reset_changes  = 0;
  int          acknowledge_changes = 0;

  // master copy as the host wrote it
  logic [31:0] control   = CONTROL_RESET;
  logic [31:0] k_sample  = K_SAMPLE_RESET;
  logic [31:0] k_channel = K_CHANNEL_RESET;

  // ==========================================================================
  // Verdict
  // ==========================================================================

  function automatic void finish_run();
    if (finished) return;
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $fatal(1, "test %s failed", test_name);
    end
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL: %s (at %0.3f ns)", message, $realtime);
    if (errors >= ERROR_LIMIT) finish_run();
  endfunction

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog, test %s still running", test_name));
    finish_run();
  end

  // ==========================================================================
  // Register file probes
  // ==========================================================================

  always @(posedge reg_clk) begin
    edge_time     = $realtime;
    req_at_edge   = reg_req;
    write_at_edge = reg_write;
    since_fall++;
    since_release++;
  end

  always @(negedge rst_n) begin
    falls++;
    fall_time  = $realtime;
    since_fall = 0;
  end

  always @(posedge rst_n) begin
    releases++;
    release_time  = $realtime;
    since_release = 0;
  end

  // The register file decides on both flags at reg_clk edges, so each may
  // move only in the time step of a rising edge.
  always @(dut.u_register_file.main_reset) begin
    if (armed && probing) begin
      main_reset_changes++;
      if ($realtime != edge_time)
        fail($sformatf("main_reset went to %0d between reg_clk edges, %0.3f ns after the rising edge",
                       dut.u_register_file.main_reset, $realtime - edge_time));
    end
  end

  always @(dut.u_register_file.acknowledge_synced) begin
    if (armed && probing) begin
      acknowledge_changes++;
      if ($realtime != edge_time)
        fail($sformatf("acknowledge_synced went to %0d between reg_clk edges, %0.3f ns after the rising edge",
                       dut.u_register_file.acknowledge_synced, $realtime - edge_time));
    end
  end

  // The push after a release loads the clk copy within 200 ns. A pulse that
  // starts before the load ends the wait.
  localparam real PUSH_LIMIT_NS = 200.0;

  bit      push_waiting = 1'b0;
  realtime push_longest = 0.0;
  int      push_count   = 0;

  always @(negedge rst_n) push_waiting = 1'b0;

  always @(posedge rst_n) push_waiting = armed && probing;

  always @(posedge dut.u_config_sync.config_loaded) begin
    if (push_waiting) begin
      push_waiting = 1'b0;
      push_count++;
      if ($realtime - release_time > push_longest) push_longest = $realtime - release_time;
      if ($realtime - release_time > PUSH_LIMIT_NS)
        fail($sformatf("the clk copy loaded %0.3f ns after the release of rst_n", $realtime - release_time));
    end
  end

  // main_reset rises by the second edge after rst_n falls, and falls on the
  // third edge after the release
  always @(negedge reg_clk) begin
    if (armed && probing) begin
      if (!rst_n && since_fall == 2 && !dut.u_register_file.main_reset)
        fail("main_reset still 0 two reg_clk edges after rst_n fell");
      if (rst_n && since_release == 2 && !dut.u_register_file.main_reset)
        fail("main_reset fell before the third reg_clk edge after the release of rst_n");
      if (rst_n && since_release == 3 && dut.u_register_file.main_reset)
        fail("main_reset still 1 three reg_clk edges after the release of rst_n");
    end
  end

  // ==========================================================================
  // Register port monitor
  // ==========================================================================

  always @(negedge reg_clk) begin
    if (armed) begin
      if ($isunknown({reg_ack, reg_rdata}))
        fail("reg_ack or reg_rdata is X or Z");

      if (reg_ack && !ack_before) begin
        if (!req_at_edge) fail("reg_ack rose on an edge that sampled reg_req low");
        write_access = write_at_edge;
      end

      if (ack_before && !req_at_edge) low_edges++;
      if (!reg_ack) low_edges = 0;
      if (reg_ack && low_edges == 2)
        fail($sformatf("reg_ack still high two reg_clk edges after reg_req fell (state %b)",
                       dut.u_register_file.state));

      if (reg_rdata != '0 && !reg_ack)
        fail($sformatf("reg_rdata = %08h while reg_ack is low", reg_rdata));
      if (reg_rdata != '0 && reg_ack && write_access)
        fail($sformatf("reg_rdata = %08h in the acknowledge of a write", reg_rdata));
    end
    ack_before = reg_ack;
  end

  // ==========================================================================
  // Register host
  // ==========================================================================

  function automatic string access_name(input bit write, input logic [7:0] address);
    return $sformatf("%s of 0x%02h", write ? "write" : "read", address);
  endfunction

  // Inputs change 10 ns after the rising edge of reg_clk. The acknowledge
  // deadline restarts at a release of rst_n that the access meets.
  task automatic host_access(input bit write, input logic [7:0] address, input logic [31:0] value,
                             output logic [31:0] data, output bit met, output bit done);
    realtime requested;
    realtime deadline;
    int      falls_before;
    int      waited;

    data = '0;
    met  = 1'b0;
    done = 1'b0;
    @(posedge reg_clk);
    #(HOST_DELAY_NS);

    // request phase
    reg_write        = write;
    reg_addr         = address;
    reg_wdata        = write ? value : $urandom;
    reg_req          = 1'b1;
    requested        = $realtime;
    request_time     = requested;
    request_releases = releases;
    falls_before     = falls;
    met              = !rst_n;
    while (!reg_ack) begin
      @(posedge reg_clk);
      #(HOST_DELAY_NS);
      deadline = (release_time > requested ? release_time : requested) + ACK_LIMIT * REG_PERIOD_NS;
      if (!reg_ack && $realtime > deadline) begin
        fail($sformatf("no reg_ack within %0d reg_clk periods for the %s", ACK_LIMIT,
                       access_name(write, address)));
        reg_req = 1'b0;
        return;
      end
    end
    met          = met || !rst_n || falls != falls_before;
    data         = reg_rdata;
    ack_rst_n    = rst_n;
    ack_releases = releases;

    // return to zero
    reg_req = 1'b0;
    waited  = 0;
    while (reg_ack) begin
      @(posedge reg_clk);
      #(HOST_DELAY_NS);
      waited++;
      if (waited > ACK_LIMIT) begin
        fail($sformatf("reg_ack stays high after the %s", access_name(write, address)));
        return;
      end
    end
    done      = 1'b1;
    reg_write = 1'($urandom);
    reg_addr  = 8'($urandom);
    reg_wdata = $urandom;
  endtask

  function automatic logic [31:0] master_value(input logic [7:0] address);
    case (address)
      ADDR_ID:        return ID_VALUE;
      ADDR_CONTROL:   return control;
      ADDR_K_SAMPLE:  return k_sample;
      ADDR_K_CHANNEL: return k_channel;
      default:        return '0;
    endcase
  endfunction

  task automatic host_write(input logic [7:0] address, input logic [31:0] value, output bit done);
    logic [31:0] data;
    bit          met;
    host_access(1'b1, address, value, data, met, done);
    if (!done) return;
    case (address)
      ADDR_CONTROL:   control   = value & CONTROL_BITS;
      ADDR_K_SAMPLE:  k_sample  = value & FIELD_BITS;
      ADDR_K_CHANNEL: k_channel = value & FIELD_BITS;
      default: ;
    endcase
  endtask

  // Reads of ID and of the master copy, with no reset in sight of them
  task automatic host_read(input logic [7:0] address, output bit done);
    logic [31:0] data;
    bit          met;
    host_access(1'b0, address, '0, data, met, done);
    if (done && data !== master_value(address))
      fail($sformatf("read of 0x%02h returned %08h, expected %08h", address, data, master_value(address)));
  endtask

  // ==========================================================================
  // Bring-up
  // ==========================================================================

  // reg_rst_n is released first so that the probes are armed before rst_n
  // leaves reset at a mid-cycle offset.
  task automatic bring_up();
    bit done;
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    #(RESET_NS);
    @(posedge reg_clk);
    #(HOST_DELAY_NS);
    reg_rst_n = 1'b1;

    @(posedge reg_clk);
    armed = 1'b1;
    #(OFFSETS_NS[3]);
    rst_n = 1'b1;
    repeat (8) @(posedge reg_clk);

    // first access
    host_read(ADDR_ID, done);
    if (!done) begin
      fail("the first access after reset did not complete");
      finish_run();
    end
  endtask

  // ==========================================================================
  // Test reset_edges
  // ==========================================================================

  int  pulses       = 0;
  int  accesses     = 0;
  int  met_accesses = 0;
  int  met_reads    = 0;
  int  quiet_reads  = 0;
  int  held_reads   = 0;
  bit  pulses_done  = 1'b0;

  // The pulse is at least its minimum plus the extra periods, whatever the
  // two offsets.
  task automatic pulse_main_reset(input int fall_ns, input int rise_ns, input int extra_periods);
    int      edges;
    realtime fell;
    edges = (MIN_RESET_NS + extra_periods * int'(REG_PERIOD_NS) + fall_ns - rise_ns
             + int'(REG_PERIOD_NS) - 1) / int'(REG_PERIOD_NS);
    @(posedge reg_clk);
    #(fall_ns);
    rst_n = 1'b0;
    fell  = $realtime;
    repeat (edges) @(posedge reg_clk);
    #(rise_ns);
    rst_n = 1'b1;
    if ($realtime - fell < MIN_RESET_NS)
      fail($sformatf("bench error: rst_n pulse of %0.3f ns", $realtime - fell));
    pulses++;
  endtask

  task automatic drive_pulses();
    int fall_ns;
    int rise_ns;
    for (int round = 0; round < PULSE_ROUNDS; round++) begin
      for (int index = 0; index < 8; index++) begin
        fall_ns = OFFSETS_NS[index];
        rise_ns = OFFSETS_NS[(3 * index + 1 + 2 * round) % 8];
        pulse_main_reset(fall_ns, rise_ns, EXTRA_PERIODS[(index + round) % 3]);

        // short gaps land the next fall on the push after the release
        if (index % 2 == 1) repeat ($urandom_range(6, 2)) @(posedge reg_clk);
        else                repeat ($urandom_range(24, 16)) @(posedge reg_clk);
      end
    end
    pulses_done = 1'b1;
  endtask

  // A read of STATUS or a counter is judged by where rst_n stood around it
  task automatic check_snapshot(input logic [7:0] address, input logic [31:0] data, input bit met);
    bit quiet;
    bit held;
    quiet = !met && release_time + 4 * REG_PERIOD_NS <= request_time;
    held  = !ack_rst_n && ack_releases == request_releases && fall_time + 3 * REG_PERIOD_NS <= request_time;
    if (address == ADDR_STATUS && quiet) quiet_reads++;
    if (address == ADDR_STATUS && held)  held_reads++;

    if (address != ADDR_STATUS) begin
      if (data != '0)
        fail($sformatf("counter 0x%02h read %08h with no beats driven%s", address, data,
                       met ? ", across rst_n" : ""));
    end else if (quiet && data != STATUS_IDLE) begin
      fail($sformatf("STATUS read %08h well clear of rst_n, expected %08h", data, STATUS_IDLE));
    end else if (held && data != STATUS_RESET) begin
      fail($sformatf("STATUS read %08h inside rst_n, expected %08h", data, STATUS_RESET));
    end else if (data != STATUS_IDLE && data != STATUS_RESET) begin
      fail($sformatf("STATUS read %08h across rst_n, expected %08h or %08h", data, STATUS_IDLE,
                     STATUS_RESET));
    end
  endtask

  task automatic random_access();
    logic [7:0]  address;
    logic [31:0] value;
    logic [31:0] data;
    bit          write;
    bit          met;
    bit          done;

    // traffic mix
    write = 1'b0;
    value = $urandom;
    case ($urandom_range(7))
      0:       address = ADDR_ID;
      1, 2:    address = ADDR_STATUS;
      3:       address = ADDR_FLAGGED0 + 8'(4 * $urandom_range(5));
      4:       begin write = 1'b1; address = ADDR_CONTROL;   value = value | ENABLE; end
      5:       begin write = 1'b1; address = ADDR_K_SAMPLE;  end
      6:       begin write = 1'b1; address = ADDR_K_CHANNEL; end
      default: address = ADDR_CONTROL + 8'(4 * $urandom_range(2));
    endcase

    host_access(write, address, value, data, met, done);
    if (!done) return;
    accesses++;
    if (met) met_accesses++;

    if (write) begin
      case (address)
        ADDR_CONTROL:   control   = value & CONTROL_BITS;
        ADDR_K_SAMPLE:  k_sample  = value & FIELD_BITS;
        ADDR_K_CHANNEL: k_channel = value & FIELD_BITS;
        default: ;
      endcase
    end else if (address == ADDR_STATUS || address >= ADDR_FLAGGED0) begin
      if (met) met_reads++;
      check_snapshot(address, data, met);
    end else if (data !== master_value(address)) begin
      fail($sformatf("read of 0x%02h returned %08h, expected %08h%s", address, data,
                     master_value(address), met ? ", across rst_n" : ""));
    end

    repeat ($urandom_range(2)) @(posedge reg_clk);
  endtask

  task automatic run_reset_edges();
    bit done;
    probing = 1'b1;
    bring_up();

    fork
      drive_pulses();
      while (!pulses_done) random_access();
    join

    // quiet again
    repeat (12) @(posedge reg_clk);
    host_read(ADDR_ID, done);
    host_read(ADDR_K_SAMPLE, done);
    random_access();

    $display("reset_edges: %0d rst_n pulses, %0d accesses, %0d met rst_n (%0d snapshot reads)",
             pulses, accesses, met_accesses, met_reads);
    $display("reset_edges: STATUS read %0d times clear of rst_n, %0d times inside it",
             quiet_reads, held_reads);
    $display("reset_edges: main_reset changed %0d times, acknowledge_synced %0d times",
             main_reset_changes, acknowledge_changes);
    $display("reset_edges: %0d pushes timed, the clk copy loaded at most %0.3f ns after the release",
             push_count, push_longest);

    // coverage
    if (main_reset_changes < 2 * pulses)
      fail($sformatf("main_reset changed %0d times over %0d rst_n pulses", main_reset_changes, pulses));
    if (acknowledge_changes < 2)
      fail("acknowledge_synced never moved, no transfer was seen");
    if (push_count < pulses / 2)
      fail($sformatf("only %0d pushes after %0d releases were timed", push_count, pulses));
    if (met_accesses < MIN_MET)
      fail($sformatf("only %0d accesses met rst_n", met_accesses));
  endtask

  // ==========================================================================
  // Test upset_state
  // ==========================================================================

  // A counter read needs a transfer, so it is still waiting at the first edge
  // after its request. The forced values are released before the next edge
  // and hold until the register file assigns them there.
  task automatic run_upset_state();
    bit done;
    bring_up();

    // counter read
    @(posedge reg_clk);
    #(HOST_DELAY_NS);
    reg_write = 1'b0;
    reg_addr  = ADDR_FLAGGED0;
    reg_req   = 1'b1;
    @(posedge reg_clk);
    #1;
    if (reg_ack) begin
      fail("bench error: the counter read was acknowledged before the upset");
      finish_run();
    end

    // upset
    force dut.u_register_file.state   = type(dut.u_register_file.state)'(STATE_UNUSED);
    force dut.u_register_file.reg_ack = 1'b1;
    #(HOST_DELAY_NS - 1.0);
    if (!reg_ack) begin
      fail("bench error: the forced reg_ack does not reach the port");
      finish_run();
    end
    reg_req = 1'b0;
    #(REG_PERIOD_NS / 2.0);
    release dut.u_register_file.state;
    release dut.u_register_file.reg_ack;
    #(REG_PERIOD_NS / 2.0 - HOST_DELAY_NS - 1.0);
    if (dut.u_register_file.state !== STATE_UNUSED || !reg_ack) begin
      fail("bench error: the upset did not hold to the next reg_clk edge");
      finish_run();
    end

    // recovery
    repeat (2) @(posedge reg_clk);
    #1;
    if (reg_ack) begin
      fail($sformatf("reg_ack still high after the upset, two reg_clk edges after reg_req fell (state %b)",
                     dut.u_register_file.state));
      finish_run();
    end
    if (reg_rdata != '0)
      fail($sformatf("reg_rdata = %08h after reg_ack fell from the upset", reg_rdata));

    // next accesses
    host_read(ADDR_ID, done);
    if (!done) fail("the read of ID after the upset did not complete");
    host_write(ADDR_K_SAMPLE, 32'h0000_003C, done);
    if (!done) fail("the write of K_SAMPLE after the upset did not complete");
    host_read(ADDR_K_SAMPLE, done);
    if (!done) fail("the read of K_SAMPLE after the upset did not complete");
  endtask

  // ==========================================================================
  // Test selection
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "reset_edges": run_reset_edges();
      "upset_state": run_upset_state();
      default:       fail($sformatf("unknown test '%s', expected reset_edges or upset_state", test_name));
    endcase
    finish_run();
  end

endmodule
