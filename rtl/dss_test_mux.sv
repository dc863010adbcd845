// Test-mode bypass of a synchronized reset, kept as one library cell.
module dss_test_mux (
  input  logic test_mode,
  input  logic test_value,   // taken while test_mode is high
  input  logic func_value,
  output logic out
);

  // The bypass is a cell of its own, so that synthesis cannot merge it into the logic behind it. Case analysis on
  // test_mode then cuts the port's path in functional mode, in timing and in the crossing search alike.
  logic test_mode_n;

  assign test_mode_n = ~test_mode;

  AO22x1_ASAP7_75t_R u_mux (
    .A1 (test_mode),
    .A2 (test_value),
    .B1 (test_mode_n),
    .B2 (func_value),
    .Y  (out)
  );

endmodule
