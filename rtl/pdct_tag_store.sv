// Tag table of two groups of four way macros, each group with a write buffer of BUFFER entries
module pdct_tag_store #(
  parameter int INDEX = 5,
  parameter int BUFFER = 5
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // init sweep
  input  logic             init,
  input  logic [7:0]       init_row,

  // reads of the event candidate (0) and the internal op candidate (1)
  input  logic [1:0]       read_valid,
  input  logic [1:0]       read_yield,
  input  logic [8:0]       read_bucket [2],
  output logic [1:0]       read_grant,

  // the event did not issue, so TC takes the internal op's group
  input  logic             read_pick,

  // ways of the group read at the last edge
  output pdct_pkg::tag_t   way_data [4],

  // tag writes into the buffers
  input  logic [1:0]       insert,
  input  logic [1:0]       insert_group,
  input  logic [1:0]       insert_way [2],
  input  logic [7:0]       insert_row [2],
  input  pdct_pkg::tag_t   insert_tag [2],
  input  logic [INDEX-1:0] insert_entry [2],

  // writes that reached the macros
  output logic [1:0]       drained,
  output logic [INDEX-1:0] drained_entry [2]
);

  import pdct_pkg::*;

  typedef struct packed {
    logic [1:0]       way;
    logic [7:0]       row;
    tag_t             tag;
    logic [INDEX-1:0] entry;
  } pending_t;

  logic [1:0]     group_read;
  logic [1:0]     read_group;
  logic [1:0]     pending_for;
  logic           read_group_q;
  tag_t           macro_rdata [2][4];
  logic [1:0]     pending;
  pending_t       head [2];
  logic [1:0]     buffer_clk;

  // Port arbitration: a candidate that yields gives way to a pending write of its group. The internal
  // op reads only a group that the event leaves alone, and it yields as well while the event looks set
  // to issue, so that it does not hold back the drains of its group with reads it rarely uses.
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      read_group[c] = read_bucket[c][8];
      pending_for[c] = pending[read_group[c]];
    end
    read_grant[0] = read_valid[0] & ~(read_yield[0] & pending_for[0]);
    read_grant[1] = read_valid[1] & ~(read_grant[0] & read_group[0] == read_group[1])
                  & ~((read_yield[1] | read_grant[0]) & pending_for[1]);
    for (int g = 0; g < 2; g++)
      group_read[g] = (read_grant[0] & read_group[0] == g[0]) | (read_grant[1] & read_group[1] == g[0]);
    for (int g = 0; g < 2; g++)
      drained[g] = ~init & ~group_read[g] & pending[g];
    for (int g = 0; g < 2; g++)
      drained_entry[g] = head[g].entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_group_q <= 1'b0;
    else
      read_group_q <= read_pick ? read_group[1] : read_group[0];
  end

  // macros
  for (genvar g = 0; g < 2; g++) begin : gen_group
    for (genvar w = 0; w < 4; w++) begin : gen_way
      logic       write;
      logic       ce;
      logic [7:0] addr;
      tag_t       wdata;

      assign write = init | (drained[g] & head[g].way == w[1:0]);
      assign ce = write | group_read[g];
      assign addr = init ? init_row
                  : (read_grant[0] & read_group[0] == g[0]) ? read_bucket[0][7:0]
                  : group_read[g] ? read_bucket[1][7:0] : head[g].row;
      assign wdata = init ? '0 : head[g].tag;

      pdct_sram_256x64 u_sram (
        .clk   (clk),
        .ce    (ce),
        .we    (write),
        .addr  (addr),
        .wdata (wdata),
        .rdata (macro_rdata[g][w])
      );
    end
  end

  always_comb begin
    for (int w = 0; w < 4; w++)
      way_data[w] = read_group_q ? macro_rdata[1][w] : macro_rdata[0][w];
  end

  // write buffers, head in slot 0; credits at issue keep them from overflowing
  localparam int FILL = $clog2(BUFFER + 1);

  for (genvar g = 0; g < 2; g++) begin : gen_buffer
    logic              take_a;
    logic              take_b;
    pending_t          new_a;
    pending_t          new_b;
    logic [BUFFER-1:0] valid_q;
    pending_t          slot_q [BUFFER];
    logic [BUFFER-1:0] kept;
    pending_t          kept_slot [BUFFER];
    logic [FILL-1:0]   fill;
    logic [FILL-1:0]   fill_b;
    logic [BUFFER-1:0] next_valid;
    pending_t          next_slot [BUFFER];

    assign take_a = insert[0] & (insert_group[0] == g[0]);
    assign take_b = insert[1] & (insert_group[1] == g[0]);
    assign new_a = '{way: insert_way[0], row: insert_row[0], tag: insert_tag[0], entry: insert_entry[0]};
    assign new_b = '{way: insert_way[1], row: insert_row[1], tag: insert_tag[1], entry: insert_entry[1]};

    // shift out the drained head, then append the new writes
    always_comb begin
      for (int i = 0; i < BUFFER - 1; i++) begin
        kept[i] = drained[g] ? valid_q[i + 1] : valid_q[i];
        kept_slot[i] = drained[g] ? slot_q[i + 1] : slot_q[i];
      end
      kept[BUFFER - 1] = ~drained[g] & valid_q[BUFFER - 1];
      kept_slot[BUFFER - 1] = slot_q[BUFFER - 1];
      fill = '0;
      for (int i = 0; i < BUFFER; i++) begin
        if (kept[i])
          fill = FILL'(i + 1);
      end
      fill_b = fill + FILL'(take_a);
      next_valid = kept;
      next_slot = kept_slot;
      for (int i = 0; i < BUFFER; i++) begin
        if (take_a & fill == FILL'(i)) begin
          next_valid[i] = 1'b1;
          next_slot[i] = new_a;
        end
        if (take_b & fill_b == FILL'(i)) begin
          next_valid[i] = 1'b1;
          next_slot[i] = new_b;
        end
      end
    end

    pdct_clock_gate u_gate (
      .clk     (clk),
      .en      (drained[g] | take_a | take_b),
      .test_en (scan_en),
      .rst_n   (rst_n),
      .gclk    (buffer_clk[g])
    );

    always_ff @(posedge buffer_clk[g]) begin
      if (!rst_n) begin
        valid_q <= '0;
        for (int i = 0; i < BUFFER; i++)
          slot_q[i] <= '0;
      end else begin
        valid_q <= next_valid;
        slot_q <= next_slot;
      end
    end

    assign pending[g] = valid_q[0];
    assign head[g] = slot_q[0];
  end

endmodule
