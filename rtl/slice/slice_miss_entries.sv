module slice_miss_entries
  import slice_types_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // from the tag stage
  input  logic         alloc_valid,
  input  logic [1:0]   alloc_entry,
  input  logic [30:0]  alloc_line,
  input  logic [1:0]   alloc_way,
  input  logic [3:0]   alloc_mask,
  input  logic         alloc_smiss,
  input  logic [7:0]   alloc_old_head,
  input  logic [1:0]   alloc_old_sector,
  input  logic [3:0]   alloc_old_mask,
  input  logic         merge_valid,
  input  logic [1:0]   merge_entry,
  input  logic [3:0]   merge_mask,
  input  logic [31:0]  res_segments,
  output logic [3:0]   entry_free,
  output logic [3:0]   entry_unsent,

  // miss request to the spine
  output logic         miss_valid,
  output logic [1:0]   miss_entry,
  output logic [30:0]  miss_line,
  output logic [3:0]   miss_mask,

  // fill beat from the fill distribution
  input  logic         fill_valid,
  input  logic [1:0]   fill_entry,
  input  logic [1:0]   fill_sector,
  input  logic         fill_last,
  input  logic [24:0]  fill_meta,
  input  logic [255:0] fill_data,

  // fill writes to the data stage
  output logic         fw_valid,
  output logic [7:0]   fw_segment,
  output logic [255:0] fw_data,
  output logic         fw_side_we,
  output logic [31:0]  fw_side,
  output logic         fs_valid,
  output logic [7:0]   fs_segment,
  output logic [31:0]  fs_side,

  // old sector map of a partly filled line, from the map fetch
  input  logic         capture_valid,
  input  logic [1:0]   capture_entry,
  input  logic [1:0]   capture_slot,
  input  logic [7:0]   capture_segment,
  input  logic         capture_done,

  // completion: final tag word, hit queue broadcast, unused segments
  output logic         cpl_valid,
  output logic [1:0]   cpl_entry,
  output logic [4:0]   cpl_set,
  output logic [1:0]   cpl_way,
  output logic [45:0]  cpl_word,
  output logic [7:0]   cpl_head,
  output logic         cpl_compressed,
  output logic [1:0]   cpl_count,
  output logic [1:0]   cpl_head_sector,
  output logic [3:0]   cpl_sectors,
  output logic         return_valid,
  output logic [7:0]   return_segment,

  output logic         idle
);

  // allocation and merge from the tag stage, registered so that the
  // compare ends at these flops
  logic        alloc_valid_q;
  logic [1:0]  alloc_entry_q;
  logic [30:0] alloc_line_q;
  logic [1:0]  alloc_way_q;
  logic [3:0]  alloc_mask_q;
  logic        alloc_smiss_q;
  logic [7:0]  alloc_old_head_q;
  logic [1:0]  alloc_old_sector_q;
  logic [3:0]  alloc_old_mask_q;
  logic        merge_valid_q;
  logic [1:0]  merge_entry_q;
  logic [3:0]  merge_mask_q;
  logic [31:0] res_segments_q;
  logic [3:0]  alloc_onehot;
  logic [3:0]  send_onehot;

  // entries
  logic [3:0]  busy;
  logic [3:0]  returning;
  logic [3:0]  unused [4];
  logic [3:0]  sent;
  logic [3:0]  filled;
  logic [3:0]  map_done;
  logic [3:0]  map_written;
  logic [3:0]  smiss;
  logic [3:0]  compressed;
  logic [30:0] line [4];
  logic [1:0]  way [4];
  logic [3:0]  mask [4];
  logic [7:0]  old_head [4];
  logic [1:0]  old_sector [4];
  logic [3:0]  old_mask [4];
  logic [31:0] res [4];
  logic [23:0] old_map [4];
  logic [1:0]  count [4];

  // fill input register
  logic         beat_valid;
  logic [1:0]   beat_entry;
  logic [1:0]   beat_sector;
  logic         beat_last;
  logic [24:0]  beat_meta;
  logic [255:0] beat_data;

  logic         send;
  logic [1:0]   send_entry;
  logic         beat_compressed;
  logic         beat_head;
  logic [31:0]  beat_res;
  logic [3:0]   beat_mask;
  logic [1:0]   beat_lowest;
  logic [1:0]   beat_next;
  logic         map_want;
  logic [1:0]   map_entry;
  logic         cpl_ready;
  logic [3:0]   final_mask;
  logic [1:0]   return_entry;
  logic [1:0]   return_slot;
  logic [3:0]   spare;
  logic [1:0]   final_lowest;
  tag_word_t    word;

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

  // sector held by map slot i of a head that holds sector head
  function automatic logic [1:0] slot_sector(input int i, input logic [1:0] head);
    return 2'(i) < head ? 2'(i) : 2'(i + 1);
  endfunction

  // the entry in the allocation register is taken and still open for a
  // merge. The entry sent in this cycle is closed, because a merge decided
  // now reaches it in the next cycle.
  assign alloc_onehot = alloc_valid_q ? 4'b0001 << alloc_entry_q : 4'd0;
  assign send_onehot = send ? 4'b0001 << send_entry : 4'd0;
  assign entry_free = ~busy & ~alloc_onehot;
  assign entry_unsent = (busy & ~sent & ~send_onehot) | alloc_onehot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_valid_q <= 1'b0;
      merge_valid_q <= 1'b0;
    end else begin
      alloc_valid_q <= alloc_valid;
      merge_valid_q <= merge_valid;
    end
  end

  always_ff @(posedge clk) begin
    alloc_entry_q <= alloc_entry;
    alloc_line_q <= alloc_line;
    alloc_way_q <= alloc_way;
    alloc_mask_q <= alloc_mask;
    alloc_smiss_q <= alloc_smiss;
    alloc_old_head_q <= alloc_old_head;
    alloc_old_sector_q <= alloc_old_sector;
    alloc_old_mask_q <= alloc_old_mask;
    merge_entry_q <= merge_entry;
    merge_mask_q <= merge_mask;
    res_segments_q <= res_segments;
  end

  // sender: one miss a cycle, the lowest unsent entry; a merge in the same
  // cycle still rides along
  always_comb begin
    send = 1'b0;
    send_entry = 2'd0;
    for (int e = 3; e >= 0; e--) begin
      if (busy[e] && !sent[e]) begin
        send = 1'b1;
        send_entry = 2'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_valid <= 1'b0;
    end else begin
      miss_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      miss_entry <= send_entry;
      miss_line <= line[send_entry];
      miss_mask <= mask[send_entry] | (merge_valid_q && merge_entry_q == send_entry ? merge_mask_q : 4'd0);
    end
  end

  // fill beats are registered at the slice edge and written in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_valid) begin
      beat_entry <= fill_entry;
      beat_sector <= fill_sector;
      beat_last <= fill_last;
      beat_meta <= fill_meta;
      beat_data <= fill_data;
    end
  end

  assign beat_res = res[beat_entry];
  assign beat_mask = mask[beat_entry];
  assign beat_lowest = lowest(beat_mask);
  assign beat_next = beat_sector + 2'd1;
  assign beat_compressed = beat_meta[24] && beat_mask == 4'b1111 && !smiss[beat_entry];
  assign beat_head = !smiss[beat_entry] && beat_sector == beat_lowest;

  // a compressed segment links the next one and the head carries the header;
  // a raw head maps the other sectors
  assign fw_valid = beat_valid;
  assign fw_segment = beat_res[8*beat_sector +: 8];
  assign fw_data = beat_data;
  assign fw_side_we = beat_compressed || beat_head;

  always_comb begin
    if (beat_compressed) begin
      fw_side[31:24] = beat_res[8*beat_next +: 8];
      fw_side[23:0] = beat_sector == 2'd0 ? beat_meta[23:0] : 24'd0;
    end else begin
      fw_side[31:24] = 8'd0;
      for (int i = 0; i < 3; i++) begin
        if (beat_mask[slot_sector(i, beat_sector)]) begin
          fw_side[8*i +: 8] = beat_res[8*slot_sector(i, beat_sector) +: 8];
        end else begin
          fw_side[8*i +: 8] = 8'd0;
        end
      end
    end
  end

  // extended map of a sector miss: old sectors from the map fetch, new ones
  // from the reservation, written in a cycle without a fill beat
  always_comb begin
    map_want = 1'b0;
    map_entry = 2'd0;
    for (int e = 3; e >= 0; e--) begin
      if (busy[e] && smiss[e] && filled[e] && map_done[e] && !map_written[e]) begin
        map_want = 1'b1;
        map_entry = 2'(e);
      end
    end
  end

  assign fs_valid = map_want && !beat_valid;
  assign fs_segment = old_head[map_entry];

  always_comb begin
    logic [1:0] sector;
    fs_side[31:24] = 8'd0;
    for (int i = 0; i < 3; i++) begin
      sector = slot_sector(i, old_sector[map_entry]);
      if (old_mask[map_entry][sector]) begin
        fs_side[8*i +: 8] = old_map[map_entry][8*i +: 8];
      end else if (mask[map_entry][sector]) begin
        fs_side[8*i +: 8] = res[map_entry][8*sector +: 8];
      end else begin
        fs_side[8*i +: 8] = 8'd0;
      end
    end
  end

  // completion, one entry a cycle
  always_comb begin
    cpl_ready = 1'b0;
    cpl_entry = 2'd0;
    for (int e = 3; e >= 0; e--) begin
      if (busy[e] && !returning[e] && filled[e] && (!smiss[e] || map_written[e])) begin
        cpl_ready = 1'b1;
        cpl_entry = 2'(e);
      end
    end
  end

  assign cpl_valid = cpl_ready;
  assign final_lowest = lowest(mask[cpl_entry]);

  always_comb begin
    if (smiss[cpl_entry]) begin
      final_mask = old_mask[cpl_entry] | mask[cpl_entry];
      cpl_head = old_head[cpl_entry];
      cpl_head_sector = old_sector[cpl_entry];
    end else if (compressed[cpl_entry]) begin
      final_mask = 4'b1111;
      cpl_head = res[cpl_entry][7:0];
      cpl_head_sector = 2'd0;
    end else begin
      final_mask = mask[cpl_entry];
      cpl_head = res[cpl_entry][8*final_lowest +: 8];
      cpl_head_sector = final_lowest;
    end
  end

  assign cpl_compressed = compressed[cpl_entry];
  assign cpl_count = compressed[cpl_entry] ? count[cpl_entry] : 2'd0;
  assign cpl_sectors = final_mask;
  assign cpl_set = line[cpl_entry][4:0];
  assign cpl_way = way[cpl_entry];

  always_comb begin
    word.tag = line[cpl_entry][30:5];
    word.valid = 1'b1;
    word.pending = 1'b0;
    word.compressed = cpl_compressed;
    word.sparse = smiss[cpl_entry] || mask[cpl_entry] != 4'b1111;
    word.mask = final_mask;
    word.head = cpl_head;
    word.count = cpl_count;
    word.head_sector = cpl_head_sector;
  end

  assign cpl_word = word;

  // a compressed line gives back the reserved segments past its last one,
  // one a cycle, and its entry stays busy until they are all back
  always_comb begin
    return_valid = 1'b0;
    return_entry = 2'd0;
    for (int e = 3; e >= 0; e--) begin
      if (returning[e]) begin
        return_valid = 1'b1;
        return_entry = 2'(e);
      end
    end
    return_slot = 2'd3;
    for (int j = 3; j >= 0; j--) begin
      if (unused[return_entry][j]) begin
        return_slot = 2'(j);
      end
    end
  end

  assign return_segment = res[return_entry][8*return_slot +: 8];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      spare[j] = compressed[cpl_entry] && 2'(j) > count[cpl_entry];
    end
  end

  // entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 4'd0;
      returning <= 4'd0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        if (alloc_valid_q && alloc_entry_q == 2'(e)) begin
          busy[e] <= 1'b1;
        end else if (cpl_valid && cpl_entry == 2'(e)) begin
          busy[e] <= spare != 4'd0;
          returning[e] <= spare != 4'd0;
        end else if (return_valid && return_entry == 2'(e) && (unused[e] & ~(4'b0001 << return_slot)) == 4'd0) begin
          busy[e] <= 1'b0;
          returning[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (cpl_valid && cpl_entry == 2'(e)) begin
        unused[e] <= spare;
      end else if (return_valid && return_entry == 2'(e)) begin
        unused[e] <= unused[e] & ~(4'b0001 << return_slot);
      end
    end
  end

  // each field has its own writers, so the late allocation decision does
  // not reach the fields that only fills and captures write
  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (alloc_valid_q && alloc_entry_q == 2'(e)) begin
        sent[e] <= 1'b0;
        smiss[e] <= alloc_smiss_q;
        line[e] <= alloc_line_q;
        way[e] <= alloc_way_q;
        old_head[e] <= alloc_old_head_q;
        old_sector[e] <= alloc_old_sector_q;
        old_mask[e] <= alloc_old_mask_q;
      end else if (send && send_entry == 2'(e)) begin
        sent[e] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (alloc_valid_q && alloc_entry_q == 2'(e)) begin
        mask[e] <= alloc_mask_q;
      end else if (merge_valid_q && merge_entry_q == 2'(e)) begin
        mask[e] <= mask[e] | merge_mask_q;
      end
      for (int s = 0; s < 4; s++) begin
        if (alloc_valid_q && alloc_entry_q == 2'(e) || merge_valid_q && merge_entry_q == 2'(e) && merge_mask_q[s]) begin
          res[e][8*s +: 8] <= res_segments_q[8*s +: 8];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (alloc_valid_q && alloc_entry_q == 2'(e)) begin
        filled[e] <= 1'b0;
      end else if (beat_valid && beat_last && beat_entry == 2'(e)) begin
        filled[e] <= 1'b1;
      end
      if (alloc_valid_q && alloc_entry_q == 2'(e)) begin
        map_done[e] <= !alloc_smiss_q;
      end else if (capture_done && capture_entry == 2'(e)) begin
        map_done[e] <= 1'b1;
      end
      if (alloc_valid_q && alloc_entry_q == 2'(e)) begin
        map_written[e] <= 1'b0;
      end else if (fs_valid && map_entry == 2'(e)) begin
        map_written[e] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (beat_valid && beat_last && beat_entry == 2'(e)) begin
        compressed[e] <= beat_compressed;
        count[e] <= beat_sector;
      end
      if (capture_valid && capture_entry == 2'(e)) begin
        // constant selects: yosys writes a variable one back as a partly
        // out-of-range select, which verilator reads wrongly
        for (int s = 0; s < 3; s++) begin
          if (capture_slot == 2'(s)) begin
            old_map[e][8*s +: 8] <= capture_segment;
          end
        end
      end
    end
  end

  assign idle = busy == 4'd0 && !alloc_valid_q && !beat_valid;

  // a fill beat belongs to a miss that has left
  fill_for_open_miss: assert property (@(posedge clk) disable iff (!rst_n)
    !beat_valid || busy[beat_entry] && sent[beat_entry] && !filled[beat_entry]);

  merge_before_send: assert property (@(posedge clk) disable iff (!rst_n)
    !merge_valid_q || busy[merge_entry_q] && !sent[merge_entry_q]);

endmodule
