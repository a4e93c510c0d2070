// Main pipeline from the event port to the result and expiry queues.
// Events and internal ops share one issue slot. HS hashes the key and holds the event, the wheel's offer
// register holds the internal op, and IS checks both against the hazard window and the credits. The event
// goes first, and the internal op takes any cycle in which the event does not issue. An issued op reads
// its tag group (TC), its context bank (CR, CD), is updated in two stages (UP1, UP2) and is written back
// (WB). After issue nothing stalls.
module pdct_pipe #(
  parameter int HAZARD_DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // event and result ports
  input  logic         ev_valid,
  output logic         ev_ready,
  input  logic [127:0] ev_data,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [95:0]  res_data,
  output logic         exp_valid,
  input  logic         exp_ready,
  output logic [63:0]  exp_data,

  // time base and configuration
  input  logic [15:0]  now,
  input  logic [15:0]  cfg_rto_period,
  input  logic [15:0]  cfg_cw_period,
  input  logic [15:0]  cfg_idle_timeout,
  input  logic [3:0]   cfg_max_retry,
  input  logic         wheel_init_done,
  output logic         core_ready,

  // internal ops from the wheels and the reaper
  input  logic         iop_valid,
  input  logic [1:0]   iop_kind,
  input  logic [10:0]  iop_ctx,
  input  logic [7:0]   iop_gen,
  input  logic         iop_urgent,
  output logic         iop_take,

  // link requests to the wheels
  input  logic [4:0]   link_free,
  output logic         link_valid,
  output logic         link_wheel,
  output logic [10:0]  link_ctx,
  output logic [7:0]   link_gen,
  output logic [15:0]  link_deadline,
  output logic         link_other_linked,

  output logic [10:0]  count_inc
);

  import pdct_pkg::*;

  localparam int INDEX = $clog2(HAZARD_DEPTH);
  localparam int RESULT_DEPTH = 8;
  localparam int EXPIRY_DEPTH = 8;
  localparam int FORCE_PERIOD = 16;
  localparam int TAG_BUFFER = 5;

  typedef struct packed {
    logic        internal;
    logic [1:0]  kind;
    logic [7:0]  node_gen;
    logic [3:0]  opcode;
    logic        arm_rto;
    logic        cancel_rto;
    logic [2:0]  mode;
    logic [31:0] psn;
    logic [59:0] key;
    logic [8:0]  bucket;
    logic [10:0] digest;
    logic [1:0]  way;
    logic        may_tag;
    logic        may_link;
  } candidate_t;

  typedef struct packed {
    logic        internal;
    logic [1:0]  kind;
    logic [7:0]  node_gen;
    logic [3:0]  opcode;
    logic        arm_rto;
    logic        cancel_rto;
    logic [2:0]  mode;
    logic [31:0] psn;
    logic [59:0] key;
    logic [8:0]  bucket;
    logic [1:0]  way;
    logic        may_link;
  } issued_t;

  typedef struct packed {
    logic             internal;
    logic [1:0]       kind;
    logic [7:0]       node_gen;
    logic [3:0]       opcode;
    logic             arm_rto;
    logic             cancel_rto;
    logic [31:0]      psn;
    logic [8:0]       bucket;
    logic [1:0]       way;
    logic [2:0]       state;
    logic             tag_valid;
    logic             hit;
    logic             create;
    logic             may_write;
    logic             may_link;
    logic [INDEX-1:0] entry;
  } op_t;

  // init sweep
  logic       init;
  logic [7:0] init_row;
  logic       run;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init <= 1'b1;
      init_row <= '0;
      core_ready <= 1'b0;
    end else if (init) begin
      init_row <= init_row + 8'd1;
      if (init_row == 8'hff) begin
        init <= 1'b0;
        core_ready <= 1'b1;
      end
    end
  end

  assign run = core_ready & wheel_init_done;

  // IN
  logic         skid_valid;
  logic [100:0] skid_data;
  logic         skid_pop;
  logic         unused_reserved;

  assign unused_reserved = ^ev_data[127:101];

  pdct_skid #(
    .WIDTH (101)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .enable    (run),
    .in_valid  (ev_valid),
    .in_ready  (ev_ready),
    .in_data   (ev_data[100:0]),
    .out_valid (skid_valid),
    .out_data  (skid_data),
    .out_pop   (skid_pop)
  );

  // HS candidates
  logic [19:0] hash;
  candidate_t  event_cand;
  candidate_t  internal_cand;

  assign hash = key_hash(skid_data[59:0]);

  always_comb begin
    event_cand.internal = 1'b0;
    event_cand.kind = '0;
    event_cand.node_gen = '0;
    event_cand.opcode = skid_data[95:92];
    event_cand.arm_rto = skid_data[96];
    event_cand.cancel_rto = skid_data[97];
    event_cand.mode = skid_data[100:98];
    event_cand.psn = skid_data[91:60];
    event_cand.key = skid_data[59:0];
    event_cand.bucket = hash[8:0];
    event_cand.digest = hash[19:9];
    event_cand.way = '0;
    event_cand.may_tag = skid_data[95:92] == OP_SEND;
    event_cand.may_link = ((skid_data[95:92] == OP_SEND | skid_data[95:92] == OP_ACK) & skid_data[96])
                        | skid_data[95:92] == OP_CLOSE;

    internal_cand.internal = 1'b1;
    internal_cand.kind = iop_kind;
    internal_cand.node_gen = iop_gen;
    internal_cand.opcode = '0;
    internal_cand.arm_rto = 1'b0;
    internal_cand.cancel_rto = 1'b0;
    internal_cand.mode = '0;
    internal_cand.psn = '0;
    internal_cand.key = '0;
    internal_cand.bucket = iop_ctx[10:2];
    internal_cand.digest = '0;
    internal_cand.way = iop_ctx[1:0];
    internal_cand.may_tag = 1'b1;
    internal_cand.may_link = ~iop_kind[1];
  end

  // HS register, events only
  logic       hs_valid;
  logic       hs_blocked;
  logic       hazard;
  logic       window_full;
  candidate_t hs;
  logic       issue;
  logic       issue_event;
  logic       issue_internal;
  logic       internal_go;
  logic       hs_free;
  logic       load_event;
  logic [3:0] force_count;
  logic [3:0] expiry_credit;
  logic [3:0] result_credit;
  logic       event_ready;
  logic       hs_clk;

  assign hs_free = ~hs_valid | issue_event;
  assign event_ready = run & skid_valid & (result_credit != '0);
  assign load_event = hs_free & event_ready;
  assign skid_pop = load_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hs_valid <= 1'b0;
      hs_blocked <= 1'b0;
    end else begin
      hs_valid <= load_event | ~hs_free;
      hs_blocked <= ~hs_free & (hazard | window_full);
    end
  end

  pdct_clock_gate u_hs_gate (
    .clk     (clk),
    .en      (load_event),
    .test_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (hs_clk)
  );

  always_ff @(posedge hs_clk) begin
    if (!rst_n)
      hs <= '0;
    else if (load_event)
      hs <= event_cand;
  end

  // IS
  logic [INDEX-1:0] alloc_index;
  logic [1:0]       read_grant;
  logic             bank_conflict;
  logic             tag_ok;
  logic             tag_yield;
  logic             link_ok;
  logic             stall;
  logic [2:0]       tag_credit [2];
  logic [1:0]       tag_credit_ok;
  logic [1:0]       tag_credit_spare;
  logic [4:0]       link_pending;
  logic             link_spare;
  op_t              cr;
  logic             cr_valid;
  logic             cr_read;
  op_t              cd;
  logic             cd_valid;
  logic             done_release;
  logic             lookup_release;
  logic [INDEX-1:0] tc_entry;
  logic [INDEX-1:0] wb_entry;
  logic [1:0]       drained;
  logic [INDEX-1:0] drained_entry [2];
  candidate_t       issued;

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      tag_credit_ok[g] = tag_credit[g] != '0;
      tag_credit_spare[g] = tag_credit[g] > 3'd1;
    end
  end

  assign link_spare = link_free > link_pending + 5'd1;

  // internal op candidate, straight from the wheel's offer register
  logic       internal_valid;
  logic       internal_group;
  logic       internal_hazard;
  logic       internal_blocked;
  logic       internal_bank;
  logic       internal_credit;
  logic       internal_room;
  logic       internal_yield;
  logic       internal_stall;
  logic       force_due;
  logic       force_now;
  logic       force_wait;
  logic       force_reserve;

  assign internal_valid = run & iop_valid;
  assign internal_group = iop_ctx[10];
  assign internal_bank = cd_valid & cd.may_write & (cd.bucket[2:0] == iop_ctx[4:2]);
  assign internal_credit = (expiry_credit != '0) & tag_credit_ok[internal_group]
                         & (iop_kind[1] | (link_free > link_pending));

  // Outside a forced turn the internal op must leave the waiting event everything it needs: its bank (so
  // no bank or bucket wait follows), the last tag credit of its group and the last link credit.
  assign internal_room = ~hs_valid
                       | ((hs.bucket[2:0] != iop_ctx[4:2])
                          & (~hs.may_tag | hs.bucket[8] != internal_group | tag_credit_spare[internal_group])
                          & (~hs.may_link | iop_kind[1] | link_spare));

  // While a wheel is behind, every 16th choice goes to the internal op, which the event then waits for.
  // The force needs the op's own credits, so a held expiry port never stops the events. It holds no event
  // while the op meets a bank conflict or waited on the window in the cycle before. The turn then stays
  // due. Events of the op's bucket wait for it, so that its window entries drain, and events of its tag
  // group give way to pending tag writes, which it may be waiting for. Other events go on.
  assign force_due = internal_valid & iop_urgent & internal_credit & (force_count == 4'(FORCE_PERIOD - 1));
  assign force_now = force_due & ~internal_blocked & ~internal_bank;
  assign force_wait = force_due & internal_blocked;
  assign force_reserve = force_wait & (hs.bucket == internal_cand.bucket);

  assign internal_yield = internal_blocked | ~internal_credit | internal_bank | window_full
                        | (~force_now & ~internal_room);
  assign internal_stall = internal_hazard | internal_yield;

  // event checks
  assign bank_conflict = cd_valid & cd.may_write & (cd.bucket[2:0] == hs.bucket[2:0]);
  assign tag_ok = ~hs.may_tag | tag_credit_ok[hs.bucket[8]];

  // A candidate whose read would be wasted lets its group drain a tag write instead: it waited last
  // cycle on the window (which a pending tag write may hold), or a cheap check already stalls it. The
  // window compare itself is left out to keep the tag address path short.
  assign tag_yield = hs_blocked | ~tag_ok | bank_conflict | ~link_ok | window_full
                   | (force_wait & (hs.bucket[8] == internal_group));
  assign link_ok = ~hs.may_link | (link_free > link_pending);
  assign stall = hazard | window_full | bank_conflict | ~tag_ok | ~link_ok | force_reserve;
  // The allocation and the issued fields select on issue_event and internal_go, which come one gate
  // earlier than issue_internal.
  assign issue_event = hs_valid & ~force_now & read_grant[0] & ~stall;
  assign internal_go = internal_valid & read_grant[1] & ~internal_stall;
  assign issue_internal = internal_go & ~issue_event;
  assign issue = issue_event | internal_go;
  assign iop_take = issue_internal;
  assign issued = issue_event ? hs : internal_cand;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      internal_blocked <= 1'b0;
      force_count <= '0;
    end else begin
      internal_blocked <= internal_valid & ~issue_internal & (internal_hazard | window_full);
      if (issue_internal)
        force_count <= '0;
      else if (issue_event & iop_valid & iop_urgent & force_count != 4'(FORCE_PERIOD - 1))
        force_count <= force_count + 4'd1;
    end
  end

  pdct_window #(
    .DEPTH (HAZARD_DEPTH),
    .INDEX (INDEX)
  ) u_window (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .scan_en                  (scan_en),
    .cand_bucket              (hs.bucket),
    .cand_digest              (hs.digest),
    .hazard                   (hazard),
    .check_bucket             (internal_cand.bucket),
    .check_hazard             (internal_hazard),
    .full                     (window_full),
    .alloc_index              (alloc_index),
    .alloc                    (issue),
    .alloc_internal           (~issue_event),
    .alloc_bucket             (issued.bucket),
    .alloc_digest             (issued.digest),
    .alloc_tag_busy           (issued.may_tag),
    .ctx_release              (cd_valid),
    .ctx_release_index        (cd.entry),
    .tag_release_lookup       (lookup_release),
    .tag_release_lookup_index (tc_entry),
    .tag_release_done         (done_release),
    .tag_release_done_index   (wb_entry),
    .tag_release_drain        (drained),
    .tag_release_drain_index  (drained_entry)
  );

  // TC register
  issued_t          tc;
  logic             tc_valid;
  logic             tc_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      tc_valid <= 1'b0;
    else
      tc_valid <= issue;
  end

  pdct_clock_gate u_tc_gate (
    .clk     (clk),
    .en      (issue),
    .test_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (tc_clk)
  );

  always_ff @(posedge tc_clk) begin
    if (!rst_n) begin
      tc <= '0;
      tc_entry <= '0;
    end else if (issue) begin
      tc <= '{internal: issued.internal, kind: issued.kind, node_gen: issued.node_gen,
              opcode: issued.opcode, arm_rto: issued.arm_rto, cancel_rto: issued.cancel_rto,
              mode: issued.mode, psn: issued.psn, key: issued.key, bucket: issued.bucket,
              way: issued.way, may_link: issued.may_link};
      tc_entry <= alloc_index;
    end
  end

  // tag store
  tag_t             way_data [4];
  logic [1:0]       tag_insert;
  logic [1:0]       tag_insert_group;
  logic [1:0]       tag_insert_way [2];
  logic [7:0]       tag_insert_row [2];
  tag_t             tag_insert_tag [2];
  logic [INDEX-1:0] tag_insert_entry [2];

  pdct_tag_store #(
    .INDEX  (INDEX),
    .BUFFER (TAG_BUFFER)
  ) u_tags (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .init          (init),
    .init_row      (init_row),
    .read_valid    ({internal_valid, hs_valid & ~force_now}),
    .read_yield    ({internal_yield, tag_yield}),
    .read_bucket   ('{hs.bucket, internal_cand.bucket}),
    .read_grant    (read_grant),
    .read_pick     (~issue_event),
    .way_data      (way_data),
    .insert        (tag_insert),
    .insert_group  (tag_insert_group),
    .insert_way    (tag_insert_way),
    .insert_row    (tag_insert_row),
    .insert_tag    (tag_insert_tag),
    .insert_entry  (tag_insert_entry),
    .drained       (drained),
    .drained_entry (drained_entry)
  );

  // TC compare
  logic [3:0] way_valid;
  logic [3:0] way_match;
  logic       hit;
  logic [1:0] hit_way;
  logic [1:0] free_way;
  logic       create;
  logic       tc_send;
  op_t        tc_outcome;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_valid[w] = way_data[w].valid;
      way_match[w] = way_data[w].valid & (way_data[w].key == tc.key);
    end
    hit = |way_match;
    hit_way = way_match[1] ? 2'd1 : way_match[2] ? 2'd2 : way_match[3] ? 2'd3 : 2'd0;
    free_way = ~way_valid[0] ? 2'd0 : ~way_valid[1] ? 2'd1 : ~way_valid[2] ? 2'd2 : 2'd3;
  end

  assign tc_send = tc.opcode == OP_SEND;
  assign create = ~tc.internal & tc_send & ~hit & ~(&way_valid);

  // a send that does not create gives its tag credit back at once
  assign lookup_release = tc_valid & ~tc.internal & tc_send & ~create;

  // creates enter the tag write buffer straight from the compare
  always_comb begin
    tag_insert[0] = tc_valid & create;
    tag_insert_group[0] = tc.bucket[8];
    tag_insert_way[0] = free_way;
    tag_insert_row[0] = tc.bucket[7:0];
    tag_insert_tag[0] = '{valid: 1'b1, state: tc.mode, key: tc.key};
    tag_insert_entry[0] = tc_entry;
  end

  always_comb begin
    tc_outcome.internal = tc.internal;
    tc_outcome.kind = tc.kind;
    tc_outcome.node_gen = tc.node_gen;
    tc_outcome.opcode = tc.opcode;
    tc_outcome.arm_rto = tc.arm_rto;
    tc_outcome.cancel_rto = tc.cancel_rto;
    tc_outcome.psn = tc.psn;
    tc_outcome.bucket = tc.bucket;
    tc_outcome.way = tc.internal ? tc.way : hit ? hit_way : free_way;
    tc_outcome.state = create ? tc.mode : way_data[hit_way].state;
    tc_outcome.tag_valid = way_valid[tc.way];
    tc_outcome.hit = ~tc.internal & hit;
    tc_outcome.create = create;
    tc_outcome.may_write = tc.internal | create
                         | (hit & (tc_send | tc.opcode == OP_ACK | tc.opcode == OP_CLOSE));
    tc_outcome.may_link = tc.may_link;
    tc_outcome.entry = tc_entry;
  end

  // CR register
  logic cr_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      cr_valid <= 1'b0;
    else
      cr_valid <= tc_valid;
  end

  pdct_clock_gate u_cr_gate (
    .clk     (clk),
    .en      (tc_valid),
    .test_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (cr_clk)
  );

  always_ff @(posedge cr_clk) begin
    if (!rst_n) begin
      cr <= '0;
      cr_read <= 1'b0;
    end else if (tc_valid) begin
      cr <= tc_outcome;
      cr_read <= tc.internal | hit | create;
    end
  end

  // context store
  context_t record;
  logic     wb_valid;
  logic     wb_internal;
  logic [8:0] wb_bucket;
  logic [1:0] wb_way;
  logic     wb_write;
  context_t wb_record;
  logic     result_push;
  logic [95:0] result_word;
  logic     wb_expiry;
  logic [63:0] wb_expiry_data;
  logic     wb_teardown;
  logic [9:1] wb_count;

  pdct_ctx_store u_contexts (
    .clk         (clk),
    .rst_n       (rst_n),
    .init        (init),
    .init_row    (init_row),
    .read_valid  (cr_valid & cr_read),
    .read_bank   (cr.bucket[2:0]),
    .read_row    ({cr.bucket[8:3], cr.way}),
    .write_valid (wb_write),
    .write_bank  (wb_bucket[2:0]),
    .write_row   ({wb_bucket[8:3], wb_way}),
    .write_data  (wb_record),
    .read_data   (record)
  );

  // RD register, op beside its context read
  op_t  rd;
  logic rd_valid;
  logic rd_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      rd_valid <= 1'b0;
    else
      rd_valid <= cr_valid;
  end

  pdct_clock_gate u_rd_gate (
    .clk     (clk),
    .en      (cr_valid),
    .test_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (rd_clk)
  );

  always_ff @(posedge rd_clk) begin
    if (!rst_n)
      rd <= '0;
    else if (cr_valid)
      rd <= cr;
  end

  // CD register
  context_t cd_record;
  logic     cd_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      cd_valid <= 1'b0;
    else
      cd_valid <= rd_valid;
  end

  pdct_clock_gate u_cd_gate (
    .clk     (clk),
    .en      (rd_valid),
    .test_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (cd_clk)
  );

  always_ff @(posedge cd_clk) begin
    if (!rst_n) begin
      cd <= '0;
      cd_record <= '0;
    end else if (rd_valid) begin
      cd <= rd;
      cd_record <= record;
    end
  end

  // UP1 and UP2
  logic        wb_link;
  logic        up1_may_link;
  logic        wb_may_link;

  pdct_update #(
    .INDEX (INDEX)
  ) u_update (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .now               (now),
    .cfg_rto_period    (cfg_rto_period),
    .cfg_cw_period     (cfg_cw_period),
    .cfg_idle_timeout  (cfg_idle_timeout),
    .cfg_max_retry     (cfg_max_retry),
    .in_valid          (cd_valid),
    .in_internal       (cd.internal),
    .in_kind           (cd.kind),
    .in_node_gen       (cd.node_gen),
    .in_opcode         (cd.opcode),
    .in_arm_rto        (cd.arm_rto),
    .in_cancel_rto     (cd.cancel_rto),
    .in_psn            (cd.psn),
    .in_bucket         (cd.bucket),
    .in_way            (cd.way),
    .in_state          (cd.state),
    .in_tag_valid      (cd.tag_valid),
    .in_hit            (cd.hit),
    .in_create         (cd.create),
    .in_entry          (cd.entry),
    .in_record         (cd_record),
    .out_valid         (wb_valid),
    .out_internal      (wb_internal),
    .out_entry         (wb_entry),
    .out_bucket        (wb_bucket),
    .out_way           (wb_way),
    .out_write         (wb_write),
    .out_record        (wb_record),
    .result_push       (result_push),
    .result_word       (result_word),
    .out_expiry        (wb_expiry),
    .out_expiry_data   (wb_expiry_data),
    .out_link          (wb_link),
    .out_link_wheel    (link_wheel),
    .out_link_gen      (link_gen),
    .out_link_deadline (link_deadline),
    .out_link_other    (link_other_linked),
    .out_teardown      (wb_teardown),
    .out_count         (wb_count)
  );

  assign link_valid = wb_link;
  assign link_ctx = {wb_bucket, wb_way};

  // WB: teardown tag writes and internal ops that leave the tags alone
  assign done_release = wb_valid & wb_internal & ~wb_teardown;

  always_comb begin
    tag_insert[1] = wb_teardown;
    tag_insert_group[1] = wb_bucket[8];
    tag_insert_way[1] = wb_way;
    tag_insert_row[1] = wb_bucket[7:0];
    tag_insert_tag[1] = '0;
    tag_insert_entry[1] = wb_entry;
  end

  // output queues
  logic result_popped;
  logic expiry_popped;

  pdct_out_queue #(
    .WIDTH (96),
    .DEPTH (RESULT_DEPTH)
  ) u_result_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (result_push),
    .push_data (result_word),
    .out_valid (res_valid),
    .out_data  (res_data),
    .out_ready (res_ready),
    .popped    (result_popped)
  );

  pdct_out_queue #(
    .WIDTH (64),
    .DEPTH (EXPIRY_DEPTH)
  ) u_expiry_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (wb_expiry),
    .push_data (wb_expiry_data),
    .out_valid (exp_valid),
    .out_data  (exp_data),
    .out_ready (exp_ready),
    .popped    (expiry_popped)
  );

  // credits
  logic link_sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up1_may_link <= 1'b0;
      wb_may_link <= 1'b0;
      link_sent <= 1'b0;
    end else begin
      up1_may_link <= cd_valid & cd.may_link;
      wb_may_link <= up1_may_link;
      link_sent <= wb_link;
    end
  end

  // credit events
  logic       result_take;
  logic       expiry_return;
  logic       link_take;
  logic       link_return;
  logic [1:0] tag_take;
  logic [1:0] tag_return_lookup;
  logic [1:0] tag_return_done;

  assign result_take = load_event;
  assign expiry_return = wb_valid & wb_internal & ~wb_expiry;
  assign link_take = issue & issued.may_link;
  assign link_return = wb_may_link & ~wb_link;

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      tag_take[g] = issue & issued.may_tag & (issued.bucket[8] == g[0]);
      tag_return_lookup[g] = lookup_release & (tc.bucket[8] == g[0]);
      tag_return_done[g] = done_release & (wb_bucket[8] == g[0]);
    end
  end

  // a link is counted until the cycle after the wheel took it, so link_free has caught up
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_credit <= 4'(RESULT_DEPTH);
      expiry_credit <= 4'(EXPIRY_DEPTH);
      link_pending <= '0;
      for (int g = 0; g < 2; g++)
        tag_credit[g] <= 3'(TAG_BUFFER);
    end else begin
      result_credit <= result_credit - {3'd0, result_take} + {3'd0, result_popped};
      expiry_credit <= expiry_credit - {3'd0, issue_internal} + {3'd0, expiry_popped}
                     + {3'd0, expiry_return};
      link_pending <= link_pending + {4'd0, link_take} - {4'd0, link_return} - {4'd0, link_sent};
      for (int g = 0; g < 2; g++)
        tag_credit[g] <= tag_credit[g] - {2'b0, tag_take[g]} + {2'b0, tag_return_lookup[g]}
                       + {2'b0, tag_return_done[g]} + {2'b0, drained[g]};
    end
  end

  // counter strobes
  logic accepted;
  logic stalled;
  logic stalled_now;

  assign stalled_now = (hs_valid & ~issue_event) | (skid_valid & ~load_event);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted <= 1'b0;
      stalled <= 1'b0;
    end else begin
      accepted <= ev_valid & ev_ready;
      stalled <= stalled_now;
    end
  end

  always_comb begin
    count_inc = {1'b0, wb_count, 1'b0};
    count_inc[CNT_EVENTS] = accepted;
    count_inc[CNT_STALLS] = stalled;
  end

endmodule
