// Packet-delivery context timer engine, top level
module pdct #(
  parameter int HAZARD_DEPTH = 24
) (
  input  logic         clk,
  input  logic         hclk,
  input  logic         rst_n,
  input  logic         hresetn,

  // events
  input  logic         ev_valid,
  output logic         ev_ready,
  input  logic [127:0] ev_data,

  // results
  output logic         res_valid,
  input  logic         res_ready,
  output logic [95:0]  res_data,

  // expiries
  output logic         exp_valid,
  input  logic         exp_ready,
  output logic [63:0]  exp_data,

  input  logic         tick,

  // AHB-Lite
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  // The chains are stitched after synthesis, which connects scan_in and drives scan_out.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out
);

  logic        core_rst_n;
  logic        core_sync_n;
  logic        pipe_ev_ready;
  logic        pipe_res_valid;
  logic        pipe_exp_valid;

  logic [15:0] now;
  logic        slot_step;

  logic        cfg_wheel_enable;
  logic        cfg_reap_enable;
  logic [15:0] cfg_tick_div;
  logic [15:0] cfg_rto_period;
  logic [15:0] cfg_cw_period;
  logic [15:0] cfg_idle_timeout;
  logic [3:0]  cfg_max_retry;

  logic        wheel_init_done;
  logic        core_ready;
  logic        iop_valid;
  logic [1:0]  iop_kind;
  logic [10:0] iop_ctx;
  logic [7:0]  iop_gen;
  logic        iop_urgent;
  logic        iop_take;
  logic [4:0]  link_free;
  logic        link_valid;
  logic        link_wheel;
  logic [10:0] link_ctx;
  logic [7:0]  link_gen;
  logic [15:0] link_deadline;
  logic        link_other_linked;
  logic [10:0] count_inc;

  logic [3:0]  count_index;
  logic [31:0] count_value;

  logic [69:0] config_word;
  logic        config_changed;
  logic        read_start;
  logic [3:0]  read_index;
  logic        read_done;
  logic        read_error;
  logic        fabric_core_ready;
  logic        config_pending;
  logic [69:0] config_hold;
  logic        config_request;
  logic        config_ack;
  logic [3:0]  read_index_hold;
  logic        read_request;
  logic        read_ack;
  logic [31:0] read_data_hold;
  logic        core_alive;
  logic        core_up;
  logic        fabric_up;

  assign scan_out = '0;

  // Core reset
  pdct_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n),
    .sync_n    (core_sync_n)
  );

  // The core's handshakes drop with the reset pin, ahead of the edge that resets the core, so that no
  // transfer completes at that edge. They take the synchronizer's own output, which the pin clears at
  // once, rather than the reset tree behind the test-mode bypass.
  assign ev_ready = pipe_ev_ready & core_sync_n;
  assign res_valid = pipe_res_valid & core_sync_n;
  assign exp_valid = pipe_exp_valid & core_sync_n;

  // Core
  pdct_timebase u_timebase (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .tick             (tick),
    .cfg_tick_div     (cfg_tick_div),
    .cfg_wheel_enable (cfg_wheel_enable),
    .now              (now),
    .slot_step        (slot_step)
  );

  pdct_pipe #(
    .HAZARD_DEPTH (HAZARD_DEPTH)
  ) u_pipe (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .ev_valid          (ev_valid),
    .ev_data           (ev_data),
    .res_ready         (res_ready),
    .exp_ready         (exp_ready),
    .now               (now),
    .cfg_rto_period    (cfg_rto_period),
    .cfg_cw_period     (cfg_cw_period),
    .cfg_idle_timeout  (cfg_idle_timeout),
    .cfg_max_retry     (cfg_max_retry),
    .wheel_init_done   (wheel_init_done),
    .iop_valid         (iop_valid),
    .iop_kind          (iop_kind),
    .iop_ctx           (iop_ctx),
    .iop_gen           (iop_gen),
    .iop_urgent        (iop_urgent),
    .link_free         (link_free),
    .ev_ready          (pipe_ev_ready),
    .res_valid         (pipe_res_valid),
    .res_data          (res_data),
    .exp_valid         (pipe_exp_valid),
    .exp_data          (exp_data),
    .core_ready        (core_ready),
    .iop_take          (iop_take),
    .link_valid        (link_valid),
    .link_wheel        (link_wheel),
    .link_ctx          (link_ctx),
    .link_gen          (link_gen),
    .link_deadline     (link_deadline),
    .link_other_linked (link_other_linked),
    .count_inc         (count_inc)
  );

  pdct_wheel u_wheel (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .now               (now),
    .slot_step         (slot_step),
    .cfg_reap_enable   (cfg_reap_enable),
    .iop_take          (iop_take),
    .link_valid        (link_valid),
    .link_wheel        (link_wheel),
    .link_ctx          (link_ctx),
    .link_gen          (link_gen),
    .link_deadline     (link_deadline),
    .link_other_linked (link_other_linked),
    .iop_valid         (iop_valid),
    .iop_kind          (iop_kind),
    .iop_ctx           (iop_ctx),
    .iop_gen           (iop_gen),
    .iop_urgent        (iop_urgent),
    .link_free         (link_free),
    .wheel_init_done   (wheel_init_done)
  );

  pdct_counters u_counters (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .count_inc  (count_inc),
    .read_index (count_index),
    .read_value (count_value)
  );

  // Crossings
  pdct_cdc_core u_cdc_core (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .config_hold      (config_hold),
    .config_request   (config_request),
    .config_ack       (config_ack),
    .read_index_hold  (read_index_hold),
    .read_request     (read_request),
    .read_ack         (read_ack),
    .read_data_hold   (read_data_hold),
    .fabric_up        (fabric_up),
    .core_alive       (core_alive),
    .core_up          (core_up),
    .core_ready       (core_ready),
    .count_index      (count_index),
    .count_value      (count_value),
    .cfg_wheel_enable (cfg_wheel_enable),
    .cfg_reap_enable  (cfg_reap_enable),
    .cfg_tick_div     (cfg_tick_div),
    .cfg_rto_period   (cfg_rto_period),
    .cfg_cw_period    (cfg_cw_period),
    .cfg_idle_timeout (cfg_idle_timeout),
    .cfg_max_retry    (cfg_max_retry)
  );

  pdct_cdc_fabric u_cdc_fabric (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .scan_en         (scan_en),
    .config_word     (config_word),
    .config_changed  (config_changed),
    .read_start      (read_start),
    .read_index      (read_index),
    .read_done       (read_done),
    .read_error      (read_error),
    .core_ready      (fabric_core_ready),
    .config_pending  (config_pending),
    .config_hold     (config_hold),
    .config_request  (config_request),
    .config_ack      (config_ack),
    .read_index_hold (read_index_hold),
    .read_request    (read_request),
    .read_ack        (read_ack),
    .core_alive      (core_alive),
    .core_up         (core_up),
    .fabric_up       (fabric_up)
  );

  // Fabric
  pdct_ahb u_ahb (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .scan_en        (scan_en),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hreadyout      (hreadyout),
    .hrdata         (hrdata),
    .hresp          (hresp),
    .config_word    (config_word),
    .config_changed (config_changed),
    .read_start     (read_start),
    .read_index     (read_index),
    .read_done      (read_done),
    .read_error     (read_error),
    .read_data      (read_data_hold),
    .core_ready     (fabric_core_ready),
    .config_pending (config_pending)
  );

endmodule
