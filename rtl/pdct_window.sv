// Hazard window: one entry per op in flight, compared against the issue candidate
module pdct_window #(
  parameter int DEPTH = 16,
  parameter int INDEX = 5
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // event candidate at IS
  input  logic [8:0]       cand_bucket,
  input  logic [10:0]      cand_digest,
  output logic             hazard,

  // internal op candidate at IS, held by any entry of its bucket
  input  logic [8:0]       check_bucket,
  output logic             check_hazard,

  output logic             full,
  output logic [INDEX-1:0] alloc_index,

  // allocate at issue
  input  logic             alloc,
  input  logic             alloc_internal,
  input  logic [8:0]       alloc_bucket,
  input  logic [10:0]      alloc_digest,
  input  logic             alloc_tag_busy,

  // context read no longer ahead of the write-back
  input  logic             ctx_release,
  input  logic [INDEX-1:0] ctx_release_index,

  // tag outcome known without a tag write
  input  logic             tag_release_lookup,
  input  logic [INDEX-1:0] tag_release_lookup_index,

  // internal op finished without teardown
  input  logic             tag_release_done,
  input  logic [INDEX-1:0] tag_release_done_index,

  // tag writes drained, one per group
  input  logic [1:0]       tag_release_drain,
  input  logic [INDEX-1:0] tag_release_drain_index [2]
);

  localparam int GROUPS = (DEPTH + 3) / 4;

  logic [DEPTH-1:0] ctx_busy;
  logic [DEPTH-1:0] tag_busy;
  logic [DEPTH-1:0] internal;
  logic [8:0]       bucket [DEPTH];
  logic [10:0]      digest [DEPTH];
  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] conflict;
  logic [DEPTH-1:0] check_conflict;
  logic [GROUPS-1:0] group_clk;

  assign valid = ctx_busy | tag_busy;
  assign full = &valid;

  // entry compares
  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      conflict[k] = valid[k] & (bucket[k] == cand_bucket)
                  & (tag_busy[k] | (~internal[k] & digest[k] == cand_digest));
      check_conflict[k] = valid[k] & (bucket[k] == check_bucket);
    end
  end

  assign hazard = |conflict;
  assign check_hazard = |check_conflict;

  // lowest free entry
  always_comb begin
    alloc_index = '0;
    for (int k = DEPTH - 1; k >= 0; k--) begin
      if (!valid[k])
        alloc_index = INDEX'(k);
    end
  end

  // entry flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_busy <= '0;
      tag_busy <= '0;
    end else begin
      for (int k = 0; k < DEPTH; k++) begin
        if (alloc & alloc_index == INDEX'(k)) begin
          ctx_busy[k] <= 1'b1;
          tag_busy[k] <= alloc_tag_busy;
        end else begin
          if (ctx_release & ctx_release_index == INDEX'(k))
            ctx_busy[k] <= 1'b0;
          if ((tag_release_lookup & tag_release_lookup_index == INDEX'(k))
              | (tag_release_done & tag_release_done_index == INDEX'(k))
              | (tag_release_drain[0] & tag_release_drain_index[0] == INDEX'(k))
              | (tag_release_drain[1] & tag_release_drain_index[1] == INDEX'(k)))
            tag_busy[k] <= 1'b0;
        end
      end
    end
  end

  // entry fields, gated per group of four
  for (genvar g = 0; g < GROUPS; g++) begin : gen_gate
    pdct_clock_gate u_gate (
      .clk     (clk),
      .en      (alloc & alloc_index[INDEX-1:2] == (INDEX-2)'(g)),
      .test_en (scan_en),
      .rst_n   (rst_n),
      .gclk    (group_clk[g])
    );
  end

  for (genvar k = 0; k < DEPTH; k++) begin : gen_entry
    logic       entry_internal;
    logic [8:0] entry_bucket;
    logic [10:0] entry_digest;

    always_ff @(posedge group_clk[k / 4]) begin
      if (!rst_n) begin
        entry_internal <= 1'b0;
        entry_bucket <= '0;
        entry_digest <= '0;
      end else if (alloc & alloc_index == INDEX'(k)) begin
        entry_internal <= alloc_internal;
        entry_bucket <= alloc_bucket;
        entry_digest <= alloc_digest;
      end
    end

    assign internal[k] = entry_internal;
    assign bucket[k] = entry_bucket;
    assign digest[k] = entry_digest;
  end

endmodule
