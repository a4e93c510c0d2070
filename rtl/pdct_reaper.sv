// Reap check sweep over the 2048 contexts, one sweep per slot
module pdct_reaper (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        slot_step,
  input  logic        take,
  output logic        request,
  output logic [10:0] index
);

  logic running;
  logic sweep_due;
  logic sweep_start;
  logic taken;

  // A sweep starts after a slot step and stops after context 2047.
  // A step during a sweep starts the next one as soon as it ends.
  assign sweep_start = !running && sweep_due && enable;

  // take comes late from the issue stage, so the index steps one cycle later and no request is made
  // in between
  assign request = running && enable && !taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      sweep_due <= 1'b0;
      taken <= 1'b0;
      index <= '0;
    end else begin
      taken <= take;

      if (sweep_start) begin
        sweep_due <= slot_step;
      end else if (slot_step) begin
        sweep_due <= 1'b1;
      end

      if (sweep_start) begin
        running <= 1'b1;
      end else if (taken && index == 11'h7ff) begin
        running <= 1'b0;
      end

      if (taken) begin
        index <= index + 11'd1;
      end
    end
  end

endmodule
