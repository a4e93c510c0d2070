// Scan shift through every chain of the stitched netlist
module pdct_scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;
  // Bits checked at each scan_out once its chain is full
  localparam int CHECKED = 128;

  logic clk = 1'b0;
  logic hclk = 1'b0;

  // Shift at 100 MHz on both clocks; chain 7 runs on hclk
  always #5 clk = ~clk;

  initial begin
    #2.5;
    forever #5 hclk = ~hclk;
  end

  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  pdct dut (
    .clk       (clk),
    .hclk      (hclk),
    .rst_n     (1'b1),
    .hresetn   (1'b1),
    .ev_valid  (1'b0),
    .ev_ready  (),
    .ev_data   (128'd0),
    .res_valid (),
    .res_ready (1'b0),
    .res_data  (),
    .exp_valid (),
    .exp_ready (1'b0),
    .exp_data  (),
    .tick      (1'b0),
    .hsel      (1'b0),
    .haddr     (12'd0),
    .htrans    (2'b00),
    .hwrite    (1'b0),
    .hsize     (3'd2),
    .hwdata    (32'd0),
    .hready    (1'b1),
    .hreadyout (),
    .hrdata    (),
    .hresp     (),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Chain lengths and inversions from the chain file
  int length [CHAINS];
  int invert [CHAINS];
  bit lengths_read = 1'b1;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain]) || length[chain] < 1)
        lengths_read = 1'b0;
    end
  end

  // Pattern source and expected output per chain
  logic [31:0] lfsr [CHAINS];
  bit          sent [CHAINS][$];
  int          cycle [CHAINS];
  int          checked [CHAINS];
  int          errors [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1d872b41 ^ (32'h9e3779b9 * (chain + 1));
      cycle[chain] = 0;
      checked[chain] = 0;
      errors[chain] = 0;
    end
  end

  // The bit seen at scan_out after edge n is the one driven before edge n - length + 1.
  task automatic shift(input int chain);
    bit expected;
    if (cycle[chain] >= length[chain] && checked[chain] < CHECKED) begin
      expected = sent[chain][cycle[chain] - length[chain]] ^ invert[chain][0];
      checked[chain]++;
      if (scan_out[chain] !== expected) begin
        errors[chain]++;
        if (errors[chain] <= 3)
          $display("scan: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle[chain],
                   scan_out[chain], expected);
      end
    end
    scan_in[chain] = lfsr[chain][0];
    sent[chain].push_back(lfsr[chain][0]);
    lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
    cycle[chain]++;
  endtask

  always @(negedge clk) begin
    if (lengths_read) begin
      for (int chain = 0; chain < 7; chain++)
        shift(chain);
    end
  end

  always @(negedge hclk) begin
    if (lengths_read)
      shift(7);
  end

  int longest;
  int total_errors;
  int flops;

  initial begin
    #1;
    if (!lengths_read) begin
      $display("SCAN SHIFT FAIL: chain lengths missing from the arguments");
      $error("no chain lengths");
      $finish;
    end

    longest = 0;
    foreach (length[chain])
      longest = (length[chain] > longest) ? length[chain] : longest;
    repeat (longest + CHECKED + 2) @(posedge clk);

    total_errors = 0;
    flops = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d on %s, %0d flops, %s, %0d bits checked, %0d wrong", chain,
               chain < 7 ? "clk" : "hclk", length[chain], invert[chain] ? "inverting" : "not inverting",
               checked[chain], errors[chain]);
      total_errors += errors[chain];
      flops += length[chain];
      if (checked[chain] != CHECKED)
        total_errors++;
    end

    if (total_errors > 0) begin
      $display("SCAN SHIFT FAIL: %0d wrong or missing bits", total_errors);
      $error("scan shift failed");
    end else begin
      $display("SCAN SHIFT PASS: %0d chains, %0d flops, %0d bits through each", CHAINS, flops, CHECKED);
    end
    $finish;
  end

endmodule
