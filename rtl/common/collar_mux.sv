module collar_mux #(
  parameter int WIDTH = 1
) (
  input  logic             select,
  input  logic [WIDTH-1:0] functional,
  input  logic [WIDTH-1:0] test,
  output logic [WIDTH-1:0] macro
);

  logic select_n;

  // kit cells, so that synthesis cannot merge the select into the functional logic and put a
  // second test gate on a macro pin path
  INVx1_ASAP7_75t_R u_select_n (
    .A  (select),
    .Y  (select_n)
  );

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    AO22x1_ASAP7_75t_R u_mux (
      .A1 (select),
      .A2 (test[i]),
      .B1 (select_n),
      .B2 (functional[i]),
      .Y  (macro[i])
    );
  end

endmodule
