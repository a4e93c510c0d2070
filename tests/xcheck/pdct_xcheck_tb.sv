// Control outputs of pdct stay known through both resets and idle cycles
module pdct_xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Outputs are checked from this many cycles after a reset is first asserted.
  localparam int SETTLE_CYCLES = 4;

  logic clk = 1'b0;
  logic hclk = 1'b0;

  always #0.588 clk = ~clk;

  initial begin
    #0.31;
    forever #1.25 hclk = ~hclk;
  end

  // Idle stimulus
  logic         rst_n;
  logic         hresetn;
  logic         ev_valid = 1'b0;
  logic [127:0] ev_data = '0;
  logic         res_ready = 1'b0;
  logic         exp_ready = 1'b0;
  logic         tick = 1'b0;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [31:0]  hwdata = '0;
  logic         hready = 1'b1;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;

  logic         ev_ready;
  logic         res_valid;
  logic [95:0]  res_data;
  logic         exp_valid;
  logic [63:0]  exp_data;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;
  logic [7:0]   scan_out;

  pdct dut (
    .clk       (clk),
    .hclk      (hclk),
    .rst_n     (rst_n),
    .hresetn   (hresetn),
    .ev_valid  (ev_valid),
    .ev_ready  (ev_ready),
    .ev_data   (ev_data),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data),
    .exp_valid (exp_valid),
    .exp_ready (exp_ready),
    .exp_data  (exp_data),
    .tick      (tick),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hrdata    (hrdata),
    .hresp     (hresp),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Checkers, armed once a reset has acted
  bit core_armed = 1'b0;
  bit fabric_armed = 1'b0;
  int core_samples = 0;
  int fabric_samples = 0;
  int unknown_samples = 0;
  int data_unknown_samples = 0;

  task automatic report_unknown(input string name, input string value);
    unknown_samples++;
    if (unknown_samples <= 10)
      $display("xcheck: %0.1f ns: %s is %s", $realtime, name, value);
  endtask

  always @(negedge clk) begin
    if (core_armed) begin
      core_samples++;
      if ($isunknown(ev_ready))
        report_unknown("ev_ready", $sformatf("%b", ev_ready));
      if ($isunknown(res_valid))
        report_unknown("res_valid", $sformatf("%b", res_valid));
      if ($isunknown(exp_valid))
        report_unknown("exp_valid", $sformatf("%b", exp_valid));
      if ($isunknown(scan_out))
        report_unknown("scan_out", $sformatf("%b", scan_out));
      if ($isunknown({res_data, exp_data}))
        data_unknown_samples++;
    end
  end

  always @(negedge hclk) begin
    if (fabric_armed) begin
      fabric_samples++;
      if ($isunknown(hreadyout))
        report_unknown("hreadyout", $sformatf("%b", hreadyout));
      if ($isunknown(hresp))
        report_unknown("hresp", $sformatf("%b", hresp));
    end
  end

  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // The fabric reset is released on an hclk edge, as the fabric drives it.
  task automatic fabric_reset(input int cycles);
    @(posedge hclk);
    hresetn <= 1'b0;
    repeat (cycles) @(posedge hclk);
    hresetn <= 1'b1;
  endtask

  task automatic read_status(output logic [31:0] value, output logic error);
    @(posedge hclk);
    hsel <= 1'b1;
    htrans <= 2'b10;
    hwrite <= 1'b0;
    haddr <= 12'h004;
    @(posedge hclk);
    hsel <= 1'b0;
    htrans <= 2'b00;
    do @(posedge hclk); while (hreadyout !== 1'b1);
    value = hrdata;
    error = hresp;
  endtask

  logic [31:0] status;
  logic        status_error;

  initial begin
    #5000;
    $display("XCHECK FAIL: no end by 5000 ns");
    $error("simulation hung");
    $finish;
  end

  initial begin
    // Both resets from power-up
    rst_n = 1'b0;
    hresetn = 1'b0;
    fork
      begin
        repeat (SETTLE_CYCLES) @(posedge clk);
        core_armed = 1'b1;
      end
      begin
        repeat (SETTLE_CYCLES) @(posedge hclk);
        fabric_armed = 1'b1;
      end
    join
    repeat (12) @(posedge hclk);
    @(posedge hclk);
    hresetn <= 1'b1;
    #0.9;
    rst_n = 1'b1;

    // Init sweep and configuration transfer
    repeat (400) @(posedge clk);

    // Each reset alone
    core_reset(12);
    repeat (400) @(posedge clk);
    fabric_reset(6);
    repeat (200) @(posedge hclk);

    // Core ready seen over the bus
    read_status(status, status_error);
    if ($isunknown({status_error, status[0]}) || status_error || !status[0]) begin
      $display("xcheck: STATUS read gave %h (error %b), core not ready", status, status_error);
      unknown_samples++;
    end

    $display("xcheck: %0d clk and %0d hclk samples, %0d with unknown result or expiry data bits",
             core_samples, fabric_samples, data_unknown_samples);
    if (core_samples < 1000 || fabric_samples < 300 || unknown_samples > 0) begin
      $display("XCHECK FAIL: %0d unknown control samples", unknown_samples);
      $error("control outputs unknown after reset");
    end else begin
      $display("XCHECK PASS: ev_ready, res_valid, exp_valid, scan_out, hreadyout and hresp known after reset");
    end
    $finish;
  end

endmodule
