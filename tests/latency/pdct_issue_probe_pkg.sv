// Internal operations seen at the issue register of pdct_pipe
package pdct_issue_probe_pkg;

  // one issue of a pop check or reap check
  typedef struct {
    longint issued;
    logic [1:0] kind;
    logic [10:0] ctx;
    logic [8:0] bucket;
    bit group;
    logic [2:0] bank;
    bit forced;
    int entry;
    bit written;
    bit teardown;
    bit links;
    longint cleared;
  } issue_t;

  // Rising edges of the core clock, counted the way the testbench counts them, so that an edge
  // number here is the cycle number there.
  longint edges;

  issue_t issues[$];

  // edges at which a forced turn kept the event at issue from issuing
  longint holds[$];

  // an edge at which the event was kept off the last link or tag credit, which the owed check needs
  typedef struct {
    longint at;
    logic [10:0] ctx;
    bit link;
    bit tag;
  } credit_hold_t;

  credit_hold_t credit_holds[$];

  // issue records dropped by the testbench so far, so that an index stays valid
  longint dropped;

  // An index of a record lost with the core stays below dropped, so a late write-back misses.
  function automatic void forget();
    dropped += longint'(issues.size());
    issues.delete();
    holds.delete();
    credit_holds.delete();
  endfunction

endpackage
