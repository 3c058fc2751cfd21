module vinson_tc_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import vinson_tc_pkg::*;

  localparam real CLK_PERIOD = 0.888;
  localparam real HCLK_PERIOD = 2.0;
  localparam int RUN_CYCLES = 1500;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic hclk = 1'b0;
  logic hresetn = 1'b0;

  logic [3:0] tu_req_valid = '0;
  logic [3:0] tu_req_ready;
  logic [131:0] tu_req_addr = '0;
  logic [15:0] tu_req_mask = '0;
  logic [3:0] tu_rsp_valid;
  logic [1023:0] tu_rsp_data;
  logic [7:0] tu_rsp_port;
  logic [7:0] tu_rsp_sector;
  logic [3:0] tu_rsp_last;

  logic l2_req_valid;
  logic [32:0] l2_req_addr;
  logic [3:0] l2_req_mask;
  logic [3:0] l2_req_id;
  logic l2_req_credit = 1'b0;
  logic l2_link_active;
  logic l2_link_clear = 1'b0;
  logic l2_fill_valid = 1'b0;
  logic [3:0] l2_fill_id = '0;
  logic [1:0] l2_fill_sector = '0;
  logic l2_fill_last = 1'b0;
  logic [24:0] l2_fill_meta = '0;
  logic [255:0] l2_fill_data = '0;
  logic l2_fill_credit;

  logic ahb_hsel = 1'b0;
  logic [31:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [2:0] ahb_hburst = 3'b000;
  logic [3:0] ahb_hprot = 4'b0000;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  vinson_tc dut (.*);

  assign ahb_hready = ahb_hreadyout;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #0.37;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  int cycle = 0;
  int hclk_cycle = 0;
  int unknown = 0;
  int returns = 0;
  bit checking = 1'b0;

  // control outputs from the cycle in which the reset has taken effect, and data whenever it is qualified
  always @(negedge clk) begin
    cycle++;
    if (cycle == 6) begin
      checking = 1'b1;
    end
    if (checking) begin
      if ($isunknown({tu_req_ready, tu_rsp_valid, tu_rsp_port, tu_rsp_sector, tu_rsp_last,
                      l2_req_valid, l2_req_mask, l2_req_id, l2_link_active, l2_fill_credit, scan_out})) begin
        unknown++;
        if (unknown <= 10) begin
          $display("X at cycle %0d: tu_req_ready %b tu_rsp_valid %b tu_rsp_port %b tu_rsp_sector %b tu_rsp_last %b",
                   cycle, tu_req_ready, tu_rsp_valid, tu_rsp_port, tu_rsp_sector, tu_rsp_last);
          $display("  l2_req_valid %b l2_req_mask %b l2_req_id %b l2_link_active %b l2_fill_credit %b scan_out %b",
                   l2_req_valid, l2_req_mask, l2_req_id, l2_link_active, l2_fill_credit, $isunknown(scan_out));
        end
      end
      for (int s = 0; s < 4; s++) begin
        if (tu_rsp_valid[s] === 1'b1 && $isunknown(tu_rsp_data[256*s +: 256])) begin
          unknown++;
          $display("X at cycle %0d: tu_rsp_data of slice %0d while valid", cycle, s);
        end
      end
      if (l2_req_valid === 1'b1 && $isunknown(l2_req_addr)) begin
        unknown++;
        $display("X at cycle %0d: l2_req_addr while valid", cycle);
      end
    end
  end

  always @(negedge hclk) begin
    hclk_cycle++;
    if (hclk_cycle >= 6 && $isunknown({ahb_hreadyout, ahb_hresp})) begin
      unknown++;
      if (unknown <= 10) begin
        $display("X at cycle %0d: ahb_hreadyout %b ahb_hresp %b", cycle, ahb_hreadyout, ahb_hresp);
      end
    end
  end

  // a small L2: clear after the link drops, credits once it is up, raw answers after a delay
  logic [3:0] open_id [$];
  logic [3:0] open_mask [$];
  int open_ready [$];
  int fill_credits = 0;
  int request_credits = 0;
  int beat = 0;
  logic [3:0] left;

  always @(posedge clk) begin
    l2_link_clear <= l2_link_active === 1'b0;
    l2_req_credit <= 1'b0;
    if (l2_link_active === 1'b1 && request_credits < 8) begin
      l2_req_credit <= 1'b1;
      request_credits++;
    end
    if (l2_fill_credit === 1'b1) begin
      fill_credits++;
    end
    if (l2_req_valid === 1'b1) begin
      request_credits--;
      open_id.push_back(l2_req_id);
      open_mask.push_back(l2_req_mask);
      open_ready.push_back(cycle + 10);
    end

    l2_fill_valid <= 1'b0;
    if (open_id.size() > 0 && open_ready[0] <= cycle && fill_credits > 0) begin
      left = open_mask[0];
      beat = 0;
      while (!left[beat]) begin
        beat++;
      end
      left[beat] = 1'b0;
      l2_fill_valid <= 1'b1;
      l2_fill_id <= open_id[0];
      l2_fill_sector <= 2'(beat);
      l2_fill_last <= left == 4'b0000;
      l2_fill_meta <= '0;
      l2_fill_data <= {8{32'h0102_0304 + 32'(beat)}};
      fill_credits--;
      if (left == 4'b0000) begin
        void'(open_id.pop_front());
        void'(open_mask.pop_front());
        void'(open_ready.pop_front());
      end else begin
        open_mask[0] = left;
      end
    end
  end

  always @(posedge clk) begin
    if (tu_rsp_valid !== 4'b0000 && !$isunknown(tu_rsp_valid)) begin
      for (int s = 0; s < 4; s++) begin
        if (tu_rsp_valid[s] && tu_rsp_last[s]) begin
          returns++;
        end
      end
    end
  end

  task automatic ahb_write(logic [11:0] offset, logic [31:0] data);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = {20'h0, offset};
    ahb_hwrite = 1'b1;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    @(negedge hclk);
  endtask

  // requests on every port, to every slice, with the mask of the port
  task automatic request(int port, logic [32:0] address, logic [3:0] mask);
    @(negedge clk);
    tu_req_valid[port] = 1'b1;
    tu_req_addr[33*port +: 33] = address;
    tu_req_mask[4*port +: 4] = mask;
    do begin
      @(posedge clk);
    end while (tu_req_ready[port] !== 1'b1 && cycle < RUN_CYCLES);
    @(negedge clk);
    tu_req_valid[port] = 1'b0;
  endtask

  initial begin
    repeat (16) @(posedge clk);
    #0.3;
    hresetn = 1'b1;
    rst_n = 1'b1;
    ahb_write(12'h010, 32'h8200_0000);
    ahb_write(12'h014, 32'h02ff_ffff);
    ahb_write(12'h004, 32'h0000_0001);
    for (int n = 0; n < 16; n++) begin
      request(n % 4, {5'(n % 3 == 2 ? 2 : 0), 21'(n + 1), 5'(n), 2'(n)}, 4'(n));
    end
    while (cycle < RUN_CYCLES) begin
      @(posedge clk);
    end
    $display("%0d returns, %0d cycles with an unknown output", returns, unknown);
    if (unknown == 0 && returns == 16) begin
      $display("X CHECK PASS");
    end else begin
      $display("X CHECK FAIL");
    end
    $finish;
  end

endmodule
