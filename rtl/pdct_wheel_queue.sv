// Link request queue of the timer wheels with a free-entry count for credits
module pdct_wheel_queue #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 37
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head,
  output logic [4:0]       free
);

  localparam int PW = $clog2(DEPTH);

  logic [WIDTH-1:0] entry [DEPTH];
  logic [PW-1:0]    write_ptr;
  logic [PW-1:0]    read_ptr;
  logic             entry_clk;

  // Storage clock
  pdct_clock_gate u_gate (
    .clk     (clk),
    .en      (push),
    .test_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        entry[i] <= '0;
      end
    end else if (push) begin
      entry[write_ptr] <= push_data;
    end
  end

  // Pointers and credit count
  assign head_valid = free != 5'(DEPTH);
  assign head = entry[read_ptr];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      free <= 5'(DEPTH);
    end else begin
      if (push) begin
        write_ptr <= write_ptr + PW'(1);
      end
      if (pop) begin
        read_ptr <= read_ptr + PW'(1);
      end
      if (push && !pop) begin
        free <= free - 5'd1;
      end else if (pop && !push) begin
        free <= free + 5'd1;
      end
    end
  end

  // The pipeline takes a credit before every link request.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && free == 5'd0));
    end
  end

endmodule
