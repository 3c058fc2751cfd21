interface tb_signals;
  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;
  logic [3:0] tu_req_valid;
  logic [3:0] tu_req_ready;
endinterface
