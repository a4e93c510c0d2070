// Output queue whose head sits in the port flops
module pdct_out_queue #(
  parameter int WIDTH = 96,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready,
  output logic             popped
);

  localparam int STORE = DEPTH - 1;
  localparam int PTR = $clog2(STORE);

  logic [WIDTH-1:0] store [STORE];
  logic [PTR-1:0]   write_ptr;
  logic [PTR-1:0]   read_ptr;
  logic [PTR:0]     stored;
  logic             head_free;
  logic             from_store;
  logic             bypass;
  logic             store_push;
  logic             store_pop;
  logic             head_clk;
  logic             store_clk;
  logic [WIDTH-1:0] store_head;

  // head is empty or leaves at this edge
  assign popped = out_valid & out_ready;
  assign head_free = ~out_valid | out_ready;
  assign from_store = head_free & (stored != '0);
  assign bypass = head_free & (stored == '0) & push;
  assign store_push = push & ~bypass;
  assign store_pop = from_store;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      write_ptr <= '0;
      read_ptr <= '0;
      stored <= '0;
    end else begin
      if (head_free)
        out_valid <= from_store | bypass;
      if (store_push)
        write_ptr <= (write_ptr == PTR'(STORE - 1)) ? '0 : write_ptr + 1'b1;
      if (store_pop)
        read_ptr <= (read_ptr == PTR'(STORE - 1)) ? '0 : read_ptr + 1'b1;
      if (store_push & ~store_pop)
        stored <= stored + 1'b1;
      else if (~store_push & store_pop)
        stored <= stored - 1'b1;
    end
  end

  always_comb begin
    store_head = store[0];
    for (int i = 1; i < STORE; i++) begin
      if (read_ptr == PTR'(i))
        store_head = store[i];
    end
  end

  pdct_clock_gate u_head_gate (
    .clk     (clk),
    .en      (from_store | bypass),
    .test_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (head_clk)
  );

  // The ready input reaches the head and storage flops only through their clock gates, so the wide data
  // selects below never wait for it.
  always_ff @(posedge head_clk) begin
    if (!rst_n)
      out_data <= '0;
    else
      out_data <= (stored != '0) ? store_head : push_data;
  end

  pdct_clock_gate u_store_gate (
    .clk     (clk),
    .en      (store_push),
    .test_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (store_clk)
  );

  always_ff @(posedge store_clk) begin
    if (!rst_n) begin
      for (int i = 0; i < STORE; i++)
        store[i] <= '0;
    end else begin
      store[write_ptr] <= push_data;
    end
  end

endmodule
