module vinson_tc_miss_queue (
  input  logic        clk,
  input  logic        rst_n,

  // miss pulse from the slice
  input  logic        miss_valid,
  input  logic [1:0]  miss_entry,
  input  logic [30:0] miss_line,
  input  logic [3:0]  miss_mask,

  // head to the miss arbiter
  output logic        head_valid,
  output logic [1:0]  head_entry,
  output logic [30:0] head_line,
  output logic [3:0]  head_mask,
  input  logic        head_pop
);

  logic [1:0]  entry_store [4];
  logic [30:0] line_store [4];
  logic [3:0]  mask_store [4];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      write_pointer <= write_pointer + 2'(miss_valid);
      read_pointer <= read_pointer + 2'(head_pop);
      count <= count + 3'(miss_valid) - 3'(head_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (miss_valid) begin
      entry_store[write_pointer] <= miss_entry;
      line_store[write_pointer] <= miss_line;
      mask_store[write_pointer] <= miss_mask;
    end
  end

  assign head_valid = count != 3'd0;
  assign head_entry = entry_store[read_pointer];
  assign head_line = line_store[read_pointer];
  assign head_mask = mask_store[read_pointer];

  // one place per miss entry of the slice
  queue_never_overflows: assert property (@(posedge clk) disable iff (!rst_n)
    !(miss_valid && count == 3'd4 && !head_pop));

endmodule
