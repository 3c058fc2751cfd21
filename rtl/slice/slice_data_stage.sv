module slice_data_stage #(
  parameter int DECODE_TEXELS = vinson_tc_pkg::DECODE_TEXELS
) (
  input  logic         clk,
  input  logic         rst_n,

  // read and eviction queue head
  input  logic         dq_valid,
  output logic         dq_ready,
  input  logic         dq_evict,
  input  logic [1:0]   dq_port,
  input  logic [3:0]   dq_mask,
  input  logic         dq_compressed,
  input  logic [7:0]   dq_head_segment,
  input  logic [1:0]   dq_head_sector,
  input  logic [1:0]   dq_segment_count,
  input  logic [3:0]   dq_sector_mask,

  // held queue head, whose sector map is read while the entry before it streams
  input  logic         held_valid,
  input  logic [3:0]   held_mask,
  input  logic         held_compressed,
  input  logic [7:0]   held_head,
  input  logic [1:0]   held_head_sector,
  output logic         remap_valid,
  output logic [7:0]   remap_head,
  output logic [1:0]   remap_sector,

  // segments of evicted lines
  output logic         rc_valid,
  output logic [7:0]   rc_segment,

  // fill writes
  input  logic         fw_valid,
  input  logic [7:0]   fw_segment,
  input  logic [255:0] fw_data,
  input  logic         fw_side_we,
  input  logic [31:0]  fw_side,
  input  logic         fs_valid,
  input  logic [7:0]   fs_segment,
  input  logic [31:0]  fs_side,

  // return
  output logic         rsp_valid,
  output logic [255:0] rsp_data,
  output logic [1:0]   rsp_port,
  output logic [1:0]   rsp_sector,
  output logic         rsp_last,

  output logic         ds_idle,

  // MBIST
  input  logic         bist_select,
  input  logic         bist_clear,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_invert,
  input  logic         bist_checker,
  output logic [4:0]   bist_fail,

  input  logic         scan_en
);

  typedef enum logic [1:0] {
    WALK_READ,
    WALK_WAIT,
    WALK_EMIT
  } walk_state_t;

  // macro ports
  logic         data_ce;
  logic         data_we;
  logic [7:0]   data_addr;
  logic [255:0] data_rdata;
  logic         side_ce;
  logic         side_we;
  logic [7:0]   side_addr;
  logic [31:0]  side_wdata;
  logic [31:0]  side_rdata;
  logic         bist_reset;

  // queue head taken in this cycle
  logic         accept;
  logic [3:0]   dq_below_head;
  logic         dq_head_beat;
  logic [3:0]   dq_reads;
  logic         dq_last_read;

  // entry being read
  logic         entry_valid;
  logic         entry_evict;
  logic [1:0]   entry_port;
  logic [3:0]   entry_mask;
  logic         entry_compressed;
  logic [7:0]   entry_head_segment;
  logic [1:0]   entry_head_sector;
  logic [1:0]   entry_segment_count;
  logic [3:0]   entry_sector_mask;
  logic         entry_head_done;
  logic         entry_head_beat;
  logic [3:0]   entry_reads;
  logic [1:0]   entry_chain;
  logic         entry_mapped;

  logic         side_fill;
  logic         head_want;
  logic         head_issue;
  logic         head_beat;
  logic         head_last;
  logic         follow_want;
  logic         follow_issue;
  logic         follow_last;
  logic [1:0]   follow_sector;
  logic [1:0]   follow_next;
  logic [3:0]   follow_rest;
  logic         head_again;
  logic [1:0]   hop_index;
  logic [7:0]   hop_segment;
  logic [7:0]   held_segment;
  logic [7:0]   follow_segment;
  logic         data_hop;
  logic         side_hop;
  logic         data_queue_head;
  logic [7:0]   data_addr_other;
  logic         side_queue_head;
  logic [7:0]   side_addr_other;
  logic         engine_side;
  logic         engine_side_need;

  // sector map of the held head, read ahead
  logic         held_head_beat;
  logic         map_want;
  logic         map_issue;
  logic         map_arrives;
  logic         map_held;
  logic         map_late;
  logic         mapped_head;
  logic [1:0]   map_first;
  logic [1:0]   map_sector [3];
  logic [23:0]  map_rebased;
  logic [23:0]  map_next;

  // reads in flight
  logic         seg_reserve;
  logic         seg_space;
  logic         seg_arrives;
  logic         line_arrives;
  logic         side_arrives;
  logic [31:0]  side_held;
  logic         line_space;

  // eviction walk
  logic         walk_valid;
  walk_state_t  walk_state;
  logic         walk_compressed;
  logic [7:0]   walk_segment;
  logic [1:0]   walk_left;
  logic [1:0]   walk_head_sector;
  logic [3:0]   walk_sectors;
  logic [23:0]  walk_map;
  logic         walk_take;
  logic         walk_want;
  logic         walk_issue;
  logic [1:0]   walk_sector;
  logic [3:0]   walk_rest;
  logic         emit;
  logic [7:0]   emit_segment;

  logic         decoder_idle;
  logic         beat_load_low;
  logic         beat_load_high;
  logic         beat_valid;
  logic [255:0] beat_data;
  logic [1:0]   beat_port;
  logic [1:0]   beat_sector;
  logic         beat_last;

  // slot of sector k in a raw head's map, which leaves out the head sector
  function automatic logic [1:0] map_slot(input logic [1:0] sector, input logic [1:0] head);
    return (sector > head) ? sector - 2'd1 : sector;
  endfunction

  // sector held in map slot k, the inverse of map_slot
  function automatic logic [1:0] slot_sector(input logic [1:0] slot, input logic [1:0] head);
    return (slot >= head) ? slot + 2'd1 : slot;
  endfunction

  function automatic logic [1:0] lowest(input logic [3:0] sectors);
    logic [1:0] first;
    first = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (sectors[k]) begin
        first = 2'(k);
      end
    end
    return first;
  endfunction

  // queue head
  assign dq_ready = !entry_valid && line_space;
  assign accept = dq_valid && dq_ready;

  assign dq_below_head = dq_mask & ((4'b0001 << dq_head_sector) - 4'b0001);
  assign dq_head_beat = dq_compressed || map_late || (dq_mask[dq_head_sector] && dq_below_head == 4'd0);
  assign dq_reads = dq_compressed ? 4'd0 : dq_mask & ~(map_late ? 4'b0001 << map_first : (dq_head_beat ? 4'b0001 << dq_head_sector : 4'd0));
  assign dq_last_read = dq_compressed ? dq_segment_count == 2'd0 : dq_reads == 4'd0;

  // port use, fill writes first
  assign side_fill = (fw_valid && fw_side_we) || fs_valid;

  // head read; for hit latency the accepted head's address goes straight to the macros
  assign head_want = (accept && !dq_evict) || (entry_valid && !entry_evict && !entry_head_done);
  assign head_issue = head_want && !fw_valid && !side_fill && !walk_issue && seg_space;
  assign head_beat = entry_valid ? entry_head_beat : dq_head_beat;
  assign head_last = entry_compressed ? entry_segment_count == 2'd0 : entry_reads == 4'd0;

  // reads after the head: raw sectors through the head's map, compressed segments along the chain
  assign follow_want = entry_valid && !entry_evict && entry_head_done;
  assign follow_issue = follow_want && !fw_valid && (!entry_compressed || !side_fill) && seg_space;
  assign follow_rest = entry_reads & ~(4'b0001 << follow_sector);
  assign follow_next = lowest(follow_rest);
  assign follow_last = entry_compressed ? entry_chain == 2'd1 : follow_rest == 4'd0;
  assign head_again = !entry_compressed && follow_sector == entry_head_sector;

  // the side word read in the last cycle addresses this read without a register in between
  assign hop_index = entry_compressed ? 2'd3 : map_slot(follow_sector, entry_head_sector);
  assign hop_segment = map_late ? remap_head : side_rdata[8*hop_index +: 8];
  assign held_segment = side_held[8*hop_index +: 8];
  assign follow_segment = head_again ? entry_head_segment : held_segment;
  assign data_hop = (follow_issue && side_arrives && !head_again) || (map_late && !fw_valid);
  assign side_hop = follow_issue && entry_compressed && side_arrives && !follow_last;

  // the last segment of a chain needs no next pointer, so its cycle leaves the side macro free
  assign engine_side = head_issue || (follow_issue && entry_compressed && !follow_last);

  // The walk yields to an entry or a held queue head that may want the side macro in this cycle, but not
  // to a head passed straight from the tag compare, whose read waits a cycle instead. The compare then
  // stays out of the side macro's enable and address selects.
  assign engine_side_need = entry_valid ? !entry_evict && (!entry_head_done || entry_compressed) : held_valid && line_space;

  // A raw head whose first beat is not its head sector reads the head only for its map. That read is
  // made ahead, in a cycle in which the side macro is free, and the held head then starts at its lowest
  // sector with the map rebased on that sector, so that every read carries a beat. A map that arrives
  // with no entry in progress addresses that first read directly, since the head can be taken in the
  // same cycle.
  assign held_head_beat = held_mask[held_head_sector] && (held_mask & ((4'b0001 << held_head_sector) - 4'b0001)) == 4'd0;
  assign map_want = held_valid && !held_compressed && !held_head_beat && !map_held && !map_arrives
                    && ((follow_want && (!entry_compressed || follow_last)) || (!entry_valid && !line_space));
  assign map_issue = map_want && !side_fill && !walk_issue;
  assign map_late = map_arrives && !entry_valid;
  assign mapped_head = entry_valid ? entry_mapped : map_held || map_arrives;

  assign map_first = lowest(held_mask);
  assign remap_valid = map_arrives;
  assign remap_head = side_rdata[8*map_slot(map_first, held_head_sector) +: 8];
  assign remap_sector = map_first;

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      map_sector[j] = slot_sector(2'(j), map_first);
      if (map_sector[j] == held_head_sector) begin
        map_rebased[8*j +: 8] = held_head;
      end else begin
        map_rebased[8*j +: 8] = side_rdata[8*map_slot(map_sector[j], held_head_sector) +: 8];
      end
    end
  end

  // data macros
  assign data_ce = fw_valid || head_issue || follow_issue;
  assign data_we = fw_valid;
  // The queue head's segment comes from the tag compare and takes the last select, whose condition is
  // known early, so that it passes one multiplexer to the macros.
  assign data_queue_head = !data_hop && !fw_valid && !follow_want && !entry_valid;
  assign data_addr_other = data_hop ? hop_segment : (fw_valid ? fw_segment : (follow_want ? follow_segment : entry_head_segment));
  assign data_addr = data_queue_head ? dq_head_segment : data_addr_other;

  // side macro, eviction walk last
  assign side_ce = side_fill || engine_side || walk_issue || map_issue;
  assign side_we = side_fill;
  assign side_wdata = fs_valid ? fs_side : fw_side;

  assign side_queue_head = !side_hop && !side_fill && !walk_issue && !follow_want && !entry_valid;

  always_comb begin
    if (side_hop) begin
      side_addr_other = side_rdata[31:24];
    end else if (fs_valid) begin
      side_addr_other = fs_segment;
    end else if (side_fill) begin
      side_addr_other = fw_segment;
    end else if (walk_issue) begin
      side_addr_other = walk_segment;
    end else if (follow_want) begin
      side_addr_other = entry_compressed && !follow_last ? held_segment : held_head;
    end else begin
      side_addr_other = entry_head_segment;
    end
  end

  assign side_addr = side_queue_head ? dq_head_segment : side_addr_other;

  assign bist_reset = bist_clear || !rst_n;

  for (genvar m = 0; m < 4; m++) begin : g_data
    sram_256x64 u_data (
      .clk          (clk),
      .rst_n        (rst_n),
      .ce           (data_ce),
      .we           (data_we),
      .addr         (data_addr),
      .wdata        (fw_data[64*m +: 64]),
      .rdata        (data_rdata[64*m +: 64]),
      .bist_select  (bist_select),
      .bist_clear   (bist_reset),
      .bist_ce      (bist_ce),
      .bist_we      (bist_we),
      .bist_addr    (bist_addr),
      .bist_invert  (bist_invert),
      .bist_checker (bist_checker),
      .bist_fail    (bist_fail[m])
    );
  end

  sram_256x32 u_side (
    .clk          (clk),
    .rst_n        (rst_n),
    .ce           (side_ce),
    .we           (side_we),
    .addr         (side_addr),
    .wdata        (side_wdata),
    .rdata        (side_rdata),
    .bist_select  (bist_select),
    .bist_clear   (bist_reset),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_invert  (bist_invert),
    .bist_checker (bist_checker),
    .bist_fail    (bist_fail[4])
  );

  // entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else if (accept) begin
      entry_valid <= dq_evict || !(head_issue && dq_last_read);
    end else if (entry_valid && entry_evict && !walk_valid) begin
      entry_valid <= 1'b0;
    end else if (head_issue && head_last) begin
      entry_valid <= 1'b0;
    end else if (follow_issue && follow_last) begin
      entry_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      entry_evict <= dq_evict;
      entry_port <= dq_port;
      entry_mask <= dq_mask;
      entry_compressed <= dq_compressed;
      entry_head_segment <= map_late ? remap_head : dq_head_segment;
      entry_head_sector <= map_late ? map_first : dq_head_sector;
      entry_segment_count <= dq_segment_count;
      entry_sector_mask <= dq_sector_mask;
      entry_head_beat <= dq_head_beat;
      entry_head_done <= head_issue;
      entry_reads <= dq_reads;
      follow_sector <= lowest(dq_reads);
      entry_chain <= dq_segment_count;
      entry_mapped <= map_held || map_late;
    end else begin
      if (head_issue) begin
        entry_head_done <= 1'b1;
      end
      if (follow_issue) begin
        entry_reads <= follow_rest;
        follow_sector <= follow_next;
        entry_chain <= entry_chain - 2'd1;
      end
    end
  end

  // reads arrive in the next cycle
  assign seg_reserve = (head_issue && head_beat) || follow_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seg_arrives <= 1'b0;
      line_arrives <= 1'b0;
      side_arrives <= 1'b0;
      map_arrives <= 1'b0;
      map_held <= 1'b0;
    end else begin
      seg_arrives <= seg_reserve;
      line_arrives <= head_issue;
      side_arrives <= engine_side && !(head_issue && mapped_head);
      map_arrives <= map_issue;
      if (accept) begin
        map_held <= 1'b0;
      end else if (map_arrives) begin
        map_held <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (map_arrives) begin
      map_next <= map_rebased;
    end
  end

  // a mapped head's own side read is not its map
  always_ff @(posedge clk) begin
    if (accept && map_held) begin
      side_held[23:0] <= map_next;
    end else if (accept && map_late) begin
      side_held[23:0] <= map_rebased;
    end else if (side_arrives) begin
      side_held <= side_rdata;
    end
  end

  slice_decompressor #(
    .DECODE_TEXELS (DECODE_TEXELS)
  ) u_decompressor (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .seg_reserve     (seg_reserve),
    .seg_space       (seg_space),
    .seg_valid       (seg_arrives),
    .seg_data        (data_rdata),
    .line_valid      (head_issue),
    .line_compressed (entry_valid ? entry_compressed : dq_compressed),
    .line_port       (entry_valid ? entry_port : dq_port),
    .line_mask       (entry_valid ? entry_mask : dq_mask),
    .line_count      (entry_valid ? entry_segment_count : dq_segment_count),
    .line_space      (line_space),
    .header_valid    (line_arrives),
    .header          (side_rdata[23:0]),
    .beat_load_low   (beat_load_low),
    .beat_load_high  (beat_load_high),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_port       (beat_port),
    .beat_sector     (beat_sector),
    .beat_last       (beat_last),
    .idle            (decoder_idle)
  );

  slice_return u_return (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .beat_load_low  (beat_load_low),
    .beat_load_high (beat_load_high),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_port      (beat_port),
    .beat_sector    (beat_sector),
    .beat_last      (beat_last),
    .rsp_valid      (rsp_valid),
    .rsp_data       (rsp_data),
    .rsp_port       (rsp_port),
    .rsp_sector     (rsp_sector),
    .rsp_last       (rsp_last)
  );

  // eviction walk: every segment of the line goes to reclaim once
  assign walk_take = entry_valid && entry_evict && !walk_valid;
  assign walk_want = walk_valid && walk_state == WALK_READ && (walk_compressed ? walk_left != 2'd0 : walk_sectors != 4'd0);
  assign walk_issue = walk_want && !side_fill && !engine_side_need;
  assign walk_sector = lowest(walk_sectors);
  assign walk_rest = walk_sectors & ~(4'b0001 << walk_sector);

  always_comb begin
    emit = 1'b0;
    emit_segment = walk_segment;
    if (walk_valid && walk_state == WALK_READ) begin
      emit = !walk_want || walk_issue;
    end else if (walk_valid && walk_state == WALK_EMIT) begin
      emit = 1'b1;
      emit_segment = walk_map[8*map_slot(walk_sector, walk_head_sector) +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_valid <= 1'b0;
      walk_state <= WALK_READ;
    end else if (walk_take) begin
      walk_valid <= 1'b1;
      walk_state <= WALK_READ;
    end else if (walk_valid) begin
      case (walk_state)
        WALK_READ: begin
          if (!walk_want) begin
            walk_valid <= 1'b0;
          end else if (walk_issue) begin
            walk_state <= WALK_WAIT;
          end
        end
        WALK_WAIT: begin
          if (walk_compressed) begin
            walk_state <= WALK_READ;
          end else begin
            walk_state <= WALK_EMIT;
          end
        end
        default: begin
          if (walk_rest == 4'd0) begin
            walk_valid <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (walk_take) begin
      walk_compressed <= entry_compressed;
      walk_segment <= entry_head_segment;
      walk_left <= entry_segment_count;
      walk_head_sector <= entry_head_sector;
      walk_sectors <= entry_sector_mask & ~(4'b0001 << entry_head_sector);
    end else if (walk_state == WALK_WAIT) begin
      walk_segment <= side_rdata[31:24];
      walk_left <= walk_left - 2'd1;
      walk_map <= side_rdata[23:0];
    end else if (walk_state == WALK_EMIT) begin
      walk_sectors <= walk_rest;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rc_valid <= 1'b0;
    end else begin
      rc_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    rc_segment <= emit_segment;
  end

  assign ds_idle = !entry_valid && !walk_valid && !rc_valid && !seg_arrives && !line_arrives && !map_arrives && decoder_idle && !rsp_valid;

  mapped_head_beat: assert property (@(posedge clk) disable iff (!rst_n)
    !(accept && (map_held || map_late)) || (!dq_evict && !dq_compressed && dq_head_beat));

endmodule
