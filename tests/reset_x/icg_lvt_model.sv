// Low-threshold clock gate on the kit's model

// Use the kit's regular-threshold cell, which has the same function.
module ICGx1_ASAP7_75t_L (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  ICGx1_ASAP7_75t_R kit_cell (
    .GCLK (GCLK),
    .ENA  (ENA),
    .SE   (SE),
    .CLK  (CLK)
  );

endmodule
