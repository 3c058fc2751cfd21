package vinson_tc_tb_pkg;

  // line table, written by model/make_cases.py
  localparam int RAW_LINES = 64;
  localparam int COMPRESSED_LINES = 64;
  localparam int LINES = RAW_LINES + COMPRESSED_LINES;
  localparam int PROBES = 96;

  localparam int REGION_RAW = 0;
  localparam int REGION_COMPRESSED = 1;
  localparam int REGION_SPARSE = 2;

  localparam logic [31:0] ID_VALUE = 32'h5654_0100;

  // a reset takes effect within four cycles of its pin, so outputs are judged from the fifth
  localparam int RESET_EFFECT = 5;

  // register map
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] COMMAND = 12'h008;
  localparam logic [11:0] STATUS = 12'h00c;
  localparam logic [11:0] SPARSE_BASE = 12'h010;
  localparam logic [11:0] SPARSE_LIMIT = 12'h014;
  localparam logic [11:0] MBIST_STATUS = 12'h040;
  localparam logic [11:0] MBIST_FAIL_LO = 12'h044;
  localparam logic [11:0] MBIST_FAIL_HI = 12'h048;
  localparam logic [11:0] HIT_COUNT = 12'h050;
  localparam logic [11:0] MISS_COUNT = 12'h054;
  localparam logic [11:0] STRAY_FILL_COUNT = 12'h058;

  logic [255:0] line_stream [LINES * 4];
  logic [255:0] line_texels [LINES * 4];
  logic [24:0] line_meta [LINES];
  logic [255:0] probe [PROBES * 9];

  typedef struct packed {
    logic [32:0] address;
    logic [3:0] mask;
    logic [7:0] gap;
  } request_t;

  typedef struct packed {
    logic [32:0] address;
    logic [3:0] mask;
    logic [31:0] accepted;
  } accepted_t;

  typedef enum logic [1:0] {
    AHB_TRANSFER,
    AHB_NOT_TAKEN,
    AHB_WAITED,
    AHB_RESTART
  } ahb_kind_t;

  typedef struct packed {
    ahb_kind_t kind;
    logic write;
    logic [11:0] offset;
    logic [31:0] data;
    logic [2:0] size;
    logic select;
    logic [1:0] trans;
    logic refused;
    logic check;
    logic [31:0] expected;
    logic [3:0] runs;
    logic [31:0] gaps;
    logic [15:0] limit;
  } ahb_command_t;

  // one MBIST run of an AHB_RESTART chain, with the clk cycles of its write and of its last read
  typedef struct packed {
    logic [63:0] written;
    logic [63:0] seen;
    logic [31:0] status;
    logic [31:0] odd_reads;
    logic [31:0] odd_value;
  } restart_t;

  // shared state of the agents
  ahb_command_t ahb_queue [$];
  int ahb_issued = 0;
  int ahb_completed = 0;
  logic [31:0] ahb_read_data = '0;
  bit dump_request = 1'b0;
  longint cycle = 0;
  longint cycle_limit = 100000;
  real time_ns = 0.0;
  int errors = 0;
  restart_t restarts [$];

  // added once to the next half period of hclk, to move its phase against clk
  real hclk_slip_ns = 0.0;

  request_t port_queue [4][$];
  accepted_t expected [4][4][$];
  int accepted_total = 0;
  int accepted_since_reset = 0;
  int answered_total = 0;
  int core_low_edges = 0;
  int core_high_edges = 0;
  int core_fall_edges = 0;
  bit reset_seen = 1'b0;
  int fabric_low_edges = 0;

  // rising edges of tu_req_ready, and whether a request was taken in that cycle
  int ready_rises = 0;
  bit ready_rise_taken [int];

  // rises counted when the last core reset took effect, and those between its pin's fall and then
  int reset_rises = 0;
  int reset_window_rises = 0;

  // latency of the last return of each port and slice, and the largest under measurement
  int last_latency [4][4];
  bit measure_latency = 1'b0;
  int measured_latency = 0;

  // line starts per slice while an interval is measured
  bit measure_starts = 1'b0;

  // request port of each finished return per slice, while recorded
  bit record_ports = 1'b0;
  int return_ports [4][$];
  longint starts [4][$];
  longint offer_end = 0;

  // the L2 model's view, for the tests
  int l2_open = 0;
  int l2_requests = 0;
  int l2_requests_since_reset = 0;
  int l2_fill_held = 0;
  int l2_unspent = 0;
  int l2_stray_sent = 0;
  bit l2_link_up = 1'b0;
  longint l2_request_cycle [logic [32:0]];
  logic [3:0] l2_fetched [logic [32:0]];
  longint l2_filled_cycle [logic [32:0]];
  longint accept_cycle [logic [32:0]];

  // L2 model settings
  int l2_credit_limit = 16;
  int l2_latency_min = 4;
  int l2_latency_max = 24;
  logic [32:0] l2_late_line = '1;
  int l2_late_cycles = 0;
  int l2_order = 0;
  int l2_gap_percent = 0;
  int l2_view_delay = 2;
  int l2_clear_delay = 1;
  int l2_raise_delay = 3;
  int l2_lower_delay = 3;
  int l2_stray_beats = 0;
  bit l2_stray_in_order = 1'b0;
  bit l2_pause_fills = 1'b0;
  bit l2_refetch_check = 1'b0;

  function automatic void error(string text);
    $display("ERROR cycle %0d (%0.3f ns): %s", cycle, time_ns, text);
    errors++;
    if (errors >= 8) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // address functions, the same as model/line_format.py
  function automatic int region_of(logic [32:0] address);
    return int'(address[32:28]);
  endfunction

  function automatic bit compressed_of(logic [32:0] address);
    return region_of(address) == REGION_COMPRESSED;
  endfunction

  function automatic int entry_of(logic [32:0] address);
    longint unsigned mixed;
    mixed = longint'(address >> 2) + 3 * longint'(address >> 9);
    if (compressed_of(address)) begin
      return RAW_LINES + int'(mixed % COMPRESSED_LINES);
    end
    return int'(mixed % RAW_LINES);
  endfunction

  function automatic logic [31:0] salt_of(logic [32:0] address);
    logic [63:0] value;
    value = 64'(address) * 64'h9e37_79b1;
    value = value ^ (value >> 29);
    return value[31:0];
  endfunction

  function automatic logic [31:0] add_salt(logic [31:0] texel, logic [31:0] salt);
    logic [31:0] result;
    for (int c = 0; c < 4; c++) begin
      result[8*c +: 8] = texel[8*c +: 8] + salt[8*c +: 8];
    end
    return result;
  endfunction

  function automatic logic [255:0] salt_sector(logic [255:0] data, logic [31:0] salt);
    logic [255:0] result;
    for (int t = 0; t < 8; t++) begin
      result[32*t +: 32] = add_salt(data[32*t +: 32], salt);
    end
    return result;
  endfunction

  function automatic int width_of(logic [23:0] header, int j);
    int code;
    code = int'(header[3*j +: 3]);
    return code == 7 ? 8 : code;
  endfunction

  function automatic int offset_of(logic [23:0] header, int j);
    int offset;
    offset = 0;
    for (int i = 0; i < j; i++) begin
      offset += 32 + 16 * width_of(header, i);
    end
    return offset;
  endfunction

  function automatic int segments_of(logic [23:0] header);
    return (offset_of(header, 8) + 255) / 256;
  endfunction

  function automatic logic [3:0] full_mask(logic [3:0] mask);
    return mask == 4'b0000 ? 4'b1111 : mask;
  endfunction

  function automatic int lowest_sector(logic [3:0] mask);
    for (int k = 0; k < 4; k++) begin
      if (mask[k]) begin
        return k;
      end
    end
    return 0;
  endfunction

  function automatic int sectors_in(logic [3:0] mask);
    return int'(mask[0]) + int'(mask[1]) + int'(mask[2]) + int'(mask[3]);
  endfunction

  function automatic logic [255:0] expected_sector(logic [32:0] address, int sector);
    return salt_sector(line_texels[4 * entry_of(address) + sector], salt_of(address));
  endfunction

  // L2 answers a whole-line request of a compressed line by segments, anything else by sectors
  function automatic bit fill_compressed(logic [32:0] address, logic [3:0] mask);
    return mask == 4'b1111 && line_meta[entry_of(address)][24];
  endfunction

  function automatic int fill_beats(logic [32:0] address, logic [3:0] mask);
    if (fill_compressed(address, mask)) begin
      return segments_of(line_meta[entry_of(address)][23:0]);
    end
    return sectors_in(mask);
  endfunction

  function automatic int fill_index(logic [32:0] address, logic [3:0] mask, int beat);
    int count;
    if (fill_compressed(address, mask)) begin
      return beat;
    end
    count = 0;
    for (int k = 0; k < 4; k++) begin
      if (mask[k]) begin
        if (count == beat) begin
          return k;
        end
        count++;
      end
    end
    return 0;
  endfunction

  // an answer to a partial mask is raw whatever its format bit says, so that bit is noise there
  function automatic logic [24:0] fill_meta(logic [32:0] address, logic [3:0] mask);
    logic [24:0] meta;
    logic [31:0] salt;
    meta = line_meta[entry_of(address)];
    salt = salt_of(address);
    meta[24] = mask == 4'b1111 ? fill_compressed(address, mask) : salt[mask];
    return meta;
  endfunction

  // adding the salt to every base of the stream adds it to every decoded texel
  function automatic logic [255:0] fill_data(logic [32:0] address, logic [3:0] mask, int beat);
    int e;
    logic [1023:0] stream;
    logic [23:0] header;
    logic [31:0] salt;
    int offset;
    e = entry_of(address);
    salt = salt_of(address);
    if (!fill_compressed(address, mask)) begin
      return salt_sector(line_stream[4 * e + fill_index(address, mask, beat)], salt);
    end
    header = line_meta[e][23:0];
    stream = {line_stream[4 * e + 3], line_stream[4 * e + 2], line_stream[4 * e + 1], line_stream[4 * e]};
    for (int j = 0; j < 8; j++) begin
      offset = offset_of(header, j);
      stream[offset +: 32] = add_salt(stream[offset +: 32], salt);
    end
    return stream[256 * beat +: 256];
  endfunction

  // segment that holds the last bit of the sector's second sub-block
  function automatic int last_segment(logic [32:0] address, int sector);
    return (offset_of(line_meta[entry_of(address)][23:0], 2 * sector + 2) - 1) / 256;
  endfunction

  function automatic logic [32:0] line_address(int region, int slice, int set, int tag);
    logic [32:0] address;
    address[32:28] = region[4:0];
    address[27:7] = tag[20:0];
    address[6:2] = set[4:0];
    address[1:0] = slice[1:0];
    return address;
  endfunction

  // first line address from the given tag on whose table entry is the given one
  function automatic logic [32:0] line_with_entry(int region, int slice, int set, int entry, int tag);
    logic [32:0] address;
    for (int t = tag; t < tag + 4 * LINES; t++) begin
      address = line_address(region, slice, set, t);
      if (entry_of(address) == entry) begin
        return address;
      end
    end
    error("no line address for a table entry");
    return address;
  endfunction

  function automatic int pending_returns();
    int count;
    count = 0;
    for (int p = 0; p < 4; p++) begin
      count += port_queue[p].size();
      for (int s = 0; s < 4; s++) begin
        count += expected[p][s].size();
      end
    end
    return count;
  endfunction

  // compares the bench's own line functions with the reference model's probe records
  function automatic void check_probes();
    logic [255:0] head;
    logic [32:0] address;
    logic [3:0] fill_mask;
    logic [3:0] return_mask;
    int beats;
    int sector;
    int n;
    for (int r = 0; r < PROBES; r++) begin
      head = probe[9 * r];
      address = head[32:0];
      fill_mask = head[43:40];
      return_mask = full_mask(head[47:44]);
      beats = int'(head[51:48]);
      if (fill_beats(address, fill_mask) != beats) begin
        error($sformatf("probe %0d: %0d fill beats, the model gives %0d", r, fill_beats(address, fill_mask), beats));
      end
      for (int b = 0; b < beats; b++) begin
        if (fill_index(address, fill_mask, b) != int'(head[56 + 2 * b +: 2])
            || fill_data(address, fill_mask, b) != probe[9 * r + 1 + b]) begin
          error($sformatf("probe %0d: fill beat %0d differs from the model", r, b));
        end
      end
      n = 0;
      for (int k = 0; k < 4; k++) begin
        if (return_mask[k]) begin
          sector = k;
          if (expected_sector(address, sector) != probe[9 * r + 5 + n]) begin
            error($sformatf("probe %0d: sector %0d differs from the model", r, sector));
          end
          n++;
        end
      end
    end
  endfunction

endpackage
