// Clock mux
module dll_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_buffered;
  logic select_inverted;

  // Build the mux from kit cells so that synthesis keeps the structure and
  // u_select/Y stays a pin on which the constraints can set case analysis.
  BUFx2_ASAP7_75t_R u_select (
    .A (select),
    .Y (select_buffered)
  );

  INVx2_ASAP7_75t_R u_select_inv (
    .A (select_buffered),
    .Y (select_inverted)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk1),
    .A2 (select_buffered),
    .B1 (clk0),
    .B2 (select_inverted),
    .Y  (clk_out)
  );

endmodule
