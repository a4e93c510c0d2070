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

  logic        running;
  logic        sweep_due;
  logic        sweep_start;
  logic [10:0] count;
  logic [10:0] count_next;

  // A sweep starts after a slot step and stops after its 2048th check.
  // A step during a sweep starts the next one as soon as it ends.
  assign sweep_start = !running && sweep_due && enable;
  assign request = running && enable;

  // take comes late from the issue stage, so the next count is ready in a register and take only selects it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      sweep_due <= 1'b0;
      count <= '0;
      count_next <= 11'd1;
    end else begin
      if (sweep_start) begin
        sweep_due <= slot_step;
      end else if (slot_step) begin
        sweep_due <= 1'b1;
      end

      if (sweep_start) begin
        running <= 1'b1;
      end else if (take && count == 11'h7ff) begin
        running <= 1'b0;
      end

      if (take) begin
        count <= count_next;
        count_next <= count_next + 11'd1;
      end
    end
  end

  // Context {bucket, way} = {count[0], count[8:1], count[10:9]}. Back-to-back checks then alternate
  // between the tag groups, change bank at least every second check and meet their own bucket again
  // only 512 checks later, so they seldom wait for each other at issue.
  assign index = {count[0], count[8:1], count[10:9]};

endmodule
