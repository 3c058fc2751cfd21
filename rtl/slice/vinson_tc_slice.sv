module vinson_tc_slice
  import vinson_tc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // request from the crossbar
  input  logic                         req_valid,
  input  logic [30:0]                  req_line,
  input  logic [1:0]                   req_port,
  input  logic [3:0]                   req_mask,
  input  logic                         req_sparse,
  output logic                         req_ready,

  // return
  output logic                         rsp_valid,
  output logic [255:0]                 rsp_data,
  output logic [1:0]                   rsp_port,
  output logic [1:0]                   rsp_sector,
  output logic                         rsp_last,

  // miss request to the spine queue
  output logic                         miss_valid,
  output logic [1:0]                   miss_entry,
  output logic [30:0]                  miss_line,
  output logic [3:0]                   miss_mask,

  // fill beat from the fill distribution
  input  logic                         fill_valid,
  input  logic [1:0]                   fill_entry,
  input  logic [1:0]                   fill_sector,
  input  logic                         fill_last,
  input  logic [24:0]                  fill_meta,
  input  logic [255:0]                 fill_data,

  // invalidate-all
  input  logic                         inval_start,
  output logic                         inval_busy,

  // statistics pulses
  output logic                         stat_hit,
  output logic                         stat_miss,

  // MBIST broadcast from the controller
  input  logic                         bist_drain,
  output logic                         bist_idle,
  input  logic                         bist_select,
  input  logic                         bist_clear,
  input  logic                         bist_ce,
  input  logic                         bist_we,
  input  logic [7:0]                   bist_addr,
  input  logic                         bist_invert,
  input  logic                         bist_checker,
  output logic [MACROS_PER_SLICE-1:0]  bist_fail,

  // test
  input  logic                         scan_en,
  input  logic                         test_mode,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out
);

endmodule
