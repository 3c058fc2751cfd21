module slice_free_pool (
  input  logic        clk,
  input  logic        rst_n,

  // every segment free at the end of an invalidation walk
  input  logic        free_all,

  // reservation takes the first candidates
  input  logic [2:0]  take_count,
  output logic [2:0]  cand_count,
  output logic [31:0] cand_segments,
  output logic [8:0]  free_count,

  // segments back to the pool
  input  logic        reclaim_valid,
  input  logic [7:0]  reclaim_segment,
  input  logic        return_valid,
  input  logic [7:0]  return_segment
);

  logic [255:0] bitmap;
  logic [3:0][7:0] cand;
  logic [3:0][7:0] cand_loaded;
  logic [2:0]   count_loaded;
  logic [8:0]   free_loaded;
  logic [2:0]   taken_count;
  logic [1:0]   phase;
  logic [7:0]   pick [4];
  logic [3:0]   pick_valid;
  logic [7:0]   picked [4];
  logic [3:0]   picked_valid;
  logic [7:0]   found [4];
  logic [2:0]   found_count;
  logic [7:0]   merged [4];
  logic [2:0]   room;
  logic [2:0]   used_count;
  logic [255:0] taken;
  logic [255:0] freed;
  logic [3:0]   pick_used;
  logic [8:0]   free_base;

  // picking takes three cycles: the first chooses a group of sixteen at each
  // end of each half, the second finds the bit inside it, and the third
  // loads the candidates and clears the bitmap. Only frees reach the bitmap
  // in between, so the picks stay free.
  logic [1:0]  half_any;
  logic [2:0]  first_group [2];
  logic [2:0]  last_group [2];
  logic [15:0] first_word [2];
  logic [15:0] last_word [2];
  logic [1:0]  group_any_q;
  logic [1:0]  same_group_q;
  logic [2:0]  first_group_q [2];
  logic [2:0]  last_group_q [2];
  logic [15:0] first_word_q [2];
  logic [15:0] last_word_q [2];

  function automatic logic [3:0] first_bit(input logic [15:0] word);
    logic [3:0] index;
    index = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (word[i]) begin
        index = 4'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [3:0] last_bit(input logic [15:0] word);
    logic [3:0] index;
    index = 4'd0;
    for (int i = 0; i < 16; i++) begin
      if (word[i]) begin
        index = 4'(i);
      end
    end
    return index;
  endfunction

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      logic [7:0] group_any;
      for (int g = 0; g < 8; g++) begin
        group_any[g] = |bitmap[128*h + 16*g +: 16];
      end
      half_any[h] = |group_any;
      first_group[h] = 3'd0;
      for (int g = 7; g >= 0; g--) begin
        if (group_any[g]) begin
          first_group[h] = 3'(g);
        end
      end
      last_group[h] = 3'd0;
      for (int g = 0; g < 8; g++) begin
        if (group_any[g]) begin
          last_group[h] = 3'(g);
        end
      end
      first_word[h] = bitmap[128*h + 16*first_group[h] +: 16];
      last_word[h] = bitmap[128*h + 16*last_group[h] +: 16];
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 2'd0) begin
      for (int h = 0; h < 2; h++) begin
        group_any_q[h] <= half_any[h];
        same_group_q[h] <= first_group[h] == last_group[h];
        first_group_q[h] <= first_group[h];
        last_group_q[h] <= last_group[h];
        first_word_q[h] <= first_word[h];
        last_word_q[h] <= last_word[h];
      end
    end
  end

  // four picks, from both ends of each half of the bitmap
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      logic [3:0] low;
      logic [3:0] high;
      low = first_bit(first_word_q[h]);
      high = last_bit(last_word_q[h]);
      pick[2*h] = {1'(h), first_group_q[h], low};
      pick[2*h+1] = {1'(h), last_group_q[h], high};
      pick_valid[2*h] = group_any_q[h];
      pick_valid[2*h+1] = group_any_q[h] && (!same_group_q[h] || low != high);
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 2'd1) begin
      for (int i = 0; i < 4; i++) begin
        picked[i] <= pick[i];
      end
      picked_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || free_all) begin
      phase <= 2'd0;
    end else begin
      phase <= phase == 2'd2 ? 2'd0 : phase + 2'd1;
    end
  end

  // valid picks in order: the lower half gives none, one or two, then the
  // upper half
  always_comb begin
    found[0] = picked_valid[0] ? picked[0] : picked[2];
    found[1] = picked_valid[1] ? picked[1] : (picked_valid[0] ? picked[2] : picked[3]);
    found[2] = picked_valid[1] ? picked[2] : picked[3];
    found[3] = picked[3];
    found_count = 3'(picked_valid[0]) + 3'(picked_valid[1]) + 3'(picked_valid[2]) + 3'(picked_valid[3]);
  end

  assign room = phase == 2'd2 ? 3'd4 - cand_count : 3'd0;
  assign used_count = room < found_count ? room : found_count;

  // top up what the last reservation left
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      merged[j] = cand[j];
      for (int k = 0; k < 4; k++) begin
        if (3'(j) >= cand_count && 3'(j) - cand_count == 3'(k)) begin
          merged[j] = found[k];
        end
      end
    end
  end

  // a pick is loaded when fewer valid picks than the room come before it;
  // each half clears only its own two picks
  always_comb begin
    logic [2:0] rank;
    rank = 3'd0;
    for (int i = 0; i < 4; i++) begin
      pick_used[i] = picked_valid[i] && rank < used_count;
      rank = rank + 3'(picked_valid[i]);
    end
  end

  // decoders built from two one-hot halves of the segment number
  function automatic logic [255:0] decode(input logic enable, input logic [7:0] segment);
    logic [15:0]  low;
    logic [15:0]  high;
    logic [255:0] bits;
    low = 16'd1 << segment[3:0];
    high = enable ? 16'd1 << segment[7:4] : 16'd0;
    for (int h = 0; h < 16; h++) begin
      for (int l = 0; l < 16; l++) begin
        bits[16*h + l] = high[h] && low[l];
      end
    end
    return bits;
  endfunction

  assign taken = decode(pick_used[0], picked[0]) | decode(pick_used[1], picked[1]) |
                 decode(pick_used[2], picked[2]) | decode(pick_used[3], picked[3]);
  assign freed = decode(reclaim_valid, reclaim_segment) | decode(return_valid, return_segment);

  assign free_base = free_count + 9'(reclaim_valid) + 9'(return_valid);

  // a reservation is registered and applied in the next cycle, so the
  // compare ends at take_count and the shift starts from registers
  always_ff @(posedge clk) begin
    if (!rst_n || free_all) begin
      bitmap <= '1;
      count_loaded <= 3'd0;
      free_loaded <= 9'd256;
      taken_count <= 3'd0;
    end else begin
      bitmap <= (bitmap & ~taken) | freed;
      count_loaded <= cand_count + used_count;
      free_loaded <= free_base;
      taken_count <= take_count;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      cand_loaded[j] <= merged[j];
    end
  end

  // candidates and counts left after the last reservation
  assign cand_count = count_loaded - taken_count;
  assign free_count = free_loaded - 9'(taken_count);

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      cand[j] = cand_loaded[j];
      for (int k = 1; k < 4; k++) begin
        if (taken_count == 3'(k) && j + k < 4) begin
          cand[j] = cand_loaded[j+k];
        end
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      cand_segments[8*j +: 8] = cand[j];
    end
  end

  // a segment is never freed twice
  no_double_free: assert property (@(posedge clk) disable iff (!rst_n || free_all)
    (freed & bitmap) == '0);

  no_free_of_candidate: assert property (@(posedge clk) disable iff (!rst_n || free_all)
    !((cand_count > 3'd0 && freed[cand[0]]) || (cand_count > 3'd1 && freed[cand[1]]) ||
      (cand_count > 3'd2 && freed[cand[2]]) || (cand_count > 3'd3 && freed[cand[3]])));

  no_over_take: assert property (@(posedge clk) disable iff (!rst_n)
    take_count <= cand_count);

endmodule
