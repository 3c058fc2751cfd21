module vinson_tc_request_port (
  input  logic        clk,
  input  logic        rst_n,

  // texture unit pins
  input  logic        tu_valid,
  output logic        tu_ready,
  input  logic [32:0] tu_addr,
  input  logic [3:0]  tu_mask,

  // crossbar
  input  logic        accepting,
  output logic        head_valid,
  output logic [32:0] head_addr,
  output logic [3:0]  head_mask,
  input  logic        head_grant
);

  logic        input_valid;
  logic        input_ready;
  logic [32:0] input_addr;
  logic [3:0]  input_mask;
  logic        input_taken;

  logic [1:0]  held;
  logic [32:0] buffer_addr [2];
  logic [3:0]  buffer_mask [2];

  logic        pop;
  logic        push;
  logic [1:0]  push_slot;
  logic [1:0]  load;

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
  end

  assign input_taken = input_valid & input_ready;

  // head of the port, oldest first
  assign head_valid = (held != 2'd0) | input_taken;
  assign head_addr = (held != 2'd0) ? buffer_addr[0] : input_addr;
  assign head_mask = (held != 2'd0) ? buffer_mask[0] : input_mask;

  // two-entry buffer
  assign pop = head_grant & (held != 2'd0);
  assign push = input_taken & ~(head_grant & (held == 2'd0));
  assign push_slot = held - {1'b0, pop};

  always_comb begin
    load = 2'b00;
    if (pop) begin
      load[0] = 1'b1;
    end
    if (push) begin
      load[push_slot[0]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 2'd0;
    end else begin
      held <= held - {1'b0, pop} + {1'b0, push};
    end
  end

  always_ff @(posedge clk) begin
    if (load[0]) begin
      buffer_addr[0] <= (push && push_slot == 2'd0) ? input_addr : buffer_addr[1];
      buffer_mask[0] <= (push && push_slot == 2'd0) ? input_mask : buffer_mask[1];
    end
    if (load[1]) begin
      buffer_addr[1] <= input_addr;
      buffer_mask[1] <= input_mask;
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
    !(push && held == 2'd2 && !pop));

endmodule
