// Context update over two stages.
// UP1 forms the PSN distance, the run of acknowledged PSNs above the base, the new deadlines and the
// timer compares; UP2 applies the opcode or internal op and builds the record, expiry and link request
// that write-back takes from its registers. The result word leaves UP2 unregistered, straight into the
// head register of the result queue, which saves a cycle of event latency.
module pdct_update #(
  parameter int INDEX = 5
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic [15:0]         now,
  input  logic [15:0]         cfg_rto_period,
  input  logic [15:0]         cfg_cw_period,
  input  logic [15:0]         cfg_idle_timeout,
  input  logic [3:0]          cfg_max_retry,

  // op in CD
  input  logic                in_valid,
  input  logic                in_internal,
  input  logic [1:0]          in_kind,
  input  logic [7:0]          in_node_gen,
  input  logic [3:0]          in_opcode,
  input  logic                in_arm_rto,
  input  logic                in_cancel_rto,
  input  logic [31:0]         in_psn,
  input  logic [8:0]          in_bucket,
  input  logic [1:0]          in_way,
  input  logic [2:0]          in_state,
  input  logic                in_tag_valid,
  input  logic                in_hit,
  input  logic                in_create,
  input  logic [INDEX-1:0]    in_entry,
  input  pdct_pkg::context_t  in_record,

  // write-back registers
  output logic                out_valid,
  output logic                out_internal,
  output logic [INDEX-1:0]    out_entry,
  output logic [8:0]          out_bucket,
  output logic [1:0]          out_way,
  output logic                out_write,
  output pdct_pkg::context_t  out_record,
  output logic                result_push,
  output logic [95:0]         result_word,
  output logic                out_expiry,
  output logic [63:0]         out_expiry_data,
  output logic                out_link,
  output logic                out_link_wheel,
  output logic [7:0]          out_link_gen,
  output logic [15:0]         out_link_deadline,
  output logic                out_link_other,
  output logic                out_teardown,
  output logic [9:1]          out_count
);

  import pdct_pkg::*;

  // UP1
  logic [31:0] distance;
  logic [5:0]  run;
  logic [31:0] advanced_map;

  assign distance = in_psn - in_record.base_psn;

  always_comb begin
    run = 6'd32;
    for (int i = 31; i >= 0; i--) begin
      if (!in_record.ack_map[i])
        run = 6'(i);
    end
  end

  assign advanced_map = (in_record.ack_map >> run) >> 1;

  // slot counts compare modulo 2^16
  logic [15:0] rto_age;
  logic [15:0] cw_age;
  logic [15:0] idle_age;

  assign rto_age = now - in_record.rto_deadline;
  assign cw_age = now - in_record.cw_deadline;
  assign idle_age = now - in_record.last_active;

  logic        u1_valid;
  logic        u1_internal;
  logic [1:0]  u1_kind;
  logic        u1_stale;
  logic [3:0]  u1_opcode;
  logic        u1_arm_rto;
  logic        u1_cancel_rto;
  logic [31:0] u1_psn;
  logic [8:0]  u1_bucket;
  logic [1:0]  u1_way;
  logic [2:0]  u1_state;
  logic        u1_tag_valid;
  logic        u1_hit;
  logic        u1_create;
  logic [INDEX-1:0] u1_entry;
  context_t    u1_record;
  logic        u1_behind;
  logic        u1_far;
  logic        u1_zero;
  logic [5:0]  u1_offset;
  logic [5:0]  u1_run;
  logic [31:0] u1_advanced_map;
  logic [15:0] u1_now;
  logic [15:0] u1_rto_deadline;
  logic [15:0] u1_cw_deadline;
  logic        u1_rto_due;
  logic        u1_cw_due;
  logic        u1_idle;
  logic        up1_clk;

  pdct_clock_gate u_up1_gate (
    .clk     (clk),
    .en      (in_valid),
    .test_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (up1_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      u1_valid <= 1'b0;
    else
      u1_valid <= in_valid;
  end

  always_ff @(posedge up1_clk) begin
    if (!rst_n) begin
      u1_internal <= 1'b0;
      u1_kind <= '0;
      u1_stale <= 1'b0;
      u1_opcode <= '0;
      u1_arm_rto <= 1'b0;
      u1_cancel_rto <= 1'b0;
      u1_psn <= '0;
      u1_bucket <= '0;
      u1_way <= '0;
      u1_state <= '0;
      u1_tag_valid <= 1'b0;
      u1_hit <= 1'b0;
      u1_create <= 1'b0;
      u1_entry <= '0;
      u1_record <= '0;
      u1_behind <= 1'b0;
      u1_far <= 1'b0;
      u1_zero <= 1'b0;
      u1_offset <= '0;
      u1_run <= '0;
      u1_advanced_map <= '0;
      u1_now <= '0;
      u1_rto_deadline <= '0;
      u1_cw_deadline <= '0;
      u1_rto_due <= 1'b0;
      u1_cw_due <= 1'b0;
      u1_idle <= 1'b0;
    end else if (in_valid) begin
      u1_internal <= in_internal;
      u1_kind <= in_kind;
      u1_stale <= in_node_gen != in_record.generation;
      u1_opcode <= in_opcode;
      u1_arm_rto <= in_arm_rto;
      u1_cancel_rto <= in_cancel_rto;
      u1_psn <= in_psn;
      u1_bucket <= in_bucket;
      u1_way <= in_way;
      u1_state <= in_state;
      u1_tag_valid <= in_tag_valid;
      u1_hit <= in_hit;
      u1_create <= in_create;
      u1_entry <= in_entry;
      u1_record <= in_record;
      u1_behind <= distance[31];
      u1_far <= ~distance[31] & ((distance[30:6] != '0) | (distance[5] & distance[4:0] != '0));
      u1_zero <= distance == '0;
      u1_offset <= distance[5:0];
      u1_run <= run;
      u1_advanced_map <= advanced_map;
      u1_now <= now;
      u1_rto_deadline <= now + cfg_rto_period;
      u1_cw_deadline <= now + cfg_cw_period;
      u1_rto_due <= rto_age < 16'h8000;
      u1_cw_due <= cw_age < 16'h8000;
      u1_idle <= (cfg_idle_timeout != '0) & (idle_age >= cfg_idle_timeout);
    end
  end

  // UP2
  context_t    record;
  logic [3:0]  status;
  logic        write;
  logic        link;
  logic        link_wheel;
  logic        teardown;
  logic        expiry;
  logic [1:0]  expiry_kind;
  logic [7:0]  expiry_gen;
  logic [63:0] shifted_map;
  logic [31:0] marked_map;
  logic        duplicate;
  logic        send;
  logic        ack;
  logic        close;
  logic        armed;
  logic        due;
  logic        arm_allowed;
  logic [9:1]  count;

  assign send = u1_opcode == OP_SEND;
  assign ack = u1_opcode == OP_ACK;
  assign close = u1_opcode == OP_CLOSE;
  assign shifted_map = {31'd0, u1_record.ack_map, 1'b0};
  assign marked_map = u1_record.ack_map | 32'((33'd1 << u1_offset) >> 1);
  assign duplicate = u1_behind | (~u1_zero & ~u1_far & shifted_map[u1_offset]);
  assign armed = u1_kind[0] ? u1_record.cw_armed : u1_record.rto_armed;
  assign due = u1_kind[0] ? u1_cw_due : u1_rto_due;

  always_comb begin
    record = u1_record;
    status = ST_MISS;
    write = 1'b0;
    link = 1'b0;
    link_wheel = 1'b0;
    teardown = 1'b0;
    expiry = 1'b0;
    expiry_kind = KIND_RETRANSMIT;
    expiry_gen = u1_record.generation;
    arm_allowed = 1'b0;
    count = '0;

    if (!u1_internal) begin
      // lookup outcome
      if (u1_create) begin
        status = ST_CREATED;
        write = 1'b1;
        record.base_psn = u1_psn;
        record.ack_map = '0;
        record.retry = '0;
        record.last_active = u1_now;
        record.rto_armed = 1'b0;
        record.cw_armed = 1'b0;
        count[CNT_CREATES] = 1'b1;
      end else if (u1_hit) begin
        status = ST_HIT;
        count[CNT_HITS] = 1'b1;
        if (send | ack | close) begin
          write = 1'b1;
          record.last_active = u1_now;
        end
      end else if (send) begin
        status = ST_NO_SPACE;
        count[CNT_NO_SPACE] = 1'b1;
      end

      // PSN window
      if (u1_hit & ack) begin
        if (duplicate) begin
          status = ST_DUPLICATE;
          count[CNT_DUPLICATES] = 1'b1;
        end else if (u1_far) begin
          status = ST_OUT_OF_WINDOW;
          count[CNT_OUT_OF_WINDOW] = 1'b1;
        end else if (u1_zero) begin
          record.base_psn = u1_record.base_psn + 32'd1 + 32'(u1_run);
          record.ack_map = u1_advanced_map;
          record.retry = '0;
        end else begin
          record.ack_map = marked_map;
        end
      end

      // close arms the close-wait timer
      if (u1_hit & close) begin
        record.rto_armed = 1'b0;
        record.cw_armed = 1'b1;
        record.cw_deadline = u1_cw_deadline;
        if (!u1_record.cw_linked) begin
          link = 1'b1;
          link_wheel = 1'b1;
          record.cw_linked = 1'b1;
        end
      end

      // retransmit flags
      if ((u1_hit | u1_create) & (send | ack)) begin
        if (u1_cancel_rto)
          record.rto_armed = 1'b0;
        arm_allowed = (record.retry == '0) | (record.retry < cfg_max_retry);
        if (u1_arm_rto & arm_allowed) begin
          record.rto_armed = 1'b1;
          record.rto_deadline = u1_rto_deadline;
          if (!u1_record.rto_linked) begin
            link = 1'b1;
            link_wheel = 1'b0;
            record.rto_linked = 1'b1;
          end
        end
      end
    end else if (!u1_kind[1]) begin
      // pop check
      link_wheel = u1_kind[0];
      if (!armed) begin
        write = 1'b1;
        if (u1_kind[0])
          record.cw_linked = 1'b0;
        else
          record.rto_linked = 1'b0;
        count[CNT_STALE] = u1_stale;
      end else if (!due) begin
        link = 1'b1;
      end else begin
        write = 1'b1;
        expiry = 1'b1;
        if (u1_kind[0]) begin
          record.cw_armed = 1'b0;
          record.cw_linked = 1'b0;
          teardown = 1'b1;
          expiry_kind = KIND_CLOSE_WAIT;
          count[CNT_CLOSE_WAIT] = 1'b1;
        end else begin
          record.rto_armed = 1'b0;
          record.rto_linked = 1'b0;
          if (u1_record.retry != 4'hf)
            record.retry = u1_record.retry + 4'd1;
          count[CNT_RETRANSMIT] = 1'b1;
        end
      end
    end else if (u1_kind == KIND_REAP) begin
      // reap check
      if (u1_tag_valid & ~u1_record.rto_armed & ~u1_record.cw_armed & u1_idle) begin
        write = 1'b1;
        expiry = 1'b1;
        teardown = 1'b1;
        expiry_kind = KIND_REAP;
        count[CNT_REAPS] = 1'b1;
      end
    end

    // teardown keeps the link flags
    if (teardown) begin
      record.generation = u1_record.generation + 8'd1;
      record.rto_armed = 1'b0;
      record.cw_armed = 1'b0;
    end
  end

  logic up2_clk;

  pdct_clock_gate u_up2_gate (
    .clk     (clk),
    .en      (u1_valid),
    .test_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (up2_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_write <= 1'b0;
      out_expiry <= 1'b0;
      out_link <= 1'b0;
      out_teardown <= 1'b0;
      out_count <= '0;
    end else begin
      out_valid <= u1_valid;
      out_write <= u1_valid & write;
      out_expiry <= u1_valid & expiry;
      out_link <= u1_valid & link;
      out_teardown <= u1_valid & teardown;
      out_count <= u1_valid ? count : '0;
    end
  end

  logic        listed;

  // result fields other than status and context ID are zero without a context
  assign listed = u1_hit | u1_create;
  assign result_push = u1_valid & ~u1_internal;
  assign result_word = listed ? {record.ack_map, record.base_psn, record.cw_armed, record.rto_armed,
                                 record.retry, u1_state, record.generation, u1_bucket, u1_way, status}
                              : {81'd0, u1_bucket, 2'b00, status};

  always_ff @(posedge up2_clk) begin
    if (!rst_n) begin
      out_internal <= 1'b0;
      out_entry <= '0;
      out_bucket <= '0;
      out_way <= '0;
      out_record <= '0;
      out_expiry_data <= '0;
      out_link_wheel <= 1'b0;
      out_link_gen <= '0;
      out_link_deadline <= '0;
      out_link_other <= 1'b0;
    end else if (u1_valid) begin
      out_internal <= u1_internal;
      out_entry <= u1_entry;
      out_bucket <= u1_bucket;
      out_way <= u1_way;
      out_record <= record;
      out_expiry_data <= {u1_now[6:0], u1_record.base_psn, expiry_gen, u1_bucket, u1_way, record.retry,
                          expiry_kind};
      out_link_wheel <= link_wheel;
      out_link_gen <= record.generation;
      out_link_deadline <= link_wheel ? record.cw_deadline : record.rto_deadline;
      out_link_other <= link_wheel ? record.rto_linked : record.cw_linked;
    end
  end

endmodule
