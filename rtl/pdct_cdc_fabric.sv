// Fabric half of the configuration and counter crossings.
// Both channels are four-phase handshakes: a request level from here, an acknowledge level back from the
// core, each through pdct_sync, and the words themselves held still in registers for the whole transfer.
// The configuration channel carries all six registers as one word whenever a register changes, after our
// own reset and after a core reset. The read channel carries a counter index in and the value out.
module pdct_cdc_fabric (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_en,

  // register side
  input  logic [69:0] config_word,
  input  logic        config_changed,
  input  logic        read_start,
  input  logic [3:0]  read_index,
  output logic        read_done,
  output logic        read_error,
  output logic        core_ready,
  output logic        config_pending,

  // core side
  output logic [69:0] config_hold,
  output logic        config_request,
  input  logic        config_ack,
  output logic [3:0]  read_index_hold,
  output logic        read_request,
  input  logic        read_ack,
  input  logic        core_alive,
  input  logic        core_up,
  output logic        fabric_up
);

  logic       core_alive_sync;
  logic       config_ack_sync;
  logic       read_ack_sync;
  logic [2:0] settle_count;
  logic       config_dirty;
  logic       config_release;
  logic       config_start;
  logic       read_release;
  logic       read_load;
  logic       hold_clk;

  // Synchronizers
  pdct_sync u_sync_config_ack (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (config_ack),
    .q     (config_ack_sync)
  );

  pdct_sync u_sync_read_ack (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (read_ack),
    .q     (read_ack_sync)
  );

  pdct_sync u_sync_core_alive (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_alive),
    .q     (core_alive_sync)
  );

  pdct_sync u_sync_core_up (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_up),
    .q     (core_ready)
  );

  // Settling after our reset
  // The core may still see our request from before the reset in its synchronizer, and our own
  // synchronizers restart from zero. We start nothing for eight cycles after hresetn rises, which
  // covers both as long as clk is not below half of hclk.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      settle_count <= '0;
      fabric_up <= 1'b0;
    end else begin
      if (!fabric_up) begin
        settle_count <= settle_count + 3'd1;
      end
      fabric_up <= fabric_up | (&settle_count);
    end
  end

  // Configuration channel
  // A resend is owed after our reset (dirty from reset), after any register write, and while the core is
  // down. A transfer starts only with the channel idle, the acknowledge seen low and the core awake. The
  // core stays asleep for 64 clk cycles after its reset, long enough for us to see that and drop a
  // request, so it never samples a held word that we change.
  assign config_start = hresetn & fabric_up & core_alive_sync & config_dirty & ~config_request
                        & ~config_release & ~config_ack_sync;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      config_dirty <= 1'b1;
      config_request <= 1'b0;
      config_release <= 1'b0;
    end else begin
      config_dirty <= config_changed | ~core_alive_sync | (config_dirty & ~config_start);

      if (config_start) begin
        config_request <= 1'b1;
      end else if (config_request & (config_ack_sync | ~core_alive_sync)) begin
        config_request <= 1'b0;
        config_release <= 1'b1;
      end else if (config_release & ~config_ack_sync) begin
        config_release <= 1'b0;
      end
    end
  end

  assign config_pending = config_dirty | config_request | config_release;

  // Held configuration word
  // No reset on purpose: a reset of either side must not change a word the core may be sampling.
  pdct_clock_gate u_gate_hold (
    .clk     (hclk),
    .en      (config_start),
    .test_en (scan_en),
    .rst_n   (hresetn),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (config_start) begin
      config_hold <= config_word;
    end
  end

  // Counter read channel
  // An acknowledge ends the read even if the core went down after giving it, because the value was
  // loaded before that reset and is held still.
  assign read_load = hresetn & fabric_up & read_start & core_ready & ~read_request & ~read_release
                     & ~read_ack_sync;
  assign read_done = read_request & read_ack_sync;
  assign read_error = fabric_up & read_start & ~core_ready & ~read_done;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      read_request <= 1'b0;
      read_release <= 1'b0;
    end else begin
      if (read_load) begin
        read_request <= 1'b1;
      end else if (read_request & (read_ack_sync | ~core_ready)) begin
        read_request <= 1'b0;
        read_release <= 1'b1;
      end else if (read_release & ~read_ack_sync) begin
        read_release <= 1'b0;
      end
    end
  end

  // Held counter index, no reset for the same reason as the configuration word
  always_ff @(posedge hclk) begin
    if (read_load) begin
      read_index_hold <= read_index;
    end
  end

endmodule
