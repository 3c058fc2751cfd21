module vinson_tc_reset (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_n
);

  logic synced_n;
  logic delayed_n;

  reset_synchronizer u_synchronizer (
    .clk         (clk),
    .rst_async_n (rst_async_n),
    .test_mode   (test_mode),
    .rst_n       (synced_n)
  );

  // two plain flops, so that assertion as well as release leaves a clock edge
  always_ff @(posedge clk) begin
    delayed_n <= synced_n;
    rst_n <= delayed_n;
  end

endmodule
