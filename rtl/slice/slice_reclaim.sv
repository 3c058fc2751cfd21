module slice_reclaim (
  input  logic        clk,
  input  logic        rst_n,

  // eviction or map fetch taken by the data stage, in walk order
  input  logic        walk_push,
  input  logic        walk_fetch,
  input  logic [1:0]  walk_entry,
  input  logic        walk_compressed,
  input  logic [1:0]  walk_count,
  input  logic [1:0]  walk_head_sector,
  input  logic [3:0]  walk_sectors,

  // segments named by the data stage's walk
  input  logic        rc_valid,
  input  logic [7:0]  rc_segment,

  // evicted segments back to the pool
  output logic        free_valid,
  output logic [7:0]  free_segment,

  // a map fetch hands its segments to the sector miss instead
  output logic        capture_valid,
  output logic [1:0]  capture_entry,
  output logic [1:0]  capture_slot,
  output logic [7:0]  capture_segment,
  output logic        capture_done,

  // segments of evicted lines not yet back in the pool
  input  logic        evict_valid,
  input  logic [2:0]  evict_segments,
  output logic [8:0]  pending,

  output logic        idle
);

  localparam int DEPTH = 4;

  typedef struct packed {
    logic       fetch;
    logic [1:0] entry;
    logic       compressed;
    logic [1:0] count;
    logic [1:0] head_sector;
    logic [3:0] sectors;
  } walk_t;

  walk_t      queue [DEPTH];
  logic [1:0] read_index;
  logic [1:0] write_index;
  logic [2:0] used;
  walk_t      walk;
  logic       head_done;
  logic [3:0] remaining;
  logic [1:0] left;
  logic [1:0] sector;
  logic [3:0] remaining_next;
  logic [1:0] left_next;
  logic       last;
  logic [8:0] pending_loaded;
  logic [2:0] added;

  function automatic logic [1:0] lowest(input logic [3:0] bits);
    logic [1:0] index;
    index = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (bits[k]) begin
        index = 2'(k);
      end
    end
    return index;
  endfunction

  assign walk = queue[read_index];

  // the head segment comes first, then the others in ascending sector order
  // for a raw line or along the chain for a compressed one
  assign sector = lowest(remaining);

  always_comb begin
    if (!head_done) begin
      remaining_next = walk.sectors & ~(4'b0001 << walk.head_sector);
      left_next = walk.count;
    end else begin
      remaining_next = remaining & ~(4'b0001 << sector);
      left_next = left - 2'd1;
    end
  end

  assign last = walk.compressed ? left_next == 2'd0 : remaining_next == 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index <= 2'd0;
      write_index <= 2'd0;
      used <= 3'd0;
      head_done <= 1'b0;
    end else begin
      if (walk_push) begin
        write_index <= write_index + 2'd1;
      end
      if (rc_valid && last) begin
        read_index <= read_index + 2'd1;
        head_done <= 1'b0;
      end else if (rc_valid) begin
        head_done <= 1'b1;
      end
      used <= used + 3'(walk_push) - 3'(rc_valid && last);
    end
  end

  always_ff @(posedge clk) begin
    if (walk_push) begin
      queue[write_index] <= {walk_fetch, walk_entry, walk_compressed, walk_count, walk_head_sector, walk_sectors};
    end
  end

  always_ff @(posedge clk) begin
    if (rc_valid) begin
      remaining <= remaining_next;
      left <= left_next;
    end
  end

  assign free_valid = rc_valid && !walk.fetch;
  assign free_segment = rc_segment;

  // map slot of a non-head sector, which leaves out the head sector
  assign capture_valid = rc_valid && walk.fetch && head_done;
  assign capture_entry = walk.entry;
  assign capture_slot = sector > walk.head_sector ? sector - 2'd1 : sector;
  assign capture_segment = rc_segment;
  assign capture_done = rc_valid && walk.fetch && last;

  // an eviction is registered and counted in the next cycle, so the
  // compare ends at the added count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_loaded <= 9'd0;
      added <= 3'd0;
    end else begin
      pending_loaded <= pending - 9'(free_valid);
      added <= evict_valid ? evict_segments : 3'd0;
    end
  end

  assign pending = pending_loaded + 9'(added);

  assign idle = used == 3'd0;

  no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(walk_push && used == 3'(DEPTH)));

  no_stray_segment: assert property (@(posedge clk) disable iff (!rst_n)
    !rc_valid || used != 3'd0);

endmodule
