// ----------------------------------------------------------------------------
// rfi_flagger_tb.sv    Self-checking testbench of the RFI flagger
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module rfi_flagger_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam real REG_PERIOD_NS = 40.0;
  localparam real HOST_DELAY_NS = 10.0;
  localparam real RESET_NS      = 200.0;
  localparam real MIN_RESET_NS  = 160.0;
  localparam real SETTLE_NS     = 400.0;

  localparam int  LATENCY       = 11;
  localparam int  LATENCY_LIMIT = 26;
  localparam int  FRAME_BEATS   = 4096;
  localparam int  WARMUP_BEATS  = 2 * FRAME_BEATS;
  localparam int  DRAIN_CYCLES  = 16;
  localparam int  START_CYCLES  = 400;
  localparam int  ACCESS_LIMIT  = 100;
  localparam int  ERROR_LIMIT   = 5;

  // reset selection
  localparam int  MAIN = 1;
  localparam int  REG  = 2;
  localparam int  BOTH = 3;

  // register map
  localparam logic [7:0]  ADDR_ID           = 8'h00;
  localparam logic [7:0]  ADDR_CONTROL      = 8'h04;
  localparam logic [7:0]  ADDR_K_SAMPLE     = 8'h08;
  localparam logic [7:0]  ADDR_K_CHANNEL    = 8'h0C;
  localparam logic [7:0]  ADDR_STATUS       = 8'h10;
  localparam logic [7:0]  ADDR_FLAGGED0     = 8'h20;
  localparam logic [7:0]  ADDR_FRAME_ERRORS = 8'h34;

  localparam logic [31:0] CONTROL_RESET     = 32'h0000_0001;
  localparam logic [31:0] K_SAMPLE_RESET    = 32'h0000_0050;
  localparam logic [31:0] K_CHANNEL_RESET   = 32'h0000_0008;
  localparam logic [31:0] ENABLE            = 32'h0000_0001;
  localparam logic [31:0] CLEAR             = 32'h0000_0004;

  // STATUS bits
  localparam logic [31:0] SYNCED            = 32'h0000_0001;
  localparam logic [31:0] WARM              = 32'h0000_0002;
  localparam logic [31:0] MAIN_RESET        = 32'h0000_0004;
  localparam logic [31:0] PENDING           = 32'h0000_0008;
  localparam logic [31:0] STATUS_BITS       = SYNCED | WARM | MAIN_RESET | PENDING;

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

  // ==========================================================================
  // Run state
  // ==========================================================================

  real         period_ns      = 0.0;
  int          phase_ps       = 0;
  string       test_name      = "";
  string       case_dir       = "tests/cases";
  int          errors         = 0;
  bit          finished       = 1'b0;
  longint      cycle          = 0;
  real         quiet_time     = 0.0;

  // armed after the first reset
  bit          pk_armed       = 1'b0;
  bit          reg_armed      = 1'b0;

  // output statistics
  longint      out_beats      = 0;
  real         first_out_time = 0.0;
  real         last_out_time  = 0.0;
  int          worst_latency  = 0;

  // register port history
  bit          req_at_edge    = 1'b0;
  bit          write_at_edge  = 1'b0;
  bit          ack_before     = 1'b0;
  logic [31:0] rdata_before   = '0;
  bit          read_access    = 1'b0;
  bit          reg_reset_seen = 1'b0;

  // host and reset timing
  real         ack_time       = 0.0;
  real         reset_time     = 0.0;
  logic [31:0] id_value       = '0;

  // beats since the last bf_sof
  int          warm_beats     = 0;

  // expected output beats, oldest first
  typedef struct {
    longint      cycle;
    logic        sof;
    logic [3:0]  flag;
    logic [47:0] data;
  } beat_t;

  beat_t expected[$];

  // ==========================================================================
  // Verdict
  // ==========================================================================

  function automatic void finish_run();
    if (finished) return;
    finished = 1'b1;
    if (errors == 0) $display("BENCH PASS");
    else             $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (errors >= ERROR_LIMIT) finish_run();
  endfunction

  // ==========================================================================
  // Output monitor
  // ==========================================================================

  always @(posedge clk) cycle <= cycle + 1;

  always @(negedge clk) begin
    beat_t beat;
    longint latency;
    if (pk_armed) begin
      assert (!$isunknown({pk_valid, pk_sof, pk_data, pk_flag}))
        else fail("a pk_ output is X or Z");

      if (!pk_valid && {pk_sof, pk_data, pk_flag} != '0)
        fail($sformatf("pk_sof/pk_data/pk_flag = %0d/%012h/%01h while pk_valid is 0",
                       pk_sof, pk_data, pk_flag));

      if (!rst_n && pk_valid)
        fail("pk_valid is 1 while rst_n is asserted");

      if (pk_valid) begin
        if (expected.size() == 0) begin
          fail($sformatf("output beat %012h/%01h with no input beat expecting it",
                         pk_data, pk_flag));
        end else begin
          beat = expected.pop_front();
          latency = cycle - beat.cycle;
          if (latency != LATENCY || latency > LATENCY_LIMIT)
            fail($sformatf("latency %0d cycles for the beat of cycle %0d", latency, beat.cycle));
          if (pk_sof !== beat.sof || pk_flag !== beat.flag || pk_data !== beat.data)
            fail($sformatf("beat of cycle %0d: got sof %0d flag %01h data %012h, expected sof %0d flag %01h data %012h",
                           beat.cycle, pk_sof, pk_flag, pk_data, beat.sof, beat.flag, beat.data));
          if (out_beats == 0) first_out_time = $realtime;
          last_out_time = $realtime;
          out_beats++;
          if (int'(latency) > worst_latency) worst_latency = int'(latency);
        end
      end

      while (expected.size() > 0 && cycle - expected[0].cycle >= LATENCY) begin
        fail($sformatf("no output beat for the input beat of cycle %0d", expected[0].cycle));
        void'(expected.pop_front());
      end
    end
  end

  // ==========================================================================
  // Register port monitor
  // ==========================================================================

  always @(posedge reg_clk) begin
    req_at_edge   = reg_req;
    write_at_edge = reg_write;
  end

  always @(negedge reg_clk) begin
    if (reg_armed) begin
      assert (!$isunknown({reg_ack, reg_rdata}))
        else fail("reg_ack or reg_rdata is X or Z");

      if (!reg_rst_n && (reg_ack || reg_rdata != '0))
        fail("reg_ack or reg_rdata is not 0 while reg_rst_n is asserted");

      if (reg_ack && !ack_before) begin
        if (!req_at_edge) fail("reg_ack rose with no request");
        read_access = !write_at_edge;
      end

      if (!reg_ack && ack_before && req_at_edge && !reg_reset_seen)
        fail("reg_ack fell while reg_req was still high");

      if (reg_rdata != '0 && !(reg_ack && read_access))
        fail($sformatf("reg_rdata = %08h outside the acknowledge of a read", reg_rdata));

      if (reg_ack && ack_before && reg_rdata != rdata_before)
        fail("reg_rdata changed while reg_ack was high");
    end
    ack_before     = reg_ack;
    rdata_before   = reg_rdata;
    reg_reset_seen = 1'b0;
  end

  // ==========================================================================
  // Stream driver
  // ==========================================================================

  // Every stream task starts and ends on a falling edge of clk, and the beat
  // driven there is taken by the next rising edge (input cycle = cycle).
  task automatic drive_idle();
    bf_valid = 1'b0;
    bf_sof   = 1'($urandom);
    bf_data  = 48'({$urandom, $urandom});
    scan_in  = 8'($urandom);
    @(negedge clk);
  endtask

  task automatic drive_beat(input bit sof, input logic [47:0] data, input bit accepted,
                            input logic [3:0] flag, input logic [47:0] result);
    bf_valid = 1'b1;
    bf_sof   = sof;
    bf_data  = data;
    scan_in  = 8'($urandom);
    if (accepted) expected.push_back('{cycle, sof, flag, result});
    @(negedge clk);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) drive_idle();
  endtask

  // Random beats with an idle cycle about one time in seven. In warm-up every
  // accepted beat comes out unchanged and unflagged.
  task automatic stream(input int beats, input bit first_sof, input bit accepted);
    logic [47:0] data;
    bit          sof;
    for (int i = 0; i < beats; i++) begin
      if (i > 0 && $urandom_range(6) == 0) drive_idle();
      data = 48'({$urandom, $urandom});
      sof  = first_sof && i == 0;
      if (sof) warm_beats = 0;
      if (accepted && warm_beats >= WARMUP_BEATS - 1)
        fail("bench sequence error: pass-through expected after warm-up");
      drive_beat(sof, data, accepted, 4'h0, data);
      if (accepted) warm_beats++;
    end
    bf_valid = 1'b0;
  endtask

  // one bf_sof per error
  task automatic make_frame_errors(input int count);
    repeat (count) stream(4, 1'b1, 1'b1);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // The monitors sample on the falling edge of clk. Asserting 10 ps later
  // keeps a reset started on that edge out of the race with them.
  task automatic assert_reset(input int which);
    #(0.01);
    reset_time = $realtime;
    if (which & MAIN) begin
      rst_n = 1'b0;
      expected.delete();
    end
    if (which & REG) begin
      reg_rst_n      = 1'b0;
      reg_reset_seen = 1'b1;
    end
  endtask

  task automatic release_reset(input int which);
    if (which & MAIN) rst_n     = 1'b1;
    if (which & REG)  reg_rst_n = 1'b1;
    if ($realtime + SETTLE_NS > quiet_time) quiet_time = $realtime + SETTLE_NS;
  endtask

  function automatic string reset_name(input int which);
    return which == MAIN ? "rst_n" : which == REG ? "reg_rst_n" : "both resets";
  endfunction

  // returns at the release
  task automatic pulse_reset(input int which, input real length_ns);
    assert_reset(which);
    #(length_ns);
    release_reset(which);
  endtask

  // ==========================================================================
  // Register host
  // ==========================================================================

  // Inputs change 10 ns after the rising edge of reg_clk. With start_now the
  // request is raised at once, so that the next rising edge already sees it.
  task automatic host_access(input bit write, input logic [7:0] address,
                             input logic [31:0] value, input bit start_now,
                             output logic [31:0] data, output bit done);
    int waited;
    data = '0;
    done = 1'b0;
    if (!start_now) begin
      @(posedge reg_clk);
      #(HOST_DELAY_NS);
    end

    // request phase, held through reg_rst_n
    reg_write = write;
    reg_addr  = address;
    reg_wdata = write ? value : $urandom;
    reg_req   = 1'b1;
    waited    = 0;
    while (!reg_ack) begin
      @(posedge reg_clk);
      #(HOST_DELAY_NS);
      if (++waited > ACCESS_LIMIT) begin
        fail($sformatf("no reg_ack for the %s of 0x%02h", write ? "write" : "read", address));
        reg_req = 1'b0;
        return;
      end
    end
    data     = reg_rdata;
    ack_time = $realtime;
    done     = 1'b1;

    // the host may keep the request up for a while after the acknowledge
    repeat ($urandom_range(2)) begin
      @(posedge reg_clk);
      #(HOST_DELAY_NS);
    end
    reg_req = 1'b0;

    // return to zero
    waited = 0;
    while (reg_ack) begin
      @(posedge reg_clk or negedge reg_rst_n);
      if (reg_rst_n) #(HOST_DELAY_NS);
      if (++waited > ACCESS_LIMIT) begin
        fail($sformatf("reg_ack stays high after the access to 0x%02h", address));
        return;
      end
    end
    reg_write = 1'($urandom);
    reg_addr  = 8'($urandom);
    reg_wdata = $urandom;
  endtask

  // drain and wait out resets
  task automatic prepare_access();
    idle(DRAIN_CYCLES);
    while ($realtime < quiet_time) drive_idle();
  endtask

  task automatic reg_write_word(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit          done;
    prepare_access();
    host_access(1'b1, address, value, 1'b0, unused, done);
    @(negedge clk);
  endtask

  task automatic reg_read_word(input logic [7:0] address, output logic [31:0] value);
    bit done;
    prepare_access();
    host_access(1'b0, address, '0, 1'b0, value, done);
    @(negedge clk);
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] value,
                            input logic [31:0] mask = '1);
    logic [31:0] data;
    reg_read_word(address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("read of 0x%02h gave %08h, expected %08h under mask %08h",
                     address, data, value, mask));
  endtask

  task automatic check_defaults();
    reg_expect(ADDR_CONTROL,   CONTROL_RESET);
    reg_expect(ADDR_K_SAMPLE,  K_SAMPLE_RESET);
    reg_expect(ADDR_K_CHANNEL, K_CHANNEL_RESET);
  endtask

  // The window length byte may be 12 to 16 but must not change between reads.
  task automatic check_id(input logic [31:0] data);
    if (data[31:8] != 24'h5246_01 || data[7:0] < 8'd12 || data[7:0] > 8'd16)
      fail($sformatf("ID reads %08h", data));
    else if (id_value != '0 && data != id_value)
      fail($sformatf("ID reads %08h, earlier %08h", data, id_value));
    id_value = data;
  endtask

  task automatic read_id();
    logic [31:0] data;
    reg_read_word(ADDR_ID, data);
    check_id(data);
  endtask

  // access length in clk cycles
  task automatic measure_access(input bit write, input logic [7:0] address,
                                input logic [31:0] value, output int cycles);
    logic [31:0] data;
    bit          done;
    longint      start;
    prepare_access();
    fork
      host_access(write, address, value, 1'b0, data, done);
      begin
        wait (reg_req === 1'b1);
        start = cycle;
        wait (reg_ack === 1'b1);
        wait (reg_ack === 1'b0);
        cycles = int'(cycle - start);
      end
    join
    @(negedge clk);
    $display("access to 0x%02h takes %0d clk cycles", address, cycles);
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================

  typedef enum {CMD_IDLE, CMD_BEAT, CMD_WRITE, CMD_READ, CMD_RESET, CMD_END} command_kind_t;

  typedef struct {
    command_kind_t kind;
    int            line;
    int            count;
    int            which;
    logic          sof;
    logic [47:0]   data;
    bit            accepted;
    logic [3:0]    flag;
    logic [47:0]   result;
    logic [7:0]    address;
    logic [31:0]   value;
  } command_t;

  command_t commands[$];
  command_t blank_command = '{kind: CMD_END, default: '0};
  real      case_time_ns  = 0.0;

  function automatic void split(input string text, ref string tokens[$]);
    int start = -1;
    tokens.delete();
    for (int i = 0; i <= text.len(); i++) begin
      byte c = (i < text.len()) ? text.getc(i) : 8'h20;
      bit  blank = (c == 8'h20 || c == 8'h09 || c == 8'h0A || c == 8'h0D);
      if (c == "#") begin
        if (start >= 0) tokens.push_back(text.substr(start, i - 1));
        return;
      end
      if (blank && start >= 0) begin
        tokens.push_back(text.substr(start, i - 1));
        start = -1;
      end else if (!blank && start < 0) begin
        start = i;
      end
    end
  endfunction

  function automatic bit parse_hex(input string text, input int digits, output logic [47:0] value);
    int nibble;
    value = '0;
    if (text.len() != digits) return 1'b0;
    for (int i = 0; i < digits; i++) begin
      byte c = text.getc(i);
      if      (c >= "0" && c <= "9") nibble = c - "0";
      else if (c >= "a" && c <= "f") nibble = c - "a" + 10;
      else if (c >= "A" && c <= "F") nibble = c - "A" + 10;
      else return 1'b0;
      value = {value[43:0], 4'(nibble)};
    end
    return 1'b1;
  endfunction

  function automatic bit parse_count(input string text, output int value);
    value = 0;
    if (text.len() == 0 || text.len() > 9) return 1'b0;
    for (int i = 0; i < text.len(); i++) begin
      byte c = text.getc(i);
      if (c < "0" || c > "9") return 1'b0;
      value = value * 10 + (c - "0");
    end
    return value > 0;
  endfunction

  function automatic bit parse_line(input string tokens[$], ref command_t command);
    logic [47:0] value;
    if (tokens[0] == "I") begin
      command.kind = CMD_IDLE;
      return tokens.size() == 2 && parse_count(tokens[1], command.count);

    end else if (tokens[0] == "B") begin
      command.kind = CMD_BEAT;
      if (tokens.size() != 4) return 1'b0;
      if (tokens[1] != "0" && tokens[1] != "1") return 1'b0;
      command.sof = tokens[1] == "1";
      if (!parse_hex(tokens[2], 12, command.data)) return 1'b0;
      if (tokens[3] == "-") begin
        command.accepted = 1'b0;
        return 1'b1;
      end
      command.accepted = 1'b1;
      if (tokens[3].len() != 14 || tokens[3].getc(1) != ":") return 1'b0;
      if (!parse_hex(tokens[3].substr(0, 0), 1, value)) return 1'b0;
      command.flag = value[3:0];
      return parse_hex(tokens[3].substr(2, 13), 12, command.result);

    end else if (tokens[0] == "W" || tokens[0] == "R") begin
      command.kind = tokens[0] == "W" ? CMD_WRITE : CMD_READ;
      if (tokens.size() != 3) return 1'b0;
      if (!parse_hex(tokens[1], 2, value)) return 1'b0;
      command.address = value[7:0];
      if (!parse_hex(tokens[2], 8, value)) return 1'b0;
      command.value = value[31:0];
      return 1'b1;

    end else if (tokens[0] == "X") begin
      command.kind = CMD_RESET;
      if (tokens.size() != 3) return 1'b0;
      if      (tokens[1] == "main") command.which = MAIN;
      else if (tokens[1] == "reg")  command.which = REG;
      else if (tokens[1] == "both") command.which = BOTH;
      else return 1'b0;
      return parse_count(tokens[2], command.count);

    end else if (tokens[0] == "E") begin
      command.kind = CMD_END;
      return tokens.size() == 1;
    end
    return 1'b0;
  endfunction

  // The whole file is read and checked before the first command runs.
  task automatic load_case(input string path);
    int       fd;
    int       number = 0;
    bit       ended  = 1'b0;
    string    text;
    string    tokens[$];
    command_t command;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"cannot open ", path});
      finish_run();
    end
    while ($fgets(text, fd) != 0) begin
      number++;
      split(text, tokens);
      if (tokens.size() == 0) continue;
      command      = blank_command;
      command.line = number;
      if (ended) begin
        fail($sformatf("%s:%0d: command after E", path, number));
        finish_run();
      end
      if (!parse_line(tokens, command)) begin
        while (text.len() > 0 && (text.getc(text.len() - 1) == 8'h0A || text.getc(text.len() - 1) == 8'h0D))
          text = text.substr(0, text.len() - 2);
        fail($sformatf("%s:%0d: cannot parse '%s'", path, number, text));
        finish_run();
      end
      if (command.kind == CMD_RESET && command.count < int'(MIN_RESET_NS)) begin
        fail($sformatf("%s:%0d: reset shorter than the specification's minimum", path, number));
        finish_run();
      end
      ended = command.kind == CMD_END;
      commands.push_back(command);

      // watchdog budget
      case (command.kind)
        CMD_IDLE:  case_time_ns += command.count * period_ns;
        CMD_BEAT:  case_time_ns += period_ns;
        CMD_RESET: case_time_ns += command.count + SETTLE_NS;
        default:   case_time_ns += DRAIN_CYCLES * period_ns + 20 * REG_PERIOD_NS;
      endcase
    end
    $fclose(fd);
    if (!ended) begin
      fail({path, ": no E at the end"});
      finish_run();
    end
    $display("%s: %0d commands", path, commands.size());
  endtask

  task automatic case_access(input command_t command);
    logic [31:0] data;
    bit          done;
    prepare_access();
    host_access(command.kind == CMD_WRITE, command.address, command.value,
                1'b0, data, done);
    if (done && command.kind == CMD_READ && data !== command.value)
      fail($sformatf("line %0d: read of 0x%02h gave %08h, expected %08h",
                     command.line, command.address, data, command.value));
    @(negedge clk);
  endtask

  // An asserted reset starts a little after the falling edge of clk, so the
  // monitor has already taken this cycle's output beat.
  task automatic case_reset(input command_t command);
    real delay   = period_ns * (0.1 + 0.35 * real'($urandom_range(1000)) / 1000.0);
    real release_at = $realtime + delay + command.count;
    if (release_at + SETTLE_NS > quiet_time) quiet_time = release_at + SETTLE_NS;
    fork
      begin
        #(delay);
        pulse_reset(command.which, real'(command.count));
      end
    join_none
  endtask

  task automatic run_case(input string name);
    load_case({case_dir, "/", name, ".case"});
    start_watchdog(2.0 * case_time_ns + 100_000.0);
    foreach (commands[i]) begin
      case (commands[i].kind)
        CMD_IDLE:  idle(commands[i].count);
        CMD_BEAT:  drive_beat(commands[i].sof, commands[i].data, commands[i].accepted,
                              commands[i].flag, commands[i].result);
        CMD_WRITE,
        CMD_READ:  case_access(commands[i]);
        CMD_RESET: case_reset(commands[i]);
        CMD_END:   idle(LATENCY_LIMIT + DRAIN_CYCLES);
      endcase
    end
    if (expected.size() != 0)
      fail($sformatf("%0d expected output beats never came", expected.size()));
  endtask

  // ==========================================================================
  // Directed runs
  // ==========================================================================

  // After a reset of the clk domain the first access that finds main_reset
  // low pushes the whole copy, so beats that follow it are judged.
  task automatic recover_main();
    reg_expect(ADDR_STATUS, '0, STATUS_BITS);
    reg_expect(ADDR_FRAME_ERRORS, '0);
  endtask

  // The STATUS read ahead of the stream waits for the push of the copy, so
  // the beats meet the written enable and not a copy still in transfer.
  task automatic expect_disabled();
    reg_expect(ADDR_STATUS, '0, STATUS_BITS);
    stream(48, 1'b1, 1'b0);
    reg_expect(ADDR_STATUS, '0, STATUS_BITS);
  endtask

  task automatic enable_and_sync();
    reg_write_word(ADDR_CONTROL, ENABLE);
    stream(32, 1'b1, 1'b1);
    reg_expect(ADDR_STATUS, SYNCED, STATUS_BITS);
  endtask

  task automatic write_in_cycle(input int delay_cycles, input logic [7:0] address,
                                input logic [31:0] value);
    logic [31:0] unused;
    bit          done;
    if (delay_cycles > 0) begin
      repeat (delay_cycles) @(posedge reg_clk);
      #(HOST_DELAY_NS);
    end
    host_access(1'b1, address, value, 1'b1, unused, done);
    if (!done) fail($sformatf("write %0d reg_clk cycles after the reset was lost", delay_cycles));
    @(negedge clk);
  endtask

  task automatic read_in_cycle(input int delay_cycles, input logic [7:0] address,
                               output logic [31:0] data);
    bit done;
    if (delay_cycles > 0) begin
      repeat (delay_cycles) @(posedge reg_clk);
      #(HOST_DELAY_NS);
    end
    host_access(1'b0, address, '0, 1'b1, data, done);
    if (!done) fail($sformatf("read %0d reg_clk cycles after the reset was lost", delay_cycles));
    @(negedge clk);
  endtask

  // reg_clk edges from the request to reg_ack
  task automatic measure_edges(input bit write, input logic [7:0] address,
                               input logic [31:0] value, output int edges);
    logic [31:0] data;
    bit          done;
    real         request_time;
    real         ack_rise_time;
    prepare_access();
    fork
      host_access(write, address, value, 1'b0, data, done);
      begin
        wait (reg_req === 1'b1);
        request_time = $realtime;
        wait (reg_ack === 1'b1);
        ack_rise_time = $realtime;
      end
    join
    @(negedge clk);
    edges = $rtoi($ceil((ack_rise_time - request_time) / REG_PERIOD_NS));
  endtask

  // The request rises 10 ns after an edge of reg_clk and reg_rst_n falls 5 ns
  // after the given number of further edges. From one edge on, the access has
  // its transfer in flight when the reset meets it.
  task automatic hold_through_reset(input bit write, input logic [7:0] address,
                                    input logic [31:0] value, input int edges,
                                    output logic [31:0] data);
    bit  done;
    real release_time;
    prepare_access();
    @(posedge reg_clk);
    #(HOST_DELAY_NS);
    fork
      host_access(write, address, value, 1'b1, data, done);
      begin
        repeat (edges) @(posedge reg_clk);
        #(5.0);
        pulse_reset(REG, RESET_NS);
        release_time = $realtime;
      end
    join
    @(negedge clk);
    if (!done || ack_time < release_time)
      fail($sformatf("%s of 0x%02h held through reg_rst_n at edge %0d was not served after the reset",
                     write ? "write" : "read", address, edges));
  endtask

  // --------------------------------------------------------------------------
  // reg_after_reset
  // --------------------------------------------------------------------------

  task automatic test_reg_after_reset();
    logic [31:0] data;
    int          write_edges;

    recover_main();
    reg_write_word(ADDR_K_SAMPLE, 32'h33);
    stream(32, 1'b1, 1'b1);

    // writes in the first eight cycles
    for (int which = MAIN; which <= REG; which++) begin
      for (int delay_cycles = 0; delay_cycles < 8; delay_cycles++) begin
        pulse_reset(which, RESET_NS + 7.3 * delay_cycles);
        write_in_cycle(delay_cycles, ADDR_CONTROL, 32'h0);
        expect_disabled();
        reg_expect(ADDR_CONTROL, 32'h0);
        reg_expect(ADDR_K_SAMPLE, which == MAIN ? 32'h33 : K_SAMPLE_RESET);
        reg_expect(ADDR_K_CHANNEL, K_CHANNEL_RESET);
        if (which == MAIN) reg_expect(ADDR_FRAME_ERRORS, '0);
        enable_and_sync();
        if (which == REG) reg_write_word(ADDR_K_SAMPLE, 32'h33);
      end
    end

    // requests held through reg_rst_n, up to the edge before reg_ack
    measure_edges(1'b1, ADDR_CONTROL, ENABLE | CLEAR, write_edges);
    for (int edges = 0; edges < write_edges; edges++) begin
      reg_write_word(ADDR_K_SAMPLE, 32'h33);
      hold_through_reset(1'b1, ADDR_CONTROL, 32'h0, edges, data);
      expect_disabled();
      reg_expect(ADDR_CONTROL, 32'h0);
      reg_expect(ADDR_K_SAMPLE, K_SAMPLE_RESET);
      enable_and_sync();

      make_frame_errors(1);
      hold_through_reset(1'b0, ADDR_FRAME_ERRORS, '0, edges, data);
      if (data != edges + 1)
        fail($sformatf("FRAME_ERRORS held through reg_rst_n at edge %0d reads %08h, expected %08h",
                       edges, data, edges + 1));
      hold_through_reset(1'b0, ADDR_STATUS, '0, edges, data);
      if (data != SYNCED)
        fail($sformatf("STATUS held through reg_rst_n at edge %0d reads %08h, expected %08h",
                       edges, data, SYNCED));
    end
  endtask

  // --------------------------------------------------------------------------
  // reset_sweep
  // --------------------------------------------------------------------------

  task automatic test_reset_sweep();
    logic [31:0] data;
    bit          done;
    int          read_cycles;
    int          write_cycles;
    int          count;

    recover_main();
    reg_write_word(ADDR_K_SAMPLE, 32'h44);
    stream(4, 1'b1, 1'b1);
    make_frame_errors(2);
    measure_access(1'b0, ADDR_FRAME_ERRORS, '0, read_cycles);
    reg_expect(ADDR_FRAME_ERRORS, 32'd2);

    // rst_n across a counter read
    pulse_reset(MAIN, RESET_NS);
    recover_main();
    for (int phase = 0; phase < 3; phase++) begin
      for (int offset = 0; offset <= read_cycles + 1; offset++) begin
        count = 1 + (offset + phase) % 3;
        stream(4, 1'b1, 1'b1);
        make_frame_errors(count);
        prepare_access();
        repeat (phase) @(posedge reg_clk);
        fork
          host_access(1'b0, ADDR_FRAME_ERRORS, '0, 1'b0, data, done);
          begin
            wait (reg_req === 1'b1);
            repeat (offset) @(negedge clk);
            #(period_ns * 0.1 * (1 + offset % 4));
            pulse_reset(MAIN, RESET_NS + 13.0 * phase);
          end
        join
        @(negedge clk);
        if (!done)
          fail($sformatf("counter read with rst_n at cycle %0d never completed", offset));
        else if (data != count && data != 0)
          fail($sformatf("counter read with rst_n at cycle %0d gave %08h, allowed %08h or 0",
                         offset, data, count));
        else if (ack_time < reset_time && data != count)
          fail($sformatf("counter read acknowledged before rst_n gave %08h", data));
        else if (ack_time > reset_time + RESET_NS)
          fail($sformatf("counter read with rst_n at cycle %0d completed only after the reset", offset));
        recover_main();
        reg_expect(ADDR_K_SAMPLE, 32'h44);
      end
    end

    // reg_rst_n across a clearing write
    stream(4, 1'b1, 1'b1);
    measure_access(1'b1, ADDR_CONTROL, ENABLE, write_cycles);
    for (int phase = 0; phase < 3; phase++) begin
      for (int offset = 0; offset <= write_cycles + 1; offset++) begin
        count = 1 + (offset + phase) % 3;
        make_frame_errors(count);
        prepare_access();
        repeat (phase) @(posedge reg_clk);
        fork
          host_access(1'b1, ADDR_CONTROL, ENABLE | CLEAR, 1'b0, data, done);
          begin
            wait (reg_req === 1'b1);
            repeat (offset) @(negedge clk);
            #(period_ns * 0.1 * (1 + offset % 4));
            pulse_reset(REG, RESET_NS + 13.0 * phase);
          end
        join
        @(negedge clk);
        if (!done)
          fail($sformatf("clearing write with reg_rst_n at cycle %0d never completed", offset));
        reg_expect(ADDR_FRAME_ERRORS, '0);
        check_defaults();
        reg_expect(ADDR_STATUS, SYNCED, STATUS_BITS);
        stream(16, 1'b0, 1'b1);
      end
    end

    // normal operation afterwards
    read_id();
    reg_write_word(ADDR_K_CHANNEL, 32'h1F);
    reg_expect(ADDR_K_CHANNEL, 32'h1F);
    make_frame_errors(3);
    reg_expect(ADDR_FRAME_ERRORS, 32'd3);
  endtask

  // --------------------------------------------------------------------------
  // min_reset
  // --------------------------------------------------------------------------

  task automatic test_min_reset();
    logic [31:0] unused;
    bit          done;
    int          write_cycles;
    int          frame_errors;
    bit          lost;

    // start reset, both at 160 ns
    recover_main();
    read_id();
    check_defaults();
    stream(48, 1'b1, 1'b1);
    reg_write_word(ADDR_K_SAMPLE, 32'h3C);
    reg_write_word(ADDR_K_CHANNEL, 32'h11);

    // rst_n alone, with output beats leaving
    // The reset is asserted just after a rising edge that sent a beat, so the
    // monitor samples the outputs before any clock edge in reset.
    stream(24, 1'b1, 1'b1);
    do begin
      @(posedge clk);
      #(period_ns * 0.2);
    end while (pk_valid !== 1'b1);
    pulse_reset(MAIN, MIN_RESET_NS);
    @(negedge clk);
    recover_main();
    reg_expect(ADDR_K_SAMPLE, 32'h3C);
    reg_expect(ADDR_K_CHANNEL, 32'h11);
    stream(48, 1'b1, 1'b1);
    make_frame_errors(2);
    reg_expect(ADDR_STATUS, SYNCED, STATUS_BITS);

    // reg_rst_n alone, stream running
    fork
      stream(120, 1'b0, 1'b1);
      begin
        repeat (10) @(negedge clk);
        pulse_reset(REG, MIN_RESET_NS);
      end
    join
    check_defaults();
    reg_expect(ADDR_FRAME_ERRORS, 32'd2);
    reg_expect(ADDR_STATUS, SYNCED, STATUS_BITS);

    // both
    pulse_reset(BOTH, MIN_RESET_NS);
    @(negedge clk);
    recover_main();
    check_defaults();
    stream(48, 1'b1, 1'b1);

    // each reset across a transfer
    measure_access(1'b1, ADDR_CONTROL, ENABLE, write_cycles);
    for (int which = MAIN; which <= BOTH; which++) begin
      for (int offset = 0; offset <= write_cycles + 1; offset++) begin
        if (which == MAIN) reg_write_word(ADDR_K_SAMPLE, 32'h3C);
        prepare_access();
        fork
          host_access(1'b1, ADDR_CONTROL, 32'h0, 1'b0, unused, done);
          begin
            wait (reg_req === 1'b1);
            repeat (offset) @(negedge clk);
            #(period_ns * 0.1 * (1 + offset % 4));
            pulse_reset(which, MIN_RESET_NS);
          end
        join
        @(negedge clk);
        if (!done)
          fail($sformatf("write with %s at cycle %0d never completed", reset_name(which), offset));
        // A write acknowledged before reg_rst_n is undone by that reset.
        lost = which != MAIN && ack_time < reset_time;
        if (which != REG) recover_main();
        if (lost) begin
          reg_expect(ADDR_STATUS, '0, STATUS_BITS);
          check_defaults();
          stream(32, 1'b1, 1'b1);
          reg_expect(ADDR_STATUS, SYNCED, STATUS_BITS);
        end else begin
          expect_disabled();
          reg_expect(ADDR_CONTROL, 32'h0);
          reg_expect(ADDR_K_SAMPLE, which == MAIN ? 32'h3C : K_SAMPLE_RESET);
          enable_and_sync();
        end
      end
    end

    // registers and counting afterwards
    pulse_reset(MAIN, MIN_RESET_NS);
    @(negedge clk);
    recover_main();
    stream(8, 1'b1, 1'b1);
    make_frame_errors(4);
    frame_errors = 4;
    reg_expect(ADDR_FRAME_ERRORS, frame_errors);
    read_id();
  endtask

  // --------------------------------------------------------------------------
  // first_access
  // --------------------------------------------------------------------------

  task automatic test_first_access();
    logic [31:0] data;
    bit          done;

    recover_main();
    stream(4, 1'b1, 1'b1);
    make_frame_errors(3);

    // counter read after reg_rst_n
    fork
      stream(160, 1'b0, 1'b1);
      begin
        repeat (20) @(negedge clk);
        pulse_reset(REG, RESET_NS);
        host_access(1'b0, ADDR_FRAME_ERRORS, '0, 1'b1, data, done);
        if (!done || data != 32'd3)
          fail($sformatf("first read after reg_rst_n: done %0d, counter %08h, expected 3", done, data));
      end
    join
    @(negedge clk);

    // write after reg_rst_n
    pulse_reset(REG, RESET_NS);
    write_in_cycle(0, ADDR_K_CHANNEL, 32'h2A);
    reg_expect(ADDR_K_CHANNEL, 32'h2A);
    reg_expect(ADDR_K_SAMPLE, K_SAMPLE_RESET);
    reg_expect(ADDR_CONTROL, CONTROL_RESET);
    stream(16, 1'b0, 1'b1);

    // ID read after reg_rst_n
    pulse_reset(REG, RESET_NS);
    host_access(1'b0, ADDR_ID, '0, 1'b1, data, done);
    @(negedge clk);
    if (!done) fail("ID read after reg_rst_n never completed");
    check_id(data);

    // STATUS in each of the first eight cycles after reg_rst_n, push in flight
    for (int delay_cycles = 0; delay_cycles < 8; delay_cycles++) begin
      pulse_reset(REG, RESET_NS);
      read_in_cycle(delay_cycles, ADDR_STATUS, data);
      if (data != SYNCED)
        fail($sformatf("STATUS read %0d cycles after reg_rst_n gave %08h, expected %08h",
                       delay_cycles, data, SYNCED));
    end

    // STATUS in each of the first eight cycles after rst_n
    // A read raised at the release still meets main_reset. One raised three
    // edges later or more waits for the push and is served by its own transfer.
    for (int delay_cycles = 0; delay_cycles < 8; delay_cycles++) begin
      pulse_reset(MAIN, RESET_NS);
      read_in_cycle(delay_cycles, ADDR_STATUS, data);
      if (data != (MAIN_RESET | PENDING) && data != '0)
        fail($sformatf("STATUS read %0d cycles after rst_n gave %08h", delay_cycles, data));
      else if (delay_cycles == 0 && data != (MAIN_RESET | PENDING))
        fail($sformatf("STATUS read in the first cycle after rst_n gave %08h", data));
      else if (delay_cycles > 2 && data != '0)
        fail($sformatf("STATUS read %0d cycles after rst_n gave %08h, expected 0", delay_cycles, data));
    end

    // reads while rst_n is held, reg_clk domain running
    recover_main();
    stream(4, 1'b1, 1'b1);
    make_frame_errors(2);
    reg_expect(ADDR_FRAME_ERRORS, 32'd2);
    idle(DRAIN_CYCLES);
    assert_reset(MAIN);
    repeat (40) @(negedge clk);
    host_access(1'b0, ADDR_FRAME_ERRORS, '0, 1'b0, data, done);
    if (!done || data != 0)
      fail($sformatf("counter read during rst_n: done %0d, counter %08h", done, data));
    host_access(1'b0, ADDR_STATUS, '0, 1'b0, data, done);
    if (!done || data != (MAIN_RESET | PENDING))
      fail($sformatf("STATUS read during rst_n: done %0d, STATUS %08h", done, data));
    release_reset(MAIN);

    // power-up order: reg_rst_n released first, so no snapshot was ever taken
    idle(DRAIN_CYCLES);
    assert_reset(BOTH);
    #(RESET_NS);
    release_reset(REG);
    repeat (12) @(posedge reg_clk);
    host_access(1'b0, ADDR_FLAGGED0, '0, 1'b0, data, done);
    if (!done || data != 0)
      fail($sformatf("counter read before rst_n release: done %0d, counter %08h", done, data));
    release_reset(MAIN);
    check_defaults();

    // counter read after rst_n
    recover_main();
    stream(4, 1'b1, 1'b1);
    make_frame_errors(2);
    reg_expect(ADDR_FRAME_ERRORS, 32'd2);
    pulse_reset(MAIN, RESET_NS);
    host_access(1'b0, ADDR_FRAME_ERRORS, '0, 1'b1, data, done);
    @(negedge clk);
    if (!done || data != 0)
      fail($sformatf("counter read after rst_n: done %0d, counter %08h", done, data));

    // write after rst_n
    pulse_reset(MAIN, RESET_NS);
    write_in_cycle(0, ADDR_CONTROL, 32'h0);
    expect_disabled();
    reg_expect(ADDR_CONTROL, 32'h0);
    enable_and_sync();

    // No transfer can finish within five clk cycles of the release, because
    // main_reset and the request each pass a two-stage synchronizer. So the
    // bf_sof beats of those cycles, and the frame after them, are discarded.
    for (int which = MAIN; which <= BOTH; which += 2) begin
      #(period_ns * 0.3);
      assert_reset(which);
      repeat (24) @(negedge clk);
      release_reset(which);
      repeat (5) drive_beat(1'b1, 48'({$urandom, $urandom}), 1'b0, 4'h0, '0);
      stream(100, 1'b0, 1'b0);
      recover_main();
      stream(32, 1'b1, 1'b1);
      reg_expect(ADDR_STATUS, SYNCED, STATUS_BITS);
    end

    // write after both resets
    pulse_reset(BOTH, RESET_NS);
    write_in_cycle(0, ADDR_K_SAMPLE, 32'h27);
    reg_expect(ADDR_K_SAMPLE, 32'h27);
    reg_expect(ADDR_CONTROL, CONTROL_RESET);
    recover_main();
    stream(32, 1'b1, 1'b1);
  endtask

  // --------------------------------------------------------------------------
  // flags
  // --------------------------------------------------------------------------

  // Every channel holds a constant power, with now and then one impulse in a
  // window. The time median is then the channel's own power and the MAD is
  // 0, so the expected flags and substitutes follow from the powers alone.
  localparam int CHANNELS = 2048;
  localparam int GROUPS   = 512;

  logic [11:0] channel_power    [CHANNELS];
  int          last_impulse     [CHANNELS];
  longint      flagged_samples  [4] = '{default: 0};
  longint      flagged_channels     = 0;
  int          frame_group          = 0;
  int          frame_number         = 0;
  logic [7:0]  k_channel            = 8'h08;
  bit          bypass               = 1'b0;

  function automatic int mirrored(input int channel);
    if (channel < 0)         return -channel;
    if (channel >= CHANNELS) return 2 * (CHANNELS - 1) - channel;
    return channel;
  endfunction

  function automatic int frequency_median(input int channel);
    int values[$];
    for (int j = -2; j <= 2; j++) values.push_back(channel_power[mirrored(channel + j)]);
    values.sort();
    return values[2];
  endfunction

  // one beat of the current group
  task automatic flag_beat(input int beat, input bit warm_up);
    logic [47:0] data;
    logic [47:0] result;
    logic [3:0]  flag;
    int          channel;
    int          time_index;
    int          median;
    int          deviation;
    int          sample;
    bit          sample_flag;
    bit          channel_flag;

    time_index = 8 * frame_number + beat;
    for (int lane = 0; lane < 4; lane++) begin
      channel = 4 * frame_group + lane;
      sample  = channel_power[channel];
      if (!warm_up && time_index - last_impulse[channel] >= 16 && $urandom_range(31) == 0) begin
        sample = (sample + 1 + $urandom_range(4094)) % 4096;
        last_impulse[channel] = time_index;
      end
      median       = frequency_median(channel);
      deviation    = channel_power[channel] > median ? channel_power[channel] - median
                                                     : median - channel_power[channel];
      sample_flag  = !warm_up && sample != channel_power[channel];
      channel_flag = !warm_up && 16 * deviation > k_channel * median;
      flag[lane]              = sample_flag || channel_flag;
      data[12 * lane +: 12]   = 12'(sample);
      result[12 * lane +: 12] = (flag[lane] && !bypass) ? 12'(median) : 12'(sample);
      flagged_samples[lane]  += sample_flag;
      flagged_channels       += channel_flag;
    end
    drive_beat(frame_group == 0 && beat == 0, data, 1'b1, flag, result);
  endtask

  function automatic void next_group();
    frame_group = (frame_group + 1) % GROUPS;
    if (frame_group == 0) frame_number++;
  endfunction

  // beats of whole groups, continuing the frame
  task automatic flag_groups(input int groups, input bit warm_up);
    repeat (groups) begin
      for (int beat = 0; beat < 8; beat++) begin
        if ($urandom_range(6) == 0) drive_idle();
        flag_beat(beat, warm_up);
      end
      next_group();
    end
    bf_valid = 1'b0;
  endtask

  // Warm-up ends during a STATUS read. The snapshot edge precedes the
  // acknowledge, which passes two synchronizer stages and then the reg_ack
  // flip-flop, so it lies more than two reg_clk periods before reg_ack
  // rises. The last warm-up beat is taken inside that span, so the read
  // must still show warm at 0.
  task automatic finish_warm_up_in_read();
    logic [31:0] data;
    bit          done;
    real         request_time;
    real         ack_rise_time;
    real         beat_time;
    int          edges;

    flag_groups(2 * GROUPS - 1, 1'b1);
    for (int beat = 0; beat < 7; beat++) flag_beat(beat, 1'b1);
    bf_valid = 1'b0;

    // length of a STATUS read in reg_clk edges
    prepare_access();
    fork
      host_access(1'b0, ADDR_STATUS, '0, 1'b0, data, done);
      begin
        wait (reg_req === 1'b1);
        request_time = $realtime;
        wait (reg_ack === 1'b1);
        ack_rise_time = $realtime;
      end
    join
    @(negedge clk);
    edges = $rtoi($ceil((ack_rise_time - request_time) / REG_PERIOD_NS));
    if ((data & STATUS_BITS) != SYNCED)
      fail($sformatf("STATUS reads %08h one beat before the end of warm-up", data));

    // last beat one reg_clk period ahead of the expected acknowledge
    prepare_access();
    fork
      host_access(1'b0, ADDR_STATUS, '0, 1'b0, data, done);
      begin
        wait (reg_req === 1'b1);
        wait (reg_ack === 1'b1);
        ack_rise_time = $realtime;
      end
      begin
        wait (reg_req === 1'b1);
        repeat (edges - 1) @(posedge reg_clk);
        @(negedge clk);
        beat_time = $realtime + period_ns / 2.0;
        flag_beat(7, 1'b1);
        bf_valid = 1'b0;
      end
    join
    next_group();
    @(negedge clk);
    $display("last warm-up beat taken %0.3f ns before reg_ack of the STATUS read",
             ack_rise_time - beat_time);
    if (!done)
      fail("STATUS read across the end of warm-up never completed");
    else if (beat_time >= ack_rise_time || beat_time <= ack_rise_time - 2.0 * REG_PERIOD_NS)
      fail($sformatf("last warm-up beat at %0.3f ns missed the STATUS read acknowledged at %0.3f ns",
                     beat_time, ack_rise_time));
    else if ((data & STATUS_BITS) != SYNCED)
      fail($sformatf("STATUS reads %08h, but warm-up ended %0.3f ns before reg_ack rose",
                     data, ack_rise_time - beat_time));
  endtask

  task automatic check_counters();
    $display("counters: samples %0d %0d %0d %0d, channels %0d", flagged_samples[0],
             flagged_samples[1], flagged_samples[2], flagged_samples[3], flagged_channels);
    for (int lane = 0; lane < 4; lane++)
      reg_expect(8'h20 + 8'(4 * lane), 32'(flagged_samples[lane]));
    reg_expect(8'h30, 32'(flagged_channels));
    reg_expect(ADDR_FRAME_ERRORS, '0);
  endtask

  task automatic set_channel_rule(input logic [7:0] k, input bit pass);
    k_channel = k;
    bypass    = pass;
    reg_write_word(ADDR_K_CHANNEL, {24'h0, k});
    reg_write_word(ADDR_CONTROL, ENABLE | (pass ? 32'h2 : 32'h0));
  endtask

  task automatic test_flags();
    // powers over the whole range, with zeros and full scale at the band edges
    for (int channel = 0; channel < CHANNELS; channel++) begin
      channel_power[channel] = 12'($urandom_range(4095) >> $urandom_range(5));
      last_impulse[channel]  = -16;
    end
    channel_power[0]            = 12'd0;
    channel_power[2]            = 12'd4095;
    channel_power[CHANNELS - 1] = 12'd0;
    channel_power[CHANNELS - 3] = 12'd4095;
    flagged_samples = '{default: 0};

    recover_main();

    // two frames of warm-up
    finish_warm_up_in_read();
    reg_expect(ADDR_STATUS, SYNCED | WARM, STATUS_BITS);
    check_counters();

    // the channel rule at several thresholds, every k_channel bit used
    flag_groups(GROUPS / 2, 1'b0);
    check_counters();
    set_channel_rule(8'h21, 1'b0);
    flag_groups(GROUPS / 2, 1'b0);
    check_counters();
    set_channel_rule(8'h5E, 1'b1);
    flag_groups(GROUPS / 2, 1'b0);
    check_counters();

    // clear, then one more setting
    reg_write_word(ADDR_CONTROL, ENABLE | CLEAR);
    flagged_samples  = '{default: 0};
    flagged_channels = 0;
    check_counters();
    set_channel_rule(8'h93, 1'b0);
    flag_groups(GROUPS / 2, 1'b0);
    check_counters();
    reg_expect(ADDR_STATUS, SYNCED | WARM, STATUS_BITS);
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  task automatic start_watchdog(input real limit_ns);
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: the run is still going after %0.0f ns", limit_ns));
        finish_run();
      end
    join_none
  endtask

  initial begin : sequencer
    real start_reset_ns;

    // plusargs
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
      fail("+period_ns is missing");
      finish_run();
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("+test is missing");
      finish_run();
    end
    // Without +phase_ps the phase follows from the test name, so that every
    // run still meets reg_clk at its own phase.
    if (!$value$plusargs("phase_ps=%d", phase_ps))
      for (int i = 0; i < test_name.len(); i++)
        phase_ps = (phase_ps * 31 + test_name.getc(i)) % 40_000;
    void'($value$plusargs("cases=%s", case_dir));
    $display("test %s, clk %0.3f ns, reg_clk phase %0d ps", test_name, period_ns, phase_ps);

    // clocks
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(phase_ps / 1000.0);
        forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
      end
    join_none

    // Both resets go low just after time 0, so the asynchronous reset of
    // every flip-flop sees an edge, and the monitors start two edges later.
    start_reset_ns = (test_name == "min_reset") ? MIN_RESET_NS : RESET_NS;
    #(1.0);
    fork
      pulse_reset(BOTH, start_reset_ns);
      begin
        repeat (2) @(negedge clk);
        pk_armed = 1'b1;
      end
      begin
        repeat (2) @(negedge reg_clk);
        reg_armed = 1'b1;
      end
    join
    @(negedge clk);

    case (test_name)
      "workload", "idle", "mad", "config", "soferr", "reset": begin
        idle(START_CYCLES);
        run_case(test_name);
      end
      "reg_after_reset": begin
        start_watchdog(400_000.0);
        test_reg_after_reset();
      end
      "reset_sweep": begin
        start_watchdog(1_000_000.0);
        test_reset_sweep();
      end
      "min_reset": begin
        start_watchdog(1_000_000.0);
        test_min_reset();
      end
      "first_access": begin
        start_watchdog(200_000.0);
        test_first_access();
      end
      "flags": begin
        start_watchdog(400_000.0);
        test_flags();
      end
      default: fail({"unknown test ", test_name});
    endcase

    idle(LATENCY_LIMIT + DRAIN_CYCLES);
    if (expected.size() != 0)
      fail($sformatf("%0d expected output beats never came", expected.size()));

    $display("%0d output beats checked in %0.1f us", out_beats, $realtime / 1000.0);
    if (test_name == "workload") begin
      if (out_beats < 2) fail("too few output beats for the throughput figure");
      $display("FIGURE msamples_per_s %0.1f",
               4000.0 * out_beats / (last_out_time - first_out_time + period_ns));
      $display("FIGURE latency_cycles %0d", worst_latency);
    end
    finish_run();
  end

endmodule
