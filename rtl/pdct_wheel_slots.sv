// One timer wheel: its slot macro, the filling-slot registers and the walker.
// Links of one slot collect in head and tail registers loaded from that slot's row. A link for another
// slot is written straight into that slot's row, and the filling slot moves there (written back first)
// when two such links in a row want the same slot. When the slot count passes a slot, the walker takes the
// slot's list (from the registers or the row), writes the row empty and reads the detached chain one link
// row at a time through the shared link port, queueing each node for a pop check.
module pdct_wheel_slots (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        init_active,
  input  logic [7:0]  init_row,
  input  logic [15:0] now,

  // link placement and commit
  input  logic [15:0] place_deadline,
  output logic [7:0]  place_slot,
  input  logic        link_lock,
  input  logic        commit_pending,
  input  logic        commit_enable,
  input  logic [7:0]  commit_slot,
  input  logic [10:0] commit_ctx,
  output logic        commit_fire,
  output logic [10:0] commit_next,
  output logic        enter_wanted,

  // walker reads on the link port
  output logic        walk_active,
  output logic        walk_request,
  output logic [10:0] walk_addr,
  input  logic        walk_grant,
  input  logic        walk_response,
  input  logic [10:0] response_next,
  input  logic [7:0]  response_gen,

  // nodes waiting for a pop check
  output logic        pop_valid,
  output logic [10:0] pop_ctx,
  output logic [7:0]  pop_gen,
  input  logic        pop_take,
  input  logic        pop_offered,
  output logic        behind
);

  localparam int POP_DEPTH = 4;

  typedef enum logic [2:0] {
    SLOTS_IDLE,
    ENTER_READ,
    ENTER_DATA,
    MISS_READ,
    MISS_DATA,
    MISS_HOLD
  } slots_state_t;

  slots_state_t state;

  logic        slot_ce;
  logic        slot_we;
  logic [7:0]  slot_addr;
  logic [31:0] slot_wdata;
  logic [22:0] slot_rdata;
  logic [8:0]  slot_spare_unused;

  logic        fill_valid;
  logic [7:0]  fill_slot;
  logic [10:0] fill_head;
  logic [10:0] fill_tail;
  logic        fill_nonempty;
  logic [7:0]  miss_slot;
  logic        miss_switch;
  logic [7:0]  last_miss_slot;
  logic        last_miss_valid;
  logic [10:0] miss_tail;
  logic [10:0] row_head;
  logic [10:0] row_tail;
  logic        row_nonempty;
  logic [10:0] held_head;
  logic [10:0] held_tail;
  logic        held_nonempty;
  logic        miss_commit;
  logic        enter_due;
  logic        holding;
  logic        late;

  logic [15:0] entered;
  logic        place_late;
  logic [7:0]  enter_slot;
  logic        enter_from_fill;
  logic        enter_start;
  logic        miss_start;
  logic        commit_hit;
  logic        slots_idle;

  logic        chain_active;
  logic [10:0] chain_next;
  logic [10:0] chain_tail;
  logic        read_inflight;
  logic [10:0] read_ctx;
  logic        read_last;
  logic        pop_space;

  logic [18:0] pop_entry [POP_DEPTH];
  logic [1:0]  pop_write_ptr;
  logic [1:0]  pop_read_ptr;
  logic [2:0]  pop_count;

  pdct_sram_256x32 u_slots (
    .clk   (clk),
    .ce    (slot_ce),
    .we    (slot_we),
    .addr  (slot_addr),
    .wdata (slot_wdata),
    .rdata ({slot_spare_unused, slot_rdata})
  );

  // Placement of a link
  // A deadline at or before the last entered slot goes to the next slot the walker enters, so a link that
  // arrives just after its slot was entered is one slot late instead of a whole revolution.
  assign place_late = 16'(entered - place_deadline) < 16'h8000;
  assign place_slot = place_late ? enter_slot : place_deadline[7:0];

  // Slot port control
  assign slots_idle = (state == SLOTS_IDLE) && !init_active;
  assign enter_slot = entered[7:0] + 8'd1;
  assign enter_from_fill = fill_valid && (fill_slot == enter_slot);
  // The walker wants to enter once it is idle with no chain left and the count is ahead. New links wait for
  // it only then, so while it is busy entering or committing the link queue drains, and neither starves
  // the other when slots pass faster than the walker enters them.
  assign enter_due = !init_active && !chain_active && (entered != now);
  assign enter_wanted = enter_due && slots_idle;
  assign enter_start = enter_wanted && !link_lock;
  assign commit_hit = slots_idle && fill_valid && (fill_slot == commit_slot);

  assign miss_start = commit_pending && slots_idle && !commit_hit && !enter_start;

  // A miss commits in the cycle its row returns, or from held copies of the row when the write step is busy.
  assign row_head = (state == MISS_DATA) ? slot_rdata[10:0] : held_head;
  assign row_tail = (state == MISS_DATA) ? slot_rdata[21:11] : held_tail;
  assign row_nonempty = (state == MISS_DATA) ? slot_rdata[22] : held_nonempty;
  assign miss_commit = (state == MISS_DATA || state == MISS_HOLD) && commit_enable;
  assign miss_tail = row_nonempty ? row_tail : commit_ctx;
  assign commit_fire = (commit_pending && commit_enable && commit_hit) || miss_commit;

  always_comb begin
    if (state == MISS_DATA || state == MISS_HOLD) begin
      commit_next = row_nonempty ? row_head : 11'd0;
    end else begin
      commit_next = fill_nonempty ? fill_head : 11'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SLOTS_IDLE;
      slot_ce <= 1'b0;
      slot_we <= 1'b0;
      slot_addr <= '0;
      slot_wdata <= '0;
      fill_valid <= 1'b0;
      fill_slot <= '0;
      fill_head <= '0;
      fill_tail <= '0;
      fill_nonempty <= 1'b0;
      miss_slot <= '0;
      miss_switch <= 1'b0;
      last_miss_slot <= '0;
      last_miss_valid <= 1'b0;
      held_head <= '0;
      held_tail <= '0;
      held_nonempty <= 1'b0;
      entered <= '0;
    end else begin
      slot_ce <= 1'b0;
      slot_we <= 1'b0;

      // init sweep
      if (init_active) begin
        slot_ce <= 1'b1;
        slot_we <= 1'b1;
        slot_addr <= init_row;
        slot_wdata <= '0;
      end

      unique case (state)
        SLOTS_IDLE: begin
          if (enter_start) begin
            entered <= entered + 16'd1;
            slot_ce <= 1'b1;
            slot_addr <= enter_slot;
            slot_wdata <= '0;
            if (enter_from_fill) begin
              slot_we <= 1'b1;
              fill_valid <= 1'b0;
            end else begin
              state <= ENTER_READ;
            end
          end else if (miss_start) begin
            slot_ce <= 1'b1;
            slot_addr <= commit_slot;
            miss_slot <= commit_slot;
            miss_switch <= !fill_valid || (last_miss_valid && last_miss_slot == commit_slot);
            last_miss_slot <= commit_slot;
            last_miss_valid <= 1'b1;
            state <= MISS_READ;
          end else if (commit_fire) begin
            fill_head <= commit_ctx;
            fill_nonempty <= 1'b1;
            if (!fill_nonempty) begin
              fill_tail <= commit_ctx;
            end
          end
        end

        // detach, the row is written empty while its read returns
        ENTER_READ: begin
          slot_ce <= 1'b1;
          slot_we <= 1'b1;
          slot_addr <= entered[7:0];
          slot_wdata <= '0;
          state <= ENTER_DATA;
        end

        ENTER_DATA: begin
          state <= SLOTS_IDLE;
        end

        // a filling slot that moves is written back while the new row returns
        MISS_READ: begin
          if (miss_switch && fill_valid) begin
            slot_ce <= 1'b1;
            slot_we <= 1'b1;
            slot_addr <= fill_slot;
            slot_wdata <= {9'd0, fill_nonempty, fill_tail, fill_head};
          end
          state <= MISS_DATA;
        end

        // the link commits at the head of the row that returns
        MISS_DATA, MISS_HOLD: begin
          if (state == MISS_DATA) begin
            held_head <= slot_rdata[10:0];
            held_tail <= slot_rdata[21:11];
            held_nonempty <= slot_rdata[22];
          end
          if (miss_commit) begin
            if (miss_switch) begin
              fill_valid <= 1'b1;
              fill_slot <= miss_slot;
              fill_head <= commit_ctx;
              fill_tail <= miss_tail;
              fill_nonempty <= 1'b1;
            end else begin
              slot_ce <= 1'b1;
              slot_we <= 1'b1;
              slot_addr <= miss_slot;
              slot_wdata <= {9'd0, 1'b1, miss_tail, commit_ctx};
            end
            state <= SLOTS_IDLE;
          end else begin
            state <= MISS_HOLD;
          end
        end

        default: begin
          state <= SLOTS_IDLE;
        end
      endcase
    end
  end

  // Walker
  assign read_last = read_ctx == chain_tail;
  assign pop_space = walk_response ? (pop_count <= 3'(POP_DEPTH - 2)) : (pop_count <= 3'(POP_DEPTH - 1));
  assign walk_request = chain_active && (!read_inflight || (walk_response && !read_last)) && pop_space;
  assign walk_addr = walk_response ? response_next : chain_next;
  assign walk_active = chain_active && (pop_count != 3'(POP_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_active <= 1'b0;
      chain_next <= '0;
      chain_tail <= '0;
      read_inflight <= 1'b0;
      read_ctx <= '0;
    end else begin
      if (state == SLOTS_IDLE && enter_start && enter_from_fill) begin
        chain_active <= fill_nonempty;
        chain_next <= fill_head;
        chain_tail <= fill_tail;
      end else if (state == ENTER_DATA) begin
        chain_active <= slot_rdata[22];
        chain_next <= slot_rdata[10:0];
        chain_tail <= slot_rdata[21:11];
      end else if (walk_response) begin
        if (read_last) begin
          chain_active <= 1'b0;
        end else begin
          chain_next <= response_next;
        end
      end

      if (walk_grant) begin
        read_inflight <= 1'b1;
        read_ctx <= walk_addr;
      end else if (walk_response) begin
        read_inflight <= 1'b0;
      end
    end
  end

  // Pop queue
  assign pop_valid = pop_count != 3'd0;
  assign pop_ctx = pop_entry[pop_read_ptr][10:0];
  assign pop_gen = pop_entry[pop_read_ptr][18:11];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < POP_DEPTH; i++) begin
        pop_entry[i] <= '0;
      end
      pop_write_ptr <= '0;
      pop_read_ptr <= '0;
      pop_count <= '0;
    end else begin
      if (walk_response) begin
        pop_entry[pop_write_ptr] <= {response_gen, read_ctx};
        pop_write_ptr <= pop_write_ptr + 2'd1;
      end
      if (pop_take) begin
        pop_read_ptr <= pop_read_ptr + 2'd1;
      end
      if (walk_response && !pop_take) begin
        pop_count <= pop_count + 3'd1;
      end else if (pop_take && !walk_response) begin
        pop_count <= pop_count - 3'd1;
      end
    end
  end

  // Backlog
  // A wheel that holds a node when the count leaves its slot stays behind until it holds no node at all,
  // even once the walker has entered the current slot, so that a late check keeps its forced turns.
  assign holding = chain_active || read_inflight || pop_valid || pop_offered;
  assign behind = holding && (late || (entered != now));

  always_ff @(posedge clk) begin
    if (!rst_n)
      late <= 1'b0;
    else
      late <= behind;
  end

endmodule
