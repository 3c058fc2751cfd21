module slice_input_buffer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        req_valid,
  input  logic [30:0] req_line,
  input  logic [1:0]  req_port,
  input  logic [3:0]  req_mask,
  input  logic        req_sparse,
  output logic        req_ready,

  // ready may rise only while the slice is open
  input  logic        open,

  output logic        head_valid,
  output logic [30:0] head_line,
  output logic [1:0]  head_port,
  output logic [3:0]  head_mask,
  output logic        head_sparse,
  input  logic        head_pop,

  // no request can arrive in this cycle or any later one while closed
  output logic        empty
);

  localparam int DEPTH = 4;
  localparam int WIDTH = 38;

  logic [WIDTH-1:0] entry [DEPTH];
  logic [2:0]       count;
  logic [2:0]       count_next;
  logic [2:0]       count_stay;
  logic [2:0]       count_popped;
  logic             room_stay;
  logic             room_popped;
  logic [2:0]       keep;
  logic [1:0]       write_index;
  logic [1:0]       read_index;
  logic             ready_last;

  // the pop comes late from the compare, so it only moves a pointer
  function automatic logic [1:0] advance_index(input logic [1:0] index);
    return index == 2'(DEPTH - 1) ? 2'd0 : index + 2'd1;
  endfunction

  // both counts are formed ahead of the pop, which picks one at the end
  assign keep = count - {2'b00, head_pop};
  assign count_stay = count + {2'b00, req_valid};
  assign count_popped = count_stay - 3'd1;
  assign count_next = head_pop ? count_popped : count_stay;
  assign room_stay = count_stay <= 3'd1;
  assign room_popped = count_popped <= 3'd1;

  // the crossbar sees ready two cycles late, so ready needs room for three more
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 3'd0;
      write_index <= 2'd0;
      read_index <= 2'd0;
      req_ready <= 1'b0;
      ready_last <= 1'b0;
    end else begin
      count <= count_next;
      if (req_valid) begin
        write_index <= advance_index(write_index);
      end
      if (head_pop) begin
        read_index <= advance_index(read_index);
      end
      req_ready <= open && (head_pop ? room_popped : room_stay);
      ready_last <= req_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (req_valid) begin
      entry[write_index] <= {req_sparse, req_mask, req_port, req_line};
    end
  end

  assign head_valid = count != 3'd0;
  assign {head_sparse, head_mask, head_port, head_line} = entry[read_index];
  assign empty = count == 3'd0 && !req_ready && !ready_last && !req_valid;

  no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(req_valid && keep == 3'(DEPTH)));

endmodule
