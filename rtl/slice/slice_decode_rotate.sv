module slice_decode_rotate #(
  parameter int WINDOW = 16
) (
  input  logic [1023:0]         segments,
  input  logic [5:0]            position,
  output logic [16*WINDOW-1:0]  window
);

  localparam int HALFWORDS = 64;

  logic [15:0] stage [7][HALFWORDS];

  // log rotator over the 64 halfwords of the slot ring, largest step first
  always_comb begin
    for (int i = 0; i < HALFWORDS; i++) begin
      stage[6][i] = segments[16*i +: 16];
    end
    for (int level = 5; level >= 0; level--) begin
      for (int i = 0; i < HALFWORDS; i++) begin
        stage[level][i] = position[level] ? stage[level+1][(i + (1 << level)) % HALFWORDS] : stage[level+1][i];
      end
    end
    for (int i = 0; i < WINDOW; i++) begin
      window[16*i +: 16] = stage[0][i];
    end
  end

endmodule
