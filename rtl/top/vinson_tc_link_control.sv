module vinson_tc_link_control (
  input  logic clk,
  input  logic rst_n,
  input  logic l2_link_clear,
  output logic l2_link_active
);

  // l2_link_clear is sampled no earlier than 32 cycles after the reset, so a
  // clear still high from the previous restart has been lowered by then
  localparam logic [5:0] WAIT_CYCLES = 6'd33;

  logic       clear_in;
  logic [5:0] wait_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_in <= 1'b0;
      wait_count <= 6'd0;
      l2_link_active <= 1'b0;
    end else begin
      clear_in <= l2_link_clear;
      if (wait_count != WAIT_CYCLES) begin
        wait_count <= wait_count + 6'd1;
      end
      if (wait_count == WAIT_CYCLES && clear_in) begin
        l2_link_active <= 1'b1;
      end
    end
  end

endmodule
