// Retransmit and close-wait timer wheels with their link queue, walkers and the idle reaper.
// Link requests are placed in three steps (slot placement, commit into the wheel's filling-slot registers,
// write of the context's own link row) and every link row write finishes before the next link starts, so
// two read-modify-writes of one row never interleave. The links and the two walkers take turns on the link
// port, and the walkers' nodes and the reaper's sweep are offered to the pipeline as internal ops.
module pdct_wheel (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [15:0] now,
  input  logic        slot_step,
  input  logic        cfg_reap_enable,
  input  logic        iop_take,
  input  logic        link_valid,
  input  logic        link_wheel,
  input  logic [10:0] link_ctx,
  input  logic [7:0]  link_gen,
  input  logic [15:0] link_deadline,
  input  logic        link_other_linked,
  output logic        iop_valid,
  output logic [1:0]  iop_kind,
  output logic [10:0] iop_ctx,
  output logic [7:0]  iop_gen,
  output logic        iop_urgent,
  output logic [4:0]  link_free,
  output logic        wheel_init_done
);

  localparam int LINK_DEPTH = 16;

  // Init sweep of both slot macros
  logic       init_active;
  logic [7:0] init_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_row <= '0;
      wheel_init_done <= 1'b0;
    end else begin
      if (init_active) begin
        init_row <= init_row + 8'd1;
        if (init_row == 8'hff) begin
          init_active <= 1'b0;
        end
      end
      wheel_init_done <= !init_active;
    end
  end

  // Link queue
  logic        queue_valid;
  logic [36:0] queue_head;
  logic        queue_pop;

  pdct_wheel_queue #(
    .DEPTH (LINK_DEPTH),
    .WIDTH (37)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (link_valid),
    .push_data  ({link_wheel, link_ctx, link_gen, link_deadline, link_other_linked}),
    .pop        (queue_pop),
    .head_valid (queue_valid),
    .head       (queue_head),
    .free       (link_free)
  );

  // Link steps: P places the slot, C commits into the filling slot, W writes the link row
  logic        place_valid;
  logic        place_wheel;
  logic [10:0] place_ctx;
  logic [7:0]  place_gen;
  logic [15:0] place_deadline;
  logic        place_other;
  logic        place_advance;

  logic        commit_valid;
  logic        commit_wheel;
  logic [10:0] commit_ctx;
  logic [7:0]  commit_gen;
  logic        commit_other;
  logic [7:0]  commit_slot;
  logic        commit_advance;

  logic        write_valid;
  logic        write_wheel;
  logic [10:0] write_ctx;
  logic [7:0]  write_gen;
  logic        write_other;
  logic [10:0] write_next;
  logic [1:0]  write_phase;
  logic        write_ready;
  logic        write_finish;

  logic [7:0]  place_slot [2];
  logic        commit_fire [2];
  logic [10:0] commit_next [2];
  logic        enter_wanted [2];
  logic        link_lock [2];

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      link_lock[w] = (place_valid && place_wheel == w[0])
                  || (commit_valid && commit_wheel == w[0])
                  || (write_valid && write_wheel == w[0]);
    end
  end

  assign write_ready = !write_valid || write_finish;
  assign commit_advance = commit_valid && commit_fire[commit_wheel];
  assign place_advance = place_valid && (!commit_valid || commit_advance);
  assign queue_pop = queue_valid && (!place_valid || place_advance) && !enter_wanted[0] && !enter_wanted[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      place_valid <= 1'b0;
      place_wheel <= 1'b0;
      place_ctx <= '0;
      place_gen <= '0;
      place_deadline <= '0;
      place_other <= 1'b0;
      commit_valid <= 1'b0;
      commit_wheel <= 1'b0;
      commit_ctx <= '0;
      commit_gen <= '0;
      commit_other <= 1'b0;
      commit_slot <= '0;
    end else begin
      if (queue_pop) begin
        place_valid <= 1'b1;
        {place_wheel, place_ctx, place_gen, place_deadline, place_other} <= queue_head;
      end else if (place_advance) begin
        place_valid <= 1'b0;
      end

      if (place_advance) begin
        commit_valid <= 1'b1;
        commit_wheel <= place_wheel;
        commit_ctx <= place_ctx;
        commit_gen <= place_gen;
        commit_other <= place_other;
        commit_slot <= place_slot[place_wheel];
      end else if (commit_advance) begin
        commit_valid <= 1'b0;
      end
    end
  end

  // Link port and its arbitration
  logic        row_ce;
  logic        row_we;
  logic [10:0] row_addr;
  logic [38:0] row_wdata;
  logic [37:0] row_rdata;
  logic        row_spare_unused;
  logic [1:0]  read_owner;
  logic [1:0]  data_owner;
  logic [2:0]  port_grant;
  logic        port_hold;
  logic        link_write_due;
  logic        link_request;
  logic        link_turn;
  logic        walker_turn;
  logic        walkers_active;
  logic [18:0] write_fields;
  logic [38:0] write_row;
  logic        walk_request [2];
  logic [10:0] walk_addr [2];
  logic        walk_response [2];
  logic        walk_active [2];
  logic        walk_allowed [2];

  pdct_sram_2048x39 u_links (
    .clk   (clk),
    .ce    (row_ce),
    .we    (row_we),
    .addr  (row_addr),
    .wdata (row_wdata),
    .rdata ({row_spare_unused, row_rdata})
  );

  // A read-modify-write reads the row and writes the merged row two cycles later, and nothing else
  // touches that row in between.
  // The link step and the walkers take turns while both want the port. The link's grant depends only on
  // registers (a walker counts as wanting the port while it has a chain and room for a node), so the
  // commit and dequeue enables behind it stay short.
  assign port_hold = write_valid && write_phase == 2'd1;
  assign link_write_due = write_valid && write_phase == 2'd2;
  assign link_request = write_valid && write_phase != 2'd1;
  assign walkers_active = walk_active[0] || walk_active[1];

  // The idle cycle of a read-modify-write may carry a walker read of another row, when the
  // address comes from the walker's register rather than the macro output.
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      walk_allowed[w] = walk_request[w]
                     && (!port_hold || (!walk_response[w] && walk_addr[w] != write_ctx));
    end
  end

  assign port_grant[0] = link_request && (link_write_due || link_turn || !walkers_active);
  assign port_grant[1] = !port_grant[0] && walk_allowed[0] && (!walk_allowed[1] || !walker_turn);
  assign port_grant[2] = !port_grant[0] && walk_allowed[1] && !port_grant[1];
  assign write_finish = port_grant[0] && (link_write_due || !write_other);

  // Row image: own fields new, the other wheel's fields kept on read-modify-write
  assign write_fields = {write_gen, write_next};

  always_comb begin
    write_row = '0;
    if (write_wheel) begin
      write_row[37:19] = write_fields;
      if (link_write_due) begin
        write_row[18:0] = row_rdata[18:0];
      end
    end else begin
      write_row[18:0] = write_fields;
      if (link_write_due) begin
        write_row[37:19] = row_rdata[37:19];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_ce <= 1'b0;
      row_we <= 1'b0;
      row_addr <= '0;
      row_wdata <= '0;
      read_owner <= '0;
      data_owner <= '0;
      link_turn <= 1'b0;
      walker_turn <= 1'b0;
    end else begin
      row_ce <= |port_grant;
      row_we <= write_finish;
      read_owner <= '0;
      if (link_request && walkers_active && !link_write_due) begin
        link_turn <= !link_turn;
      end
      if (port_grant[0]) begin
        row_addr <= write_ctx;
        row_wdata <= write_row;
        if (!write_finish) begin
          read_owner <= 2'd1;
        end
      end else if (port_grant[1]) begin
        row_addr <= walk_addr[0];
        read_owner <= 2'd2;
        walker_turn <= 1'b1;
      end else if (port_grant[2]) begin
        row_addr <= walk_addr[1];
        read_owner <= 2'd3;
        walker_turn <= 1'b0;
      end
      data_owner <= read_owner;
    end
  end

  assign walk_response[0] = data_owner == 2'd2;
  assign walk_response[1] = data_owner == 2'd3;

  // W step
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_wheel <= 1'b0;
      write_ctx <= '0;
      write_gen <= '0;
      write_other <= 1'b0;
      write_next <= '0;
      write_phase <= '0;
    end else begin
      if (commit_advance) begin
        write_valid <= 1'b1;
        write_wheel <= commit_wheel;
        write_ctx <= commit_ctx;
        write_gen <= commit_gen;
        write_other <= commit_other;
        write_next <= commit_next[commit_wheel];
        write_phase <= 2'd0;
      end else if (write_finish) begin
        write_valid <= 1'b0;
      end else if (port_grant[0] || port_hold) begin
        write_phase <= write_phase + 2'd1;
      end
    end
  end

  // Wheels
  logic        pop_valid [2];
  logic [10:0] pop_ctx [2];
  logic [7:0]  pop_gen [2];
  logic        pop_take [2];
  logic        pop_offered [2];
  logic        behind [2];

  for (genvar w = 0; w < 2; w++) begin : g_wheel
    pdct_wheel_slots u_slots (
      .clk            (clk),
      .rst_n          (rst_n),
      .init_active    (init_active),
      .init_row       (init_row),
      .now            (now),
      .place_deadline (place_deadline),
      .place_slot     (place_slot[w]),
      .link_lock      (link_lock[w]),
      .commit_pending (commit_valid && commit_wheel == w[0]),
      .commit_enable  (write_ready),
      .commit_slot    (commit_slot),
      .commit_ctx     (commit_ctx),
      .commit_fire    (commit_fire[w]),
      .commit_next    (commit_next[w]),
      .enter_wanted   (enter_wanted[w]),
      .walk_request   (walk_request[w]),
      .walk_addr      (walk_addr[w]),
      .walk_active    (walk_active[w]),
      .walk_grant     (port_grant[w+1]),
      .walk_response  (walk_response[w]),
      .response_next  (row_rdata[19*w +: 11]),
      .response_gen   (row_rdata[19*w+11 +: 8]),
      .pop_valid      (pop_valid[w]),
      .pop_ctx        (pop_ctx[w]),
      .pop_gen        (pop_gen[w]),
      .pop_take       (pop_take[w]),
      .pop_offered    (pop_offered[w]),
      .behind         (behind[w])
    );
  end

  // Reaper
  logic        reap_request;
  logic [10:0] reap_index;
  logic        reap_take;

  pdct_reaper u_reaper (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (cfg_reap_enable && wheel_init_done),
    .slot_step (slot_step),
    .take      (reap_take),
    .request   (reap_request),
    .index     (reap_index)
  );

  // Internal op offer
  // The offer is a register that changes only when it is empty or taken. Pops go before reap checks and
  // the two wheels alternate.
  logic offer_load;
  logic pick_first;
  logic pick_second;
  logic pick_reap;
  logic prefer_second;

  assign offer_load = !iop_valid || iop_take;
  assign pick_first = pop_valid[0] && (!pop_valid[1] || !prefer_second);
  assign pick_second = pop_valid[1] && !pick_first;
  assign pick_reap = !pop_valid[0] && !pop_valid[1] && reap_request;
  assign pop_take[0] = offer_load && pick_first;
  assign pop_take[1] = offer_load && pick_second;
  assign reap_take = offer_load && pick_reap;
  assign pop_offered[0] = iop_valid && iop_kind == 2'd0;
  assign pop_offered[1] = iop_valid && iop_kind == 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iop_valid <= 1'b0;
      iop_kind <= '0;
      iop_ctx <= '0;
      iop_gen <= '0;
      prefer_second <= 1'b0;
      iop_urgent <= 1'b0;
    end else begin
      if (offer_load) begin
        iop_valid <= pick_first || pick_second || pick_reap;
        if (pick_first) begin
          iop_kind <= 2'd0;
          iop_ctx <= pop_ctx[0];
          iop_gen <= pop_gen[0];
          prefer_second <= 1'b1;
        end else if (pick_second) begin
          iop_kind <= 2'd1;
          iop_ctx <= pop_ctx[1];
          iop_gen <= pop_gen[1];
          prefer_second <= 1'b0;
        end else if (pick_reap) begin
          iop_kind <= 2'd2;
          iop_ctx <= reap_index;
          iop_gen <= '0;
        end
      end
      iop_urgent <= behind[0] || behind[1];
    end
  end

endmodule
