module vinson_tc_miss_arbiter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         link_active,

  // queue heads
  input  logic [3:0]   head_valid,
  input  logic [7:0]   head_entry,
  input  logic [123:0] head_line,
  input  logic [15:0]  head_mask,
  output logic [3:0]   head_pop,

  // L2 pins
  output logic         l2_req_valid,
  output logic [32:0]  l2_req_addr,
  output logic [3:0]   l2_req_mask,
  output logic [3:0]   l2_req_id,
  input  logic         l2_req_credit
);

  localparam int CREDITS = 16;

  logic       credit_in;
  logic [4:0] credits;
  logic       send;
  logic [1:0] last;
  logic [3:0] grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
    end else begin
      credit_in <= l2_req_credit;
    end
  end

  // round-robin over the slices, starting after the last one sent
  always_comb begin
    grant = 4'b0000;
    for (int step = 4; step >= 1; step--) begin
      if (head_valid[2'(last + 2'(step))]) begin
        grant = 4'b0000;
        grant[2'(last + 2'(step))] = 1'b1;
      end
    end
  end

  assign send = link_active & (credits != 5'd0) & (head_valid != 4'b0000);
  assign head_pop = send ? grant : 4'b0000;

  // request credits count only while the link is up, because L2 zeroes its
  // own count when it sees the link fall and a pulse can still be on the way
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 5'd0;
    end else if (!link_active) begin
      credits <= 5'd0;
    end else begin
      credits <= credits + 5'(credit_in) - 5'(send);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= 2'd3;
    end else if (send) begin
      last <= {grant[3] | grant[2], grant[3] | grant[1]};
    end
  end

  // output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_req_valid <= 1'b0;
      l2_req_mask <= 4'd0;
      l2_req_id <= 4'd0;
    end else begin
      l2_req_valid <= send;
      l2_req_mask <= 4'd0;
      l2_req_id <= 4'd0;
      for (int s = 0; s < 4; s++) begin
        if (grant[s]) begin
          l2_req_mask <= head_mask[4*s +: 4];
          l2_req_id <= {2'(s), head_entry[2*s +: 2]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    l2_req_addr <= '0;
    for (int s = 0; s < 4; s++) begin
      if (grant[s]) begin
        l2_req_addr <= {head_line[31*s +: 31], 2'(s)};
      end
    end
  end

  credits_within_limit: assert property (@(posedge clk) disable iff (!rst_n)
    credits <= 5'(CREDITS));

endmodule
