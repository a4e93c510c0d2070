// Self-checking top-level testbench of pdct
module pdct_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import pdct_ref_pkg::*;

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_TICK_DIV = 12'h008;
  localparam logic [11:0] ADDR_RTO_PERIOD = 12'h00C;
  localparam logic [11:0] ADDR_CW_PERIOD = 12'h010;
  localparam logic [11:0] ADDR_IDLE_TIMEOUT = 12'h014;
  localparam logic [11:0] ADDR_MAX_RETRY = 12'h018;
  localparam logic [11:0] ADDR_COUNT = 12'h100;

  localparam int RESPONSE_OKAY = 0;
  localparam int RESPONSE_ERROR = 1;
  localparam int RESPONSE_RESET = 2;
  localparam int RESPONSE_HUNG = 3;

  localparam int LATENCY_LIMIT = 11;
  localparam int LATENCY_NOMINAL = 7;
  localparam real LINE_RATE_MPS = 676.0;

  // ---------------------------------------------------------------------------------------
  // clocks

  real period_ns = 0.0;
  logic clk = '0;
  logic hclk = '0;

  initial begin
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #0.37;
    forever #1.25 hclk = ~hclk;
  end

  // ---------------------------------------------------------------------------------------
  // design under test

  // The reset pins start high and fall at time 0, so the asynchronous clears act at once from
  // any start state of the synchronizers.
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic ev_valid = '0;
  logic ev_ready;
  logic [127:0] ev_data = '0;
  logic res_valid;
  logic res_ready = '0;
  logic [95:0] res_data;
  logic exp_valid;
  logic exp_ready = '0;
  logic [63:0] exp_data;
  logic tick = '0;
  logic hsel = '0;
  logic hwrite = '0;
  logic hready;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic [2:0] hsize = '0;
  logic [31:0] hwdata = '0;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic scan_en = '0;
  logic test_mode = '0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // single slave on the bus
  assign hready = hreadyout;

  pdct dut (
    .clk       (clk),
    .hclk      (hclk),
    .rst_n     (rst_n),
    .hresetn   (hresetn),
    .ev_valid  (ev_valid),
    .ev_ready  (ev_ready),
    .ev_data   (ev_data),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data),
    .exp_valid (exp_valid),
    .exp_ready (exp_ready),
    .exp_data  (exp_data),
    .tick      (tick),
    .hsel      (hsel),
    .hwrite    (hwrite),
    .hready    (hready),
    .haddr     (haddr),
    .htrans    (htrans),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ---------------------------------------------------------------------------------------
  // run state

  string test_name;
  int seed = '0;
  int errors = '0;
  longint cycle = '0;
  longint hcycle = '0;
  pdct_ref model;

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge hclk) hcycle <= hcycle + 1;

  // ---------------------------------------------------------------------------------------
  // stimulus streams

  // Every draw comes from a splitmix64 stream seeded from +seed alone, so a start state that
  // fills registers and memories at random changes no stimulus. Each process draws from a
  // stream of its own, because the order of processes within a time step is free.
  localparam int STREAM_MAIN = 0;
  localparam int STREAM_EVENT_FILL = 1;
  localparam int STREAM_RESULT_READY = 2;
  localparam int STREAM_EXPIRY_READY = 3;
  localparam int STREAMS = 4;

  logic [63:0] stream_state[STREAMS] = '{default: 64'h0};

  function automatic logic [63:0] stream_next(input int stream);
    logic [63:0] mixed = '0;
    stream_state[stream] = stream_state[stream] + 64'h9E37_79B9_7F4A_7C15;
    mixed = stream_state[stream];
    mixed = (mixed ^ (mixed >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    mixed = (mixed ^ (mixed >> 27)) * 64'h94D0_49BB_1331_11EB;
    return mixed ^ (mixed >> 31);
  endfunction

  function automatic void seed_streams(input int unsigned value);
    for (int stream = 0; stream < STREAMS; stream++) begin
      stream_state[stream] = {32'(value), 32'(stream)};
      void'(stream_next(stream));
    end
  endfunction

  function automatic logic [31:0] stream_word(input int stream);
    return 32'(stream_next(stream) >> 32);
  endfunction

  // inclusive, with the bounds in either order
  function automatic int unsigned stream_range(input int stream, input int unsigned high, input int unsigned low = 0);
    int unsigned bottom = (high < low) ? high : low;
    logic [63:0] span = 64'((high < low) ? low : high) - 64'(bottom) + 64'd1;
    return bottom + 32'(stream_next(stream) % span);
  endfunction

  function automatic logic [31:0] stim_word();
    return stream_word(STREAM_MAIN);
  endfunction

  function automatic int unsigned stim_range(input int unsigned high, input int unsigned low = 0);
    return stream_range(STREAM_MAIN, high, low);
  endfunction

  function automatic logic [127:0] fill_word();
    logic [127:0] word = '0;
    for (int i = 3; i >= 0; i--)
      word[32 * i +: 32] = stream_word(STREAM_EVENT_FILL);
    return word;
  endfunction

  function automatic void shuffle_buckets(inout logic [8:0] items[$]);
    logic [8:0] held = '0;
    int other = '0;
    for (int i = items.size() - 1; i > 0; i--) begin
      other = int'(stim_range(i));
      held = items[i];
      items[i] = items[other];
      items[other] = held;
    end
  endfunction

  function automatic void shuffle_keys(inout logic [59:0] items[$]);
    logic [59:0] held = '0;
    int other = '0;
    for (int i = items.size() - 1; i > 0; i--) begin
      other = int'(stim_range(i));
      held = items[i];
      items[i] = items[other];
      items[other] = held;
    end
  endfunction

  // ---------------------------------------------------------------------------------------
  // stimulus digest

  // FNV-1a over the inputs of the design at the rising edges at which it samples them. The two
  // clocks keep digests of their own, because their edges may share a time step.
  logic [31:0] core_digest = 32'h811C_9DC5;
  logic [31:0] fabric_digest = 32'h811C_9DC5;
  logic [31:0] reset_digest = 32'h811C_9DC5;

  function automatic logic [31:0] fnv_fold(input logic [31:0] hash, input logic [127:0] value, input int bytes);
    for (int i = 0; i < bytes; i++)
      hash = (hash ^ 32'(value[8 * i +: 8])) * 32'h0100_0193;
    return hash;
  endfunction

  always @(posedge clk) begin : core_stimulus
    core_digest = fnv_fold(core_digest, {scan_in, ev_valid, res_ready, exp_ready, tick, rst_n, scan_en, test_mode}, 2);
    core_digest = fnv_fold(core_digest, ev_data, 16);
  end

  // The reset pins may change between clock edges, so their times are folded as well.
  always @(rst_n or hresetn) begin : reset_stimulus
    reset_digest = fnv_fold(reset_digest, {rst_n, hresetn, longint'($realtime * 1000.0)}, 9);
  end

  always @(posedge hclk) begin : fabric_stimulus
    fabric_digest = fnv_fold(fabric_digest, {hresetn, hsel, htrans, hwrite, hsize, haddr, hwdata}, 7);
  end

  function automatic logic [31:0] stimulus_digest();
    return fnv_fold(fnv_fold(core_digest, fabric_digest, 4), reset_digest, 4);
  endfunction

  function automatic void finish_run();
    $display("latency: %0d events checked, longest %0d cycles, %0d events exempt", latency_checked,
             latency_longest, latency_exempt);
    $display("FIGURE stimulus_digest %0d", stimulus_digest());
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in %s", errors, test_name);
    $finish;
  endfunction

  function automatic void fail(input string why);
    errors++;
    $display("BENCH FAIL %0.1f ns cycle %0d: %s", $realtime, cycle, why);
    if (errors >= 8)
      finish_run();
  endfunction

  function automatic void note(input string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  // ---------------------------------------------------------------------------------------
  // fabric register copies

  logic [31:0] fabric_ctrl = '0;
  logic [31:0] fabric_tick_div = '0;
  logic [31:0] fabric_rto_period = '0;
  logic [31:0] fabric_cw_period = '0;
  logic [31:0] fabric_idle_timeout = '0;
  logic [31:0] fabric_max_retry = '0;

  // core copy as the time base uses it
  logic core_wheel_enable = '0;
  logic [15:0] core_tick_div = '0;

  function automatic void fabric_defaults();
    fabric_ctrl = 32'h3;
    fabric_tick_div = 32'd1;
    fabric_rto_period = 32'd16;
    fabric_cw_period = 32'd64;
    fabric_idle_timeout = 32'd1024;
    fabric_max_retry = 32'd7;
  endfunction

  function automatic logic [31:0] register_mask(input logic [11:0] address);
    case (address)
      ADDR_CTRL: return 32'h3;
      ADDR_TICK_DIV, ADDR_RTO_PERIOD, ADDR_CW_PERIOD, ADDR_IDLE_TIMEOUT: return 32'hFFFF;
      ADDR_MAX_RETRY: return 32'hF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic void fabric_store(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] masked = '0;
    masked = value & register_mask(address);
    case (address)
      ADDR_CTRL: fabric_ctrl = masked;
      ADDR_TICK_DIV: fabric_tick_div = masked;
      ADDR_RTO_PERIOD: fabric_rto_period = masked;
      ADDR_CW_PERIOD: fabric_cw_period = masked;
      ADDR_IDLE_TIMEOUT: fabric_idle_timeout = masked;
      ADDR_MAX_RETRY: fabric_max_retry = masked;
      default: ;
    endcase
  endfunction

  function automatic logic [31:0] fabric_value(input logic [11:0] address);
    case (address)
      ADDR_CTRL: return fabric_ctrl;
      ADDR_TICK_DIV: return fabric_tick_div;
      ADDR_RTO_PERIOD: return fabric_rto_period;
      ADDR_CW_PERIOD: return fabric_cw_period;
      ADDR_IDLE_TIMEOUT: return fabric_idle_timeout;
      ADDR_MAX_RETRY: return fabric_max_retry;
      default: return 32'h0;
    endcase
  endfunction

  // the core copy now equals the fabric registers
  function automatic void core_takes_config();
    model.rto_period = fabric_rto_period[15:0];
    model.cw_period = fabric_cw_period[15:0];
    model.idle_timeout = fabric_idle_timeout[15:0];
    model.max_retry = fabric_max_retry[3:0];
    model.reap_enable = fabric_ctrl[1];
    core_wheel_enable = fabric_ctrl[0];
    core_tick_div = fabric_tick_div[15:0];
  endfunction

  // ---------------------------------------------------------------------------------------
  // time base copy

  bit tick_enable = '0;
  int tick_gap = '0;
  int tick_wait = '0;
  int tick_divide = '0;
  logic [15:0] bench_now = '0;
  longint last_step_cycle = '0;
  int now_slack = '0;
  int max_expiry_age = '0;
  int pop_window = '0;

  // ---------------------------------------------------------------------------------------
  // traffic queues

  typedef struct {
    event_t ev;
    int gap;
  } stimulus_t;

  typedef struct {
    event_t ev;
    longint accept_cycle;
    logic [15:0] now_accept;
    longint first_cycle;
    bit near_check;
  } accepted_t;

  typedef struct {
    event_t ev;
    logic [95:0] word;
    longint accept_cycle;
    longint first_cycle;
    longint arrive_cycle;
    logic [15:0] now_low;
    logic [15:0] now_high;
    bit near_check;
  } result_t;

  typedef struct {
    logic [63:0] word;
    longint arrive_cycle;
    logic [15:0] check_now;
  } expiry_t;

  typedef struct {
    logic [59:0] key;
    logic [8:0] bucket;
    longint accept_cycle;
    int status;
  } history_t;

  stimulus_t stimulus[$];
  accepted_t accepted[$];
  result_t results[$];
  expiry_t expiries[$];
  history_t history[$];

  int stimulus_wait = '0;
  longint accepted_total = '0;
  longint accept_cycle_log[$];
  bit log_accepts = '0;
  longint results_total = '0;
  longint expiries_total = '0;
  longint expiry_kind_total[3] = '{default: 0};
  logic [63:0] last_expiry_word = '0;
  longint last_result_cycle = '0;
  longint port_progress_cycle = '0;

  // port behaviour
  int res_stall_percent = '0;
  int exp_stall_percent = '0;
  bit exp_hold = '0;
  bit res_hold = '0;
  longint last_res_stall = '0;
  longint last_exp_stall = '0;
  longint last_reaper_on = '0;

  // reset state seen by the monitors
  bit core_in_reset = '0;
  bit core_up = '0;
  int core_reset_edges = '0;
  longint core_release_cycle = '0;
  bit fabric_in_reset = '0;
  int fabric_reset_edges = '0;

  // latency figures
  longint latency_checked = '0;
  longint latency_exempt = '0;
  int latency_longest = '0;

  // previous output words, for the stability check
  logic res_waiting = '0;
  logic [95:0] res_waiting_word = '0;
  logic exp_waiting = '0;
  logic [63:0] exp_waiting_word = '0;

  bit tick_force = '0;
  int bucket_busy[512] = '{default: 0};
  bit reaper_maybe_on = '0;
  int trace_bucket = '0;
  logic [59:0] watch_key = '0;
  int watch_latency = '0;

  // latency of chosen keys, event by event
  typedef struct {
    int results;
    int checked;
    int exempt;
    int longest;
    int latency;
    longint accept_cycle;
  } probe_t;

  probe_t probes[logic [59:0]];

  logic [59:0] pool[$];

  string mismatch_label = "";

  int match_wait = '0;
  int settle_wait = '0;

  // last cycle in which a timer check of each bucket may still issue
  longint check_until[512] = '{default: 0};
  longint bucket_expiry_cycle[512] = '{default: 0};
  bit previous_held = '0;
  longint previous_first_cycle = '0;

  // ---------------------------------------------------------------------------------------
  // checker: pairs results and expiries with the model
  //
  // Results come in event order and expiries in issue order, but the order between an event
  // and a timer or reap check of the same bucket is free. Within a bucket the two streams are
  // merged one step at a time: the head result goes first when only it fits the model, the
  // head expiry when only it fits, and when both fit, the one that leaves the other still
  // fitting, else the one that arrived first.

  function automatic logic [8:0] expiry_bucket(input logic [63:0] word);
    return word[16:8];
  endfunction

  function automatic int first_expiry_of(input logic [8:0] bucket);
    foreach (expiries[i])
      if (expiry_bucket(expiries[i].word) == bucket)
        return i;
    return -1;
  endfunction

  function automatic bit event_fits(input result_t item);
    logic [95:0] expect_word = '0;
    expect_word = model.apply_event(item.ev, item.now_low, item.now_high);
    return expect_word === item.word;
  endfunction

  function automatic bit expiry_fits(input expiry_t item);
    return model.apply_expiry(item.word, item.check_now) == "";
  endfunction

  function automatic void commit_expiry(input int index);
    if (trace_bucket == int'(expiry_bucket(expiries[index].word)))
      note($sformatf("trace: expiry %s", expiry_text(expiries[index].word)));
    model.count_expiry(expiries[index].word);
    expiries.delete(index);
  endfunction

  function automatic void commit_result();
    if (trace_bucket == int'(key_bucket(results[0].ev.key)))
      note($sformatf("trace: result %s, op %0d psn %0h arm %0b cancel %0b, accepted %0d arrived %0d",
                     result_text(results[0].word), results[0].ev.opcode, results[0].ev.psn, results[0].ev.arm,
                     results[0].ev.cancel, results[0].accept_cycle, results[0].arrive_cycle));
    model.count_result(results[0].word);
    bucket_busy[key_bucket(results[0].ev.key)]--;
    results.pop_front();
  endfunction

  // An expiry tells about the result when it names the result's context, or when the result
  // depends on the ways of the bucket (MISS, NO_SPACE, CREATED).
  function automatic bit related(input logic [63:0] expiry_word, input logic [95:0] result_word);
    return expiry_word[16:6] == result_word[14:4] || result_word[3:0] != 4'(STATUS_HIT) &&
           result_word[3:0] != 4'(STATUS_DUPLICATE) && result_word[3:0] != 4'(STATUS_OUT_OF_WINDOW);
  endfunction

  // Takes the head result with the shortest run of its bucket's waiting expiries before it
  // that fits, unless the next related expiry fits before the result but not after it.
  function automatic bit try_result();
    result_t item;
    logic [8:0] bucket = '0;
    int pending[$];
    bucket_copy_t copy;
    int chosen = '0;
    int fallback = '0;
    bit prefix_ok = '0;
    int next = '0;

    item = results[0];
    bucket = key_bucket(item.ev.key);
    foreach (expiries[i])
      if (expiry_bucket(expiries[i].word) == bucket)
        pending.push_back(i);
    copy = model.save_bucket(bucket);
    chosen = -1;
    fallback = -1;
    for (int k = 0; k <= pending.size() && chosen < 0; k++) begin
      model.restore_bucket(bucket, copy);
      prefix_ok = 1'b1;
      for (int j = 0; j < k && prefix_ok; j++)
        prefix_ok = expiry_fits(expiries[pending[j]]);
      if (!prefix_ok)
        break;
      if (!event_fits(item))
        continue;
      if (fallback < 0)
        fallback = k;
      next = k;
      while (next < pending.size() && !related(expiries[pending[next]].word, item.word))
        next++;
      if (next == pending.size()) begin
        chosen = k;
      end else begin
        // the next related expiry must not be one that fits before this result only
        prefix_ok = 1'b1;
        for (int j = k; j <= next && prefix_ok; j++)
          prefix_ok = expiry_fits(expiries[pending[j]]);
        if (prefix_ok) begin
          chosen = k;
        end else begin
          model.restore_bucket(bucket, copy);
          prefix_ok = 1'b1;
          for (int j = 0; j <= next && prefix_ok; j++)
            prefix_ok = expiry_fits(expiries[pending[j]]);
          if (!prefix_ok)
            chosen = k;
        end
      end
    end
    if (chosen < 0)
      chosen = fallback;
    model.restore_bucket(bucket, copy);
    if (chosen < 0)
      return 1'b0;

    for (int j = 0; j < chosen; j++)
      void'(expiry_fits(expiries[pending[j]]));
    void'(event_fits(item));
    for (int j = chosen - 1; j >= 0; j--)
      commit_expiry(pending[j]);
    commit_result();
    return 1'b1;
  endfunction

  // An expiry whose bucket has no event in flight goes in at once.
  function automatic bit try_expiry();
    logic [8:0] bucket = '0;
    bit blocked = '0;
    bucket_copy_t copy;

    for (int i = 0; i < expiries.size(); i++) begin
      bucket = expiry_bucket(expiries[i].word);
      blocked = 1'b0;
      for (int j = 0; j < i && !blocked; j++)
        if (expiry_bucket(expiries[j].word) == bucket)
          blocked = 1'b1;
      if (bucket_busy[bucket] > 0)
        blocked = 1'b1;
      if (!blocked) begin
        copy = model.save_bucket(bucket);
        if (expiry_fits(expiries[i])) begin
          commit_expiry(i);
          return 1'b1;
        end
        model.restore_bucket(bucket, copy);
      end
    end
    return 1'b0;
  endfunction

  function automatic void report_result_mismatch();
    result_t item;
    logic [8:0] bucket = '0;
    bucket_copy_t copy;
    logic [95:0] expect_word = '0;
    item = results[0];
    bucket = key_bucket(item.ev.key);
    copy = model.save_bucket(bucket);
    expect_word = model.apply_event(item.ev, item.now_low, item.now_high);
    model.restore_bucket(bucket, copy);
    if (mismatch_label != "") begin
      fail(mismatch_label);
      mismatch_label = "";
    end
    fail($sformatf("result of op %0d key %0h psn %0h arm %0b cancel %0b accepted at cycle %0d: seen %s, expected %s",
                   item.ev.opcode, item.ev.key, item.ev.psn, item.ev.arm, item.ev.cancel, item.accept_cycle,
                   result_text(item.word), result_text(expect_word)));
    bucket_busy[bucket]--;
    foreach (expiries[i])
      if (expiry_bucket(expiries[i].word) == bucket) begin
        copy = model.save_bucket(bucket);
        note($sformatf("  waiting expiry of that bucket: %s at slot %0d (%s)", expiry_text(expiries[i].word),
                       expiries[i].check_now, model.apply_expiry(expiries[i].word, expiries[i].check_now)));
        model.restore_bucket(bucket, copy);
      end
    results.pop_front();
  endfunction

  function automatic void report_expiry_mismatch();
    logic [8:0] bucket = '0;
    bucket_copy_t copy;
    string why;
    bucket = expiry_bucket(expiries[0].word);
    copy = model.save_bucket(bucket);
    why = model.apply_expiry(expiries[0].word, expiries[0].check_now);
    model.restore_bucket(bucket, copy);
    if (mismatch_label != "") begin
      fail(mismatch_label);
      mismatch_label = "";
    end
    fail($sformatf("expiry %s at slot %0d: %s", expiry_text(expiries[0].word), expiries[0].check_now, why));
    expiries.pop_front();
  endfunction

  function automatic void run_checker();
    bit progress = '0;
    longint quiet_since = '0;
    do begin
      progress = 1'b0;
      // an expiry issued before the head result may still wait behind a stalled expiry port
      if (results.size() > 0) begin
        quiet_since = (results[0].arrive_cycle > last_exp_stall) ? results[0].arrive_cycle : last_exp_stall;
        if (cycle - quiet_since >= settle_wait && try_result())
          progress = 1'b1;
      end
      if (expiries.size() > 0 && try_expiry())
        progress = 1'b1;
    end while (progress);

    if (results.size() > 0) begin
      quiet_since = (results[0].arrive_cycle > last_exp_stall) ? results[0].arrive_cycle : last_exp_stall;
      if (cycle - quiet_since > match_wait)
        report_result_mismatch();
    end
    if (expiries.size() > 0 && results.size() == 0) begin
      quiet_since = (expiries[0].arrive_cycle > last_res_stall) ? expiries[0].arrive_cycle : last_res_stall;
      if (cycle - quiet_since > match_wait)
        report_expiry_mismatch();
    end
  endfunction

  // ---------------------------------------------------------------------------------------
  // latency of one result
  //
  // The bound holds when the event did not wait at issue. The bench sees no issue stage, so
  // it leaves out events that may have waited: a result port stall, an earlier event of the
  // same key within 7 cycles or a create in the bucket within 20 cycles (also for events up
  // to 20 cycles ahead, which hold this one in order), a reaper at work, an expiry of the
  // same bucket nearby, and events of a bucket whose timer nodes may be checked in the
  // current slot, from a few cycles before the slot starts until 8 cycles after its walk may
  // end. An event still in the pipeline behind an exempt one that came later than the
  // nominal 7 cycles, and whose result came right after that one, is exempt as well.

  function automatic bit latency_exempt_for(input result_t item);
    logic [8:0] bucket = '0;
    longint window_start = '0;
    bucket = key_bucket(item.ev.key);
    window_start = item.accept_cycle - 20;
    if (last_res_stall >= item.accept_cycle - 24)
      return 1'b1;
    if (last_reaper_on >= item.accept_cycle - 64)
      return 1'b1;
    if (item.near_check)
      return 1'b1;
    if (bucket_expiry_cycle[bucket] >= item.accept_cycle - 64)
      return 1'b1;
    if (previous_held && item.accept_cycle < previous_first_cycle &&
        item.first_cycle <= previous_first_cycle + 2)
      return 1'b1;
    foreach (history[y]) begin
      if (history[y].accept_cycle < window_start)
        continue;
      foreach (history[x]) begin
        if (x >= y)
          break;
        if (history[x].key == history[y].key && history[y].accept_cycle - history[x].accept_cycle <= 7)
          return 1'b1;
        if (history[x].bucket == history[y].bucket && history[x].status == STATUS_CREATED &&
            history[y].accept_cycle - history[x].accept_cycle <= 20)
          return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void judge_latency(input result_t item);
    int latency = '0;
    bit exempt = '0;
    history.push_back('{key: item.ev.key, bucket: key_bucket(item.ev.key), accept_cycle: item.accept_cycle,
                        status: int'(item.word[3:0])});
    while (history.size() > 48)
      history.pop_front();
    latency = int'(item.first_cycle - item.accept_cycle);
    if (item.ev.key == watch_key && latency > watch_latency)
      watch_latency = latency;
    exempt = latency_exempt_for(item);
    previous_held = exempt && latency > LATENCY_NOMINAL;
    previous_first_cycle = item.first_cycle;
    if (probes.exists(item.ev.key)) begin
      probes[item.ev.key].results++;
      probes[item.ev.key].latency = latency;
      probes[item.ev.key].accept_cycle = item.accept_cycle;
      if (exempt) begin
        probes[item.ev.key].exempt++;
      end else begin
        probes[item.ev.key].checked++;
        if (latency > probes[item.ev.key].longest)
          probes[item.ev.key].longest = latency;
      end
    end
    if (exempt) begin
      latency_exempt++;
      return;
    end
    latency_checked++;
    if (latency > latency_longest)
      latency_longest = latency;
    if (latency > LATENCY_LIMIT)
      fail($sformatf("latency %0d cycles for the event of key %0h accepted at cycle %0d (limit %0d)",
                     latency, item.ev.key, item.accept_cycle, LATENCY_LIMIT));
  endfunction

  // ---------------------------------------------------------------------------------------
  // core clock ports, driven and sampled at the falling edge

  // words the bench took at the falling edge, for the handshake at the next rising edge
  bit take_event = '0;
  stimulus_t take_entry = '{default: '0};
  bit take_result = '0;
  bit take_expiry = '0;
  int handover_events = '0;
  int handover_words = '0;
  bit core_reset_acted = '0;

  always @(negedge clk) begin : core_ports
    accepted_t taken;
    result_t item;
    expiry_t word;
    int age = '0;
    logic [6:0] now_bits = '0;

    take_event = 1'b0;
    take_result = 1'b0;
    take_expiry = 1'b0;

    // reset tracking
    if (rst_n !== 1'b1) begin
      if (!core_in_reset) begin
        core_in_reset = 1'b1;
        core_up = 1'b0;
        core_reset_edges = 0;
        accepted.delete();
        results.delete();
        expiries.delete();
        history.delete();
        foreach (bucket_busy[i])
          bucket_busy[i] = 0;
        res_waiting = 1'b0;
        exp_waiting = 1'b0;
      end
      core_reset_edges++;
    end else if (core_in_reset) begin
      core_in_reset = 1'b0;
      core_release_cycle = cycle;
    end

    // outputs are judged once the reset has acted
    if (core_in_reset && core_reset_edges > 2) begin
      if (ev_ready !== 1'b0 || res_valid !== 1'b0 || exp_valid !== 1'b0)
        fail($sformatf("ev_ready %b res_valid %b exp_valid %b during the core reset", ev_ready, res_valid, exp_valid));
    end
    if (!core_in_reset && !core_up && core_reset_edges > 2) begin
      if (res_valid !== 1'b0 || exp_valid !== 1'b0)
        fail("res_valid or exp_valid during the init sweep");
      if (ev_ready === 1'b1) begin
        if (cycle - core_release_cycle < 256)
          fail($sformatf("ev_ready rose %0d cycles after the core reset release, before the init sweep",
                         cycle - core_release_cycle));
        core_up = 1'b1;
        model.core_reset();
        core_takes_config();
        bench_now = '0;
        tick_divide = 0;
        tick_wait = 0;
        note($sformatf("core ready %0d cycles after release", cycle - core_release_cycle));
      end else if (ev_ready !== 1'b0) begin
        fail("ev_ready unknown after the core reset");
      end else if (cycle - core_release_cycle > 400) begin
        fail("ev_ready not up 400 cycles after the core reset release");
        core_release_cycle = cycle;
      end
    end

    // reaper activity, for the latency judgement
    if (model.reap_enable && model.idle_timeout != 0 || reaper_maybe_on || hresetn !== 1'b1)
      last_reaper_on = cycle;

    // time base; a forced pulse is one the core must ignore
    tick = 1'b0;
    if (tick_force) begin
      tick = 1'b1;
      tick_force = 1'b0;
    end
    if (tick_enable && core_up) begin
      tick_wait++;
      if (tick_wait >= tick_gap) begin
        tick_wait = 0;
        tick = 1'b1;
        if (core_wheel_enable && core_tick_div != 0) begin
          tick_divide++;
          if (tick_divide >= int'(core_tick_div)) begin
            tick_divide = 0;
            bench_now = bench_now + 16'd1;
            last_step_cycle = cycle;
            mark_checked_buckets();
          end
        end
      end
    end

    // event port
    if (stimulus.size() > 0 && stimulus_wait > 0) begin
      stimulus_wait--;
      ev_valid = 1'b0;
      ev_data = fill_word();
    end else if (stimulus.size() > 0) begin
      ev_valid = 1'b1;
      ev_data = event_word(stimulus[0].ev);
      if (ev_ready === 1'b1 && core_up && rst_n === 1'b1) begin
        taken.ev = stimulus[0].ev;
        taken.accept_cycle = cycle + 1;
        taken.now_accept = bench_now;
        taken.first_cycle = 0;
        taken.near_check = cycle + 1 <= check_until[key_bucket(taken.ev.key)] + 8;
        accepted.push_back(taken);
        bucket_busy[key_bucket(taken.ev.key)]++;
        accepted_total++;
        if (log_accepts)
          accept_cycle_log.push_back(cycle + 1);
        take_event = 1'b1;
        take_entry = stimulus[0];
        void'(stimulus.pop_front());
        if (stimulus.size() > 0)
          stimulus_wait = stimulus[0].gap;
        port_progress_cycle = cycle;
      end
    end else begin
      ev_valid = 1'b0;
      ev_data = fill_word();
      port_progress_cycle = cycle;
    end
    if (ev_ready === 1'b1 && (!core_up || rst_n !== 1'b1) && core_reset_edges > 2)
      fail("ev_ready high while the core is in reset or init");

    // result port
    if (core_up) begin
      if (res_waiting && (res_valid !== 1'b1 || res_data !== res_waiting_word))
        fail("result word changed or withdrawn before it was taken");
      if (res_valid === 1'b1 && accepted.size() > 0 && accepted[0].first_cycle == 0)
        accepted[0].first_cycle = cycle;
      res_ready = !res_hold && (stream_range(STREAM_RESULT_READY, 99) >= res_stall_percent);
      if (res_valid === 1'b1 && !res_ready)
        last_res_stall = cycle;
      res_waiting = (res_valid === 1'b1) && !res_ready;
      res_waiting_word = res_data;
      if (res_valid === 1'b1 && res_ready) begin
        take_result = 1'b1;
        if (accepted.size() == 0) begin
          fail($sformatf("result without an event: %s", result_text(res_data)));
        end else begin
          item.ev = accepted[0].ev;
          item.word = res_data;
          item.accept_cycle = accepted[0].accept_cycle;
          item.first_cycle = accepted[0].first_cycle;
          item.arrive_cycle = cycle + 1;
          item.now_low = accepted[0].now_accept - 16'(now_slack);
          item.now_high = bench_now + 16'(now_slack);
          item.near_check = accepted[0].near_check;
          void'(accepted.pop_front());
          judge_latency(item);
          results.push_back(item);
          results_total++;
          last_result_cycle = cycle;
        end
      end else if (res_valid !== 1'b0 && res_valid !== 1'b1) begin
        fail("res_valid unknown");
      end
    end else begin
      res_ready = stream_range(STREAM_RESULT_READY, 1);
    end

    // expiry port
    if (core_up) begin
      if (exp_waiting && (exp_valid !== 1'b1 || exp_data !== exp_waiting_word))
        fail("expiry word changed or withdrawn before it was taken");
      exp_ready = !exp_hold && (stream_range(STREAM_EXPIRY_READY, 99) >= exp_stall_percent);
      if (exp_valid === 1'b1 && !exp_ready)
        last_exp_stall = cycle;
      exp_waiting = (exp_valid === 1'b1) && !exp_ready;
      exp_waiting_word = exp_data;
      if (exp_valid === 1'b1 && exp_ready) begin
        take_expiry = 1'b1;
        now_bits = exp_data[63:57];
        age = int'(7'(bench_now[6:0] - now_bits));
        if (age > 127 - now_slack)
          age = age - 128;
        if (age < -now_slack || age > max_expiry_age)
          fail($sformatf("expiry %s names slot %0d, the time base is at slot %0d", expiry_text(exp_data),
                         now_bits, bench_now));
        word.word = exp_data;
        word.arrive_cycle = cycle + 1;
        word.check_now = bench_now - 16'(age);
        expiries.push_back(word);
        if (trace_bucket == int'(expiry_bucket(exp_data)))
          note($sformatf("trace: expiry arrives %s", expiry_text(exp_data)));
        expiries_total++;
        if (exp_data[1:0] != 2'd3)
          expiry_kind_total[exp_data[1:0]]++;
        last_expiry_word = exp_data;
        bucket_expiry_cycle[expiry_bucket(exp_data)] = cycle;
      end else if (exp_valid !== 1'b0 && exp_valid !== 1'b1) begin
        fail("exp_valid unknown");
      end
    end else begin
      exp_ready = stream_range(STREAM_EXPIRY_READY, 1);
    end

    run_checker();
  end

  // The bench decides each handshake at the falling edge. When rst_n falls before the rising edge,
  // no handshake completes. The event is then offered again, and a result or expiry is lost with
  // the other words of the core.
  // Handovers are judged only after a rising edge has seen rst_n low.
  always @(posedge clk) begin : handshake_edge
    if (take_event && ev_ready !== 1'b1) begin
      if (rst_n === 1'b1)
        fail("ev_ready fell between the falling and the rising edge");
      stimulus.push_front(take_entry);
      stimulus_wait = 0;
      bucket_busy[key_bucket(take_entry.ev.key)]--;
      void'(accepted.pop_back());
      accepted_total--;
      if (log_accepts)
        void'(accept_cycle_log.pop_back());
      handover_events++;
    end else if (core_reset_acted && !take_event && ev_valid === 1'b1 && ev_ready === 1'b1) begin
      fail("an event was taken at an edge at which the bench did not hand it over");
    end
    if (take_result && res_valid !== 1'b1 || take_expiry && exp_valid !== 1'b1) begin
      if (rst_n === 1'b1)
        fail("res_valid or exp_valid fell between the falling and the rising edge");
      handover_words++;
    end
    if (core_reset_acted && !take_result && res_valid === 1'b1 && res_ready === 1'b1)
      fail("a result was handed over at an edge at which the bench did not take it");
    if (core_reset_acted && !take_expiry && exp_valid === 1'b1 && exp_ready === 1'b1)
      fail("an expiry was handed over at an edge at which the bench did not take it");
    take_event = 1'b0;
    take_result = 1'b0;
    take_expiry = 1'b0;
    if (rst_n !== 1'b1)
      core_reset_acted = 1'b1;
  end

  // fabric reset monitor
  always @(negedge hclk) begin
    if (hresetn !== 1'b1) begin
      if (!fabric_in_reset) begin
        fabric_in_reset = 1'b1;
        fabric_reset_edges = 0;
        // the defaults, reaper on, reach the core before the bench syncs its copy
        reaper_maybe_on = 1'b1;
      end
      fabric_reset_edges++;
      if (fabric_reset_edges > 1 && (hreadyout !== 1'b1 || hresp !== 1'b0))
        fail($sformatf("hreadyout %b hresp %b during the fabric reset", hreadyout, hresp));
    end else begin
      fabric_in_reset = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------------------
  // AHB-Lite master

  bit ahb_trace = '0;

  task automatic ahb_idle();
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    haddr = '0;
  endtask

  // One transfer. Starts at the next falling hclk edge, or at once when already there.
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [2:0] size, output logic [31:0] read_data, output int response,
                              input bit at_once = 1'b0);
    int waited = '0;
    bit error_first = '0;
    if (!at_once)
      @(negedge hclk);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = size;
    waited = 0;
    while (hreadyout !== 1'b1) begin
      @(negedge hclk);
      waited++;
      if (waited > 1000) begin
        fail("hreadyout stuck low before an address phase");
        ahb_idle();
        response = RESPONSE_HUNG;
        return;
      end
    end
    @(negedge hclk);
    ahb_idle();
    hwdata = data;
    if (hresetn !== 1'b1) begin
      response = RESPONSE_RESET;
      return;
    end
    error_first = 1'b0;
    waited = 0;
    forever begin
      if (hresetn !== 1'b1) begin
        response = RESPONSE_RESET;
        return;
      end
      if (hreadyout === 1'b1) begin
        read_data = hrdata;
        if (hresp === 1'b1) begin
          if (!error_first)
            fail($sformatf("one-cycle ERROR response at address %0h", address));
          response = RESPONSE_ERROR;
        end else begin
          if (error_first)
            fail($sformatf("ERROR response at address %0h ended with OKAY", address));
          response = RESPONSE_OKAY;
        end
        break;
      end
      if (hreadyout !== 1'b0)
        fail("hreadyout unknown");
      if (hresp === 1'b1)
        error_first = 1'b1;
      else if (error_first)
        fail($sformatf("ERROR response at address %0h dropped hresp in its second cycle", address));
      @(negedge hclk);
      waited++;
      if (waited > 4000) begin
        fail($sformatf("transfer at address %0h never ended", address));
        response = RESPONSE_HUNG;
        return;
      end
    end
    if (ahb_trace)
      note($sformatf("ahb %s %0h data %0h response %0d", write ? "write" : "read", address,
                     write ? data : read_data, response));
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused = '0;
    int response = '0;
    ahb_transfer(1'b1, address, value, 3'd2, unused, response);
    if (response != RESPONSE_OKAY)
      fail($sformatf("write of %0h to %0h got response %0d", value, address, response));
    else
      fabric_store(address, value);
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] value);
    int response = '0;
    ahb_transfer(1'b0, address, 32'h0, 3'd2, value, response);
    if (response != RESPONSE_OKAY)
      fail($sformatf("read of %0h got response %0d", address, response));
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] seen = '0;
    read_reg(address, seen);
    if (seen !== value)
      fail($sformatf("register %0h reads %0h, expected %0h", address, seen, value));
  endtask

  task automatic expect_error(input bit write, input logic [11:0] address, input logic [2:0] size);
    logic [31:0] unused = '0;
    int response = '0;
    ahb_transfer(write, address, 32'hFFFF_FFFF, size, unused, response);
    if (response != RESPONSE_ERROR)
      fail($sformatf("%s of %0h size %0d got response %0d, expected ERROR", write ? "write" : "read",
                     address, size, response));
  endtask

  // Waits until the core is ready and no configuration write is on its way, then takes the
  // fabric registers as the core copy.
  task automatic sync_config();
    logic [31:0] status = '0;
    int tries = '0;
    tries = 0;
    do begin
      read_reg(ADDR_STATUS, status);
      tries++;
      if (tries > 200) begin
        fail($sformatf("STATUS stays at %0h", status));
        break;
      end
    end while (status[1:0] !== 2'b01);
    repeat (4) @(negedge clk);
    core_takes_config();
    reaper_maybe_on = 1'b0;
  endtask

  task automatic set_config(input logic [11:0] address, input logic [31:0] value);
    write_reg(address, value);
    sync_config();
  endtask

  // ---------------------------------------------------------------------------------------
  // stimulus helpers

  function automatic logic [59:0] random_key();
    logic [63:0] word = '0;
    word[63:32] = stim_word();
    word[31:0] = stim_word();
    return word[59:0];
  endfunction

  function automatic logic [59:0] key_for_bucket(input logic [8:0] bucket);
    logic [59:0] key = '0;
    do key = random_key(); while (key_bucket(key) != bucket);
    return key;
  endfunction

  function automatic event_t make_event(input logic [59:0] key, input int opcode, input logic [31:0] psn = 32'h0,
                                        input bit arm = 1'b0, input bit cancel = 1'b0,
                                        input logic [2:0] mode = 3'd0);
    event_t ev;
    ev.key = key;
    ev.psn = psn;
    ev.opcode = 4'(opcode);
    ev.arm = arm;
    ev.cancel = cancel;
    ev.mode = mode;
    return ev;
  endfunction

  function automatic void send(input event_t ev, input int gap = 0);
    if (stimulus.size() == 0)
      stimulus_wait = gap;
    stimulus.push_back('{ev: ev, gap: gap});
  endfunction

  function automatic int context_of(input logic [59:0] key);
    return model.find_key(key);
  endfunction

  function automatic logic [31:0] base_of(input logic [59:0] key);
    int ctx = '0;
    ctx = model.find_key(key);
    return (ctx < 0) ? 32'h0 : model.record[ctx].base_psn;
  endfunction


  // Ways taken by keys picked since the last drain, so that keys picked for one bucket before
  // their creates reach the model do not count the same free way twice.
  int way_claims[512] = '{default: 0};

  function automatic void clear_claims();
    foreach (way_claims[b])
      way_claims[b] = 0;
  endfunction

  // a new key whose bucket has at least ways free ways, found through the model
  function automatic logic [59:0] fresh_key(input string phase, input int ways = 1);
    logic [59:0] key = '0;
    for (int draw = 0; draw < 1000; draw++) begin
      key = random_key();
      if (context_of(key) < 0 && model.free_ways(key_bucket(key)) - way_claims[key_bucket(key)] >= ways) begin
        way_claims[key_bucket(key)]++;
        return key;
      end
    end
    fail($sformatf("%s: no key with %0d free way%s in 1000 draws", phase, ways, (ways == 1) ? "" : "s"));
    return key;
  endfunction

  // context of a key that must exist
  function automatic int live_context(input logic [59:0] key, input string phase);
    int ctx = context_of(key);
    if (ctx < 0)
      fail($sformatf("%s: key %h has no context", phase, key));
    return ctx;
  endfunction

  function automatic record_t record_of(input logic [59:0] key, input string phase);
    int ctx = live_context(key, phase);
    record_t empty = '{default: '0};
    return (ctx < 0) ? empty : model.record[ctx];
  endfunction

  function automatic void expect_contexts(input logic [59:0] keys[$], input string phase);
    int missing = 0;
    foreach (keys[i])
      if (context_of(keys[i]) < 0)
        missing++;
    if (missing != 0)
      fail($sformatf("%s: %0d of %0d keys have no context", phase, missing, keys.size()));
  endfunction

  function automatic void expect_pool(input int count, input string phase);
    if (pool.size() < count)
      fail($sformatf("%s: %0d contexts in the pool, %0d needed", phase, pool.size(), count));
  endfunction

  // ACK that advances base_psn by one
  function automatic event_t advance_ack(input logic [59:0] key, input bit arm = 1'b0, input bit cancel = 1'b0);
    return make_event(key, OP_ACK, base_of(key), arm, cancel);
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // A stuck port fails here rather than at the watchdog: events to send and none taken for
  // 20000 cycles, or an event without its result for as long. The events to send are dropped.
  // A function, so that the waiting loops keep their place among the processes of a clock edge.
  function automatic bit traffic_stuck();
    if (stimulus.size() > 0 && cycle - port_progress_cycle > 20000) begin
      fail($sformatf("event port took nothing for 20000 cycles, %0d events to send", stimulus.size()));
      stimulus.delete();
      return 1'b1;
    end
    if (accepted.size() > 0 && cycle - accepted[0].accept_cycle > 20000) begin
      fail($sformatf("no result for 20000 cycles, %0d events waiting", accepted.size()));
      stimulus.delete();
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit traffic_idle();
    return stimulus.size() == 0 && accepted.size() == 0 && results.size() == 0 && expiries.size() == 0;
  endfunction

  // every event has its result and every word is matched
  task automatic drain(input int limit = 20000);
    int waited = '0;
    waited = 0;
    while (!traffic_idle()) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("traffic not drained: %0d to send, %0d without result, %0d results and %0d expiries unmatched",
                       stimulus.size(), accepted.size(), results.size(), expiries.size()));
        stimulus.delete();
        break;
      end
    end
    clear_claims();
  endtask

  task automatic wait_slots(input int count);
    logic [15:0] target = '0;
    longint start = '0;
    target = bench_now + 16'(count);
    start = cycle;
    while (bench_now != target) begin
      @(negedge clk);
      if (cycle - start > 4000000) begin
        fail("time base does not advance");
        break;
      end
    end
  endtask

  task automatic wait_until_slot(input logic [15:0] slot);
    wait_slots(int'(16'(slot - bench_now)));
  endtask

  // stop the time base on a slot boundary
  task automatic stop_ticks();
    while (tick_divide != 0)
      @(negedge clk);
    tick_enable = 1'b0;
    tick_wait = 0;
  endtask

  task automatic expect_no_overdue(input int margin, input bit reaper_done = 1'b0);
    string why;
    why = model.overdue(bench_now, margin, reaper_done);
    if (why != "")
      fail(why);
  endtask

  // waits for expiries that are due, then checks that none is missing
  task automatic settle_timers(input int slots, input int margin, input bit reaper_done = 1'b0);
    wait_slots(slots);
    wait_cycles(200);
    drain();
    expect_no_overdue(margin, reaper_done);
  endtask

  // latest moment an armed timer can fire
  function automatic int slots_to_last_deadline();
    int latest = '0;
    int distance = '0;
    latest = 0;
    for (int ctx = 0; ctx < 2048; ctx++) begin
      if (model.record[ctx].rto_armed) begin
        distance = slot_distance(model.record[ctx].rto_high, bench_now);
        if (distance > latest)
          latest = distance;
      end
      if (model.record[ctx].cw_armed) begin
        distance = slot_distance(model.record[ctx].cw_high, bench_now);
        if (distance > latest)
          latest = distance;
      end
    end
    return latest;
  endfunction

  function automatic bit may_link(input event_t ev);
    return ev.opcode == OP_CLOSE || ev.arm && (ev.opcode == OP_SEND || ev.opcode == OP_ACK);
  endfunction

  // At a slot step, every bucket that may have a node on a wheel may see timer checks until
  // the walk ends. The model learns of links late, so events in flight that may link and
  // expiries not yet matched count as links too.
  function automatic void mark_checked_buckets();
    bit linked[512] = '{default: 0};
    foreach (linked[b])
      linked[b] = 1'b0;
    foreach (accepted[i])
      if (may_link(accepted[i].ev))
        linked[key_bucket(accepted[i].ev.key)] = 1'b1;
    foreach (results[i])
      if (may_link(results[i].ev))
        linked[key_bucket(results[i].ev.key)] = 1'b1;
    for (int ctx = 0; ctx < 2048; ctx++)
      if (model.record[ctx].rto_linked || model.record[ctx].cw_linked)
        linked[ctx / 4] = 1'b1;
    foreach (expiries[i])
      linked[expiry_bucket(expiries[i].word)] = 1'b1;
    foreach (linked[b])
      if (linked[b])
        check_until[b] = cycle + pop_window;
    foreach (accepted[i])
      if (linked[key_bucket(accepted[i].ev.key)] && accepted[i].accept_cycle >= cycle - 4)
        accepted[i].near_check = 1'b1;
  endfunction

  // counters over AHB-Lite against the model; expect_stale < 0 bounds the stale drops only
  task automatic check_counters(input int expect_stale);
    logic [31:0] value = '0;
    longint teardowns = '0;
    for (int i = 0; i <= COUNT_REAPS; i++) begin
      read_reg(ADDR_COUNT + 12'(4 * i), value);
      if (value !== 32'(model.count[i]))
        fail($sformatf("COUNT[%0d] reads %0d, expected %0d", i, value, model.count[i]));
    end
    read_reg(ADDR_COUNT + 12'(4 * COUNT_STALE), value);
    teardowns = model.count[COUNT_CLOSE_WAIT] + model.count[COUNT_REAPS];
    if (expect_stale >= 0 && value !== 32'(expect_stale))
      fail($sformatf("COUNT[9] (stale drops) reads %0d, expected %0d", value, expect_stale));
    if (expect_stale < 0 && longint'(value) > 2 * teardowns)
      fail($sformatf("COUNT[9] (stale drops) reads %0d after only %0d teardowns", value, teardowns));
    read_reg(ADDR_COUNT + 12'(4 * COUNT_STALLS), value);
    if (longint'(value) > cycle - core_release_cycle)
      fail($sformatf("COUNT[10] (stall cycles) reads %0d after %0d cycles", value, cycle - core_release_cycle));
    note($sformatf("counters: events %0d creates %0d hits %0d stale %0d stalls %0d", model.count[0],
                   model.count[1], model.count[2], (expect_stale >= 0) ? expect_stale : -1, value));
  endtask

  // stop the time base and let the wheels and the reaper go quiet
  task automatic quiesce(input int quiet = 300);
    longint last_seen = '0;
    stop_ticks();
    drain();
    // The sweep under way and one more that a step during it called for may still reap, with
    // gaps longer than the quiet time between their reaps. Two sweeps take about 4100 cycles.
    if (model.reap_enable && model.idle_timeout != 0)
      wait_cycles(5000);
    last_seen = expiries_total;
    do begin
      last_seen = expiries_total;
      wait_cycles(quiet);
      drain();
    end while (expiries_total != last_seen);
  endtask

  // ---------------------------------------------------------------------------------------
  // resets

  task automatic core_reset_pulse(input int low_cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (low_cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic wait_core_up(input int limit = 1000);
    int waited = '0;
    waited = 0;
    while (!core_up) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail("core never ready");
        break;
      end
    end
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    hresetn = 1'b0;
    ahb_idle();
    hwdata = '0;
    fabric_defaults();
    repeat (6) @(negedge hclk);
    hresetn = 1'b1;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    wait_core_up();
    sync_config();
  endtask

  // ---------------------------------------------------------------------------------------
  // traffic building blocks

  // creates count contexts with fresh keys; keys that find no way are dropped
  task automatic create_contexts(input int count, input bit arm = 1'b0, input int gap = 0);
    logic [59:0] keys[$];
    for (int i = 0; i < count; i++) begin
      keys.push_back(random_key());
      send(make_event(keys[i], OP_SEND, stim_word(), arm, 1'b0, 3'(stim_word())), gap);
    end
    drain();
    foreach (keys[i])
      if (context_of(keys[i]) >= 0)
        pool.push_back(keys[i]);
  endtask

  // a random event on an established key
  function automatic event_t traffic_event(input logic [59:0] key, input int arm_percent,
                                           input int cancel_percent, input int close_percent);
    int choice = '0;
    logic [31:0] base = '0;
    int offset = '0;
    base = base_of(key);
    choice = stim_range(99);
    if (choice < close_percent)
      return make_event(key, OP_CLOSE, stim_word());
    choice = stim_range(99);
    if (choice < 35)
      return make_event(key, (choice < 3) ? 4 + stim_range(11) : OP_LOOKUP, stim_word(), stim_range(1),
                        stim_range(1));
    if (choice < 60)
      return make_event(key, OP_SEND, stim_word(), stim_range(99) < arm_percent, 1'b0, 3'(stim_word()));
    offset = stim_range(99);
    if (offset < 70)
      offset = stim_range(4);
    else if (offset < 85)
      offset = stim_range(32);
    else if (offset < 93)
      offset = 33 + stim_range(100);
    else
      offset = -1 - stim_range(20);
    return make_event(key, OP_ACK, base + 32'(offset), stim_range(99) < arm_percent,
                      stim_range(99) < cancel_percent);
  endfunction

  // accepted events per microsecond over a window of accept cycles
  function automatic real rate_mps(input longint events, input longint cycles);
    if (cycles <= 0)
      return 0.0;
    return real'(events) * 1000.0 / (real'(cycles) * period_ns);
  endfunction

  real worst_rate = 0.0;

  function automatic void line_rate_figure(input string label, input longint first, input longint last,
                                           input longint events);
    real rate = 0.0;
    rate = rate_mps(events - 1, last - first);
    $display("%s: %0d events from cycle %0d to %0d", label, events, first, last);
    $display("FIGURE event_rate_mps %0d", int'(rate));
    if (rate < LINE_RATE_MPS)
      fail($sformatf("%s: event rate %0.1f M/s below the line rate of %0.0f", label, rate, LINE_RATE_MPS));
  endfunction

  // ---------------------------------------------------------------------------------------
  // runs

  // common set-up for a run
  task automatic configure(input int tick_div, input int rto, input int cw, input int idle, input int max_retry,
                           input int ctrl);
    write_reg(ADDR_TICK_DIV, tick_div);
    write_reg(ADDR_RTO_PERIOD, rto);
    write_reg(ADDR_CW_PERIOD, cw);
    write_reg(ADDR_IDLE_TIMEOUT, idle);
    write_reg(ADDR_MAX_RETRY, max_retry);
    write_reg(ADDR_CTRL, ctrl);
    sync_config();
  endtask

  // a retransmit and a close-wait timer show that the core copy of the periods and of
  // TICK_DIV equals the fabric registers
  task automatic probe_timers();
    logic [59:0] armed_key = '0;
    logic [59:0] closed_key = '0;
    int armed_ctx = '0;
    int closed_ctx = '0;
    int save_late = '0;
    save_late = model.late_limit;
    model.late_limit = 1;
    armed_key = fresh_key("probe");
    closed_key = fresh_key("probe");
    send(make_event(armed_key, OP_SEND, 32'h100, 1'b1));
    send(make_event(closed_key, OP_SEND, 32'h200));
    send(make_event(closed_key, OP_CLOSE));
    drain();
    armed_ctx = live_context(armed_key, "probe");
    closed_ctx = live_context(closed_key, "probe");
    if (armed_ctx >= 0 && !model.record[armed_ctx].rto_armed)
      fail("probe: the retransmit timer is not armed");
    if (closed_ctx >= 0 && !model.record[closed_ctx].cw_armed)
      fail("probe: the close-wait timer is not armed");
    settle_timers(((model.rto_period > model.cw_period) ? model.rto_period : model.cw_period) + 3, 1);
    if (armed_ctx >= 0 && model.record[armed_ctx].rto_armed)
      fail("probe: retransmit timer did not expire");
    if (closed_ctx >= 0 && model.tag[closed_ctx].valid && model.tag[closed_ctx].key == closed_key)
      fail("probe: close-wait timer did not expire");
    model.late_limit = save_late;
  endtask

  // ---------------------------------------------------------------------------------------
  // workload: sustained random traffic over established contexts

  task automatic test_workload();
    int events = '0;
    int warm = '0;
    int window = '0;
    longint first = '0;
    longint last = '0;
    logic [59:0] key = '0;
    int pick = '0;
    logic [59:0] retired[$];

    start_up();
    // long slots with short periods keep the timer checks within the free cycles
    configure(256, 2, 2, 0, 7, 1);
    tick_gap = 8;
    tick_enable = 1'b1;
    // Under full load the walk takes only free cycles, so it may lag into the next slot.
    pop_window = 4200;
    model.late_limit = 2;
    max_expiry_age = 2;
    res_stall_percent = 2;
    exp_stall_percent = 5;

    create_contexts(1100);
    note($sformatf("workload: %0d contexts", pool.size()));
    expect_pool(1, "workload");

    events = 36000;
    warm = 4000;
    window = 30000;
    log_accepts = 1'b1;
    accept_cycle_log.delete();
    for (int i = 0; i < events; i++) begin
      pick = stim_range(pool.size() - 1);
      key = pool[pick];
      if (stim_range(999) < 5) begin
        // a peer goes away: its timer, if armed, will fire
        send(make_event(key, OP_SEND, stim_word(), 1'b1));
        retired.push_back(key);
        pool.delete(pick);
        key = random_key();
        pool.push_back(key);
        send(make_event(key, OP_SEND, stim_word(), 1'b1));
        i++;
      end else begin
        send(traffic_event(key, 4, 30, 1));
      end
      // keep the stimulus ahead of the port without building a long queue
      while (stimulus.size() > 64 && !traffic_stuck())
        @(negedge clk);
    end
    drain();
    log_accepts = 1'b0;

    first = accept_cycle_log[warm];
    last = accept_cycle_log[warm + window];
    $display("FIGURE workload_start_ns %0d", longint'(real'(first) * period_ns));
    $display("FIGURE workload_end_ns %0d", longint'(real'(last) * period_ns));
    line_rate_figure("workload", first, last, window + 1);

    settle_timers(6, 2);
    quiesce();
    check_counters(-1);
  endtask

  // ---------------------------------------------------------------------------------------
  // create burst: first packets of new peers at line rate, each arming its timer

  task automatic test_create_burst();
    int creates = '0;
    start_up();
    configure(64, 1000, 64, 0, 7, 1);
    tick_gap = 4;
    tick_enable = 1'b1;
    pop_window = 300;
    res_stall_percent = 0;
    exp_stall_percent = 0;

    // warm-up with some established peers
    create_contexts(100);
    expect_pool(1, "create burst");
    wait_cycles(100);

    creates = 1700;
    log_accepts = 1'b1;
    accept_cycle_log.delete();
    for (int i = 0; i < creates; i++)
      send(make_event(random_key(), OP_SEND, stim_word(), 1'b1, 1'b0, 3'(stim_word())));
    drain();
    log_accepts = 1'b0;
    line_rate_figure("create burst", accept_cycle_log[0], accept_cycle_log[creates - 1], creates);
    note($sformatf("create burst: %0d live contexts, %0d NO_SPACE", model.live_contexts(),
                   model.count[COUNT_NO_SPACE]));

    quiesce();
    check_counters(0);
  endtask

  // ---------------------------------------------------------------------------------------
  // expiry burst: many timers of one slot expire under full event load

  task automatic test_expiry_burst();
    logic [59:0] timer_keys[$];
    logic [59:0] key = '0;
    logic [15:0] due_slot = '0;
    longint first = '0;
    longint last = '0;
    longint count_at = '0;
    int index_first = '0;
    int index_last = '0;
    longint count_before = '0;
    longint burst_start = '0;
    int burst = '0;

    start_up();
    // 1024-cycle slots: the timers are armed within one slot
    configure(128, 3, 64, 0, 7, 1);
    tick_gap = 8;
    tick_enable = 1'b1;
    pop_window = 1_000_000;
    model.late_limit = 0;
    max_expiry_age = 4;

    create_contexts(700);
    wait_slots(1);
    count_before = pool.size();
    create_contexts(640, 1'b1);
    burst = pool.size() - int'(count_before);
    if (burst <= 0 || model.armed_timers() != burst)
      fail($sformatf("expiry burst: %0d new contexts and %0d armed timers, expected as many of each", burst,
                     model.armed_timers()));
    due_slot = bench_now + 16'(model.rto_period);
    note($sformatf("expiry burst: %0d timers due at slot %0d", burst, due_slot));

    // full-rate lookups over all contexts from count_before the burst until it has drained
    log_accepts = 1'b1;
    accept_cycle_log.delete();
    count_before = expiry_kind_total[KIND_RETRANSMIT];
    first = 0;
    last = 0;
    burst_start = cycle;
    while (expiry_kind_total[KIND_RETRANSMIT] - count_before < burst) begin
      key = pool[stim_range(pool.size() - 1)];
      send(make_event(key, (stim_range(1) == 0) ? OP_LOOKUP : OP_SEND, stim_word()));
      if (first == 0 && expiry_kind_total[KIND_RETRANSMIT] > count_before)
        first = cycle;
      while (stimulus.size() > 32 && !traffic_stuck())
        @(negedge clk);
      if (cycle - burst_start > 100_000) begin
        fail("expiry burst not drained after 100000 cycles");
        break;
      end
    end
    last = cycle;
    drain();
    log_accepts = 1'b0;

    index_first = 0;
    while (index_first < accept_cycle_log.size() && accept_cycle_log[index_first] < first)
      index_first++;
    index_last = index_first;
    while (index_last + 1 < accept_cycle_log.size() && accept_cycle_log[index_last + 1] <= last)
      index_last++;
    note($sformatf("expiry burst: %0d expiries over %0d cycles", burst, last - first));
    line_rate_figure("expiry burst", accept_cycle_log[index_first], accept_cycle_log[index_last],
                     index_last - index_first + 1);

    quiesce();
    check_counters(0);

    chase_forced_turns();
    starve_forced_check();
    quiesce();
    lone_forced_check();
    quiesce();
    check_counters(0);
  endtask

  function automatic bit bucket_linked(input logic [8:0] bucket);
    for (int way = 0; way < 4; way++)
      if (model.record[{bucket, 2'(way)}].rto_linked || model.record[{bucket, 2'(way)}].cw_linked)
        return 1'b1;
    return 1'b0;
  endfunction

  // A bucket without a node on either wheel sees no timer check, so the marks that earlier slot
  // steps left on it are dropped. Only with the traffic drained.
  function automatic void forget_checks();
    for (int b = 0; b < 512; b++)
      if (!bucket_linked(9'(b)))
        check_until[b] = -1000;
  endfunction

  // While the wheel is behind with many checks due and every 16th choice forced, each pair is a
  // LOOKUP of the bucket whose check comes next and, right behind it, a SEND of a quiet bucket,
  // every second one to context 296. The pairs sweep the delay after an expiry and the check they
  // aim at, so that some put the LOOKUP in the window just as a forced turn comes. The check then
  // waits, and the SEND must not wait with it.
  task automatic chase_forced_turns();
    localparam int TIMER_BUCKETS = 48;
    localparam int QUIET_BUCKETS = 16;
    localparam int PAIRS = 48;
    logic [8:0] buckets[$];
    bit used[512] = '{default: 0};
    logic [59:0] timer_keys[$];
    logic [59:0] quiet_keys[$];
    logic [59:0] filler_keys[$];
    logic [59:0] key = '0;
    int check_ctx[$];
    int position[int] = '{default: 0};
    int timer_buckets = '0;
    logic [15:0] armed_slot = '0;
    longint seen = '0;
    int pairs = '0;
    int countdown = '0;
    int target = '0;
    int filler = '0;
    int waited = '0;
    int checked = '0;
    int exempt = '0;
    int longest = '0;

    note("expiry burst: forced turns against SENDs of quiet buckets");
    set_config(ADDR_RTO_PERIOD, 1);
    tick_enable = 1'b1;

    // context 296 (bucket 74, way 0), without a timer
    if (!model.tag[296].valid) begin
      do key = key_for_bucket(9'd74); while (context_of(key) >= 0);
      send(make_event(key, OP_SEND, 32'h296));
      drain();
    end
    if (!model.tag[296].valid || bucket_linked(9'd74)) begin
      fail("expiry burst: no context 296 free of timers");
      return;
    end
    quiet_keys.push_back(model.tag[296].key);
    used[74] = 1'b1;

    // quiet buckets with a context, due buckets filled to four ways, LOOKUPs of the rest
    for (int b = 0; b < 512; b++)
      buckets.push_back(9'(b));
    shuffle_buckets(buckets);
    timer_buckets = 0;
    foreach (buckets[i]) begin
      if (used[buckets[i]] || bucket_linked(buckets[i]))
        continue;
      if (quiet_keys.size() < QUIET_BUCKETS && model.free_ways(buckets[i]) < 4) begin
        for (int way = 0; way < 4; way++)
          if (model.tag[{buckets[i], 2'(way)}].valid) begin
            quiet_keys.push_back(model.tag[{buckets[i], 2'(way)}].key);
            break;
          end
        used[buckets[i]] = 1'b1;
      end else if (timer_buckets < TIMER_BUCKETS) begin
        for (int way = 0; way < 4; way++) begin
          if (model.tag[{buckets[i], 2'(way)}].valid) begin
            timer_keys.push_back(model.tag[{buckets[i], 2'(way)}].key);
          end else begin
            do key = key_for_bucket(buckets[i]); while (context_of(key) >= 0);
            timer_keys.push_back(key);
          end
        end
        used[buckets[i]] = 1'b1;
        timer_buckets++;
      end
    end
    foreach (pool[i])
      if (filler_keys.size() < 64 && !used[key_bucket(pool[i])] && context_of(pool[i]) >= 0)
        filler_keys.push_back(pool[i]);
    if (timer_buckets < TIMER_BUCKETS || quiet_keys.size() < 2 || filler_keys.size() == 0) begin
      fail($sformatf("expiry burst: %0d due buckets, %0d quiet keys and %0d LOOKUP keys for the forced turns",
                     timer_buckets, quiet_keys.size(), filler_keys.size()));
      return;
    end
    foreach (quiet_keys[i])
      probes[quiet_keys[i]] = '{default: 0};

    // Every due node is linked in one slot, so they are checked last linked first. Two idle
    // cycles between the arms keep each off the write-back of the one before.
    forget_checks();
    wait_slots(1);
    armed_slot = bench_now;
    foreach (timer_keys[i])
      send(make_event(timer_keys[i], OP_SEND, stim_word(), 1'b1), 2);
    drain();
    if (bench_now != armed_slot)
      fail("expiry burst: the arms for the forced turns spread over two slots");
    for (int i = timer_keys.size() - 1; i >= 0; i--) begin
      position[live_context(timer_keys[i], "expiry burst: forced turns")] = check_ctx.size();
      check_ctx.push_back(context_of(timer_keys[i]));
    end

    // no free cycle from here on, so the checks wait until the wheel is behind
    filler = 0;
    while (bench_now != armed_slot + 16'd2 && !traffic_stuck()) begin
      if (stimulus.size() < 2) begin
        send(make_event(filler_keys[filler % filler_keys.size()], OP_LOOKUP));
        filler++;
      end
      @(negedge clk);
    end

    seen = expiries_total;
    pairs = 0;
    countdown = -1;
    target = 0;
    waited = 0;
    while (pairs < PAIRS && waited < 4000 && !traffic_stuck()) begin
      if (expiries_total != seen) begin
        seen = expiries_total;
        waited = 0;
        if (countdown < 0 && position.exists(int'(last_expiry_word[16:6]))) begin
          target = position[int'(last_expiry_word[16:6])] + 1 + pairs % 3;
          countdown = pairs / 3 % 16;
        end
      end
      if (countdown == 0) begin
        if (target < check_ctx.size()) begin
          send(make_event(model.tag[check_ctx[target]].key, OP_LOOKUP));
          if (pairs % 2 == 1)
            send(make_event(quiet_keys[0], OP_SEND, stim_word()));
          else
            send(make_event(quiet_keys[1 + pairs / 2 % (quiet_keys.size() - 1)], OP_SEND, stim_word()));
          pairs++;
        end
        countdown = -1;
      end else begin
        if (countdown > 0)
          countdown--;
        if (stimulus.size() < 2) begin
          send(make_event(filler_keys[filler % filler_keys.size()], OP_LOOKUP));
          filler++;
        end
      end
      @(negedge clk);
      waited++;
    end
    if (pairs < PAIRS)
      fail($sformatf("expiry burst: only %0d of %0d pairs met the backlog", pairs, PAIRS));

    // the rest of the backlog in free cycles
    drain();
    waited = 0;
    while (model.armed_timers() > 0 && waited < 40) begin
      wait_cycles(200);
      drain();
      waited++;
    end
    if (model.armed_timers() > 0)
      fail($sformatf("expiry burst: %0d timers left after the forced turns", model.armed_timers()));

    checked = 0;
    exempt = 0;
    longest = 0;
    foreach (quiet_keys[i]) begin
      checked += probes[quiet_keys[i]].checked;
      exempt += probes[quiet_keys[i]].exempt;
      if (probes[quiet_keys[i]].longest > longest)
        longest = probes[quiet_keys[i]].longest;
    end
    note($sformatf("forced turn chase: %0d pairs, %0d SENDs checked (longest %0d cycles) and %0d exempt; context 296: %0d checked, longest %0d cycles",
                   pairs, checked, longest, exempt, probes[quiet_keys[0]].checked, probes[quiet_keys[0]].longest));
    $display("FIGURE chase_checked_sends %0d", checked);
    $display("FIGURE chase_longest_cycles %0d", longest);
    if (probes[quiet_keys[0]].checked == 0)
      fail("expiry burst: no SEND to context 296 had its latency checked");
    if (checked < PAIRS / 2)
      fail($sformatf("expiry burst: only %0d of %0d SENDs had their latency checked", checked, PAIRS));
    foreach (quiet_keys[i])
      probes.delete(quiet_keys[i]);
  endtask

  // While the wheel is behind, a create in the bucket of a due node leaves its tag write pending,
  // and LOOKUPs of other buckets of that tag group read the group in every cycle. The node's check
  // then waits on the window for that write, which drains only when the events of the group give
  // way to it. Every due node is in the same tag group and context bank, so that the forced turns
  // ahead of it read the group too and the LOOKUPs, kept off that bank, never meet a bank conflict.
  task automatic starve_forced_check();
    localparam int AHEAD = 9;
    localparam int BEHIND = 30;
    localparam int STREAM = 600;
    logic [8:0] buckets[$];
    logic [8:0] home = '0;
    logic [8:0] bucket = '0;
    logic [59:0] timer_key = '0;
    logic [59:0] create_key = '0;
    logic [59:0] node_keys[$];
    logic [59:0] stream_keys[$];
    int timer_ctx = '0;
    int next = '0;
    int ahead_seen = '0;
    int bound = '0;
    logic [15:0] armed_slot = '0;
    longint step_cycle = '0;
    longint expiry_cycle = '0;
    longint retransmits = '0;
    longint seen = '0;

    note("expiry burst: a forced check behind a pending tag write");
    for (int b = 0; b < 512; b++)
      buckets.push_back(9'(b));
    shuffle_buckets(buckets);
    timer_ctx = -1;
    foreach (buckets[i])
      if (timer_ctx < 0 && !bucket_linked(buckets[i]) && model.free_ways(buckets[i]) > 0 &&
          model.free_ways(buckets[i]) < 4) begin
        home = buckets[i];
        for (int way = 3; way >= 0; way--)
          if (model.tag[{home, 2'(way)}].valid)
            timer_ctx = int'({home, 2'(way)});
      end
    if (timer_ctx < 0) begin
      fail("expiry burst: no bucket with a context and a free way");
      return;
    end
    timer_key = model.tag[timer_ctx].key;
    for (int ctx = 0; ctx < 2048; ctx++) begin
      bucket = 9'(ctx / 4);
      if (!model.tag[ctx].valid || bucket == home || bucket[8] != home[8] || bucket_linked(bucket))
        continue;
      if (bucket[2:0] == home[2:0] && node_keys.size() < AHEAD + BEHIND)
        node_keys.push_back(model.tag[ctx].key);
      else if (bucket[2:0] != home[2:0] && stream_keys.size() < 64)
        stream_keys.push_back(model.tag[ctx].key);
    end
    if (node_keys.size() < AHEAD + BEHIND || stream_keys.size() < 64) begin
      fail($sformatf("expiry burst: %0d due nodes and %0d LOOKUP keys for the pending tag write", node_keys.size(),
                     stream_keys.size()));
      return;
    end
    shuffle_keys(node_keys);
    do create_key = key_for_bucket(home); while (context_of(create_key) >= 0);

    // The node of context timer_ctx is checked after AHEAD others. The arms are five cycles apart,
    // because a run of write-backs in one bank holds each event for one cycle per write-back ahead.
    forget_checks();
    wait_slots(1);
    armed_slot = bench_now;
    retransmits = expiry_kind_total[KIND_RETRANSMIT];
    for (int i = 0; i < BEHIND; i++)
      send(make_event(node_keys[i], OP_SEND, stim_word(), 1'b1), 4);
    send(make_event(timer_key, OP_SEND, stim_word(), 1'b1), 4);
    for (int i = BEHIND; i < BEHIND + AHEAD; i++)
      send(make_event(node_keys[i], OP_SEND, stim_word(), 1'b1), 4);
    next = 0;
    while (bench_now != armed_slot + 16'd2 && !traffic_stuck()) begin
      if (stimulus.size() < 2) begin
        send(make_event(stream_keys[next % stream_keys.size()], OP_LOOKUP));
        next++;
      end
      @(negedge clk);
    end
    if (expiry_kind_total[KIND_RETRANSMIT] != retransmits)
      fail("expiry burst: a check issued before the wheel was behind");

    // the create goes in as the wheel falls behind, and the LOOKUPs go on without a gap
    send(make_event(create_key, OP_SEND, stim_word()));
    step_cycle = cycle;
    expiry_cycle = 0;
    ahead_seen = 0;
    seen = expiries_total;
    while (cycle - step_cycle < STREAM && !traffic_stuck()) begin
      if (expiries_total != seen) begin
        seen = expiries_total;
        if (expiry_cycle == 0 && last_expiry_word[16:6] == 11'(timer_ctx))
          expiry_cycle = cycle;
        else if (expiry_cycle == 0)
          ahead_seen++;
      end
      if (stimulus.size() < 2) begin
        send(make_event(stream_keys[next % stream_keys.size()], OP_LOOKUP));
        next++;
      end
      @(negedge clk);
    end
    drain();

    // One forced choice in 16 for each check ahead and for its own, five drains of its group at
    // most, the two cycles the turn holds an event and the path to exp_valid.
    bound = 16 * (ahead_seen + 1) + 24;
    note($sformatf("pending tag write: the check of context %0d came after %0d others, %0d cycles after the wheel fell behind (bound %0d)",
                   timer_ctx, ahead_seen, (expiry_cycle == 0) ? -1 : expiry_cycle - step_cycle, bound));
    if (expiry_cycle == 0)
      fail($sformatf("expiry burst: the check of context %0d, behind a pending tag write of its bucket, had no expiry while LOOKUPs of its tag group ran for %0d cycles",
                     timer_ctx, STREAM));
    else if (expiry_cycle - step_cycle > bound)
      fail($sformatf("expiry burst: the check of context %0d came %0d cycles after the wheel fell behind, bound %0d",
                     timer_ctx, expiry_cycle - step_cycle, bound));
    if (expiry_cycle != 0)
      $display("FIGURE pending_write_check_cycles %0d", expiry_cycle - step_cycle);
  endtask

  // A lone node falls due while LOOKUPs of its tag group, kept off its context bank, fill every
  // cycle, so its check finds no free cycle and issues only on a forced turn. The wheel must stay
  // behind from the step that leaves the node's slot until the check has issued, even though the
  // walker enters the next slot a few cycles after that step.
  task automatic lone_forced_check();
    localparam int SLOTS = 40;
    logic [8:0] buckets[$];
    logic [8:0] home = '0;
    logic [8:0] bucket = '0;
    logic [59:0] timer_key = '0;
    logic [59:0] stream_keys[$];
    int timer_ctx = '0;
    int next = '0;
    int waited = '0;
    int bound = '0;
    logic [15:0] armed_slot = '0;
    longint step_cycle = '0;
    longint expiry_cycle = '0;
    longint seen = '0;

    note("expiry burst: a lone check with no free cycle");
    stop_ticks();
    set_config(ADDR_TICK_DIV, 16);
    tick_enable = 1'b1;
    waited = 0;
    while (model.armed_timers() > 0 && waited < 40) begin
      wait_slots(1);
      drain();
      waited++;
    end
    if (model.armed_timers() > 0)
      fail($sformatf("expiry burst: %0d timers left before the lone check", model.armed_timers()));

    // timer context, LOOKUPs of its tag group in the other banks
    for (int b = 0; b < 512; b++)
      buckets.push_back(9'(b));
    shuffle_buckets(buckets);
    timer_ctx = -1;
    foreach (buckets[i])
      if (timer_ctx < 0 && model.free_ways(buckets[i]) < 4) begin
        home = buckets[i];
        for (int way = 3; way >= 0; way--)
          if (model.tag[{home, 2'(way)}].valid)
            timer_ctx = int'({home, 2'(way)});
      end
    if (timer_ctx < 0) begin
      fail("expiry burst: no context for the lone check");
      return;
    end
    timer_key = model.tag[timer_ctx].key;
    for (int ctx = 0; ctx < 2048; ctx++) begin
      bucket = 9'(ctx / 4);
      if (model.tag[ctx].valid && bucket[8] == home[8] && bucket[2:0] != home[2:0] && stream_keys.size() < 64)
        stream_keys.push_back(model.tag[ctx].key);
    end
    if (stream_keys.size() < 64) begin
      fail($sformatf("expiry burst: only %0d LOOKUP keys for the lone check", stream_keys.size()));
      return;
    end
    shuffle_keys(stream_keys);

    // arm in one slot for the next, then LOOKUPs without a gap until the count leaves that slot
    forget_checks();
    wait_slots(1);
    armed_slot = bench_now;
    seen = expiries_total;
    send(make_event(timer_key, OP_SEND, stim_word(), 1'b1));
    next = 0;
    while (bench_now != armed_slot + 16'd2 && !traffic_stuck()) begin
      if (stimulus.size() < 2) begin
        send(make_event(stream_keys[next % stream_keys.size()], OP_LOOKUP));
        next++;
      end
      @(negedge clk);
    end
    step_cycle = last_step_cycle;
    if (expiries_total != seen)
      fail("expiry burst: the lone check issued before its slot was left");

    expiry_cycle = 0;
    while (expiry_cycle == 0 && slot_distance(bench_now, armed_slot) < SLOTS && !traffic_stuck()) begin
      if (expiries_total != seen) begin
        seen = expiries_total;
        if (last_expiry_word[16:6] == 11'(timer_ctx))
          expiry_cycle = bucket_expiry_cycle[home];
      end
      if (stimulus.size() < 2) begin
        send(make_event(stream_keys[next % stream_keys.size()], OP_LOOKUP));
        next++;
      end
      @(negedge clk);
    end
    drain();

    // Two cycles for the tick to step the slot count, 16 choices until the forced turn, two that
    // the turn may hold the event, and the check's way to exp_valid.
    bound = 2 + 16 + 2 + LATENCY_LIMIT;
    note($sformatf("lone check: context %0d, %0d LOOKUPs, expiry %0d cycles after the step that left its slot (bound %0d)",
                   timer_ctx, next, (expiry_cycle == 0) ? -1 : expiry_cycle - step_cycle, bound));
    if (expiry_cycle == 0)
      fail($sformatf("expiry burst: no expiry of context %0d while LOOKUPs of its tag group ran for %0d slots", timer_ctx,
                     SLOTS - 2));
    else if (expiry_cycle - step_cycle > bound)
      fail($sformatf("expiry burst: the lone check of context %0d came %0d cycles after the step that left its slot, bound %0d",
                     timer_ctx, expiry_cycle - step_cycle, bound));
    else
      $display("FIGURE lone_check_cycles %0d", expiry_cycle - step_cycle);
  endtask

  // ---------------------------------------------------------------------------------------
  // timers: cancel and re-arm, reuse with a linked node, long periods, both wheels, lateness

  task automatic test_timers();
    logic [59:0] keys[$];
    logic [59:0] key = '0;
    int ctx = '0;
    int old_ctx[4] = '{default: 0};
    logic [15:0] start_slot = '0;
    int stale = '0;

    start_up();
    // 64-cycle slots, so a few dozen nodes in one slot make no backlog
    configure(16, 20, 4, 0, 7, 1);
    tick_gap = 4;
    tick_enable = 1'b1;
    model.late_limit = 1;
    max_expiry_age = 3;
    pop_window = 64;
    stale = 0;

    // cancel then re-arm while the node is linked, and after it was dropped
    note("timers: cancel then re-arm");
    keys.delete();
    for (int i = 0; i < 2; i++)
      keys.push_back(fresh_key("cancel then re-arm"));
    foreach (keys[i])
      send(make_event(keys[i], OP_SEND, 32'h1000, 1'b1));
    drain();
    foreach (keys[i])
      if (!record_of(keys[i], "cancel then re-arm").rto_armed)
        fail($sformatf("cancel then re-arm: key %0d has no armed timer to cancel", i));
    wait_slots(2);
    foreach (keys[i])
      send(advance_ack(keys[i], 1'b0, 1'b1));
    drain();
    wait_slots(2);
    send(make_event(keys[0], OP_SEND, 32'h0, 1'b1));
    drain();
    wait_slots(20);
    send(make_event(keys[1], OP_SEND, 32'h0, 1'b1));
    drain();
    settle_timers(24, 1);
    foreach (keys[i])
      if (record_of(keys[i], "timers: cancel then re-arm").retry != 4'd1)
        fail($sformatf("cancel then re-arm: key %0d has retry %0d, expected one expiry", i,
                       record_of(keys[i], "timers: cancel then re-arm").retry));

    // teardown then reuse while the retransmit node is linked
    note("timers: teardown then reuse with a linked node");
    set_config(ADDR_RTO_PERIOD, 40);
    keys.delete();
    for (int i = 0; i < 2; i++) begin
      keys.push_back(fresh_key("teardown then reuse", 4));
    end
    foreach (keys[i])
      send(make_event(keys[i], OP_SEND, 32'h2000, 1'b1));
    drain();
    start_slot = bench_now;
    foreach (keys[i]) begin
      old_ctx[i] = live_context(keys[i], "teardown then reuse");
      send(make_event(keys[i], OP_CLOSE));
    end
    drain();
    wait_slots(7);
    drain();
    foreach (keys[i])
      if (context_of(keys[i]) >= 0)
        fail("teardown then reuse: close-wait did not tear the context down");
    send(make_event(keys[0], OP_SEND, 32'h3000, 1'b1));
    send(make_event(keys[1], OP_SEND, 32'h4000, 1'b0));
    drain();
    foreach (keys[i])
      if (context_of(keys[i]) != old_ctx[i])
        fail("teardown then reuse: the key came back on another context");
    // the old node of key 1 finds its context unarmed at the old deadline: a stale drop
    wait_until_slot(start_slot + 16'd42);
    stale++;
    send(make_event(keys[1], OP_SEND, 32'h0, 1'b1));
    drain();
    settle_timers(44, 1);
    foreach (keys[i])
      if (record_of(keys[i], "timers: teardown then reuse with a linked node").retry != 4'd1 || record_of(keys[i], "timers: teardown then reuse with a linked node").generation != 8'd1)
        fail($sformatf("teardown then reuse: key %0d has retry %0d generation %0d", i,
                       record_of(keys[i], "timers: teardown then reuse with a linked node").retry, record_of(keys[i], "timers: teardown then reuse with a linked node").generation));

    // close-wait period over 256 slots with several nodes in one slot, while the
    // retransmit wheel keeps working
    note("timers: period over 256 slots");
    set_config(ADDR_CW_PERIOD, 300);
    set_config(ADDR_RTO_PERIOD, 5);
    keys.delete();
    for (int i = 0; i < 12; i++)
      keys.push_back(fresh_key("long period"));
    foreach (keys[i])
      send(make_event(keys[i], OP_SEND, 32'h5000));
    drain();
    expect_contexts(keys, "long period");
    for (int i = 0; i < 6; i++)
      send(make_event(keys[i], OP_CLOSE));
    drain();
    start_slot = bench_now;
    while (slot_distance(bench_now, start_slot) < 304) begin
      for (int i = 6; i < 12; i++)
        send(make_event(keys[i], OP_SEND, 32'h0, 1'b1));
      drain();
      wait_slots(8);
    end
    settle_timers(8, 1);
    for (int i = 0; i < 6; i++)
      if (context_of(keys[i]) >= 0)
        fail("long period: close-wait did not expire");

    // a context linked on both wheels, several per slot, with read-modify-writes of its row
    note("timers: contexts on both wheels");
    set_config(ADDR_RTO_PERIOD, 12);
    set_config(ADDR_CW_PERIOD, 20);
    keys.delete();
    for (int i = 0; i < 24; i++)
      keys.push_back(fresh_key("both wheels"));
    for (int i = 0; i < 16; i++)
      send(make_event(keys[i], OP_SEND, 32'h6000, 1'b1));
    for (int i = 0; i < 8; i++) begin
      send(make_event(keys[i], OP_CLOSE));
      send(make_event(keys[16 + i], OP_SEND, 32'h7000, 1'b1));
    end
    drain();
    expect_contexts(keys, "both wheels");
    for (int i = 0; i < 8; i++)
      send(advance_ack(keys[i], 1'b1));
    drain();
    settle_timers(24, 1);

    // a zero period links into the slot already entered: one slot late, never a revolution
    note("timers: zero period");
    set_config(ADDR_RTO_PERIOD, 0);
    key = fresh_key("timers: zero period");
    send(make_event(key, OP_SEND, 32'h8000, 1'b1));
    drain();
    settle_timers(4, 1);
    if (record_of(key, "timers: zero period").rto_armed)
      fail("zero period: retransmit did not expire in the next slot");

    // relinks around the slot boundary: 200 nodes re-armed one slot after the first arm
    note("timers: relink just after the slot was entered");
    set_config(ADDR_RTO_PERIOD, 6);
    model.late_limit = 3;
    for (int round = 0; round < 2; round++) begin
      tick_gap = 32;
      wait_slots(1);
      keys.delete();
      for (int i = 0; i < 200; i++) begin
        keys.push_back(fresh_key("relink"));
        send(make_event(keys[i], OP_SEND, 32'h9000, 1'b1));
      end
      drain();
      expect_contexts(keys, "relink");
      wait_slots(1);
      foreach (keys[i])
        send(advance_ack(keys[i], 1'b1));
      drain();
      // the walk of 200 nodes now spans a slot boundary
      tick_gap = (round == 0) ? 10 : 20;
      settle_timers(12, 3);
    end
    tick_gap = 4;
    model.late_limit = 1;

    // MAX_RETRY stops re-arming until an ACK advances the window
    note("timers: MAX_RETRY");
    set_config(ADDR_RTO_PERIOD, 3);
    set_config(ADDR_MAX_RETRY, 2);
    if (model.max_retry != 4'd2)
      fail($sformatf("MAX_RETRY: the core copy holds %0d, 2 written", model.max_retry));
    key = fresh_key("MAX_RETRY");
    send(make_event(key, OP_SEND, 32'hA000, 1'b1));
    drain();
    ctx = live_context(key, "MAX_RETRY");
    if (ctx < 0) begin
      fail("MAX_RETRY: the first SEND created no context, phase not run");
    end else begin
      if (!model.record[ctx].rto_armed || model.record[ctx].retry != 4'd0)
        fail($sformatf("MAX_RETRY: new context %0d has armed %0b retry %0d, expected armed with no retry", ctx,
                       model.record[ctx].rto_armed, model.record[ctx].retry));
      settle_timers(5, 1);
      send(make_event(key, OP_SEND, 32'h0, 1'b1));
      drain();
      settle_timers(5, 1);
      if (model.record[ctx].retry != 4'd2)
        fail("MAX_RETRY: two expiries expected");
      send(make_event(key, OP_SEND, 32'h0, 1'b1));
      drain();
      if (model.record[ctx].rto_armed)
        fail("MAX_RETRY: arm not ignored at the limit");
      send(advance_ack(key, 1'b1));
      drain();
      if (!model.record[ctx].rto_armed || model.record[ctx].retry != 0)
        fail("MAX_RETRY: ACK did not restart the timer");
      settle_timers(5, 1);
    end

    // A second link into a slot whose row was just written moves the fill buffer to that slot.
    // The row must still be emptied when the slot is entered from the buffer, else its old nodes
    // come back a revolution later as stale drops of the torn-down contexts.
    note("timers: slot entered from the fill buffer");
    set_config(ADDR_MAX_RETRY, 7);
    set_config(ADDR_CW_PERIOD, 2);
    keys.delete();
    for (int i = 0; i < 3; i++) begin
      keys.push_back(fresh_key("fill buffer"));
      send(make_event(keys[i], OP_SEND, 32'hB000));
    end
    drain();
    expect_contexts(keys, "fill buffer");
    stop_ticks();
    set_config(ADDR_RTO_PERIOD, 9);
    send(make_event(keys[0], OP_SEND, 32'h0, 1'b1));
    drain();
    set_config(ADDR_RTO_PERIOD, 8);
    send(make_event(keys[1], OP_SEND, 32'h0, 1'b1));
    send(make_event(keys[2], OP_SEND, 32'h0, 1'b1));
    drain();
    tick_enable = 1'b1;
    settle_timers(12, 1);
    foreach (keys[i])
      send(make_event(keys[i], OP_CLOSE));
    drain();
    settle_timers(262, 1);

    fast_slots();

    quiesce();
    check_counters(stale);
  endtask

  // Slots pass every four cycles while first packets of new peers arm their retransmit timers at
  // the port rate, so that every event links a node. The walker is first put about 100 slots
  // behind, on a chain whose checks wait for a held expiry port, so that it then has slot after
  // slot to enter while the arms come. Entries and links take turns, so the event port never
  // stops for long, and the linking events run at about a third of the port rate. A stop of 100
  // cycles is about two full link queues at one link in three cycles.
  task automatic fast_slots();
    localparam int EVENTS = 1200;
    localparam int STOP_LIMIT = 100;
    localparam int HOLD = 400;
    longint longest_stop = '0;
    longint first = '0;
    longint last = '0;
    real rate = 0.0;
    int waited = '0;

    note($sformatf("timers: fast slots with arms at the port rate, %0d contexts live", model.live_contexts()));
    set_config(ADDR_RTO_PERIOD, 4);
    model.late_limit = 0;
    max_expiry_age = 120;

    // a chain of 24 nodes in one slot, then fast slots with the expiry port held
    wait_slots(1);
    for (int i = 0; i < 24; i++)
      send(make_event(random_key(), OP_SEND, stim_word(), 1'b1));
    drain();
    stop_ticks();
    set_config(ADDR_TICK_DIV, 1);
    tick_gap = 4;
    exp_hold = 1'b1;
    tick_enable = 1'b1;
    wait_cycles(HOLD);
    exp_hold = 1'b0;

    log_accepts = 1'b1;
    accept_cycle_log.delete();
    longest_stop = 0;
    for (int i = 0; i < EVENTS; i++) begin
      send(make_event(random_key(), OP_SEND, stim_word(), 1'b1));
      while (stimulus.size() > 32 && !traffic_stuck()) begin
        @(negedge clk);
        if (cycle - port_progress_cycle > longest_stop)
          longest_stop = cycle - port_progress_cycle;
      end
    end
    while (stimulus.size() > 0 && !traffic_stuck()) begin
      @(negedge clk);
      if (cycle - port_progress_cycle > longest_stop)
        longest_stop = cycle - port_progress_cycle;
    end
    log_accepts = 1'b0;
    drain();

    if (accept_cycle_log.size() >= EVENTS) begin
      first = accept_cycle_log[0];
      last = accept_cycle_log[EVENTS - 1];
      rate = rate_mps(EVENTS - 1, last - first);
      $display("FIGURE fast_slot_link_event_rate_mps %0d", int'(rate));
      note($sformatf("fast slots: %0d linking events in %0d cycles, %0.2f of the port rate", EVENTS, last - first,
                     real'(EVENTS - 1) / real'(last - first)));
    end else begin
      fail($sformatf("timers: %0d accepts logged in the fast slots, %0d expected", accept_cycle_log.size(), EVENTS));
    end
    $display("FIGURE fast_slot_longest_stop_cycles %0d", longest_stop);
    if (longest_stop > STOP_LIMIT)
      fail($sformatf("timers: the event port stopped for %0d cycles while slots passed every %0d cycles", longest_stop,
                     tick_gap));

    // slow slots again, until every timer has expired
    stop_ticks();
    set_config(ADDR_TICK_DIV, 16);
    tick_enable = 1'b1;
    waited = 0;
    while (model.armed_timers() > 0 && waited < 200) begin
      wait_slots(1);
      drain();
      waited++;
    end
    if (model.armed_timers() > 0)
      fail($sformatf("timers: %0d timers still armed after the fast slots", model.armed_timers()));
    model.late_limit = 1;
    max_expiry_age = 3;
  endtask

  // ---------------------------------------------------------------------------------------
  // buckets: four ways and NO_SPACE, hits of one bucket back to back, a key right after its
  // create, and one context back to back

  task automatic test_buckets();
    logic [8:0] bucket = '0;
    logic [8:0] other = '0;
    logic [59:0] keys[$];
    logic [59:0] group_keys[2][$];
    logic [59:0] key = '0;
    logic [59:0] sequence_keys[8] = '{default: 0};
    longint checked = '0;
    int opcode = '0;
    logic [31:0] stalls_before = '0;
    logic [31:0] stalls_after = '0;
    logic [59:0] upper_keys[2][$];
    logic [59:0] creates[$];
    bit used_buckets[logic [8:0]];
    int filler_count = '0;

    start_up();
    configure(16, 16, 64, 0, 7, 1);
    tick_enable = 1'b0;

    // five keys of one bucket back to back, then more on the full bucket
    note("buckets: four ways and NO_SPACE");
    bucket = 9'(stim_word());
    if (model.free_ways(bucket) != 4)
      fail($sformatf("buckets: bucket %0d holds %0d contexts before the fill", bucket, 4 - model.free_ways(bucket)));
    for (int i = 0; i < 6; i++)
      keys.push_back(key_for_bucket(bucket));
    for (int i = 0; i < 5; i++)
      send(make_event(keys[i], OP_SEND, 32'h100 * i, 1'b0, 1'b0, 3'(i)));
    send(make_event(keys[4], OP_LOOKUP));
    send(make_event(keys[4], OP_ACK, 32'h400));
    send(make_event(keys[4], OP_CLOSE));
    send(make_event(keys[5], OP_SEND, 32'h500));
    for (int i = 0; i < 4; i++)
      send(make_event(keys[i], OP_LOOKUP));
    drain();
    if (model.count[COUNT_NO_SPACE] != 2 || model.free_ways(bucket) != 0)
      fail("buckets: a fifth key found a way");

    full_bucket();

    // hits of different keys of one bucket, back to back, within the latency limit
    note("buckets: back-to-back hits in one bucket");
    do other = 9'(stim_word()); while (other[2:0] == bucket[2:0] || other == bucket);
    for (int i = 0; i < 4; i++) begin
      sequence_keys[(i / 2) * 4 + (i % 2)] = keys[i];
      do key = key_for_bucket(other); while (context_of(key) >= 0);
      sequence_keys[(i / 2) * 4 + 2 + (i % 2)] = key;
      send(make_event(key, OP_SEND, 32'h800 + i));
    end
    drain();
    for (int i = 0; i < 8; i++)
      void'(live_context(sequence_keys[i], "buckets: back-to-back hits"));
    wait_cycles(40);
    checked = latency_checked;
    for (int round = 0; round < 25; round++)
      for (int i = 0; i < 8; i++) begin
        opcode = stim_range(2);
        send(make_event(sequence_keys[i], opcode, base_of(sequence_keys[i]) - 32'd1));
      end
    drain();
    if (latency_checked - checked != 200)
      fail($sformatf("buckets: only %0d of 200 back-to-back hits had their latency checked", latency_checked - checked));

    // second event of a new key right behind its create, with the tag group kept busy
    note("buckets: second event right after a create");
    for (int group = 0; group < 2; group++)
      while (group_keys[group].size() < 40) begin
        key = random_key();
        if (key_bucket(key) / 256 == group && model.free_ways(key_bucket(key)) > 1) begin
          group_keys[group].push_back(key);
          send(make_event(key, OP_SEND, 32'h0));
          drain();
        end
      end
    for (int round = 0; round < 16; round++) begin
      if (round == 8)
        set_config(ADDR_CTRL, 3);
      set_config(ADDR_IDLE_TIMEOUT, (round >= 8) ? 60000 : 0);
      do key = random_key(); while (key_bucket(key) / 256 != round % 2 || model.free_ways(key_bucket(key)) == 0);
      watch_key = key;
      watch_latency = 0;
      send(make_event(key, OP_SEND, 32'h10));
      send(make_event(key, OP_LOOKUP));
      for (int i = 0; i < 30; i++)
        send(make_event(group_keys[round % 2][stim_range(39)], OP_LOOKUP));
      drain(2000);
      if (watch_latency > 24)
        fail($sformatf("buckets: event right after its create took %0d cycles", watch_latency));
    end
    watch_key = '1;
    set_config(ADDR_IDLE_TIMEOUT, 0);

    // one context back to back: every event sees the one count_before
    note("buckets: one context back to back");
    read_reg(ADDR_COUNT + 12'(4 * COUNT_STALLS), stalls_before);
    key = group_keys[0][0];
    void'(live_context(key, "buckets: one context back to back"));
    for (int i = 0; i < 12; i++)
      send(make_event(key, (i % 3 == 2) ? OP_SEND : OP_ACK, base_of(key) + 32'(i % 5), i % 4 == 1, i % 4 == 3));
    drain();
    read_reg(ADDR_COUNT + 12'(4 * COUNT_STALLS), stalls_after);
    if (stalls_after == stalls_before)
      fail("buckets: back-to-back events of one context counted no stall cycles");

    // The window fills with creates that wait for their tag writes, and the second ACK of each
    // pair must still see the update of the first, whichever window entry that one took.
    note("buckets: ACK pairs among creates of one tag group");
    expect_contexts(group_keys[0], "buckets: ACK pairs");
    for (int i = 0; i < 400; i++) begin
      do key = random_key(); while (key_bucket(key) / 256 != 0);
      send(make_event(key, OP_SEND, 32'h0));
      if (i % 2 == 0) begin
        key = group_keys[0][stim_range(39)];
        send(make_event(key, OP_ACK, base_of(key) + 32'd1));
        send(make_event(key, OP_ACK, base_of(key) + 32'd1));
      end
      while (stimulus.size() > 32 && !traffic_stuck())
        @(negedge clk);
    end
    drain();

    // Five creates of group 1 back to back keep their tag writes in the buffer while the
    // lookups behind them read that group, so the ACK pair of group 0 that follows finds the
    // lower window entries taken. Its first ACK takes one of entries 5 to 9 by the number of
    // lookups (entry 7 behind two, entry 8 behind three). The second ACK has no tag write of
    // its own group to yield to, so only the window holds it until the first is written back.
    note("buckets: ACK pair on an upper window entry");
    for (int group = 0; group < 2; group++) begin
      used_buckets.delete();
      foreach (group_keys[group][i]) begin
        bucket = key_bucket(group_keys[group][i]);
        if (bucket[2:0] >= 3'd5 && !used_buckets.exists(bucket)) begin
          used_buckets[bucket] = 1'b1;
          upper_keys[group].push_back(group_keys[group][i]);
        end
      end
    end
    if (upper_keys[0].size() < 1 || upper_keys[1].size() < 3)
      fail($sformatf("buckets: only %0d and %0d keys for the upper window entries", upper_keys[0].size(),
                     upper_keys[1].size()));
    for (int round = 0; round < 24 && upper_keys[0].size() >= 1 && upper_keys[1].size() >= 3; round++) begin
      filler_count = 1 + round % 6;
      if (filler_count > upper_keys[1].size())
        filler_count = upper_keys[1].size();
      shuffle_keys(upper_keys[1]);
      creates.delete();
      for (int bank = 0; bank < 5; bank++) begin
        do begin
          key = random_key();
          bucket = key_bucket(key);
        end while (!bucket[8] || bucket[2:0] != 3'(bank) || model.free_ways(bucket) == 0);
        creates.push_back(key);
      end
      wait_cycles(8);
      foreach (creates[i])
        send(make_event(creates[i], OP_SEND, 32'h0));
      for (int i = 0; i < filler_count; i++)
        send(make_event(upper_keys[1][i], OP_LOOKUP));
      key = upper_keys[0][stim_range(upper_keys[0].size() - 1)];
      send(advance_ack(key));
      send(advance_ack(key));
      drain();
    end

    bank_distance();

    quiesce();
    check_counters(0);
  endtask

  // A full bucket, found through the model, refuses new keys: SENDs get NO_SPACE and an ACK gets
  // MISS, and the four live ways keep their contexts and state.
  task automatic full_bucket();
    logic [8:0] bucket = '0;
    logic [59:0] live_keys[4] = '{default: '0};
    int live_ctx[4] = '{default: 0};
    logic [59:0] key = '0;
    bucket_copy_t ways_before;
    longint no_space_before = '0;
    longint events_before = '0;
    longint creates_before = '0;
    longint hits_before = '0;
    logic [31:0] value = '0;
    bit found = 1'b0;

    note("buckets: full bucket refuses new keys");
    for (int b = 0; b < 512 && !found; b++)
      if (model.free_ways(9'(b)) == 0 && !bucket_linked(9'(b))) begin
        bucket = 9'(b);
        found = 1'b1;
      end
    if (!found) begin
      fail("buckets: no full bucket in the model");
      return;
    end
    for (int way = 0; way < 4; way++) begin
      live_ctx[way] = int'({bucket, 2'(way)});
      live_keys[way] = model.tag[live_ctx[way]].key;
    end
    ways_before = model.save_bucket(bucket);
    no_space_before = model.count[COUNT_NO_SPACE];
    events_before = model.count[COUNT_EVENTS];
    creates_before = model.count[COUNT_CREATES];
    hits_before = model.count[COUNT_HITS];

    for (int i = 0; i < 3; i++) begin
      do key = key_for_bucket(bucket); while (context_of(key) >= 0);
      send(make_event(key, OP_SEND, 32'h40 * i, 1'b1, 1'b0, 3'(i)));
    end
    do key = key_for_bucket(bucket); while (context_of(key) >= 0);
    probes[key] = '{default: 0};
    send(make_event(key, OP_ACK, 32'h1, 1'b1));
    drain();

    if (model.count[COUNT_NO_SPACE] - no_space_before != 3)
      fail($sformatf("buckets: %0d NO_SPACE for three SENDs of new keys into full bucket %0d",
                     model.count[COUNT_NO_SPACE] - no_space_before, bucket));
    if (model.count[COUNT_EVENTS] - events_before != 4 || probes[key].results != 1)
      fail("buckets: the events of new keys into the full bucket did not all get a result");
    if (model.count[COUNT_CREATES] != creates_before || model.count[COUNT_HITS] != hits_before)
      fail("buckets: a new key into the full bucket was created or hit instead of NO_SPACE or MISS");
    probes.delete(key);
    read_reg(ADDR_COUNT + 12'(4 * COUNT_NO_SPACE), value);
    if (value !== 32'(model.count[COUNT_NO_SPACE]))
      fail($sformatf("buckets: COUNT[5] (NO_SPACE) reads %0d after the full bucket, expected %0d", value,
                     model.count[COUNT_NO_SPACE]));
    if (!model.same_bucket(ways_before, model.save_bucket(bucket)))
      fail($sformatf("buckets: new keys changed the ways of full bucket %0d", bucket));

    // the design shows the same four ways: each LOOKUP must hit its old context
    for (int way = 0; way < 4; way++) begin
      if (context_of(live_keys[way]) != live_ctx[way])
        fail($sformatf("buckets: way %0d of full bucket %0d lost its key", way, bucket));
      send(make_event(live_keys[way], OP_LOOKUP));
    end
    drain();
  endtask

  // Two advancing ACKs in different buckets of one context bank, accepted d cycles apart with the
  // port otherwise idle. The second's context read meets the first's write-back only at d = 4, and
  // then it waits one cycle.
  task automatic bank_distance();
    logic [59:0] keys[8][2][$];
    logic [59:0] first = '0;
    logic [59:0] second = '0;
    logic [8:0] bucket = '0;
    int bank = '0;
    int first_group = '0;
    int second_group = '0;
    int expect_latency = '0;
    int tries = '0;
    string latencies;

    note("buckets: bank conflict distance");
    for (int ctx = 0; ctx < 2048; ctx++)
      if (model.tag[ctx].valid && !model.record[ctx].rto_armed && !model.record[ctx].cw_armed) begin
        bucket = 9'(ctx / 4);
        keys[bucket[2:0]][bucket[8]].push_back(model.tag[ctx].key);
      end

    latencies = "";
    for (int distance = 1; distance <= 8; distance++) begin
      for (int round = 0; round < 6; round++) begin
        first_group = (round / 2) % 2;
        second_group = first_group ^ (round % 2);
        tries = 0;
        do begin
          bank = stim_range(7);
          first = '0;
          second = '0;
          if (keys[bank][first_group].size() > 0 && keys[bank][second_group].size() > 0) begin
            first = keys[bank][first_group][stim_range(keys[bank][first_group].size() - 1)];
            second = keys[bank][second_group][stim_range(keys[bank][second_group].size() - 1)];
          end
          tries++;
        end while ((first == second || key_bucket(first) == key_bucket(second)) && tries < 1000);
        if (tries >= 1000) begin
          fail("buckets: no two established contexts in one bank for the bank distance");
          return;
        end

        drain();
        wait_cycles(12);
        probes[first] = '{default: 0};
        probes[second] = '{default: 0};
        send(advance_ack(first));
        send(advance_ack(second), distance - 1);
        drain();
        expect_latency = (distance == 4) ? LATENCY_NOMINAL + 1 : LATENCY_NOMINAL;
        if (probes[first].results != 1 || probes[second].results != 1)
          fail("buckets: bank distance pair without its two results");
        else if (probes[second].accept_cycle - probes[first].accept_cycle != distance)
          fail($sformatf("buckets: bank distance pair accepted %0d cycles apart, %0d intended",
                         probes[second].accept_cycle - probes[first].accept_cycle, distance));
        else if (probes[first].latency != LATENCY_NOMINAL || probes[second].latency != expect_latency)
          fail($sformatf("buckets: ACKs of buckets %0d and %0d (bank %0d) accepted %0d cycles apart took %0d and %0d cycles, expected %0d and %0d",
                         key_bucket(first), key_bucket(second), bank, distance, probes[first].latency,
                         probes[second].latency, LATENCY_NOMINAL, expect_latency));
        if (round == 0)
          latencies = {latencies, $sformatf(" %0d", probes[second].latency)};
        probes.delete(first);
        probes.delete(second);
      end
    end
    note($sformatf("bank distance: latency of the second ACK at d = 1 to 8:%s", latencies));
  endtask

  // ---------------------------------------------------------------------------------------
  // races: blocked expiry port, reap checks and pop checks against events of one context

  task automatic test_races();
    logic [59:0] traffic_keys[$];
    logic [59:0] range_keys[256] = '{default: 0};
    logic [59:0] timer_keys[$];
    logic [59:0] key = '0;
    logic [8:0] first_bucket = '0;
    longint window_start = '0;
    longint blocked_events = '0;
    longint expiries_before = '0;
    longint last_reap_cycle = '0;
    int last_reap_ctx = '0;
    int target = '0;
    int low_ctx = '0;
    real rate = 0.0;

    start_up();
    configure(64, 2, 64, 0, 7, 1);
    tick_gap = 1;
    tick_enable = 1'b1;
    model.late_limit = 0;
    pop_window = 1_000_000;

    // expiry port held low: events go on at line rate
    note("races: expiry port held low");
    create_contexts(1100);
    expect_pool(1, "races");
    traffic_keys = pool;
    pool.delete();
    if (expiries_total != 0)
      fail($sformatf("races: %0d expiries taken before the expiry port was held", expiries_total));
    // the hold stays below 128 slots, so the slot bits of each expiry word stay unambiguous
    exp_hold = 1'b1;
    max_expiry_age = 120;
    for (int i = 0; i < 64; i++) begin
      key = fresh_key("races: expiry port held low");
      timer_keys.push_back(key);
      send(make_event(key, OP_SEND, 32'h0, 1'b1));
    end
    while (stimulus.size() + accepted.size() > 0 && !traffic_stuck())
      @(negedge clk);
    wait_slots(4);
    log_accepts = 1'b1;
    accept_cycle_log.delete();
    for (int i = 0; i < 3000; i++) begin
      key = traffic_keys[stim_range(traffic_keys.size() - 1)];
      send(make_event(key, (stim_range(1) == 0) ? OP_LOOKUP : OP_SEND, stim_word()));
      while (stimulus.size() > 32 && !traffic_stuck())
        @(negedge clk);
    end
    // results are matched once the held expiries are in
    while (stimulus.size() + accepted.size() > 0 && !traffic_stuck())
      @(negedge clk);
    log_accepts = 1'b0;
    rate = rate_mps(2999, accept_cycle_log[2999] - accept_cycle_log[0]);
    $display("FIGURE blocked_expiry_event_rate_mps %0d", int'(rate));
    if (rate < LINE_RATE_MPS)
      fail($sformatf("races: %0.1f M events/s while the expiry port is held low", rate));
    if (expiries_total != 0)
      fail("races: expiry taken while exp_ready was low");
    exp_hold = 1'b0;
    settle_timers(4, 4);
    max_expiry_age = 3;
    foreach (timer_keys[i])
      if (record_of(timer_keys[i], "races: expiry port held low").rto_armed)
        fail("races: a timer held back by the expiry port never expired");

    // reap checks chased by events of the same contexts
    note("races: reap checks against events");
    quiesce();
    stop_ticks();
    pool.delete();
    do first_bucket = 9'(stim_range(447)); while (0);
    for (int i = 0; i < 256; i++) begin
      do key = key_for_bucket(first_bucket + 9'(i / 4)); while (0);
      range_keys[i] = key;
    end
    // the bucket may hold other contexts already; take the ways these keys get
    for (int i = 0; i < 256; i++)
      send(make_event(range_keys[i], OP_SEND, 32'h0));
    drain();
    set_config(ADDR_IDLE_TIMEOUT, 3);
    set_config(ADDR_CTRL, 3);
    tick_enable = 1'b1;
    pop_window = 64;
    last_reap_cycle = 0;
    last_reap_ctx = -1;
    expiries_before = expiry_kind_total[KIND_REAP];
    window_start = cycle;
    while (cycle - window_start < 6000) begin
      if (expiry_kind_total[KIND_REAP] != expiries_before && last_expiry_word[1:0] == 2'd2) begin
        expiries_before = expiry_kind_total[KIND_REAP];
        last_reap_ctx = int'(last_expiry_word[16:6]);
        last_reap_cycle = cycle;
      end
      if (last_reap_ctx >= 0) begin
        // the sweep moves one context per free cycle, about one every two cycles here
        target = last_reap_ctx + int'(cycle - last_reap_cycle) / 2 + stim_range(16) - 4;
        low_ctx = int'(first_bucket) * 4;
        if (target >= low_ctx && target < low_ctx + 256) begin
          for (int i = (target - low_ctx) / 4 * 4; i < (target - low_ctx) / 4 * 4 + 4 && i < 256; i++)
            if (context_of(range_keys[i]) == target) begin
              case (stim_range(3))
                0: send(make_event(range_keys[i], OP_SEND, 32'h0));
                1: send(advance_ack(range_keys[i]));
                2: send(make_event(range_keys[i], OP_CLOSE));
                default: send(make_event(range_keys[i], OP_SEND, 32'h0, 1'b1));
              endcase
              break;
            end
        end
      end
      wait_cycles(2);
      if ((stim_range(199)) == 0)
        for (int i = 0; i < 256; i++)
          if (context_of(range_keys[i]) < 0 && stim_range(3) == 0)
            send(make_event(range_keys[i], OP_SEND, 32'h0), 1);
    end
    drain();
    if (last_reap_ctx < 0)
      fail("races: no reap in 6000 cycles of the reap race");
    set_config(ADDR_IDLE_TIMEOUT, 0);

    // pop checks met by events of the same contexts across the slot boundary
    note("races: pop checks against events");
    set_config(ADDR_RTO_PERIOD, 4);
    for (int round = 0; round < 4; round++) begin
      wait_slots(1);
      timer_keys.delete();
      for (int i = 0; i < 48; i++) begin
        key = fresh_key("races: pop checks");
        timer_keys.push_back(key);
        send(make_event(key, OP_SEND, 32'h0, 1'b1));
      end
      drain();
      expect_contexts(timer_keys, "races: pop checks");
      wait_slots(3);
      wait_cycles(64 - 24 - 10 * round);
      for (int i = 0; i < 96; i++) begin
        key = timer_keys[stim_range(47)];
        case (stim_range(4))
          0: send(make_event(key, OP_SEND, 32'h0, 1'b1));
          1: send(advance_ack(key, 1'b0, 1'b1));
          2: send(advance_ack(key, 1'b1, 1'b1));
          3: send(make_event(key, OP_CLOSE));
          default: send(make_event(key, OP_LOOKUP));
        endcase
      end
      drain();
    end
    settle_timers(70, 4);

    quiesce();
    check_counters(-1);
  endtask

  // ---------------------------------------------------------------------------------------
  // reaper: idle contexts go, active and armed ones stay, and both ways of stopping it

  task automatic test_reaper();
    logic [59:0] keys[$];
    longint reaps_before = '0;
    start_up();
    // 256-cycle slots, so a sweep of all contexts takes about eight slots when idle
    configure(16, 20, 8, 6, 7, 3);
    tick_gap = 16;
    tick_enable = 1'b1;
    model.late_limit = 1;
    pop_window = 300;

    create_contexts(300);
    expect_pool(170, "reaper");
    keys = pool;
    for (int round = 0; round < 6; round++) begin
      wait_slots(2);
      for (int i = 0; i < 100; i++)
        send(advance_ack(keys[i]));
      for (int i = 100; i < 150; i++)
        send(make_event(keys[i], OP_LOOKUP));
      for (int i = 150; i < 170; i++)
        send(make_event(keys[i], OP_SEND, 32'h0, round < 3));
      drain();
    end
    settle_timers(48, 40, 1'b1);
    if (model.live_contexts() != 0)
      fail($sformatf("reaper: %0d contexts left", model.live_contexts()));

    note("reaper: reap_enable clear");
    set_config(ADDR_CTRL, 1);
    pool.delete();
    create_contexts(50);
    expect_pool(1, "reaper: reap_enable clear");
    reaps_before = expiry_kind_total[KIND_REAP];
    wait_slots(20);
    drain();
    if (expiry_kind_total[KIND_REAP] != reaps_before)
      fail("reaper: reap with reap_enable clear");
    set_config(ADDR_CTRL, 3);
    settle_timers(48, 40, 1'b1);

    note("reaper: IDLE_TIMEOUT zero");
    set_config(ADDR_IDLE_TIMEOUT, 0);
    pool.delete();
    create_contexts(50);
    expect_pool(1, "reaper: IDLE_TIMEOUT zero");
    reaps_before = expiry_kind_total[KIND_REAP];
    wait_slots(20);
    drain();
    if (expiry_kind_total[KIND_REAP] != reaps_before)
      fail("reaper: reap with IDLE_TIMEOUT zero");
    set_config(ADDR_IDLE_TIMEOUT, 4);
    settle_timers(48, 40, 1'b1);

    // A sweep follows a slot step only. With the slot count stopped and the last sweep done,
    // contexts that a lower IDLE_TIMEOUT makes idle must wait for the next step.
    note("reaper: no sweep without a slot step");
    set_config(ADDR_IDLE_TIMEOUT, 1000);
    pool.delete();
    create_contexts(50);
    expect_pool(1, "reaper: no sweep without a slot step");
    wait_slots(3);
    stop_ticks();
    wait_cycles(8000);
    drain();
    reaps_before = expiry_kind_total[KIND_REAP];
    set_config(ADDR_IDLE_TIMEOUT, 2);
    wait_cycles(8000);
    drain();
    if (expiry_kind_total[KIND_REAP] != reaps_before)
      fail($sformatf("reaper: %0d reaps with the slot count stopped", expiry_kind_total[KIND_REAP] - reaps_before));
    tick_enable = 1'b1;
    settle_timers(16, 12, 1'b1);
    if (model.live_contexts() != 0)
      fail($sformatf("reaper: %0d contexts left after the slot step", model.live_contexts()));

    quiesce();
    check_counters(-1);
  endtask

  // ---------------------------------------------------------------------------------------
  // registers: map, reset values, masks, responses, and the effect of CTRL and TICK_DIV

  task automatic ahb_write_then_read(input logic [11:0] address, input logic [31:0] value);
    int waited = '0;
    @(negedge hclk);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1'b1;
    hsize = 3'd2;
    @(negedge hclk);
    hwdata = value;
    hwrite = 1'b0;
    if (hreadyout !== 1'b1 || hresp !== 1'b0)
      fail("write to a configuration register was not zero-wait OKAY");
    @(negedge hclk);
    ahb_idle();
    waited = 0;
    while (hreadyout !== 1'b1 && waited < 100) begin
      @(negedge hclk);
      waited++;
    end
    if (hresp !== 1'b0 || hrdata !== (value & register_mask(address)))
      fail($sformatf("read right behind a write of %0h at %0h gave %0h", value, address, hrdata));
    fabric_store(address, value);
  endtask

  task automatic test_registers();
    logic [11:0] writable[6] = '{default: 0};
    logic [31:0] value = '0;
    logic [59:0] key = '0;
    logic [59:0] keys[$];
    longint expiries_before = '0;
    real core_period_ns = 0.0;

    start_up();
    note("registers: reset values");
    expect_reg(ADDR_CTRL, 32'h3);
    expect_reg(ADDR_STATUS, 32'h1);
    expect_reg(ADDR_TICK_DIV, 32'd1);
    expect_reg(ADDR_RTO_PERIOD, 32'd16);
    expect_reg(ADDR_CW_PERIOD, 32'd64);
    expect_reg(ADDR_IDLE_TIMEOUT, 32'd1024);
    expect_reg(ADDR_MAX_RETRY, 32'd7);
    for (int i = 0; i < 11; i++)
      expect_reg(ADDR_COUNT + 12'(4 * i), 32'h0);

    note("registers: fields and masks");
    writable = '{ADDR_CTRL, ADDR_TICK_DIV, ADDR_RTO_PERIOD, ADDR_CW_PERIOD, ADDR_IDLE_TIMEOUT, ADDR_MAX_RETRY};
    foreach (writable[i]) begin
      write_reg(writable[i], 32'hFFFF_FFFF);
      expect_reg(writable[i], register_mask(writable[i]));
      write_reg(writable[i], 32'h5A5A_A5A5);
      expect_reg(writable[i], 32'h5A5A_A5A5 & register_mask(writable[i]));
      ahb_write_then_read(writable[i], 32'hA5A5_5A5A);
    end
    foreach (writable[i])
      expect_reg(writable[i], fabric_value(writable[i]));

    note("registers: ERROR responses");
    expect_error(1'b1, ADDR_STATUS, 3'd2);
    expect_error(1'b1, ADDR_COUNT, 3'd2);
    expect_error(1'b1, ADDR_COUNT + 12'd40, 3'd2);
    expect_error(1'b0, 12'h01C, 3'd2);
    expect_error(1'b1, 12'h01C, 3'd2);
    expect_error(1'b0, 12'h0FC, 3'd2);
    expect_error(1'b0, 12'h12C, 3'd2);
    expect_error(1'b0, 12'h800, 3'd2);
    expect_error(1'b1, 12'hFFC, 3'd2);
    expect_error(1'b0, 12'h002, 3'd2);
    expect_error(1'b1, ADDR_TICK_DIV + 12'd2, 3'd2);
    expect_error(1'b1, ADDR_TICK_DIV, 3'd0);
    expect_error(1'b1, ADDR_RTO_PERIOD, 3'd1);
    expect_error(1'b0, ADDR_CTRL, 3'd0);
    expect_error(1'b0, ADDR_COUNT, 3'd1);
    expect_error(1'b1, ADDR_CTRL, 3'd3);
    foreach (writable[i])
      expect_reg(writable[i], fabric_value(writable[i]));

    note("registers: IDLE and BUSY transfers");
    for (int kind = 0; kind < 2; kind++) begin
      @(negedge hclk);
      hsel = 1'b1;
      haddr = ADDR_TICK_DIV;
      htrans = 2'(kind);
      hwrite = 1'b1;
      hsize = 3'd2;
      @(negedge hclk);
      ahb_idle();
      hwdata = 32'h1234;
      if (hreadyout !== 1'b1 || hresp !== 1'b0)
        fail("IDLE or BUSY transfer did not get a zero-wait OKAY");
      @(negedge hclk);
    end
    expect_reg(ADDR_TICK_DIV, fabric_value(ADDR_TICK_DIV));

    note("registers: configuration in use");
    configure(8, 6, 10, 0, 3, 1);
    tick_gap = 8;
    tick_enable = 1'b1;
    model.late_limit = 1;
    create_contexts(16, 1'b1);
    expect_pool(8, "registers: configuration in use");
    keys = pool;
    for (int i = 0; i < 4; i++)
      send(make_event(keys[i], OP_CLOSE));
    for (int i = 4; i < 8; i++) begin
      send(make_event(keys[i], OP_ACK, base_of(keys[i]) - 32'd1));
      send(make_event(keys[i], OP_ACK, base_of(keys[i]) + 32'd40));
      send(make_event(keys[i], OP_ACK, base_of(keys[i]) + 32'd2));
      send(make_event(keys[i], OP_ACK, base_of(keys[i]) + 32'd2));
    end
    key = key_for_bucket(9'd77);
    for (int i = 0; i < 6; i++)
      send(make_event(key_for_bucket(9'd77), OP_SEND, 32'h0));
    send(make_event(random_key(), OP_LOOKUP));
    drain();
    settle_timers(14, 1);

    // TICK_DIV zero and wheel_enable clear both stop the slot count
    for (int mode = 0; mode < 2; mode++) begin
      note($sformatf("registers: slot count stopped by %s", (mode == 0) ? "TICK_DIV" : "CTRL"));
      key = fresh_key("registers: slot count stopped");
      send(make_event(key, OP_SEND, 32'h0, 1'b1));
      drain();
      if (!record_of(key, "registers: slot count stopped").rto_armed)
        fail("registers: slot count stopped: the SEND armed no timer");
      stop_ticks();
      if (mode == 0)
        set_config(ADDR_TICK_DIV, 0);
      else
        set_config(ADDR_CTRL, 0);
      tick_enable = 1'b1;
      expiries_before = expiries_total;
      wait_cycles(64 * 20);
      drain();
      if (expiries_total != expiries_before)
        fail("registers: a timer expired with the slot count stopped");
      stop_ticks();
      if (mode == 0)
        set_config(ADDR_TICK_DIV, 8);
      else
        set_config(ADDR_CTRL, 1);
      tick_enable = 1'b1;
      settle_timers(8, 1);
      if (record_of(key, "registers: slot count stopped").rto_armed)
        fail("registers: timer did not expire after the slot count restarted");
    end

    quiesce();
    check_counters(-1);

    // The read crossing must not depend on the clock ratio. With the core clock at 100 MHz the
    // fabric takes the value within three of its cycles of the acknowledge, so an acknowledge
    // sent ahead of its value would show as the previous read's value.
    note("registers: counter reads with a slow core clock");
    core_period_ns = period_ns;
    period_ns = 10.0;
    wait_cycles(4);
    check_counters(-1);
    period_ns = core_period_ns;
    wait_cycles(4);
  endtask

  // ---------------------------------------------------------------------------------------
  // core reset alone

  task automatic random_traffic(input int count, input bit timers);
    logic [59:0] key = '0;
    for (int i = 0; i < count; i++) begin
      if (pool.size() == 0 || stim_range(19) == 0) begin
        key = random_key();
        pool.push_back(key);
        send(make_event(key, OP_SEND, stim_word(), timers && stim_range(1)), stim_range(1));
      end else begin
        key = pool[stim_range(pool.size() - 1)];
        if (timers)
          send(traffic_event(key, 30, 30, 3), stim_range(1));
        else
          send(make_event(key, stim_range(2), base_of(key) + 32'(stim_range(3))), stim_range(1));
      end
    end
  endtask

  task automatic test_core_reset();
    logic [31:0] value = '0;
    int response = '0;
    logic [59:0] key = '0;
    longint creates = '0;
    int waited = '0;
    logic [59:0] handover_key = '0;
    int handovers = '0;
    longint expiries_before = '0;

    start_up();
    configure(8, 10, 14, 0, 5, 1);
    tick_gap = 8;
    tick_enable = 1'b1;
    // a backlog of checks under traffic may make expiries late; the probes check lateness
    model.late_limit = 0;
    res_stall_percent = 10;
    exp_stall_percent = 10;
    create_contexts(200, 1'b1);

    // reset in mid-traffic, with a counter read waiting and a configuration write
    note("core reset: in mid-traffic");
    random_traffic(3000, 1'b1);
    wait_cycles(600);
    fork
      core_reset_pulse(30);
      begin
        wait_cycles(3);
        ahb_transfer(1'b0, ADDR_COUNT, 32'h0, 3'd2, value, response);
        if (response != RESPONSE_ERROR)
          fail($sformatf("counter read during the core reset got response %0d", response));
        read_reg(ADDR_STATUS, value);
        if (value[0] !== 1'b0)
          fail("STATUS.core_ready set during the core reset");
        write_reg(ADDR_TICK_DIV, 4);
      end
    join
    pool.delete();
    wait_core_up();
    drain();
    sync_config();
    probe_timers();
    random_traffic(500, 1'b1);
    drain();

    // reset while a configuration write crosses
    note("core reset: during a configuration handshake");
    stop_ticks();
    drain();
    write_reg(ADDR_RTO_PERIOD, 9);
    wait_cycles(2);
    core_reset_pulse(12);
    pool.delete();
    wait_core_up();
    sync_config();
    tick_enable = 1'b1;
    probe_timers();

    // reset while a counter read waits for the core; an acknowledge that came back before the
    // reset still ends the read with the old value
    note("core reset: during a counter read");
    for (int delay = 1; delay <= 7; delay += 3) begin
      random_traffic(200, 1'b0);
      drain();
      stop_ticks();
      creates = model.count[COUNT_CREATES];
      fork
        begin
          ahb_transfer(1'b0, ADDR_COUNT + 12'd4, 32'h0, 3'd2, value, response);
          if (response == RESPONSE_OKAY && value !== 32'(creates))
            fail($sformatf("counter read cut by the core reset gave %0d, expected %0d", value, creates));
          else if (response != RESPONSE_OKAY && response != RESPONSE_ERROR)
            fail($sformatf("counter read cut by the core reset got response %0d", response));
          note($sformatf("counter read cut by the core reset after %0d hclk cycles: response %0d", delay,
                         response));
        end
        begin
          repeat (delay) @(negedge hclk);
          core_reset_pulse(12);
        end
      join
      pool.delete();
      wait_core_up();
      sync_config();
      tick_enable = 1'b1;
    end
    random_traffic(300, 1'b0);
    drain();
    check_counters(0);

    // every port in the first cycle after the release
    note("core reset: first cycle after the release");
    stop_ticks();
    key = random_key();
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(10);
    send(make_event(key, OP_SEND, 32'h77, 1'b1));
    wait_cycles(2);
    fork
      begin
        @(negedge clk);
        rst_n = 1'b1;
        tick_force = 1'b1;
      end
      begin
        @(posedge rst_n);
        @(negedge hclk);
        ahb_transfer(1'b0, ADDR_COUNT, 32'h0, 3'd2, value, response, 1'b1);
        if (response == RESPONSE_OKAY && value !== 32'h0)
          fail($sformatf("counter read right after the core reset gave %0h", value));
        if (response != RESPONSE_OKAY && response != RESPONSE_ERROR)
          fail("counter read right after the core reset did not end");
      end
    join
    pool.delete();
    wait_core_up();
    tick_enable = 1'b1;
    drain();
    if (context_of(key) < 0)
      fail("core reset: event offered from the release on was lost");
    sync_config();
    probe_timers();
    quiesce();
    check_counters(-1);

    // With a result and an expiry held and the event port ready, the three handshakes must drop
    // as the pin falls, ahead of the clock edge that resets the core. The pin falls between a
    // falling and a rising edge, after an event was offered and both ready inputs were raised, so
    // each handshake would complete at that rising edge but for the reset. None may complete. The
    // event is offered again after the reset and gets one result, and the held words are lost.
    note("core reset: handshakes drop with the pin");
    for (int round = 0; round < 3; round++) begin
      tick_enable = 1'b1;
      exp_hold = 1'b1;
      key = fresh_key("core reset: handshakes drop with the pin");
      send(make_event(key, OP_SEND, 32'h99, 1'b1));
      waited = 0;
      while (exp_valid !== 1'b1 && waited < 20000) begin
        @(negedge clk);
        waited++;
      end
      res_hold = 1'b1;
      for (int i = 0; i < 3; i++)
        send(make_event(key, OP_LOOKUP));
      wait_cycles(20);
      if (ev_ready !== 1'b1 || res_valid !== 1'b1 || exp_valid !== 1'b1)
        fail($sformatf("core reset: ev_ready %b res_valid %b exp_valid %b before the pin falls, all expected high",
                       ev_ready, res_valid, exp_valid));

      // Offered at the next falling edge, the pin falls 3/16, 5/16 or 7/16 of a cycle after it. No
      // delay of the bench may end on a clock edge, because Verilator then misses that edge.
      #(period_ns / 8.0);
      handover_key = random_key();
      probes[handover_key] = '{default: 0};
      send(make_event(handover_key, OP_SEND, 32'h77, 1'b0, 1'b0, 3'd5));
      handovers = handover_events;
      expiries_before = expiries_total;
      @(negedge clk);
      #(period_ns / 16.0);
      res_ready = 1'b1;
      exp_ready = 1'b1;
      #(period_ns * (2 * round + 2) / 16.0);
      rst_n = 1'b0;
      #(period_ns / 4.0);
      if (ev_ready !== 1'b0 || res_valid !== 1'b0 || exp_valid !== 1'b0)
        fail($sformatf("core reset: ev_ready %b res_valid %b exp_valid %b a quarter cycle after the pin fell",
                       ev_ready, res_valid, exp_valid));
      @(negedge clk);
      if (handover_events != handovers + 1 || stimulus.size() == 0 || stimulus[0].ev.key != handover_key)
        fail("core reset: the event offered as the pin fell was taken");

      repeat (12) @(negedge clk);
      rst_n = 1'b1;
      res_hold = 1'b0;
      exp_hold = 1'b0;
      pool.delete();
      wait_core_up();
      drain();
      if (probes[handover_key].results != 1 || context_of(handover_key) < 0 || model.count[COUNT_EVENTS] != 1)
        fail($sformatf("core reset: the event offered as the pin fell got %0d results, %0d events counted",
                       probes[handover_key].results, model.count[COUNT_EVENTS]));
      if (expiries_total != expiries_before)
        fail("core reset: an expiry held as the pin fell was delivered");
      probes.delete(handover_key);
      sync_config();
      check_counters(0);
      tick_enable = 1'b1;
      random_traffic(200, 1'b0);
      drain();
    end

    // test mode takes the reset straight from the pin, past the synchronizer
    note("core reset: in test mode");
    random_traffic(300, 1'b0);
    wait_cycles(40);
    @(negedge clk);
    test_mode = 1'b1;
    wait_cycles(2);
    core_reset_pulse(6);
    wait_cycles(4);
    test_mode = 1'b0;
    pool.delete();
    wait_core_up();
    sync_config();
    tick_enable = 1'b1;
    random_traffic(300, 1'b0);
    drain();
    quiesce();
    check_counters(0);
  endtask

  // ---------------------------------------------------------------------------------------
  // fabric reset alone

  task automatic fabric_reset_pulse(input int low_cycles);
    @(negedge hclk);
    hresetn = 1'b0;
    ahb_idle();
    repeat (low_cycles) @(negedge hclk);
    hresetn = 1'b1;
    fabric_defaults();
  endtask

  task automatic test_fabric_reset();
    logic [31:0] value = '0;
    int response = '0;
    logic [59:0] keys[$];
    logic [59:0] key = '0;

    start_up();
    configure(8, 10, 14, 0, 5, 1);
    tick_gap = 8;
    tick_enable = 1'b1;
    model.late_limit = 1;
    create_contexts(200);
    keys = pool;

    // reset in mid-traffic: the core goes on, the registers return to their defaults
    note("fabric reset: in mid-traffic");
    stop_ticks();
    random_traffic(2500, 1'b0);
    wait_cycles(500);
    fork
      begin
        ahb_transfer(1'b1, ADDR_TICK_DIV, 32'd3, 3'd2, value, response);
      end
      begin
        repeat (2) @(negedge hclk);
        @(negedge hclk);
        hresetn = 1'b0;
      end
    join
    // a write during the reset is not taken
    ahb_transfer(1'b1, ADDR_CW_PERIOD, 32'd99, 3'd2, value, response);
    repeat (3) @(negedge hclk);
    // release with a write in the same cycle
    hresetn = 1'b1;
    fabric_defaults();
    ahb_transfer(1'b1, ADDR_RTO_PERIOD, 32'd11, 3'd2, value, response, 1'b1);
    if (response != RESPONSE_OKAY)
      fail("write in the first cycle after the fabric reset was refused");
    else
      fabric_store(ADDR_RTO_PERIOD, 32'd11);
    expect_reg(ADDR_RTO_PERIOD, 32'd11);
    expect_reg(ADDR_TICK_DIV, 32'd1);
    expect_reg(ADDR_CW_PERIOD, 32'd64);
    expect_reg(ADDR_CTRL, 32'd3);
    drain();
    sync_config();
    if (core_tick_div != 1)
      fail("fabric reset: TICK_DIV copy not back at its default");
    // TICK_DIV is back at 1, so the pulse spacing alone sets the slot length
    tick_gap = 64;
    tick_enable = 1'b1;
    probe_timers();
    quiesce();
    check_counters(0);

    // reset while a configuration write crosses; the core ends with the defaults
    note("fabric reset: during a configuration handshake");
    configure(8, 10, 14, 0, 5, 1);
    tick_gap = 8;
    tick_enable = 1'b1;
    stop_ticks();
    write_reg(ADDR_RTO_PERIOD, 9);
    fabric_reset_pulse(3);
    ahb_transfer(1'b1, ADDR_CW_PERIOD, 32'd13, 3'd2, value, response, 1'b1);
    if (response != RESPONSE_OKAY)
      fail("write in the first cycle after the fabric reset was refused");
    else
      fabric_store(ADDR_CW_PERIOD, 32'd13);
    expect_reg(ADDR_CW_PERIOD, 32'd13);
    expect_reg(ADDR_RTO_PERIOD, 32'd16);
    sync_config();
    tick_gap = 64;
    tick_enable = 1'b1;
    probe_timers();

    // reset while a counter read waits for the core; the first read after it is right
    note("fabric reset: during a counter read");
    quiesce();
    fork
      begin
        ahb_transfer(1'b0, ADDR_COUNT, 32'h0, 3'd2, value, response);
        if (response == RESPONSE_HUNG)
          fail("counter read cut by the fabric reset hung");
      end
      begin
        repeat (3) @(negedge hclk);
        hresetn = 1'b0;
      end
    join
    repeat (3) @(negedge hclk);
    hresetn = 1'b1;
    fabric_defaults();
    ahb_transfer(1'b0, ADDR_COUNT, 32'h0, 3'd2, value, response, 1'b1);
    if (response != RESPONSE_OKAY || value !== 32'(model.count[COUNT_EVENTS]))
      fail($sformatf("first counter read after the fabric reset: response %0d value %0d, expected %0d",
                     response, value, model.count[COUNT_EVENTS]));
    sync_config();
    check_counters(-1);
    random_traffic(300, 1'b0);
    drain();
    quiesce();
    check_counters(-1);
  endtask

  // ---------------------------------------------------------------------------------------
  // random: few keys in few buckets, every opcode, timers, reaps and back-pressure

  task automatic test_random();
    logic [8:0] buckets[6] = '{default: 0};
    logic [59:0] keys[$];
    logic [59:0] key = '0;
    start_up();
    configure(stim_range(4, 12), stim_range(2, 10), stim_range(3, 12), stim_range(16, 40),
              stim_range(2, 7), 3);
    tick_gap = 1;
    tick_enable = 1'b1;
    model.late_limit = 0;
    max_expiry_age = 400;
    res_stall_percent = 25;
    exp_stall_percent = 25;
    pop_window = 1_000_000;
    foreach (buckets[i])
      buckets[i] = 9'(stim_word());
    for (int i = 0; i < 42; i++)
      keys.push_back(key_for_bucket(buckets[i % 6]));
    for (int block = 0; block < 4; block++) begin
      for (int i = 0; i < 1500; i++) begin
        key = keys[stim_range(keys.size() - 1)];
        if (stim_range(3) == 0)
          send(make_event(key, OP_SEND, stim_word(), stim_range(1), stim_range(1), 3'(stim_word())),
               stim_range(2));
        else
          send(traffic_event(key, 30, 30, 4), (stim_range(3) == 0) ? stim_range(3) : 0);
        while (stimulus.size() > 32 && !traffic_stuck())
          @(negedge clk);
      end
      drain();
      res_stall_percent = (block % 2 == 0) ? 0 : 25;
      wait_cycles(stim_range(200));
    end
    res_stall_percent = 0;
    exp_stall_percent = 0;
    quiesce();
    check_counters(-1);
  endtask

  // ---------------------------------------------------------------------------------------
  // scan_clocks: traffic with scan_en high and test_mode low

  // scan_en reaches only the test enables of the clock gates, so every gated register is clocked
  // in every cycle. Registers with an enable of their own must then behave as before. The output
  // queues hold a waiting word only through their gates, so both output ports stay ready here,
  // and the skid buffer fills from issue waits instead: runs of events on a few contexts, with
  // ev_data changing behind a full buffer. Not for a netlist, where scan_en shifts the chains.
  task automatic test_scan_clocks();
    logic [59:0] key = '0;
    int hot = 0;
    int scan_level = 1;
    // +scan_level=0 runs the same traffic with scan_en low, as a control
    void'($value$plusargs("scan_level=%d", scan_level));
    start_up();
    // timers far out, so that no check or expiry comes into the traffic
    configure(64, 1000, 1000, 0, 7, 1);
    tick_gap = 4;
    tick_enable = 1'b1;
    model.late_limit = 0;
    pop_window = 300;
    res_stall_percent = 0;
    exp_stall_percent = 0;

    note("scan clocks: traffic with scan_en high");
    @(negedge clk);
    scan_en = scan_level != 0;
    mismatch_label = "scan_clocks: a result or expiry differs from the model with scan_en high";
    create_contexts(300, 1'b1);
    expect_pool(8, "scan clocks");
    for (int block = 0; block < 4; block++) begin
      hot = (block % 2 == 0) ? 4 : 32;
      for (int i = 0; i < 1500; i++) begin
        key = pool[stim_range(hot - 1)];
        send(traffic_event(key, 30, 20, 0), (stim_range(15) == 0) ? stim_range(3) : 0);
        while (stimulus.size() > 32 && !traffic_stuck())
          @(negedge clk);
      end
      drain();
    end
    quiesce();
    @(negedge clk);
    scan_en = 1'b0;
    mismatch_label = "";
    check_counters(-1);
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "create_burst": test_create_burst();
      "expiry_burst": test_expiry_burst();
      "timers": test_timers();
      "buckets": test_buckets();
      "races": test_races();
      "reaper": test_reaper();
      "registers": test_registers();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "random": test_random();
      "scan_clocks": test_scan_clocks();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // ---------------------------------------------------------------------------------------
  // start

  initial begin
    longint watchdog_ns = '0;
    errors = 0;
    cycle = 0;
    hcycle = 0;
    model = new();
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    trace_bucket = -1;
    void'($value$plusargs("trace_bucket=%d", trace_bucket));
    seed_streams(seed);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

    rst_n = 1'b0;
    hresetn = 1'b0;
    ev_valid = 1'b0;
    ev_data = '0;
    res_ready = 1'b0;
    exp_ready = 1'b0;
    tick = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    ahb_idle();
    hwdata = '0;
    fabric_defaults();
    core_takes_config();

    tick_enable = 1'b0;
    tick_gap = 1;
    bench_now = '0;
    now_slack = 0;
    max_expiry_age = 3;
    pop_window = 64;
    res_stall_percent = 0;
    exp_stall_percent = 0;
    match_wait = 400;
    settle_wait = 40;
    core_in_reset = 1'b0;
    core_up = 1'b0;
    core_reset_edges = 0;
    core_reset_acted = 1'b0;
    fabric_in_reset = 1'b0;
    last_res_stall = -1000;
    last_exp_stall = -1000;
    last_reaper_on = -1000;
    foreach (check_until[b]) begin
      check_until[b] = -1000;
      bucket_expiry_cycle[b] = -1000;
    end
    previous_held = 1'b0;
    previous_first_cycle = 0;
    last_step_cycle = -1000;
    worst_rate = 1.0e9;

    watchdog_ns = 400_000;
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    fork
      begin
        #(watchdog_ns * 1.0);
        fail($sformatf("watchdog after %0d ns", watchdog_ns));
        finish_run();
      end
    join_none

    note($sformatf("test %s seed %0d period %0.3f ns", test_name, seed, period_ns));
    run_test();
    finish_run();
  end

endmodule
