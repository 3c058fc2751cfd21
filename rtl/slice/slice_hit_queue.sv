module slice_hit_queue
  import slice_types_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // from the tag stage, entry 0 first
  input  logic [1:0]  push_count,
  input  logic        push_bypass,
  input  hq_entry_t   push0,
  input  hq_entry_t   push1,
  input  hq_entry_t   bypass_entry,
  output logic [2:0]  count,

  // completion of a miss resolves every read that waits for it
  input  logic        cpl_valid,
  input  logic [1:0]  cpl_entry,
  input  logic [7:0]  cpl_head,
  input  logic        cpl_compressed,
  input  logic [1:0]  cpl_count,
  input  logic [1:0]  cpl_head_sector,
  input  logic [3:0]  cpl_sectors,

  // queue head to the data stage
  output logic        dq_valid,
  input  logic        dq_ready,
  output logic        dq_evict,
  output logic [1:0]  dq_port,
  output logic [3:0]  dq_mask,
  output logic        dq_compressed,
  output logic [7:0]  dq_head_segment,
  output logic [1:0]  dq_head_sector,
  output logic [1:0]  dq_segment_count,
  output logic [3:0]  dq_sector_mask,
  output logic        dq_fetch,
  output logic [1:0]  dq_entry,

  // held queue head, for the data stage's read of its sector map ahead of its turn
  output logic        held_valid,
  output logic [3:0]  held_mask,
  output logic        held_compressed,
  output logic [7:0]  held_head,
  output logic [1:0]  held_head_sector,

  // the held head restarts at its lowest requested sector, read through that map
  input  logic        remap_valid,
  input  logic [7:0]  remap_head,
  input  logic [1:0]  remap_sector
);

  localparam int DEPTH = 4;

  hq_entry_t  entry [DEPTH];
  logic [2:0] held;
  hq_entry_t  head;
  hq_entry_t  front;
  hq_entry_t  first;
  hq_entry_t  placed [DEPTH];
  logic       pop;
  logic       bypass;
  logic [2:0] kept;

  // pushes wait one cycle in a staging register, off the compare's path,
  // and take that cycle's completion at insertion from a registered copy
  logic [1:0] stage_count;
  hq_entry_t  stage [2];
  hq_entry_t  staged [2];
  logic       last_valid;
  logic [1:0] last_entry;
  logic [7:0] last_head;
  logic       last_compressed;
  logic [1:0] last_count;
  logic [1:0] last_head_sector;
  logic [3:0] last_sectors;

  function automatic hq_entry_t resolve(input hq_entry_t e, input logic valid, input logic [1:0] id,
                                        input logic [7:0] line_head, input logic line_compressed,
                                        input logic [1:0] line_count, input logic [1:0] line_sector,
                                        input logic [3:0] line_sectors);
    hq_entry_t r;
    r = e;
    if (valid && e.kind == KIND_READ && e.wait_fill && e.entry == id) begin
      r.wait_fill = 1'b0;
      r.head = line_head;
      r.compressed = line_compressed;
      r.count = line_count;
      r.head_sector = line_sector;
      r.sectors = line_sectors;
    end
    return r;
  endfunction

  assign count = held + 3'(stage_count);

  // an empty queue passes a hit straight to the data stage, so the compare
  // drives the head segment address in the cycle the tag data arrive
  assign head = held == 3'd0 ? bypass_entry : entry[0];
  assign bypass = count == 3'd0 && push_bypass && dq_ready;
  assign dq_valid = held != 3'd0 ? !head.wait_fill : count == 3'd0 && push_bypass;
  assign pop = held != 3'd0 && dq_valid && dq_ready;

  assign dq_evict = head.kind != KIND_READ;
  assign dq_fetch = head.kind == KIND_FETCH;
  assign dq_entry = head.entry;
  assign dq_port = head.port;
  assign dq_mask = head.mask;
  assign dq_compressed = head.compressed;
  assign dq_head_segment = head.head;
  assign dq_head_sector = head.head_sector;
  assign dq_segment_count = head.count;
  assign dq_sector_mask = head.sectors;

  assign front = entry[0];
  assign held_valid = held != 3'd0 && !front.wait_fill && front.kind == KIND_READ;
  assign held_mask = front.mask;
  assign held_compressed = front.compressed;
  assign held_head = front.head;
  assign held_head_sector = front.head_sector;

  assign kept = held - 3'(pop);

  always_comb begin
    first = front;
    if (remap_valid) begin
      first.head = remap_head;
      first.head_sector = remap_sector;
    end
  end

  // a completion resolves waiting reads wherever they are, including one
  // pushed in the cycle of the completion
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
    end else begin
      last_valid <= cpl_valid;
    end
  end

  always_ff @(posedge clk) begin
    last_entry <= cpl_entry;
    last_head <= cpl_head;
    last_compressed <= cpl_compressed;
    last_count <= cpl_count;
    last_head_sector <= cpl_head_sector;
    last_sectors <= cpl_sectors;
  end

  assign staged[0] = resolve(stage[0], last_valid, last_entry, last_head, last_compressed, last_count, last_head_sector, last_sectors);
  assign staged[1] = resolve(stage[1], last_valid, last_entry, last_head, last_compressed, last_count, last_head_sector, last_sectors);

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (pop && i < DEPTH - 1) begin
        placed[i] = entry[i+1];
      end else if (i == 0) begin
        placed[i] = first;
      end else begin
        placed[i] = entry[i];
      end
      if (3'(i) == kept && stage_count != 2'd0) begin
        placed[i] = staged[0];
      end
      if (3'(i) == kept + 3'd1 && stage_count == 2'd2) begin
        placed[i] = staged[1];
      end
      placed[i] = resolve(placed[i], cpl_valid, cpl_entry, cpl_head, cpl_compressed, cpl_count, cpl_head_sector, cpl_sectors);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 3'd0;
      stage_count <= 2'd0;
    end else begin
      held <= kept + 3'(stage_count);
      stage_count <= bypass ? 2'd0 : push_count;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      entry[i] <= placed[i];
    end
    stage[0] <= push0;
    stage[1] <= push1;
  end

  no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    kept + 3'(stage_count) + 3'(push_count) <= 3'(DEPTH) + 3'(bypass));

endmodule
