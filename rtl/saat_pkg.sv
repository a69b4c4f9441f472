// Slice parameters and types

package saat_pkg;

  // Sizes
  parameter int BANKS = 8;
  parameter int DOC_BITS = 14;
  parameter int SCORE_BITS = 15;
  parameter int TAG_BITS = 8;
  parameter int BUCKET_BITS = 6;
  parameter int ROW_BITS = 11;
  parameter int WORD_BITS = 8;
  parameter int QUEUE_DEPTH = 8;             // a power of two, at least 4
  parameter int SLOTS = BANKS / 2;

  // Derived sizes
  parameter int LANES = 4;
  parameter int IMPACT_BITS = 8;
  parameter int BANK_BITS = $clog2(BANKS);
  parameter int DOC_LIMIT = BANKS * 2048;
  parameter int PAYLOAD_BITS = IMPACT_BITS + ROW_BITS;

  // Marker kinds
  typedef enum logic [1:0] {
    MARK_NONE,
    MARK_CHECK,
    MARK_END,
    MARK_PASS
  } mark_t;

endpackage
