// Records each internal operation as it enters the issue register (TC) of pdct_pipe
module pdct_issue_probe #(
  parameter int INDEX = 4
) (
  input logic             clk,
  input logic             rst_n,

  // issue stage
  input logic             issue_internal,
  input logic             issue_event,
  input logic [1:0]       iop_kind,
  input logic [10:0]      iop_ctx,
  input logic [INDEX-1:0] alloc_index,
  input logic             hs_valid,
  input logic [8:0]       hs_bucket,
  input logic [1:0]       read_grant,

  // forced turn
  input logic             force_owed,
  input logic             force_now,
  input logic             force_wait,
  input logic             force_reserve,
  input logic             force_credit,
  input logic [1:0]       tag_credit_ok,
  input logic [1:0]       tag_credit_spare,
  input logic             link_spare,
  input logic             hs_may_link,
  input logic             hs_may_tag,
  input logic             internal_group,

  // write-back and tag write drains
  input logic             wb_valid,
  input logic             wb_internal,
  input logic             wb_teardown,
  input logic             wb_link,
  input logic [INDEX-1:0] wb_entry,
  input logic [1:0]       drained,
  input logic [INDEX-1:0] drained_entry [2]
);

  import pdct_issue_probe_pkg::*;

  localparam int DEPTH = 1 << INDEX;

  // issue record of each window entry held by an internal operation
  bit     open [DEPTH];
  longint record [DEPTH];

  logic force_yield;
  logic held;

  // The force yield mirrors the tag port rule of the issue stage. It costs the event a cycle only
  // when its read was not granted.
  assign force_yield = (force_wait | (force_owed & ~tag_credit_ok[internal_group]))
                     & (hs_bucket[8] == internal_group) & ~read_grant[0];
  assign held = hs_valid & ~issue_event & (force_now | force_reserve | force_credit | force_yield);

  always @(posedge clk)
    edges <= edges + 1;

  function automatic void close(input int index, input longint at);
    if (open[index] && record[index] >= dropped)
      issues[record[index] - dropped].cleared = at;
    open[index] = 1'b0;
  endfunction

  // The interface counts an issue at the edge that opens the IS cycle, one edge before TC is
  // loaded, and a result is valid six edges after it. Every edge recorded here is therefore the
  // edge before the one at which the signals are sampled.
  always @(posedge clk) begin : watch
    issue_t item;
    longint at;
    at = edges;

    if (!rst_n) begin
      foreach (open[k])
        open[k] = 1'b0;
    end else begin
      // write-back, then the drains of teardown tag writes
      if (wb_valid && wb_internal && open[wb_entry] && record[wb_entry] >= dropped) begin
        issues[record[wb_entry] - dropped].written = 1'b1;
        issues[record[wb_entry] - dropped].teardown = wb_teardown;
        issues[record[wb_entry] - dropped].links = wb_link;
        if (!wb_teardown)
          close(int'(wb_entry), at);
      end
      for (int g = 0; g < 2; g++)
        if (drained[g])
          close(int'(drained_entry[g]), at);

      if (held)
        holds.push_back(at);
      if (hs_valid && !issue_event && force_credit)
        credit_holds.push_back('{at: at, ctx: iop_ctx, link: hs_may_link && !iop_kind[1] && !link_spare,
                                 tag: hs_may_tag && hs_bucket[8] == internal_group
                                      && !tag_credit_spare[internal_group]});

      if (issue_internal) begin
        item.issued = at;
        item.kind = iop_kind;
        item.ctx = iop_ctx;
        item.bucket = iop_ctx[10:2];
        item.group = iop_ctx[10];
        item.bank = iop_ctx[4:2];
        item.forced = force_now;
        item.entry = int'(alloc_index);
        item.written = 1'b0;
        item.teardown = 1'b0;
        item.links = 1'b0;
        item.cleared = 0;
        open[alloc_index] = 1'b1;
        record[alloc_index] = dropped + longint'(issues.size());
        issues.push_back(item);
      end
    end
  end

endmodule

bind pdct_pipe pdct_issue_probe #(.INDEX(INDEX)) probe (.*, .hs_bucket(hs.bucket), .hs_may_link(hs.may_link),
                                                       .hs_may_tag(hs.may_tag));
