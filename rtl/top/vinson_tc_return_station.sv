module vinson_tc_return_station (
  input  logic         clk,
  input  logic         rst_n,

  // slice return
  input  logic         rsp_valid,
  input  logic [255:0] rsp_data,
  input  logic [1:0]   rsp_port,
  input  logic [1:0]   rsp_sector,
  input  logic         rsp_last,

  // texture unit pins
  output logic         tu_valid,
  output logic [255:0] tu_data,
  output logic [1:0]   tu_port,
  output logic [1:0]   tu_sector,
  output logic         tu_last
);

  logic         station_valid;
  logic [255:0] station_data;
  logic [1:0]   station_port;
  logic [1:0]   station_sector;
  logic         station_last;

  // Station in the spine, then the output register at the west edge. Only the station takes the core
  // reset: the output register copies it, so the pins show the reset one cycle after the station, and
  // the reset net stays out of the port column, where its synchronous fan-out missed the period.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      station_valid <= 1'b0;
      station_port <= 2'd0;
      station_sector <= 2'd0;
      station_last <= 1'b0;
    end else begin
      station_valid <= rsp_valid;
      station_port <= rsp_port;
      station_sector <= rsp_sector;
      station_last <= rsp_last;
    end
  end

  always_ff @(posedge clk) begin
    tu_valid <= station_valid;
    tu_port <= station_port;
    tu_sector <= station_sector;
    tu_last <= station_last;
  end

  always_ff @(posedge clk) begin
    station_data <= rsp_data;
    tu_data <= station_data;
  end

endmodule
