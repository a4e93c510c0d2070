// Behavioural model of the fakeram_256x128 macro
module fakeram_256x128 (
  input  logic clk,
  input  logic ce_in,
  input  logic we_in,
  input  logic [7:0] addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [0:255];

  // A write returns the old word, and a cycle without enable leaves the output unknown.
  // An unknown address or write enable spoils the whole array, as in the kit's model.
  always @(posedge clk) begin
    if (ce_in && ^{we_in, addr_in} === 1'bx) begin
      rd_out <= 'x;
      for (int row = 0; row <= 255; row++)
        memory[row] <= 'x;
    end else if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in)
        memory[addr_in] <= wd_in;
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
