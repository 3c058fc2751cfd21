module vinson_tc_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import vinson_tc_pkg::*;
  import vinson_tc_tb_pkg::*;
  import fakeram_fault_pkg::*;
  import vinson_tc_tb_tests_pkg::*;

  logic clk;
  logic rst_n;
  logic hclk;
  logic hresetn;

  logic [3:0] tu_req_valid;
  logic [3:0] tu_req_ready;
  logic [131:0] tu_req_addr;
  logic [15:0] tu_req_mask;
  logic [3:0] tu_rsp_valid;
  logic [1023:0] tu_rsp_data;
  logic [7:0] tu_rsp_port;
  logic [7:0] tu_rsp_sector;
  logic [3:0] tu_rsp_last;

  logic l2_req_valid;
  logic [32:0] l2_req_addr;
  logic [3:0] l2_req_mask;
  logic [3:0] l2_req_id;
  logic l2_req_credit;
  logic l2_link_active;
  logic l2_link_clear;
  logic l2_fill_valid;
  logic [3:0] l2_fill_id;
  logic [1:0] l2_fill_sector;
  logic l2_fill_last;
  logic [24:0] l2_fill_meta;
  logic [255:0] l2_fill_data;
  logic l2_fill_credit;

  logic ahb_hsel;
  logic [31:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;

  logic scan_en;
  logic test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  vinson_tc dut (.*);

  tb_texture_unit u_texture_unit (
    .clk     (clk),
    .ready   (tu_req_ready),
    .valid   (tu_req_valid),
    .address (tu_req_addr),
    .mask    (tu_req_mask)
  );

  tb_scoreboard u_scoreboard (
    .clk         (clk),
    .rst_n       (rst_n),
    .req_valid   (tu_req_valid),
    .req_ready   (tu_req_ready),
    .req_address (tu_req_addr),
    .req_mask    (tu_req_mask),
    .rsp_valid   (tu_rsp_valid),
    .rsp_data    (tu_rsp_data),
    .rsp_port    (tu_rsp_port),
    .rsp_sector  (tu_rsp_sector),
    .rsp_last    (tu_rsp_last)
  );

  tb_l2_model u_l2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .req_valid   (l2_req_valid),
    .req_address (l2_req_addr),
    .req_mask    (l2_req_mask),
    .req_id      (l2_req_id),
    .req_credit  (l2_req_credit),
    .link_active (l2_link_active),
    .link_clear  (l2_link_clear),
    .fill_valid  (l2_fill_valid),
    .fill_id     (l2_fill_id),
    .fill_sector (l2_fill_sector),
    .fill_last   (l2_fill_last),
    .fill_meta   (l2_fill_meta),
    .fill_data   (l2_fill_data),
    .fill_credit (l2_fill_credit)
  );

  // clocks
  real period_ns = 0.888;
  real hclk_period_ns = 2.0;
  string test = "";

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    real slip;
    hclk = 1'b0;
    #0.37;
    forever begin
      slip = hclk_slip_ns;
      hclk_slip_ns = 0.0;
      #(hclk_period_ns / 2.0 + slip);
      hclk = ~hclk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    time_ns <= $realtime;
    if (cycle > cycle_limit) begin
      $display("BENCH FAIL: watchdog, test %s still running after %0d cycles", test, cycle);
      $finish;
    end
  end

  // reset pins counted at the falling edge, so that every rising-edge process sees one value
  bit core_pin_before = 1'b1;
  always @(negedge clk) begin
    if (!rst_n && core_pin_before) begin
      core_fall_edges = 1;
    end else if (core_fall_edges > 0 && core_fall_edges < 1000000) begin
      core_fall_edges++;
    end
    core_pin_before = rst_n;
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_high_edges++;
      core_low_edges = 0;
    end
  end

  always @(negedge hclk) begin
    if (!hresetn) begin
      fabric_low_edges++;
    end else begin
      fabric_low_edges = 0;
    end
  end

  tb_ahb_master u_ahb (
    .hclk      (hclk),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hrdata    (ahb_hrdata),
    .hresp     (ahb_hresp)
  );

  always @(posedge hclk) begin
    if (!hresetn && fabric_low_edges >= 5 && ahb_hreadyout !== 1'b1) begin
      error("ahb_hreadyout not high during fabric reset");
    end
  end

  tb_signals u_signals ();
  assign u_signals.clk = clk;
  assign u_signals.hclk = hclk;
  // The pins that the tests set through the interface are copied into the design by a process of the
  // bench. Verilator 5.046 never re-evaluates a netlist gate whose only inputs are interface members
  // that the tests write, as the reset bypass ~hresetn | ~test_mode showed.
  initial begin
    forever begin
      rst_n <= u_signals.rst_n;
      hresetn <= u_signals.hresetn;
      test_mode <= u_signals.test_mode;
      @(u_signals.rst_n or u_signals.hresetn or u_signals.test_mode);
    end
  end
  assign u_signals.tu_req_valid = tu_req_valid;
  assign u_signals.tu_req_ready = tu_req_ready;

  // A gate-level run starts every flop at random, and the reset needs a few cycles through its
  // synchronizers to reach the assertions' disable terms. Both resets are held for eight cycles.
  initial begin
    $assertoff;
    repeat (8) @(posedge clk);
    $asserton;
  end

  initial begin
    vinson_tc_tests tests;
    u_signals.rst_n = 1'b0;
    u_signals.hresetn = 1'b0;
    u_signals.test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    cycle = 0;
    errors = 0;
    clear_faults();

    if (!$value$plusargs("test=%s", test)) begin
      test = "reads";
    end
    $readmemh("tests/cases/line_stream.hex", line_stream);
    $readmemh("tests/cases/line_texels.hex", line_texels);
    $readmemh("tests/cases/line_meta.hex", line_meta);
    $readmemh("tests/cases/probe.hex", probe);
    if (line_meta[LINES - 1] == '0 || probe[0] == '0) begin
      error("test data in tests/cases not read");
    end
    check_probes();
    $display("test %s, clk period %0.3f ns, DECODE_TEXELS %0d", test, period_ns, DECODE_TEXELS);

    tests = new(u_signals);
    tests.run(test);

    if (accepted_total == 0) begin
      error("no request was taken");
    end
    $display("%0d requests taken, %0d answered, %0d L2 requests, %0d cycles",
             accepted_total, answered_total, l2_requests, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
