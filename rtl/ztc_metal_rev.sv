// Metal revision bits on tie cell pairs, so a metal-only change can set them.
module ztc_metal_rev #(
  parameter logic [7:0] REVISION = 8'h00
) (
  output logic [7:0] revision
);

  // Each bit has both cells placed. Only the metal to the chosen output
  // differs between revisions, and the other output stays open.
  for (genvar i = 0; i < 8; i++) begin : g_bit
    logic hi;
    logic lo;

    TIEHIx1_ASAP7_75t_L u_hi (.H(hi));
    TIELOx1_ASAP7_75t_L u_lo (.L(lo));

    assign revision[i] = REVISION[i] ? hi : lo;
  end

endmodule
