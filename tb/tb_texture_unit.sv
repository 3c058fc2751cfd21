module tb_texture_unit (
  input  logic         clk,
  input  logic [3:0]   ready,
  output logic [3:0]   valid,
  output logic [131:0] address,
  output logic [15:0]  mask
);
  import vinson_tc_tb_pkg::*;

  int idle [4];
  bit fresh [4];

  initial begin
    valid = 4'b0000;
    address = '0;
    mask = '0;
    for (int p = 0; p < 4; p++) begin
      idle[p] = 0;
      fresh[p] = 1'b1;
    end
  end

  // each port presents the head of its queue after the head's gap, and holds it until taken
  always @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (valid[p] && ready[p]) begin
        void'(port_queue[p].pop_front());
        fresh[p] = 1'b1;
        if (port_queue[p].size() == 0 && offer_end == 0 && measure_starts) begin
          offer_end = cycle;
        end
      end

      if (port_queue[p].size() > 0 && fresh[p]) begin
        idle[p] = int'(port_queue[p][0].gap);
        fresh[p] = 1'b0;
      end

      if (port_queue[p].size() > 0 && !fresh[p] && idle[p] == 0) begin
        valid[p] <= 1'b1;
        address[33*p +: 33] <= port_queue[p][0].address;
        mask[4*p +: 4] <= port_queue[p][0].mask;
      end else begin
        valid[p] <= 1'b0;
        address[33*p +: 33] <= 33'({$urandom(), $urandom()});
        mask[4*p +: 4] <= 4'($urandom());
        if (idle[p] > 0) begin
          idle[p]--;
        end
      end
    end
  end

endmodule
