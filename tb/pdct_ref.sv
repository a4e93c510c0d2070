// Reference model of the PDCT context table, timers and counters
package pdct_ref_pkg;

  localparam int STATUS_HIT = 0;
  localparam int STATUS_CREATED = 1;
  localparam int STATUS_DUPLICATE = 2;
  localparam int STATUS_OUT_OF_WINDOW = 3;
  localparam int STATUS_NO_SPACE = 4;
  localparam int STATUS_MISS = 5;

  localparam int OP_LOOKUP = 0;
  localparam int OP_SEND = 1;
  localparam int OP_ACK = 2;
  localparam int OP_CLOSE = 3;

  localparam int KIND_RETRANSMIT = 0;
  localparam int KIND_CLOSE_WAIT = 1;
  localparam int KIND_REAP = 2;

  localparam int COUNT_EVENTS = 0;
  localparam int COUNT_CREATES = 1;
  localparam int COUNT_HITS = 2;
  localparam int COUNT_DUPLICATES = 3;
  localparam int COUNT_OUT_OF_WINDOW = 4;
  localparam int COUNT_NO_SPACE = 5;
  localparam int COUNT_RETRANSMIT = 6;
  localparam int COUNT_CLOSE_WAIT = 7;
  localparam int COUNT_REAPS = 8;
  localparam int COUNT_STALE = 9;
  localparam int COUNT_STALLS = 10;

  typedef struct {
    logic [59:0] key;
    logic [31:0] psn;
    logic [3:0] opcode;
    logic arm;
    logic cancel;
    logic [2:0] mode;
  } event_t;

  typedef struct {
    logic valid;
    logic [59:0] key;
    logic [2:0] state;
  } tag_t;

  // Times the bench cannot pin to one slot are kept as [low, high] intervals
  typedef struct {
    logic [31:0] base_psn;
    logic [31:0] ack_map;
    logic [15:0] rto_low;
    logic [15:0] rto_high;
    logic [15:0] cw_low;
    logic [15:0] cw_high;
    logic [15:0] active_low;
    logic [15:0] active_high;
    logic [7:0] generation;
    logic [3:0] retry;
    logic rto_armed;
    logic cw_armed;
    logic rto_linked;
    logic cw_linked;
  } record_t;

  typedef struct {
    tag_t tag[4];
    record_t record[4];
  } bucket_copy_t;

  function automatic logic [31:0] key_crc(input logic [59:0] key);
    logic [31:0] c;
    logic feedback;
    c = 32'h0;
    for (int i = 59; i >= 0; i--) begin
      feedback = c[31] ^ key[i];
      c = {c[30:0], 1'b0} ^ (feedback ? 32'h04C11DB7 : 32'h0);
    end
    return c;
  endfunction

  function automatic logic [8:0] key_bucket(input logic [59:0] key);
    logic [31:0] c;
    c = key_crc(key);
    return c[8:0];
  endfunction

  function automatic logic [10:0] key_digest(input logic [59:0] key);
    logic [31:0] c;
    c = key_crc(key);
    return c[19:9];
  endfunction

  function automatic logic [127:0] event_word(input event_t ev);
    logic [127:0] word;
    word = '0;
    word[59:0] = ev.key;
    word[91:60] = ev.psn;
    word[95:92] = ev.opcode;
    word[96] = ev.arm;
    word[97] = ev.cancel;
    word[100:98] = ev.mode;
    return word;
  endfunction

  // Signed distance a - b of two slot counts
  function automatic int slot_distance(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] difference;
    difference = a - b;
    return int'($signed(difference));
  endfunction

  function automatic string status_name(input int status);
    case (status)
      STATUS_HIT: return "HIT";
      STATUS_CREATED: return "CREATED";
      STATUS_DUPLICATE: return "DUPLICATE";
      STATUS_OUT_OF_WINDOW: return "OUT_OF_WINDOW";
      STATUS_NO_SPACE: return "NO_SPACE";
      STATUS_MISS: return "MISS";
      default: return $sformatf("status%0d", status);
    endcase
  endfunction

  function automatic string result_text(input logic [95:0] word);
    return $sformatf("%s ctx=%0d gen=%0d state=%0d retry=%0d rto=%0b cw=%0b base=%0h map=%0h",
                     status_name(int'(word[3:0])), word[14:4], word[22:15], word[25:23], word[29:26],
                     word[30], word[31], word[63:32], word[95:64]);
  endfunction

  function automatic string expiry_text(input logic [63:0] word);
    string kind;
    case (word[1:0])
      2'd0: kind = "RETRANSMIT";
      2'd1: kind = "CLOSE_WAIT";
      2'd2: kind = "REAP";
      default: kind = "kind3";
    endcase
    return $sformatf("%s ctx=%0d gen=%0d retry=%0d base=%0h now=%0d",
                     kind, word[16:6], word[24:17], word[5:2], word[56:25], word[63:57]);
  endfunction

  class pdct_ref;

    tag_t tag[2048];
    record_t record[2048];

    // core copy of the configuration
    logic [15:0] rto_period;
    logic [15:0] cw_period;
    logic [15:0] idle_timeout;
    logic [3:0] max_retry;
    logic reap_enable;

    // a check of an expiry later than this many slots after its deadline fails (0: unchecked)
    int late_limit;

    longint unsigned count[11];

    function new();
      config_defaults();
      late_limit = 0;
      core_reset();
    endfunction

    function void config_defaults();
      rto_period = 16'd16;
      cw_period = 16'd64;
      idle_timeout = 16'd1024;
      max_retry = 4'd7;
      reap_enable = 1'b1;
    endfunction

    // init sweep: tags invalid, records zero
    function void core_reset();
      for (int i = 0; i < 2048; i++) begin
        tag[i] = '{valid: 1'b0, key: '0, state: '0};
        record[i] = '{default: '0};
      end
      foreach (count[i]) count[i] = 0;
    endfunction

    function bucket_copy_t save_bucket(input logic [8:0] bucket);
      bucket_copy_t copy;
      for (int way = 0; way < 4; way++) begin
        copy.tag[way] = tag[{bucket, 2'(way)}];
        copy.record[way] = record[{bucket, 2'(way)}];
      end
      return copy;
    endfunction

    function void restore_bucket(input logic [8:0] bucket, input bucket_copy_t copy);
      for (int way = 0; way < 4; way++) begin
        tag[{bucket, 2'(way)}] = copy.tag[way];
        record[{bucket, 2'(way)}] = copy.record[way];
      end
    endfunction

    function bit same_bucket(input bucket_copy_t a, input bucket_copy_t b);
      for (int way = 0; way < 4; way++) begin
        if (a.tag[way].valid != b.tag[way].valid || a.tag[way].key != b.tag[way].key ||
            a.tag[way].state != b.tag[way].state)
          return 1'b0;
        if (a.record[way].base_psn != b.record[way].base_psn || a.record[way].ack_map != b.record[way].ack_map ||
            a.record[way].rto_low != b.record[way].rto_low || a.record[way].rto_high != b.record[way].rto_high ||
            a.record[way].cw_low != b.record[way].cw_low || a.record[way].cw_high != b.record[way].cw_high ||
            a.record[way].active_low != b.record[way].active_low ||
            a.record[way].active_high != b.record[way].active_high ||
            a.record[way].generation != b.record[way].generation || a.record[way].retry != b.record[way].retry ||
            a.record[way].rto_armed != b.record[way].rto_armed || a.record[way].cw_armed != b.record[way].cw_armed ||
            a.record[way].rto_linked != b.record[way].rto_linked || a.record[way].cw_linked != b.record[way].cw_linked)
          return 1'b0;
      end
      return 1'b1;
    endfunction

    function int find_key(input logic [59:0] key);
      logic [8:0] bucket;
      bucket = key_bucket(key);
      for (int way = 0; way < 4; way++)
        if (tag[{bucket, 2'(way)}].valid && tag[{bucket, 2'(way)}].key == key)
          return int'({bucket, 2'(way)});
      return -1;
    endfunction

    function int free_ways(input logic [8:0] bucket);
      int free;
      free = 0;
      for (int way = 0; way < 4; way++)
        if (!tag[{bucket, 2'(way)}].valid)
          free++;
      return free;
    endfunction

    function logic [95:0] result_of(input int status, input int ctx);
      logic [95:0] word;
      word = '0;
      word[3:0] = 4'(status);
      word[14:4] = 11'(ctx);
      if (status != STATUS_MISS && status != STATUS_NO_SPACE) begin
        word[22:15] = record[ctx].generation;
        word[25:23] = tag[ctx].state;
        word[29:26] = record[ctx].retry;
        word[30] = record[ctx].rto_armed;
        word[31] = record[ctx].cw_armed;
        word[63:32] = record[ctx].base_psn;
        word[95:64] = record[ctx].ack_map;
      end
      return word;
    endfunction

    function void apply_flags(input int ctx, input event_t ev, input logic [15:0] now_low,
                              input logic [15:0] now_high);
      if (ev.cancel)
        record[ctx].rto_armed = 1'b0;
      if (ev.arm && record[ctx].retry < max_retry) begin
        record[ctx].rto_armed = 1'b1;
        record[ctx].rto_low = now_low + rto_period;
        record[ctx].rto_high = now_high + rto_period;
        record[ctx].rto_linked = 1'b1;
      end
    endfunction

    function void set_active(input int ctx, input logic [15:0] now_low, input logic [15:0] now_high);
      record[ctx].active_low = now_low;
      record[ctx].active_high = now_high;
    endfunction

    // One event through the model. The update stage saw a slot count in [now_low, now_high].
    function logic [95:0] apply_event(input event_t ev, input logic [15:0] now_low,
                                      input logic [15:0] now_high);
      logic [8:0] bucket;
      int hit;
      int free;
      int ctx;
      int status;
      logic [31:0] distance;
      logic [33:0] extended;
      int ones;

      bucket = key_bucket(ev.key);
      hit = -1;
      free = -1;
      for (int way = 3; way >= 0; way--) begin
        ctx = int'({bucket, 2'(way)});
        if (tag[ctx].valid && tag[ctx].key == ev.key)
          hit = ctx;
        if (!tag[ctx].valid)
          free = ctx;
      end

      // miss
      if (hit < 0) begin
        if (ev.opcode != OP_SEND)
          return result_of(STATUS_MISS, int'({bucket, 2'b00}));
        if (free < 0)
          return result_of(STATUS_NO_SPACE, int'({bucket, 2'b00}));
        ctx = free;
        tag[ctx] = '{valid: 1'b1, key: ev.key, state: ev.mode};
        record[ctx].base_psn = ev.psn;
        record[ctx].ack_map = '0;
        record[ctx].retry = '0;
        record[ctx].rto_armed = 1'b0;
        record[ctx].cw_armed = 1'b0;
        set_active(ctx, now_low, now_high);
        apply_flags(ctx, ev, now_low, now_high);
        return result_of(STATUS_CREATED, ctx);
      end

      ctx = hit;
      status = STATUS_HIT;
      case (ev.opcode)
        OP_SEND: begin
          set_active(ctx, now_low, now_high);
          apply_flags(ctx, ev, now_low, now_high);
        end
        OP_ACK: begin
          distance = ev.psn - record[ctx].base_psn;
          if (distance[31])
            status = STATUS_DUPLICATE;
          else if (distance > 32)
            status = STATUS_OUT_OF_WINDOW;
          else if (distance >= 1 && record[ctx].ack_map[distance - 1])
            status = STATUS_DUPLICATE;
          else begin
            extended = {1'b0, record[ctx].ack_map, 1'b0} | (34'd1 << distance);
            ones = 0;
            while (ones < 33 && extended[ones])
              ones++;
            extended = extended >> ones;
            record[ctx].base_psn = record[ctx].base_psn + 32'(ones);
            record[ctx].ack_map = extended[32:1];
            if (ones > 0)
              record[ctx].retry = '0;
          end
          set_active(ctx, now_low, now_high);
          apply_flags(ctx, ev, now_low, now_high);
        end
        OP_CLOSE: begin
          record[ctx].rto_armed = 1'b0;
          record[ctx].cw_armed = 1'b1;
          record[ctx].cw_low = now_low + cw_period;
          record[ctx].cw_high = now_high + cw_period;
          record[ctx].cw_linked = 1'b1;
          set_active(ctx, now_low, now_high);
        end
        default: ;
      endcase
      return result_of(status, ctx);
    endfunction

    function void teardown(input int ctx);
      tag[ctx].valid = 1'b0;
      record[ctx].generation = record[ctx].generation + 8'd1;
      record[ctx].rto_armed = 1'b0;
      record[ctx].cw_armed = 1'b0;
    endfunction

    // Checks one expiry word against the model and applies it. The check ran at slot count
    // check_now. Returns an empty string when the word is allowed.
    function string apply_expiry(input logic [63:0] word, input logic [15:0] check_now);
      int kind;
      int ctx;
      logic [3:0] retry;
      logic [3:0] expect_retry;
      string why;

      kind = int'(word[1:0]);
      ctx = int'(word[16:6]);
      retry = word[5:2];
      why = "";

      case (kind)
        KIND_RETRANSMIT: begin
          expect_retry = (record[ctx].retry == 4'd15) ? 4'd15 : record[ctx].retry + 4'd1;
          if (!record[ctx].rto_armed)
            why = "retransmit timer not armed";
          else if (slot_distance(check_now, record[ctx].rto_low) < 0)
            why = $sformatf("retransmit before its deadline %0d", record[ctx].rto_low);
          else if (late_limit > 0 && slot_distance(check_now, record[ctx].rto_high) > late_limit)
            why = $sformatf("retransmit late, deadline %0d", record[ctx].rto_high);
        end
        KIND_CLOSE_WAIT: begin
          expect_retry = record[ctx].retry;
          if (!record[ctx].cw_armed)
            why = "close-wait timer not armed";
          else if (slot_distance(check_now, record[ctx].cw_low) < 0)
            why = $sformatf("close-wait before its deadline %0d", record[ctx].cw_low);
          else if (late_limit > 0 && slot_distance(check_now, record[ctx].cw_high) > late_limit)
            why = $sformatf("close-wait late, deadline %0d", record[ctx].cw_high);
        end
        KIND_REAP: begin
          expect_retry = record[ctx].retry;
          if (!reap_enable || idle_timeout == 0)
            why = "reap while the reaper is off";
          else if (!tag[ctx].valid)
            why = "reap of a free context";
          else if (record[ctx].rto_armed || record[ctx].cw_armed)
            why = "reap of a context with a timer armed";
          else if (16'(check_now - record[ctx].active_low) < idle_timeout)
            why = $sformatf("reap before the idle timeout, last active %0d", record[ctx].active_low);
        end
        default: why = "unknown expiry kind";
      endcase

      if (why == "") begin
        if (retry != expect_retry)
          why = $sformatf("retry %0d, expected %0d", retry, expect_retry);
        else if (word[24:17] != record[ctx].generation)
          why = $sformatf("generation %0d, expected %0d", word[24:17], record[ctx].generation);
        else if (word[56:25] != record[ctx].base_psn)
          why = $sformatf("base_psn %0h, expected %0h", word[56:25], record[ctx].base_psn);
      end
      if (why != "")
        return why;

      case (kind)
        KIND_RETRANSMIT: begin
          record[ctx].rto_armed = 1'b0;
          record[ctx].rto_linked = 1'b0;
          record[ctx].retry = expect_retry;
        end
        KIND_CLOSE_WAIT: begin
          record[ctx].cw_linked = 1'b0;
          teardown(ctx);
        end
        default: teardown(ctx);
      endcase
      return "";
    endfunction

    function void count_result(input logic [95:0] word);
      count[COUNT_EVENTS]++;
      case (int'(word[3:0]))
        STATUS_CREATED: count[COUNT_CREATES]++;
        STATUS_HIT: count[COUNT_HITS]++;
        STATUS_DUPLICATE: begin
          count[COUNT_HITS]++;
          count[COUNT_DUPLICATES]++;
        end
        STATUS_OUT_OF_WINDOW: begin
          count[COUNT_HITS]++;
          count[COUNT_OUT_OF_WINDOW]++;
        end
        STATUS_NO_SPACE: count[COUNT_NO_SPACE]++;
        default: ;
      endcase
    endfunction

    function void count_expiry(input logic [63:0] word);
      case (int'(word[1:0]))
        KIND_RETRANSMIT: count[COUNT_RETRANSMIT]++;
        KIND_CLOSE_WAIT: count[COUNT_CLOSE_WAIT]++;
        default: count[COUNT_REAPS]++;
      endcase
    endfunction

    // Timers that should have fired by slot now with this margin, and idle contexts the
    // reaper should have taken. Returns a description of the first one, or "".
    function string overdue(input logic [15:0] now, input int margin, input bit reaper_done);
      for (int ctx = 0; ctx < 2048; ctx++) begin
        if (record[ctx].rto_armed && slot_distance(now, record[ctx].rto_high) > margin)
          return $sformatf("ctx %0d retransmit deadline %0d not expired at slot %0d", ctx,
                           record[ctx].rto_high, now);
        if (record[ctx].cw_armed && slot_distance(now, record[ctx].cw_high) > margin)
          return $sformatf("ctx %0d close-wait deadline %0d not expired at slot %0d", ctx,
                           record[ctx].cw_high, now);
        if (reaper_done && reap_enable && idle_timeout != 0 && tag[ctx].valid &&
            !record[ctx].rto_armed && !record[ctx].cw_armed &&
            int'(16'(now - record[ctx].active_high)) >= int'(idle_timeout) + margin)
          return $sformatf("ctx %0d idle since slot %0d not reaped at slot %0d", ctx,
                           record[ctx].active_high, now);
      end
      return "";
    endfunction

    function int armed_timers();
      int armed;
      armed = 0;
      for (int ctx = 0; ctx < 2048; ctx++)
        armed += int'(record[ctx].rto_armed) + int'(record[ctx].cw_armed);
      return armed;
    endfunction

    function int live_contexts();
      int live;
      live = 0;
      for (int ctx = 0; ctx < 2048; ctx++)
        live += int'(tag[ctx].valid);
      return live;
    endfunction

  endclass

endpackage
