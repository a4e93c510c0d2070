// AHB-Lite slave with the fabric configuration registers.
// Registers and STATUS answer at once, and every register write is handed to the crossing. Counter reads
// insert wait states until the value comes back from the core. hresetn is used directly, so the first
// transfer after its release is taken.
module pdct_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_en,

  // AHB-Lite
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  // Registers are at most 16 bits wide, so the upper write data is never stored.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] hwdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  // crossing
  output logic [69:0] config_word,
  output logic        config_changed,
  output logic        read_start,
  output logic [3:0]  read_index,
  input  logic        read_done,
  input  logic        read_error,
  input  logic [31:0] read_data,
  input  logic        core_ready,
  input  logic        config_pending
);

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_ERROR,
    PHASE_COUNT
  } phase_t;

  // Register numbers, haddr[4:2]
  localparam logic [2:0] REG_CTRL = 3'd0;
  localparam logic [2:0] REG_TICK_DIV = 3'd2;
  localparam logic [2:0] REG_RTO_PERIOD = 3'd3;
  localparam logic [2:0] REG_CW_PERIOD = 3'd4;
  localparam logic [2:0] REG_IDLE_TIMEOUT = 3'd5;
  localparam logic [2:0] REG_MAX_RETRY = 3'd6;

  phase_t      phase;
  logic        accept;
  logic        is_config;
  logic        is_status;
  logic        is_count;
  logic        bad_transfer;
  logic        write_pending;
  logic [2:0]  write_select;
  logic        register_clk;
  logic [31:0] config_read;
  logic [31:0] status_read;

  logic [1:0]  ctrl;
  logic [15:0] tick_div;
  logic [15:0] rto_period;
  logic [15:0] cw_period;
  logic [15:0] idle_timeout;
  logic [3:0]  max_retry;

  logic [1:0]  ctrl_next;
  logic [15:0] tick_div_next;
  logic [15:0] rto_period_next;
  logic [15:0] cw_period_next;
  logic [15:0] idle_timeout_next;
  logic [3:0]  max_retry_next;

  // Address phase decode
  assign accept = hsel & hready & (htrans == 2'b10 || htrans == 2'b11);
  assign is_config = haddr[11:5] == 7'd0 && haddr[4:2] != 3'd1 && haddr[4:2] != 3'd7;
  assign is_status = haddr[11:2] == 10'h001;
  assign is_count = haddr[11:8] == 4'h1 && haddr[7:2] < 6'd11;
  assign bad_transfer = hsize != 3'b010 || haddr[1:0] != 2'b00 || !(is_config || is_status || is_count)
                        || (hwrite && !is_config);

  // Register write in the data phase
  always_comb begin
    ctrl_next = ctrl;
    tick_div_next = tick_div;
    rto_period_next = rto_period;
    cw_period_next = cw_period;
    idle_timeout_next = idle_timeout;
    max_retry_next = max_retry;
    if (write_pending) begin
      case (write_select)
        REG_CTRL:         ctrl_next = hwdata[1:0];
        REG_TICK_DIV:     tick_div_next = hwdata[15:0];
        REG_RTO_PERIOD:   rto_period_next = hwdata[15:0];
        REG_CW_PERIOD:    cw_period_next = hwdata[15:0];
        REG_IDLE_TIMEOUT: idle_timeout_next = hwdata[15:0];
        REG_MAX_RETRY:    max_retry_next = hwdata[3:0];
        default:          ;
      endcase
    end
  end

  pdct_clock_gate u_gate_registers (
    .clk     (hclk),
    .en      (write_pending),
    .test_en (scan_en),
    .rst_n   (hresetn),
    .gclk    (register_clk)
  );

  always_ff @(posedge register_clk) begin
    if (!hresetn) begin
      ctrl <= 2'b11;
      tick_div <= 16'd1;
      rto_period <= 16'd16;
      cw_period <= 16'd64;
      idle_timeout <= 16'd1024;
      max_retry <= 4'd7;
    end else begin
      ctrl <= ctrl_next;
      tick_div <= tick_div_next;
      rto_period <= rto_period_next;
      cw_period <= cw_period_next;
      idle_timeout <= idle_timeout_next;
      max_retry <= max_retry_next;
    end
  end

  assign config_word = {max_retry, idle_timeout, cw_period, rto_period, tick_div, ctrl};
  assign config_changed = write_pending;

  // Read data
  // A read right behind a write to the same register sees the new value, because it reads the next state.
  always_comb begin
    case (haddr[4:2])
      REG_CTRL:         config_read = {30'd0, ctrl_next};
      REG_TICK_DIV:     config_read = {16'd0, tick_div_next};
      REG_RTO_PERIOD:   config_read = {16'd0, rto_period_next};
      REG_CW_PERIOD:    config_read = {16'd0, cw_period_next};
      REG_IDLE_TIMEOUT: config_read = {16'd0, idle_timeout_next};
      REG_MAX_RETRY:    config_read = {28'd0, max_retry_next};
      default:          config_read = '0;
    endcase
  end

  assign status_read = {30'd0, config_pending, core_ready};

  // Transfer control
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      phase <= PHASE_IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= '0;
      write_pending <= 1'b0;
      write_select <= '0;
      read_index <= '0;
    end else begin
      write_pending <= 1'b0;

      case (phase)
        PHASE_IDLE: begin
          hreadyout <= 1'b1;
          hresp <= 1'b0;
          if (accept) begin
            if (bad_transfer) begin
              phase <= PHASE_ERROR;
              hreadyout <= 1'b0;
              hresp <= 1'b1;
            end else if (hwrite) begin
              write_pending <= 1'b1;
              write_select <= haddr[4:2];
            end else if (is_config) begin
              hrdata <= config_read;
            end else if (is_status) begin
              hrdata <= status_read;
            end else begin
              phase <= PHASE_COUNT;
              hreadyout <= 1'b0;
              read_index <= haddr[5:2];
            end
          end
        end

        // Second cycle of ERROR
        PHASE_ERROR: begin
          phase <= PHASE_IDLE;
          hreadyout <= 1'b1;
        end

        PHASE_COUNT: begin
          if (read_done) begin
            phase <= PHASE_IDLE;
            hreadyout <= 1'b1;
            hrdata <= read_data;
          end else if (read_error) begin
            phase <= PHASE_ERROR;
            hresp <= 1'b1;
          end
        end

        default: begin
          phase <= PHASE_IDLE;
          hreadyout <= 1'b1;
          hresp <= 1'b0;
        end
      endcase
    end
  end

  assign read_start = phase == PHASE_COUNT;

endmodule
