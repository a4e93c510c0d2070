// Core half of the configuration and counter crossings.
// We take the held configuration word into the core copy on a synchronized request and acknowledge it,
// and answer a counter read by registering the index, then the value into a held word, then acknowledging.
// Each acknowledge falls as soon as the request falls or the fabric is seen in reset, so a reset of the
// fabric in mid-transfer leaves the channel idle on this side.
module pdct_cdc_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // fabric side
  input  logic [69:0] config_hold,
  input  logic        config_request,
  output logic        config_ack,
  input  logic [3:0]  read_index_hold,
  input  logic        read_request,
  output logic        read_ack,
  output logic [31:0] read_data_hold,
  input  logic        fabric_up,
  output logic        core_alive,
  output logic        core_up,

  // core side
  input  logic        core_ready,
  output logic [3:0]  count_index,
  input  logic [31:0] count_value,
  output logic        cfg_wheel_enable,
  output logic        cfg_reap_enable,
  output logic [15:0] cfg_tick_div,
  output logic [15:0] cfg_rto_period,
  output logic [15:0] cfg_cw_period,
  output logic [15:0] cfg_idle_timeout,
  output logic [3:0]  cfg_max_retry
);

  // Reset values of CTRL, TICK_DIV, RTO_PERIOD, CW_PERIOD, IDLE_TIMEOUT and MAX_RETRY
  localparam logic [69:0] CONFIG_DEFAULT = {4'd7, 16'd1024, 16'd64, 16'd16, 16'd1, 2'b11};

  logic [5:0]  wake_count;
  logic        fabric_up_sync;
  logic        config_request_sync;
  logic        read_request_sync;
  logic        config_load;
  logic [69:0] config_copy;
  logic        config_clk;
  logic        read_index_load;
  logic        read_capture;
  logic        read_data_clk;

  // Synchronizers
  pdct_sync u_sync_fabric_up (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (fabric_up),
    .q     (fabric_up_sync)
  );

  pdct_sync u_sync_config_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (config_request),
    .q     (config_request_sync)
  );

  pdct_sync u_sync_read_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (read_request),
    .q     (read_request_sync)
  );

  // Core status
  // After our reset we stay asleep for 64 cycles, so the fabric sees core_alive low and drops a request
  // still in flight before we act on anything from the other side.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake_count <= '0;
      core_alive <= 1'b0;
      core_up <= 1'b0;
    end else begin
      if (!core_alive) begin
        wake_count <= wake_count + 6'd1;
      end
      core_alive <= core_alive | (&wake_count);
      core_up <= core_ready;
    end
  end

  // Configuration copy
  assign config_load = core_alive & fabric_up_sync & config_request_sync & ~config_ack;

  pdct_clock_gate u_gate_config (
    .clk     (clk),
    .en      (config_load),
    .test_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      config_copy <= CONFIG_DEFAULT;
    end else if (config_load) begin
      config_copy <= config_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_ack <= 1'b0;
    end else begin
      config_ack <= (config_ack | config_load) & config_request_sync & fabric_up_sync;
    end
  end

  assign cfg_wheel_enable = config_copy[0];
  assign cfg_reap_enable = config_copy[1] & (config_copy[65:50] != 16'd0);
  assign cfg_tick_div = config_copy[17:2];
  assign cfg_rto_period = config_copy[33:18];
  assign cfg_cw_period = config_copy[49:34];
  assign cfg_idle_timeout = config_copy[65:50];
  assign cfg_max_retry = config_copy[69:66];

  // Counter read
  // The index is registered before the counter select, so only flop-to-flop paths cross.
  assign read_index_load = core_up & fabric_up_sync & read_request_sync & ~read_ack & ~read_capture;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_index <= '0;
      read_capture <= 1'b0;
      read_ack <= 1'b0;
    end else begin
      if (read_index_load) begin
        count_index <= read_index_hold;
      end
      read_capture <= read_index_load;
      read_ack <= (read_ack | read_capture) & read_request_sync & fabric_up_sync;
    end
  end

  // Held counter value
  // No reset on purpose: a core reset must not change a word the fabric may be sampling.
  pdct_clock_gate u_gate_read_data (
    .clk     (clk),
    .en      (read_capture),
    .test_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (rst_n & read_capture) begin
      read_data_hold <= count_value;
    end
  end

endmodule
