module vinson_tc_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  add,
  output logic [31:0] count
);

  logic [8:0]  low_sum;
  logic [23:0] high;
  logic [23:0] high_plus_one;

  // the low byte wraps at most once in 64 cycles, so the upper bits take a
  // precomputed increment and no carry runs through all 32 bits in one cycle
  assign low_sum = {1'b0, count[7:0]} + {6'd0, add};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      high <= 24'd0;
      high_plus_one <= 24'd1;
      count[7:0] <= 8'd0;
    end else begin
      count[7:0] <= low_sum[7:0];
      if (low_sum[8]) begin
        high <= high_plus_one;
      end
      high_plus_one <= high + 24'd1;
    end
  end

  assign count[31:8] = high;

endmodule
