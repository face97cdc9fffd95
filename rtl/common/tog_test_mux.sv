// Kit gates for a test bypass. Synthesis would merge a plain mux into a gate with a
// consensus term, which test_mode = 0 cannot cut in timing or in the crossing check.
module tog_test_mux (
  input  logic test_mode,
  input  logic functional,
  input  logic bypass,
  output logic selected
);

  logic functional_mode;

  INVx1_ASAP7_75t_R u_invert (
    .A(test_mode),
    .Y(functional_mode)
  );

  AO22x1_ASAP7_75t_R u_select (
    .A1(functional_mode),
    .A2(functional),
    .B1(test_mode),
    .B2(bypass),
    .Y(selected)
  );

endmodule
