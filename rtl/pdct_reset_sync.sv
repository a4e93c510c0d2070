// Reset synchronizer: asynchronous assert, synchronous release
module pdct_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out,
  output logic sync_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign sync_n = stage2;

  // Scan takes the reset straight from the pin, so the synchronizer flops stay off the chains.
  // The bypass is built from kit cells, so that synthesis cannot fold rst_n into a gate that
  // test_mode does not close.
  logic test_mode_n;

  INVx1_ASAP7_75t_R u_test_mode_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_n_in),
    .B1 (test_mode_n),
    .B2 (stage2),
    .Y  (rst_n_out)
  );

endmodule
