module reset_synchronizer (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage;
  logic synced;

  // asserted at once, released on the second clock edge
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      stage <= 1'b0;
      synced <= 1'b0;
    end else begin
      stage <= 1'b1;
      synced <= stage;
    end
  end

  // scan takes the reset straight from the pin
  assign rst_n = test_mode ? rst_async_n : synced;

endmodule
