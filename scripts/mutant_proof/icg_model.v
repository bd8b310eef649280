// Kit clock gate for formal
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  wire enable_latched;

  // Use the internal latch cell so that formalff -declockgate sees the
  // enable latch open on the low clock phase, as the kit's UDP latch is
  \$_DLATCH_N_ u_latch (
    .E (CLK),
    .D (ENA | SE),
    .Q (enable_latched)
  );

  assign GCLK = CLK & enable_latched;

endmodule
