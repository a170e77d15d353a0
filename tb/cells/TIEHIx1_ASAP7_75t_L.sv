// Simulation model of the TIEHIx1_ASAP7_75t_L tie-high cell for benches run outside sign-off.
module TIEHIx1_ASAP7_75t_L (
  output logic H
);

  assign H = 1'b1;

endmodule
