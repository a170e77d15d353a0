// Simulation model of the TIELOx1_ASAP7_75t_L tie-low cell for benches run outside sign-off.
module TIELOx1_ASAP7_75t_L (
  output logic L
);

  assign L = 1'b0;

endmodule
