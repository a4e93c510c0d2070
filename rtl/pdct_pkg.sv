// Shared codes, record layouts and the key hash
package pdct_pkg;

  // event opcodes
  localparam logic [3:0] OP_SEND = 4'd1;
  localparam logic [3:0] OP_ACK = 4'd2;
  localparam logic [3:0] OP_CLOSE = 4'd3;

  // result status
  localparam logic [3:0] ST_HIT = 4'd0;
  localparam logic [3:0] ST_CREATED = 4'd1;
  localparam logic [3:0] ST_DUPLICATE = 4'd2;
  localparam logic [3:0] ST_OUT_OF_WINDOW = 4'd3;
  localparam logic [3:0] ST_NO_SPACE = 4'd4;
  localparam logic [3:0] ST_MISS = 4'd5;

  // internal op and expiry kinds
  localparam logic [1:0] KIND_RETRANSMIT = 2'd0;
  localparam logic [1:0] KIND_CLOSE_WAIT = 2'd1;
  localparam logic [1:0] KIND_REAP = 2'd2;

  // counter strobes
  localparam int CNT_EVENTS = 0;
  localparam int CNT_CREATES = 1;
  localparam int CNT_HITS = 2;
  localparam int CNT_DUPLICATES = 3;
  localparam int CNT_OUT_OF_WINDOW = 4;
  localparam int CNT_NO_SPACE = 5;
  localparam int CNT_RETRANSMIT = 6;
  localparam int CNT_CLOSE_WAIT = 7;
  localparam int CNT_REAPS = 8;
  localparam int CNT_STALE = 9;
  localparam int CNT_STALLS = 10;

  // context record
  typedef struct packed {
    logic        cw_linked;
    logic        rto_linked;
    logic        cw_armed;
    logic        rto_armed;
    logic [3:0]  retry;
    logic [7:0]  generation;
    logic [15:0] last_active;
    logic [15:0] cw_deadline;
    logic [15:0] rto_deadline;
    logic [31:0] ack_map;
    logic [31:0] base_psn;
  } context_t;

  // tag entry
  typedef struct packed {
    logic        valid;
    logic [2:0]  state;
    logic [59:0] key;
  } tag_t;

  // CRC-32 of a key, key[59] first, initial value 0, no reflection
  function automatic logic [31:0] key_crc(input logic [59:0] key);
    logic [31:0] crc;
    logic feedback;
    crc = 32'd0;
    for (int i = 59; i >= 0; i--) begin
      feedback = crc[31] ^ key[i];
      crc = {crc[30:0], 1'b0} ^ (feedback ? 32'h04C11DB7 : 32'd0);
    end
    return crc;
  endfunction

  // key bits that feed each of the low 20 CRC bits
  function automatic logic [20*60-1:0] hash_masks();
    logic [20*60-1:0] masks;
    logic [31:0] column;
    masks = '0;
    for (int i = 0; i < 60; i++) begin
      column = key_crc(60'd1 << i);
      for (int j = 0; j < 20; j++)
        masks[j * 60 + i] = column[j];
    end
    return masks;
  endfunction

  localparam logic [20*60-1:0] HASH_MASKS = hash_masks();

  // digest and bucket, the low 20 CRC bits, each as one balanced parity tree
  function automatic logic [19:0] key_hash(input logic [59:0] key);
    logic [19:0] hash;
    for (int j = 0; j < 20; j++)
      hash[j] = ^(key & HASH_MASKS[j * 60 +: 60]);
    return hash;
  endfunction

endpackage
