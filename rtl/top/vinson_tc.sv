module vinson_tc
  import vinson_tc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   hclk,
  input  logic                   hresetn,

  // texture unit request, port p
  input  logic [3:0]             tu_req_valid,
  output logic [3:0]             tu_req_ready,
  input  logic [131:0]           tu_req_addr,
  input  logic [15:0]            tu_req_mask,

  // texture unit return, slice s
  output logic [3:0]             tu_rsp_valid,
  output logic [1023:0]          tu_rsp_data,
  output logic [7:0]             tu_rsp_port,
  output logic [7:0]             tu_rsp_sector,
  output logic [3:0]             tu_rsp_last,

  // L2 miss request
  output logic                   l2_req_valid,
  output logic [32:0]            l2_req_addr,
  output logic [3:0]             l2_req_mask,
  output logic [3:0]             l2_req_id,
  input  logic                   l2_req_credit,

  // L2 link control
  output logic                   l2_link_active,
  input  logic                   l2_link_clear,

  // L2 fill
  input  logic                   l2_fill_valid,
  input  logic [3:0]             l2_fill_id,
  input  logic [1:0]             l2_fill_sector,
  input  logic                   l2_fill_last,
  input  logic [24:0]            l2_fill_meta,
  input  logic [255:0]           l2_fill_data,
  output logic                   l2_fill_credit,

  // AHB-Lite slave
  input  logic                   ahb_hsel,
  input  logic [31:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [2:0]             ahb_hburst,
  input  logic [3:0]             ahb_hprot,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic                   ahb_hreadyout,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hresp,

  // test
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

endmodule
