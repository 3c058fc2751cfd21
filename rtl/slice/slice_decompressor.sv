module slice_decompressor #(
  parameter int DECODE_TEXELS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // segment buffer
  input  logic         seg_reserve,
  output logic         seg_space,
  input  logic         seg_valid,
  input  logic [255:0] seg_data,

  // line descriptors, in the cycle of the head read
  input  logic         line_valid,
  input  logic         line_compressed,
  input  logic [1:0]   line_port,
  input  logic [3:0]   line_mask,
  input  logic [1:0]   line_count,
  output logic         line_space,

  // head's side word of the line issued in the cycle before
  input  logic         header_valid,
  input  logic [23:0]  header,

  // beats for the return register
  output logic         beat_load_low,
  output logic         beat_load_high,
  output logic         beat_valid,
  output logic [255:0] beat_data,
  output logic [1:0]   beat_port,
  output logic [1:0]   beat_sector,
  output logic         beat_last,

  output logic         idle
);

  // two sub-blocks a cycle at 8 texels, one at 4; the rotator window holds a raw sector,
  // or at 8 texels both sub-blocks of the widest sector (20 halfwords)
  localparam bit DUAL = DECODE_TEXELS >= 8;
  localparam int WINDOW = DUAL ? 20 : 16;

  // segment buffer
  logic [1023:0] view;
  logic [2:0]    reserve_ptr;
  logic [2:0]    reserve_next;
  logic          space_kept;
  logic          space_taken;
  logic [2:0]    write_ptr;
  logic [2:0]    tail_ptr;
  logic [2:0]    tail_next;
  logic [2:0]    tail_written;
  logic          tail_behind;

  // line queue
  logic [1:0]    queue_count;
  logic          queue_read;
  logic          queue_write;
  logic          queue_compressed [2];
  logic [1:0]    queue_port [2];
  logic [3:0]    queue_mask [2];
  logic [1:0]    queue_segments [2];
  logic [23:0]   queue_header [2];
  logic [5:0]    queue_starts [2][1:4];
  logic [13:0]   queue_upper [2];
  logic          push;
  logic          pop;
  logic          take;
  logic          pushed;
  logic          pushed_slot;
  logic          from_queue;
  logic [1:0]    queue_first;
  logic [5:0]    queue_start [1:4];
  logic [5:0]    queue_offset [8];
  logic [3:0]    take_mask;

  // header sums
  logic          header_now;
  logic          queue_header_now;
  logic          header_to_line;
  logic [23:0]   header_starts;
  logic [5:0]    header_start [1:4];
  logic [13:0]   header_upper;
  logic [3:0]    header_lead;
  logic [4:0]    header_first;
  logic [4:0]    header_third;
  logic [4:0]    header_offset [4];
  logic          head_fits;

  // line being extracted
  logic          active;
  logic          compressed;
  logic          known;
  logic          placed;
  logic [1:0]    port;
  logic [3:0]    mask;
  logic [1:0]    sector;
  logic          half;
  logic [2:0]    base_ptr;
  logic [1:0]    count;
  logic [2:0]    have;
  logic [23:0]   codes;
  logic [13:0]   upper_lengths;
  logic [5:0]    lower_start [1:4];
  logic [5:0]    upper_start [5:7];
  logic [5:0]    next_upper [5:7];
  logic          upper_pending;
  logic          upper_known;
  logic          load_line;
  logic          gclk_line;
  logic          gclk_upper;

  // sequencing
  logic [3:0]    rest;
  logic [1:0]    next_sector;
  logic [1:0]    next_first_segment;
  logic [2:0]    arrived;
  logic [6:0]    sector_end;
  logic          sector_ready;
  logic          ready_known;
  logic          ready_early;
  logic          ready;
  logic          finish;
  logic          finish_known;
  logic          done_known;
  logic          done_next;
  logic          empty;

  // state of the next cycle
  logic [2:0]    base_take;
  logic [2:0]    base_next;
  logic [1:0]    sector_next;
  logic          half_next;
  logic          compressed_next;
  logic          placed_next;
  logic [5:0]    offset_now [8];
  logic [2:0]    stay0;
  logic [2:0]    step0;
  logic [5:0]    take_position0;
  logic [5:0]    stay_position0;
  logic [5:0]    step_position0;
  logic [5:0]    early_position0;
  logic [5:0]    position_next0;

  // extraction
  logic [5:0]    position0;
  logic [2:0]    sub_block0;
  logic [2:0]    code0;
  logic [16*WINDOW-1:0] window0;

  // decompressor register
  logic          gclk_window;
  logic          held_fire;
  logic          held_low;
  logic          held_high;
  logic          held_raw;
  logic [1:0]    held_port;
  logic [1:0]    held_sector;
  logic          held_last;
  logic [7:0]    held_select0;
  logic [255:0]  held_window0;
  logic [127:0]  texels0;
  logic [127:0]  texels1;

  function automatic logic [3:0] width_of(input logic [2:0] code);
    return (code == 3'd7) ? 4'd8 : {1'b0, code};
  endfunction

  // starts of sub-blocks 1 to 4 in halfwords, at most two adders deep
  function automatic logic [23:0] lower_starts(input logic [11:0] lower_codes);
    logic [5:0] length;
    logic [23:0] starts;
    length = 6'd4 + {2'b0, width_of(lower_codes[2:0])} + {2'b0, width_of(lower_codes[5:3])};
    starts[5:0] = 6'd2 + {2'b0, width_of(lower_codes[2:0])};
    starts[11:6] = length;
    starts[17:12] = length + 6'd2 + {2'b0, width_of(lower_codes[8:6])};
    starts[23:18] = length + 6'd4 + {2'b0, width_of(lower_codes[8:6])} + {2'b0, width_of(lower_codes[11:9])};
    return starts;
  endfunction

  // position of a halfword offset below 32 in a line based at slot base
  function automatic logic [5:0] header_position(input logic [1:0] base, input logic [4:0] offset);
    return {base + {1'b0, offset[4]}, offset[3:0]};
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

  // segment buffer, four slots in reservation order
  for (genvar i = 0; i < 4; i++) begin : g_slot
    logic         write;
    logic         gclk;
    logic [255:0] data;

    assign write = seg_valid && write_ptr[1:0] == i;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (write),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      data <= seg_data;
    end

    // the arriving segment is extracted in the cycle it is read out
    assign view[256*i +: 256] = write ? seg_data : data;
  end

  assign reserve_next = reserve_ptr + {2'b0, seg_reserve};

  // the reservation comes late from the tag compare, so the room is compared for both outcomes ahead of it
  assign space_kept = tail_next != (reserve_ptr ^ 3'b100);
  assign space_taken = tail_next != ((reserve_ptr + 3'd1) ^ 3'b100);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserve_ptr <= '0;
      write_ptr <= '0;
      tail_ptr <= '0;
      seg_space <= 1'b1;
    end else begin
      reserve_ptr <= reserve_next;
      write_ptr <= write_ptr + {2'b0, seg_valid};
      tail_ptr <= tail_next;
      seg_space <= seg_reserve ? space_taken : space_kept;
    end
  end

  // two-entry line queue, circular so that a pop moves no data; a queued line's header
  // arrives one cycle after its push. A line that ends on its header's arrival is left
  // empty and hands over a cycle later, which keeps the side macro's read data out of
  // the queue controls and the slot release.
  assign take = (!active || done_known || empty) && (queue_count != 2'd0 || line_valid);
  assign pop = take && queue_count != 2'd0;
  assign push = line_valid && !(take && queue_count == 2'd0);
  assign line_space = queue_count != 2'd2;
  assign take_mask = pop ? queue_mask[queue_read] : line_mask;
  assign header_now = pushed && pushed_slot == queue_read;
  assign header_to_line = header_valid && (pushed ? pop && header_now : active && compressed && !known);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_read <= 1'b0;
      queue_write <= 1'b0;
      pushed <= 1'b0;
    end else begin
      queue_count <= queue_count + {1'b0, push} - {1'b0, pop};
      queue_read <= queue_read ^ pop;
      queue_write <= queue_write ^ push;
      pushed <= push;
    end
  end

  // queue head; sectors 2 and 3 of a queued line are placed after their own step
  assign from_queue = queue_count != 2'd0;
  assign queue_first = lowest(queue_mask[queue_read]);
  assign queue_header_now = header_valid && header_now;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      queue_offset[j] = '0;
    end
    for (int j = 1; j < 5; j++) begin
      queue_start[j] = queue_starts[queue_read][j];
      queue_offset[j] = queue_start[j];
    end
  end

  always_ff @(posedge clk) begin
    pushed_slot <= queue_write;
    if (header_valid && pushed) begin
      queue_header[pushed_slot] <= header;
      for (int j = 1; j < 5; j++) begin
        queue_starts[pushed_slot][j] <= header_start[j];
      end
      queue_upper[pushed_slot] <= header_upper;
    end
    if (push) begin
      queue_compressed[queue_write] <= line_compressed;
      queue_port[queue_write] <= line_port;
      queue_mask[queue_write] <= line_mask;
      queue_segments[queue_write] <= line_count;
    end
  end

  // sub-block starts: those of sectors 0 and 1 are summed as the header arrives, into the
  // line or its queue entry, and those of sectors 2 and 3 one cycle after the line loads
  assign header_starts = lower_starts(header[11:0]);

  always_comb begin
    for (int j = 1; j < 5; j++) begin
      header_start[j] = header_starts[6*j-6 +: 6];
    end
  end

  // flat sums for placing sectors 0 and 1 as the header arrives
  assign header_lead = 4'd2 + width_of(header[2:0]);
  assign header_first = 5'd4 + {1'b0, width_of(header[2:0])} + {1'b0, width_of(header[5:3])};
  assign header_third = 5'd6 + {1'b0, width_of(header[2:0])} + {1'b0, width_of(header[5:3])} + {1'b0, width_of(header[8:6])};
  assign header_offset[0] = 5'd0;
  assign header_offset[1] = {1'b0, header_lead};
  assign header_offset[2] = header_first;
  assign header_offset[3] = header_third;

  // sector 0 fits the head segment unless one of its widths is 8 and the other at least 5
  assign head_fits = !((header[2:0] == 3'd7 && header[5:3] >= 3'd5) || (header[5:3] == 3'd7 && header[2:0] >= 3'd5));

  // lengths from sub-block 4 to the starts of sub-blocks 5, 6 and 7
  assign header_upper[3:0] = 4'd2 + width_of(header[14:12]);
  assign header_upper[8:4] = 5'd4 + {1'b0, width_of(header[14:12])} + {1'b0, width_of(header[17:15])};
  assign header_upper[13:9] = 5'd6 + {1'b0, width_of(header[14:12])} + {1'b0, width_of(header[17:15])} + {1'b0, width_of(header[20:18])};

  always_comb begin
    next_upper[5] = lower_start[4] + {2'b0, upper_lengths[3:0]};
    next_upper[6] = lower_start[4] + {1'b0, upper_lengths[8:4]};
    next_upper[7] = lower_start[4] + {1'b0, upper_lengths[13:9]};
  end

  assign load_line = (take && pop) || header_to_line;

  clock_gate u_gate_line (
    .clk     (clk),
    .enable  (load_line),
    .scan_en (scan_en),
    .gclk    (gclk_line)
  );

  always_ff @(posedge gclk_line) begin
    codes <= header_to_line ? header : queue_header[queue_read];
    upper_lengths <= header_to_line ? header_upper : queue_upper[queue_read];
    for (int j = 1; j < 5; j++) begin
      lower_start[j] <= header_to_line ? header_start[j] : queue_start[j];
    end
  end

  clock_gate u_gate_upper (
    .clk     (clk),
    .enable  (upper_pending),
    .scan_en (scan_en),
    .gclk    (gclk_upper)
  );

  always_ff @(posedge gclk_upper) begin
    for (int j = 5; j < 8; j++) begin
      upper_start[j] <= next_upper[j];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper_pending <= 1'b0;
      upper_known <= 1'b0;
    end else begin
      upper_pending <= load_line;
      upper_known <= !load_line && (upper_known || upper_pending);
    end
  end

  // line being extracted
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      mask <= '0;
      sector <= '0;
      half <= 1'b0;
      placed <= 1'b0;
    end else begin
      if (take) begin
        active <= 1'b1;
        mask <= take_mask;
      end else if (done_known || empty) begin
        active <= 1'b0;
      end
      if (!take && finish) begin
        mask <= rest;
      end
      sector <= sector_next;
      half <= half_next;
      placed <= placed_next;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      compressed <= compressed_next;
      port <= pop ? queue_port[queue_read] : line_port;
      base_ptr <= base_next;
      count <= pop ? queue_segments[queue_read] : line_count;
      known <= pop || !line_compressed;
    end else if (header_to_line) begin
      known <= 1'b1;
    end
  end

  // sectors in ascending order
  assign rest = mask & ~(4'b0001 << sector);
  assign next_sector = lowest(rest);

  // the last sector ends in the last segment
  always_comb begin
    case (sector)
      2'd0: sector_end = {1'b0, lower_start[2]};
      2'd1: sector_end = {1'b0, lower_start[4]};
      2'd2: sector_end = {1'b0, upper_start[6]};
      default: sector_end = {count, 4'd0} + 7'd1;
    endcase
  end

  assign arrived = have + {2'b0, seg_valid};
  assign sector_ready = (sector[1] ? upper_known : 1'b1) && {arrived, 4'd0} >= sector_end;

  // A compressed line that leaves sectors out can release slots that its last reads have not
  // written yet. A raw line taken meanwhile waits until the tail slot holds its own segment.
  assign tail_written = write_ptr - tail_ptr;
  assign tail_behind = tail_written[2] && tail_written[1:0] != 2'd0;

  // a compressed sector waits for the segment holding its last bit; before the head's
  // header is registered only sector 0 can go, and only if it ends in the head segment
  always_comb begin
    if (!active || mask == 4'd0) begin
      ready_known = 1'b0;
    end else if (!compressed) begin
      ready_known = (seg_valid || tail_written != 3'd0) && !tail_behind;
    end else begin
      ready_known = known && placed && sector_ready;
    end
  end

  assign ready_early = active && compressed && !known && header_valid && mask[0] && arrived != 3'd0 && head_fits;
  assign ready = ready_known || ready_early;

  assign finish = ready && (!compressed || DUAL || half);
  assign finish_known = ready_known && (!compressed || DUAL || half);
  assign done_known = finish_known && rest == 4'd0;
  assign empty = active && mask == 4'd0;

  // The last sector of a compressed line is extracted in the next cycle for certain once its
  // segments have all arrived, or at 4 texels once its first half is out. Its slots are
  // released a cycle early, so that a read reserved in that cycle writes its slot after the
  // last use.
  assign done_next = compressed && (DUAL ? finish_known && rest != 4'd0 && (rest & (rest - 4'd1)) == 4'd0
                                           && arrived == {1'b0, count} + 3'd1 && (!next_sector[1] || upper_known || upper_pending)
                                         : ready_known && !half && rest == 4'd0);

  // segment holding the first halfword of the next sector; sector 2's start stands in for
  // sector 3's until the upper starts are known
  always_comb begin
    case (next_sector)
      2'd1: next_first_segment = lower_start[2][5:4];
      2'd2: next_first_segment = lower_start[4][5:4];
      default: next_first_segment = upper_known ? upper_start[6][5:4] : lower_start[4][5:4];
    endcase
  end

  // slots behind the next sector's first halfword are released
  always_comb begin
    tail_next = tail_ptr;
    if (finish_known && !compressed) begin
      tail_next = tail_ptr + 3'd1;
    end else if (done_known || done_next || empty) begin
      tail_next = base_ptr + {1'b0, count} + 3'd1;
    end else if (finish_known) begin
      tail_next = base_ptr + {1'b0, next_first_segment};
    end
  end

  // state of the next cycle; a line taken now starts where the current one ends
  assign base_take = !active ? tail_ptr : (compressed ? base_ptr + {1'b0, count} + 3'd1 : tail_ptr + 3'd1);
  assign base_next = take ? base_take : base_ptr;
  assign sector_next = take ? lowest(take_mask) : (finish ? next_sector : sector);
  assign half_next = !DUAL && compressed && ready && !half;
  assign compressed_next = pop ? queue_compressed[queue_read] : (take ? line_compressed : compressed);

  always_ff @(posedge clk) begin
    if (take) begin
      have <= write_ptr + {2'b0, seg_valid} - base_take;
    end else begin
      have <= arrived;
    end
  end

  always_comb begin
    for (int j = 1; j < 5; j++) begin
      offset_now[j] = lower_start[j];
    end
    for (int j = 5; j < 8; j++) begin
      offset_now[j] = upper_pending ? next_upper[j] : upper_start[j];
    end
    offset_now[0] = '0;
  end

  // Rotator positions are registered, because each bit selects several hundred muxes.
  // The candidates for staying, the next half and the next sector are formed first and
  // picked last, so that the ready decisions stay at the end of the path. An early
  // decode implies a header for the current line and no take. A header that arrives
  // from the side macro in this cycle places sectors 0 and 1 only.
  assign stay0 = {sector, DUAL ? 1'b0 : half};
  assign step0 = DUAL ? {next_sector, 1'b0} : (half ? {next_sector, 1'b0} : {sector, 1'b1});
  assign take_position0 = {base_take[1:0], 4'd0} + ((from_queue && queue_compressed[queue_read] && !queue_header_now) ? queue_offset[{queue_first, 1'b0}] : 6'd0);
  assign stay_position0 = {base_ptr[1:0], 4'd0} + offset_now[stay0];
  assign step_position0 = {base_ptr[1:0], 4'd0} + offset_now[step0];

  always_comb begin
    placed_next = 1'b1;
    if (take) begin
      position_next0 = take_position0;
      placed_next = !(from_queue && queue_header_now && queue_first != 2'd0);
    end else if (!compressed) begin
      position_next0 = {tail_ptr[1:0] + {1'b0, finish_known}, 4'd0};
    end else if (header_to_line) begin
      position_next0 = header_position(base_ptr[1:0], header_offset[stay0[1:0]]);
      placed_next = !sector_next[1];
    end else begin
      position_next0 = ready_known ? step_position0 : stay_position0;
    end
  end

  assign early_position0 = header_position(base_ptr[1:0], header_offset[step0[1:0]]);

  always_ff @(posedge clk) begin
    position0 <= ready_early ? early_position0 : position_next0;
  end

  // extraction
  assign sub_block0 = {sector, DUAL ? 1'b0 : half};
  assign code0 = known ? codes[3*sub_block0 +: 3] : header[2:0];

  slice_decode_rotate #(
    .WINDOW (WINDOW)
  ) u_rotate0 (
    .segments (view),
    .position (position0),
    .window   (window0)
  );

  // decompressor register; it is clocked while a line is active and read only after a
  // fire, which keeps the side macro's read data off the clock gate enable
  clock_gate u_gate_window (
    .clk     (clk),
    .enable  (active),
    .scan_en (scan_en),
    .gclk    (gclk_window)
  );

  always_ff @(posedge gclk_window) begin
    held_window0 <= window0[255:0];
    held_select0 <= 8'b1 << code0;
    held_raw <= !compressed;
    held_low <= !compressed || DUAL || !half;
    held_high <= finish;
    held_port <= port;
    held_sector <= sector;
    held_last <= rest == 4'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_fire <= 1'b0;
    end else begin
      held_fire <= ready;
    end
  end

  // delta add
  slice_decode_sub_block u_sub_block0 (
    .bits        (held_window0[159:0]),
    .code_select (held_select0),
    .texels      (texels0)
  );

  if (DUAL) begin : g_dual
    logic [2:0]   code1;
    logic [159:0] window1;
    logic [7:0]   held_select1;
    logic [159:0] held_window1;

    // the odd sub-block follows the even one by 2 + w halfwords
    assign code1 = known ? codes[3*{sector, 1'b1} +: 3] : header[5:3];

    always_comb begin
      case (code0)
        3'd0: window1 = window0[32 +: 160];
        3'd1: window1 = window0[48 +: 160];
        3'd2: window1 = window0[64 +: 160];
        3'd3: window1 = window0[80 +: 160];
        3'd4: window1 = window0[96 +: 160];
        3'd5: window1 = window0[112 +: 160];
        3'd6: window1 = window0[128 +: 160];
        default: window1 = window0[160 +: 160];
      endcase
    end

    always_ff @(posedge gclk_window) begin
      held_window1 <= window1;
      held_select1 <= 8'b1 << code1;
    end

    slice_decode_sub_block u_sub_block1 (
      .bits        (held_window1),
      .code_select (held_select1),
      .texels      (texels1)
    );
  end else begin : g_single
    assign texels1 = texels0;
  end

  assign beat_load_low = held_fire && held_low;
  assign beat_load_high = held_fire && held_high;
  assign beat_valid = held_fire && held_high;
  assign beat_data[127:0] = held_raw ? held_window0[127:0] : texels0;
  assign beat_data[255:128] = held_raw ? held_window0[255:128] : texels1;
  assign beat_port = held_port;
  assign beat_sector = held_sector;
  assign beat_last = held_last;

  assign idle = !active && queue_count == 2'd0 && reserve_ptr == tail_ptr && !held_fire;

endmodule
