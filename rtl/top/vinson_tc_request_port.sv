module vinson_tc_request_port (
  input  logic        clk,
  input  logic        rst_n,

  // texture unit pins
  input  logic        tu_valid,
  output logic        tu_ready,
  input  logic [32:0] tu_addr,
  input  logic [3:0]  tu_mask,

  // sparse ranges
  input  logic [3:0]   sparse_enable,
  input  logic [115:0] sparse_base,
  input  logic [115:0] sparse_limit,

  // crossbar
  input  logic        accepting,
  output logic        head_valid,
  output logic [32:0] head_addr,
  output logic [3:0]  head_mask,
  output logic        head_sparse,
  input  logic        head_grant
);

  logic        input_valid;
  logic        input_ready;
  logic [32:0] input_addr;
  logic [3:0]  input_mask;
  logic        input_sparse;
  logic        input_taken;

  // sparse-range check, split at the pin register into four segments of the line address:
  // tu_addr[32:25], [24:18], [17:11] and [10:4], segments 3 to 0. Bits 3n+2 to 3n of range n's above,
  // below and equal flags are segments 3 to 1, and bit n of the low flags is segment 0.
  logic [11:0]     tu_base_above;
  logic [11:0]     tu_base_equal;
  logic [3:0]      tu_base_low;
  logic [11:0]     tu_limit_below;
  logic [11:0]     tu_limit_equal;
  logic [3:0]      tu_limit_low;
  logic [11:0]     input_base_above;
  logic [11:0]     input_base_equal;
  logic [3:0]      input_base_low;
  logic [11:0]     input_limit_below;
  logic [11:0]     input_limit_equal;
  logic [3:0]      input_limit_low;
  logic [3:0]      input_above_base;
  logic [3:0]      input_below_limit;

  logic [1:0]  held;
  logic [32:0] buffer_addr [2];
  logic [3:0]  buffer_mask [2];
  logic        buffer_sparse [2];
  logic        write_slot;
  logic        read_slot;

  // The sparse-range check is split across the pin register. Whole, behind the register, it and the wire
  // to the crossbar in the spine's middle met the period only after many threshold swaps; whole, ahead of
  // it, it took 546 ps of the 533 ps that the pin budget leaves; split in two halves of 15 and 14 bits,
  // the halves' carry chains still missed by 66 ps once the clock tree was built. Ahead of the register
  // each range's base and limit are now compared with the address in four segments of 8, 7, 7 and 7 bits,
  // and behind it the segments are joined from the most significant down, in three gate levels.
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      tu_base_above[3*n+2] = sparse_enable[n] && tu_addr[32:25] > sparse_base[29*n+21 +: 8];
      tu_base_equal[3*n+2] = sparse_enable[n] && tu_addr[32:25] == sparse_base[29*n+21 +: 8];
      tu_base_above[3*n+1] = tu_addr[24:18] > sparse_base[29*n+14 +: 7];
      tu_base_equal[3*n+1] = tu_addr[24:18] == sparse_base[29*n+14 +: 7];
      tu_base_above[3*n+0] = tu_addr[17:11] > sparse_base[29*n+7 +: 7];
      tu_base_equal[3*n+0] = tu_addr[17:11] == sparse_base[29*n+7 +: 7];
      tu_base_low[n] = tu_addr[10:4] >= sparse_base[29*n +: 7];
      tu_limit_below[3*n+2] = tu_addr[32:25] < sparse_limit[29*n+21 +: 8];
      tu_limit_equal[3*n+2] = tu_addr[32:25] == sparse_limit[29*n+21 +: 8];
      tu_limit_below[3*n+1] = tu_addr[24:18] < sparse_limit[29*n+14 +: 7];
      tu_limit_equal[3*n+1] = tu_addr[24:18] == sparse_limit[29*n+14 +: 7];
      tu_limit_below[3*n+0] = tu_addr[17:11] < sparse_limit[29*n+7 +: 7];
      tu_limit_equal[3*n+0] = tu_addr[17:11] == sparse_limit[29*n+7 +: 7];
      tu_limit_low[n] = tu_addr[10:4] <= sparse_limit[29*n +: 7];
    end
  end

  always_comb begin
    input_sparse = 1'b0;
    for (int n = 0; n < 4; n++) begin
      input_above_base[n] = input_base_above[3*n+2] || input_base_equal[3*n+2] && (input_base_above[3*n+1]
          || input_base_equal[3*n+1] && (input_base_above[3*n+0] || input_base_equal[3*n+0] && input_base_low[n]));
      input_below_limit[n] = input_limit_below[3*n+2] || input_limit_equal[3*n+2] && (input_limit_below[3*n+1]
          || input_limit_equal[3*n+1] && (input_limit_below[3*n+0] || input_limit_equal[3*n+0] && input_limit_low[n]));
      if (input_above_base[n] && input_below_limit[n]) begin
        input_sparse = 1'b1;
      end
    end
  end

  // pin registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_ready <= 1'b0;
    end else begin
      input_valid <= tu_valid;
      input_ready <= tu_ready;
    end
  end

  always_ff @(posedge clk) begin
    input_addr <= tu_addr;
    input_mask <= tu_mask;
    input_base_above <= tu_base_above;
    input_base_equal <= tu_base_equal;
    input_base_low <= tu_base_low;
    input_limit_below <= tu_limit_below;
    input_limit_equal <= tu_limit_equal;
    input_limit_low <= tu_limit_low;
  end

  assign input_taken = input_valid & input_ready;

  // Two-entry ring. Every request taken is written, so the grant, which comes late from the arbiters,
  // moves only the read slot and the count. A request granted straight from the pin register is written
  // and read in the same cycle, and with two held, a request taken while the head leaves overwrites it.
  assign head_valid = (held != 2'd0) | input_taken;
  assign head_addr = (held != 2'd0) ? buffer_addr[read_slot] : input_addr;
  assign head_mask = (held != 2'd0) ? buffer_mask[read_slot] : input_mask;
  assign head_sparse = (held != 2'd0) ? buffer_sparse[read_slot] : input_sparse;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 2'd0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
    end else begin
      held <= held + {1'b0, input_taken} - {1'b0, head_grant};
      if (input_taken) begin
        write_slot <= ~write_slot;
      end
      if (head_grant) begin
        read_slot <= ~read_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (input_taken) begin
      buffer_addr[write_slot] <= input_addr;
      buffer_mask[write_slot] <= input_mask;
      buffer_sparse[write_slot] <= input_sparse;
    end
  end

  // ready for the next cycle assumes no grant in the two cycles after it, so
  // a request taken while ready was high always finds a place
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tu_ready <= 1'b0;
    end else begin
      tu_ready <= accepting & ({1'b0, held} + {2'b00, input_taken} + {2'b00, tu_ready} - {2'b00, head_grant} <= 3'd1);
    end
  end

  buffer_never_overflows: assert property (@(posedge clk) disable iff (!rst_n)
    !(input_taken && held == 2'd2 && !head_grant));

endmodule
