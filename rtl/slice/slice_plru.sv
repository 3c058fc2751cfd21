module slice_plru (
  input  logic       clk,
  input  logic       rst_n,

  // victim for the set under compare
  input  logic [4:0] set,
  input  logic [3:0] way_valid,
  input  logic [3:0] way_pending,
  output logic       victim_found,
  output logic [1:0] victim_way,

  input  logic       touch,
  input  logic [1:0] touch_way
);

  // tree bits per set: [0] the right pair is older, [1] way 1 is older than
  // way 0, [2] way 3 is older than way 2
  logic [2:0] tree [32];
  logic [2:0] bits;
  logic [3:0] invalid;
  logic [3:0] usable;
  logic       left_ok;
  logic       right_ok;
  logic       pick_right;
  logic       pick_high;
  logic [1:0] first_invalid;
  logic       touch_q;
  logic [4:0] touch_set;
  logic [1:0] touch_way_q;
  logic [2:0] stored;
  logic [2:0] touched;

  // a touch is registered and written to its set in the next cycle, so the
  // compare ends at the touch register. A read of that set in the same
  // cycle takes the touched bits.
  assign stored = tree[touch_set];

  always_comb begin
    touched = stored;
    if (touch_way_q[1]) begin
      touched[0] = 1'b0;
      touched[2] = !touch_way_q[0];
    end else begin
      touched[0] = 1'b1;
      touched[1] = !touch_way_q[0];
    end
  end

  assign bits = touch_q && touch_set == set ? touched : tree[set];
  assign invalid = ~way_valid;
  assign usable = ~way_pending | invalid;

  always_comb begin
    first_invalid = 2'd3;
    for (int w = 3; w >= 0; w--) begin
      if (invalid[w]) begin
        first_invalid = 2'(w);
      end
    end
  end

  // least recently used way that is not pending, an invalid way first
  assign left_ok = usable[0] || usable[1];
  assign right_ok = usable[2] || usable[3];
  assign pick_right = right_ok && (bits[0] || !left_ok);
  assign pick_high = pick_right ? (usable[3] && (bits[2] || !usable[2])) : (usable[1] && (bits[1] || !usable[0]));

  assign victim_found = left_ok || right_ok;
  assign victim_way = |invalid ? first_invalid : {pick_right, pick_high};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      touch_q <= 1'b0;
    end else begin
      touch_q <= touch;
    end
  end

  // loaded only on a touch, because a free-running copy of set would equal the
  // miss entries' alloc_line_q, and synthesis would merge the two into a
  // register that the netlist-to-RTL comparison cannot pair
  always_ff @(posedge clk) begin
    if (touch) begin
      touch_set <= set;
      touch_way_q <= touch_way;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 32; s++) begin
        tree[s] <= 3'd0;
      end
    end else if (touch_q) begin
      tree[touch_set] <= touched;
    end
  end

endmodule
