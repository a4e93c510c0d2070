// Slot count of the timer wheels, one step every TICK_DIV tick pulses
module pdct_timebase (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tick,
  input  logic [15:0] cfg_tick_div,
  input  logic        cfg_wheel_enable,
  output logic [15:0] now,
  output logic        slot_step
);

  logic        tick_seen;
  logic [15:0] tick_count;
  logic [16:0] tick_count_next;
  logic        count_running;
  logic        slot_last;

  // The tick pin arrives late in the cycle, so it is registered before any logic.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_seen <= 1'b0;
    end else begin
      tick_seen <= tick;
    end
  end

  // Divider
  assign count_running = cfg_wheel_enable & (cfg_tick_div != 16'd0);
  assign tick_count_next = {1'b0, tick_count} + 17'd1;
  assign slot_last = tick_count_next >= {1'b0, cfg_tick_div};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_count <= '0;
      now <= '0;
      slot_step <= 1'b0;
    end else begin
      slot_step <= 1'b0;
      if (tick_seen && count_running) begin
        if (slot_last) begin
          tick_count <= '0;
          now <= now + 16'd1;
          slot_step <= 1'b1;
        end else begin
          tick_count <= tick_count_next[15:0];
        end
      end
    end
  end

endmodule
