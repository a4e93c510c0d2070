// Event and expiry counters of the core, read through the fabric crossing
module pdct_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [10:0] count_inc,
  input  logic [3:0]  read_index,
  output logic [31:0] read_value
);

  logic [31:0] count [11];

  // One gate per counter
  for (genvar i = 0; i < 11; i++) begin : g_counter
    logic gclk;
    logic [31:0] value;

    pdct_clock_gate u_gate (
      .clk     (clk),
      .en      (count_inc[i]),
      .test_en (scan_en),
      .rst_n   (rst_n),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      if (!rst_n) begin
        value <= '0;
      end else if (count_inc[i]) begin
        value <= value + 32'd1;
      end
    end

    assign count[i] = value;
  end

  // Read select
  always_comb begin
    read_value = '0;
    for (int i = 0; i < 11; i++) begin
      if (read_index == 4'(i)) begin
        read_value = count[i];
      end
    end
  end

endmodule
