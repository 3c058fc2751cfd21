module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic we_in,
  input  logic [63:0] wd_in,
  input  logic clk,
  input  logic ce_in
);
  import fakeram_fault_pkg::*;

  logic [63:0] memory [256];
  int epoch = -1;
  int fault = -1;

  // the kit's model ORs a write into the old word, so this one is written afresh
  always @(posedge clk) begin
    if (epoch != fault_epoch) begin
      epoch = fault_epoch;
      fault = fault_here($sformatf("%m"), "fakeram_256x64");
    end
    if (ce_in === 1'b1 && (^addr_in === 1'bx || ^we_in === 1'bx)) begin
      for (int i = 0; i < 256; i++) begin
        memory[i] <= 'x;
      end
      rd_out <= 'x;
    end else if (ce_in === 1'b1) begin
      rd_out <= memory[addr_in];
      if (fault >= 0 && int'(addr_in) == fault_address[fault] && fault_bridge[fault]) begin
        rd_out[fault_bit[fault]] <= memory[addr_in][fault_bit[fault]] & memory[addr_in][fault_bit[fault] ^ 1];
      end else if (fault >= 0 && int'(addr_in) == fault_address[fault]) begin
        rd_out[fault_bit[fault]] <= fault_value[fault];
      end
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
