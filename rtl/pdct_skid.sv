// Two-entry skid buffer with a registered ready
module pdct_skid #(
  parameter int WIDTH = 101
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop
);

  logic [1:0]       count;
  logic [1:0]       count_next;
  logic [WIDTH-1:0] second;
  logic             accept;
  logic             load_head;
  logic             load_second;
  logic             storage_clk;

  assign accept = in_valid & in_ready;
  assign out_valid = (count != 2'd0);

  always_comb begin
    count_next = count;
    if (accept & ~out_pop)
      count_next = count + 2'd1;
    else if (~accept & out_pop)
      count_next = count - 2'd1;
  end

  // head refills from the second entry, or from the port when that is empty
  assign load_head = out_pop ? (count == 2'd2 | accept) : (count == 2'd0 & accept);
  assign load_second = accept & (count_next == 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      in_ready <= 1'b0;
    end else begin
      count <= count_next;
      in_ready <= enable & (count_next != 2'd2);
    end
  end

  pdct_clock_gate u_gate (
    .clk     (clk),
    .en      (accept | out_pop),
    .test_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (storage_clk)
  );

  always_ff @(posedge storage_clk) begin
    if (!rst_n) begin
      out_data <= '0;
      second <= '0;
    end else begin
      if (load_head)
        out_data <= (count == 2'd2) ? second : in_data;
      if (load_second)
        second <= in_data;
    end
  end

endmodule
