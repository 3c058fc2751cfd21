module sram_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,
  input  logic        bist_select,
  input  logic        bist_clear,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_invert,
  input  logic        bist_checker,
  output logic        bist_fail
);

  logic        even_bit;
  logic        odd_bit;
  logic [31:0] background;
  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [31:0] macro_wdata;
  logic        check;
  logic        expect_even;
  logic        expect_odd;
  logic [31:0] expected;

  // data background
  assign even_bit = bist_invert ^ (bist_checker & bist_addr[0]);
  assign odd_bit = bist_invert ^ (bist_checker & ~bist_addr[0]);

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      background[i] = (i % 2 == 1) ? odd_bit : even_bit;
    end
  end

  // collar mux
  collar_mux #(.WIDTH(42)) u_collar (
    .select     (bist_select),
    .functional ({ce, we, addr, wdata}),
    .test       ({bist_ce, bist_we, bist_addr, background}),
    .macro      ({macro_ce, macro_we, macro_addr, macro_wdata})
  );

  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

  // read compare
  always_ff @(posedge clk) begin
    check <= bist_select & bist_ce & ~bist_we;
    expect_even <= even_bit;
    expect_odd <= odd_bit;
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      expected[i] = (i % 2 == 1) ? expect_odd : expect_even;
    end
  end

  always_ff @(posedge clk) begin
    if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (check && rdata != expected) begin
      bist_fail <= 1'b1;
    end
  end

  // bist_select is left untimed, so it may only change with the macro idle on both sides;
  // a core reset may cut a run short, and the tag walk after it rewrites what that disturbs
  select_while_idle: assert property (@(posedge clk) disable iff (!rst_n)
    bist_select == $past(bist_select) || (!ce && !bist_ce && !$past(ce) && !$past(bist_ce)));

endmodule
