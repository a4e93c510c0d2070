// Integrated clock gate with test enable
module pdct_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  input  logic rst_n,
  output logic gclk
);

  logic open_gate;

  // Hold the gate open during reset so gated flops see their synchronous reset.
  assign open_gate = en | ~rst_n;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (open_gate),
    .SE   (test_en),
    .GCLK (gclk)
  );

endmodule
