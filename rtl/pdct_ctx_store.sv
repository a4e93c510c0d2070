// Context store of eight banks with the bank select registered in CD
module pdct_ctx_store (
  input  logic                clk,
  input  logic                rst_n,

  // init sweep
  input  logic                init,
  input  logic [7:0]          init_row,

  // read from the CR register
  input  logic                read_valid,
  input  logic [2:0]          read_bank,
  input  logic [7:0]          read_row,

  // write-back from the UP register
  input  logic                write_valid,
  input  logic [2:0]          write_bank,
  input  logic [7:0]          write_row,
  input  pdct_pkg::context_t  write_data,

  // record of the last read, zero when there was none
  output pdct_pkg::context_t  read_data
);

  import pdct_pkg::*;

  logic       read_q;
  logic [2:0] read_bank_q;
  context_t   bank_rdata [8];

  for (genvar b = 0; b < 8; b++) begin : gen_bank
    logic       read;
    logic       write;
    logic [7:0] addr;
    context_t   wdata;

    assign read = read_valid & (read_bank == b[2:0]);
    assign write = init | (write_valid & write_bank == b[2:0]);
    assign addr = init ? init_row : (write_valid & write_bank == b[2:0]) ? write_row : read_row;
    assign wdata = init ? '0 : write_data;

    pdct_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (read | write),
      .we    (write),
      .addr  (addr),
      .wdata (wdata),
      .rdata (bank_rdata[b])
    );

    // issue keeps a read off the bank that is written back in the same cycle
    always_ff @(posedge clk) begin
      if (rst_n === 1'b1)
        assert (!(read & write));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      read_bank_q <= '0;
    end else begin
      read_q <= read_valid & ~init;
      read_bank_q <= read_bank;
    end
  end

  assign read_data = read_q ? bank_rdata[read_bank_q] : '0;

endmodule
