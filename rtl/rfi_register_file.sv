// ----------------------------------------------------------------------------
// rfi_register_file.sv    Host port, master copy and transfer request
// ----------------------------------------------------------------------------

module rfi_register_file #(
  parameter int WINDOW_LENGTH = 16
) (
  input  logic             reg_clk,
  input  logic             reg_rst_n,
  input  logic             main_reset,
  input  logic             reg_req,
  input  logic             reg_write,
  input  logic [7:0]       reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,
  output logic             transfer_request,
  output logic             transfer_enable,
  output logic             transfer_bypass,
  output logic [7:0]       transfer_k_sample,
  output logic [7:0]       transfer_k_channel,
  output logic             transfer_clear,
  input  logic             transfer_acknowledge,
  input  logic [5:0][31:0] snapshot_counters,
  input  logic             snapshot_synced,
  input  logic             snapshot_warm
);

  // Register map
  localparam logic [7:0]  ADDR_ID        = 8'h00;
  localparam logic [7:0]  ADDR_CONTROL   = 8'h04;
  localparam logic [7:0]  ADDR_K_SAMPLE  = 8'h08;
  localparam logic [7:0]  ADDR_K_CHANNEL = 8'h0C;
  localparam logic [7:0]  ADDR_STATUS    = 8'h10;
  localparam logic [2:0]  ADDR_COUNTERS  = 3'b001;
  localparam logic [31:0] ID_VALUE       = {24'h524601, 8'(WINDOW_LENGTH)};

  // Acknowledge synchronizer
  logic acknowledge_synced;

  sync_bit u_acknowledge_sync (
    .clk      (reg_clk),
    .rst_n    (reg_rst_n),
    .data_in  (transfer_acknowledge),
    .data_out (acknowledge_synced)
  );

  // Address decode
  logic       select_id;
  logic       select_control;
  logic       select_k_sample;
  logic       select_k_channel;
  logic       select_status;
  logic       select_counter;
  logic [2:0] counter_index;

  assign select_id        = reg_addr == ADDR_ID;
  assign select_control   = reg_addr == ADDR_CONTROL;
  assign select_k_sample  = reg_addr == ADDR_K_SAMPLE;
  assign select_k_channel = reg_addr == ADDR_K_CHANNEL;
  assign select_status    = reg_addr == ADDR_STATUS;
  assign counter_index    = reg_addr[4:2];
  assign select_counter   = (reg_addr[7:5] == ADDR_COUNTERS) && (reg_addr[1:0] == 2'b00) && (counter_index <= 3'd5);

  // Access sequence
  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_TRANSFER,
    STATE_DONE
  } state_t;

  state_t state;
  logic   stale;
  logic   channel_free;
  logic   serve;
  logic   start_access;
  logic   start_push;

  assign channel_free = !transfer_request && !acknowledge_synced;

  // While the clock domain is in reset an access is served with no transfer
  assign serve        = (state == STATE_IDLE) && reg_req && (main_reset || (!stale && channel_free));
  assign start_access = serve && !main_reset && (reg_write ? (select_control || select_k_sample || select_k_channel)
                                                           : (select_status || select_counter));
  assign start_push   = (state != STATE_TRANSFER) && stale && !main_reset && channel_free;

  // Master copy
  logic       enable;
  logic       bypass;
  logic [7:0] k_sample;
  logic [7:0] k_channel;
  logic       write_control;
  logic       write_k_sample;
  logic       write_k_channel;
  logic       next_enable;
  logic       next_bypass;
  logic [7:0] next_k_sample;
  logic [7:0] next_k_channel;

  assign write_control   = serve && reg_write && select_control;
  assign write_k_sample  = serve && reg_write && select_k_sample;
  assign write_k_channel = serve && reg_write && select_k_channel;

  assign next_enable    = write_control   ? reg_wdata[0]   : enable;
  assign next_bypass    = write_control   ? reg_wdata[1]   : bypass;
  assign next_k_sample  = write_k_sample  ? reg_wdata[7:0] : k_sample;
  assign next_k_channel = write_k_channel ? reg_wdata[7:0] : k_channel;

  // Read data
  logic        pending;
  logic [31:0] read_value;

  assign pending = stale || main_reset || (transfer_request && !acknowledge_synced);

  always_comb begin
    read_value = '0;
    if (!reg_write) begin
      if (select_id) begin
        read_value = ID_VALUE;
      end
      if (select_control) begin
        read_value[1:0] = {bypass, enable};
      end
      if (select_k_sample) begin
        read_value[7:0] = k_sample;
      end
      if (select_k_channel) begin
        read_value[7:0] = k_channel;
      end
      if (select_status) begin
        read_value[3:0] = {pending, main_reset, 2'b00};
        if (!main_reset) begin
          read_value[1:0] = {snapshot_warm, snapshot_synced};
        end
      end
      if (select_counter && !main_reset) begin
        read_value = snapshot_counters[counter_index];
      end
    end
  end

  // Handshakes and master copy
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      state            <= STATE_IDLE;
      reg_ack          <= 1'b0;
      reg_rdata        <= '0;
      transfer_request <= 1'b0;
      stale            <= 1'b1;
      enable           <= 1'b1;
      bypass           <= 1'b0;
      k_sample         <= 8'h50;
      k_channel        <= 8'h08;
    end else begin
      enable    <= next_enable;
      bypass    <= next_bypass;
      k_sample  <= next_k_sample;
      k_channel <= next_k_channel;

      if (start_push || start_access) begin
        transfer_request <= 1'b1;
      end else if (main_reset || acknowledge_synced) begin
        transfer_request <= 1'b0;
      end

      if (main_reset) begin
        stale <= 1'b1;
      end else if (transfer_request && acknowledge_synced) begin
        stale <= 1'b0;
      end

      unique case (state)
        STATE_IDLE: begin
          if (start_access) begin
            state <= STATE_TRANSFER;
          end else if (serve) begin
            reg_ack   <= 1'b1;
            reg_rdata <= read_value;
            state     <= STATE_DONE;
          end
        end

        // A reset of the clock domain ends the wait, and the access then
        // completes as one that arrived during that reset.
        STATE_TRANSFER: begin
          if (main_reset || acknowledge_synced) begin
            reg_ack   <= 1'b1;
            reg_rdata <= read_value;
            state     <= STATE_DONE;
          end
        end

        STATE_DONE: begin
          if (!reg_req) begin
            reg_ack   <= 1'b0;
            reg_rdata <= '0;
            state     <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Transfer data, held from the request until the acknowledge returns.
  // These flip-flops have no reset, so that a reset of the register port
  // never changes data that the clock domain may be capturing.
  always_ff @(posedge reg_clk) begin
    if (start_push || start_access) begin
      transfer_enable    <= next_enable;
      transfer_bypass    <= next_bypass;
      transfer_k_sample  <= next_k_sample;
      transfer_k_channel <= next_k_channel;
      transfer_clear     <= write_control && reg_wdata[2];
    end
  end

  // Write data above bit 7 is never stored
  logic [23:0] unused_write_data;

  assign unused_write_data = reg_wdata[31:8];

endmodule
