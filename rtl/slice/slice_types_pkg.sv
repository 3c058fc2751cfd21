package slice_types_pkg;

  // tag word, most significant field first
  typedef struct packed {
    logic [25:0] tag;
    logic        valid;
    logic        pending;
    logic        compressed;
    logic        sparse;
    logic [3:0]  mask;
    logic [7:0]  head;
    logic [1:0]  count;
    logic [1:0]  head_sector;
  } tag_word_t;

  typedef enum logic [1:0] {
    KIND_READ,
    KIND_EVICT,
    KIND_FETCH
  } hq_kind_t;

  // hit queue entry; a read waiting for a fill names its miss entry and
  // takes the line's fields from the completion
  typedef struct packed {
    hq_kind_t    kind;
    logic [1:0]  port;
    logic [3:0]  mask;
    logic        wait_fill;
    logic [1:0]  entry;
    logic [7:0]  head;
    logic        compressed;
    logic [1:0]  count;
    logic [1:0]  head_sector;
    logic [3:0]  sectors;
  } hq_entry_t;

endpackage
